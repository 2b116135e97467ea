.. ============================================================================
.. integration.rst : integration notes for the chip
.. ============================================================================

=================================
Pimpernel-UIC integration notes
=================================

Pimpernel-UIC is delivered as one hard block, ``uic_top``, in IHP SG13G2. It
holds four hardened lanes (``u_lane0`` to ``u_lane3``, each an instance of
``uic_lane``), the top's own logic and nine SRAMs, one in each lane and five
in the top. It runs from one 102.4 MHz clock on one supply, ``VDD`` and
``VSS`` at 1.2 V nominal, and is timed at slow (1.08 V, 125 C) and fast
(1.32 V, -40 C). Ports, registers and arithmetic are given in the
Pimpernel-UIC interface specification, and the floorplan and clocking in the
Pimpernel-UIC design specification.

The final databases are run L8 of the lane and run T19 of the top (release
1.2.4). Run T19 lays the top out again from release 1.2's RTL with the
patches of ECO 1 (``CTRL[2]`` ``trim_hold`` and IDCODE version 2) and of
ECO 2 (the first refresh's count and the reset crossings), inside release
1.2's outline, pins and power masks (section 13), with a diode beside every
lane and SRAM pin and one TopMetal2 strap moved 3 um (section 15). Release
1.2.3 handed off new lane Liberty views (section 14), which release 1.2.4
keeps. The lane and T19 give SIGNOFF PASS at the release bars (record R19). Section 12 lists what is still open. Every
measured figure names the run that gave it. Figures marked (e) are
estimates, because they rest on the lane's abstract or on typical-corner
models alone, the SRAMs' included.

1. Outline and pins
===================

1.1 Outline
-----------

The die is a rectangle with its origin at the lower left corner. The four
lanes are stacked along the west edge, lane 0 at the north, and the top's
logic and its SRAM column lie east of them.

============================ ================================================ =====
Item                         Figure                                           Run
============================ ================================================ =====
die                          3,176.4 x 2,347.38 um                            T16
lane outline                 2,215.2 x 536.76 um, R0, at x = 49.6 um          L8
channels                     west 40.0 um, between lanes 39.9 um              T16
top region east of lanes     911.6 um                                         T16
SRAM column                  power bank 0, twiddle table, FFT banks 0 and 1,  T16
                             power bank 1, north to south at the east edge,
                             R270
============================ ================================================ =====

1.2 Pin edges
-------------

Signal pins lie on the west and north edges only. The supply taps lie on the
north and south edges (section 2), and the east edge carries no pin.

====== ======= ==================================================================
Edge   Layer   Ports
====== ======= ==================================================================
west   Metal3  ``adc_data_P``, ``adc_valid_P``, ``cln_data_P``, ``cln_valid_P``
               (P = 0 to 3), ``clk``, ``rst_n``, ``fb_data``, ``fb_valid`` and
               ``fb_ready`` (220 pins)
north  Metal2  ``scan_in``, ``scan_out``, ``scan_clk_out``, ``scan_en``,
               ``test_mode``, ``tck``, ``tms``, ``tdi``, ``trst_n``, ``tdo``,
               ``ring_clk``, ``ring_rst_n``, ``ring_rx_valid``, ``ring_rx_data``,
               ``ring_tx_valid`` and ``ring_tx_data`` (44 pins), west to east in
               this order with buses from bit 0, at a 10.08 um pitch from
               x = 2,431.2 um, as in release 1.0.1
====== ======= ==================================================================

1.3 West-edge order
-------------------

The west pins interleave the four ports bit by bit, so each lane's buses run
along the whole west edge in the west channel (design specification,
section 6). The chip's wiring to the sample and channel bank ports must
follow this order. From north to south the west edge holds three groups.

======= ================================== ========================================
Group   Span                               Order, north to south
======= ================================== ========================================
north   lane 0's north edge to lane 1's    bits 23 to 12, each bit as
        south edge                         ``adc_data_0`` to ``adc_data_3`` and
                                           then ``cln_data_0`` to ``cln_data_3``
middle  centred on the channel between     ``adc_valid_0`` to ``adc_valid_3``,
        lanes 1 and 2, at a 1.26 um pitch  ``cln_valid_0`` to ``cln_valid_3``,
                                           ``clk``, ``rst_n``, ``fb_data[15]`` to
                                           ``fb_data[0]``, ``fb_valid``,
                                           ``fb_ready``
south   lane 2's north edge to lane 3's    bits 11 to 0, each bit as in the north
        south edge                         group
======= ================================== ========================================

The position of every west pin is in ``uic_top_west_pins.csv`` of the
hand-off (section 10).

2. Supply
=========

2.1 Taps
--------

The block is fed through five taps per rail on TopMetal2 along the north edge
and five along the south edge, at the same x positions. The taps alternate
between ``VDD`` and ``VSS`` at a pitch of 317.64 um. In run T16 each tap is
a TopMetal2 pad 20 um wide that reaches 32 um in from the die edge, at the end
of a 30 um TopMetal1 trunk over the full height of the die. Over the SRAM
column the SRAM grid's stripes are left out of the trunk's path, so every
trunk runs from its north tap to its south tap. The feed points of the sign-off configuration lie at the tap centres
below, at y = 10.0 um (south) and y = 2,337.38 um (north).

====== ===================================================
Rail   Tap centres, x (um)
====== ===================================================
VDD    158.82, 794.10, 1,429.38, 2,064.66, 2,699.94
VSS    476.46, 1,111.74, 1,747.02, 2,382.30, 3,017.58
====== ===================================================

The chip must connect every tap. The drop figures of section 9 take each tap
as an ideal source and assume no other feed.

2.2 Layers
----------

The block occupies every metal layer over its whole outline. Signals are
routed on Metal2 to TopMetal1, the top signal layer of the sign-off
configuration. TopMetal2 carries supply only, as the tap pads and as 10 um
stripes of both nets at a 57.665 um pitch over the whole die, with a strap
of each net in the strips north and south of the lanes (south VSS at y = 10
to 20 um and VDD at 25 to 35 um, north 5 um wide at 2,319.5 and 2,327.5 um,
run T19). Metal1 to
TopMetal1 are left to no chip wiring over the block. TopMetal2 is free
between the stripes (gaps of about 18.8 um, two thirds of the area), and the
abstract of section 8.1 obstructs only the stripes there. Chip supply wiring
meets the block on TopMetal2 at the tap pads alone.

3. Clocks and modes
===================

3.1 Clocks
----------

The block takes three clocks and forwards one. ``ring_clk`` and ``tck`` are
asynchronous to ``core_clk`` and to each other.

================ ================== ============ ========================================
Clock            Pin                Period (ns)  Use
================ ================== ============ ========================================
``core_clk``     ``clk``, west      9.765625     sample path, detector and BIST, shift
                                                 and capture pulses
``ring_clk``     ``ring_clk``,      40           register ring in operation
                 north
``tck``          ``tck``, north     80           TAP
``scan_clk_out`` ``scan_clk_out``,  9.765625, or lane 3's clock, forwarded (``core_clk``
                 north, output      39.0625 in   outside shift, lane 3's shift clock in
                                    shift        shift)
