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
=================== ============================================================

2. Hand-off views
=================

The first ``make handoff`` was started by a waiting script that fired before
the top's ECO had written its database. It stopped on the missing input, as
intended:

::

  handoff: ERROR, no top database build/uic_top/eco/results/6_final.odb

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
=========== =================================================================
