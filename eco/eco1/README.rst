.. ============================================================================
.. README.rst : ECO 1, release 1.2.1 on release 1.2's top
.. ============================================================================

=====================
ECO 1 (release 1.2.1)
=====================

ECO 1 adds the trim hold, ``CTRL[2]``, and moves the TAP's IDCODE to
0x20554943, as a metal-only change of release 1.2's top. Release 1.2's RTL,
testbench and model stay as released, and the change to each is a patch in
this folder, applied in a copy under ``build/eco1/src`` by ``make eco1-src``.

1. Bench changes
================

The testbench and model patches are ``tb.patch``, ``model.patch`` and
``vectors.patch``. The model's trim takes ``CTRL.trim_hold``, during which
every port's error sum and word count stand still, and setting
``det_enable`` still sets every step to ``TRIM_CFG.init``. The bench keeps
its twelve runs, and the new checks go into the runs below.

============== ===========================================================
Run            Check of release 1.2.1
============== ===========================================================
passthrough    ``CTRL[2]`` reads 0 after reset and reads back a 1 written,
               the unused bits of the same write reading 0
rst_core       the hold set before a core reset is 0 afterwards, ``CTRL``
               reading 0x00000A80
rst_ring       the hold set before a ring reset is still 1 afterwards
mbist          the hold set before a BIST start is still 1 after the run,
               with every other field but ``det_enable``
wanted_channel the feedback segments of ``trim_hold.hex`` (the hold set over
               a burst of error power above ``TRIM_HI``, ``det_enable``
               set during it, the hold released in the middle of each
               port's window), with ``CTRL`` read back after every write
               and the ``STEP`` of every port after every segment equal to
               the model's
rst_tap        IDCODE 0x20554943 in every existing IDCODE check
============== ===========================================================

The segments of ``trim_hold.hex`` are defined in the copy's generator and
described in the copy's ``tests/cases/README.rst``, section 3.8. The window
that the hold interrupts is completed to a mean of exactly ``TRIM_HI``, so a
single held word taken into it lowers the step, and four later windows lie
one error power unit from a threshold.

The expectations that the change alters are listed below with their reasons.
No other check was weakened or removed.

============== ============================== ============ ============ ==========================================
Run            Check                          Release 1.2  ECO 1        Reason
============== ============================== ============ ============ ==========================================
passthrough    ``CTRL`` after a write of      0x00000052   0x00000056   bit 2 is the ``trim_hold`` field, RW
               0xFFFFF05E
rst_tap        every IDCODE scan              0x10554943   0x20554943   version field 2 marks the metal revision
wanted_channel start of the detector          at once      in segment 3 ``det_enable`` rises during the hold;
                                                                        the run assigns no channel, so its
                                                                        checks see no other change
every run      folder of the expected         tests/cases  the copy's   the sign-off runs the copy's bench from
               results                                     tests/cases  the project's root, and the copy's files
                                                                        come from its own model
============== ============================== ============ ============ ==========================================

The bench reads its expected results from ``build/eco1/src/tests/cases``
when that folder exists, and from ``tests/cases`` otherwise, so the copy's
bench also runs inside the copy.

1.1 First draft of the hold
---------------------------

The first draft of the hold gated the trim's mean and let its sums and word
counts run (design review E1). A window filled during the hold then lost its
mean, and the words taken during the hold went into the window that ended
after it, which lowered the step. ``bad/mean_valid.patch`` makes that draft
from the patched copy's ``uic_trim``, and this command repeats the bench on
it::

    make eco1-bench-bad

The target copies ``build/eco1/src`` to ``build/eco1/bad/src``, applies the
patch, runs the sign-off command's bench alone on the draft (output in
``build/signoff/eco1.bench-bad``) and passes only when the sign-off fails with
``wanted_channel`` as its one failed run, on a step after the hold. The
draft changes the RTL alone, so the bench reads the patched copy's expected
results. On the draft, ``wanted_channel`` reads step 6 on every port after
segment 4, where the model gives 7, and the eleven other runs pass.