================ ================== ============ ========================================

``scan_clk_out`` toggles in operation too. The shift clocks inside the block
are given in the design specification, section 5.

3.2 Modes
---------

The mode is set by ``test_mode`` and ``scan_en``, which are held static while
the clocks run. Each mode has its own constraints file, and every one of them
sources ``constraints/uic_top_common.tcl``.

======= ============= =========== ==================== ===================================
Mode    ``test_mode`` ``scan_en`` Clocks               Constraints
======= ============= =========== ==================== ===================================
func    0             0           clk, ring_clk, tck   ``constraints/uic_top_func.sdc``
shift   1             1           clk, tck             ``constraints/uic_top_shift.sdc``
capture 1             0           clk, tck             ``constraints/uic_top_capture.sdc``
mbist   0             0           clk, ring_clk, tck   ``constraints/uic_top_mbist.sdc``
======= ============= =========== ==================== ===================================

In the test modes the ring registers run from the core clock (top group 2),
so ``ring_clk`` reaches no register there.

The mbist constraints equal the func constraints, and the hand-off writes
the two as the same file, because the source files differ only in a comment.
Memory BIST has no mode pin and no static state that the timer can be told
of. A run is started by a TAP instruction, whose start toggle is
synchronized into the core domain (section 6), and the controller then runs
on the functional clocking with ``test_mode`` and ``scan_en`` at 0. Its
registers drive the SRAMs' BIST pins in every clock, and the BIST hold and
``BIST_EN`` levels change on core edges at the start and end of every run,
so their paths must meet the core clock like any other. The SRAMs' Liberty
conditions their arcs on ``A_MEN`` and ``A_BIST_MEN``, which change from
clock to clock, and on no pin that stays fixed through a run. A case
analysis could therefore only remove paths that the core clock still has to
meet at a run's start and end. The functional timing already covers every
BIST path, so the mbist timing is the functional timing.

3.3 Port budgets
----------------

Every mode uses a setup uncertainty of 0.3 ns, a hold uncertainty of 0.05 ns
and derates of 0.95 and 1.05 on cell and net delays. Inputs are taken as
driven by an ``sg13g2_buf_4`` and outputs as loaded with 10 fF, so a long chip
wire needs a buffer beside the pin. An input budget is the latest arrival at
the pin after the clock edge, and an output budget is the time that the
receiver needs before the next edge. Both count from the mean arrival of the
clock at the block's port registers, not from the clock pin. For ``core_clk``
that mean lies 4.359 ns after ``clk`` at slow in func, by the ECO's own
timing with maximum RC (T16). Every minimum
delay is 0.

The budgets of each port group are listed below.

============================================= ==================== ============== ========== ===========
Ports                                         Modes                Clock          Input (ns) Output (ns)
============================================= ==================== ============== ========== ===========
``adc_data_P``, ``adc_valid_P``               all                  core_clk       4.4
``fb_data``, ``fb_valid``                     all                  core_clk       4.9
``cln_data_P``, ``cln_valid_P``, ``fb_ready`` all                  core_clk                  3.9
``ring_rx_*``, ``ring_tx_*``                  func, mbist          ring_clk       20.0       20.0
``ring_rx_*``, ``ring_tx_*``                  shift                shift_clk_top2 20.0       20.0
``ring_rx_*``, ``ring_tx_*``                  capture              core_clk       1.0        3.9
``tms``, ``tdi``, ``tdo``                     all                  tck            20.0       20.0
``scan_in``, ``scan_out``                     func, capture, mbist core_clk       4.9        3.9
``scan_in``, ``scan_out``                     shift                scan_clk_out   10.0       10.0
============================================= ==================== ============== ========== ===========

``tdo`` changes on the falling edge of ``tck`` and is sampled on the next
rising one. ``rst_n``, ``ring_rst_n`` and ``trst_n`` are asynchronous, with a
maximum delay of one core period from the pin and no hold check.

4. Resets
=========

4.1 Power-up
------------

At power-up all three resets are held low while ``clk`` and ``ring_clk`` run.
``rst_n`` must stay low for at least four ``ring_clk`` periods. The resets may
then be released in any order, because each one acts on its own domain only.
A ring request that arrives while the core is in reset is answered at once
with an error and is never performed later, so requests to this node are sent
only once ``rst_n`` has been released. A request whose last byte arrives up to
the third rising edge of ``ring_clk`` after the core leaves reset may still be
answered with an error (interface specification, section 7.2).

4.2 Each reset
--------------

Each reset is asserted asynchronously. Its release and its reach are given
below.

============== ==================================== ============================================
Reset          Release                              Effect
============== ==================================== ============================================
``rst_n``      two-stage synchronizer on ``clk`` in Core of the top and all four lanes. Memories
               the top, then one register beside    keep their contents, ``cln_*`` and
               each lane, so ``clk`` must run       ``fb_ready`` are 0, capture blocks are
                                                    invalid and ``det_enable`` is 0.
``ring_rst_n`` second rising edge of ``ring_clk``   Ring node only, while the core runs on
               after the pin rises                  unchanged. After release the node ignores
                                                    ``ring_rx_*`` until it has seen
                                                    ``ring_rx_valid`` low for one clock.
