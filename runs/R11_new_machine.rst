.. ============================================================================
.. R11_new_machine.rst : rebuild at the release commit on a new machine
.. ============================================================================

=====================================
R11 Rebuild on a new machine
=====================================

The machine that held the build of R10 was replaced, and its build folder
was lost. ``make -j3 signoff`` then ran at the release commit bfda917 in a
fresh checkout with an empty build folder, an empty home folder and only
the installed tools. ``make handoff`` ran beside the top's sign-off run once
the top's final database was written, and the continuous-integration script
``.ci/run`` ran in a second fresh clone at the same commit.

1. Results
==========

The lane was rebuilt exactly as run L6f. The sign-off command's record
check, which compares the run's figures with those recorded for L6f in
``runs/signoff.csv``, passed all 16 items:

::

  figures: ... die_area_um2=1.2972e+06 ... cell_area_um2=3.8402e+05 wire_length_um=9.9096e+05
           power_mw=34.768 period_ns=9.7656 setup_slack_ns=0.71256 hold_slack_ns=0.065346 ...
  SIGNOFF PASS uic_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults

The lock check was applicable in this checkout and passed. At the release
bars the lane's mutants gave 93.3% of the full set and 80.0% of the control
set with the top-level testbench alone, with survivors 14, 16, 90 and 106
as listed in record R03.

The table gives the rest of the run.

=================== ============================================================
Item                Result
=================== ============================================================
``.ci/run``         exit code 0 after 539 s, empty home folder
``uic_lane``        SIGNOFF PASS, 30 checks, figures equal to L6f
``uic_top``         SIGNOFF PASS, 31 checks, figures equal to T10h (setup
                    +0.22298 ns, hold +0.061853 ns, 171.43 mW, 9,784 excepted
                    endpoints), record 17 of 17
flat-timing         PASS, 8 sessions, setup +0.620 ns, hold +0.050 ns
physical-checks     PASS, hold buffers 174 cells (lane) and 516 cells (top)
xcheck              PASS, 0 findings in 11,872 samples
mbist-netlist       PASS, all nine memories
pin-order           PASS, 220 west pins in the specification's order
ir-shift            PASS, lane 10.16 to 10.39 mW a lane, top logic 19.10 mW
scansim             PASS, chains of 1,079 to 1,087 flops
``make signoff``    exit codes lane 0, top 0, own 0
``make handoff``    exit code 0, 17 views in 5 minutes
=================== ============================================================

The top's figures line of the sign-off run:

::

  figures: ... synth_cells=20806 die_area_um2=7.4562e+06 ... power_mw=171.43 period_ns=9.7656
           setup_slack_ns=0.22298 hold_slack_ns=0.061853 timed_endpoints=29602 exceptions=30
           excepted_endpoints=9784
  SIGNOFF PASS uic_top: 31 passed; not applicable: frozen, rebuilt, faults

2. Hand-off views
=================

The first ``make handoff`` was started by a waiting script that fired before
the top's ECO had written its database. It stopped on the missing input, as
intended:

::

  handoff: ERROR, no top database build/uic_top/eco/results/6_final.odb

The second run started at 15:53, after the top's GDS was written, and built
every view from the final databases. The checkout then stood at commit
fb6b107, which differs from bfda917 in documents and run records alone:

::

  handoff: 17 views in build/handoff from commit fb6b10737bdd (clean tree), stage final

The manifest gives SHA-256 cb7f1d5f...c74c4 for ``uic_top.gds`` and
a522329a...6b102 for ``uic_lane.gds``. The functional and MBIST constraints
came out as the same file (checksum f03b15fc...), which was not looked into
further. The SPEF is nominal only, because
the kit's RC rules hold one extraction corner. ``make pin-order`` later
rewrote the pin list with the same checksum.

3. Timeline
===========

=========== =================================================================
Time (UTC)  Step
=========== =================================================================
14:05       ``make -j3 signoff`` started, commit bfda917
14:27       lane routed
14:34       lane ECO and GDS done, lane sign-off run started
14:38       top floorplan
14:59       lane sign-off run done, SIGNOFF PASS
15:27       top routed, top ECO started
15:53       top ECO and GDS done, top sign-off run, own checks and
            ``make handoff`` started
15:54       ``make handoff`` done, exit code 0
16:32       ``make signoff`` done, exit codes lane 0, top 0, own 0
=========== =================================================================
