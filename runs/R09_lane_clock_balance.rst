.. ============================================================================
.. R09_lane_clock_balance.rst : top ECO run T10f, lane clocks at the mean
.. ============================================================================

==================================
R09 Lane clocks against the mean
==================================

Run T10e met setup in every mode but missed output hold at the lanes'
sample outputs and one scan crossing into the top. This record covers the
cause, the two-pass ECO that followed (run T10f) and the test added for
memory BIST.

1. Cause
========

The flat timing of T10e with L6f shows where the lanes' registers are
clocked. Lane 2's output register sits 1.53 ns inside the lane, behind its
clock pin, while the top's reference register sits behind the delay chain
that the tree builder put ahead of the top's registers:

::

  20.818 ^ u_clkctl/u_lane_gate_2/u_cell/GCLK (sg13g2_slgcp_1)
  20.953 ^ eco_gate_driver_2/X (sg13g2_buf_8)
  21.129 ^ eco_gate_repeater_2_1/X (sg13g2_buf_8)
  22.683 ^ u_lane2/u_output/cln_data[12]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
  23.505 v cln_data_2[12] (out)
  ...
  23.902 ^ u_clkctl/phase[0]$_DFF_PN0_/CLK (sg13g2_dfrbpq_1)
  -0.447   slack (VIOLATED)

The lane's registers were clocked 3.15 ns after the edge and the top's mean
was 4.37 ns (shift mode, slow corner). The lane's Liberty view folds its
tree into the arcs, so neither the tree builder nor the ECO saw the gap.
Before run T10e the lane gates drove their long nets with 0.3 to 3.5 ns of
slew, which hid most of it. The gate drivers of T10e sharpened those edges
and moved lanes 0, 2 and 3 about 0.5 to 0.9 ns earlier.

The same gap showed in the flat run as input hold misses at the feedback
port registers, because there the mean counts the lanes' registers too.

2. Fix
======

``flow/uic_top/lane_insertion.tcl`` times the routed lane on its own and
writes the mean clock arrival at its registers, counted from its clock port
without the port's driving cell: 1.532 ns at the slow corner for L6f (0.748
ns at the fast corner). ``flow/uic_top/lane_clock.tcl``, a step of the ECO,
adds the pin's arrival on the routed top and puts delay cells
(``sg13g2_dlygate4sd1_1``, then ``sg13g2_buf_4`` for the last tenth of a
nanosecond) ahead of each lane's root gate until the lane's registers reach
the top's mean within 0.1 ns. The chain sits ahead of the gate, so
``scan_clk_out`` keeps lane 3's phase.

The first trial put the step in the same session as the gate drivers (run
T10e2, stopped). A net that a step rewires keeps its old extracted load until
it is routed again, so the gates still drove their full nets in that
session:

::

  lane clock: lane 3 registers from 5.371 to 5.371 ns with 0 stages

against about 3.6 ns on the routed database. The ECO therefore runs in two
passes. The first moves the port registers' clocks, adds the gate drivers,
moves read registers and repairs, and is routed and extracted. The second
sets the lane clocks on that extraction and repairs hold and slew again.

Both passes read the committed flow constraints again with the parasitics
in place, so the port delays count from the register nearest the mean of
the routed tree. Until now the ECO read the SDC that the flow wrote at the
clock tree stage, whose reference register had moved by the time of the ECO.

The probe of T10e's final database that sized the fix read the shift
constraints in sessions of one corner each. With both corners loaded in one
session, the launch side of a generated clock was timed with the fast
delays and the capture side with the slow ones (-1.16 ns where a session of
its own gave -0.49 ns). The ECO itself reads only the flow constraints,
which have no generated clock, and its func figures matched sign-off's
within 0.01 ns.

3. Run T10f
===========

The ECO's own timing of the second pass, slow corner:

::

  lane clock: top mean 4.299 ns, lane insertion 1.532 ns
  lane clock: lane 0 registers from 3.432 to 4.224 ns with 5 stages
  lane clock: lane 1 registers from 4.247 to 4.247 ns with 0 stages
  lane clock: lane 2 registers from 3.277 to 4.266 ns with 6 stages
  lane clock: lane 3 registers from 3.628 to 4.245 ns with 4 stages

Sign-off on T10f met setup and hold in every mode and corner, with no
slack item failing, and passed clocks, ir, routing, LVS, gatesim and flat
timing (``make flat-timing``, 8 of 8 sessions). It left three items open:

::

  antenna     net1581 on Metal4 at fanout1576/A (ratio 371.76, at most 200.00),
              lane_scan_out[16] on Metal4 at u_clkctl/g_lane_reset[2].release_q$_DFF_PN0_/SCD (ratio 500.52)
  electrical  slew u_work_bank0/u_macro/A_DIN[22] 0.6227 ns (at most 0.5952)
              capacitance u_work_bank1/u_macro/A_DOUT[13] 64.91 fF (at most 64)
  design      bench/runs: 13 runs (at most 12); bench/inside: 2 binds into the design

The design items came from a memory BIST run with a stuck read bit, which
was added to the bench in this pass and taken out again (section 5).

* The ECO's one round of diodes left the two nets over the ratio. It now
  runs up to three rounds while violations remain.
* ``u_work_bank0/hold3007``, a ``sg13g2_dlygate4sd3_1`` that hold repair put
  beside its driver, drove A_DIN[22] over 174 um. A step after the repair
  (``flow/uic_top/sram_inputs.tcl``) moves a delay cell whose only load is
  an SRAM pin more than 40 um away in front of that pin.
