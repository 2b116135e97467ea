# Pimpernel-UIC

Pimpernel-UIC is the four-port upstream ingress canceller of a remote-PHY
node receiver, built in IHP SG13G2 at 102.4 MHz. Each port takes two real
12-bit samples per clock (204.8 MS/s) from the ADC and returns them to the
channel bank five clocks later with narrowband ingress removed. Four hardened
lanes hold the sample path (DC removal, adaptive notch channels, a four-tap
predictor and a capture memory). The top time-shares a 1,024-point FFT over
the ports, averages the bin power, assigns the notch frequencies, trims the
step sizes from the channel bank's decision error, and carries the register
ring, a TAP and memory BIST for all nine SRAMs.

![Routed top, run T17: four lanes along the west edge, top logic and SRAM column to the east](runs/img/uic_top_routed.png)

The picture shows the routed top of run T17 (3,176.4 x 2,347.4 um, release
1.2.1): the four lanes stacked along the west edge as blocks under the top's
30 um supply trunks and TopMetal2 straps, the top's own cells east of them,
and its five SRAMs in a column at the east edge. The routed lane (run L8) is
in `runs/img/uic_lane_routed.png`, and the placed pictures of both levels
and the drop maps of both rails and both workloads are beside it, all drawn
from the final databases.

## Targets and measured results

