.. ============================================================================
.. R13_release_1_1.rst : power and area recovery in synthesis
.. ============================================================================

==========================================
R13 Release 1.1: power and area recovery
==========================================

Release 1.0 mapped every multiplier as an array of gate-level adders and gave
every adder a Kogge-Stone carry network, the flow's stock setting. Release 1.1
maps the multipliers with radix-4 Booth partial products and chooses the
carry network per level. The RTL is unchanged from commit 11da9a2 and the
testbench is the locked one.

1. Trial synthesis
==================

The hierarchical synthesis runs ``alumacc`` in its first coarse pass, which
turns every product into a multiply-accumulate cell that ``booth`` no longer
reads (design review A1). The Booth mapping therefore runs in the flow's
canonicalize step (``flow/synth_booth.tcl``), after the same width reduction
that the coarse pass does, and stops the synthesis when the count differs
from the plan:

::

  booth: 8 in uic_predictor$uic_lane.u_predictor
  booth: 8 in uic_notch$uic_lane.g_notch[0].u_notch
  booth: 16 multipliers mapped, 0 left
  booth: 2 in uic_fft$uic_top.u_fft
  booth: 2 multipliers mapped, 0 left

With ``SYNTH_BOOTH_COUNT=17`` the lane's synthesis stops
(``make booth-count-bad``):

::

  ERROR: TCL interpreter returned an error: booth: 16 multipliers mapped, 17 expected

The carry network is the flow's ``SYNTH_OPERATIONS_ARGS``: ``-booth`` alone
leaves the stock Brent-Kung map of Yosys, and the Kogge-Stone map is added
as an extra map. The table gives the synthesized cells and standard-cell
area (um2) per unit of the lane, release 1.0 (run L2) against the trial with
Booth and Brent-Kung. The notch channel includes its four sine tables.

============================== ======== ========= ======== ========= ========
Unit                           1.0      1.0 area  1.1      1.1 area  Area
============================== ======== ========= ======== ========= ========
input and DC removal           892      10,854    815      10,627    -2.1%
notch channel                  11,125   128,441   9,366    113,523   -11.6%
predictor                      15,095   181,659   10,812   147,333   -18.9%
capture writer                 128      1,992     128      1,992     0.0%
output                         81       1,660     81       1,660     0.0%
control                        349      7,198     349      7,198     0.0%
SRAM wrapper logic             93       2,631     93       2,631     0.0%
lane level                     291      4,567     264      4,382     -4.1%
total                          28,054   339,002   21,908   289,345   -14.6%
============================== ======== ========= ======== ========= ========

The table below gives the same for the top, with both carry networks.

============================== ======== ========= ======== ========= ======== =========
Unit                           1.0      1.0 area  Booth,   area      Booth,   area
                                                  KS                 BK
============================== ======== ========= ======== ========= ======== =========
FFT                            9,787    123,566   9,529    120,190   8,056    109,317
squarer and power averaging    5,114    61,962    4,986    60,325    4,731    58,090
assignment                     649      8,917     638      8,837     619      8,767
trim                           2,006    26,097    1,948    25,568    1,823    24,621
MBIST                          708      9,164     746      9,400     755      9,458
ring                           815      13,916    843      13,938    829      13,913
register file                  1,153    16,437    1,158    16,559    1,158    16,559
TAP                            320      5,541     311      5,412     311      5,412
clock control                  53       1,041     53       1,041     53       1,041
SRAM wrappers, top level       210      8,215     210      8,215     210      8,215
total                          20,815   274,856   20,422   269,485   18,545   255,391
============================== ======== ========= ======== ========= ======== =========

2. Gate at placement
====================

Both levels were placed on their new floorplans (section 4) and timed at the
slow corner in every mode with ``flow/report_modes.tcl``, scan flops, clock
gates, 5% derates and 0.3 ns setup uncertainty in. The worst paths by group
come from ``flow/report_paths.tcl`` in mode func.

================================ ============= =================== ===================
Figure                           Gate          uic_lane            uic_top
================================ ============= =================== ===================
standard-cell area, placed       lane -10%     361,331 to 309,656  318,057 to 311,973
                                               um2 (-14.3%)        um2 (-1.9%)
cells, placed                                  29,030 to 22,983    22,471 to 21,972
TNS, slow, every mode            0             0.000               0.000
WNS, slow, every mode            top +0.17 ns  +0.107 ns           +0.659 ns
================================ ============= =================== ===================

The gate passed, and both levels went on to routing.

Worst paths of the lane (Brent-Kung), mode func:

