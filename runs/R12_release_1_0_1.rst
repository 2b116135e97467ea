.. ============================================================================
.. R12_release_1_0_1.rst : rebuild, top hand-off views and step change
.. ============================================================================

=====================================================
R12 Release 1.0.1: top abstract, models, step change
=====================================================

Release 1.0.1 adds the top's own abstract and timing models to the hand-off,
a testbench phase that changes a notch's step on a running stream, and the
cause of the equal func and mbist constraints. The layout did not change.
The final databases are still L6f and T10h.

1. Rebuild
==========

The machine's build folder was empty, so ``make -j3 signoff`` ran first at
commit ef3b2e9 (release 1.0 and its documents), from 20:11 to 22:22 UTC. The
lane and the top were rebuilt with the figures of L6f and T10h, and every
part ended with exit code 0:

::

  SIGNOFF PASS uic_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
  figures: ... power_mw=34.768 period_ns=9.7656 setup_slack_ns=0.71256 hold_slack_ns=0.065346 ...
  SIGNOFF PASS uic_top: 31 passed; not applicable: frozen, rebuilt, faults
  figures: ... power_mw=171.43 period_ns=9.7656 setup_slack_ns=0.22298 hold_slack_ns=0.061853 ...
           excepted_endpoints=9784
  make signoff, lane: exit code 0
  make signoff, top: exit code 0
  make signoff, own: exit code 0

The own checks gave the figures of R11: flat timing passed in 8 sessions,
the scan simulation found chains of 1,079 to 1,087 flops with 0 wrong bits,
all nine memories passed BIST on the final netlists, and the hold-buffer
shares were 0.74% and 2.31%.

2. Hand-off of the top
======================

``make handoff`` now also writes ``uic_top.lef`` and seven Liberty models
of the top (integration notes, sections 8.1 and 8.2). At commit 96c0f68 the
new target ``make handoff-checks``, which ``make signoff`` runs last among
the own checks, wrote 25 views and ran the three checks that read them in
2 minutes 18 seconds:

::

  handoff: 25 views in build/handoff from commit 378a05b1aa90 (dirty tree), stage final
  pin-order: PASS, 220 west pins in the specification's order
  abstract-check: PASS, outline, 264 signal pins and 20 tap shapes equal to build/uic_top/eco/results/6_final.odb
  model-check: PASS, 54 groups within 20 ps (50 s)

The tree was dirty only in the Makefile line that adds the target. The bad
inputs of both new checks were run on the same hand-off:

::

  abstract-check-bad: cln_valid_2 moved 0.42 um on Metal3 (HORIZONTAL), tdo deleted
  pin cln_valid_2: database shape Metal3 (0, 1183410) (800, 1183710) missing from the LEF
  pin cln_valid_2: LEF shape Metal3 (0, 1183830) (800, 1184130) not in the database
  pin tdo: in the database, missing from the LEF
  abstract-check-bad: PASS, the moved and the deleted pin were found

  func/slow      fb in     no arc in the model for fb_data[0], fb_data[10], fb_data[11], fb_data[12] and more (17 ports)
  model-check: FAIL, 1 of 9 groups differ or lack arcs (16 s)
  model-check-bad: PASS, both wrong models were found

With the fast models in the slow check every group failed. The model check
compared the worst slack of each port group through the model and through
the netlist. The table gives the groups that differ by more than 4 ps, all
in shift mode, where the netlist shares part of the clock path between the
reference register and the port registers and the model cannot.

========== ========== ========== ============== ============== ========
Corner     Group      Check      Model (ns)     Netlist (ns)   Credit
========== ========== ========== ============== ============== ========
slow       ring in    setup      13.651         13.985         0.334
slow       ring in    hold       0.318          0.653          0.334
slow       scan in    setup      25.851         26.107         0.278
slow       scan out   setup      16.427         16.589         0.162
fast       ring in    setup      16.660         16.814         0.154
fast       scan in    setup      27.574         27.690         0.125
========== ========== ========== ============== ============== ========

The check holds these groups to the netlist timed without that credit, and
they pass there within 20 ps. Against the netlist as sign-off times it the
model is up to 0.334 ns pessimistic, so the 20 ps bar is missed there, and
``signoff/pending`` lists it under the check's name. Every other
group, in func and capture at both corners, agrees within 4 ps.