* u_work_bank1's read register for A_DOUT[13] stood 183 um from its pin.
  Placement's read-register step (``flow/uic_top/global_place.tcl``) decides
  the pin's edge by comparing the pin's centre with the macro's edges, and
  so took the pins on the west edge of the turned SRAMs for north ones. The
  ECO's ``flow/uic_top/read_registers.tcl`` takes the nearest edge instead
  and moves every read register more than 80 um from its pin. The placement
  step keeps its test until the top is placed again.

4. Run T10g
===========

Run T10g is the ECO of commit b8bad54 on the routed database of run T10.
The first pass moved 61 read registers and, after repair, 90 delay cells in
front of their SRAM pins:

::

  read registers: 61 moved back in front of their SRAM pins
  sram inputs: 90 delay cells moved in front of their SRAM pins
  max displacement           64.8 u

Two rounds of diodes took the first pass's antenna violations from 15 to 0.
The second pass set the lane clocks:

::

  lane clock: top mean 4.300 ns, lane insertion 1.532 ns
  lane clock: lane 0 registers from 3.420 to 4.212 ns with 5 stages
  lane clock: lane 1 registers from 4.245 to 4.245 ns with 0 stages
  lane clock: lane 2 registers from 3.272 to 4.261 ns with 6 stages
  lane clock: lane 3 registers from 3.626 to 4.243 ns with 4 stages

The full sign-off run on T10g (``--record``):

::

  PASS  antenna      1 of 1 items passed
  PASS  electrical   37 of 37 items passed
  PASS  slack        78 of 78 items passed
  PASS  clocks       44 of 44 items passed
  PASS  ir           2 of 2 items passed
  PASS  drc          3 of 3 items passed
  OPEN  mutants      1 of 2 items passed
  SIGNOFF OPEN uic_top (not signed off): 29 passed; open: mutants

The table compares the three ECO runs of this record with T10e. Slack is
sign-off's worst over every mode and corner, and flat timing is
``make flat-timing`` with L6f.

================================== ============ ============ ============
Figure                             T10e         T10f         T10g
================================== ============ ============ ============
setup, worst (ns)                  +0.203       +0.243       +0.220
hold, worst (ns)                   -0.457       +0.059       +0.068
output hold at cln_data (ns)       -0.457       met          +0.117
flat setup, worst (ns)             +0.450       +0.611       +0.621
flat hold, worst (ns)              -0.447       +0.080       +0.088
port-register skew (ns)            0.314        0.314        0.320
antenna nets over the ratio        0            2            0
SRAM pins over slew or load        3            2            0
top standard cells                 24,164       24,248       24,221
hold buffers                       2.28%        --           2.32%
functional drop VDD / VSS (%)      0.600/0.456  0.600/--     0.601/0.456
power, functional (mW)             171.26       171.35       171.43
shift drop VDD / VSS (%)           0.323/0.198  --           0.312/0.201
================================== ============ ============ ============

Not run on T10f: the physical checks and the drop of VSS were not read
from that run.

The ECO script changed only in ways that the lane does not select (the SDC
read again, post-repair steps and antenna rounds are set by the top's make
file). The lane's ECO was run again with it (``make lane-eco`` into a
separate folder): its netlist, DEF, SPEF and SDC match L6f's apart from
their date lines, and KLayout's layout comparison found the two GDS files
identical.

5. Memory BIST test
===================

Survivor 12 of the top's mutants holds the March data value at 0, which
passes on fault-free memories. A run with one read bit of power bank 0 held
at 0 by a module bound into the kit's memory model caught it from zero
initial values:

::

  MBIST FAULT memory 7 bit 18 stuck at 0
  memory BIST done within 10469 clocks, MBIST_STAT 0x002
  BENCH FAIL mbist_fault: memory 7 fail flag 0, expected 1 (section 9)

The mutants check runs from random initial values, where the same mutant
gave MBIST_STAT 0x202, as the design without the mutant does, so it still
survived (T10f run). The design check also refused the run: the bench may
have 12 runs and must not reach inside the design. The run was taken out
again. ``make mbist-netlist-bad`` keeps the bound module, and the bench now
expects the forced memory's flag alone there.

6. Release trial of the lane
============================

A release run of the lane on L6f (``signoff run signoff/uic_lane.toml
--release``) passed 29 checks and failed on mutants:

::

  FAIL  mutants      1 of 2 items passed
          fail all: 83.333 % (at least 85), 25 of 30 caught (4 others proved equivalent)
  SIGNOFF FAIL uic_lane (not signed off): 29 passed; failed: mutants

At a release only the top-level testbench counts, and the lane's own
bit-exact bench, an extra bench, does not. The survivors are 5, 32 and 33
(capture block lock), 14 (capture enable during the BIST hold), 16 (notch
phase clear value) and control 90. The lane's normal sign-off run is not
affected.

A second release run on the same database, with the testbench of record R03's
third widening (commit d44ab16), passed:

::

  PASS  mutants      2 of 2 items passed, 1395 s
  SIGNOFF PASS uic_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults

The changed ``det_first`` run caught survivor 5, which gave 26 of 30 (86.7%,
4 more proved equivalent) and 15 of 20 in control logic (75%, at least 70).
Survivors 14, 16, 32 and 33 remain, with the reasons in record R03.

With the block-lock phase of record R03 added to the testbench (commit
1e32bfd), release runs of both final databases passed, the lane on L6f in
3,524 s at ``-j 3`` and the top on T10g in 2,838 s at ``-j 5``:

::

  SIGNOFF PASS uic_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS uic_top: 31 passed; not applicable: frozen, rebuilt, faults

The lane's mutants are 28 of 30 and 16 of 20 there, the top's 26 of 30 and
19 of 20. Timing, power and the recorded figures are those of the runs above.

