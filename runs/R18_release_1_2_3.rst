.. ============================================================================
.. R18_release_1_2_3.rst : lane views measured again, one make signoff
.. ============================================================================

=====================================================
R18 Release 1.2.3: lane views and the release run
=====================================================

Release 1.2.2's lane view check failed at slow on runs L8 and T18, and its
sign-off had been run as separate make targets with ``--record``. Release
1.2.3 keeps the layout of release 1.2.2 (lane run L8, top run T18), writes
the lane's Liberty views for hand-off again, and was built and signed off by
one ``make signoff`` at the release bars from a clean checkout.

1. Lane views
=============

``make eco2-lane-view-check`` on L8 and T18 gave:

::

  slow  u_lane2  transition_rise cap_rd_data[27]  lane 0.1100 view 0.1301  +20 ps, +20 ps at ideal slews, limit 20 ps
  lane-view-check slow: FAIL, 1 of 3056 values of 158 ports off (1 transitions)

The view's table for that pin reads 0.0694 ns at 1 fF and 0.1703 ns at
25 fF, and the pin carries a capacitance of 8.7 fF. The timer adds that
capacitance to the 6.7 fF of the top's net and reads the table at 15.4 fF,
which gives 0.1301 ns. The table itself was also wrong. The routed lane,
timed in a fresh session for each load, gives the values below:

=========== ============ ================================
Load        View table   Routed lane, one session a load
=========== ============ ================================
1 fF        0.0694 ns    0.0753 ns
6.7 fF      0.0933 ns    0.1098 ns
25 fF       0.1703 ns    0.2211 ns
=========== ============ ================================

In one session, a ``set_load`` after the first timing changed the slew only
in part, and at some loads not at all: 1 fF then 6.7 fF both read 0.0753 ns.
The timer reduces a port net's parasitics once, with the load of the first
timing, and ``flow/uic_top/lane_abstract.tcl`` measures every load of a
table in one session. Reading the SPEF again after each ``set_load`` gave
the fresh-session value at every load (3.7 s a read). On the tables as
written the two errors offset each other in part, which is why the check
passed elsewhere.

The top's flow reads the views of ``lane_abstract.tcl``, and runs T16 and
T18 were laid out with them, so that script is kept for the flow. The
hand-off's views are written by ``scripts/lane_views.tcl`` (``make
lane-views``) from the same routed lane, parasitics and constraints. It
reads the parasitics again after each load and writes the outputs without a
capacitance, since their tables are indexed by the load outside the lane.
The hand-off, the top's timing models and the lane view check use them. The
sign-off command times the top flat and reads no lane view.

The check's worst values at slow on L8 and T18, before and after, are given
below.

================================= ============================= ==============================
Quantity (slow)                   Views of ``lane_abstract``    Views of ``lane_views``
================================= ============================= ==============================
output transition                 +20 ps, ``cap_rd_data[27]``   -9 ps, ``scan_out[5]``
clock-to-output                   -20 ps, ``cln_data[23]``      -4 ps, ``cap_rd_data[2]``
setup and hold                    within 9 ps                   within 9 ps
verdict, slow / fast / typical    FAIL / PASS / PASS            PASS / PASS / PASS
================================= ============================= ==============================

``make lane-view-check-transition-bad`` on the new slow view, with T18's
sign-off database, names the scaled ``cln_data[5]`` at all four lanes
(status 1, +63 to +370 ps). ``make eco2-handoff-checks`` with the new views
passed as before: models 1,480 of 1,530 port results within 20 ps, the 50
others within their common clock credit, and 255 of 255 at typical.

2. The release run
==================

``make -j3 signoff SIGNOFF_ARGS=--release`` ran in a clean clone of the
repository at commit 046f617, with an empty build folder (05:42 to
09:05 UTC, 203 minutes). It built the lane (L8), release 1.2's
top (T16, the start of the ``frozen`` comparison) and ECO 2's patched copy
and its top (T18), ran the sign-off command at the release bars on the lane
and on ``uic_top_eco2``, and then every own check and the hand-off:

