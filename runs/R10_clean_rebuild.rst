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

4. Second run
=============

``flow/uic_top/port_clock.tcl`` now orders the port registers by instance
name (commit 720903f). The top's ECO ran twice at that commit from the same
routed database T10, once in the project's build folder (run T10h) and once
in the clean clone's. Both gave the same six delay chains:

::

  port clock: 26 port registers, mean clock arrival 4.295 ns, 6 early branches
  port clock: 8 registers below clknet_leaf_0_group_clk\[3\] from 3.995 to 4.328 ns with 1 delay stages
  port clock: 5 registers below clknet_leaf_37_group_clk\[3\] from 3.998 to 4.317 ns with 1 delay stages

The two netlists, DEF and SPEF files are equal, the SDC files differ only
in their date line, and KLayout's layout comparison finds the GDS files
identical. T10h differs from T10g in 58 netlist lines. Its sign-off run
with ``--record`` passed 30 checks. The record check failed there only
because the pending row ``uic_top:record`` no longer matched a failure, and
the row was removed (commit 56776ad).

The own checks no longer share a folder. The activity run of ``ir-shift``
writes its netlists and build in ``build/ir-activity`` (commit d60d885), so
``make signoff`` runs them three at a time again.

``make -j3 signoff`` then ran in the clean clone at commit 56776ad. Its
stages up to the top's ECO were the ones built in this record's earlier
sections and at commit 720903f above, and their content stamps were
unchanged, so make went straight to the sign-off runs and own checks. It
took one hour and gave:

=================== ============================================================
Item                Result
=================== ============================================================
``uic_lane``        SIGNOFF PASS, 29 checks
``uic_top``         SIGNOFF PASS, 30 checks
flat-timing         PASS, 8 sessions, setup +0.620 ns and hold +0.050 ns worst
physical-checks     PASS, hold buffers 0.74% (lane) and 2.31% (top)
xcheck              PASS, 0 findings in 11,872 samples
mbist-netlist       PASS, all nine memories, MBIST_STAT 0x002
pin-order           PASS, 220 pins
ir-shift            PASS, top 0.313% on VDD and 0.189% on VSS at 60.17 mW, lane
                    0.0806% and 0.101% at 10.39 mW
scansim             PASS, 8 chains of 1,079 to 1,087 flops, 35,032 bits flushed
                    and 1,410 unloaded, 0 wrong
exit codes          lane 0, top 0, own 0
=================== ============================================================

The lock check had nothing to compare in the clone's folder, which has no
locked limits beside it, and is not applicable there. It passes in the
project's checkout and in CI.

The top's timing per mode, worst over all paths, is given below (T10h, the
make run's sign-off).

======== ================ =========== ================ =========== ================ ===========
Mode     Slow setup (TNS) Slow hold   Typ setup (TNS)  Typ hold    Fast setup (TNS) Fast hold
======== ================ =========== ================ =========== ================ ===========
func     +0.223 (0)       +0.144      +2.501 (0)       +0.115      +3.233 (0)       +0.065
shift    +1.483 (0)       +0.241      +2.790 (0)       +0.150      +3.353 (0)       +0.078
capture  +0.223 (0)       +0.144      +2.506 (0)       +0.115      +3.237 (0)       +0.062
mbist    +0.223 (0)       +0.144      +2.501 (0)       +0.115      +3.233 (0)       +0.065
======== ================ =========== ================ =========== ================ ===========

The before-and-after figures of the top's ECO are given below.

==================================== ============ ============ ============
Figure                               T10g         T10r         T10h
==================================== ============ ============ ============
setup, worst (ns)                    +0.220       +0.224       +0.223
hold, worst (ns)                     +0.068       +0.064       +0.062
excepted endpoints                   9,780        9,784        9,784
port-register skew (ns)              0.320        --           0.319
standard cells                       24,221       --           24,220
repeated by a second run             no           no           yes
==================================== ============ ============ ============

The flat run's worst hold, +0.050 ns at slow in func, capture and mbist, is
on the BIST address into power bank 1 (``u_mbist/mem_bist_addr[40]`` to
``A_BIST_ADDR[0]``). It is met, but it is below the +0.088 ns of T10g with
L6f and is the smallest margin of either level.

The second run's times (UTC, the day after the first) are given below.

=========== =================================================================
Time (UTC)  Step
=========== =================================================================
06:00       top ECO started at commit 720903f in both build folders
06:45       both ECOs done, identical; T10h sign-off run with ``--record``
07:30       T10h's run done; pending row removed, commit 56776ad
07:31       ``make -j3 signoff`` started in the clean clone
08:10       lane sign-off run done, SIGNOFF PASS
08:21       top sign-off run done, SIGNOFF PASS
08:31       own checks done; exit codes lane 0, top 0, own 0
=========== =================================================================
