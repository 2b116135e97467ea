.. ============================================================================
.. R10_clean_rebuild.rst : make signoff from a clean checkout
.. ============================================================================

==================================
R10 Rebuild from a clean checkout
==================================

``make -j3 signoff`` ran in a fresh clone of the repository with an empty
build folder, the installed tools and an empty home folder. Both levels were
built from RTL to their final GDS, ECOs included, and the sign-off command
and the project's own checks ran on the results.

1. First attempt
================

The first attempt (commit d44ab16) stopped after 48 minutes in the lane's
routing stage. Under ``make -j3`` the ORFS sub-make inherited the job server
and ran the route recipe's targets side by side, so fill started before
detailed routing had written its database:

::

  [ERROR ORD-0007] build/uic_lane/results/5_2_route.odb does not exist.
  Error: fillcell.tcl, 16 ORD-0007
  make[1]: *** [/opt/orfs/flow/Makefile:555: do-5_3_fillcell] Error 1

The ORFS sub-make now runs with ``-j1`` (commit cc326da). Its targets run
in their written order, and each stage keeps its own thread count as
before. The same checkout was brought to that commit, and make went on from
its saved stages: synthesis to global routing were unchanged and were not
run again. Before the first sign-off run started, the checkout was brought
to commit 1e32bfd, which changes the testbench alone.

2. Results
==========

The lane was rebuilt exactly. Its netlist, DEF, SPEF and SDC equal those of
run L6f apart from date lines, and KLayout's layout comparison finds the two
GDS files identical. The top's routed database before the ECO also equals
that of run T10 (netlist and DEF). The top's ECO (run T10r) did not repeat T10g:

::

  < sg13g2_dlygate4sd1_1 eco_port_clock_1_delay_0 (.A(\clknet_leaf_0_group_clk[3] ),
  > sg13g2_dlygate4sd1_1 eco_port_clock_1_delay_0 (.A(\clknet_leaf_1_group_clk[3] ),

``flow/uic_top/port_clock.tcl`` collects the port registers with ``lsort
-unique`` on their database handles, which are memory addresses, so the
order of the early branches and the groups of eight registers under each
added buffer change from one run to the next. The rebuilt top differs from
T10g in 98 netlist lines and in the placement of those cells. The fix is to
order the registers by instance name, which changes the ECO's result and
needs a new ECO and sign-off run. It is not made yet.

The sign-off runs and own checks gave:

=================== ============================================================
Item                Result
=================== ============================================================
``uic_lane``        SIGNOFF PASS, 29 checks
``uic_top``         SIGNOFF FAIL on record alone: ``excepted_endpoints`` 9,784
                    against 9,780 recorded for T10g; 29 checks pass
flat-timing         PASS, 8 sessions
physical-checks     PASS
xcheck              PASS, 0 findings
mbist-netlist       PASS, all nine memories
pin-order           PASS, 220 pins
ir-shift            FAIL in the make run, see below; PASS when run alone in the
                    same build (top 0.313% on VDD and 0.19% on VSS, lane 0.0806%
                    and 0.101%, at 60.17 and 10.39 mW)
scansim             PASS, 8 chains of 1,079 to 1,087 flops, 35,032 bits flushed
                    and 1,410 unloaded, 0 wrong
=================== ============================================================

Under ``make -j3`` the own checks ran side by side. ``scansim`` rewrote
``build/scansim/uic_top.v`` while the activity build of ``ir-shift`` read it:

::

  %Error: build/scansim/uic_top.v:138829:8: syntax error, unexpected end of file

The own checks now run one at a time (commit 008f358). That run is not made
yet.

The rebuilt top's timing per mode, worst over all paths, is given below. Its
figures are within a few picoseconds of T10g.

======== ================ =========== ================ =========== ================ ===========
Mode     Slow setup (TNS) Slow hold   Typ setup (TNS)  Typ hold    Fast setup (TNS) Fast hold
======== ================ =========== ================ =========== ================ ===========
func     +0.224 (0)       +0.158      +2.500 (0)       +0.115      +3.232 (0)       +0.067
shift    +1.484 (0)       +0.241      +2.791 (0)       +0.150      +3.353 (0)       +0.079
capture  +0.224 (0)       +0.158      +2.505 (0)       +0.115      +3.236 (0)       +0.064
mbist    +0.224 (0)       +0.158      +2.500 (0)       +0.115      +3.232 (0)       +0.067
======== ================ =========== ================ =========== ================ ===========

3. Timeline
===========

=========== =================================================================
Time (UTC)  Step
=========== =================================================================
00:02       first attempt started, commit d44ab16
00:49       stopped at the lane's fill (section 1)
01:12       resumed at commit cc326da from the saved stages
01:54       lane ECO and GDS done
02:37       lane sign-off run done, SIGNOFF PASS
03:29       top routed, equal to T10
04:18       top ECO done, sign-off run and own checks started
05:14       top sign-off run done, SIGNOFF FAIL on record
05:18       own checks done; make's exit codes lane 0, top 1, own 2
=========== =================================================================

