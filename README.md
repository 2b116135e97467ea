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

![Routed top, run T10h: four lanes along the west edge, top logic and SRAM column to the east](runs/img/uic_top_routed.png)

The picture shows the routed top of run T10h (3,176.4 x 2,347.4 um): the four
lanes stacked along the west edge as blocks under the top's 30 um supply
trunks and TopMetal2 straps, the top's own cells east of them, and its five
SRAMs in a column at the east edge. The routed lane is in
`runs/img/uic_lane_routed.png`. Drop maps of both rails and both workloads
are in `runs/img/`.

## Targets and measured results

The table gives every target of the specification against its measured
figure, with the run and commit that gave it. Figures marked (s) are the
sign-off command's. "Clean make" is the `make -j3 signoff` run from a clean
checkout at commit 56776ad (record R10 in `runs/`). The rebuild of record R12
at commit ef3b2e9 gave the same figures.

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Lane setup and hold, every mode, both corners | closed | setup +0.713 ns, hold +0.065 ns (s), SIGNOFF PASS in the clean make and at the release bars | L6f | 239f26e |
| Top setup and hold, every mode, both corners | closed | setup +0.223 ns worst, TNS 0; hold +0.062 ns worst, output hold at the lanes' cln_data ports +0.120 ns (s), SIGNOFF PASS in the clean make and at the release bars | T10h | 720903f |
| Flat timing across both levels | closed | PASS in 8 of 8 sessions: setup +0.620 ns worst, hold +0.050 ns worst, TNS 0 (`make flat-timing`, clean make) | T10h + L6f | 56776ad |
| Hold buffers | under 8% of cell area per level | lane 0.74%, top 2.31% (`physical_checks.py`, clean make) | L6f, T10h | 56776ad |
| Lane utilization | 52% +/- 1 point at the final database | 51.83% (`physical_checks.py`) | L6f | 239f26e |
| Lane outline | fixed from the first full pass for 52% | 2,416.8 x 536.76 um (1,297,241 um2); exactly 52% at 1,292,957 um2 (2,408.82 um wide) | L6f | 239f26e |
| Channels | at most 40 um | west 40.00 um, between lanes 39.90 um, lanes to logic 40.00 um | T10h | 720903f |
| Pin-to-pin latency | at most 9 clocks | 5 clocks (`FIGURE latency_cycles 5`) | bench workload | 4552aaf |
| Error to weight | at most 5 clocks | 3 clocks (bit-exact lane bench against the model) | lane bench | 4552aaf |
| Refresh of one port | at most 6,000 clocks | 5,731 clocks (`FIGURE refresh_cycles 5731`) | bench workload | 4552aaf |
| Lane size | about 18,000 cells placed | 29,708 cells routed, `NOTCH_CHANNELS` = 1 | L6f, R01 | 239f26e |
| Top size | about 16,000 cells of its own | 24,220 standard cells routed, fill and decap excluded | T10h | 720903f |
| Static IR drop, functional workload | at most 0.7% (lane) and 0.9% (top) at the workload's power | lane 0.0625% (s), 34.77 mW; top 0.601% on VDD and 0.456% on VSS (s) | L6f, T10h | 239f26e, 720903f |
| Static IR drop, shift workload | as above | lane 0.081% on VDD and 0.101% on VSS at 10.39 mW; top 0.313% on VDD and 0.189% on VSS at 60.17 mW (`make ir-shift`, clean make) | L6f, T10h | 56776ad |
| Static IR drop of both levels at 1.25 times | at most 2% per rail | functional 0.821% on VDD and 0.648% on VSS, shift 0.492% and 0.362% (sum of the worst points, `doc/integration.rst` section 9) | L6f, T10h | 56776ad |
| Coverage | 90% of lines and branches | top 98.89% / 97.96%, lane 99.8% / 98.7% with the top-level testbench alone (s) | record run, R12 | a535bf3 |
| Mutants, lane | 26 of 30, 14 of 20 | 28 of 30 (93.3%), 17 of 20 (85.0%) with the top-level testbench alone, as at a release (s); mutant 90 caught by the step change (R03 section 7) | record run, R12 | a535bf3 |
| Mutants, top | 26 of 30, 14 of 20 | 26 of 30 (3 more proved equivalent, 86.7%), 19 of 20 (s) | record run, R12 | a535bf3 |
| DRC and LVS, lane | no violation | 0 and 0 (s) | L6f | 239f26e |
| DRC and LVS, top | no violation | 0 and 0 (s) | T10h | 720903f |
| Power, functional workload | measured | lane 34.77 mW, top with lanes 171.43 mW (s) | L6f, T10h | 239f26e, 720903f |
| Scan shift through every chain | clean at the staggered timing | 8 chains of 1,079 to 1,087 flops, 35,032 bits flushed, 1,410 captured bits unloaded, 0 wrong, final netlists (`make scansim`, clean make) | L6f, T10h | 56776ad |
| Memory BIST on the final netlists | all nine SRAMs pass | all nine pass, MBIST_STAT 0x002 after 10,469 clocks (`make mbist-netlist`, clean make) | L6f, T10h | 56776ad |
| Top abstract for the chip | outline, pins as built, taps on TopMetal2, obstructions leaving TopMetal2 between stripes | 264 signal pins and 20 tap shapes equal to the database, 0 warnings (`make abstract-check`) | R12 | 0d917c8 |
| Top timing models for the chip | every port arc, func at three corners, shift and capture at slow and fast, within 20 ps of the netlist | func and capture within 4 ps in every group; shift ring and scan groups up to 0.334 ns pessimistic, pending (`make model-check`) | R12 | 0d917c8 |
| West-edge pin order as built | the specification's order | 220 pins in order, all on Metal3 (`make pin-order`, clean make) | T10h | 56776ad |
| Port-register clock skew | within 0.5 ns of the mean | 0.319 ns (s), feedback port registers brought to the mean by the ECO | T10h | 720903f |
| No control output unknown after reset | four-state simulation | 0 findings in 11,872 samples (Icarus, RTL, clean make) | xcheck | 56776ad |
| Testbench simulation time | under 40 s for all runs | 3.93 s for the twelve top runs with the step change, 3.72 s for the same runs before it on this machine (s) | bench run, R03 | 206ce7a |