The table gives every target of the specification against its measured
figure, with the run and commit that gave it. Figures marked (s) are the
sign-off command's. The final databases are run L8 of the lane and run T17
of the top (release 1.2.1, record R16). Run T17 is ECO 1, a change in metal
alone on release 1.2's top (run T16) that adds `CTRL[2]` `trim_hold` and
IDCODE version 2 on seven spare cells. L8, T16 and T17 come from one `make
-j3 signoff` from an empty build folder (commit 0c895ad, record R16), in
which every figure of L8 and T16 came out as in release 1.2. Both levels
carry spare cell clusters for metal-only changes, and every size figure
below counts the design without them, with the spares beside it.

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Lane setup and hold, every mode, both corners | closed | setup +0.664 ns, hold +0.073 ns (s), SIGNOFF PASS at the release bars | L8 | c6d384f |
| Top setup and hold, every mode, both corners | closed | setup +0.521 ns worst (func, capture, mbist at slow), TNS 0; hold +0.080 ns worst (capture, fast) (s), SIGNOFF PASS (`uic_top_eco1`) | T17 | 0c895ad |
| Top hold and setup at sign-off (own goals) | hold at least +0.05 ns, setup at least +0.17 ns | +0.080 ns and +0.521 ns (s, `goals`) | T17 | 0c895ad |
| ECO 1 in metal alone (own goals) | no cell added, removed, moved or resized; at most the 28 nets that the ECO lists rerouted; base layers, pins, outline, TopVia2 and TopMetal2 kept | 0, 0, 0, 0 cells; 28 nets; `frozen` 7 of 7 items without change (s) | T17 | 0c895ad |
| Flat timing across both levels | setup at least 0, hold at least +0.05 ns | PASS in 8 of 8 sessions with the sign-off SPEFs: slow +0.521 / +0.307 ns, fast +3.317 / +0.103 ns, TNS 0 (`make eco1-flat-timing`) | T17b + L8 | 4df130e |
| Hold buffers | under 8% of cell area per level | lane 0.97%, top 3.33% of the cells without spares (`physical_checks.py`) | L8, T16 | 3966167 |
| Lane utilization | 52% +/- 1 point at the final database | 52.54% with the spares counted (`physical_checks.py`) | L8 | 3966167 |
| Lane outline | 1,170,000 to 1,215,000 um2, for 52% +/- 1 | 2,215.2 x 536.76 um (1,189,031 um2), pins equal to release 1.1.1's (`make lane-pin-compare`) | L8 | 3966167 |
| Channels | at most 40 um | west 40.00 um, between lanes 39.90 um, lanes to logic 40.00 um | T16 | 3966167 |
| Pin-to-pin latency | at most 9 clocks | 5 clocks (`FIGURE latency_cycles 5`) | bench workload | 4552aaf |
| Error to weight | at most 5 clocks | 3 clocks (bit-exact lane bench against the model) | lane bench | 4552aaf |
| Refresh of one port | at most 6,000 clocks | 5,731 clocks (`FIGURE refresh_cycles 5731`) | bench workload | 4552aaf |
| Lane size | about 18,000 cells placed | 23,686 cells routed and 285 spares, `NOTCH_CHANNELS` = 1 | L8 | 3966167 |
| Top size | about 16,000 cells of its own | 24,066 standard cells routed and 456 spares, 7 of them used by ECO 1, fill and decap excluded | T17 | 0c895ad |
| Spare cells | clusters of 19 cells on a grid of at most 250 um, ties at most 8 loads, no output loaded, no flop on a chain; a used spare as the change lists it | lane 15 clusters, 4,653.9 um2 (1.40%); top 24 clusters, 7,446.3 um2 (2.05%), 7 spares used by ECO 1 as listed; 0 findings (`spare_check.py --used`, as `make eco1-spare-check` runs it) | L8, T17 | c207277 |
| Static IR drop, functional workload | at most 0.7% (lane) and 0.9% (top) at the workload's power | lane 0.059% on VDD and 0.048% on VSS at 34.30 mW (s); top 0.563% on VDD and 0.448% on VSS (s) | L8, T16 | 3966167 |
| Static IR drop, shift workload | as above | lane 0.097% on VDD and 0.073% on VSS at 10.00 mW; top 0.357% on VDD and 0.256% on VSS at 58.96 mW (`make ir-shift`) | L8, T16 | 3966167 |
| Static IR drop of both levels at 1.25 times | at most 2% per rail | functional 0.778% on VDD and 0.620% on VSS, shift 0.567% and 0.411% (sum of the worst points, `doc/integration.rst` section 9) | L8, T16 | 3966167 |
| Coverage | 90% of lines and branches | top with ECO 1 98.90% / 97.96%, lane 99.79% / 98.74% with the top-level testbench alone (s) | release runs | 096e181, c6d384f |
| Mutants, lane | 26 of 30, 14 of 20 | 28 of 30 (93.3%), 17 of 20 (85.0%) with the top-level testbench alone, as at a release, survivors 14, 16 and control 95, 100, 106 as before (s) | lane release run | 0c895ad |
| Mutants, top | 26 of 30, 14 of 20 | 26 of 30 (86.7%), 19 of 20 (95.0%) on ECO 1's patched RTL, survivors 5, 6, 9, 27 and control 107 as in release 1.2 (s) | `uic_top_eco1` release run | 096e181 |
| DRC and LVS, lane | no violation | 0 and 0 (s) | L8 | c6d384f |
| DRC and LVS, top | no violation | 0 and 0 (s) | T17 | 0c895ad |
| Power, functional workload | measured | lane 34.30 mW, top with lanes 169.44 mW (s) | L8, T17 | 0c895ad |
| Scan shift through every chain | clean at the staggered timing | 8 chains of 1,079 to 1,087 flops, chain 2 one flop longer with the spliced `trim_hold`, 0 wrong, final netlists (`make eco1-scansim`) | L8, T17b | 4df130e |
| Memory BIST on the final netlists | all nine SRAMs pass | all nine pass (`make eco1-mbist-netlist`) | L8, T17b | 4df130e |
| Top abstract for the chip | outline, pins as built, taps on TopMetal2, obstructions leaving TopMetal2 between stripes | 264 signal pins and 20 tap shapes equal to the database; outline, 266 pins and taps equal to release 1.2's (`make eco1-handoff-checks`, `eco1-abstract-compare`) | T17 | c207277 |
| Top timing models for the chip | every port arc, func at three corners, shift and capture at slow and fast, within 20 ps of the netlist with the corner's SPEF | 1,480 of 1,530 port results within 20 ps at slow and fast and 255 of 255 at typical; shift ring and scan ports pessimistic by their common clock credit, up to 0.335 ns at slow, pending (`make eco1-handoff-checks`) | T17 | c207277 |
| West-edge pin order as built | the specification's order | 220 pins in order, all on Metal3 (`make eco1-handoff-checks`) | T17 | c207277 |
| Port-register clock skew | within 0.5 ns of the mean | 0.400 ns (s) | T17 | 096e181 |
| No control output unknown after reset | four-state simulation | 0 findings in 11,872 samples (Icarus, ECO 1's patched RTL, `make eco1-xcheck`) | xcheck | 4df130e |
| Testbench simulation time | under 40 s for all runs | 5.77 s for the twelve top runs on ECO 1's patched bench (s) | `uic_top_eco1` release run | 096e181 |

Release 1.2.1 against release 1.2 (runs L8 with T16, and L8 with T17) is
given below, from the sign-off runs and own checks of both. Setup is at slow
and hold at fast, the worst of each mode. The lane is release 1.2's.

| Figure | Release 1.2 (T16) | Release 1.2.1 (T17) |
|---|---|---|
| `CTRL[2]` | reads 0, writes ignored | `trim_hold`, RW, reset 0 |
| TAP IDCODE | 0x10554943 | 0x20554943 |
| Top cells, without / with spares | 24,066 / 24,522 | 24,066 / 24,522 |
| Top spares used | 0 | 7 (1 flop, 4 mux, 1 nor, 1 xor) |
| Cells added, removed, moved, resized (s, `frozen`) | -- | 0, 0, 0, 0 |
| Nets rerouted (s, `frozen`) | -- | 28, the 28 that the ECO lists |
| Base layers, pins, outline, TopVia2, TopMetal2 (s, `frozen`) | -- | unchanged |
| Layers changed | -- | Metal2, Metal3, Metal4, Metal5, TopMetal1 and vias |
| Top setup / hold, func (ns, s) | +0.521 / +0.150 | +0.521 / +0.150 |
| Top setup / hold, shift (ns, s) | +1.347 / +0.114 | +1.350 / +0.114 |
| Top setup / hold, capture (ns, s) | +0.521 / +0.080 | +0.521 / +0.080 |
| Top setup / hold, mbist (ns, s) | +0.521 / +0.150 | +0.521 / +0.150 |
| Scan links of the splice, shift hold at fast (ns) | +0.230 (one link) | +0.246 and +0.329 |
| Flat timing at slow, setup / hold (ns) | +0.521 / +0.307 | +0.521 / +0.307 |
| Flat timing at fast, setup / hold (ns) | +3.316 / +0.103 | +3.317 / +0.103 |
| Scan chain lengths (flops) | 1,079 to 1,087, chain 2 at 1,086 | 1,079 to 1,087, chain 2 at 1,087 |
| Power, functional workload, top with lanes (mW, s) | 169.43 | 169.44 |
| IR drop, functional, top, VDD / VSS (%, s) | 0.563 / 0.448 | 0.563 / 0.448 |
| Mutants, top (s) | 26 of 30, 19 of 20 | 26 of 30, 19 of 20 |

The change moves no cell, so every margin of release 1.2 stays within a few
picoseconds. The new paths have several nanoseconds of setup, and the two
scan links of the spliced flop keep +0.246 and +0.329 ns of hold in shift at
fast, against the goal of +0.05 ns (record R16).

## Status

The design is signed off as release 1.2.1 (commit 1a786ed), whose
commit rebuilds it with `make signoff`; its final databases, runs L8 and
T17, are the final ones. Release 1.2.1 is ECO 1, a change of the top in
metal alone on release 1.2's final top database (run T16): `CTRL[2]`
`trim_hold` stops the step trim from taking feedback words, and the TAP's
IDCODE carries version 2 (interface specification; design specification,
section 6.2; integration notes, section 13). Release 1.2's RTL, testbench,
model, constraints, flow scripts and design files are unchanged, and the
change to them is a set of patches in `eco/eco1/` that `make` applies to a
copy under `build/eco1/src`. The lane and release 1.2's top are rebuilt
exactly by the same `make signoff`, and release 1.2 stays buildable at its
own commit. The table gives each release with its sign-off verdicts.

| Release | Commit | `uic_lane --release` | top `--release` | Record |
|---|---|---|---|---|
| 1.0 | bfda917 | SIGNOFF PASS, 29 checks (commit d60d885) | SIGNOFF PASS, 30 checks (commit 56776ad) | R10, R11 |
| 1.0.1 | 0d917c8 | SIGNOFF PASS, 30 checks (commit a535bf3) | SIGNOFF PASS, 31 checks (commit 34f9e38) | R12 |
| 1.1 | 0fd6ec0 | SIGNOFF PASS, 30 checks (commit af2c959) | SIGNOFF PASS, 31 checks (commit 67b402f) | R13 |
| 1.1.1 | cbe25bf | SIGNOFF PASS, 30 checks (commit 71412fb) | SIGNOFF PASS, 31 checks (commit 71412fb) | R14 |
| 1.2 | 3c99e41 | SIGNOFF PASS, 30 checks (commit c6d384f) | SIGNOFF PASS, 31 checks (commit c6d384f) | R15 |
| 1.2.1 | 1a786ed | SIGNOFF PASS, 30 checks (commit 0c895ad) | `uic_top_eco1`: SIGNOFF PASS, 32 checks (commit 096e181) | R16 |

`make -j3 signoff SIGNOFF_ARGS=--record` from an empty build folder, started
at commit 56d8b68 at 01:45 UTC, rebuilt both levels of release 1.2 and ECO 1
on them. Its worktree was moved to commit 0c895ad during the top's flow,
before any sign-off and before ECO 1, so that the own checks of ECO 1 and
the used-spare rule of the spare check took part; no file that the flows of
release 1.2 read changed in between. Release 1.2's top GDS matched its
digest layer by layer, the lane's sign-off (29 checks), release 1.2's top
(30) and ECO 1 (`uic_top_eco1`, 31) gave SIGNOFF PASS, and
`eco1-release-check` found 26 files of release 1.2 unchanged. Release
1.2's own checks passed in the same run. The recorded figures were
committed (096e181), and `signoff run --release` then ran on the lane and
on `uic_top_eco1`. ECO 1's database and netlist are byte for byte those of
trial T17b, on which `make eco1-own` passed at commit 4df130e. In the final
run `eco1-handoff` stopped on a variable that the own checks' makefile also
set. After the fix (c207277) `make eco1-handoff-checks` wrote the hand-off
of release 1.2.1 (29 views) and passed its pin order, abstract and model
checks on the final databases. The final run's own `make eco1-own` was still
running when this release was committed, and record R16 says what it
reached.

The top carries 24 spare clusters and the lane 15. The table gives the
spares left unused after ECO 1, by kind.

| Kind | Cell | Lane | Top, of 24 clusters |
|---|---|---|---|
| flop | `sg13g2_sdfrbpq_1` | 30 | 47 |
| mux | `sg13g2_mux2_2` | 30 | 44 |
| nand | `sg13g2_nand2_2` | 30 | 48 |
| nor | `sg13g2_nor2_2` | 30 | 47 |
| aoi | `sg13g2_a22oi_1` | 15 | 24 |
| oai | `sg13g2_o21ai_1` | 15 | 24 |
| xor | `sg13g2_xor2_1` | 15 | 23 |
| inv | `sg13g2_inv_2` | 30 | 48 |
| buf | `sg13g2_buf_4` | 15 | 24 |

The pending list (`signoff/pending`) holds one row of the project's own,
`model-check`, for the shift-mode ports below, which differ from the netlist
by more than 20 ps. The sign-off command has nothing pending. These items
are still open, each with its run and commit, and section 12 of the
integration notes gives them in full:

| Item | State |
|---|---|
| Top models in shift mode | the ring and scan ports are pessimistic against the netlist by their common clock credit, up to 0.335 ns at slow (ring in; scan in 0.266, scan out 0.183) and 0.149 ns at fast, because a Liberty arc cannot carry that credit per port; the credit of each port and corner is in the integration notes, section 8.2; listed in `signoff/pending` (T16, 3966167; ECO 1's models, T17, 0c895ad) |
| Lane view transitions | every output transition within its limit, the closest the rise of `cap_rd_data[27]` at slow, +19 ps against 20 ps (T16, 3966167) |
| Spare cells | ECO 1 uses 7 of the top's 456 (table above); the top's port buffers in the west channel lie up to 2.43 mm from a spare, since the plain channels hold none (T16, c6d384f) |
| ECO 1's untested corners | the bench keeps the feedback idle around each write of `CTRL`, so the two words already in the trim's pipeline when `trim_hold` changes are not tested; the interface specification states their behaviour from the RTL; no mutant of the draw lies on the changed lines, and no hand-made mutant was run there (T17, 0c895ad) |
| ECO 1's neighbour net | the routing took in `scan_chain_1_in`, a held net over a spare's output pin, so 28 nets changed where 27 were edited, on Metal5 and TopMetal1 as well (T17, record R16) |
| Flow-only test paths | the flow's setup repair ends at -0.763 ns after global routing on `test_mode` through the reset bypass into a lane's `rst_n`, a path that no sign-off mode times, since `test_mode` is static there (T16, 3966167) |
| RTL comparison | 296 of 5,350 compare points of the lane, the Booth multipliers' products, rest on the sign-off command's random runs and are not proved (L8, c6d384f) |
| Size | 23,686 cells a lane (L8) and 24,066 in the top (T16) without spares, against estimates of 18,000 and 16,000, with `NOTCH_CHANNELS` at 1 (3966167) |
| Surviving mutants | at the release bars, lane 14 and 16 (not observable at the top's ports) and control 95, 100 and 106 (BIST port controls that a memory without a fault passes; the lane's own bench catches 95 and 100); top 5, 6, 9, 27 and control 107 (reasons in R03; release runs at c6d384f) |
| Smallest margins | top hold +0.080 ns (s) in capture mode at fast, `ring_rx_valid` into `u_ring_node/armed`; lane hold +0.073 ns (s) (T16, L8, 3966167) |

The lane's timing views carry no derates on their delay arcs, since the
top's constraints derate every cell delay, the lanes' arcs included (design
review A5). Their setup and hold arcs carry the lane's 5% derates, since
the top's constraints derate delay arcs only, and every arc is a table over
the slews and loads that the top gives.

RTL is frozen at commit 11da9a2. Every run from L6 and T7 on used that RTL.

## Own checks

The sign-off command does not measure the items below, so the project has
its own scripts. Each one has been seen to fail on a bad input. The table
gives what each reported on the final databases of release 1.2 (lane L8,
top T16, record R15) in `make -j3 signoff` at commit 3966167, and for the
hand-off's checks and the comparisons with release 1.1.1 at commit
c6d384f. The bad inputs of the older checks were run on earlier final
databases.

| Command | Checks | Result | Bad input |
|---|---|---|---|
| `make physical-checks` | lane utilization and outline, channel widths, hold-buffer share of both levels, cell area with and without spares | PASS: 52.54%, channels at most 40.00 um, hold buffers 0.97% and 3.33% | `make physical-checks-bad`: a lane moved 10 um |
| `make spare-check` | per level: grid of at most 250 um over the standard-cell region, 19 cells of the right kinds in each cluster, each cluster within 20 um of its point, every spare input on a tie of its cluster, ties at most 8 loads, no spare output loaded, no spare flop on a chain, dont_touch and supplies; the largest distance from any cell to a spare of each kind; also after every flow stage | PASS: 15 and 24 clusters, 0 findings, centroids within 7.2 um; every lane cell within 222 um of each kind | `make spare-check-bad`: one cluster removed and one spare input left open, both named |
| `make flat-timing` | both levels' sign-off netlists and sign-off SPEFs of the corner linked, every mode at both corners, setup at least 0 and hold at least +0.05 ns | PASS in 8 of 8 sessions: setup +0.521 ns (slow), hold +0.103 ns (fast), TNS 0 | `make flat-timing-bad`: a 5 ns core clock; `make flat-timing-corner-bad`: the flow's nominal SPEFs at fast, refused |
| `make scansim` | scan shift through all eight chains at the staggered timing | PASS on the final netlists: 8 chains of 1,079 to 1,087 flops, 0 wrong | `make scansim-bad`: chain 5 cut between lane 2 and top group 2 |
| `make xcheck` | no control output unknown after reset (Icarus, four-state, RTL) | PASS, 0 findings in 11,872 samples | `make xcheck-bad`: `cln_valid` without its reset |
| `make ir-shift` | static drop of the scan shift workload on both levels | PASS: the lane 0.097% and 0.073%, the top 0.357% on VDD and 0.256% on VSS | `make ir-shift-bad` |
| `make check-floorplan` | placed lane against its floorplan and scan targets, spares left out of the scan rules (in CI) | PASS, 285 spare cells left out | `make check-floorplan-bad` |
| `make mbist-netlist` | the top bench's MBIST run on the final netlists of both levels (Verilator, kit cell and SRAM models), status of all nine SRAMs | PASS on the final netlists: all nine memories | `make mbist-netlist-bad`: a stuck read-data bit on one SRAM of each kind, reported with its memory number |
| `make pin-order` | west-edge pin order as built against the specification's order | PASS: 220 pins in order, all on Metal3 | `make pin-order-bad`: fb_data[4] and fb_data[3] swapped |
| `make abstract-check` | the top's LEF read by OpenROAD (no error, warnings listed), its outline and every pin (name, direction, layer, rectangle) against the final database | PASS: outline, 264 signal pins and 20 tap shapes equal | `make abstract-check-bad`: `cln_valid_2` moved one Metal3 track and `tdo` deleted, both named |
| `make model-check` | setup, hold and clock-to-output of every port through the top's Liberty models against the final netlist with the SPEF of the model's corner, func, shift and capture at slow and fast and func at typical, 20 ps at most; a model and SPEF of different RC corners are refused | PASS: 1,480 of 1,530 port results within 20 ps at slow and fast, 255 of 255 at typical; 50 shift ring and scan results pessimistic by their common clock credit, up to 0.335 ns at slow (pending) | `make model-check-bad`: the fast models at slow, the func model at slow without the fb arcs, and the fast func model with the slow SPEF (refused) |
| `make spef-compare` | each level's own extraction against the sign-off's, net by net, at every corner | PASS: 23,730 lane and 24,135 top nets equal at slow, fast and typical | `make spef-compare-bad`: the lane flow's nominal SPEF at slow and fast, and one resistor changed |
| `make lane-view-check` | each lane Liberty view against the routed lane with its corner's parasitics and derates, per port and lane instance, at the slews and loads of the top: setup, hold and clock-to-output within 20 ps, output transition within 10% or 20 ps | PASS: 2,520 values and 536 transitions of 158 ports at each corner, worst clock-to-output `cln_data[23]` at u_lane3, slow -16 ps, fast -12 ps, typical -15 ps; worst transition `cap_rd_data[27]` +19 ps at slow | `make lane-view-check-bad`: release 1.1's views, and the fast view at slow; `make lane-view-check-transition-bad`: one transition table scaled by 1.5 |
| `make lane-pin-compare LANE_PIN_REFERENCE=FILE` | outline and every pin of the lane's LEF (direction, use, shapes) against an earlier release's | PASS against release 1.1.1's `uic_lane.lef`: outline and 163 pins equal | `make lane-pin-compare-bad`: `cln_data[5]` moved one Metal3 track, named |
| `make abstract-compare ABSTRACT_REFERENCE=FILE` | outline, every pin and every tap shape of the top's abstract against an earlier release's | PASS against release 1.1.1's `uic_top.lef`: outline and 266 pins equal | `make abstract-compare-bad`: `cln_valid_2` moved one track and one tap shortened, both named |
| `make floorplan-trunk-bad` | both floorplan generators refuse a lane width whose edge meets a supply trunk or leaves one in the channel beside the lanes (in CI) | PASS: both refuse 2,015.2 um and 2,305.92 um | it is the bad input |
| `make booth-count-bad` | synthesis stops when Booth maps another count of multipliers than planned | PASS: stops at 16 of 17 expected | it is the bad input |

ECO 1 has checks of its own, run by `make eco1-top`, and runs release 1.2's
own checks on its database through `make eco1-own` and `make
eco1-handoff-checks`. Both are part of `make signoff`. The table gives
their results on run T17, those of `make eco1-own` from its run on T17b,
whose database and netlist T17 repeats byte for byte (commit 4df130e).

| Command | Checks | Result | Bad input |
|---|---|---|---|
| `gds_digest.py` in `make eco1-top` | the start's GDS equals release 1.2's digest, layer by layer, before any edit | PASS: 38 entries equal | `make eco1-digest-bad`: one Metal3 rectangle added, layer 30/0 named |
| `eco1_drc.tcl` in `make eco1-top` | the router's checker on the real wiring around the routed nets | PASS: 0 markers | T17a's database: the three Metal2 faults that sign-off found |
| `wiring_compare.py` in `make eco1-top` | every net but the routed ones, and every clock net but the chosen leaf, equal to release 1.2's wiring | PASS: 28 of 24,136 nets changed, all listed, 743 clock nets compared | a listed clock net that is not the chosen leaf, on the lane trial |
| `cells_compare.py` in `make eco1-top` | no cell added, removed, moved or resized, fill included; every routed net 1 to 8 loads | PASS: 150,331 cells | -- |
| `timing_table.py` in `make eco1-top` | both splice links in shift at fast and the clock leaf's sinks at or above +0.05 ns, changed cones at or above +0.17 ns of setup | PASS: links +0.246 and +0.329 ns | -- |
| `make eco1-release-check` | release 1.2's synthesis, final databases and stage stamps unchanged after ECO 1 | PASS | -- |
| `make eco1-scansim` | scan shift through all eight chains of ECO 1's netlist, the splice record adding one flop to chain 2 | PASS: 1,079 to 1,087 flops, chain 2 at 1,087 | an unspliced netlist with the record |
| `make eco1-spare-check` | release 1.2's spare check, the used spares held to the ECO's list | PASS: 7 used spares as listed, 0 findings | `make eco1-spare-check-bad`: a used spare left out of the list, an unused one added |
| `make eco1-flat-timing`, `eco1-mbist-netlist`, `eco1-spef-compare`, `eco1-xcheck` | release 1.2's checks on ECO 1's netlist, parasitics and patched RTL | PASS | release 1.2's bad inputs |
| `make eco1-abstract-compare`, `eco1-model-check`, `eco1-pin-order` | release 1.2's checks on ECO 1's abstract, models and pins | PASS: abstract equal to release 1.2's | release 1.2's bad inputs |
| `make eco1-bench-bad` | ECO 1's bench on the E1 first draft, which gates `mean_valid` | PASS: `wanted_channel` fails, every port at step 6 where the model gives 7 | it is the bad input |

## Repository

| Folder         | Contents                                                          |
|----------------|-------------------------------------------------------------------|
| `rtl/`         | SystemVerilog RTL, one module per file                            |
| `tb/`          | top-level testbench and the bit-exact lane bench                  |
| `model/`       | bit-accurate Python reference model and the bench stimulus        |
| `tests/cases/` | scenarios and expected results (generated by `scripts/gen_vectors.py`) |
| `constraints/` | SDC of both levels for the modes func, shift, capture and mbist   |
| `flow/`        | ORFS configurations, Tcl hooks, the ECO script and the floorplan generators |
| `signoff/`     | sign-off configurations, locked limits and the pending list       |
| `eco/`         | metal-only changes: patches to a copy, the change script and its checks |
| `designs/`     | design descriptions of both levels                                |
| `doc/`         | design specification, interface specification, integration notes, design review |
| `runs/`        | run table, run records and the recorded sign-off figures          |
| `scripts/`     | generators and the project's own checks                           |

## Tools

The project needs the installed `signoff` command, which is its sign-off:
only its SIGNOFF PASS signs the design off. It also needs OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator 5,
Icarus Verilog, KLayout, Python 3 with NumPy, and the IHP SG13G2 kit in
`$PDK_ROOT/ihp-sg13g2`.

## Use

The test command is `make test`. It runs the sign-off checks lock, design,
bench, mutants and coverage on both levels and on ECO 1's patched copy, the
lane's flow through placement, the early sign-off run of both levels and of
the copy's synthesis, the floorplan check and the four-state check. `.ci/run`
calls it.

| Command               | Result                                                   |
|-----------------------|----------------------------------------------------------|
| `make test`           | the checks above                                         |
| `make -j3 signoff`    | both levels to GDS with their ECOs, the sign-off command on each, and the own checks (hours); the lane's sign-off run goes beside the top's flow, and each part's exit code is in `build/signoff/*.rc` |
| `make lane-eco`       | lane from RTL to its final GDS, LEF and Liberty views come with `make lane-abstract` |
| `make top-eco`        | top from RTL to its final GDS, with the lane's views      |
| `make vectors`        | expected results from the reference model                |
| `make check-floorplan`| the floorplan and scan script on the placed lane         |
| `make top-grid-estimate` | supply drop of the placed top at both workloads' power (estimate) |
| `make handoff`        | the hand-off views of the final databases in `build/handoff/`, with a manifest |
| `make handoff-checks` | the hand-off, then `pin-order`, `abstract-check` and `model-check` on it (the last own check of `make signoff`) |
| `make top-abstract`   | the top's LEF alone, in `build/handoff-abstract/`          |
| `make top-models`     | the top's Liberty models alone, in `build/model/`, from the sign-off's SPEF of each corner and the resolved SDC |
| `make eco1-src`       | release 1.2's sources copied to `build/eco1/src` and ECO 1's patches applied |
| `make eco1-synth`     | the frozen synthesis of the patched copy, in `build/eco1/synth` |
| `make eco1-top`       | ECO 1 on release 1.2's final top, in `build/eco1/top` |
| `make eco1-handoff`   | the hand-off of release 1.2.1 in `build/eco1/handoff/` |

`make handoff` writes the hand-off views into `build/handoff/`: the top GDS
with the lanes merged and the lane's GDS, the netlists of both levels plain
and with supply pins, the LEF abstracts of the top and the lane, the top's
Liberty models (func at slow, typical and fast, shift and capture at slow and
fast) and the lane's Liberty views at the three corners, the sign-off's SPEF
of both levels at maximum, minimum and nominal RC (`uic_top_rcmax.spef` and
so on), the top's SDC of every mode with every value resolved, the west-edge
pin order as built (`uic_top_west_pins.csv`) and a manifest with sizes,
checksums and the commit. The integration notes (`doc/integration.rst`)
describe them, section 8 the top's abstract and models and how the chip's
clock latency and each port budget map onto the models' arcs. `build/` may
be a link to a cache folder.