``trst_n``     at once                              TAP only. It enters Test-Logic-Reset with
                                                    IDCODE selected, and a BIST already running
                                                    completes.
============== ==================================== ============================================

``clk`` may be stopped while ``rst_n`` is low. Under ``test_mode`` every reset
synchronizer is bypassed, so the pins drive their domains directly.

5. Register ring and TAP
========================

5.1 Register ring
-----------------

The ring node has address 0x01. It takes frames of seven bytes on consecutive
``ring_clk`` cycles with ``ring_rx_valid`` high, consumes the requests to its
own address and forwards every other frame one ring clock later, unchanged.
The ring master must keep at most one request to this node outstanding.
Frames, responses and registers are given in the interface specification,
sections 7 and 8.

After every power-up and every memory BIST the twiddle table is undefined. It
must be written over the ring (``TWIDDLE``, 256 words from 0x0100) before
``CTRL.det_enable`` is set. While ``test_mode`` is high, ``ring_tx_*`` carry
scan data in shift and must be ignored.

5.2 TAP
-------

The TAP follows IEEE 1149.1 for its controller and its BYPASS and IDCODE
instructions, and has no boundary-scan register. Its instruction register is
four bits wide and captures 0b0001.

=========== ====== ==============================================================
Instruction Code   Data register
=========== ====== ==============================================================
IDCODE      0001   32 bits, 0x20554943 from release 1.2.1 (0x10554943 in 1.2), selected
                   in Test-Logic-Reset
MBIST_CTRL  1000   1 bit, Update-DR with 1 starts memory BIST
MBIST_STAT  1001   11 bits: [0] running, [1] done, [10:2] fail of memories 0 to 8
BYPASS      1111   1 bit, also selected by every unknown code
=========== ====== ==============================================================

``tdo`` has no tristate state. It is 0 outside Shift-IR and Shift-DR, so it
cannot share a wire with another TAP's ``tdo``.

6. Memory BIST
==============

Memory BIST runs March C- on all nine SRAMs at once, in mode mbist with the
core out of reset. It is started and read through the TAP as follows.

1. Hold ``trst_n`` high and leave ``rst_n`` high, since a core reset clears
   the start request.
2. Shift the instruction MBIST_CTRL and then a 1 through Shift-DR. The start
   takes effect at Update-DR.
3. Wait about 10,250 core clocks (about 100 us). The controller stops the
   detector and the capture writers for the run.
4. Shift the instruction MBIST_STAT and read its 11 bits until done is 1.
   The fail field reads 0 until done has been seen in the ``tck`` domain.
5. Write the twiddle table again, because every memory's contents are lost,
   and then set ``det_enable``, which the start cleared.

The ``STATUS`` register (0x0002) gives the same result over the ring as
running (bit 1), done (bit 2) and failed (bit 3). A start while BIST is
running is ignored. The fail bits map onto the memories as follows.

======== ================================ ====================================
Memory   Use                              Macro
======== ================================ ====================================
0 to 3   capture memory of lanes 0 to 3   ``RM_IHPSG13_2P_1024x32_c2_bm_bist``
4, 5     FFT working banks 0 and 1        ``RM_IHPSG13_1P_512x32_c2_bm_bist``
6        twiddle table                    ``RM_IHPSG13_1P_256x32_c2_bm_bist``
7, 8     power banks 0 and 1              ``RM_IHPSG13_1P_1024x32_c2_bm_bist``
======== ================================ ====================================

7. Scan
=======

7.1 Staggered shift
-------------------

The block has eight scan chains of 1,079 to 1,087 flops (T16 with L8). With
``test_mode`` and ``scan_en`` high they shift at 25.6 MHz from ``clk`` at
102.4 MHz. A phase counter enables lane k and top group k on core edge k of
every four, so no two lanes shift on the same core edge. The counter is
cleared by ``rst_n`` and held at 0 while ``scan_en`` is 0, so every load starts
at phase 0. Chain j runs from ``scan_in[j]`` through lane 3, top group 3,
lane 2, top group 2, lane 1, top group 1, lane 0 and top group 0 to
``scan_out[j]``.

The tester times the scan ports at the pins against ``scan_clk_out``, which
is lane 3's shift clock. Top group 0 shifts three core edges before lane 3,
so ``scan_out`` strobed on edge c of ``scan_clk_out`` shows the bit driven
for edge c - L + 1 of a chain of length L.

7.2 Tester timing
-----------------

The tester must meet the requirements below in shift and capture.

======================================= ======================================================
Pin                                     Requirement
======================================= ======================================================
``scan_in[7:0]``                        changes no earlier than a rising edge of
                                        ``scan_clk_out`` and is stable by 10.0 ns after it
``scan_out[7:0]``                       stable from 10.0 ns before a rising edge of
                                        ``scan_clk_out`` until that edge, where it is strobed
``scan_en``                             falls only after a phase-3 edge, which is a rising
                                        edge of ``scan_clk_out``
``ring_rst_n``                          held high during shift, since its synchronizer is
                                        bypassed and the ring registers are in the chains
``trst_n``                              held low during shift, since the TAP is outside the
                                        chains
``ring_rx_data``, ``ring_rx_valid``     held from the end of a load to the end of its capture
                                        pulses, since the frame parser is built for
                                        ``ring_clk`` and their capture budget is only the
                                        tester's skew (1.0 ns)
``cln_*``, ``fb_ready``, ``ring_tx_*``  carry chain data during shift and are ignored while
                                        ``test_mode`` is high
======================================= ======================================================

7.3 Capture and unload
----------------------

Capture pulses come at the core clock with ``test_mode`` high and ``scan_en``
low. After a capture, the first captured bit (the last flop of top group 0) is
on ``scan_out`` only until the first phase-0 edge. The tester strobes it
before shifting starts, so an unload is that strobe and L - 1 shift pulses.
The interface specification, section 12, gives the full rules.

8. Abstracts and timing models
==============================

The chip places ``uic_top`` as one hard block from the abstract and the
timing models of sections 8.1 and 8.2, which ``make handoff`` writes from
the top's final database. The top itself is built and signed off with each
lane as the abstract of section 8.3.

8.1 Top abstract
----------------

