.. ============================================================================
.. R17_release_1_2_2.rst : ECO 2, refresh count and reset crossings
.. ============================================================================

=====================================================
R17 Release 1.2.2: ECO 2, a new run of the top
=====================================================

Release 1.2.1 had two faults in the top's RTL. ``REFRESH_MAX`` counted the
wait of the first refresh after ``det_enable`` for its block, and registers
that another clock domain or an SRAM samples were cleared asynchronously by
their own side's reset. Two requirements had also been built weaker than
written: the shift workload's activity and the lane's supply grid. ECO 2
mends the faults in RTL patches on top of ECO 1's, lays the top out again
from the patched copy, restores the shift workload and lists the lane's grid
as a miss. The runs are T18a, T18a2, T18b and T18 of the top. The lane is run L8.

1. Faults and mends
===================

``REFRESH_MAX``. The count restarted only in the clock after
``det_enable`` rose (``run`` with the engine idle), then ran on through
``LOAD_REQUEST`` while the first load waited for its grant. The bench case
of the fault (core reset, twiddle writes, ``det_enable`` with no valid
pairs, 512 pairs on every port 5,746 clocks later) read 12,034. A flag now
holds the restart until that first load reaches ``LOAD_READ``. The same case
reads 5,728, against a span of 5,783 clocks from port 0's 512th pair to the
read of ``REFRESH_CNT`` = 1.

Reset crossings. ``eco/eco2/reset_crossing.py`` traces every flop's clock to
a clock port and lists each flop with an asynchronous reset that reaches a
flop of another domain (other than a synchronizer's first stage) or an
input of one of the top's SRAMs other than its enable and BIST pins. On
release 1.2.1's RTL (the ECO 1 copy) it fails:

::

  reset_crossing: FAIL, 22 registers (307 bits) with an asynchronous reset feed another clock
    domain or an SRAM input; 8914 flop bits (8773 in clk, 81 in ring_clk, 60 in tck),
    6 synchronizer first stages, 5 SRAMs (1.9 s)

The registers are the ring node's request fields and the core's answer, the
MBIST fail flags, and the address, data, read and write enables of the
twiddle table, the FFT working banks and the power banks. ECO 2 moves them
into processes without a reset. The SRAM enables keep their clear, so a
reset that meets an SRAM edge leaves address and data steady and the access
whole or absent. ``STATUS[3]`` now reads the fail flags only while BIST done
is set, since the core reset no longer clears them. On ECO 2's copy the
check passes with 0 registers. The crossing waivers of
``signoff/uic_top_eco2.toml`` now state that no reset clears the registers
they name.

A core reset less than one ``ring_clk`` period before the edge that takes
the core's answer still reaches the ring node's decision one edge late,
through the retiming register, so that response can be the complete answer
instead of the error. The interface specification states this. No
synchronous design removes that window, since the reset is asynchronous to
``ring_clk``.

2. Why a new run
================

Every flop of the kit has a reset pin, so each of the 307 register bits
would have to move its reset pin from the reset tree to a spare gate held
at 1. Four spares of a cluster give a constant 1 (two NORs, the AOI and the
OAI, whose inputs are tied low), 32 loads a cluster at the fanout limit of
8, so the change needs ten of the top's 24 clusters, and every leaf of the
reset tree that loses a pin is routed again. The first-refresh flag needs a
spare flop on the FFT's scan segment besides. The top is therefore laid out
again from the patched copy by the frozen flow (``make eco2-top``), in
``build/eco2/work``, with the lane's views of L8. Its sign-off configuration
holds the ports, pins, pin order, outline and the power masks (TopVia2 and
TopMetal2) to release 1.2's final top database, which ECO 1 had left
unchanged in all of them.

The rebuild of release 1.2's top in the same build folder matched the
digest of release 1.2's GDS:

::

  gds_digest: PASS, 38 entries equal

3. Run T18a: lane 3's clock
===========================

The first run of the copy (T18a, commit 784668c) passed every sign-off item
but ``slack``, ``goals``, ``record`` and ``frozen`` (whose start was still
being built):

::

  fail output_setup/func/slow_1p08V_125C: -2.0881 ns (at least 0), u_lane3/cln_data[23] to
    cln_data_3[23]; 25 of 119 endpoints miss, by 36.02 ns in all
  fail setup/func/slow_1p08V_125C: -0.35324 ns (at least 0), u_lane3/cap_rd_data[2] to
    u_fft/wb_din[21]$_DFFE_PP_/D; 27 of 5083 endpoints miss, by 3.297 ns in all
  fail hold/capture/fast_1p32V_m40C: -0.01825 ns (at least 0), scan_in[4] to u_lane3/scan_in[4]

Every failing path runs through lane 3's clock, which reached ``u_lane3/clk``
at 8.39 ns. The tree builder's latency balancing had put 33 delay buffers
(``u_clkctl/u_lane_gate_3/delaybuf_40`` to ``_72``, 3.3 ns) ahead of lane 3's
gate. Release 1.2's tree (T16) has none on any lane gate:

======================== ======== ========
Delay buffers            T16      T18a
======================== ======== ========
top level                120      72
``u_clkctl``             12       24
group gates              1        1
lane gates               0        33
======================== ======== ========

The lanes' clocks are set against the top's mean by the ECO, which can only
add delay ahead of a gate. ``eco/eco2/flow.patch`` first took any chain of
the gate's own out of its clock input after the tree step (run T18a2, commit
447350b). T18a2's ECO still set lane 3's registers at 6.35 ns against a mean of
4.20 ns:

::

  lane clock: top mean 4.199 ns, lane insertion 1.516 ns
  lane clock: lane 3 registers from 6.349 to 6.349 ns with 0 stages

The tree builder had hung lane 3's gate on group gate 3's branch, below that
group's balancing chain of 18 delay buffers. The patch now moves each lane
gate's clock input up above every delay buffer of the balancing, to the tree
net where release 1.2 has it (``clknet_1_1_3_clk``), and removes buffers left
unloaded (commit c2201db). On the same tree it moved lane 3's gate above 51
buffers and removed 33. That run, T18b, set lane 3 at 4.545 ns, and its
sign-off passed every timing item but one:

::

  fail hold/shift/fast_1p32V_m40C: -0.43951 ns (at least 0), scan_in[0] to u_lane3/scan_in[0];
    8 of 5079 endpoints miss, by 2.225 ns in all

``scan_in`` is timed against ``scan_clk_out``, which forwards lane 3's
clock. The placer had put lane 3's gate at the north edge in every run of the copy, so
``gate_drivers.tcl`` gave scan_clk_out's port buffer the gate's driver and
lane 3's pin the five repeaters, and ``scan_clk_out`` left 0.40 ns before
lane 3's clock reached the lane. In release 1.2 the gate stood beside lane 3
and the repeaters served ``scan_clk_out``. The patch now serves the lane's
pin first and starts every other load of the gate from that pin, so the
forwarded clock follows the lane's own wherever the gate is placed (commit
4df82ab). The run was taken up again from the tree step (T18).

4. Shift workload
=================

Requirement item 6 asks for the shift workload with every scan flop
toggling. The scan simulation's activity window had loaded a random
pattern, so each scan flop toggled on about half the shift pulses. The
window now shifts an alternating fill, loaded before the window and
continued into it, so each flop takes the inverse of its value on every
pulse. No chain link inverts (1,647 links a lane and 2,162 in the top
traced), and the fill would stay right if one did. ``scripts/shift_toggles.py``
counts every scan flop's changes in the VCD against the window's pulses and
fails on any flop short of them. On release 1.2's databases (L8, T16) all
8,678 scan flops changed 64 times in 64 pulses. ``make ir-activity-bad``
repeats the window with the random fill, where no flop toggled on every
pulse (17 to 44 changes, 32.0 on average) and the check fails.

======================== =============== ===============
Figure (L8, T16)         Random fill     Every flop
======================== =============== ===============
lane shift power         10.00 mW        13.09 mW
lane drop, VDD / VSS     0.097 / 0.073%  0.104 / 0.133%
top shift power          58.96 mW        75.70 mW
top drop, VDD / VSS      0.357 / 0.256%  0.438 / 0.298%
======================== =============== ===============

The random fill run through the same analysis on the same databases gives
the old figures exactly, so the rise comes from the fill alone.

5. Lane supply grid
===================

