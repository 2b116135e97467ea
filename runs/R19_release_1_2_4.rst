.. ============================================================================
.. R19_release_1_2_4.rst : pin diodes and the south TopMetal2 strap
.. ============================================================================

=======================================================
R19 Release 1.2.4: pin diodes and the south strap
=======================================================

Release 1.2.3's top breaks two of the kit's rules that the sign-off command
does not show. Gates inside the lanes are charged by the top's wiring far
beyond the antenna ratio, and the two TopMetal2 straps of the strip south of
the lanes lie 2 um apart where the kit recommends 5 um (TM2.bR). Release
1.2.4 lays the top out again (run T19) with a diode beside every lane and
SRAM pin and the south VSS strap moved. The RTL, the lane (run L8), the
outline, the pins and the taps do not change.

Every run below started from an empty build folder on this machine, at
commits 38b3576 to baf2a50. The final layout's inputs are those of baf2a50.

1. Antennas
===========

The sign-off command's antenna item reads the database, in which a lane is
an abstract and an SRAM a LEF, so it sees neither the gates behind their
pins nor the metal inside them. The kit's antenna deck reads the GDS, but it
lets any diffusion on a net protect every gate of it, however high the metal
that joins them. ``scripts/antenna_gds.sh`` runs the kit's deck on the final
GDS in a run-time copy that counts a driver's or diode's diffusion only
where the metal up to the layer in question joins it, and
``scripts/antenna_check.py`` judges its report. A cumulative metal ratio up
to 220 against the limit of 200 may stand.

On release 1.2's top (run T16, rebuilt here, laid out by the same flow as
T18) the check found 26 gates over the ratio, 20 of them over 220, all
inside the lanes near their east edges, where the lanes' input cells stand:

::

  Ant.b     1272.7 against  200.0 on Metal3    gate at (2242.93, 82.91) fails
  Ant.b     1250.2 against  200.0 on Metal3    gate at (2242.93, 659.58) fails
  Ant.b     1164.9 against  200.0 on Metal4    gate at (2246.76, 1818.42) fails
  Ant.b      660.5 against  200.0 on Metal4    gate at (2251.57, 653.98) fails
  antenna: FAIL, 124 findings, 26 gates over a ratio, 6 within 10% of the limit, 20 gates over 10% and 0 other findings, worst 1273 on Metal3 at (2242.93, 82.91) (1085 s)

The lane has a diode beside each input pin, but the lane's router joins it
where it likes, often only through Metal4 or Metal5, so the top's Metal3
wire reaches the input cell's gate with no diffusion joined below it. The
flow's antenna repair passed the same nets, since the abstract shows it no
gate.

The copy's flow now places an ``sg13g2_antennanp`` beside every lane and
SRAM input that no tie cell drives and beside every top gate that a lane
output drives (``flow/uic_top/pin_diodes.tcl`` in ``eco/eco2/layout.patch``).
It runs after the global route's repairs, since the resizer counts a diode
as a load and would buffer a leaf of eight SRAM pins for fanout, and
legalizes the diodes with every other cell held. The ECO takes the diodes
off nets of more than eight loads ahead of its repair (169 in the first
pass, 165 in the second) and puts each diode back beside its pin after its
last repair. The log lines of T19:

::

  pin diodes: 1289 pins, 1289 created, 1289 placed, 0 removed, farthest 30.6 um from its spot (pin_diode_u_lane1_adc_data_22_)
  pin diodes: 169 taken off nets of more than eight loads for the repair
  pin diodes: 1288 pins, 36 created, 36 placed, 37 removed, farthest 38.9 um from its spot (pin_diode_u_power_bank0_u_macro_A_DIN_25_)
  pin diodes: 165 taken off nets of more than eight loads for the repair
  pin diodes: 1288 pins, 0 created, 0 placed, 0 removed, farthest 36.1 um from its spot (pin_diode_u_power_bank1_u_macro_A_DIN_13_)

The first ECO pass changed 37 of the gates that a lane drives (hold and port
buffers), so their diodes moved to the new gates. The first attempt at T19
stopped in the flow's final report, because a diode named after a register
kept the escapes of its brackets and the SPEF reader refused the name. The
diodes are now named in letters, digits and underscores alone.