``uic_top.lef`` is a block of 3,176.4 x 2,347.38 um with its origin at the
lower left corner. It holds the 264 signal pins with the layer, rectangle,
direction and use that they have in the final database (220 on Metal3 at the
west edge and 44 on Metal2 at the north edge). The supply pins ``VDD`` and
``VSS`` have one TopMetal2 port for each tap pad of section 2.1 (20 x 32 um,
five per rail on each of the north and south edges).

Metal1 to TopMetal1 are obstructed over the whole outline, apart from a notch
8 um deep in front of each signal pin on the pin's own layer, inside which the
top's own wires stay obstructions. On TopMetal2 only the block's stripes and
the stripe pieces beside the tap pads are obstructed. The chip's router can
therefore reach the signal pins from outside the west and north edges and
the taps from outside the north and south edges, and over the block it can
use TopMetal2 between the stripes alone. Cut layers carry no obstruction, as
in OpenROAD's own abstracts, since no via fits where both of its metal
layers are obstructed. The abstract carries no antenna values.

``make abstract-check`` reads the abstract into OpenROAD, where it gave no
error and no warning, and compares its outline and every pin shape with the
final database. ``make abstract-compare`` compares the outline, pins and
taps with an earlier release's abstract, so that a chip wired to that
release can take this one. The table gives their results on the hand-off of
release 1.2 (run T16).

============================== ==========================================================
Check                          Result
============================== ==========================================================
``make abstract-check``        PASS, outline, 264 signal pins and 20 tap shapes equal to
                               the database, 0 warnings
``make abstract-check-bad``    the check fails on a copy with ``cln_valid_2`` moved one
                               Metal3 track (0.42 um) and ``tdo`` deleted, naming both
``make abstract-compare``      PASS against release 1.1.1's abstract: outline and 266
                               pins, the 20 tap shapes among them, equal
``make abstract-compare-bad``  the comparison fails on a copy with ``cln_valid_2`` moved
                               one track and one tap shape shortened, naming both
============================== ==========================================================

8.2 Top timing models
---------------------

The Liberty models carry every port arc that the chip times: setup and hold
of each input against its clock, clock-to-output of each output, and the
clock pins ``clk``, ``ring_clk`` and ``tck``. The table lists the models.

============================= ============ =============================================
File                          Mode         Corner
============================= ============ =============================================
``uic_top_func_slow.lib``     func, mbist  slow (1.08 V, 125 C)
``uic_top_func_typ.lib``      func, mbist  typical (1.20 V, 25 C)
``uic_top_func_fast.lib``     func, mbist  fast (1.32 V, -40 C)
``uic_top_shift_slow.lib``    shift        slow
``uic_top_shift_fast.lib``    shift        fast
``uic_top_capture_slow.lib``  capture      slow
``uic_top_capture_fast.lib``  capture      fast
============================= ============ =============================================

Each model is written in an OpenROAD session with one corner loaded, from
the final netlist, the sign-off's SPEF of that corner (maximum RC at slow,
minimum RC at fast, nominal RC at typical, recorded in the library's
comment) and the mode's resolved SDC,
with the lanes, SRAMs and cells by their Liberty of that corner. The
installed ``write_timing_model`` leaves the SDC's 5% derates out of its
values, so the setup, hold and clock-to-output values are measured again on
the netlist with the derates, an ``sg13g2_buf_4`` driver and a 10 fF load,
and written into the model against the clock at the model's own pin. The
values therefore hold for that driver and load. The model has no clock tree,
so it must be timed with propagated clocks, and ``test_mode`` and
``scan_en`` have no arcs and must be held static as in section 3.2. In
shift mode the shift clocks and ``scan_clk_out`` become clocks of ``clk``
inside the model, so the chip must recreate them on ``clk`` with the edges
of the design specification, section 5, and time ``scan_in`` against lane
3's shift clock, ``scan_out`` against top group 0's and the ring ports
against top group 2's.

The chip's own clock latency to the ``clk`` pin enters through the model's
clock pin, since every arc is given against the clock at that pin. The
budgets of section 3.3 count from the reference register's clock arrival,
which lies L after the clock's edge at the pin. An input budget b
then maps onto the model as an arrival of L + b after the pin's edge, so the
model's setup arc must not exceed the period less L + b and the setup
uncertainty. An output budget b is due b - L before the next edge at the
pin. For hold, an input's hold arc must be at most the early L less the hold
uncertainty, and an output must not change before the early L plus that
uncertainty. The table gives L from the pin, late and early, for every mode
(make model-check on the hand-off of release 1.2, run T16), each corner
timed with the sign-off's SPEF of its RC corner. L is taken at one
reference register, so it differs from the mean of section 3.3, which
sign-off takes over every port register.

==================== ================ ================ ================ ================ ===============================
Clock                Mode             L at slow (ns)   L at typ (ns)    L at fast (ns)   Reference register
==================== ================ ================ ================ ================ ===============================
``core_clk``         func, mbist      4.352 / 3.938    2.804 / 2.537    1.953 / 1.767    ``u_fft/twiddle_s[14]``
``core_clk``         capture          4.338 / 3.925    --               1.937 / 1.752    ``u_fft/product_b[23]``
``ring_clk``         func             1.170 / 1.054    0.716 / 0.645    0.458 / 0.413    ``u_ring_node/req_data[1]``
``tck``              every mode       0.487 / 0.440    0.312 / 0.282    0.210 / 0.191    ``u_tap/dr_shift[22]``
``core_clk``         shift            4.697 / 4.250    --               2.095 / 1.895    ``u_clkctl/phase[0]``
``shift_clk_top2``   shift            4.279 / 3.872    --               1.919 / 1.737    ``u_regs/threshold[14]``
==================== ================ ================ ================ ================ ===============================

``make model-check`` times every port at slow and fast in func, shift and
capture, through the model placed as one cell in a wrapper and through the
final netlist with the sign-off's SPEF of the model's corner, with the
budgets of section 3.3, and compares the setup and hold slack of each port
and check. It refuses a model whose recorded RC corner differs from the
SPEF's header. In func and capture every port agrees within 4 ps, and the
func model at the typical corner within 2 ps in a run of its own. Both
sides rest on the same netlist, SPEF and constraints from which the model
values were measured, so the check shows that the models, their arcs and
the mapping above are right, not that the block's timing is.

