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

![Routed top, run T9e: four lanes along the west edge, top logic and SRAM column to the east](runs/img/uic_top_routed.png)

The picture shows the routed top of run T9e (3,176.4 x 2,347.4 um): the four
lanes stacked along the west edge as blocks under the top's supply trunks and
TopMetal2 straps, the top's own cells east of them, and its five SRAMs in a
column at the east edge. The routed lane is in `runs/img/uic_lane_routed.png`.

## Targets and measured results

The table gives every target of the specification against its measured
figure, with the run and commit that gave it. Figures marked (s) are the
sign-off command's.

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Lane setup and hold, every mode, both corners | closed | setup +0.713 ns, hold +0.065 ns (s), SIGNOFF PASS | L6f | 239f26e |
| Top setup and hold, every mode, both corners | closed | setup -0.102 ns at slow in func, capture and mbist (2 endpoints in the FFT), hold +0.004 ns (s), pending | T9e | 108fbea |
| Flat timing across both levels | closed | setup +0.414 ns worst; hold -0.066 ns at slow in func, capture and mbist into lane 3, pending | T9e + L6f | 108fbea |
| Hold buffers | under 8% of cell area per level | lane 0.74%, top 2.27% (`physical_checks.py`) | L6f, T9e | 239f26e, 108fbea |
| Lane utilization | 52% +/- 1 point at the final database | 51.83% (`physical_checks.py`) | L6f | 239f26e |
| Lane outline | fixed from the first full pass for 52% | 2,416.8 x 536.76 um (1,297,241 um2); exactly 52% at 1,292,957 um2 (2,408.82 um wide) | L6f | 239f26e |
| Channels | at most 40 um | west 40.00 um, between lanes 39.90 um, lanes to logic 40.00 um | T9e | 108fbea |
| Pin-to-pin latency | at most 9 clocks | 5 clocks (`FIGURE latency_cycles 5`) | bench workload | 4552aaf |
| Error to weight | at most 5 clocks | 3 clocks (bit-exact lane bench against the model) | lane bench | 4552aaf |
| Refresh of one port | at most 6,000 clocks | 5,731 clocks (`FIGURE refresh_cycles 5731`) | bench workload | 4552aaf |
| Lane size | about 18,000 cells placed | 29,708 cells routed, `NOTCH_CHANNELS` = 1 | L6f, R01 | 239f26e |
| Top size | about 16,000 cells of its own | 24,220 cells routed | T9e | 108fbea |
| Static IR drop, functional workload | at most 0.7% (lane) and 0.9% (top) at the workload's power | lane 0.0625% (s), 34.77 mW; top 1.163% on VSS and 0.952% on VDD (s), pending | L6f, T9e | 239f26e, 108fbea |
| Static IR drop, shift workload | as above | lane 0.081% on VDD and 0.101% on VSS at 10.39 mW; top 0.892% on VDD and 1.69% on VSS at 60.06 mW, pending (`make ir-shift`) | L6f, T9e | 239f26e, 108fbea |
| Coverage | 90% of lines and branches | top 98.89% / 97.96%, lane 99.79% / 99.58% (s) | coverage | 4552aaf |
| Mutants, lane | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 (s) | L6f | 239f26e |
| Mutants, top | 26 of 30, 14 of 20 | 23 of 30 (3 more proved equivalent), 19 of 20 (s), pending | T9e | 108fbea |
| DRC and LVS, lane | no violation | 0 and 0 (s) | L6f | 239f26e |
| DRC and LVS, top | no violation | 0 and 0 (s) | T9e | 108fbea |
| Power, functional workload | measured | lane 34.77 mW, top with lanes 171.15 mW (s) | L6f, T9e | 239f26e, 108fbea |
| Scan shift through every chain | clean at the staggered timing | 8 chains, 35,032 bits flushed, 1,410 captured bits unloaded, 0 wrong, final netlists | scansim | L6f, T9e |
| No control output unknown after reset | four-state simulation | 0 findings in 11,872 samples (Icarus, RTL) | xcheck | 11da9a2 |
| Testbench simulation time | under 40 s for all runs | about 8 s of CPU for the top runs | bench | 4552aaf |

