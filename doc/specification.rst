.. ============================================================================
.. specification.rst : design specification with floorplan and clocking
.. ============================================================================

==================================
Pimpernel-UIC design specification
==================================

Pimpernel-UIC is the upstream ingress canceller of a remote-PHY node
receiver. It sits between the ADC front end and the channel bank. Four ports
each take real 12-bit samples at 204.8 MS/s, two per core clock, and return
them five clocks later with narrowband ingress removed. A time-shared spectrum
detector finds the ingress tones of each port and assigns them to adaptive
notch channels, and a four-tap predictor removes what the notches leave. The
block is built in IHP SG13G2 at 102.4 MHz and signed off at slow (1.08 V,
125 C) and fast (1.32 V, -40 C). Ports, registers and arithmetic are
specified in the Pimpernel-UIC interface specification.

1. Levels and units
===================

The design has two levels. The lane is hardened once and placed four times.

============ =================== ========= ================ ===========================
Level        Kind                Instances Memories         Cells (estimate)
============ =================== ========= ================ ===========================
``uic_lane`` hardened partition  4         1 two-port       18,000 each as placed
``uic_top``  top level           1         5 single-port    16,000 of its own
============ =================== ========= ================ ===========================

The number of notch channels per port, ``NOTCH_CHANNELS`` in the package
``uic_pkg``, sets the lane's size. A hardened block takes no parameter
override, so the constant is fixed for the whole build. It is set from the
first synthesis and placement so that a placed lane comes nearest 18,000
cells (section 9).

Both levels map every multiplier with radix-4 Booth partial products: eight
in the lane's notch channel (13 x 10 bits), eight in its predictor (14 x 13
bits) and two in the butterfly (17 x 17 bits). The carry networks are
Brent-Kung in the lane and Kogge-Stone in the top, whose butterfly sums ahead
of the multipliers were 65 ps short of the margin with Brent-Kung at
placement (record R13).

The lane contains the following units.

====================== ============================================================
Module                 Function
====================== ============================================================
``uic_lane_input``     port register, DC removal by a leaky mean
``uic_notch``          one notch channel: NCO, sine table, complex weight, LMS
``uic_sine_table``     quarter-wave sine table of the NCO (generated)
``uic_predictor``      four-tap sign-data LMS predictor with a 33-sample delay
``uic_capture``        capture writer, two blocks of 512 pairs with lock
``uic_sram_2p1024x32`` capture SRAM wrapper, BIST pattern, read-data register
``uic_lane_ctrl``      double-buffered settings from the top
``uic_lane_output``    saturation to 12 bits, output register
====================== ============================================================

The top contains the following units beside the four lanes.

====================== ============================================================
Module                 Function
====================== ============================================================
``uic_fft``            1,024-point real FFT as a 512-point complex FFT, real split
``uic_power``          bin power, leaky average, peak tracking
``uic_assign``         notch assignment, lane settings writes
``uic_trim``           decision-error power and step trim per port
``uic_ring_node``      register ring protocol and core handshake
``uic_regs``           control and status registers, memory windows
``uic_tap``            IEEE 1149.1 controller, IDCODE, BYPASS, BIST access
``uic_mbist``          March C- on all nine SRAMs
``uic_clkctl``         shift phase counter, root clock gates, reset synchronizers
====================== ============================================================

2. Lane pipeline
================

A lane is a straight pipeline at the core clock, registered at every stage
boundary. The top adds no register between its pins and a lane, so the
pin-to-pin latency is the lane's own 5 clocks, against the 9 that the channel
bank allows.

====== ========================================================================
Stage  Operation
====== ========================================================================
1      input register
2      DC removal; the capture writer takes this pair
3      notch subtraction, with estimates computed one clock ahead
4      predictor subtraction, from errors 33 to 36 samples old
5      saturation and output register
====== ========================================================================

The notch update loop is the critical path of every lane. It is registered
after each multiply and never holds a multiply and an accumulate in one
register stage: error, products, scaled sum, weight. The error of one clock
therefore reaches the weight three clocks later, against the allowed five.

