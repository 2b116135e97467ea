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

![Routed top, run T15: four lanes along the west edge, top logic and SRAM column to the east](runs/img/uic_top_routed.png)

The picture shows the routed top of run T15 (3,176.4 x 2,347.4 um, release
1.1.1): the four lanes stacked along the west edge as blocks under the top's
30 um supply trunks and TopMetal2 straps, the top's own cells east of them,
and its five SRAMs in a column at the east edge. The routed lane (run L7d) is
in `runs/img/uic_lane_routed.png`, and the placed pictures of both levels
are beside it. Drop maps of both rails and both workloads are in `runs/img/`
(release 1.1, runs L7d and T12).

## Targets and measured results

The table gives every target of the specification against its measured
figure, with the run and commit that gave it. Figures marked (s) are the
sign-off command's. The final databases are run L7d of the lane and run T15
of the top (release 1.1.1, record R14). Both come from one `make -j3
signoff` from an empty build folder at commit 52f6fc5, in which the lane
rebuilt bit-identical to release 1.1's.

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Lane setup and hold, every mode, both corners | closed | setup +0.639 ns, hold +0.089 ns (s), SIGNOFF PASS at the release bars | L7d | 71412fb |
| Top setup and hold, every mode, both corners | closed | setup +0.222 ns worst (shift, slow), TNS 0; hold +0.089 ns worst (capture, fast) (s), SIGNOFF PASS at the release bars | T15 | 71412fb |
| Top hold and setup at sign-off (own goals) | hold at least +0.05 ns, setup at least +0.17 ns | +0.089 ns and +0.222 ns (s, `goals`) | T15 | 52f6fc5 |
| Flat timing across both levels | setup at least 0, hold at least +0.05 ns | PASS in 8 of 8 sessions with the sign-off SPEFs: setup +0.204 ns worst, hold +0.087 ns worst, TNS 0 (`make flat-timing`) | T15 + L7d | 52f6fc5 |
| Hold buffers | under 8% of cell area per level | lane 0.90%, top 3.33% (`physical_checks.py`) | L7d, T15 | 52f6fc5 |
| Lane utilization | 52% +/- 1 point at the final database | 52.13% (`physical_checks.py`) | L7d | 52f6fc5 |
| Lane outline | 1,170,000 to 1,215,000 um2, for 52% +/- 1 | 2,215.2 x 536.76 um (1,189,031 um2) | L7d | 52f6fc5 |
| Channels | at most 40 um | west 40.00 um, between lanes 39.90 um, lanes to logic 40.00 um | T15 | 52f6fc5 |
| Pin-to-pin latency | at most 9 clocks | 5 clocks (`FIGURE latency_cycles 5`) | bench workload | 4552aaf |
| Error to weight | at most 5 clocks | 3 clocks (bit-exact lane bench against the model) | lane bench | 4552aaf |
| Refresh of one port | at most 6,000 clocks | 5,731 clocks (`FIGURE refresh_cycles 5731`) | bench workload | 4552aaf |
| Lane size | about 18,000 cells placed | 23,678 cells routed, `NOTCH_CHANNELS` = 1 | L7d, R13 | 5dcbd0a |
| Top size | about 16,000 cells of its own | 24,042 standard cells routed, fill and decap excluded | T15 | 52f6fc5 |
| Static IR drop, functional workload | at most 0.7% (lane) and 0.9% (top) at the workload's power | lane 0.071% on VDD and 0.053% on VSS at 34.37 mW (s); top 0.576% on VDD and 0.447% on VSS (s) | L7d, T15 | 52f6fc5 |
| Static IR drop, shift workload | as above | lane 0.125% on VDD and 0.088% on VSS at 10.02 mW; top 0.312% on VDD and 0.266% on VSS at 59.08 mW (`make ir-shift`) | L7d, T15 | 52f6fc5 |
| Static IR drop of both levels at 1.25 times | at most 2% per rail | functional 0.809% on VDD and 0.625% on VSS, shift 0.546% and 0.443% (sum of the worst points, `doc/integration.rst` section 9) | L7d, T15 | 52f6fc5 |
| Coverage | 90% of lines and branches | top 98.89% / 97.96%, lane 99.8% / 99.6% with the top-level testbench alone (s) | record runs, R13, R14 | 52f6fc5 |
| Mutants, lane | 26 of 30, 14 of 20 | 28 of 30 (93.3%), 17 of 20 (85.0%) with the top-level testbench alone, as at a release (s) | lane release run | 71412fb |
| Mutants, top | 26 of 30, 14 of 20 | 26 of 30 (86.7%), 19 of 20 (95.0%), survivors 5, 6, 9, 27 and control 107 as before (s) | top release run | 71412fb |
| DRC and LVS, lane | no violation | 0 and 0 (s) | L7d | 71412fb |
| DRC and LVS, top | no violation | 0 and 0 (s) | T15 | 52f6fc5 |
| Power, functional workload | measured | lane 34.37 mW, top with lanes 169.91 mW (s) | L7d, T15 | 52f6fc5 |
| Scan shift through every chain | clean at the staggered timing | 8 chains of 1,079 to 1,087 flops, 0 wrong, final netlists (`make scansim`) | L7d, T15 | 52f6fc5 |
| Memory BIST on the final netlists | all nine SRAMs pass | all nine pass (`make mbist-netlist`) | L7d, T15 | 52f6fc5 |
| Top abstract for the chip | outline, pins as built, taps on TopMetal2, obstructions leaving TopMetal2 between stripes | 264 signal pins and 20 tap shapes equal to the database (`make abstract-check`); outline, 266 pins and taps equal to release 1.1's (`make abstract-compare`) | T15 | 71412fb |
| Top timing models for the chip | every port arc, func at three corners, shift and capture at slow and fast, within 20 ps of the netlist with the corner's SPEF | func and capture within 4 ps at slow and fast and 2 ps at typical; shift ring and scan ports pessimistic by their common clock credit, up to 0.324 ns at slow, pending (`make model-check`) | T15 | 71412fb |
| West-edge pin order as built | the specification's order | 220 pins in order, all on Metal3 (`make pin-order`) | T15 | 71412fb |
| Port-register clock skew | within 0.5 ns of the mean | 0.372 ns (s) | T15 | 52f6fc5 |
| No control output unknown after reset | four-state simulation | 0 findings in 11,872 samples (Icarus, RTL) | xcheck | 52f6fc5 |
| Testbench simulation time | under 40 s for all runs | 3.45 s for the twelve top runs (s) | top record run | 52f6fc5 |

