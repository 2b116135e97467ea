.. ============================================================================
.. R14_release_1_1_1.rst : sign-off parasitics through the hierarchy
.. ============================================================================

=========================================================
R14 Release 1.1.1: sign-off parasitics through the levels
=========================================================

Release 1.1 was signed off, but the views and checks that join the two
levels were made from the flow's single nominal SPEF. This release reads the
sign-off's own extraction of each corner in the lane's views, the top's ECO,
the flat timing, the top's models and the hand-off. The RTL, the testbench,
the lane's database and the top's floorplan, outline, pins and taps are
those of release 1.1.

1. Parasitics of each corner
============================

Sign-off sets every cut layer to the technology LEF's resistance, extracts
the routed database once with the kit's rules and writes its three corner
files from that extraction. The files differ only in the capacitance unit of
their header: 1.12 PF for maximum RC (slow), 0.88 PF for minimum RC (fast)
and 1 PF for nominal (typical). ``scripts/extract.tcl`` does the same on a
flow database, and ``scripts/rc_corner.py`` writes the corner files and
tells a file's corner by that header line. Every script that reads a corner
SPEF now checks its header first.

The flow's database carries a tenth of the LEF's cut resistance (Via1 to
Via4 2 ohm, TopVia1 0.4, TopVia2 0.22), written by the platform's
``set_layer_rc``. The extractor takes a via's resistance from the via's own
definition, which carries the LEF's value (``Via1_XY`` 20 ohm), so that
setting leaves the extracted nets unchanged: the lane flow's nominal
``6_final.spef`` of release 1.1 equals sign-off's typical file net by net.
What the flow got wrong was the corner. The top's ECO, the lane's views,
the flat timing and the top's models all read the nominal file at slow and
at fast, whose capacitance is 12% low at slow and 12% high at fast. The cut
resistance does enter the estimates of placement, the clock tree and global
routing, so the top's flow now times cuts at the LEF's values
(``flow/uic_top/layer_rc.tcl``, read in place of the platform's settings
from the floorplan on). The lane's flow still uses the platform's.

``make spef-compare`` holds the own extraction of both final databases to
sign-off's, net by net (total, ground and coupling capacitance, resistance
and the number of resistors, 1e-4 relative):

======== ======== ======== ==========================
Level    Corner   Nets     Result (release 1.1's DBs)
======== ======== ======== ==========================
uic_lane slow     23,650   equal
uic_lane fast     23,650   equal
uic_lane typical  23,650   equal
uic_top  slow     23,714   equal
uic_top  fast     23,714   equal
uic_top  typical  23,714   equal
======== ======== ======== ==========================

``make spef-compare-bad`` shows the check failing. The lane flow's nominal
SPEF is refused against sign-off's slow and fast files, and a copy of the own
slow file with one resistor ten times its value is named:

::

  spef_compare: FAIL, corners differ by header, the reference .../slow_1p08V_125C.spef holds max RC (C_UNIT 1.12 PF) and the candidate .../6_final.spef nominal RC (C_UNIT 1 PF)
  spef_compare: FAIL, corners differ by header, the reference .../fast_1p32V_m40C.spef holds min RC (C_UNIT 0.88 PF) and the candidate .../6_final.spef nominal RC (C_UNIT 1 PF)
    _000_  resistance            87.1192 / 508.737 ohm
  spef_compare: FAIL, 1 of 23650 nets differ
  spef-compare-bad: PASS, both nominal runs and the changed resistor were found

2. Lane views
=============

Each view is written in a session of its own from its corner's own
extraction of the routed lane. The first version (commit ede0275) kept the
scalar setup and hold values of ``write_timing_model`` and measured them
again with the lane's 5% derates. The new check of each view against the
routed lane (``make lane-view-check``) then failed at every corner on the
top of run T13b:

::

  lane-view-check slow: FAIL, 2481 of 2520 values of 158 ports off, worst setup_fall ctl_data[1] at u_lane2 -418 ps
  setup_fall     u_lane2   ctl_data[1]         0.3398   -0.0787     -418       +0  slew 1.255 ns
  out_max_rise   u_lane3   cln_data[22]        3.3018    3.1905     -111      -15  load 0.3735 pF

The views agreed with the lane at ideal slews (the column before the slew),
so the derated values were right. The top gives the lanes' inputs up to
1.5 ns of slew at slow across the channels and their outputs up to 0.37 pF,
where a scalar check and a table rebuilt from the output's driver alone
cannot follow. ``flow/uic_top/lane_abstract.tcl`` now measures every arc on
the routed lane over a grid: setup and hold over six clock slews and six data
slews with the lane's derates, clock-to-output and output slew over six clock
slews and ten loads without derates, which the top applies to delay arcs
(design review A5). The same check then passed on T13b's top, within 9 ps
for setup and hold and 15 ps for clock-to-output:

::

  lane-view-check slow: PASS, 2520 values of 158 ports within 20 ps, worst out_max_rise cln_data[22] at u_lane3 -15 ps
  lane-view-check fast: PASS, 2520 values of 158 ports within 20 ps, worst out_max_rise cln_data[22] at u_lane3 -13 ps
  lane-view-check typ: PASS, 2520 values of 158 ports within 20 ps, worst out_max_rise cln_data[22] at u_lane3 -14 ps

``make lane-view-check-bad`` fails release 1.1's views (worst ``rst_n``
setup at u_lane2, -2,826 ps with the fast view at slow) and the fast view
given for the slow corner.