In shift mode the netlist gives the ring and scan ports credit for the clock
path that their reference register and their port register share inside
the block. A Liberty arc is given against the clock pin and cannot hold
that credit for each port, so the shift models carry none, and the chip
times these ports pessimistic by the credit below. The table is taken from
``uic_top_shift_credit.txt``, which ``make model-check`` writes (run T16).
Late is setup for an input and the latest clock-to-output for an output,
early is hold and the earliest clock-to-output. Values are in ns.

=================== === ===== ========== ========== ========== ==========
Port                Dir Group Slow late  Slow early Fast late  Fast early
=================== === ===== ========== ========== ========== ==========
``ring_rx_data[0]`` in  ring  0.335      0.335      0.149      0.149
``ring_rx_data[1]`` in  ring  0.335      0.335      0.149      0.149
``ring_rx_data[2]`` in  ring  0.335      0.335      0.149      0.149
``ring_rx_data[3]`` in  ring  0.335      0.335      0.149      0.149
``ring_rx_data[4]`` in  ring  0.335      0.335      0.149      0.149
``ring_rx_data[5]`` in  ring  0.335      0.335      0.149      0.149
``ring_rx_data[6]`` in  ring  0.335      0.335      0.149      0.149
``ring_rx_data[7]`` in  ring  0.335      0.335      0.149      0.149
``ring_rx_valid``   in  ring  0.335      0.335      0.149      0.149
``scan_in[0]``      in  scan  0.265      0.266      0.115      0.116
``scan_in[1]``      in  scan  0.264      0.266      0.115      0.116
``scan_in[2]``      in  scan  0.264      0.266      0.115      0.116
``scan_in[3]``      in  scan  0.264      0.266      0.115      0.116
``scan_in[4]``      in  scan  0.265      0.266      0.115      0.116
``scan_in[5]``      in  scan  0.264      0.266      0.115      0.116
``scan_in[6]``      in  scan  0.264      0.266      0.115      0.116
``scan_in[7]``      in  scan  0.264      0.266      0.115      0.116
``scan_out[0]``     out scan  0.183      0.182      0.081      0.080
``scan_out[1]``     out scan  0.183      0.182      0.081      0.080
``scan_out[2]``     out scan  0.183      0.182      0.081      0.080
``scan_out[3]``     out scan  0.183      0.182      0.081      0.080
``scan_out[4]``     out scan  0.183      0.182      0.081      0.080
``scan_out[5]``     out scan  0.183      0.182      0.081      0.080
``scan_out[6]``     out scan  0.183      0.182      0.081      0.080
``scan_out[7]``     out scan  0.183      0.182      0.081      0.080
=================== === ===== ========== ========== ========== ==========

============================== ==========================================================
Check                          Result
============================== ==========================================================
``make model-check``           PASS, 1,480 of 1,530 port results within 20 ps at slow and
                               fast and 255 of 255 at typical; the 25 shift ring and scan
                               ports at each corner pessimistic by their credit alone
                               (pending), run T16
``make model-check-bad``       the check fails with the fast models at slow and with the
                               func slow model without the ``fb`` arcs, and refuses the
                               fast func model with the slow SPEF
============================== ==========================================================

8.3 Lane abstract
-----------------

The lane abstract is written from the lane's final database (run L8). Its
Liberty views are written by ``make lane-views``, and they contain and omit
the items below together with the LEF.

======== ========= ========================================================================
View     Item      Content
======== ========= ========================================================================
LEF      contains  The outline of 2,215.2 x 536.76 um, the sample ports on the west edge in
                   bit order and every other port, the clock included, on the east edge.
LEF      contains  Supply pins as the lane's vertical TopMetal1 stripes, with a free slot
                   under each tap position for the top's trunks.
LEF      contains  Metal1 to Metal5 obstructed over the whole lane, apart from an 8 um
                   notch in front of each pin on its own layer, in which the lane's own
                   wires stay obstructions.
LEF      contains  TopMetal1 obstructions merged over the lane's own shapes between the
                   slots, and the exact shapes of the lane's short wires inside slots
                   (three in run L8), beside which the top's trunks narrow.
Liberty  contains  Interface timing of the routed lane with its functional constraints
                   at slow (1.08 V, 125 C, maximum RC), typical (1.20 V, 25 C, nominal
                   RC) and fast (1.32 V, -40 C, minimum RC), each written in a session of
                   its own from the extraction of its RC corner, without driving cells and
                   with no source latency.
Liberty  contains  Setup and hold of every input as tables over six clock slews (0.01 to
                   0.6 ns) and six data slews (0.01 to 2.0 ns), with the lane's 5%
                   derates. Clock-to-output and output transition of every output as
                   tables over the same clock slews and ten loads (0.001 to 0.6 pF),
                   without derates. Each value is measured on the routed lane, with the
                   port nets' parasitics reduced again for each load.
Liberty  omits     Capacitance on output pins. The output tables are indexed by the load
                   outside the lane, and the lane's own wire to each pin is inside them.
Liberty  omits     Paths inside the lane. The top's sign-off times each lane by its Liberty
                   alone, and the flat timing of both levels covers the rest.
Liberty  omits     Derates on delay arcs. The top's constraints derate every cell delay,
                   the lane's arcs included, so a delay arc with derates measured in
                   would be derated twice. They derate no check arc, so the setup and
                   hold arcs carry the lane's own.
Liberty  omits     Power. The top's power and drop count each lane with its own run's
                   power.
LEF      omits     Antenna gate area. Every lane input but the clock has a diode inside the
                   lane, and the top places its own diode beside every lane pin (section 15).
======== ========= ========================================================================