Requirement item 5 puts a partition's grid on Metal5 and TopMetal1. The
lane's Metal1 rails are tied to its TopMetal1 stripes directly, and Metal5
runs only in its SRAM's own grid. Restoring the grid would mean a new lane
layout, since the lane routes signals on Metal5, with its own sign-off,
views and a top run on them. Release 1.2.2 keeps run L8 and lists the grid
as a miss. The lane's drops stay within its 0.7% share: 0.059% and 0.048% in
the functional workload (sign-off), and those of section 6 in the shift
workload.

6. Sign-off and own checks
==========================

Every level was built from an empty build folder in this session: the lane
(L8) and release 1.2's top (T16) by ``make``, then ECO 2's copy and its top.
The sign-off runs and the own checks ran as separate make targets on that
folder, not as one ``make signoff``. The lane's sign-off ran with
``--record`` at commit e4e6c7f, and ECO 2's, with every own check, at commit
7189348 on T18:

::

  SIGNOFF PASS uic_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS uic_top_eco2: 31 passed; not applicable: rebuilt, faults, record

The table gives the top's figures before and after, setup at slow and hold
at fast.

================================== ==================== ====================
Figure (s)                         T17 (release 1.2.1)  T18 (release 1.2.2)
================================== ==================== ====================
setup, func, capture, mbist        +0.521 ns            +0.408 ns
setup, shift                       +1.350 ns            +0.917 ns
hold, capture                      +0.080 ns            +0.066 ns
hold, shift                        +0.114 ns            +0.121 ns
``frozen`` (ports, pins, pin       7 of 7, base layers  6 of 6, base layers
order, outline, power masks)       kept                 not held
cells without spares               24,066               23,494
hold buffers                       3.33%                3.09%
power, functional workload         169.44 mW            168.49 mW
IR drop, functional, VDD / VSS     0.563 / 0.448%       0.543 / 0.443%
bench, mutants                     12 runs, 26/30,      12 runs, 26/30,
                                   19/20                20/20
================================== ==================== ====================

The own checks on L8 and T18 passed but one. ``make eco2-lane-view-check``
found the lane's slow view 20 ps slow on the rising transition of
``cap_rd_data[27]`` at the 6.7 fF that lane 2 drives in T18, against a limit
of 20 ps (T16 had given +19 ps):

::

  slow  u_lane2  transition_rise cap_rd_data[27]  lane 0.1100 view 0.1301  +20 ps, +20 ps at ideal slews, limit 20 ps
  lane-view-check slow: FAIL, 1 of 3056 values of 158 ports off (1 transitions)

The view is pessimistic there, and the lane and its views are L8's, so the
item is listed in ``signoff/pending``. The others:

::

  eco2-release-check: PASS, 26 files of release 1.2 unchanged since 2026-12-25 01:53:49, before ECO 2's top run
  physical_checks: PASS (utilization, channels, hold)
  spare_check: PASS (uic_lane, uic_top)
  flat-timing: PASS, 8 sessions met timing (396 s)
  scansim: PASS lengths 1079 1086 1086 1086 1084 1087 1085 1087 (build 502 s, run 585 s)
  toggles: PASS every scan flop toggled on each of 64 shift pulses
  ir-shift: PASS
  mbist-netlist: PASS, all nine memories (build 752 s, run 20 s)
  xcheck: PASS 0 findings in 11872 output samples, 48 clocks in reset and 800 after release (1 s)

The shift workload on T18 gives 74.78 mW for the top with its lanes, and
drops of 0.345% and 0.239%; the lane's figures are those of section 4.

``make eco2-handoff-checks`` ran again with a clean tree at commit e1cd4d2,
which names the release commit 2baa573:

::

  handoff: 29 views in build/eco2/handoff from commit e1cd4d2886ac (clean tree), stage final
  abstract-compare: PASS, outline and 266 pins with direction, use and every shape equal
  model-check: PASS, 1480 of 1530 port results within 20 ps (6 runs), 50 pessimistic within their common clock credit (pending) (60 s)

7. Not checked
==============

No single ``make signoff`` run and no ``--release`` run was made for this
release. The drop maps in ``runs/img`` are release 1.2's. The bench holds
the first refresh's ``REFRESH_MAX`` between the budget and the span, not to
the clock, and no drawn mutant lies on the count's new lines. A reset edge
inside a sampler's window cannot be simulated in two states, so the mends of
the crossings rest on the structural check and on reading the RTL.