The table gives the lane's setup and hold arcs at ideal slews before (release
1.1: nominal SPEF, no derates) and after (corner extraction, 5% derates),
over the 180 arcs of the 90 data inputs, ``rst_n`` aside. ``rst_n`` feeds
the lane's reset tree, and its setup arc at slow moves from 3.336 to
3.945 ns.

======= ======== ================== ================== ======================
Corner  Arc      Release 1.1 worst  Release 1.1.1      Change, mean (range)
======= ======== ================== ================== ======================
slow    setup    +0.074 ns          +0.246 ns          +116 ps (+92 to +172)
slow    hold     +0.954 ns          +1.036 ns          +114 ps (+62 to +130)
fast    setup    -0.072 ns          -0.030 ns          +55 ps (+28 to +62)
fast    hold     +0.493 ns          +0.533 ns          +48 ps (+38 to +72)
typical setup    -0.022 ns          +0.061 ns          +74 ps (+55 to +84)
typical hold     +0.652 ns          +0.709 ns          +74 ps (+57 to +84)
======= ======== ================== ================== ======================

3. The top's ECO and power bank 1's write data
==============================================

Release 1.1's worst hold, +0.022 ns at fast from ``u_power/pb_din[57]`` to
``u_power_bank1/u_macro/A_DIN[25]``, was traced on its databases with the
same session at three points. The SRAM's clock reaches it through a chain
of nine ``delaybuf`` stages behind top group 1's gate and arrives 0.21 ns
after the launching register's, and the macro needs 0.31 ns of hold.

============================================= ========== ========== ========== ===========
Database and parasitics, fast                 Launch     Data at    SRAM clock Hold slack
                                              clock (ns) pin (ns)   (ns)       (ns)
============================================= ========== ========== ========== ===========
first ECO pass, routed, nominal SPEF          1.816      2.467      2.027      +0.220
second pass, its own figure on estimates      --         --         --         +0.101 (worst)
final, nominal SPEF                           1.816      2.316      2.028      +0.056
final, sign-off's minimum RC                  1.773      2.244      1.983      +0.022
============================================= ========== ========== ========== ===========

The second pass's slew repair rebuilt the write-data net (``wire3417``,
``sg13g2_buf_1`` into 97 fF, with 0.21 ns of slew), which sped the data up
by 0.15 ns. The pass timed the rebuilt net on wire-load estimates (EST-0027)
and stopped at +0.101 ns, 0.045 ns above what the routed net gave at
nominal RC. Minimum RC then took another 0.034 ns, because it speeds up the
data wire more than the buffered clock branches. The ECO now reads the
sign-off's maximum RC at slow and minimum RC at fast of each database it
repairs, repairs hold to 0.15 ns, and keeps 0.2 ns of setup while doing so.