::

  worst  1  slack   0.107  u_predictor/line1[18]$_DFF_PN0_/Q -> u_predictor/product0[106]$_DFF_PN0_/D
  group loop-product           slack   1.502  err0[12]$_DFF_PN0_/Q -> g_notch[0].u_notch/grad_re0[20]$_DFF_PN0_/D
  group loop-scaled-sum        slack   3.432  g_notch[0].u_notch/grad_im0[0]$_DFF_PN0_/Q -> g_notch[0].u_notch/scaled_im[13]$_DFF_PN0_/D
  group loop-weight            slack   2.891  g_notch[0].u_notch/scaled_im[1]$_DFF_PN0_/Q -> g_notch[0].u_notch/weight_im[10]$_DFFE_PN0P_/D
  group notch-estimate         slack   1.247  g_notch[0].u_notch/cos0[31]$_DFF_PN0_/Q -> g_notch[0].u_notch/est_re0[21]$_DFF_PN0_/D
  group predictor-product      slack   0.107  u_predictor/line1[18]$_DFF_PN0_/Q -> u_predictor/product0[106]$_DFF_PN0_/D
  group predictor-weight       slack   2.544  u_predictor/weight[61]$_DFFE_PN0P_/Q -> u_predictor/weight[64]$_DFFE_PN0P_/D

The error-to-weight loop (error to products, scaled sum, accumulate) keeps
1.5 ns or more at every stage. The lane's worst path is the predictor's
14 x 13 product, which closes with Brent-Kung, so the lane takes it.

The top was first placed with Brent-Kung, on the first outline of the new
lane (2,181.6 um). Its worst path was the butterfly's multiplicand sum, the
subtraction of the fetched source from the first operand ahead of the
multiplier:

::

  worst  1  slack   0.105  u_fft/fetch[10]$_DFF_PN0_/Q -> u_fft/multiplicand_a[16]$_DFFE_PN0P_/D
  worst  2  slack   0.131  u_fft/twiddle_c[7]$_DFFE_PN0P_/Q -> u_fft/product_a[32]$_DFF_PN0_/D

That is below the 0.17 ns by which sign-off read the FFT's data lower than
the flow in run T8, so the top keeps Kogge-Stone. With it the same path had
1.338 ns on that outline, and on the final outline:

::

  worst  1  slack   0.659  u_fft/output_first[12]$_DFF_PN0_/Q -> u_fft/wb_din[29]$_DFFE_PN0P_/D
  group butterfly-multiplicand slack   1.798  u_fft/fetch[10]$_DFF_PN0_/Q -> u_fft/multiplicand_b[14]$_DFFE_PN0P_/D
  group butterfly-product      slack   1.120  u_fft/twiddle_s[11]$_DFFE_PN0P_/Q -> u_fft/product_b[30]$_DFF_PN0_/D
  group butterfly-sum          slack   3.885  u_fft/product_b[3]$_DFF_PN0_/Q -> u_fft/rotated_im[18]$_DFFE_PN0P_/D
  group fft-bank-input         slack   6.410  u_mbist/mem_bist_data[0]$_DFF_PN0_/Q -> u_work_bank1/u_macro/A_BIST_DIN[1]
  group twiddle-read           slack   3.721  u_twiddle/u_macro/A_DOUT[18] -> u_twiddle/rdata[18]$_DFF_PN0_/D

``NOTCH_CHANNELS`` stays 1. At 21,908 synthesized cells a lane, a second
channel of 9,366 cells would give about 31,300 synthesized and 32,300
placed, further from the 18,000 estimate than one channel.

3. Floorplan
============

The die stays 3,176.4 x 2,347.38 um with its ten taps a rail, and the lane
keeps its height of 536.76 um. Its width is set by ``flow/lane_floorplan.py``
for 52% utilization of the recovered area, at the width nearest that target
whose east edge clears the top's trunks. The growth from synthesis to the
routed lane was first taken as 21% of the synthesized area, as in release
1.0, which gave 2,181.6 um (run L7a). Scan, the tree and repair add about
the same area to a lane with the same registers, so the growth was then
taken as release 1.0's 64,988 um2, 24.4% of the new synthesis, which gives
2,215.2 um (run L7b) and an estimate of 51.99%. The top region grows from
284 um to 485 um between the lanes' channel and the SRAM column.

Both generators now refuse a width at which a trunk with its 5 um clearance
lies neither wholly in a lane slot nor wholly east of the 40 um channel
beside the lanes (``make floorplan-trunk-bad``):

