.. ============================================================================
.. README.rst : ECO 2, release 1.2.2 on ECO 1's top
.. ============================================================================

=====================
ECO 2 (release 1.2.2)
=====================

ECO 2 counts the first refresh after ``det_enable`` is set from the start of
its block load, and keeps the registers that another clock domain samples,
and the address, data and write-enable registers of the top's SRAMs, over
their own side's reset. Release 1.2's RTL, testbench and model stay as
released. ECO 1's patches and then the patches in this folder are applied in
a copy under ``build/eco2/src`` by ``make eco2-src``, and the top is laid out
again from that copy.

1. Bench changes
================

The testbench patch is ``tb.patch``. The bench keeps its twelve runs, and
the new check goes into ``det_first`` after its block-lock part.

========== ===============================================================
Run        Check of release 1.2.2
========== ===============================================================
det_first  after a core reset and the 256 ``TWIDDLE`` writes, ``CTRL`` is
           written 0x00000A81 with ``adc_valid`` low on every port, and
           512 valid pairs follow on every port 5,746 clocks later. Once
           ``REFRESH_CNT`` reads 1, ``CTRL`` is written 0x00000A80 and
           ``REFRESH_MAX`` must lie between 5,632 and 6,000 clocks and
           must not exceed the clocks from port 0's 512th pair to that read
========== ===============================================================

The first refresh runs from the start of its block load (interface
specification, section 8), which comes after the edge that samples the
block's 512th pair (section 6.2), and it ends before ``REFRESH_CNT`` reads 1. A count that takes in the wait for the block
therefore exceeds that span. The lower bound is the part of the cycle
budget (design specification, section 3) that a first refresh cannot
shorten: 512 clocks of load, 4,608 of the nine stages and 512 of the split,
one working-bank access a clock. A count that starts later than the load
falls below it. On the patched copy ``REFRESH_MAX`` reads 5,728, and
``REFRESH_CNT`` reads 1 at 5,783 clocks after port 0's 512th pair.

The expectations that the change alters are listed below with their
reasons. No other check was weakened or removed.

========== ========================== ============================== ============================== =========================================
Run        Check                      ECO 1                          ECO 2                          Reason
========== ========================== ============================== ============================== =========================================
workload   ``FIGURE refresh_cycles``  5,731                          5,728                          the longest refresh of the run was its
                                                                                                    first, which now starts at its block load
every run  folder of the expected     ``build/eco1/src/tests/cases`` ``build/eco2/src/tests/cases`` the sign-off runs ECO 2's copy from the
           results                                                                                  project's root, and the copy's files
                                                                                                    come from its own model
========== ========================== ============================== ============================== =========================================

As in ECO 1, the bench falls back to ``tests/cases`` when the copy's folder
does not exist, so the copy's bench also runs inside the copy.

1.1 Release 1.2's count
-----------------------

``bad/refresh_start.patch`` puts back release 1.2's restart condition in the
patched copy's ``uic_fft``, under which the count restarts only while the
engine is idle. This command repeats the bench on it::

    make eco2-bench-bad

The target copies ``build/eco2/src`` to ``build/eco2/bad/src``, applies the
patch, runs the sign-off command's bench alone on it (output in
``build/signoff/eco2.bench-bad``) and passes only when the sign-off fails
with ``det_first`` as its one failed run, on the first refresh's
``REFRESH_MAX``. The patch changes the RTL alone, so the bench reads the
patched copy's expected results. With release 1.2's count, ``det_first``
reads ``REFRESH_MAX`` 12,034 against the span of 5,783 clocks, which also
exceeds the 6,000 of the limit, and the eleven other runs pass.