Two faults showed in the first runs of the new ECO (run T13):

- ``gate_drivers.tcl`` named a lane gate's repeaters by lane and stage. The
  flow's repair, now with the LEF's cut resistances, had split lane 3's gate
  net, and two loads' repeaters took one name. ``odb::dbNet_create``
  returned NULL and the ECO stopped. Repeaters are now numbered through the
  level (commit fb30217).
- Lane 1's gate lies within 200 um of its lane, so it got no buffer and drove
  the lane's clock pin with 1.11 ns of slew at slow (0.40 ns at fast), for
  views written with a sharp clock. Every lane gate now gets its
  ``sg13g2_buf_8``, and the pin saw 0.162 ns in run T13b.

Sign-off's timing items of run T13b (``--only`` the layout and timing
checks, at commit 78b9321) gave setup +0.604 ns and hold +0.079 ns,
and the power bank 1 write data closed at +0.383 ns at slow.

4. Flat timing
==============

``make flat-timing`` now reads each level's sign-off netlist
(``layout/final.v``) and its sign-off SPEF of the corner, the lane's once per
instance. It refuses a SPEF whose header holds another RC corner than the
one it times, and holds every mode and corner to setup 0 and hold
+0.05 ns. On release 1.1's databases it read the top's sign-off figures,
setup +0.239 ns and hold +0.022 ns at fast, which the old run on the flow's
nominal SPEF had given as +0.651 and +0.056 ns. ``make
flat-timing-corner-bad`` gives it the flow's nominal SPEFs at fast:

::

  flat-timing: ERROR, build/uic_top/eco/results/6_final.spef: nominal RC by its header (C_UNIT 1 PF), but the fast corner reads min RC
  flat-timing: ERROR, build/uic_lane/eco/results/6_final.spef: nominal RC by its header (C_UNIT 1 PF), but the fast corner reads min RC
  flat-timing-corner-bad: PASS, the flow's nominal SPEF was refused at the fast corner

5. Top models
=============

Each model is written from its corner's sign-off SPEF and records that RC
corner and capacitance unit in its library comment. ``make model-check``
compares every one of the 255 ports, not the worst of each group, at the
corner the model was written for, and refuses a model whose recorded corner
differs from the SPEF's header. The shift-mode ring and scan ports carry no
common clock credit in the model (design review C5), and the check writes
the credit per port and corner to ``uic_top_shift_credit.txt``, which the
integration notes publish.

On release 1.1's top (T12) with its sign-off SPEFs the check gave 1,480 of
1,530 port results within 20 ps at slow and fast and 255 of 255 at typical.
The 50 others are the 25 shift ring and scan ports at each corner, whose
credit reaches 0.327 ns at slow (ring inputs; scan in 0.255, scan out 0.186)
and 0.145 ns at fast. ``make model-check-bad`` fails the fast models at slow,
the slow func model without the ``fb`` arcs, and refuses the fast func model
with the slow SPEF.

6. Build order and the rebuild
==============================

``make signoff`` now starts the top's sign-off only once the lane's has
ended, and not at all when it could not finish. The own checks and the
hand-off come after both.

The release candidate, commit d438894, was built with ``make -j3 signoff
SIGNOFF_ARGS=--record`` from an empty build folder (09:08 UTC). The lane
rebuilt bit-identical to L7d (its database's SHA-256 begins ee6b9623, as in
release 1.1) and its sign-off passed 29 checks with its record unchanged.
The top's placement then stopped in ``repair_design``:

::

    18000 |     +0.2% |      16 |    1233 |           267 |      2239
  Command terminated by signal 11