3. Spectrum detector
====================

The detector serves the ports in the order 0, 1, 2, 3. The cycle budget of
one refresh is given below.

========================================================= ========
Step                                                      Clocks
========================================================= ========
load 512 words from the lane's capture SRAM, bit-reversed 512
nine radix-2 stages of 256 butterflies, 2 clocks each     4,608
pipeline drain at each stage turn                         about 80
real split, power average and peak tracking               512
notch assignment and lane settings writes                 about 16
total per port                                            about 5,730
limit                                                     6,000
========================================================= ========

Each working bank sees at most one access per clock: the source bank is read
once per clock and the destination bank written once per clock. The split
reads only the last destination bank. Each power bank does one read and one
write every two clocks, because split butterfly k produces bins k and 512-k,
which lie in different banks.

4. Memories
===========

All nine SRAMs are IHP macros with BIST ports, each behind a wrapper. The
read data of every macro is registered by a flop beside its output pins, with
no logic in front of it except the lane's 2:1 select between ports A and B,
because the slow-corner access time (7.4 ns for 1,024 words) leaves under
1.6 ns of the period. ``A_DLY`` and ``B_DLY`` are tied to 1.

=================== =================================== ===== ===== ==================================
Memory              Macro                               Count Level Use
=================== =================================== ===== ===== ==================================
capture             RM_IHPSG13_2P_1024x32_c2_bm_bist    4     lane  port A capture writer, port B top
working banks       RM_IHPSG13_1P_512x32_c2_bm_bist     2     top   FFT ping-pong
twiddle table       RM_IHPSG13_1P_256x32_c2_bm_bist     1     top   W1024^k, k = 0 to 255
power banks         RM_IHPSG13_1P_1024x32_c2_bm_bist    2     top   averaged bin power
=================== =================================== ===== ===== ==================================

5. Clocks, resets and modes
===========================

5.1 Clocks
----------

The clocks are named alike in every mode's constraints.

========================================= ============================== =========== =======================
Clock                                     Source                         Period (ns) Relation
========================================= ============================== =========== =======================
``core_clk``                              port ``clk``, west edge        9.765625    master
``shift_clk0`` to ``shift_clk3``          lane root clock gates          39.0625     generated, shift only
``shift_clk_top0`` to ``shift_clk_top3``  top group root clock gates     39.0625     generated, shift only
``ring_clk``                              port ``ring_clk``, north edge  40          asynchronous
``tck``                                   port ``tck``, north edge       80          asynchronous
========================================= ============================== =========== =======================

A lane has one clock port ``clk``. It carries ``core_clk`` in the modes func,
capture and mbist, and ``shift_clk`` (39.0625 ns, high for 4.8828 ns) in
shift mode.

5.2 Staggered shift
-------------------

Scan shift runs at 25.6 MHz from the core clock. A two-bit phase counter in
``uic_clkctl`` enables the root clock gate of lane k on core edge k of every
four, so no two lanes shift on the same core edge and each edge carries one
lane and a quarter of the top. Each gated clock is a generated clock with
``-edges {2k+1 2k+2 2k+9}``. The counter is reset by ``rst_n`` and held at 0
while ``scan_en`` is 0, so that shifting after a capture always resumes at
phase 0. The phase counter and the TAP are the only registers outside the
scan chains.

Chain j runs from ``scan_in[j]`` through lane 3, top group 3, lane 2, top
group 2, lane 1, top group 1, lane 0 and top group 0 to ``scan_out[j]``.
Every crossing is either on the same core edge or into a partition that
shifted one core period earlier, in which case the receiver samples before
the sender changes. The same-edge crossings between a lane and the top are the
fast-corner hold risk, because the two clock trees are built separately.

5.3 Modes
---------

The timing modes are listed below.

