.. ============================================================================
.. R03_mutants.rst : mutants of the top-level testbench
.. ============================================================================

=======================
R03 Top-level mutants
=======================

The sign-off command draws 30 mutants over all modules of the top and 20 more
in control logic, and runs every testbench run on each. The lane
configuration, which also runs the bit-exact lane bench, caught 28 of 30 and
18 of 20 and passes. Mutants are inserted per instance, so a mutant in
``u_lane2`` can be caught only by the top-level testbench.

1. First widening
=================

The top configuration first caught 19 of 30 (bar 26) and 17 of 20 (bar 14).
The testbench was widened from the specification:

* ``det_first`` stops each port's stream at a known pair count, so that each
  refresh reads a known block, compares 128 ``POWER`` words exactly with the
  model with ``TWIDDLE`` and ``CTRL`` reads between them, and then compares
  every output pair bit for bit with the predictor on and a DC shift of 6.
* ``rst_ring`` starts a frame on the second ``ring_clk`` edge after the ring
  reset's release, which the node must ignore.
* ``shift`` pulses ``rst_n`` with pairs in the pipeline and checks that no
  stale ``cln_valid`` follows.

Those checks caught survivors 17, 18, 19, 29, 100 and 112, which gave 23 of 30
and 19 of 20 on run T9e.

2. Second widening
==================

The second set of checks was written for the survivors that a stimulus at the
ports can reach. The expected values come from the reference model, and
``scripts/gen_vectors.py`` defines the two new frozen scenarios itself.

* ``tone_nyquist`` ends with a frozen phase (``nyquist_sat``). Port 2 carries a
  full-scale tone at bin 256, and its refresh gives the notch step 0 from
  ``TRIM_CFG.init``. From 32 pairs after the resume the tone flips sign every
  16 pairs, which takes the error of sample 0 past +4095 in 100 pairs of the
  model. A channel on bin 256 repeats its phase every two clocks, so the model
  gives one stream for an even and one for an odd number of clocks between the
  apply and the resume. The port's output must equal one of them pair for
  pair. The phase also reads ``STEP`` and compares ``ASSIGN`` with the model.
* A second phase (``split_table``) writes every ``TWIDDLE`` word with
  {32767, -32768}, outside the documented table, and freezes a full-scale tone
  at bin 511 on port 0. Split butterfly 1 then gives bin 1 an imaginary part
  of 39,671 with every FFT stage inside 16 bits, and the first average of
  eight bins must equal the model's power.
* ``rst_ring`` sends a ``TWIDDLE`` write right behind a ``POWER`` read. Only the
  read may be answered, and the table must keep its word (interface
  specification, section 7.2).

The squarer row of survivor 11 differs only when an imaginary part lies
between 2^15 and 2^16. With the documented table no 12-bit block reaches
that. The model's largest imaginary part over full-scale tones and square
waves at eleven bins and six phases is 20,852 (bin 257), so the check needs a
table outside the documented values.

3. Third widening
=================

Two phases were added to existing runs, because the design check allows
twelve runs and no bind into the design.

* ``mbist`` ends with a second BIST start and a core reset 2,300 clocks later.
  March C- has then written ones over the whole twiddle table (its 256 words
  are done 1,536 clocks after ``BIST_EN`` rises) and does not write zeros
  again before clock 3,072. The reset ends the run and keeps the memories
  (interface specification, sections 10 and 11), so ``STATUS`` must read 0
  and ``TWIDDLE`` words 0, 85, 170 and 255 must read 0xFFFFFFFF.
* ``det_first`` starts the samples again only 64 clocks after the ``CTRL``
  write that enables the detector, instead of 8 clocks after the core reset.
  Port 0's request then comes before any block is complete and must wait for
  the first one (section 6.2). The old order hid a grant without a complete
  block, because the engine reads a block in address order and the writer
  stayed ahead of it.

