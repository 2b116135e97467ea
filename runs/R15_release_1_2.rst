.. ============================================================================
.. R15_release_1_2.rst : spare cells in both levels
.. ============================================================================

=======================================
R15 Release 1.2: spare cells, rebuilt
=======================================

Release 1.1.1 held no spare cell, so a functional change after tapeout
would have needed new base layers. This release places spare cell clusters
in both levels and rebuilds both, so that the next functional change can be
made in metal alone. The RTL, the testbench, the die, the taps, the grid, the
west-edge pin order, the lane's pins and the top's outline, pins and taps
are those of release 1.1.1. The same pass closes three items that release
1.1.1 left open: the lane's flow now times cuts at the technology LEF's
resistance, the flow's hold buffers on lane 3's inputs are traced to their
cause and removed there, and the lane view check compares output
transitions.

1. Spare clusters
=================

``flow/spare_cells.tcl`` runs after global placement and after that stage's
scan stitch, in the ``POST_GLOBAL_PLACE_TCL`` hook of both levels, so no
spare flop joins a chain. It builds 19 cells a cluster (14 spares and five
ties, 310.26 um2) on a 250 um grid and places them in four rows around the
grid point. Detailed placement legalizes them with the rest. The first run
showed that ``global_connect`` skips a dont_touch cell:

::

  [WARNING ODB-0383] spare_5_1_tielo3 is marked do not touch and will be skipped in global connections.

The supplies are therefore connected before the combinational spares, the
ties and the tie nets are set dont_touch, and the spare check holds every
spare's ``VDD`` and ``VSS`` pins. ``scripts/spare_check.py`` runs after
every stage of both flows (``reports/spares_STAGE.txt``) and fails on a
missing, resized or rewired spare.

2. Trial
========

The lane with spares was taken through global routing at commit a5d86e5
(run L8a), before any full rebuild.

The table compares the trial with release 1.1.1's lane (run L7d) at the
same stages. Placed slack is ``flow/report_modes.tcl`` at slow in mode func,
before the clock tree.

=================================== ==================== ====================
Figure                              L7d (release 1.1.1)  L8a (trial)
=================================== ==================== ====================
spare clusters, cells               0                    15, 285
spare area                          0                    4,653.9 um2, 1.40%
                                                         of 331,427 um2
utilization after placement         50.05%               50.45%
utilization after global routing    --                   52.40%
placed setup, func, slow            +0.107 ns, TNS 0     +0.063 ns, TNS 0
placed hold before the tree         -0.364 ns            -0.364 ns
tie nets, largest fanout            --                   75 nets, 8
fanout, slew and load violators     --                   0 (global-route
                                                         estimate)
=================================== ==================== ====================

CI's placed-design check passed with the spares left out of its scan rules
(design review D1):

::

  chains        8 segments of 204 to 205 flops, 1639 of 1639 scan flops, 0 off scan_en, 285 spare cells left out
  check_floorplan: PASS (build/uic_lane/results/3_place.odb)

``signoff run --only logic`` on the globally routed netlist passed every
item, and no note or finding named a spare or a tie net:

::

  PASS  size         2 of 2 items passed, 6 s
  PASS  structure    7 of 7 items passed, 6 s
  PASS  equiv        6 of 6 items passed, 9 s
  PASS  crossings    6 of 6 items passed, 11 s
  PASS  rtl          7 of 7 items passed, 601 s

The electrical item needs a routed and extracted database, so the fanout of
the tie nets was read at the trial from the global-route estimate (75 tie
nets, at most 8 loads, and no fanout, slew or load violator in the lane),
and sign-off's electrical item judged them on the final databases. At
52.40% after global routing the lane stayed below the 52.7% at which the
plan widens the pitch, so the grid was kept.

3. The flow's hold buffers on lane 3's inputs
=============================================

In run T15 every ADC input of lane 3 passed delay cells of the flow's own
hold repair, ``adc_data_3[12]`` two of them (``hold2999`` at the pin and
``hold3000`` before the lane, 2.0 ns at slow together), and kept about
1.09 ns of hold slack at fast. The buffers were inserted by the clock tree
step's repair (``4_1_cts.log``), whose worst hold was at lane 3:

::

  [INFO RSZ-0046] Found 317 endpoints with hold violations.
          0 |       0 |       0 |            0 |    +0.0% |  -1.855 | -97.299 | u_lane3/adc_data[1]

The lanes' root clock gates are ``sg13g2_slgcp_1``, the kit's only gate
cell, and the tree builder leaves their nets alone. Lane 3's gate drives
lane 3's clock pin and ``scan_clk_out``'s port buffer at the north edge,
2.2 mm away. At the clock tree step it drove that wire alone, and the
estimate timed the gate at 0.903 ns at fast against 0.405 ns for lane 2's,
so lane 3's clock pin stood 0.58 ns after lane 2's. The buffers and
repeaters behind each gate (``gate_drivers.tcl``) were placed by the ECO
only, after routing, so the repair at the clock tree step saw a clock that
the routed database never had. With the drivers in place the ECO timed lane
3's clock pin at 1.231 ns at fast, and the inputs were left with their
surplus slack and a loss of setup in shift mode.

The fix is at the cause. The clock tree step now places the gate drivers
ahead of its repair (``flow/uic_top/cts.tcl``), and the ECO no longer
sources them. A trial of the new clock tree step on release 1.1.1's lane
views (run T16a, commit 48e9b1f) found its worst hold at an SRAM data input instead:

::

  [INFO RSZ-0046] Found 311 endpoints with hold violations.
          0 |       0 |       0 |            0 |    +0.0% |  -0.686 | -64.533 | u_twiddle/u_macro/A_DIN[30]

========================================== ============ ============ ============
Hold buffers at the clock tree step        T15          T16a         T16
========================================== ============ ============ ============
named ``hold<N>``, in all                  106          58           68
on a path into lane 3's pins               88           0            0
========================================== ============ ============ ============

In the rebuilt top (run T16) no hold buffer of the flow or the ECO lies on
a path into a lane pin, and lane 3's ADC inputs pass their port buffer
alone. The shift mode's worst setup at sign-off rose from +0.222 ns
(``adc_data_3[12]`` into lane 3, T15) to +1.347 ns (``fb_valid`` into
``u_trim/feedback_valid``, T16), and the flow's own hold buffers at the clock
tree step fell from 106 to 68 named ones.

4. The lane, rebuilt
====================

The lane was rebuilt by its own flow (run L8) in ``make -j3 signoff`` from
an empty build folder at commit 3966167. Its flow and its ECO now time cuts
at the technology LEF's resistance (``flow/uic_lane/layer_rc.tcl``, read as
``LAYER_PARASITICS_FILE`` from the floorplan on), and the ECO reads the
lane's own corner extraction, maximum RC at slow and minimum RC at fast, as
the top's does. The flow is deterministic: the trial's placed, clock tree
and global-route databases carried the same checksums in the release build.
The spare counts held at every stage:

::

  spare cells at place, uic_lane: 15 clusters, 285 cells (flop 30 mux 30 nand 30 nor 30 aoi 15 oai 15 xor 15 inv 30 buf 15 tiehi 15 tielo 60), 0 findings
  spare cells at eco, uic_lane: 15 clusters, 285 cells (flop 30 mux 30 nand 30 nor 30 aoi 15 oai 15 xor 15 inv 30 buf 15 tiehi 15 tielo 60), 0 findings

========================================= ==================== ====================
Figure (sign-off, s)                      L7d (release 1.1.1)  L8 (release 1.2)
========================================= ==================== ====================
cells, with spares                        23,678               23,971
cells, without spares                     23,678               23,686
standard-cell area, with spares           332,977 um2          337,640 um2
standard-cell area, without spares        332,977 um2          332,986 um2
utilization, spares counted               52.13%               52.54%
setup, func, capture, mbist at slow (s)   +0.639 ns            +0.664 ns
setup, shift at slow (s)                  +17.324 ns           +17.209 ns
hold, every mode at fast (s)              +0.089 ns            +0.073 ns
hold buffers                              0.90%                0.97%
power, functional workload (s)            34.37 mW             34.30 mW
IR drop, functional, VDD / VSS (s)        0.071% / 0.053%      0.059% / 0.048%
sign-off                                  SIGNOFF PASS, 29     SIGNOFF PASS, 29
========================================= ==================== ====================

