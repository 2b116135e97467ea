.. ============================================================================
.. R03_mutants.rst : mutants of the top-level testbench
.. ============================================================================

=======================
R03 Top-level mutants
=======================

The sign-off command draws 30 mutants over all modules of the top and 20 more
in control logic, and runs every testbench run on each. The lane
configuration, which also runs the bit-exact lane bench, caught 28 of 30 and
18 of 20 and passes. The top configuration first caught 19 of 30 (bar 26) and
17 of 20 (bar 14).

Mutants are inserted per instance, so a mutant in ``u_lane2`` can be caught
only by the top-level testbench. The testbench was widened from the
specification:

* ``det_first`` stops each port's stream at a known pair count, so that each
  refresh reads a known block, compares 128 ``POWER`` words exactly with the
  model with ``TWIDDLE`` and ``CTRL`` reads between them, and then compares
  every output pair bit for bit with the predictor on and a DC shift of 6.
* ``rst_ring`` starts a frame on the second ``ring_clk`` edge after the ring
  reset's release, which the node must ignore.
* ``shift`` pulses ``rst_n`` with pairs in the pipeline and checks that no
  stale ``cln_valid`` follows.

Those checks caught survivors 17, 18, 19, 29, 100 and 112. The table gives
the result of the last mutant run.

================ ============ ============ ==========
Draw             Before       After        Bar
================ ============ ============ ==========
all              19 of 30     23 of 30     26
control          17 of 20     19 of 20     14
================ ============ ============ ==========

The survivors, and why no check at the ports was found for them:

===== ======================================================= =====================================================
No.   Mutant                                                  Reason
===== ======================================================= =====================================================
5     DC settings decode inverted in ``u_lane0``              at every apply the bus still holds the DC word
                                                              written one clock before
6     power window pipeline condition inverted                extra reads of the same address, and an extra
                                                              acknowledge after the window access has ended
7     upper clamp of the 13-bit notch error stuck             needs an error above 4095, which a notch weight
                                                              within full scale cannot give
9     power bank enable during the BIST hold stuck at 1       an enable without read or write changes nothing
11    one row bit of the power squarer stuck                  needs a bin part of 2^16; 12-bit input stays
                                                              below 2^15
12    March data value stuck at 0                             passes on fault-free memories and leaves them at 0
27    capture SRAM enable during the BIST hold                a write in the hold is overwritten before any
                                                              block completes
107   ring node's error capture on ``reg_ack`` stuck          ``reg_err`` changes only with ``reg_ack``
===== ======================================================= =====================================================

The item stays in the pending list with its figure.
