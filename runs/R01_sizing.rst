.. ============================================================================
.. R01_sizing.rst : notch channels from the first synthesis
.. ============================================================================

===================================
R01 Sizing of the notch channels
===================================

The lane was synthesized with ``NOTCH_CHANNELS`` at 1, 2 and 3 by Yosys with
the typical library and the SRAM as a black box, and at 2 and then 1 by the
lane flow (ORFS, ``ABC_AREA``, hierarchical). The table gives the counts.

=============== =============== ============== ==========
Channels        Yosys (typical) Lane flow      Flops
=============== =============== ============== ==========
1               22,968          28,053         1,639
2               32,198          39,132         2,183
3               41,350          not run        2,727
=============== =============== ============== ==========

A notch channel costs about 9,000 to 11,000 cells, because its eight
multipliers (13 x 10 bits) are built from gates: the kit has no full-adder
cell. The predictor's eight 14 x 13 multipliers take about 12,800 cells. The
plan's estimates (4,500 a channel, 4,000 for the predictor) were therefore low
by a factor of two to three. Placement added 883 cells (3%) to the lane of one
channel (run L4).

One channel per port comes nearest the 18,000-cell placed lane, so
``NOTCH_CHANNELS`` is 1. Each port then has one notch channel, and a second
ingress tone is left to the predictor. The top-level testbench's workload
drives one tone per port. Its ``tone_hold`` run shows the predictor taking a
second tone down by 42 dB at step shift 0. Function was neither cut nor
padded to reach the size.

A single channel per port made the swap of R16 a matter of one channel
moving between two tones. The peak list therefore counts the average of a
bin that a channel holds twice (a 3 dB hysteresis), which ``tone_hold``
covers on ports 1 and 2.