========= ============= =========== ============================ ===================
Mode      ``test_mode`` ``scan_en`` Clocks timed                 Purpose
========= ============= =========== ============================ ===================
func      0             0           core, ring, tck              operation
shift     1             1           core, eight shift clocks,    scan load and unload
                                    tck
capture   1             0           core, tck                    at-speed capture
mbist     0             0           core, ring, tck              SRAMs on BIST ports
========= ============= =========== ============================ ===================

In the test modes the ring-domain registers are clocked from top group 2
through a clock multiplexer that ``test_mode`` selects, and the ring ports are
timed against that clock. The functional clock gates have their test enable
tied to ``scan_en``.

5.4 Resets
----------

``rst_n`` is asserted asynchronously and released through a synchronizer in
the top, then passed to each lane through one register beside its port.
``ring_rst_n`` resets the ring node alone and ``trst_n`` the TAP alone. Every
reset synchronizer is bypassed under ``test_mode``. The effect of each reset
is given in the interface specification, section 11.

5.5 Clock balance between the levels
------------------------------------

The port budgets count from the mean clock arrival at the top's registers,
and a lane's sample ports are registered inside the lane. A lane's registers
must therefore be clocked at that mean, so that its sample outputs hold past
it and its inputs are taken with the same margin as the top's own.

A lane's registers are clocked at the arrival at its ``clk`` pin plus the
lane's own mean insertion. The lane's Liberty view folds its tree into its
arcs, so the insertion is measured on the routed lane at the slow corner
with maximum RC (1.516 ns for run L8) and added by the top's ECO. The top's
registers sit behind the delay chain that the tree builder puts ahead of
them, at about 4.36 ns at the slow corner, while the lane gates hang ahead
of that chain.
The ECO puts delay cells in front of each lane's root gate until the lane's
registers lie within 0.1 ns of the top's mean. It can only add delay, so a
lane whose registers already lie later keeps its clock. The chain sits ahead
of the gate, so ``scan_clk_out`` follows lane 3's clock.

The following table gives the result for the final top database.

========= ====================== ====================== ============
Lane      Registers before (ns)  Registers after (ns)   Stages
========= ====================== ====================== ============
0         3.276                  4.198                  6
1         3.695                  4.111                  3
2         3.253                  4.178                  6
3         4.544                  4.544                  0
========= ====================== ====================== ============

The figures are from the ECO's own timing at the slow corner with maximum
RC, with the top's mean at 4.190 ns (run T18). Lane 3's gate stands at the
north edge in T18, and its repeaters to the lane put the lane's registers
0.35 ns after the mean. Sign-off times that offset (record R17).

6. Floorplan
============

The samples enter and leave on the west edge, and a lane's only other
traffic is with the top's detector. The four lanes are therefore stacked
north to south along the west edge, lane 0 at the north, with the top's logic
and its five SRAMs east of them. A short, wide die keeps the north and south
supply taps close to every cell.

Each lane has its sample ports on its west edge in bit order and every other
port, the clock included, on its east edge, so the top's clock tree stays in
the top region. The lane's SRAM lies at its east end beside the top region.
The die pins interleave the four ports bit by bit, so each lane's buses run
along the whole west edge in the 40 um west channel, which carries about 100
vertical wires at its middle. This channel is the top's main congestion risk.

The figures of the floorplan are given in section 9 with the run that made
them.

6.1 Spare cells
---------------

Both levels carry spare cell clusters, so that a functional change after
tapeout can be made in metal alone. A cluster holds the cells below, chosen
for the changes that a block like this one meets late: an inverted or gated
control, a changed reset value (a flop between two inverters), a new status
bit, a decode term and a select. The areas are the kit's Liberty areas.