``make lane-view-check`` times each view against the routed lane with the
parasitics and derates of its corner, for every port of every lane instance,
at the input slew and output load that the port sees in the top. It also
compares the output transition of every output, within 10% of the lane's
value or 20 ps, whichever is larger. On runs L8 and T18 the setup, hold and
clock-to-output values of all 158 ports agree within 9 ps at every corner,
and all 536 transitions within 9 ps (record R18). The worst values are the
setup of ``scan_in[1]`` at u_lane1 at slow (-9 ps) and the transition of
``scan_out[5]`` at u_lane1 at slow (-9 ps, 6%), where the view gives less
than the lane. The top's flow reads views of its own, measured with one
reduction for all loads and with the lane's wire as output capacitance
(``flow/uic_top/lane_abstract.tcl``), and the top was laid out with them.
Against T18 they are 20 ps over on the rise transition of
``cap_rd_data[27]`` at slow, and they are not handed off. ``make lane-view-check-transition-bad`` scales
the rise transition of ``cln_data[5]`` by 1.5 in a copy of the slow view,
and the check names that pin at all four lane instances. ``make
lane-pin-compare`` holds the lane's LEF to release 1.1.1's: outline and 163
pins with direction, use and every shape equal. ``make
lane-pin-compare-bad`` moves ``cln_data[5]`` one Metal3 track in a copy, and
the comparison names it.

The top's DRC and LVS run on its GDS with the lanes' GDS merged, not on the
abstract.

9. Static IR drop
=================

The drop limit is 2% per rail at 1.25 times each workload's power, shared as
0.9% for the top and 0.7% for a lane at the workload's own power (design
specification, section 7). Static drop scales with current, so the drop at
1.25 times is the drop at the workload's power times 1.25. Every figure of
this section is an estimate (e), because it is computed at the typical corner
(1.20 V, 25 C) with the SRAMs' typical models, and the top's rests on the
lanes' abstracts carrying their own run's power. The functional workload is
sign-off's, and the shift workload is that of ``make eco2-ir-shift`` (64 shift
pulses on the final netlists).

The functional workload gives the following drops.

======== ======== ============= =========== ============ ========= ======================= ===
Level    Rail     Power (mW, e) Drop (%, e) x1.25 (%, e) Limit (%) Worst location          Run
======== ======== ============= =========== ============ ========= ======================= ===
uic_lane VDD      34.30         0.059       0.074        0.7       (1,060.56, 139.35) um   L8
uic_lane VSS      34.30         0.048       0.060        0.7       (400.08, 325.47) um     L8
uic_top  VDD      168.48        0.543       0.679        0.9       (1,165.79, 885.36) um   T19
uic_top  VSS      168.48        0.445       0.556        0.9       (19.44, 1,443.96) um    T19
======== ======== ============= =========== ============ ========= ======================= ===

The lane's worst points come from the voltage files of its sign-off run.
The top's functional worst point on VDD lies at lane 2's supply pin, and on
VSS in the west channel. Its power includes the four lanes.

The shift workload gives the following drops. Every scan flop toggles on
every shift pulse of its window, which ``make eco2-ir-shift`` checks on the
VCD (8,680 scan flops, 64 changes each in 64 pulses).

======== ======== ============= =========== ============ ========= ======================= ===
Level    Rail     Power (mW, e) Drop (%, e) x1.25 (%, e) Limit (%) Worst location          Run
======== ======== ============= =========== ============ ========= ======================= ===
uic_lane VDD      13.09         0.104       0.130        0.7       (419.0, 132.5) um       L8
uic_lane VSS      13.09         0.133       0.166        0.7       (2,199.1, 37.8) um      L8
uic_top  VDD      74.84         0.355       0.444        0.9       (2,969.3, 1,122.7) um   T19
uic_top  VSS      74.84         0.249       0.311        0.9       (2,394.2, 1,731.2) um   T19
======== ======== ============= =========== ============ ========= ======================= ===

A lane cell sees the top's drop at the lane's supply pins plus the lane's own
drop. The sums below add the worst points of both levels, which lie in
different places, so they bound the drop at any lane cell from above.

========== ==== ================= ================ ========== ========= ======
Workload   Rail Lane x1.25 (%, e) Top x1.25 (%, e) Sum (%, e) Limit (%) Result
========== ==== ================= ================ ========== ========= ======
functional VDD  0.074             0.679            0.753      2.0       met
functional VSS  0.060             0.556            0.616      2.0       met
shift      VDD  0.130             0.444            0.574      2.0       met
shift      VSS  0.166             0.311            0.477      2.0       met
========== ==== ================= ================ ========== ========= ======

In T19 both workloads meet the top's own share on both rails.
``scripts/drop_map.py`` draws the voltage file of either analysis as a map,
and the maps of both rails and both workloads in ``runs/img/`` are those of
release 1.2 (runs L8 and T16), drawn before the shift workload's activity was
restored.

10. Hand-off views
==================

``make handoff`` writes the files below into ``build/handoff/``, from the
final databases of both levels (at present runs L8 and T16).

=================================================== ============================================
File                                                Content
=================================================== ============================================
``uic_top.gds``                                     the top with the four lanes' GDS merged
``uic_lane.gds``                                    the lane alone
``uic_top.v``, ``uic_lane.v``                       netlists
``uic_top_pg.v``, ``uic_lane_pg.v``                 netlists with supply pins
``uic_top.lef``                                     the top's abstract of section 8.1
``uic_top_<mode>_<corner>.lib``                     the top's timing models of section 8.2
``uic_lane.lef``                                    the lane's abstract of section 8.3
``uic_lane_<corner>.lib``                           the lane's Liberty views, corner slow, typ
                                                    or fast
``uic_top_<rc>.spef``, ``uic_lane_<rc>.spef``       the sign-off's parasitics of each level, rc
                                                    being rcmax, rcmin or rcnom, paired with the
                                                    Liberty corners in the table below
``uic_top_<mode>.sdc``                              self-contained constraints of each mode
                                                    (func, shift, capture, mbist), func and
                                                    mbist being the same file (section 3.2)
``uic_top_west_pins.csv``                           the west pins in order, with position, pin,
                                                    layer, x_um and y_um
``manifest.json``                                   commit, source databases, and the size and
                                                    SHA-256 of every file
=================================================== ============================================

The SPEF files pair with the Liberty corners as below. The kit's RC rules
have one extraction corner, so the sign-off extracts once with the
technology LEF's cut resistances and writes the maximum and minimum corners
by scaling every capacitance, coupling included, through the capacitance
unit of the header (1.12 and 0.88 pF). The spread is therefore capacitance
only, at nominal resistance. A tool that reads the files must honour that
header unit.