The step stopped again at the same net count from a copy of its database.
Three sessions of ``repair_design`` alone on that database were then run
with lane views that differ in their arcs: the new views, the new setup and
hold tables with ``write_timing_model``'s clock-to-output arcs, and the
scalar setup and hold values with the new clock-to-output tables. Only the
second finished, which placed the fault in the clock-to-output group. The
top's sign-off, the own checks and the hand-off of the candidate were not
run.

A fourth session with those arcs as tables over load alone crashed as well,
so the table's shape was not the cause. The views' output transitions were:

::

  rise_transition(clock_load) {
    values("39151001.10727, 102153002.88908, 172554004.88016, ...

``get_property slew_max_rise`` already gives nanoseconds, and the writer
converted it a second time as if it were in seconds, so every output
transition of the views stood 1e9 too large. The top's repair then drove
its buffering from slews of millions of nanoseconds. The clock-to-output
delays, setup and hold were in the right unit, which is why
``lane-view-check``, which compares those three, passed. Commit 52f6fc5
takes the property as it is and stops the writer on any delay or
transition outside 0 to 10 ns. Fed the old line on purpose, the writer
stops:

::

  Error: bad.tcl, 220 cap_grant,rise_transition: 23163000.655094396 ns is outside 0 to 10 ns

With the corrected views, ``repair_design`` on the candidate's placed
database finished (2,261 buffers in 551 nets), and ``lane-view-check`` on
T13b's top gave the same figures as before (slow -15 ps, fast -13 ps,
typical -14 ps, all at ``cln_data[22]`` of u_lane3). The check compares no
output transition, so a view's transitions are held only by the writer's
range test and by the top's own timing; that weakness stays listed.

7. The second release candidate
===============================

The second release candidate, commit 52f6fc5, was built with ``make -j3
signoff SIGNOFF_ARGS=--record`` from an empty build folder (13:28 to 15:23
UTC). The lane rebuilt bit-identical to L7d again (SHA-256 ee6b9623) and
passed its sign-off. The top (run T15) went through placement, where
``repair_design`` inserted 2,261 buffers in 551 nets, and through its flow
and ECO. Its sign-off started once the lane's had ended, and the own checks
ran after both:

::

  SIGNOFF PASS uic_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS uic_top: 30 passed; not applicable: frozen, rebuilt, faults, record
  make signoff, lane: exit code 0
  make signoff, top: exit code 0
  make signoff, own: exit code 0

The ECO took the lane's insertion as 1.511 ns at slow with maximum RC and
balanced the lanes against the top's mean of 4.246 ns:

::

  lane clock: lane 0 registers from 3.277 to 4.150 ns with 5 stages
  lane clock: lane 1 registers from 3.689 to 4.230 ns with 4 stages
  lane clock: lane 2 registers from 3.387 to 4.202 ns with 5 stages
  lane clock: lane 3 registers from 3.781 to 4.222 ns with 3 stages

The own checks on the candidate gave the figures below.

::

  spef_compare: PASS, 23650 nets equal within 0.0001 relative, 1e-06 pF or 0.001 ohm   (lane, slow, fast, typ)
  spef_compare: PASS, 24014 nets equal within 0.0001 relative, 1e-06 pF or 0.001 ohm   (top, slow, fast, typ)
  lane-view-check slow: PASS, 2520 values of 158 ports within 20 ps, worst out_max_rise cln_data[23] at u_lane3 -18 ps
  lane-view-check fast: PASS, 2520 values of 158 ports within 20 ps, worst out_max_rise cln_data[23] at u_lane3 -13 ps
  lane-view-check typ: PASS, 2520 values of 158 ports within 20 ps, worst out_max_rise cln_data[23] at u_lane3 -16 ps
  flat-timing: PASS, 8 sessions met timing (306 s)
  physical_checks: PASS (utilization, channels, hold)          hold share uic_top 3.33%
  model-check: PASS, 1480 of 1530 port results within 20 ps (6 runs), 50 pessimistic within their common clock credit (pending) (47 s)
  model-check: PASS, 255 of 255 port results within 20 ps (1 run) (18 s)

The table gives the top's sign-off and the flat timing of both releases in
every mode, worst over the corner named. Release 1.1's flat figures are
those of the present ``make flat-timing`` on its databases with their
sign-off SPEFs (section 4).

================================ ================== ==================
Figure (ns)                      Release 1.1 (T12)  Release 1.1.1 (T15)
================================ ================== ==================
top func, setup slow / hold fast +0.239 / +0.022    +0.599 / +0.136
top shift, setup / hold          +1.481 / +0.022    +0.222 / +0.096
top capture, setup / hold        +0.239 / +0.022    +0.599 / +0.089
top mbist, setup / hold          +0.239 / +0.022    +0.599 / +0.136
flat at slow, setup / hold       +0.239 / +0.256    +0.204 / +0.283
flat at fast, setup / hold       +3.150 / +0.022    +3.106 / +0.087
hold buffers, lane / top         0.90% / 2.13%      0.90% / 3.33%
top standard cells               23,579             24,042
top cell area (um2)              356,579            362,891
power, func, top with lanes (mW) 169.55             169.91
power, shift, top with lanes     58.96              59.08
================================ ================== ==================

Power bank 1's write data, release 1.1's worst hold, now has +0.173 ns at
fast in func mode (``u_power_bank1/u_macro/A_DIN[11]``, against +0.022 ns).
Hold at fast is now set at sign-off by the ring node in capture mode
(``u_ring_node/armed``, +0.089 ns) and in the flat timing by lane 3's
``cln_data_3[1]`` output in shift mode (+0.087 ns). The shift mode's worst setup is now
``adc_data_3[12]`` into lane 3, at +0.222 ns:

::

  adc_data_3[12] (in)                                 28.8485
  hold2999/X (sg13g2_dlygate4sd3_1)          0.5834   29.4319
  input495/X (sg13g2_buf_1)                  0.4502   29.8821
  hold3000/X (sg13g2_dlygate4sd3_1)          1.4376   31.3197
  u_lane3/adc_data[12] (uic_lane)            0.0351   31.3549   data arrival time
                                                      31.5773   data required time
                                                       0.2225   slack (MET)

Both hold buffers come from the flow's own hold repair, ahead of the ECO
(they are in the flow's ``6_final.v``), and the input keeps 1.09 ns of hold
slack at fast in func mode. Why the flow put 2.0 ns there was not traced.
The path meets the +0.17 ns goal and the buffers stay.

8. Release
==========

The recorded figures were committed as 71412fb. ``signoff run --release``
then ran on the lane and, once it had ended, on the top, at that commit:

::

  uic_lane --release (71412fb): SIGNOFF PASS uic_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
  uic_top  --release (71412fb): SIGNOFF PASS uic_top: 31 passed; not applicable: frozen, rebuilt, faults

``make handoff`` then wrote the hand-off views from the final databases
with a clean tree at commit 71412fb (29 views, 3 RC corners), and ``make abstract-compare`` against
release 1.1's abstract found the outline and 266 pins, the 20 tap shapes
among them, equal. ``make pictures`` drew the placed and routed pictures of
both final databases into ``runs/img/``. Release 1.1.1 is made as commit
"Release 1.1.1". It is the second attempt; the first is in section 6.

9. Open
=======

- The lane's own flow still times cuts at the platform's resistance. Its
  database and sign-off are release 1.1's and stay so until the lane is
  next rebuilt.
- The shift-mode ring and scan arcs of the top's models keep their
  pessimism, up to 0.324 ns at slow on T15, listed in ``signoff/pending``.
- ``lane-view-check`` compares no output transition; the view writer's
  range test is all that holds them.
- The hold buffers on ``adc_data_3[12]`` (2.0 ns at slow) are not traced to
  their cause.
- The hand-off SPEF of each corner spreads capacitance only, at nominal
  resistance, as the kit's extraction does.
- The drop maps in ``runs/img/`` are release 1.1's.