::

  SIGNOFF PASS uic_lane: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
  SIGNOFF PASS uic_top_eco2: 31 passed; not applicable: lock, rebuilt, faults
  make signoff, lane: exit code 0
  make signoff, eco2: exit code 0
  make signoff, own: exit code 0

At the release bars the lane's mutants and coverage count the top-level
testbench alone: 28 of 30 and 17 of 20 mutants, 99.79% of lines and 98.74%
of branches. The top's are 26 of 30 and 20 of 20, 98.90% and 98.01%. The
``record`` check held every main figure of both levels within 2% of
``runs/signoff.csv`` (16 and 17 items). Slack, power, drop and cell counts
equal those of record R17.

The rebuilt databases equal those of record R17. The lane's final database
and views are byte for byte the same, and so are the final databases and
netlists of T16 and T18. The three final GDS files differ from R17's only in
the dates of their library and structure records (505 records in T16's, 502
in T18's and 240 in the lane's, every other record equal), and the SPEF files, the hand-off's included, only
in their date lines.

The lock lives beside the project's usual checkout, so in the clean clone
the ``lock`` check found nothing to compare and counted as not applicable
(29 and 31 checks passed). ``signoff run --only lock`` on both
configurations in the usual checkout at commit 046f617 passed (3 of 3 and 2
of 2 items). Before the release run, ``--release`` runs of both
configurations on the build folder of record R17 with the new views, in the
usual checkout at the same commit, gave SIGNOFF PASS with 30 and 32 checks.

Every own check passed, among them the spare check after each flow stage
and the SPEF comparison at all three corners (23,784 nets of the top
equal). Their lines from the log:

::

  lane-view-check slow: PASS, 2520 values of 158 ports within 20 ps, worst setup_fall scan_in[1] at u_lane1 -9 ps, 536 transitions within limit, worst transition_fall scan_out[5] at u_lane1 -9 ps (-6 %)
  lane-view-check fast: PASS, 2520 values of 158 ports within 20 ps, worst setup_fall ctl_data[0] at u_lane0 -7 ps, 536 transitions within limit, worst transition_fall cln_data[22] at u_lane3 -4 ps (-2 %)
  lane-view-check typ: PASS, 2520 values of 158 ports within 20 ps, worst setup_fall ctl_data[5] at u_lane3 -8 ps, 536 transitions within limit, worst transition_fall scan_out[6] at u_lane1 -4 ps (-5 %)
  flat-timing: PASS, 8 sessions met timing (305 s)
  physical_checks: PASS (utilization, channels, hold)
  scansim: PASS lengths 1079 1086 1086 1086 1084 1087 1085 1087 (build 531 s, run 468 s)
  xcheck: PASS 0 findings in 11872 output samples, 48 clocks in reset and 800 after release (1 s)
  mbist-netlist: PASS, all nine memories (build 534 s, run 16 s)
  uic_top   slow    23784  0                                          PASS
  toggles: PASS every scan flop toggled on each of 64 shift pulses
  uic_lane  VDD         13.09       1.25     0.104       0.70  PASS
  uic_lane  VSS         13.09       1.59     0.133       0.70  PASS
  uic_top   VDD         74.78       4.14     0.345       0.90  PASS
  uic_top   VSS         74.78       2.87     0.239       0.90  PASS
  eco2-release-check: PASS, 26 files of release 1.2 unchanged since 2026-12-25 07:10:47, before ECO 2's top run
  handoff: 29 views in build/eco2/handoff from commit 046f6170da5d (clean tree), stage final
  pin-order: PASS, 220 west pins in the specification's order
  abstract-compare: PASS, outline and 266 pins with direction, use and every shape equal
  model-check: PASS, 1480 of 1530 port results within 20 ps (6 runs), 50 pessimistic within their common clock credit (pending) (45 s)
  model-check: PASS, 255 of 255 port results within 20 ps (1 run) (16 s)

3. Not checked
==============

The drop maps in ``runs/img`` are release 1.2's. The bench holds the first
refresh's ``REFRESH_MAX`` between the budget and the span, not to the clock,
and no drawn mutant lies on the count's new lines. ``make
lane-view-check-bad``, which needs release 1.1's views, was not run again.
The lane's supply grid stays a miss (record R17).