## Status

The design is signed off. Release 1.0.1 adds the top's own abstract and
timing models to the hand-off, a testbench phase that changes a notch's step
on a running stream, and the cause of the equal func and mbist constraints.
The layout is that of release 1.0, and the final databases are still run L6f
of the lane and run T10h of the top. The table gives each release with its
sign-off verdicts.

| Release | Commit | `uic_lane --release` | `uic_top --release` | Record |
|---|---|---|---|---|
| 1.0 | bfda917 | SIGNOFF PASS, 29 checks (commit d60d885) | SIGNOFF PASS, 30 checks (commit 56776ad) | R10, R11 |
| 1.0.1 | 0d917c8 | SIGNOFF PASS, 30 checks (commit a535bf3) | SIGNOFF PASS, 31 checks (commit 34f9e38) | R12 |

Before the release runs, `make -j3 signoff` at commit ef3b2e9 rebuilt both
levels from an empty build folder in 2 hours 11 minutes. It gave
`SIGNOFF PASS uic_lane: 30 passed` and `SIGNOFF PASS uic_top: 31 passed`,
with the figures of L6f and T10h, and exit code 0 for the lane, the top and
the own checks (record R12). `make handoff-checks` then wrote the 25 hand-off
views and passed `pin-order`, `abstract-check` and `model-check` on them.

`make handoff` at the release commit 0d917c8 wrote the 25 views from the
final databases in 77 seconds, with a clean tree, and the manifest records
that commit. The top's abstract and its seven models have the checksums of
the views that the checks of record R12 passed.

The pending list (`signoff/pending`) holds one row of the project's own,
`model-check`, for the shift-mode groups below, which differ from the
netlist by more than 20 ps. The sign-off command has nothing pending. These
items are still open, each with its run and commit, and section 11 of the
integration notes gives them in full:

| Item | State |
|---|---|
| Hand-off parasitics | nominal SPEF only, because the kit's RC rules have one extraction corner; the top's models are measured with it too (`make handoff`, R12, 0d917c8) |
| Top models in shift mode | the ring and scan groups are up to 0.334 ns pessimistic against the netlist (ring in at slow; scan in 0.278, scan out 0.162), because a model cannot carry the credit for the clock path that the netlist shares; `make model-check` holds them to the netlist without that credit; listed in `signoff/pending` (R12, 96c0f68) |
| Timing views and derates | the installed `write_timing_model` drops the SDC's derates (about 90 ps at slow on the top's raw models); the top's models are measured again on the netlist, but the lane's views, which the top's sign-off reads, lack the derates on the lane's internal clock latency, which only the flat timing covers (flat hold +0.050 ns, R12, ef3b2e9) |
| Typical model | `uic_top_func_typ.lib` is written like the others, but `make model-check` compares only slow and fast (R12, 0d917c8) |
| Size | 29,708 cells a lane (L6f, 239f26e) and 24,220 in the top (T10h, 720903f), against estimates of 18,000 and 16,000, with `NOTCH_CHANNELS` at 1 |
| Placement step | the read-register step takes the wrong edge for the turned SRAMs' west pins, and the top's ECO moves those registers afterwards (T10h, 720903f) |
| Surviving mutants | at the release bars, lane 14 and 16 (not observable at the top's ports) and control 95, 100 and 106 (BIST port controls that a memory without a fault passes; the lane's own bench catches 95 and 100); top 5, 6, 9, 27 and control 107 (release runs of R12, a535bf3 and 34f9e38; reasons in R03) |
| Smallest margin | flat hold +0.050 ns at slow, BIST address into power bank 1 (`make flat-timing`, R12, ef3b2e9) |