====================== ===== ========== ===============================================
Cell                   Count Area (um2) Use
====================== ===== ========== ===============================================
``sg13g2_sdfrbpq_1``   2     63.50      a register bit that can join a scan chain
``sg13g2_mux2_2``      2     19.96      a select
``sg13g2_nand2_2``     2     10.89      gating and decode
``sg13g2_nor2_2``      2     10.89      gating and decode
``sg13g2_a22oi_1``     1     10.85      a decode term
``sg13g2_o21ai_1``     1     9.07       a decode term
``sg13g2_xor2_1``      1     14.52      a polarity or compare
``sg13g2_inv_2``       2     7.26       polarity
``sg13g2_buf_4``       1     14.52      a long new net
``sg13g2_tiehi``       1     7.26       the flops' resets, the NAND and inverter inputs
``sg13g2_tielo``       4     7.26       every other input
====================== ===== ========== ===============================================

A cluster is 14 spare cells with 36 inputs and 5 tie cells, 19 cells and
310.26 um2. Every spare input is tied to a tie cell of its own cluster, and
no tie cell drives more than 8 inputs, the kit's fanout limit: the tiehi
takes the two resets and six other inputs, and each tielo seven inputs. No
spare output is loaded. Each flop has its reset inactive and its clock, data,
scan data and scan enable tied low. The combinational spares, the tie cells
and the tie nets are dont_touch, so that no repair resizes or buffers them.
The flops are left free, since a dont_touch flop stops the tree builder.
An instance is named ``spare_<column>_<row>_<kind><n>`` by its grid point
and kind (flop, mux, nand, nor, aoi, oai, xor, inv, buf, tiehi, tielo).

The clusters lie on a square grid of 250 um pitch over each level's
standard-cell region: the lane's core outside its SRAM's 20 um halo, and
the top's core east of the 40 um channel beside the lanes, outside the SRAMs'
10 um halos. A grid point must leave 15 um to every halo and core edge. The
first column lies half a pitch inside the region's west edge. In the lane the
strip below the SRAM is 116 um tall, less than a pitch, so the first row runs
along its middle (y = 65.7 um) and the strip gets spares too. In the top the
first row lies half a pitch above the core's south edge.

===== ========================= ======== ============ ================
Level Grid                      Clusters Spare area   Share of cells
===== ========================= ======== ============ ================
lane  9 columns x 2 rows, less  15       4,653.9 um2  1.40%
      3 points in the halo
top   3 columns x 9 rows, less  24       7,446.3 um2  2.05%
      3 points in the halos
===== ========================= ======== ============ ================

The share is of the level's standard-cell area without the spares. Every size
figure is given with and without the spares, and the lane's utilization,
which the outline is held to, counts them. The clusters are created after
global placement and after its scan stitch, so no spare flop is on a chain,
and are legalized with the rest. The integration notes give how a metal-only
change reaches them.

6.2 ECO 1 (release 1.2.1)
-------------------------

Release 1.2.1 adds ``CTRL[2]`` ``trim_hold`` and changes the TAP's IDCODE to
0x20554943 in metal alone, on release 1.2's final top database. The lane is
not changed. The RTL, testbench and model of release 1.2 stay as they are,
and the change to them is a set of patches in ``eco/eco1/`` that ``make``
applies to a copy under ``build/eco1/src``. The copy is synthesized by the
frozen synthesis script in a build folder of its own, and its netlist is the
reference of the change's equivalence check.

The change is mapped onto seven spare cells of three clusters near the
logic that each part touches. The table gives each used spare and its new
function, as ``eco/eco1/eco1.tcl`` chose them on run T17.

==================== ===================== ================================================
Spare                Cell                  Function
==================== ===================== ================================================
``spare_0_6_flop1``  ``sg13g2_sdfrbpq_1``  the ``trim_hold`` register, on chain 2
``spare_0_6_mux1``   ``sg13g2_mux2_2``     its next state: hold, or ``reg_wdata[2]`` while
                                           the CTRL write strobe is low
``spare_0_6_nor1``   ``sg13g2_nor2_2``     a copy of the CTRL address decode for the read
                                           select, since the decode already drives 8 loads
``spare_0_6_mux0``   ``sg13g2_mux2_2``     ``reg_rdata[2]``'s read value, ``trim_hold`` at
                                           the CTRL address
