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

![Routed top, run T19: four lanes along the west edge, top logic and SRAM column to the east](runs/img/uic_top_routed.png)

The picture shows the routed top of run T19 (3,176.4 x 2,347.4 um, release
1.2.4): the four lanes stacked along the west edge as blocks under
the top's 30 um supply trunks and TopMetal2 straps, the top's own cells east
of them, and its five SRAMs in a column at the east edge. The routed lane
(run L8) is in `runs/img/uic_lane_routed.png`, and the placed pictures of
both levels are beside it.

## Targets and measured results

The table gives every target of the specification against its measured
figure, with the run and commit that gave it. Figures marked (s) are the
sign-off command's. The final databases are run L8 of the lane and run T19
of the top (release 1.2.4, record R19). Run T19 is ECO 2, a new run of the
top from release 1.2's RTL with ECO 1's and ECO 2's patches, inside release
1.2's outline, pins and power masks but for one TopMetal2 strap moved 3 um,
with a diode beside every lane and SRAM pin. Both were built from an empty
build folder at commits 38b3576 to baf2a50, whose sign-off runs and own
checks at commit baf2a50 gave the figures marked with that commit (record
R19). Figures marked with commit 046f617 are release 1.2.3's (record R18)
and hold for release 1.2.4, whose lane, RTL and bench are the same. Both levels carry spare cell
clusters for metal-only changes, and every size figure below counts the
design without them, with the spares beside it.

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Lane setup and hold, every mode, both corners | closed | setup +0.664 ns, hold +0.073 ns (s), SIGNOFF PASS | L8 | 046f617 |
| Top setup and hold, every mode, both corners | closed | setup +0.443 ns worst, TNS 0; hold +0.069 ns worst (s), SIGNOFF PASS (`uic_top_eco2`) | T19 | baf2a50 |
| Top hold and setup at sign-off (own goals) | hold at least +0.05 ns, setup at least +0.17 ns | +0.069 ns and +0.443 ns (s, `goals`) | T19 | baf2a50 |
| ECO 2 inside release 1.2's frame | ports, pins, pin order, outline, TopVia2 and TopMetal2 equal to release 1.2's final top, with its south VSS strap moved 3 um for TM2.bR | `frozen` 6 of 6 items without change (s) | T19 | baf2a50 |
| Flat timing across both levels | setup at least 0, hold at least +0.05 ns | PASS in 8 of 8 sessions with the sign-off SPEFs: slow +0.443 / +0.307 ns, fast +3.206 / +0.098 ns, TNS 0 (`make eco2-flat-timing`) | T19 + L8 | baf2a50 |
| Hold buffers | under 8% of cell area per level | lane 0.97%, top 2.98% of the cells without spares (`make eco2-physical-checks`) | L8, T19 | baf2a50 |
| Lane utilization | 52% +/- 1 point at the final database | 52.54% with the spares counted | L8 | 046f617 |
| Lane outline | 1,170,000 to 1,215,000 um2, for 52% +/- 1 | 2,215.2 x 536.76 um (1,189,031 um2) | L8 | 3966167 |
| Channels | at most 40 um | west 40.00 um, between lanes 39.90 um, lanes to logic 40.00 um | T19 | baf2a50 |
| Pin-to-pin latency | at most 9 clocks | 5 clocks (`FIGURE latency_cycles 5`) | bench workload | 046f617 |
| Error to weight | at most 5 clocks | 3 clocks (bit-exact lane bench against the model) | lane bench | 4552aaf |
| Refresh of one port | at most 6,000 clocks | 5,728 clocks in the workload (`FIGURE refresh_cycles 5728`); a first refresh after a wait for its block reads 5,728 (`det_first`) | bench | 046f617 |
| Lane size | about 18,000 cells placed | 23,686 cells routed and 285 spares, `NOTCH_CHANNELS` = 1 | L8 | 3966167 |
| Top size | about 16,000 cells of its own | 24,706 standard cells routed, of them 1,398 diodes, and 456 spares, fill and decap excluded | T19 | baf2a50 |
| Spare cells | clusters of 19 cells on a grid of at most 250 um, ties at most 8 loads, no output loaded, no flop on a chain | lane 15 clusters, 4,653.9 um2 (1.40%); top 24 clusters, 7,446.3 um2 (2.05%), all unused; 0 findings (`make eco2-spare-check`) | L8, T19 | baf2a50 |
| Static IR drop, functional workload | at most 0.7% (lane) and 0.9% (top) at the workload's power | lane 0.059% on VDD and 0.048% on VSS at 34.30 mW (s); top 0.543% on VDD and 0.445% on VSS at 168.48 mW with the lanes (s) | L8, T19 | baf2a50 |
| Static IR drop, shift workload (every scan flop toggling on every shift pulse) | as above | lane 0.104% on VDD and 0.133% on VSS at 13.09 mW; top 0.355% and 0.249% at 74.84 mW with the lanes; every scan flop toggled on each of 64 shift pulses (`make eco2-ir-shift`) | L8, T19 | baf2a50 |
| Static IR drop of both levels at 1.25 times | at most 2% per rail | functional 0.753% on VDD and 0.616% on VSS, shift 0.574% and 0.477% (sum of the worst points, `doc/integration.rst` section 9) | L8, T19 | baf2a50 |
| Partition supply grid | on Metal5 and TopMetal1 | **miss**: the lane's Metal1 rails are tied to TopMetal1 directly, and Metal5 runs only in its SRAM's own grid; the lane's drops above stay within its 0.7% share (see Status) | L8 | 3966167 |
| Coverage | 90% of lines and branches | top with ECO 2 98.90% / 98.01%, lane 99.79% / 98.74% with the top-level testbench alone (s) | sign-off runs | baf2a50 |
| Mutants, lane | 26 of 30, 14 of 20 | 28 of 30 (93.3%), 17 of 20 (85.0%) with the top-level testbench alone, survivors 14, 16 and control 95, 100, 106 (s) | `uic_lane` release run | 046f617 |
| Mutants, top | 26 of 30, 14 of 20 | 26 of 30 (86.7%), 20 of 20 (100%), survivors 5, 6, 9 and 27 on ECO 2's patched RTL (s) | `uic_top_eco2` | baf2a50 |
| DRC and LVS, lane | no violation | 0 and 0 (s) | L8 | 046f617 |
| DRC and LVS, top | no violation | 0 and 0 (s) | T19 | baf2a50 |
| Antennas in the GDS, the lanes' and SRAMs' own metal and gates included (kit's rule, own check) | no gate over a ratio of 200, up to 220 may stand | 0 gates over the ratio, with a diffusion counted only from the layers that join it (`make eco2-antenna-check`); release 1.2's top had 26, the worst 1,273 on Metal3 | T19 | baf2a50 |
| TopMetal2 space beside lines wider than 5 um over more than 50 um (kit's recommended TM2.bR, own check) | at least 5 um | 0 pairs (`make eco2-tm2-spacing`); release 1.2's masks had 7 at 2 um | T19 | baf2a50 |
| Power, functional workload | measured | lane 34.30 mW, top with lanes 168.48 mW (s) | L8, T19 | baf2a50 |
| Scan shift through every chain | clean at the staggered timing | 8 chains of 1,079 to 1,087 flops, 35,032 bits flushed, 0 wrong, final netlists (`make eco2-scansim`) | L8, T19 | baf2a50 |
| Memory BIST on the final netlists | all nine SRAMs pass | all nine pass (`make eco2-mbist-netlist`) | L8, T19 | baf2a50 |
| Top abstract for the chip | outline, pins as built, taps on TopMetal2, obstructions leaving TopMetal2 between stripes | 264 signal pins and 20 tap shapes equal to the database; outline, 266 pins and taps equal to release 1.2's (`eco2-abstract-compare`) (`make eco2-handoff-checks`) | T19 | baf2a50 |
| Top timing models for the chip | every port arc, func at three corners, shift and capture at slow and fast, within 20 ps of the netlist with the corner's SPEF | 1,480 of 1,530 port results within 20 ps at slow and fast and 255 of 255 at typical; shift ring and scan ports pessimistic by their common clock credit, up to 0.326 ns at slow, pending (`make eco2-handoff-checks`) | T19 | baf2a50 |
| West-edge pin order as built | the specification's order | 220 pins in order, all on Metal3 (`make eco2-handoff-checks`) | T19 | baf2a50 |
| No control output unknown after reset | four-state simulation | 0 findings in 11,872 samples (Icarus, ECO 2's patched RTL, `make eco2-xcheck`) | xcheck | baf2a50 |
| No crossing or kept SRAM input cleared by its own side's reset | interface specification, sections 7.2, 7.3 and 11 | 0 registers on ECO 2's RTL, 22 registers (307 bits) on release 1.2.1's (`make eco2-reset-check`, `eco2-reset-check-bad`) | RTL | 7189348 |
| Testbench simulation time | under 40 s for all runs | 3.84 s for the twelve top runs on ECO 2's patched bench (s) | `uic_top_eco2` | baf2a50 |

Release 1.2.4 against release 1.2.3 (runs L8 with T18, and L8 with T19) is
given below, from the sign-off runs and own checks of both. The antenna
check was not run on T18, whose flow and masks are those of release 1.2's
T16, on which it was run.

| Figure | Release 1.2.3 (T18) | Release 1.2.4 (T19) |
|---|---|---|
| Gates over the antenna ratio of 200 in the GDS (`make eco2-antenna-check`) | not run; release 1.2's T16: 26, 20 of them over 220, worst 1,273 on Metal3 | 0 |
| TopMetal2 pairs under 5 um beside a line over 5 um wide (TM2.bR, `make eco2-tm2-spacing`) | 7, at 2 um (release 1.2's masks) | 0 |
| Diodes beside lane and SRAM pins | 0 | 1,288 |
| Top cells, without / with spares | 23,494 / 23,950 | 24,706 / 25,162 |
| Top setup / hold, worst (ns, s) | +0.408 / +0.066 | +0.443 / +0.069 |
| Hold buffers, top | 3.09% | 2.98% |
| Power, functional workload, top with lanes (mW, s) | 168.49 | 168.48 |
| IR drop, functional workload, top, VDD / VSS (s) | 0.543% / 0.443% | 0.543% / 0.445% |
| IR drop, shift workload, top, VDD / VSS | 0.345% / 0.239% at 74.78 mW | 0.355% / 0.249% at 74.84 mW |

Releases 1.2.2 and 1.2.3 share their layout. Release 1.2.2 against release
1.2.1 (runs L8 with T17, and L8 with T18) is given below, from the sign-off
runs and own checks of both. Setup is at slow and hold at fast, the worst of
each mode. The lane is release 1.2's.

| Figure | Release 1.2.1 (T17) | Release 1.2.2 (T18) |
|---|---|---|
| `REFRESH_MAX` after a first refresh that waited 5,746 clocks for its block (`det_first`) | 12,034 | 5,728 |
| Registers cleared by their own side's reset while another domain or a kept SRAM samples them (`reset_crossing.py`) | 22 (307 bits) | 0 |
| Top cells, without / with spares | 24,066 / 24,522 | 23,494 / 23,950 |
| Top spares used | 7 | 0 |
| Top setup / hold, worst (ns, s) | +0.521 / +0.080 | +0.408 / +0.066 |
| Hold buffers, top | 3.33% | 3.09% |
| Power, functional workload, top with lanes (mW, s) | 169.44 | 168.49 |
| Shift workload power, lane / top with lanes (mW) | 10.00 / 58.96, random fill | 13.09 / 74.78, every scan flop toggling |
| Mutants, top (s) | 26 of 30, 19 of 20 | 26 of 30, 20 of 20 |

## Status

Release 1.2.4 is not signed off in full. One target of the requirements is
still missed, the lane's supply grid (below), and its verdicts come from the
separate make targets and sign-off runs of record R19, not from one `make
signoff` from a clean checkout. From an empty build folder, `make lane-eco`,
`make top-eco eco2-top`, the lane's sign-off and ECO 2's sign-off at the
release bars gave SIGNOFF PASS on `uic_lane` and on `uic_top_eco2`, and
every own check passed on the final databases, runs L8 and T19, which are
the final ones.

Release 1.2.4 mends two faults of release 1.2.3's top that the sign-off
command does not show (design specification, section 6.4; integration
notes, section 15). Gates inside the lanes were charged by the top's wiring
beyond the kit's antenna ratio, because the lane's abstract shows no gate,
so a diode now stands beside every lane and SRAM pin. The south strip's two
TopMetal2 straps were 2 um apart against the 5 um of the kit's recommended
rule TM2.bR, so the VSS strap moves 3 um south. Release 1.2.3 (commit
046f617) was signed off at the release bars by one `make signoff` from a
clean checkout (record R18), with the same lane supply grid miss.

Release 1.2.3 keeps the layout of release 1.2.2 and hands off lane Liberty
views measured again from the routed lane (integration notes, sections 8.3
and 14). Release 1.2.2 is ECO 2 of release 1.2: `REFRESH_MAX` counts the
first refresh after `det_enable` from the start of its block load, and no
register that another clock domain or a kept SRAM samples is cleared by its
own side's reset (interface specification; design specification, section
6.3; integration notes, section 13). The change needs new registers and the
removal of 307 register bits' resets, so the top is laid out again from the
patched copy instead of in metal. Release 1.2.2 itself is not signed off:
its sign-off ran as separate make targets with `--record`, no `--release`
run was made, and its lane views failed the lane view check at slow. The
table gives each release with its sign-off verdicts.

| Release | Commit | `uic_lane --release` | top `--release` | Record |
|---|---|---|---|---|
| 1.0 | bfda917 | SIGNOFF PASS, 29 checks (commit d60d885) | SIGNOFF PASS, 30 checks (commit 56776ad) | R10, R11 |
| 1.0.1 | 0d917c8 | SIGNOFF PASS, 30 checks (commit a535bf3) | SIGNOFF PASS, 31 checks (commit 34f9e38) | R12 |
| 1.1 | 0fd6ec0 | SIGNOFF PASS, 30 checks (commit af2c959) | SIGNOFF PASS, 31 checks (commit 67b402f) | R13 |
| 1.1.1 | cbe25bf | SIGNOFF PASS, 30 checks (commit 71412fb) | SIGNOFF PASS, 31 checks (commit 71412fb) | R14 |
| 1.2 | 3c99e41 | SIGNOFF PASS, 30 checks (commit c6d384f) | SIGNOFF PASS, 31 checks (commit c6d384f) | R15 |
| 1.2.1 | 1a786ed | SIGNOFF PASS, 30 checks (commit 0c895ad) | `uic_top_eco1`: SIGNOFF PASS, 32 checks (commit 096e181) | R16 |
| 1.2.2 | 2baa573 | not run; with `--record` SIGNOFF PASS, 29 checks (commit e4e6c7f) | not run; `uic_top_eco2` with `--record` SIGNOFF PASS, 31 checks (commit 7189348) | R17 |
| 1.2.3 | 046f617 | SIGNOFF PASS, 29 checks, `lock` not applicable (one `make signoff` at 046f617) | `uic_top_eco2`: SIGNOFF PASS, 31 checks, `lock` not applicable (same run) | R18 |
| 1.2.4 | aa9f2f7 | SIGNOFF PASS, 30 checks (at commit 84c12cc, whose lane inputs are those of 1.2.4) | `uic_top_eco2`: SIGNOFF PASS, 32 checks (commit baf2a50) | R19 |

The 1.2.4 verdicts come from two sign-off runs at the release bars on the
databases that `make` built from an empty build folder. The release commit
aa9f2f7 holds the same build inputs as commit baf2a50, at which they ran. The 1.2.3
verdicts come from the one `make signoff` run, whose own checks all passed. In the clean checkout the `lock` check found no lock to compare
and counted as not applicable. `signoff run --only lock` on both
configurations in the project's usual checkout at the same commit passed
(record R18).

ECO 1's metal change of release 1.2.1 (`eco/eco1/eco1.tcl` and the
routing, splice and comparison scripts beside it, `make eco1-top`,
`eco1-own`, `eco1-handoff-checks`) is no longer part of `make signoff` or
CI, since release 1.2.2 lays the top out again. It stays in the tree and
runs at commit 1a786ed. ECO 1's patches are still applied, under ECO 2's, in
the patched copy.

The pending list (`signoff/pending`) holds two rows of the project's own,
`model-check` and `lane-supply-grid`, below. The sign-off command has
nothing pending. These items are still open, each with its run and commit,
and section 12 of the integration notes gives them in full:

| Item | State |
|---|---|
| Lane supply grid | **miss** against requirement item 5 (grid on Metal5 and TopMetal1): the lane's Metal1 rails are tied to TopMetal1 directly, and Metal5 runs only in its SRAM's own grid; restoring it needs a new lane layout, since the lane routes signals on Metal5, and release 1.2.3 keeps run L8; listed in `signoff/pending`; the lane's drops stay within its 0.7% share, 0.059% / 0.048% functional (s) and 0.104% / 0.133% shift (L8, record R18) |
| Top models in shift mode | the ring and scan ports are pessimistic against the netlist by their common clock credit, up to 0.326 ns at slow (ring in) and 0.144 ns at fast, because a Liberty arc cannot carry that credit per port; listed in `signoff/pending` (T19, baf2a50) |
| Core reset against a ring answer | a core reset less than one `ring_clk` period before the edge that takes the core's answer may give the complete answer instead of the error (interface specification, section 7.2); no synchronous design removes that window |
| IDCODE | releases 1.2.2 and 1.2.3 read 0x20554943, as release 1.2.1 does, so software cannot tell them apart by it |
| First refresh count | the bench holds `REFRESH_MAX` of a first refresh between the specification's budget (5,632) and the span from the 512th pair (5,783), not to the clock; no drawn mutant lies on the new lines of the count (R17) |
| Drop maps | the maps in `runs/img` are release 1.2's (runs L8 and T16), drawn before the shift workload's activity was restored |
| Spare cells | all unused; the top's port buffers in the west channel lie up to 2.43 mm from a spare, since the plain channels hold none (T19) |
| Flow-only test paths | the flow's setup repair ends at -0.53 ns after global routing on `test_mode` through the reset bypass, a path that no sign-off mode times, since `test_mode` is static there (T19) |
| Flow's lane views | the top's flow reads lane views measured with one parasitic reduction for all loads and the lane's wire as output capacitance (`flow/uic_top/lane_abstract.tcl`), with which the top was laid out; against T18 they were 20 ps over on one output transition at slow, and they are not handed off (R18) |
| RTL comparison | 296 of 5,350 compare points of the lane, the Booth multipliers' products, rest on the sign-off command's random runs and are not proved (L8, c6d384f) |
| Size | 23,686 cells a lane (L8) and 24,706 in the top (T19) without spares, 1,398 of them diodes, against estimates of 18,000 and 16,000, with `NOTCH_CHANNELS` at 1 |
| Surviving mutants | lane 14 and 16 (not observable at the top's ports) and control 95, 100 and 106 (BIST port controls that a memory without a fault passes); top 5, 6, 9 and 27 (reasons in R03) |
| Smallest margins | top hold +0.069 ns (s) in capture mode at fast; lane hold +0.073 ns (s) (T19, L8) |
| Antennas and TM2.bR | sign-off reads neither the lanes' and SRAMs' own metal and gates nor the kit's recommended rules, and the kit's TM2.bR rule, as KLayout runs it, flags none of the pairs that the rule describes; `make eco2-antenna-check` and `make eco2-tm2-spacing` stand in on the final GDS (T19, baf2a50, R19) |

The lane's timing views carry no derates on their delay arcs, since the
top's constraints derate every cell delay, the lanes' arcs included (design
review A5). Their setup and hold arcs carry the lane's 5% derates, since
the top's constraints derate delay arcs only, and every arc is a table over
the slews and loads that the top gives.

Release 1.2's RTL, testbench, model, constraints, flow scripts and design
files are unchanged, and the changes of both ECOs are patches in `eco/eco1/`
and `eco/eco2/` that `make` applies to copies under `build/`.

## Own checks

The sign-off command does not measure the items below, so the project has
its own scripts. Each one has been seen to fail on a bad input. The first
table gives each check and what it reported on release 1.2's final
databases (lane L8, top T16, record R15) at commit 3966167, and for the
hand-off's checks and the comparisons with release 1.1.1 at commit c6d384f.
The second gives the same checks as `make eco2-own` and `make
eco2-handoff-checks` run them on release 1.2.4 (L8 and T19), with ECO 2's
own checks. The bad inputs of the older checks were run on earlier final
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

Release 1.2.4's results, from the targets of `make eco2-own` and `make
eco2-handoff-checks` run one by one on L8 and T19 at commit baf2a50 (record
R19), and from `make test` for the reset check and the bench's bad case:

| Command | Checks | Result | Bad input |
|---|---|---|---|
| `make eco2-reset-check` | no register with an asynchronous reset reaches a flop of another clock domain (other than a synchronizer's first stage) or an input of the top's SRAMs other than the enable and BIST pins, in ECO 2's RTL (in CI) | PASS: 0 registers of 8,915 flop bits | `make eco2-reset-check-bad`: release 1.2.1's RTL, 22 registers (307 bits) named (in CI) |
| `make eco2-bench-bad` | ECO 2's bench on release 1.2's restart of the refresh count | PASS: `det_first` alone fails, `REFRESH_MAX` 12,034 against a span of 5,783 | it is the bad input |
| `make eco2-release-check` | release 1.2's synthesis, final databases and stage stamps unchanged since before ECO 2's top run | PASS: 26 files | `make eco2-release-check-bad` |
| `make eco2-physical-checks` | release 1.2's physical checks on T19 | PASS: 52.54%, channels at most 40.00 um, hold buffers 0.97% and 2.98% | release 1.2's |
| `make eco2-spare-check` | release 1.2's spare check on both levels | PASS: 15 and 24 clusters, all unused, 0 findings | release 1.2's |
| `make eco2-flat-timing` | both levels' sign-off netlists and SPEFs, every mode at both corners | PASS in 8 of 8 sessions: slow +0.443 / +0.307 ns, fast +3.206 / +0.098 ns | release 1.2's |
| `make eco2-scansim` | scan shift through all eight chains of T19's netlist with L8's | PASS: 1,079 to 1,087 flops, 0 wrong | release 1.2's |
| `make eco2-ir-shift` | shift workload with every scan flop toggling on every pulse (checked per flop on the VCD), drop of both levels | PASS: 8,680 flops at 64 of 64 pulses; lane 0.104% / 0.133%, top 0.355% / 0.249% | `make ir-activity-bad`: the random fill, no flop toggling on every pulse |
| `make eco2-xcheck`, `eco2-mbist-netlist`, `eco2-spef-compare` | release 1.2's checks on ECO 2's RTL, netlist and parasitics | PASS: 0 findings; all nine memories; 23,777 nets equal at every corner | release 1.2's |
| `make eco2-lane-view-check` | the hand-off's lane views (`make lane-views`) against the routed lane at the slews and loads of T19 | PASS at slow, fast and typical: 2,520 values and 536 transitions of 158 ports each, all within 9 ps | `make lane-view-check-transition-bad` on the new slow view; the flow's own views fail at slow (+20 ps, R18) |
| `make eco2-handoff-checks` | the hand-off of release 1.2.4, then the models, the abstract against T19 and against release 1.2's, and the pin order | PASS: 29 views; models 1,480 of 1,530 within 20 ps and 255 of 255 at typical, 50 shift ports within their common clock credit (pending); abstract equal to T19 and to release 1.2's; 220 west pins in order | release 1.2's |
| `make eco2-antenna-check` | the kit's antenna deck on the final GDS, lanes and SRAMs inside, with a diffusion counted only from the layers that join it; a metal ratio up to 220 against 200 may stand | PASS: 0 gates over the ratio (1,336 s at 4 threads) | `make eco2-antenna-check-bad`: release 1.2's top, 26 gates over 200 and 20 over 220, worst 1,273 on Metal3 |
| `make eco2-tm2-spacing` | TopMetal2 at least 5 um beside a line wider than 5 um over a run of more than 50 um (the kit's recommended TM2.bR, which sign-off's DRC leaves out) | PASS: 0 of 7 close pairs beside a wide line (the north straps are 5 um wide) | `make eco2-tm2-spacing-bad`: release 1.2's top, 7 pairs at 2 um named |

ECO 1's own checks (`make eco1-own`, `eco1-handoff-checks` and the checks
inside `make eco1-top`) run at commit 1a786ed, and record R16 gives their
results.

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
| `eco/`         | changes after release 1.2: patches to a copy, ECO 1's metal-change scripts and ECO 2's checks |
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
bench, mutants and coverage on both levels and on ECO 2's patched copy, the
lane's flow through placement, the early sign-off run of both levels and of
the copy's synthesis, the floorplan check, the four-state check and the
reset crossing check with its bad case. `.ci/run` calls it.

| Command               | Result                                                   |
|-----------------------|----------------------------------------------------------|
| `make test`           | the checks above                                         |
| `make -j3 signoff SIGNOFF_ARGS=--release` | the lane, release 1.2's top and ECO 2's top to GDS, the sign-off command at the release bars on the lane and on `uic_top_eco2`, and the own checks of release 1.2.4, the antenna check on the final GDS among them (hours); each part's exit code is in `build/signoff/*.rc` |
| `make lane-eco`       | lane from RTL to its final GDS; the LEF and the flow's Liberty views come with `make lane-abstract` |
| `make lane-views`     | the lane's Liberty views for hand-off, in `build/uic_lane/views/` |
| `make top-eco`        | top from RTL to its final GDS, with the lane's views      |
| `make vectors`        | expected results from the reference model                |
| `make check-floorplan`| the floorplan and scan script on the placed lane         |
| `make top-grid-estimate` | supply drop of the placed top at both workloads' power (estimate) |
| `make handoff`        | the hand-off views of the final databases in `build/handoff/`, with a manifest |
| `make handoff-checks` | the hand-off, then `pin-order`, `abstract-check` and `model-check` on it (the last own check of `make signoff`) |
| `make top-abstract`   | the top's LEF alone, in `build/handoff-abstract/`          |
| `make top-models`     | the top's Liberty models alone, in `build/model/`, from the sign-off's SPEF of each corner and the resolved SDC |
| `make eco2-src`       | release 1.2's sources copied to `build/eco2/src`, ECO 1's and ECO 2's patches applied |
| `make eco2-synth`     | the frozen synthesis of the patched copy, in `build/eco2/work` |
| `make eco2-top`       | the top of releases 1.2.2 and 1.2.3, laid out from the patched copy in `build/eco2/work` |
| `make eco2-own`       | release 1.2's own checks on release 1.2.3, in `build/eco2/checks` |
| `make eco2-handoff`   | the hand-off of release 1.2.3 in `build/eco2/handoff/` |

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