## Status

The design is not signed off. The lane is: `signoff run signoff/uic_lane.toml`
gave SIGNOFF PASS on the ECO database of run L6f, with every mode at the
slow, typical and fast corners, DRC and LVS clean. The top's final database
of this pass is the ECO of run T9 (T9e). Its full sign-off run leaves slack,
clocks, electrical and ir failing and mutants open (record R07 in `runs/`).
DRC and LVS are clean. The same run failed gatesim, equiv, rtl, crossings,
routing, drc and lvs only because their pending rows from T7 were still
listed, and record because `runs/signoff.csv` held T7's figures. Gate-level simulation, equivalence, RTL
match, crossings and routing pass there, and the ring domain's test clock,
the channel supply and the lane pin stubs that record R06 found are fixed.
The next top run (T10) carries the fixes of record R07 for the remaining
electrical, drop and setup misses.

RTL is frozen at commit 11da9a2. Every run from L6 and T7 on used that RTL.
A later RTL change needs a reason from a report, a review finding or a
failing test in its commit message, and CI checks coverage from here on.

The open items of the sign-off command are in `signoff/pending`.

## Own checks

The sign-off command does not measure the items below, so the project has
its own scripts. Each one has been seen to fail on a bad input. The table
gives what each reported on the final databases of this pass (lane L6f,
top T9e).

| Command | Checks | Result | Bad input |
|---|---|---|---|
| `make physical-checks` | lane utilization and outline, channel widths, hold-buffer share of both levels | PASS: 51.83%, channels at most 40.00 um, hold buffers 0.74% and 2.27% | `make physical-checks-bad`: a lane moved 10 um |
| `make flat-timing` | both levels' final netlists and SPEFs linked, every mode at both corners | FAIL in 3 of 8 sessions: setup +0.414 ns worst, hold -0.066 ns at slow in func, capture and mbist into lane 3 (pending) | `make flat-timing-bad`: a 5 ns core clock |
| `make scansim` | scan shift through all eight chains at the staggered timing | PASS on the final netlists: 8 chains of 1,079 to 1,087 flops, 35,032 bits flushed and 1,410 captured bits unloaded, 0 wrong | `make scansim-bad`: chain 5 cut between lane 2 and top group 2 |
| `make xcheck` | no control output unknown after reset (Icarus, four-state, RTL) | PASS, 0 findings in 11,872 samples | `make xcheck-bad`: `cln_valid` without its reset |
| `make ir-shift` | static drop of the scan shift workload on both levels | FAIL: the lane 0.081% and 0.101% pass, the top 0.892% on VDD passes and 1.69% on VSS fails (pending) | `make ir-shift-bad` |
| `make check-floorplan` | placed lane against its floorplan and scan targets (in CI) | PASS | `make check-floorplan-bad` |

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
| `doc/`         | design specification, interface specification, design review      |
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
| `make signoff`        | both levels to GDS with their ECOs, the sign-off command on each, and the own checks (hours) |
| `make lane-eco`       | lane from RTL to its final GDS, LEF and Liberty views come with `make lane-abstract` |
| `make top-eco`        | top from RTL to its final GDS, with the lane's views      |
| `make vectors`        | expected results from the reference model                |
| `make check-floorplan`| the floorplan and scan script on the placed lane         |

The hand-off views are in `build/`: the top GDS and netlist in
`build/uic_top/eco/results/`, the lane's GDS, netlist and SPEF in
`build/uic_lane/eco/results/`, its abstract and Liberty views (slow, typical,
fast, each written in a session of its own) in `build/uic_lane/abstract/`, and
the west-edge pin order as built in `build/uic_top/floorplan/floorplan.json`.
`build/` may be a link to a cache folder.