::

  trunk at x = 2064.66 um meets a lane 2015.2 um wide or its channel (east edge 2064.8 um, 51.47%)
  trunk at x = 2382.3 um meets a lane 2305.92 um wide or its channel (east edge 2355.52 um, 52.00%)
  trunk at x = 2064.66 um (2044.66 to 2084.66 um with clearance) meets a lane from 49.6 to 2064.8 um outside its slots, or its channel
  trunk at x = 2382.3 um (2362.3 to 2402.3 um with clearance) meets a lane from 49.6 to 2355.52 um outside its slots, or its channel
  floorplan-trunk-bad: PASS, both generators refuse both widths

Before routing the new floorplan and grid were read against the requirements
and the specification by a reviewer who took no part in the change (design
review, findings B1 to B4). The channel straps, the growth and the north
pins were changed for them, and the test above was made to require the
generator's own message. The north pins now keep release 1.0.1's positions,
and the abstract of the new floorplan equals release 1.0.1's in outline,
pins and taps:

::

  make abstract-compare ABSTRACT_REFERENCE=<release 1.0.1 uic_top.lef> ABSTRACT_CHECKED=build/handoff-abstract-dev/uic_top.lef
  reference  uic_top.lef: 3176.4 x 2347.38 um, 266 pins
  abstract   build/handoff-abstract-dev/uic_top.lef: 3176.4 x 2347.38 um, 266 pins, 20 supply shapes on 2 nets
  abstract-compare: PASS, outline and 266 pins with every shape equal

The reference is the ``uic_top.lef`` of ``make handoff`` at commit 0d917c8,
whose SHA-256 (3e64c637...) is the one in that hand-off's manifest.

The read-register step of placement now finds the SRAM edge nearest each
output pin, as the ECO's step does, and the placed top shows every read
register in front of its pin before the ECO:

::

  SRAM read registers moved beside their pins: 160
  read registers: 160, 0 more than 80 um from their pin, farthest 39.15 um

4. First rebuild (run L7c)
==========================

The first ``make -j3 signoff`` from an empty build folder at commit 19c1b2a
routed the lane without a DRC marker, and its ECO closed hold (-0.302 to
+0.101 ns) with 79 buffers. Sign-off of the lane then failed on three items,
and the top stopped in its grid script:

::

  FAIL  antenna  fail nets: 3 nets break an antenna rule: u_sram/net2722 on Metal3 at u_sram/wire1520/A
                 (ratio 265.71, at most 200.00), u_sram/net2726 ... (ratio 280.89), u_sram/net2734 ... (ratio 203.73)
  FAIL  rtl      fail registers: 129 of 1649 registers' next states differ from the RTL: u_capture.cap_grant, ...
  Error: pdn.tcl, 6 trunk at 794.100 keeps -239.0 um beside a lane wire at 422.48

The causes and fixes, all in commit 5dcbd0a:

* Antennas. The ECO reroutes the nets of the buffers that it adds, and one
  round of diodes left three of them over the ratio. The lane's ECO now takes
  up to three rounds, as the top's does. The second round inserted four
  diodes and left no violation.
* RTL comparison. The Booth multipliers leave a 211 kB proof for ABC, which
  the command stopped at its default time-out, so the registers that
  synthesis had merged with their duplicates (sign bits of the predictor's
  delay line, the capture block bit) were left without a partner and their
  fan-out differed. ABC alone took 4 minutes 57 seconds on that proof. With
  ``patience = 4`` in the lane's configuration the check passed in 452 s,
  with 296 of 5,350 compare points, the multiplier products, resting on
  random cycles as the command allows for a restructured multiplier.
* Lane slots. The lane's router left two short TopMetal1 wires inside slots
  (``dc_shift[2]`` at x = 735.62 um and ``net2564`` at 1,045.7 um, lane
  coordinates), as it left two in run L6f. The abstract merged the first
  with the lane's own obstruction east of the slot, which closed 30 um of
  the slot. The abstract now keeps the merged obstructions only outside the
  slots and the exact shapes inside them, and the trunks narrow beside the
  two wires as before:

::

  lane abstract: TopMetal1 obstructions, 75 outside the slots and 2 inside them
  trunks: 10 of 30.0 um, SRAM grid shapes cleared: 1120, narrowed at lane wires: 8

Every other check of the lane passed in that run, among them setup and hold
in every mode, IR drop, DRC, LVS, equivalence with the synthesized netlist
and the mutants.

5. Second rebuild (runs L7d and T12)
====================================

``make -j3 signoff`` ran again from an empty build folder at commit 5dcbd0a,
from 01:55 to 03:24 UTC. The lane (L7d) passed every check but ``record``,
whose figures were still those of release 1.0.1. The top (T12r) failed
``electrical`` on one pin, besides ``record`` and ``levels``, which follow
from the lane's record:

::

  fail capacitance/func/slow_1p08V_125C: 1 pins over; worst input442/X 302.8 fF (at most 300)

``input442`` is the ``sg13g2_buf_1`` at the die pin of ``adc_data_0[8]``,
which drives 1,136 um of the west channel to lane 0's pin. The net has
258 fF of wire at the flow's nominal RC, and sign-off's maximum RC puts it
over the cell's 300 fF. The ECO's resizer had counted it among the load
violations and left it. The same run on the development build (T12a) gave
the same figure. The top's ECO now gives every ``sg13g2_buf_1`` on an input
port whose net reaches more than 800 um an ``sg13g2_buf_2`` (600 fF), which
took 26 buffers (commit c7cfb77):

::

  port buffers: 26 on nets over 800 um take sg13g2_buf_2
  read registers: 0 moved back in front of their SRAM pins

The ECO and what follows it were then run again in the same build folder
with ``make``, since nothing ahead of the top's ECO had changed: the top's
ECO (run T12), ``signoff run --record`` on both levels, the own checks and
the release runs. The second line above shows that the ECO no longer moves
a read register.

6. Final figures and release runs
=================================

The own checks passed on L7d and T12 (``make -j3 -k flat-timing
physical-checks ir-shift scansim xcheck mbist-netlist handoff-checks``, exit
code 0):

::

  flat-timing: PASS, 8 sessions met timing (383 s)      setup +0.651 ns, hold +0.056 ns worst
  physical_checks: PASS (utilization, channels, hold)   lane 52.13%, hold buffers 0.90% and 2.13%
  scansim: PASS lengths 1079 1085 1086 1085 1085 1086 1085 1087   35,032 bits flushed, 0 wrong
  ir-shift: PASS                                        lane 0.125% / 0.088%, top 0.300% / 0.203%
  mbist-netlist: PASS, all nine memories
  pin-order: PASS, 220 west pins in the specification's order
  abstract-check: PASS, outline, 264 signal pins and 20 tap shapes equal to build/uic_top/eco/results/6_final.odb
  model-check: PASS, 54 groups within 20 ps (62 s)
  model-check: PASS, 9 groups within 20 ps (20 s)        the func model at typical
  abstract-compare: PASS, outline and 266 pins with every shape equal   against release 1.0.1's abstract

The before-and-after table of both releases is in the README. In short, a
lane lost 13.3% of its standard-cell area (384,023 to 332,977 um2) and 6,030
cells, and the top 2.0% and 641 cells. Power fell by 1.2% (lane) and 1.1%
(top with lanes) in the functional workload and by about 3% in shift,
because the clock tree, the registers and the SRAMs take most of it. The
lane's setup margin fell from +0.713 to +0.639 ns with Brent-Kung, and the
top's hold margin from +0.062 to +0.022 ns.

The sign-off runs of release 1.1 are listed below.

::

  uic_lane --record  (c7cfb77): SIGNOFF PASS uic_lane: 29 passed
  uic_lane --release (af2c959): SIGNOFF PASS uic_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
  uic_top  --record  (c7cfb77): SIGNOFF FAIL uic_top: 29 passed; failed: lvs
      error inside/uic_lane: nothing shows that this macro is clean
  uic_top  --release (3eba8da): SIGNOFF FAIL uic_top: 30 passed; failed: record
  uic_top  --release (67b402f): SIGNOFF PASS uic_top: 31 passed; not applicable: frozen, rebuilt, faults

The top's record run started while the lane's record run was writing the
lane's sign-off folder, and its LVS item read the lane's verdict from that
folder before it existed. Every other check passed, and the figures it
recorded are those of the top's release runs. The first release run of the
top started before those figures were committed, so only its ``record``
check failed. The second ran on the recorded figures.

7. What stays open
==================

* The shift-mode models of the top are up to 0.320 ns pessimistic in the
  ring and scan groups (``signoff/pending``, ``model-check``).
* The hand-off SPEF and the models rest on nominal RC only.
* The RTL comparison proves the Booth multipliers' products only by the
  sign-off command's random runs (296 points of the lane, 89 of the top).
* Power fell by about 1% only. Area, not power, is what the arithmetic
  held.
* The top's hold margin is +0.022 ns at sign-off, against +0.062 ns in
  release 1.0.1, and the flat hold margin +0.056 ns.
* The placed pictures in ``runs/img/`` are of release 1.0's runs. The routed
  pictures and the drop maps are of L7d and T12.