``scripts/abstract_compare.py --cell uic_lane`` found the new lane LEF equal
to release 1.1.1's, outline and 163 pins with direction, use and every
shape:

::

  abstract-compare: PASS, outline and 163 pins with direction, use and every shape equal

The lane views were written again from the lane's corner extractions.
``make lane-view-check`` now compares the output transition of every output
as well, within 10% of the lane's value or 20 ps, whichever is larger. On
release 1.1.1's views it passed, the closest transition being
``cap_rd_data[25]`` at +19.5 ps at slow. On the new views and top (T16):

::

  lane-view-check slow: PASS, 2520 values of 158 ports within 20 ps, worst out_max_rise cln_data[23] at u_lane3 -16 ps, 536 transitions within limit, worst transition_rise cap_rd_data[27] at u_lane2 +19 ps (+16 %)
  lane-view-check fast: PASS, 2520 values of 158 ports within 20 ps, worst out_max_rise cln_data[23] at u_lane3 -12 ps, 536 transitions within limit, worst transition_fall cln_data[23] at u_lane3 -18 ps (-7 %)
  lane-view-check typ: PASS, 2520 values of 158 ports within 20 ps, worst out_max_rise cln_data[23] at u_lane3 -15 ps, 536 transitions within limit, worst transition_rise cap_rd_data[27] at u_lane2 +11 ps (+16 %)

The transition of ``cap_rd_data[27]`` at slow uses 19 of its 20 ps, so the
margin there is small. ``make lane-view-check-transition-bad`` scales the
rise transition table of ``cln_data[5]`` by 1.5 in a copy of the slow view,
and the check names the pin at every lane instance. On release 1.2's views
at commit c6d384f:

::

  slow  u_lane2  transition_rise cln_data[5]      lane 0.1296 view 0.1960  +66 ps, +66 ps at ideal slews, limit 20 ps
  lane-view-check-transition-bad: PASS, the scaled transition of cln_data[5] was found (status 1)

``make lane-pin-compare-bad`` moves ``cln_data[5]`` one Metal3 track
(0.42 um) in a copy of release 1.1.1's lane LEF:

::

  pin cln_data[5] differs: now [('Metal3', (0.0, 122.91, 0.8, 123.21))], was [('Metal3', (0.0, 122.49, 0.8, 122.79))]
  lane-pin-compare-bad: PASS, the moved pin was found

5. The top, rebuilt
===================

The top was rebuilt by its flow with the new lane views, its 24 spare
clusters and the gate drivers at the clock tree step (run T16, commit
3966167). The spare counts held at every stage, from placement to the ECO.
The lanes' clocks were brought to the top's mean by the ECO as before:

::

  lane clock: top mean 4.359 ns, lane insertion 1.516 ns
  lane clock: lane 0 registers from 3.294 to 4.288 ns with 6 stages
  lane clock: lane 3 registers from 3.800 to 4.363 ns with 4 stages

With the lanes' clocks earlier in the flow than after the ECO, the flow's
setup repair ended at -0.763 ns after global routing on a path that only
the flow's constraints time, ``test_mode`` through the reset bypass
(``u_clkctl/_19_``) into ``u_lane2/rst_n``. ``test_mode`` is held by case
analysis in every sign-off mode, so sign-off does not time it, and the
ECO's figures were +0.397 ns and +0.150 ns.