A short trial on the mutant benches that the sign-off command had built
(``+signoff_mutant=N``, seed 1) showed the new phases fail on top survivor 12
(``TWIDDLE`` reads 0x00000000) and on lane release survivor 5 (port 0 bin 48
first average 116,781 against the model's 7,779,668 to 7,891,490), and pass on
the unmutated design with seeds 1, 2, 3 and 7.

4. Results
==========

The table gives the caught counts on the top before any widening, after the
first (run T9e), after the second and after the third. The second and third
come from ``signoff run signoff/uic_top.toml --only
lock,design,bench,mutants,coverage`` on the testbench of this record, with
the RTL frozen at commit 11da9a2.

================ ============ ============ ============ ============ ==========
Draw             First        T9e          Second       Third        Bar
================ ============ ============ ============ ============ ==========
all              19 of 30     23 of 30     25 of 30     26 of 30     26
control          17 of 20     19 of 20     19 of 20     19 of 20     14
================ ============ ============ ============ ============ ==========

The second set of checks caught survivors 7 (``tone_nyquist``, port 2 differs
from both model streams from pair 1073) and 11 (``tone_nyquist``, ``POWER``
bin 1 reads 0x5AA23A0D against 0x1AA23A0D), which left the draw over all
modules one below its bar. Coverage in the same run was 98.89% of lines and 97.96% of branches, as before. The twelve runs
took 6.87 s of CPU there, against 6.86 s in a run of the same command before
the second set, on a machine whose load varies. The simulated time grew by 9%,
all of it in ``tone_nyquist`` (487 us to 988 us).

The third set caught survivor 12 (``mbist``), which gave 86.7% and passes the
bar (commit 8960d23, output folder ``top_bench11``). Coverage and the other
items of that run passed, and the pending row of the top's mutants was
removed.

5. Survivors
============

No check at the ports was found for the mutants below. Each reason comes from
reading the RTL against the specification. No mutant was simulated beyond the
sign-off runs.

===== ======================================================= =====================================================
No.   Mutant                                                  Reason
===== ======================================================= =====================================================
5     DC settings decode inverted in ``u_lane0``              the top writes ``DC_CFG`` last and applies in the
                                                              next clock with the bus data unchanged, so the
                                                              active shift takes the same word
6     power window pipeline condition inverted                three more reads of the same word and three more
                                                              acknowledges follow the access; the earliest next
                                                              window request, behind an access abandoned by a
                                                              ring reset, arrives one clock after the last of them
9     power bank enable during the BIST hold stuck at 1       an enable without read or write changes nothing,
                                                              and March C- writes every word before it reads
27    capture SRAM enable during the BIST hold                a write in the hold goes to word 0 of block 0,
                                                              which the first valid pair after the hold rewrites
                                                              before any block completes
107   ring node's error capture on ``reg_ack`` stuck          ``reg_err`` changes only with ``reg_ack``, and after
                                                              a core reset of four ``ring_clk`` periods the ring
                                                              side reads ``core_err`` only after a new
                                                              acknowledge has loaded it
===== ======================================================= =====================================================

An earlier attempt at survivor 12 held one read bit of power bank 0 at 0
through a module bound into the kit's memory model, and expected that
memory's fail flag alone. From zero initial values the run caught the
mutant. The mutants check starts from random initial values, where the
mutated design gave the same status as the correct one, so the mutant still
survived, and the design check refuses a bind into the design and a
thirteenth run (run T10f, record R09). The run was taken out of the bench.
The bound module stays in ``make mbist-netlist-bad``. The third widening
catches the mutant without a fault, from what the run leaves in the memories.

6. Lane mutants at a release
============================

At a release the lane's mutants are judged with the top-level testbench
alone. With the two phases of section 3 it caught 26 of 30 (4 more proved
equivalent) and 15 of 20 in control logic (commit d44ab16). The survivors
then were 14, 16, 32 and 33, and in control logic 90, 95, 100, 103 and 106.

Survivors 32 and 33 turn the writer into the block under read. The writer
then stays behind the read address, so the data read is right, and only
which block is complete afterwards changes. ``det_first`` therefore ends
with a block-lock phase (commit 1e32bfd). Port 0 carries one tone whose bin
changes at every block (40, 72, 104, 136 and 168 for blocks 0 to 4). The
detector is enabled 128 pairs into block 3 and reads block 2 while the
writer ends block 3, which must then be written again (interface
specification, section 6.2). The stream stops at pair 2,400, before that
block is complete again, so port 0's second refresh must read block 2
again and bin 136 must stay empty. On the unmutated design bin 104 reads
36,006,016 and bin 136 reads 0. Survivors 32 and 33 and control survivor 103
read 4,499,250 in bin 136, an eighth of block 3's tone.

The release run of the lane on L6f with that testbench (output folder
``lane_release12``) caught 28 of 30 and 16 of 20 and gave SIGNOFF PASS. The
lane's own bench catches the survivors below. The reasons come from reading
the RTL against the specification.

===== ======================================================= =====================================================
No.   Mutant                                                  Reason
===== ======================================================= =====================================================
14    capture write enable stuck at 1 outside the BIST hold   the extra writes go to the word at the write
                                                              pointer of the block being filled, which the next
                                                              valid pair rewrites and no request reads
16    bit 10 of the notch phase set by a clear                the top writes phase increments of whole bins,
                                                              multiples of 2^14, so bits 0 to 13 of the phase
                                                              never change and never carry
90    notch step taken without an apply (control)             the top writes the step one to three clocks before
                                                              its apply; the bench's runs change a port's step
                                                              only while that port's stream is stopped, so no
                                                              update falls in between; a run that changes the
                                                              step on a running stream would show it, and is not
                                                              written yet
95    lane's BIST write enable inverted (control)             BIST reads become writes of the expected value and
                                                              BIST writes are dropped, so a memory without a
                                                              fault passes March C- and ends at 0 as before
100   capture read select kept on a functional read           the last BIST element of a capture memory reads
      (control)                                               through port B, which leaves the select at port B
106   lane's BIST port select stuck at 0 (control)            every BIST access goes through port A, which a
                                                              memory without a fault passes, and the next
                                                              functional read sets the select back to port B
===== ======================================================= =====================================================

7. Fourth widening: a step change on a running stream
=====================================================

Lane control mutant 90 makes the lane load a notch's step shift from the
shadow settings register in every clock, instead of at ``ctl_apply``. The
detector writes ``NOTCH_CFG`` a few clocks before it applies, so the mutant
scales the errors of those clocks with the new step. Every run changed a
port's step only while that port's stream was stopped, so no weight update
fell in that window (section 6).

``tone_nyquist`` now runs a third generated phase, ``step_change``, between
``nyquist_sat`` and ``split_table``, with no new run (the bench keeps twelve).
``tests/cases/README.rst`` (section 3.7) gives it in full. In short, port 0
carries a small tone at bin 256, and a frozen first refresh clears a channel
onto it at step 15 (``TRIM_CFG.init``), under which no weight moves and the
lane state repeats every two clocks. The bench then clears ``det_enable``,
writes ``TRIM_CFG`` with init 0 and sets ``det_enable`` with a DC shift of 2
(interface specification, sections 6.6 and 8). Port 0's next refresh keeps
the channel, without a clear, and applies step 0 and DC shift 2 while the
stream runs. The bench does not know the apply's clock. Because the lane
state repeats every two clocks, the output from the first pair that leaves
the steady pattern depends only on that clock's parity and on which of two
histories the frozen refresh left, and the generator writes one transient
of 48 pairs for each. The new DC shift marks the apply's clock in the
output, so a step taken early gives no accepted transient: the generator
stops unless a lane that takes the step 1 to 5 clocks early matches none.
The expected values come from the model and the specification. The RTL was
not read for them.

On the unchanged RTL the phase passes: port 0 follows the even history and
leaves the steady pattern at pair 6,701, and all 48 pairs equal the model's
transient. It passes with seeds 1, 2, 3 and 7, each from zero, all-ones and
random initial values (``+verilator+rand+reset+0`` to ``2``). A bench
variant that resumed the stream one clock later (not committed) took the
odd history and its clock without ``adc_valid``, and passed too.

``signoff run signoff/uic_lane.toml --only mutants`` then caught mutant 90
in ``tone_nyquist`` and in no other run (its ``90.log.cmd`` repeated, and
each of the twelve runs tried with ``+signoff_mutant=90``):

    BENCH FAIL tone_nyquist: port 0: 31 of 48 pairs from pair 6700 differ from
    the model's stream with the step and DC shift applied together, first at
    pair 6700 (sections 5.1, 5.2)

The mutated lane leaves the steady pattern one pair early, because its new
step acts before the DC shift. The variant that resumes one clock later
failed with mutant 90 as well, in the odd history (32 of 48 pairs from pair
6,702).

============================ ================== ================== ========
Draw                         Before             After              Bar
============================ ================== ================== ========
lane, all, both benches      28 of 30           28 of 30           26
lane, control, both benches  18 of 20           19 of 20           14
lane, all, top bench alone   93.3% (28 of 30)   93.3% (28 of 30)   --
lane, control, top alone     80% (16 of 20)     85% (17 of 20)     --
top, all                     26 of 30           26 of 30           26
top, control                 19 of 20           19 of 20           14
============================ ================== ================== ========

"Top bench alone" is the figure that the non-release run gives in its notes
as the one that binds at a release. ``signoff run signoff/uic_lane.toml
--release --only mutants`` was tried and refused ("SIGNOFF ERROR: a release
runs every check: drop --only"). The release runs with this bench, on the
final databases, are in record R12. The lane's survivors with the top
bench alone are now 14 and 16 and control mutants 95, 100 and 106. The
lane's own bench catches 95 and 100, and 106 survives both benches. The top's verdicts, its
coverage (98.89% of lines and 97.96% of branches) and its list of uncovered
points are the same as before the change. ``tone_nyquist`` grew from 101,189
to 115,050 core clocks (988 us to 1,123 us simulated). The bench check gave
``rtl_simulation_s`` 3.93 s for the twelve runs, against 3.72 s for the
unchanged bench on the same machine under other load. The figures of this
section come from commit 206ce7a (``--only design,bench`` on both levels,
``--only mutants`` on the lane and ``--only mutants,coverage`` on the top,
each passing), and the figures before it from the same commands on the
tree of the branch's starting commit (ef3b2e9).