RTL is frozen at commit 11da9a2. Every run from L6 and T7 on used that RTL.
A later RTL change needs a reason from a report, a review finding or a
failing test in its commit message, and CI checks coverage from here on.

## Own checks

The sign-off command does not measure the items below, so the project has
its own scripts. Each one has been seen to fail on a bad input. The table
gives what each reported in the clean make on the final databases (lane
L6f, top T10h), and for the two checks of the top's hand-off views in
record R12. The bad inputs of the older checks were run on earlier final
databases, not in the clean make.

| Command | Checks | Result | Bad input |
|---|---|---|---|
| `make physical-checks` | lane utilization and outline, channel widths, hold-buffer share of both levels | PASS: 51.83%, channels at most 40.00 um, hold buffers 0.74% and 2.31% | `make physical-checks-bad`: a lane moved 10 um |
| `make flat-timing` | both levels' final netlists and SPEFs linked, every mode at both corners | PASS in 8 of 8 sessions: setup +0.620 ns worst (func at slow), hold +0.050 ns worst (func, capture and mbist at slow, BIST address into power bank 1) | `make flat-timing-bad`: a 5 ns core clock |
| `make scansim` | scan shift through all eight chains at the staggered timing | PASS on the final netlists: 8 chains of 1,079 to 1,087 flops, 35,032 bits flushed and 1,410 captured bits unloaded, 0 wrong | `make scansim-bad`: chain 5 cut between lane 2 and top group 2 |
| `make xcheck` | no control output unknown after reset (Icarus, four-state, RTL) | PASS, 0 findings in 11,872 samples | `make xcheck-bad`: `cln_valid` without its reset |
| `make ir-shift` | static drop of the scan shift workload on both levels | PASS: the lane 0.081% and 0.101%, the top 0.313% on VDD and 0.189% on VSS | `make ir-shift-bad` |
| `make check-floorplan` | placed lane against its floorplan and scan targets (in CI) | PASS | `make check-floorplan-bad` |
| `make mbist-netlist` | the top bench's MBIST run on the final netlists of both levels (Verilator, kit cell and SRAM models), status of all nine SRAMs | PASS on the final netlists: all nine memories, MBIST_STAT 0x002 after 10,469 clocks | `make mbist-netlist-bad`: a stuck read-data bit on one SRAM of each kind, reported with its memory number |
| `make pin-order` | west-edge pin order as built against the specification's order | PASS: 220 pins in order, all on Metal3 | `make pin-order-bad`: fb_data[4] and fb_data[3] swapped |
| `make abstract-check` | the top's LEF read by OpenROAD (no error, warnings listed), its outline and every pin (name, direction, layer, rectangle) against the final database | PASS: outline, 264 signal pins and 20 tap shapes equal, 0 warnings (R12) | `make abstract-check-bad`: `cln_valid_2` moved one Metal3 track and `tdo` deleted, both named |
| `make model-check` | worst setup and hold slack of each port group through the top's Liberty models against the final netlist and SPEF, func, shift and capture at slow and fast, 20 ps at most | PASS: 54 groups, func and capture within 4 ps, shift's ring and scan groups against the netlist without its common clock credit (R12) | `make model-check-bad`: the fast models at slow, and the func model at slow without the fb arcs |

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
| `make top-models`     | the top's Liberty models alone, in `build/model/`, from the hand-off's SPEF and resolved SDC |

`make handoff` writes the hand-off views into `build/handoff/`: the top GDS
with the lanes merged and the lane's GDS, the netlists of both levels plain
and with supply pins, the LEF abstracts of the top and the lane, the top's
Liberty models (func at slow, typical and fast, shift and capture at slow and
fast) and the lane's Liberty views at the three corners, SPEF of both
levels, the top's SDC of every mode with every value resolved, the west-edge
pin order as built (`uic_top_west_pins.csv`) and a manifest with sizes,
checksums and the commit. The integration notes (`doc/integration.rst`)
describe them, section 8 the top's abstract and models and how the chip's
clock latency and each port budget map onto the models' arcs. `build/` may
be a link to a cache folder.