========================================= ==================== ====================
Figure (sign-off, s)                      T15 (release 1.1.1)  T16 (release 1.2)
========================================= ==================== ====================
cells, without spares / with spares       24,042 / --          24,066 / 24,522
cell area, without / with spares          362,891 um2 / --     362,662 / 370,109 um2
setup / hold, func (s)                    +0.599 / +0.136 ns   +0.521 / +0.150 ns
setup / hold, shift (s)                   +0.222 / +0.096 ns   +1.347 / +0.114 ns
setup / hold, capture (s)                 +0.599 / +0.089 ns   +0.521 / +0.080 ns
setup / hold, mbist (s)                   +0.599 / +0.136 ns   +0.521 / +0.150 ns
flat timing at slow, setup / hold         +0.204 / +0.283 ns   +0.521 / +0.307 ns
flat timing at fast, setup / hold         +3.106 / +0.087 ns   +3.316 / +0.103 ns
hold buffers                              3.33%                3.33%
power, functional / shift                 169.91 / 59.08 mW    169.43 / 58.96 mW
IR drop, functional, VDD / VSS (s)        0.576% / 0.447%      0.563% / 0.448%
IR drop, shift, VDD / VSS                 0.312% / 0.266%      0.357% / 0.256%
port-register skew (s)                    0.372 ns             0.397 ns
sign-off                                  SIGNOFF PASS, 30     SIGNOFF PASS, 30
========================================= ==================== ====================

The top's worst setup in func is now the FFT's write data into bank 0
(``u_fft/output_first[11]`` to ``u_fft/wb_din[29]``), +0.521 ns, and its
worst hold ``ring_rx_valid`` into ``u_ring_node/armed`` in capture mode at
fast, +0.080 ns. Both meet the own goals of +0.17 ns and +0.05 ns.

``make spare-check`` on both final databases:

::

  spare area                 4653.9 um2    1.40% of the standard cells without spares
  spare area                 7446.3 um2    2.05% of the standard cells without spares
  largest centroid         6.57 um  grid point 0 5, limit 20 um
  spare_check: PASS (uic_lane, uic_top)

In the lane every standard cell lies within 213 to 222 um of a spare of
each kind. In the top the farthest cells are the port buffers at the west
edge (``input435``, 2,427 um from a ``nor``), because the plan puts no spares
in the plain channels. ``make spare-check-bad`` removed cluster ``spare_1_0``
from a copy of the lane and left ``spare_0_0_mux0/S`` open in another:

::

  uic_lane: grid point 1 0 (384.600, 65.695): cluster spare_1_0 is missing (none of its 19 cells)
  uic_lane: spare_0_0_mux0/S: input open (no net)
  spare-check-bad: PASS (cluster spare_1_0 and input spare_0_0_mux0/S found, each with exit 1)

The spare check of ``make -j3 signoff`` at the candidate gave the spare
share against the cells with spares (1.38% and 2.02%). The share is now
given against the design without spares, as the README counts size, and
``make spare-check`` was run again on the same databases at commit
c6d384f.

6. Release runs
===============

``make -j3 signoff SIGNOFF_ARGS=--record`` from an empty build folder at
commit 3966167 (18:51 to 21:17 UTC, 146 minutes) built both levels and
passed at every part:

::

  SIGNOFF PASS uic_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS uic_top: 30 passed; not applicable: frozen, rebuilt, faults, record
  make signoff, lane: exit code 0
  make signoff, top: exit code 0
  make signoff, own: exit code 0

The recorded figures were committed (c6d384f). At that commit ``signoff run
--release`` ran on the lane and, once it had ended, on the top, and ``make
handoff-checks`` wrote the hand-off from the final databases with a clean
tree and checked it:

::

  SIGNOFF PASS uic_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS uic_top: 31 passed; not applicable: frozen, rebuilt, faults

The mutants and their survivors are those of release 1.1.1: lane 28 of 30
and 17 of 20, top 26 of 30 and 19 of 20. ``make abstract-compare`` against
release 1.1.1's ``uic_top.lef`` found the outline, 266 pins and the 20 tap
shapes equal, and ``make lane-pin-compare`` found the hand-off's lane LEF
equal to release 1.1.1's. Both bad cases named their edited pins.

Not run for this release: ``make lane-view-check-bad`` and the bad cases of
the older checks, which were seen to fail on earlier final databases and
are unchanged. The drop maps and the placed and routed pictures in
``runs/img/`` were drawn from the final databases L8 and T16.