``spare_0_4_mux1``   ``sg13g2_mux2_2``     ``square_valid`` into the trim's sums and word
                                           counts, 0 while ``trim_hold`` is 1 (A1 stays on
                                           its tie low)
``spare_1_6_mux1``   ``sg13g2_mux2_2``     IDCODE bit 28, 0 under Capture-DR (A1 stays on
                                           its tie low)
``spare_1_6_xor0``   ``sg13g2_xor2_1``     IDCODE bit 29, set under Capture-DR, where the
                                           old capture value is 0
==================== ===================== ================================================

Every object is found by name or by its place in a named register's input
cone, and the script stops when the database is not built as expected. The
CTRL decode, the CTRL write strobe and the read value of bit 2 are taken
from the cones of ``pred_cfg[4]`` (``CTRL[1]``) and of ``reg_rdata[1]`` and
``reg_rdata[2]``. The IDCODE capture term is the AOI input that enters every
set bit of the code. Each added connection goes to the leaf of its net's
buffer tree nearest the spare that has fewer than 8 loads, so every net
stays within the kit's fanout limit.

The register's clock is ``clknet_leaf_2_group_clk[2]_regs``, a leaf of five
sinks among ``u_regs``'s settings registers, reached from group 2's root
gate through clock buffers alone and never through the ring clock
multiplexer, so ``trim_hold`` runs on ``core_clk`` in every functional mode.
The register is spliced into chain 2 between ``trim_hi[2]`` and
``trim_lo[2]`` of ``u_regs``, two top group 2 flops on the same leaf inside
the segment, so it is neither the first nor the last flop of a segment. The
splice is recorded in ``eco1_splice.tsv``, which the scan shift simulation
reads.

Only the nets whose pins changed are routed, 27 of them, in a session read
from the DEF in which every other net is special wiring. The router may
find a held net covering a pin that it must reach. That net is then routed
again as well, which was the case for ``scan_chain_1_in`` at the output of
``spare_0_4_mux1``. The router's checker then runs around the routed nets on
the real wiring, and a held net in any marker joins the next round. No cell
is added, removed, moved or resized, and the fill stays.

6.3 ECO 2 (release 1.2.2)
-------------------------

Release 1.2.2 mends two faults of the top's RTL. The refresh count restarts
until the first block load after ``det_enable`` rises has its grant, so
``REFRESH_MAX`` counts the first refresh from the start of its block load and
no wait for a block. Every register that another clock domain or one of the
top's SRAMs samples is no longer cleared by its own side's reset, since a
reset edge inside the sampler's setup and hold window could corrupt a ring
access or a memory word. The table gives the registers.

======================================= ========== =========================
Registers                               Domain     Sampled by
======================================= ========== =========================
``u_ring_node`` ``req_write``,          ring       the core's copy into
``req_addr``, ``req_data``                         ``reg_we``, ``reg_addr``,
                                                   ``reg_wdata``
``u_ring_node`` ``core_rdata``,         core       the ring node's response
``core_err``
``u_mbist`` ``bist_fail``               core       the TAP's ``MBIST_STAT``
``u_fft`` ``tw_wen``, ``tw_ren``,       core       the twiddle table
``tw_addr``, ``tw_din``
``u_fft`` ``wb_wen``, ``wb_ren``,       core       the FFT working banks
``wb_addr``, ``wb_din``
``u_power`` ``pb_wen``, ``pb_ren``,     core       the power banks
``pb_addr``, ``pb_din``
======================================= ========== =========================

The SRAMs' enables keep their asynchronous clear. A reset that meets an
SRAM's clock edge then leaves address, data and write enable steady, so the
access is made whole or not at all. ``STATUS[3]`` reads the fail flags only
while BIST done is set, since a core reset no longer clears them. The
waivers of these crossings in the sign-off configuration state that no reset
clears the registers, and ``eco/eco2/reset_crossing.py`` holds the RTL to
that rule.