================== ================================= ==========================================
SPEF               Header                            Liberty corner
================== ================================= ==========================================
``*_rcmax.spef``   ``*C_UNIT 1.12 PF``, maximum RC   slow (``*_slow.lib``, 1.08 V, 125 C)
``*_rcmin.spef``   ``*C_UNIT 0.88 PF``, minimum RC   fast (``*_fast.lib``, 1.32 V, -40 C)
``*_rcnom.spef``   ``*C_UNIT 1 PF``, nominal RC      typical (``*_typ.lib``, 1.20 V, 25 C)
================== ================================= ==========================================

11. Spare cells
===============

Both levels carry spare cell clusters for metal-only changes. A cluster holds
14 spare cells and 5 tie cells (design specification, section 6.1), and the
clusters lie on a 250 um grid over each level's standard-cell region. Each
instance is named by its grid point and kind, so that a change script finds
it by query (``spare_3_1_mux0`` is the first select of the cluster in column
3, row 1).

========== ================== ====== ====== ====== =======================================
Kind       Cell               Each   Lane   Top    Names
========== ================== ====== ====== ====== =======================================
flop       sg13g2_sdfrbpq_1   2      30     48     ``spare_<c>_<r>_flop0``, ``flop1``
mux        sg13g2_mux2_2      2      30     48     ``spare_<c>_<r>_mux0``, ``mux1``
nand       sg13g2_nand2_2     2      30     48     ``spare_<c>_<r>_nand0``, ``nand1``
nor        sg13g2_nor2_2      2      30     48     ``spare_<c>_<r>_nor0``, ``nor1``
aoi        sg13g2_a22oi_1     1      15     24     ``spare_<c>_<r>_aoi0``
oai        sg13g2_o21ai_1     1      15     24     ``spare_<c>_<r>_oai0``
xor        sg13g2_xor2_1      1      15     24     ``spare_<c>_<r>_xor0``
inv        sg13g2_inv_2       2      30     48     ``spare_<c>_<r>_inv0``, ``inv1``
buf        sg13g2_buf_4       1      15     24     ``spare_<c>_<r>_buf0``
tiehi      sg13g2_tiehi       1      15     24     ``spare_<c>_<r>_tiehi0``, net ``..._net``
tielo      sg13g2_tielo       4      60     96     ``spare_<c>_<r>_tielo0`` to ``tielo3``
========== ================== ====== ====== ====== =======================================

The grid of each level is given below. Column c and row r count from the
south-west point, and the point of a cluster is at (x0 + 250 c, y0 + 250 r)
in the level's own coordinates. The block also carries the grid as the
database properties ``spare_grid`` and ``spare_points``.

======= ============ ============== ======== ============ ============================
Level   x0 (um)      y0 (um)        Clusters Spare area   Largest distance to a spare
======= ============ ============== ======== ============ ============================
lane    134.6        65.7           15       4,653.9 um2  213 to 222 um
top     2,429.8      132.56         24       7,446.3 um2  2,418 to 2,433 um
======= ============ ============== ======== ============ ============================

A change in metal reaches a spare as follows.

1. Disconnect the spare's inputs from its tie net. The tie cell stays, and
   its other loads stay tied.
2. Connect the inputs and the output in the routing layers only. Every base
   layer, the cells' places and the fill stay as they are, which a
   ``[frozen]`` table of the sign-off configuration holds with
   ``base_layers``.
3. A spare flop used as a register gets its clock from a leaf net of its
   clock group's tree, its reset from the group's reset net, its scan enable
   from ``scan_en``, and is spliced into a chain segment of that group (the
   scan data of the next flop moves to the spare's Q). The scan shift
   simulation then runs on the changed netlist, since the chain lengths
   change.
4. Route the touched nets again on the routed database and sign off the
   change like any other release.

The largest distance is taken from the centre of every standard cell of
the level to the nearest spare of each of the nine kinds (``make
spare-check``, runs L8 and T16). In the lane every cell lies within 222 um
of a spare of each kind. In the top the farthest cells are the port buffers
at the west edge, in the plain channel where the plan puts no spares, up to
2.43 mm from the nearest cluster. A change there reaches a spare over a
long wire, for which each cluster holds a ``sg13g2_buf_4``.

The spares draw leakage only. Their outputs are unloaded, and every input is
held by a tie cell.

From release 1.2.2 on every spare of both levels is unused. The tops of
runs T18 and T19 were laid out again from their RTL, so the function that ECO 1 had put on seven
spares is now ordinary logic, and the top's 24 clusters stand at their grid
points as in release 1.2.

12. Open items
==============

The pending list holds two rows of the project's own: the shift-mode model
ports of section 8.2 and the lane supply grid below. The items below are
still open.

============================= ============================================================
Item                          State
============================= ============================================================
lane supply grid              a miss against the requirement of a partition grid on
                              Metal5 and TopMetal1: the lane's Metal1 rails are tied to
                              TopMetal1 directly, and Metal5 runs only in its SRAM's own
                              grid (design specification, section 7); the lane's drops
                              stay within its share, 0.059% and 0.048% in the functional
                              workload and 0.104% and 0.133% in the shift workload (section 9);
                              restoring the grid needs a new lane layout, since the lane
                              routes signals on Metal5 (run L8)
top models in shift mode      the ring and scan ports are pessimistic against the netlist
                              by their common clock credit (section 8.2), up to 0.326 ns
                              at slow (ring in) and 0.144 ns at fast (run T19); listed in
                              the pending list
core reset against a ring     a core reset less than one ``ring_clk`` period before the
answer                        edge that takes the core's answer may give the complete
                              answer instead of the error (interface specification,
                              section 7.2); no synchronous design removes that window
IDCODE                        releases 1.2.2 to 1.2.4 read 0x20554943, as release 1.2.1
                              does
first refresh count           the bench holds ``REFRESH_MAX`` of a first refresh between
                              the specification's budget and the span from the 512th
                              pair, not to the clock; no drawn mutant lies on the new
                              lines of the count (record R17)
spare cells                   all unused; the top's port buffers in the west channel lie
                              up to 2.43 mm from a spare, since the plain channels hold
                              none (section 11)
flow-only test paths          the flow's constraints leave ``test_mode`` free, and its
                              path through the reset bypass ends the flow's setup repair
                              at -0.53 ns after global routing (run T19); ``test_mode``
                              is static in every sign-off mode, where the path is not
                              timed
size                          23,686 cells a lane (L8) and 24,706 in the top (T19)
                              without spares, 1,398 of them diodes, against estimates
                              of 18,000 and 16,000, with ``NOTCH_CHANNELS`` at 1
antenna and TM2.bR checks     sign-off reads neither; the project's own checks on the
                              final GDS stand in (section 15), and the kit's own TM2.bR
                              rule, as KLayout runs it, flags none of the pairs that the
                              rule describes (record R19)
RTL comparison                296 of 5,350 compare points of the lane, the Booth
                              multipliers' products, rest on the sign-off command's random
                              runs and are not proved
mutants                       lane mutants 14 and 16 survive because they are not
                              observable at the top's ports, and control mutants 95, 100
                              and 106 because a memory without a fault passes BIST with
                              those port controls changed; the top's survivors are
                              5, 6, 9 and 27 (record R03)
smallest margins              top hold +0.069 ns at fast in capture mode (run T19); lane
                              hold +0.073 ns (run L8)
============================= ============================================================

The lane's timing views carry no derates on their delay arcs on purpose,
because the top's constraints derate every cell delay, the lanes' arcs
included. Their setup and hold arcs carry the lane's own 5% derates.

13. Release 1.2.2
=================

Release 1.2.2 mends two faults of the top. ``REFRESH_MAX`` counts the first
refresh after ``det_enable`` from the start of its block load, so no wait for
a block enters it, and a reset of one side no longer corrupts a ring access or
a memory write under way on the other (interface specification, sections
7.2, 7.3, 8 and 11). The top is laid out again from the patched RTL by the
flow of release 1.2 with one added step (design specification, section 6.3),
inside release 1.2's outline, pins, pin order, taps and power masks (TopVia2
and TopMetal2), which sign-off's ``frozen`` item holds. The lane is release
1.2's (run L8). The IDCODE stays 0x20554943, so software cannot tell release
1.2.2 from release 1.2.1 by it.