The installed ``write_timing_model`` drops the SDC's derates, which left its
setup and hold values about 90 ps off at slow, so the model values are
measured on the netlist and written into the model. Both sides of the check
rest on that netlist, SPEF and constraints, so the check confirms the model
files, arcs and latency mapping, not the block's timing. The same writer
made the lane's Liberty views, so they also lack the derates on the lane's
internal clock latency. The top's sign-off reads the lanes through those
views, and only the flat timing of both levels covers what they leave out.

3. Func and mbist constraints
=============================

``constraints/uic_top_func.sdc`` and ``constraints/uic_top_mbist.sdc``
differ only in one comment line, and the hand-off writes constraints back
without comments, so both come out with SHA-256 f03b15fc.... Memory BIST has
no mode pin and no static state that case analysis could hold. Integration
notes, section 3.2, give the reason.

4. Step change
==============

``tone_nyquist`` now includes the ``step_change`` phase of record R03,
section 7, and catches lane control mutant 90. The record runs renewed the
bench, mutant and coverage figures at commit a535bf3:

::

  signoff run signoff/uic_lane.toml --record --only lock,design,bench,mutants,coverage
  PASS  mutants      2 of 2 items passed, 443 s
        note: all: 93.3% by the design's own bench alone, which is what binds at a release
        note: control: 85.0% by the design's own bench alone, which is what binds at a release
        note: survivor 106 (control): rtl/uic_lane.sv:204: test_port stuck at 0
  signoff run signoff/uic_top.toml --record --only lock,design,bench,mutants,coverage
  PASS  mutants      2 of 2 items passed, 649 s

The figures written to ``runs/signoff.csv`` are unchanged (refresh 5,731
clocks, latency 5). The table gives the mutants before and after the phase.
The figures before are those of the release 1.0 runs.

============================== ================ ================
Draw                           Release 1.0      Release 1.0.1
============================== ================ ================
lane, all, top bench alone     28 of 30         28 of 30
lane, control, top bench alone 16 of 20         17 of 20
top, all                       26 of 30         26 of 30
top, control                   19 of 20         19 of 20
============================== ================ ================

The lane's survivors at the release bars are 14, 16 and control mutants 95,
100 and 106, of which the lane's own bench catches 95 and 100, and the top's 5, 6, 9, 27
and control mutant 107 (record R03). Coverage is
unchanged at 98.89% of lines and 97.96% of branches for the top.

5. Release runs
===============

``signoff run --release`` ran on both levels on the final databases, the
lane at commit a535bf3 from 22:41 to 22:59 UTC and then the top, whose
levels check reads the lane's run, at commit 34f9e38 from 23:00 to 23:19.
The commits between them change documents and the Makefile's list of own
checks, which no sign-off check reads. Both passed every check that applies:

::

  SIGNOFF PASS uic_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS uic_top: 31 passed; not applicable: frozen, rebuilt, faults

The figures equal those of L6f and T10h, and the record check passed 16 of
16 items on the lane. The table gives the release bars that the bench
change moved.

=================== ======================= ======================= ========
Item                Lane                    Top                     Bar
=================== ======================= ======================= ========
mutants, all        28 of 30 (93.3%)        26 of 30 (86.7%)        26
mutants, control    17 of 20 (85.0%)        19 of 20                14
bench items         15 of 15                17 of 17                --
=================== ======================= ======================= ========

6. Release hand-off
===================

``make handoff`` at the release commit 0d917c8 wrote the 25 views in 77
seconds from a clean tree:

::

  handoff: 25 views in build/handoff from commit 0d917c807ee5 (clean tree), stage final

The abstract (SHA-256 3e64c637...) and the seven models equal, byte for
byte, those that ``abstract-check`` and ``model-check`` passed in section 2.
Both checks were run again on this hand-off and passed (abstract-check:
PASS, 264 signal pins and 20 tap shapes; model-check: PASS, 54 groups
within 20 ps).

7. Not run
==========

The full ``make signoff`` did not run again after ``make handoff-checks``
joined its own checks. That target ran alone, as above. The typical-corner
model of the top is not checked, and no chip-level router has read the
abstract.