The change is not made in metal. Every flop of the kit has a reset pin, so a
register without a reset takes that pin from a constant, and each of the 307
register bits above would move its reset pin from the reset tree to a spare
gate whose output is held at 1. A cluster has four such gates (two NORs, the
AOI and the OAI, whose inputs are tied low) of eight loads each, so the
change would take ten of the top's 24 clusters and route again every leaf of
the reset tree that loses a pin. The first-refresh flag would need a spare
flop spliced into the FFT's scan segment besides. The top is therefore laid out
again from the patched copy by the frozen flow, in a build folder of its own,
inside release 1.2's outline, pins and power masks. The lane is not changed.
The patches are in ``eco/eco2/``, applied after ECO 1's, and ``make`` builds
the copy under ``build/eco2``.

The copy's flow differs from release 1.2's in one step. After the tree is
built, a chain of delay buffers that the tree builder's latency balancing put
ahead of a lane gate is taken out, and the gate's clock input goes back to the
chain's start, since the lanes' clocks are set against the top's mean by the
ECO (section 5.5).

6.4 Pin diodes and the south strip (release 1.2.4)
--------------------------------------------------

The lanes' abstract and the SRAMs' LEFs show the router neither the gates
behind a block's input pins nor the block's own metal, so the flow's antenna
repair passes a long top wire that ends on a lane input, and a lane's wire
that reaches a top gate. A driver's or a diode's diffusion also protects a
gate only from the layers that join it. Release 1.2's top (run T16), laid
out by the same flow as release 1.2.3's, had 26 gates inside the lanes over
the ratio of 200, the worst at 1,273 on Metal3, all within 63 um of a
lane's east edge, behind lane inputs reached over the channels (record
R19).

The copy's flow therefore places a diode (``sg13g2_antennanp``) beside every
lane and SRAM input that no tie cell drives and beside every top gate that a
lane output drives, 1,288 diodes in run T19. The diodes are placed after
the global route's repairs, so that the resizer never buffers a net for
their load, and legalized with every other cell held. The ECO takes the diodes off each net of more than
eight loads ahead of its repair and puts every diode back beside its pin
after its last repair, where a single-strength buffer that drives more than
eight loads with its diodes is doubled in strength, since the repair sized
it for the pins alone. Sign-off does not count a diode against the kit's
fanout limit of 8.

The strip south of the lanes carries a VSS and a VDD strap on TopMetal2,
each 10 um wide, which the grid generator lays 2 um apart. The kit's
recommended rule TM2.bR asks for 5 um beside a line wider than 5 um over a
run of more than 50 um, so the VSS strap moves 3 um south with its TopVia2
arrays, which still land on the VSS teeth below
(``flow/uic_top/tm2_spacing.tcl`` in the copy). The straps north of the
lanes are 5 um wide and 3 um apart, which the rule allows. The taps and
every other supply shape stay as in release 1.2.

7. Power grid
=============

Power is one supply, ``VDD`` and ``VSS``. It enters through five taps per rail
on TopMetal2 along the north edge and five along the south edge, spread
evenly and alternating. TopMetal2 is horizontal and carries supply only, so
current flows north to south only on TopMetal1.

A lane's Metal1 rails are tied directly to vertical TopMetal1 stripes, which
are its supply pins. The lane's only Metal5 supply stripes belong to its
SRAM's own grid, where horizontal stripes (2.2 um wide at a 30.24 um pitch)
cross the SRAM's vertical Metal4 supply pins and are tied to the TopMetal1
stripes above. The lane's grid therefore does not meet the requirement that a
partition's grid lie on Metal5 and TopMetal1, and it is listed as a miss in
the open items of the integration notes. The lane's TopMetal1 leaves one slot
free under each tap position. The top runs its own full-height TopMetal1
trunks through these slots from the north taps to the south taps, so the lane
stack does not cut the north-south path.