The chip takes the views below again from the hand-off of release 1.2.2
(``make eco2-handoff``, ``build/eco2/handoff/``), whose manifest names the
release, the patches and the new run.

============================================ ===============================================
View                                         Release 1.2.2
============================================ ===============================================
top GDS (``uic_top.gds``)                    taken again: every layer of the top's own cells
                                             and wiring, the lanes and the power masks
                                             unchanged
top netlists (``uic_top.v``,                 taken again
``uic_top_pg.v``)
top SPEF of each RC corner                   taken again
top Liberty models                           taken again
top SDC of each mode                         unchanged in content
top abstract (``uic_top.lef``)               unchanged: outline, 266 pins and taps equal to
                                             release 1.2's (``make eco2-abstract-compare``)
west-edge pin order                          unchanged
lane GDS, LEF, Liberty, netlists and SPEF    unchanged, run L8
IR drop results                              taken again (section 9), with the shift
                                             workload's activity restored
============================================ ===============================================

Software that relied on ``REFRESH_MAX`` including the wait for the first
block now reads a shorter first refresh. ``STATUS[3]`` reads 0 while BIST
done is 0, as before.

14. Release 1.2.3
=================

Release 1.2.3 keeps the layout of release 1.2.2 (runs L8 and T18) and
replaces the lane's Liberty views with those of section 8.3. The top's
timing models are computed with the new views. The IDCODE stays
0x20554943.

The chip takes the views below again from the hand-off (``make
eco2-handoff``, ``build/eco2/handoff/``), whose manifest names release
1.2.3.

============================================ ===============================================
View                                         Release 1.2.3
============================================ ===============================================
lane Liberty (``uic_lane_<corner>.lib``)     taken again: output tables measured with each
                                             load's own reduction, outputs without
                                             capacitance
top Liberty models                           taken again, computed with the new lane views
top and lane GDS, netlists, SPEF, LEF, SDC   unchanged from release 1.2.2
and west-edge pin order
IR drop results                              unchanged from release 1.2.2
============================================ ===============================================


15. Release 1.2.4
=================

Release 1.2.4 lays the top out again (run T19) with two changes to the copy's
flow of release 1.2.2 (design specification, section 6.4). A diode stands
beside every lane and SRAM input that no tie cell drives and beside every
top gate that a lane output drives, 1,288 diodes in all, so that no gate
inside a lane or an SRAM is charged by the top's wiring beyond the kit's
antenna ratio. The VSS strap of the strip south of the lanes moves 3 um
south on TopMetal2, with its TopVia2 arrays, so that it keeps the kit's 5 um
beside the VDD strap (TM2.bR). The RTL, the lane (run L8), the outline, the
pins, the pin order and the taps are those of release 1.2.3, and the IDCODE
stays 0x20554943.

The chip takes the views below again from the hand-off (``make
eco2-handoff``, ``build/eco2/handoff/``), whose manifest names release
1.2.4.

============================================ ===============================================
View                                         Release 1.2.4
============================================ ===============================================
top GDS (``uic_top.gds``)                    taken again: the top's own cells and wiring,
                                             with the diodes, and the south VSS strap and
                                             its TopVia2 arrays 3 um further south
top netlists, SPEF of each RC corner and     taken again
Liberty models
top abstract (``uic_top.lef``)               outline, 266 pins and taps unchanged; the
                                             TopMetal2 obstruction of the south VSS strap
                                             lies 3 um further south
top SDC of each mode and west-edge pin       unchanged
order
lane GDS, LEF, Liberty, netlists and SPEF    unchanged, run L8
IR drop results                              taken again (section 9)
============================================ ===============================================

On the final GDS the project's antenna check finds no gate over the kit's
ratio, with the lanes' and SRAMs' own metal and gates counted, and no
TopMetal2 pair breaks TM2.bR (record R19).

The chip's own wiring to the top's ports is not covered by these diodes. The
top's inputs reach port buffers, whose gates the chip's antenna check must
count with the chip's own wire, since the top's abstract carries no antenna
values (section 8.1).