Release 1.1.1 against release 1.1 (runs L7d with T12, and L7d with T15) is
given below, from the sign-off runs and own checks of both. Release 1.1's
flat timing is that of the present `make flat-timing` with its sign-off
SPEFs (record R14); its own record gave +0.651 / +0.056 ns on the flow's
nominal SPEF. The lanes' check arcs are at ideal slews, worst of the 90 data
inputs, before (nominal SPEF, no derates) and after (the corner's
extraction, 5% derates).

| Figure | Release 1.1 | Release 1.1.1 |
|---|---|---|
| Top setup / hold, func (ns, s) | +0.239 / +0.022 | +0.599 / +0.136 |
| Top setup / hold, shift (ns, s) | +1.481 / +0.022 | +0.222 / +0.096 |
| Top setup / hold, capture (ns, s) | +0.239 / +0.022 | +0.599 / +0.089 |
| Top setup / hold, mbist (ns, s) | +0.239 / +0.022 | +0.599 / +0.136 |
| Flat timing at slow, setup / hold (ns) | +0.239 / +0.256 | +0.204 / +0.283 |
| Flat timing at fast, setup / hold (ns) | +3.150 / +0.022 | +3.106 / +0.087 |
| Lane setup arc at slow, worst (ns) | +0.074 | +0.246 (mean +116 ps) |
| Lane hold arc at fast, worst (ns) | +0.493 | +0.533 (mean +48 ps) |
| Hold buffers, lane / top | 0.90% / 2.13% | 0.90% / 3.33% |
| Standard cells, top | 23,579, 356,579 um2 | 24,042, 362,891 um2 |
| Power, functional workload, lane / top with lanes (mW) | 34.37 / 169.55 | 34.37 / 169.91 |
| Power, shift workload, lane / top with lanes (mW) | 10.02 / 58.96 | 10.02 / 59.08 |
| Hand-off parasitics | one nominal SPEF a level | rcmax, rcmin and rcnom a level |

The top's hold margin rises from +0.022 to +0.089 ns, because its ECO now
reads the sign-off's maximum RC at slow and minimum RC at fast and repairs
hold to 0.15 ns, and the hold-buffer share of the top rises from 2.13% to
3.33%. The shift mode's worst setup is now `adc_data_3[12]` into lane 3 at
+0.222 ns, which meets the own goal of +0.17 ns. That input passes two hold
buffers of the flow's own hold repair (`hold2999`, `hold3000`, 2.0 ns at
slow together) and still has 1.09 ns of hold slack at fast; why the flow
put them there is not traced (record R14). Power rises by 0.2%.

## Status