The top also has Metal1 rails and TopMetal1 stripes in its own region and
TopMetal2 stripes over the whole die. Its SRAMs are turned so that their
Metal4 supply pins run east to west. Over each of them, TopMetal1 stripes
(4 um wide at a 22 um pitch) cross the pins and are joined to them by via
stacks, with no Metal5 stripes. Where a trunk crosses an SRAM, the SRAM
grid's TopMetal1 stripes are left out of the trunk's path, so every trunk
runs unbroken from its north tap to its south tap.

The rows in the channels beside and between the lanes hold clock, reset and
port logic. Each channel is crossed by TopMetal1 teeth, eleven per two tap
pitches, so that every trunk lies on a tooth of its own net. The TopMetal2
pitch is a tenth of the lane pitch, with its pair centred on the channels,
so that every channel has a TopMetal2 stripe of each net above its teeth.

The drop limit is 2% per rail at 1.25 times each workload's power, which is
1.6% at the workload's own power. The top is allowed 0.9% and a lane 0.7%.

7.1 Trunk sizing
----------------

The trunks are sized from the current of each workload. The table gives the
power of the last sign-off run (T9e with L6f) and the current at 1.2 V. Each
rail has ten taps, five at each edge.

================================ ============ ============
Figure                           Functional   Shift
================================ ============ ============
power, lanes included            171.15 mW    101.6 mW
current per rail                 142.6 mA     84.7 mA
current per tap, mean            14.3 mA      8.5 mA
top's own current                26.7 mA      50.1 mA
lanes' current per VSS trunk     29.0 mA      8.7 mA
================================ ============ ============

TopMetal1 has 0.021 ohm and TopMetal2 0.0145 ohm per square in the kit's
technology LEF. A trunk runs 1,173.7 um from a tap to the die's middle, which
is 2.47 ohm at 10 um width and 0.82 ohm at 30 um. A trunk fed at both ends,
with its current I drawn evenly along it, drops I x R / 4 at its middle,
where R is the resistance from one end to the middle. The rows east of the
lanes draw the top's own current and the east end of every lane.

In run T9e the only VSS trunk fed from both ends near those rows was the one
at 2,382.30 um, 10 um wide, because the trunk at 3,017.58 um was left out
over the SRAM column. The estimate for it, with the top's own current and a
lane share of 8.7 mA in shift, is 58.8 mA x 2.47 / 4 = 36 mV. The grid
analysis found 20.3 mV (1.69%), since the TopMetal2 stripes spread part of
the current to the trunks further west. The estimate is therefore an upper
bound.

The trunks are now 30 um wide, which a lane's 40 um slot allows with 5 um
of space to each side, and the VSS trunk at 3,017.58 um runs through the
SRAM column. With the same upper-bound estimate and the current shared by
the two VSS trunks east of 2,300 um, the shift workload drops
58.8 mA x 0.82 / 8 = 6.0 mV (0.50%), and the functional workload, with
55.7 mA, 5.7 mV (0.48%). Both leave more than 20% of the top's 0.9%.

The trunks alone do not bound the drop in a row. A Metal1 rail is 0.44 um
wide (0.31 ohm per um), and its own drop grows with the square of the
distance between the stripes that feed it. East of the lanes the TopMetal1
stripes are therefore 8 um wide and alternate every eleventh of the tap
pitch (28.88 um), so that a rail meets a stripe of its net every 57.75 um.
Eleven is odd, so every tap position still falls on a stripe of its own
net. The channel beside the lanes, which holds the root clock gates and
buffers, has a 6 um pair of its own, 20 um apart.

A grid is judged on the database after the clock tree, before routing, with
``make top-grid-estimate``: one activity on the top's cells, raised to at
least the workload's power, and each lane's own power at its pins. The
table gives the worst drop of that estimate for the clock tree database of
run T10.

========================== ============ ============ ============ ============
Grid                       func VDD     func VSS     shift VDD    shift VSS
========================== ============ ============ ============ ============
stripes every 127 um       18.6 mV      9.8 mV       17.8 mV      9.3 mV
stripes every 57.75 um     7.3 mV       5.8 mV       5.7 mV       5.3 mV
========================== ============ ============ ============ ============