The first sign-off run of T19 failed its electrical item on one net:

::

  fail slew/func/slow_1p08V_125C: 8 pins over; worst u_power_bank0/u_macro/A_BIST_DIN[13] 0.6516 ns (at most 0.5952)

The ECO's repair had sized that leaf of eight BIST data pins without its
eight diodes and kept an ``sg13g2_buf_1``. The ECO's last step now doubles
every single-strength buffer that drives more than eight loads with its
diodes (``flow/uic_top/pin_diode_drivers.tcl``, 18 buffers in the first
pass and 1 in the second), and T19 was made again from its routed flow
database. On the final T19 the check finds no gate over the ratio (4
threads beside the sign-off run):

::

  antenna: PASS, 0 findings, 0 gates over a ratio, 0 within 10% of the limit (1336 s)

2. TopMetal2 beside wide lines
==============================

The grid generator repairs the strip south of the lanes with a VSS strap at
y = 13 to 23 um and a VDD strap at 25 to 35 um, both 10 um wide, cut around
the tap pads of the other net. Between the pads they run side by side for
about 290 um, 2 um apart. The kit's recommended rule TM2.bR asks for 5 um
beside a line wider than 5 um over a run of more than 50 um. Sign-off's DRC
leaves recommended rules out, and the kit's TM2.bR rule, as KLayout 0.30.8
runs it (``run_drc.py --table topmetal2``), reports none of these pairs
either. ``scripts/tm2_spacing.py`` states the rule directly and finds the
seven pairs on release 1.2's top:

::

  TM2.bR at (317.64, 24.00): 2.00 um apart
  ...
  TM2.bR at (2132.24, 24.00): 2.00 um apart
  tm2-spacing: FAIL, 14 TopMetal2 pairs closer than 5.0 um over more than 50.0 um, 7 beside a line wider than 5.0 um

The other seven pairs are the north strip's straps, 5 um wide and 3 um
apart, which the rule allows. ``flow/uic_top/tm2_spacing.tcl`` moves the
south VSS strap 3 um south with its 37 TopVia2 arrays, each of which still
lands on a VSS tooth of TopMetal1 (6.93 to 38.43 um). On T19:

::

  TopMetal2 VSS row at 13.00 um: moved -3.00 um
  TopMetal2 rows moved: 1, TopVia2 arrays with them: 37
  tm2-spacing: PASS, 7 TopMetal2 pairs closer than 5.0 um over more than 50.0 um, 0 beside a line wider than 5.0 um

Sign-off's ``frozen`` item holds ECO 2's TopVia2 and TopMetal2 to release
1.2's. Against release 1.2's final top it failed both layers on ``VSS``, so
its start is now release 1.2's final top with the same move made by the
same script (``eco/eco2/frozen_start.tcl``), and every other supply shape
stays held. It passed 6 of 6 items.

3. Run T19
==========

The table gives the top's figures before and after, setup at slow and hold
at fast, from the sign-off runs of T18 (record R18) and T19.

================================== ==================== ====================
Figure                             T18 (1.2.3)          T19 (1.2.4)
================================== ==================== ====================
gates over the antenna ratio       not run on T18;      0
(own check)                        26 on T16
TM2.bR pairs (own check)           7                    0
diodes beside lane and SRAM pins   0                    1,288
cells without spares               23,494               24,707
cell area (s)                      363,800 um2          370,261 um2
setup, worst mode (s)              +0.408 ns            +0.449 ns
hold, worst mode (s)               +0.066 ns            +0.068 ns
hold buffers                       3.09%                2.98%
power, functional workload (s)     168.49 mW            168.49 mW
wire length (s)                    1.680 m              1.684 m
================================== ==================== ====================

4. Sign-off and own checks
==========================

The lane was rebuilt from an empty build folder (``make lane-eco``, 18
minutes) and signed off at the release bars at commit 84c12cc, whose lane
inputs are those of release 1.2.4, with figures equal to record R18's. T16
and T19 were built by ``make top-eco eco2-top``. ECO 2's sign-off ran at the
release bars at commit baf2a50 after a ``--record`` run of the checks that
hold the record's figures:

::

  SIGNOFF PASS uic_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
  PASS  frozen       6 of 6 items passed, 140 s
  PASS  electrical   37 of 37 items passed, 738 s
  PASS  drc          3 of 3 items passed, 1686 s
  PASS  lvs          13 of 13 items passed, 1836 s
  SIGNOFF PASS uic_top_eco2: 32 passed; not applicable: rebuilt, faults

The sign-off command's antenna item notes that the lanes' inputs were not
checked for want of an antenna gate area in their LEF, which is what the
own check covers. The own checks ran one by one on L8 and T19, most of them
beside the sign-off run:

::

  antenna: PASS, 0 findings, 0 gates over a ratio, 0 within 10% of the limit (1336 s)
  tm2-spacing: PASS, 7 TopMetal2 pairs closer than 5.0 um over more than 50.0 um, 0 beside a line wider than 5.0 um
  eco2-release-check: PASS, 26 files of release 1.2 unchanged since 2026-12-26 10:12:02, before ECO 2's top run
  physical_checks: PASS (utilization, channels, hold)
  spare_check: PASS (uic_lane, uic_top)
  xcheck: PASS 0 findings in 11872 output samples, 48 clocks in reset and 800 after release (1 s)
  scansim: PASS lengths 1079 1086 1086 1086 1084 1087 1085 1087 (build 794 s, run 1098 s)
  mbist-netlist: PASS, all nine memories (build 914 s, run 17 s)
  flat-timing: PASS, 8 sessions met timing (389 s)
  lane-view-check slow: PASS, 2520 values of 158 ports within 20 ps, worst setup_fall adc_data[2] at u_lane1 -9 ps, 536 transitions within limit, worst transition_fall scan_out[6] at u_lane1 -8 ps (-5 %)
  lane-view-check fast: PASS, 2520 values of 158 ports within 20 ps, worst setup_fall ctl_data[0] at u_lane0 -7 ps, 536 transitions within limit, worst transition_fall scan_out[3] at u_lane3 -3 ps (-2 %)
  lane-view-check typ: PASS, 2520 values of 158 ports within 20 ps, worst setup_fall scan_in[5] at u_lane3 -8 ps, 536 transitions within limit, worst transition_fall scan_out[7] at u_lane0 -6 ps (-7 %)
  pin-order: PASS, 220 west pins in the specification's order
  abstract-check: PASS, outline, 264 signal pins and 20 tap shapes equal to build/eco2/work/uic_top/eco/results/6_final.odb
  abstract-compare: PASS, outline and 266 pins with direction, use and every shape equal
  model-check: PASS, 1480 of 1530 port results within 20 ps (6 runs), 50 pessimistic within their common clock credit (pending) (58 s)
  model-check: PASS, 255 of 255 port results within 20 ps (1 run) (21 s)
  uic_top   slow    23777  0                                          PASS
  toggles: PASS every scan flop toggled on each of 64 shift pulses
  uic_lane  VDD         13.09       1.25     0.104       0.70  PASS
  uic_lane  VSS         13.09       1.59     0.133       0.70  PASS
  uic_top   VDD         74.84       4.26     0.355       0.90  PASS
  uic_top   VSS         74.84       2.99     0.249       0.90  PASS

The shift workload's top drop rose by 0.010 point on each rail, and its
worst VDD point moved to (2,969.3, 1,122.7) um, in the SRAM column.
A dry run of ``.ci/run`` in a clean clone at commit baf2a50 with an empty
HOME passed.

5. Not checked
==============

No single ``make signoff`` from a clean checkout was run for release 1.2.4:
the levels, the sign-off runs and the own checks were made by their make
targets one by one, in one build folder that started empty. The antenna
check was not run on T18 itself, only on release 1.2's T16, whose flow
and masks T18 shares, so the count of 26 gates is T16's. The check names
gates by their position, not by net. The drop maps in ``runs/img`` are still
release 1.2's. The lane's supply grid stays a miss (record R17).