The design is signed off as release 1.1.1 (commit cbe25bf), whose commit
rebuilds it with `make signoff`; its final databases, runs L7d and T15, are
the final ones. Release 1.1.1 carries the sign-off's own parasitics of each
corner through the lane views, the top's ECO, the flat timing, the top's
models and the hand-off. The RTL and testbench are those of release 1.1, and
the lane's layout is release 1.1's, rebuilt bit-identical. The table gives
each release with its sign-off verdicts.

| Release | Commit | `uic_lane --release` | `uic_top --release` | Record |
|---|---|---|---|---|
| 1.0 | bfda917 | SIGNOFF PASS, 29 checks (commit d60d885) | SIGNOFF PASS, 30 checks (commit 56776ad) | R10, R11 |
| 1.0.1 | 0d917c8 | SIGNOFF PASS, 30 checks (commit a535bf3) | SIGNOFF PASS, 31 checks (commit 34f9e38) | R12 |
| 1.1 | 0fd6ec0 | SIGNOFF PASS, 30 checks (commit af2c959) | SIGNOFF PASS, 31 checks (commit 67b402f) | R13 |
| 1.1.1 | cbe25bf | SIGNOFF PASS, 30 checks (commit 71412fb) | SIGNOFF PASS, 31 checks (commit 71412fb) | R14 |

`make -j3 signoff SIGNOFF_ARGS=--record` from an empty build folder at
commit 52f6fc5 (13:28 to 15:23 UTC) built both levels and passed at every
part: the lane's sign-off (29 checks), the top's (30 checks) once the
lane's had ended, and every own check after both. The recorded figures were
committed (71412fb), and `signoff run --release` then ran on the lane and,
once it had ended, on the top. `make handoff` wrote the hand-off views from
the final databases at that commit with a clean tree, and `make
abstract-compare` found the top's outline, pins and taps equal to release
1.1's. The first release candidate (commit d438894) had stopped in the
top's placement, on lane views whose output transitions stood 1e9 too large
(record R14). Release 1.1 stays buildable at its commit.

The pending list (`signoff/pending`) holds one row of the project's own,
`model-check`, for the shift-mode ports below, which differ from the netlist
by more than 20 ps. The sign-off command has nothing pending. These items
are still open, each with its run and commit, and section 11 of the
integration notes gives them in full:

| Item | State |
|---|---|
| Top models in shift mode | the ring and scan ports are pessimistic against the netlist by their common clock credit, up to 0.324 ns at slow (ring in; scan in 0.253, scan out 0.181) and 0.144 ns at fast, because a Liberty arc cannot carry that credit per port; the credit of each port and corner is in the integration notes, section 8.2; listed in `signoff/pending` (T15, 52f6fc5) |
| Lane's own flow | still times cuts at the platform's resistance (a tenth of the technology LEF's); the lane's database and sign-off are release 1.1's, and the item stays open until the lane is next rebuilt |
| Lane view check | compares setup, hold and clock-to-output, not output transitions; the view writer holds every value to 0 to 10 ns (R14) |
| Hold buffers on lane 3's ADC inputs | `adc_data_3[12]` carries 2.0 ns of the flow's hold buffers at slow with 1.09 ns of hold slack left at fast, and sets the shift mode's worst setup (+0.222 ns); the cause is not traced (T15) |
| RTL comparison | 296 of 5,350 compare points of the lane and 89 of 8,019 of the top, the Booth multipliers' products, rest on the sign-off command's random runs and are not proved (L7d, T15) |
| Size | 23,678 cells a lane (L7d) and 24,042 in the top (T15), against estimates of 18,000 and 16,000, with `NOTCH_CHANNELS` at 1 |
| Surviving mutants | at the release bars, lane 14 and 16 (not observable at the top's ports) and control 95, 100 and 106 (BIST port controls that a memory without a fault passes; the lane's own bench catches 95 and 100); top 5, 6, 9, 27 and control 107 (reasons in R03) |
| Smallest margins | flat hold +0.087 ns at fast in shift mode (`cln_data_3[1]`), top hold +0.089 ns (s) in capture mode at fast (T15) |

The lane's timing views carry no derates on their delay arcs, since the
top's constraints derate every cell delay, the lanes' arcs included (design
review A5). Their setup and hold arcs carry the lane's 5% derates, since
the top's constraints derate delay arcs only, and every arc is a table over
the slews and loads that the top gives.

RTL is frozen at commit 11da9a2. Every run from L6 and T7 on used that RTL.

## Own checks

The sign-off command does not measure the items below, so the project has
its own scripts. Each one has been seen to fail on a bad input. The table
gives what each reported on the final databases of release 1.1.1 (lane L7d,
top T15, record R14) in `make -j3 signoff` at commit 52f6fc5, and for the
hand-off's checks at commit 71412fb. The bad inputs of the older checks
were run on earlier final databases.

| Command | Checks | Result | Bad input |
|---|---|---|---|
| `make physical-checks` | lane utilization and outline, channel widths, hold-buffer share of both levels | PASS: 52.13%, channels at most 40.00 um, hold buffers 0.90% and 3.33% | `make physical-checks-bad`: a lane moved 10 um |
| `make flat-timing` | both levels' sign-off netlists and sign-off SPEFs of the corner linked, every mode at both corners, setup at least 0 and hold at least +0.05 ns | PASS in 8 of 8 sessions: setup +0.204 ns (shift, slow), hold +0.087 ns (shift, fast), TNS 0 | `make flat-timing-bad`: a 5 ns core clock; `make flat-timing-corner-bad`: the flow's nominal SPEFs at fast, refused |
| `make scansim` | scan shift through all eight chains at the staggered timing | PASS on the final netlists: 8 chains of 1,079 to 1,087 flops, 0 wrong | `make scansim-bad`: chain 5 cut between lane 2 and top group 2 |
| `make xcheck` | no control output unknown after reset (Icarus, four-state, RTL) | PASS, 0 findings in 11,872 samples | `make xcheck-bad`: `cln_valid` without its reset |
| `make ir-shift` | static drop of the scan shift workload on both levels | PASS: the lane 0.125% and 0.088%, the top 0.312% on VDD and 0.266% on VSS | `make ir-shift-bad` |
| `make check-floorplan` | placed lane against its floorplan and scan targets (in CI) | PASS | `make check-floorplan-bad` |
| `make mbist-netlist` | the top bench's MBIST run on the final netlists of both levels (Verilator, kit cell and SRAM models), status of all nine SRAMs | PASS on the final netlists: all nine memories | `make mbist-netlist-bad`: a stuck read-data bit on one SRAM of each kind, reported with its memory number |
| `make pin-order` | west-edge pin order as built against the specification's order | PASS: 220 pins in order, all on Metal3 | `make pin-order-bad`: fb_data[4] and fb_data[3] swapped |
| `make abstract-check` | the top's LEF read by OpenROAD (no error, warnings listed), its outline and every pin (name, direction, layer, rectangle) against the final database | PASS: outline, 264 signal pins and 20 tap shapes equal | `make abstract-check-bad`: `cln_valid_2` moved one Metal3 track and `tdo` deleted, both named |
| `make model-check` | setup, hold and clock-to-output of every port through the top's Liberty models against the final netlist with the SPEF of the model's corner, func, shift and capture at slow and fast and func at typical, 20 ps at most; a model and SPEF of different RC corners are refused | PASS: 1,480 of 1,530 port results within 20 ps at slow and fast, 255 of 255 at typical; 50 shift ring and scan results pessimistic by their common clock credit, up to 0.324 ns at slow (pending) | `make model-check-bad`: the fast models at slow, the func model at slow without the fb arcs, and the fast func model with the slow SPEF (refused) |
| `make spef-compare` | each level's own extraction against the sign-off's, net by net, at every corner | PASS: 23,650 lane and 24,014 top nets equal at slow, fast and typical | `make spef-compare-bad`: the lane flow's nominal SPEF at slow and fast, and one resistor changed |
| `make lane-view-check` | each lane Liberty view against the routed lane with its corner's parasitics and derates, per port and lane instance, at the slews and loads of the top: setup, hold and clock-to-output within 20 ps | PASS: 2,520 values of 158 ports at each corner, worst clock-to-output `cln_data[23]` at u_lane3, slow -18 ps, fast -13 ps, typical -16 ps | `make lane-view-check-bad`: release 1.1's views, and the fast view at slow |
| `make abstract-compare ABSTRACT_REFERENCE=FILE` | outline, every pin and every tap shape of the top's abstract against an earlier release's | PASS against release 1.1's `uic_top.lef`: outline and 266 pins equal | `make abstract-compare-bad`: `cln_valid_2` moved one track and one tap shortened, both named |
| `make floorplan-trunk-bad` | both floorplan generators refuse a lane width whose edge meets a supply trunk or leaves one in the channel beside the lanes (in CI) | PASS: both refuse 2,015.2 um and 2,305.92 um | it is the bad input |
| `make booth-count-bad` | synthesis stops when Booth maps another count of multipliers than planned | PASS: stops at 16 of 17 expected | it is the bad input |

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
bench, mutants and coverage on both levels, the lane's flow through
placement, the early sign-off run of both levels, the floorplan check and the
four-state check. `.ci/run` calls it.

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