The first row had the 30 um trunks already. Its worst rows lay beside the
SRAM column, where the halos cut the nearest stripe of the net.

8. Partition budgets
====================

Every lane input from the top is registered at the lane's edge and every
lane output comes from a register, so each crossing between the levels is a
register-to-register path through one channel. The lane's port delays are
set on that basis, against the mean clock arrival at its registers.

================================== ============ ======================================
Lane ports                         Budget (ns)  Reason
================================== ============ ======================================
``adc_*`` inputs                   6.0          top's 4.4 ns plus 1.6 ns for the port
                                                buffer and up to 2.3 mm of channel
``cln_*`` outputs                  6.0          top's 3.9 ns plus 2.1 ns for the same
``cap_*``, ``ctl_*``, ``bist_*``   6.0          about 5 ns left to the top's register
                                                and channel
``rst_n``                          2.0          one register beside the lane's port,
                                                7.5 ns left for the lane's reset tree
``scan_in``, ``scan_out``          19.5         half the 39.0625 ns shift period
================================== ============ ======================================

With 0.3 ns of uncertainty, a lane keeps 3.47 ns between its port and its
edge register for the 6.0 ns budgets. The ring ports are timed against
``shift_clk_top2`` in shift mode and against ``core_clk`` in capture mode,
the clocks that reach the ring registers there. At the top, the scan ports
are timed against the forwarded ``scan_clk_out`` in shift mode and against
``core_clk`` in the other modes. The asynchronous resets and the crossings
from ``tck`` are bounded to one core period with no hold check.

9. Figures
==========

The floorplan figures below come from the runs named in the last column
(``runs/``). They replace the plan's first estimates.

============================== ============================== ==========
Item                           Figure                         Run
============================== ============================== ==========
lane outline                   2,215.2 x 536.76 um            L8
lane core                      2,196.0 x 521.64 um            L8
lane cells, synthesized        21,907                         L7
lane cells, routed             23,686, and 285 spares         L8
lane utilization, routed       52.54%, spares counted         L8
lane SRAM                      east end, R0, pins to the      L8
                               south logic strip
lane position in the top       x = 49.6 um                    T12
top cells, synthesized         20,413                         T12
top cells, routed              24,706, of them 1,398 diodes,  T19
                               and 456 spares
die                            3,176.4 x 2,347.38 um          T12
channels: west, between lanes  40.0 um, 39.9 um               T12
top region east of the lanes   911.6 um, of which the logic   T12
                               region is 485.3 um
SRAM column, north to south    power bank 0, twiddle, FFT     T12
                               bank 0, FFT bank 1, power
                               bank 1, turned R270
top supply teeth               TopMetal1, 10 um, 57.755 um    T12
                               pitch, in every channel
top TopMetal2 stripes          10 um, 57.665 um pitch,        T12
                               centred on the channels
top trunks                     TopMetal1, 30 um, at every tap T12
top stripes east of the lanes  TopMetal1, 8 um, 28.88 um      T12
                               apart, nets alternating, the
                               first east of the 40 um
                               channel beside the lanes
============================== ============================== ==========

The lane's outline is set from its synthesized area. Scan, the clock tree
and repair add about the same area to a lane whatever its arithmetic, since
the registers are the same, so the growth is taken as the 64,988 um2 that
release 1.0 added from synthesis to the routed lane (L6f). That gives
(266,392 + 64,988 + 264,167) / 0.52 = 1.145 mm2 of core at 521.64 um height,
or a lane 2,215.2 um wide. The floorplan script takes the width nearest that
target at which every trunk of the top, with 5 um clearance, lies wholly in
a lane slot or east of the 40 um channel beside the lanes. The routed lane
(L8) is at 52.54% with its 15 spare clusters counted, within one point of
the 52% target. The west channel is
40 um wide from the top's core edge, which puts the lanes at x = 49.6 um.
The north pins keep the positions that the chip's ring and test wiring
assumes, from x = 2,431.2 um at a 10.08 um pitch.
