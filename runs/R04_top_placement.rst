.. ============================================================================
.. R04_top_placement.rst : top placements with the lanes as blocks
.. ============================================================================

==============================
R04 Top placements
==============================

The top was placed with the four lanes as hardened blocks, from the lane's
abstract of run L4 (LEF with Metal1 to Metal5 obstructed and the TopMetal1
slots open, Liberty views written one corner a session). The die is
3,272.4 x 2,351.2 um, the west channel 40 um wide.

Run T2 missed the placed-timing target by 1.3 ns:

::

  u_mbist/mem_bist_hold[0] -> u_fft/refresh_cnt[31]   slack -1.805 ns
    hold fanout in two buffers                         2.2 ns
    run level and 32-bit increment                     8.0 ns

Synthesis had merged the BIST hold of the five SRAM wrappers with the hold
into the detector, so one register drove the wrappers and the three
detector units. The run level (enable and not hold) is now a register in
each detector unit. The wrappers still gate their enables with the hold
itself, so no macro sees the extra clock. Setup repair was added before
detailed placement, as in the lane.

Run T2b then read -0.780 ns on the refresh count behind the run level and
-0.62 ns on the butterfly's write data, which feeds both FFT banks while the
twiddle table lay between them in the SRAM column. The count's increment is
now computed a clock ahead (the count moves once a refresh), and the column
order is power bank 0, twiddle table, FFT bank 0, FFT bank 1, power bank 1.

T2b also tried less pin-access reserve on Metal2 and Metal3 in the west
channel. Its global route overflowed in 966 gcells against 424, so the
change was withdrawn.

========================= ======== ======== ======== ======== ==========
Figure                    T2       T2b      T3       T4       Target
========================= ======== ======== ======== ======== ==========
setup WNS, func (ns)      -1.805   -0.780   +0.076   +0.292   >= -0.49
setup WNS, shift (ns)     -1.805   +0.651   +0.769   +0.726   >= -0.49
setup WNS, fast (ns)      +2.336   +2.331   +2.335   +2.341   >= -0.49
hold WNS, func (ns)       -0.456   -0.446   -0.489   -0.460   after tree
global-route overflow     424      966      248      220      0
channels between lanes    40.32    40.32    40.32    39.90    <= 40 um
========================= ======== ======== ======== ======== ==========

The slack of capture and mbist equals that of func in every run, since the
same core clock times them. T4's worst setup path runs from the FFT fetch
register into a multiplier operand register.

Every overflow of T3 and T4 lies in the west channel, near the middle group of
pins between lanes 1 and 2, where the sample nets of all four ports run
north and south past each other (58 port nets cross the channel's middle).
It must be cleared before detailed routing. T3's channels between lanes
were 40.32 um, because the lane pitch was rounded up to the routing track.
The generator now rounds it down, which gives 39.9 um (run T4, die
3,272.4 x 2,347.38 um).

.. image:: img/uic_top_placed.png

Not run: clock tree, hold repair, routing, flat timing across both levels.
