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

2. Reset crossing check
=======================

A register that is cleared by its own side's reset while another clock
domain or an SRAM samples it can hand over a corrupt value when the reset
edge falls inside the sampler's setup and hold window. Two-state simulation
cannot show this, so ``reset_crossing.py`` looks for the structure in the
RTL. It reads the file list of the source tree's ``designs/uic_top.json``
with yosys (``read_slang``, ``hierarchy``, ``proc``, ``flatten``), with the
SRAM macros and the kit's clock gate and clock mux as black boxes. The clock
of every flop is traced back to one of the design's clock ports (``clk``,
``ring_clk``, ``tck``), through the clock gates and through the ring clock
mux on the input that the functional constraints select (``test_mode`` at 0).

Every flop with an asynchronous reset or set is reported when it reaches one
of the inputs below through combinational logic alone.

====================================== ===========================================
Sampler                                Inputs checked
====================================== ===========================================
flop clocked from another clock domain data, enable and synchronous reset, unless
                                       the flop is the first stage of a
                                       ``uic_sync`` synchronizer
SRAM macro of the top's                every input except ``A_CLK``, ``A_MEN`` and
``uic_sram_1p*`` wrappers (five)       ``A_BIST_*``
====================================== ===========================================

The memory enables are left out because an enable caught in mid-clear, with
address and data steady, makes the access whole or not at all. The BIST port
is left out, as are the lanes' capture memories, whose blocks are invalid
after a core reset and which sit in the hardened lane. Test-mode clocking,
the asynchronous reset pins themselves and the handshakes around each
synchronizer are not checked. A clock that cannot be traced to a clock port,
an unsupported cell or a yosys error ends the check with exit 2, findings
with exit 1.

The check runs on the ECO 2 copy, where it must pass, and on the ECO 1 copy
(release 1.2.1), where it must end with exit 1 and name ``req_data``,
``core_rdata``, ``core_err``, ``tw_din`` and ``bist_fail``::

    make eco2-reset-check
    make eco2-reset-check-bad

The results of both runs are given in the following table. Each took about
2 s after the copy was built.

=============== ====== ========================================================
Copy            Exit   Registers reported
=============== ====== ========================================================
release 1.2.1   1      22 registers, 307 bits (below)
release 1.2.2   0      none
=============== ====== ========================================================

The registers reported on release 1.2.1 are listed below by sampler.

====================================== ======================= ==========================================
Register                               Reset                   Sampled by
====================================== ======================= ==========================================
``u_ring_node.req_write``,             cleared by              ``reg_we``, ``reg_addr``, ``reg_wdata``
``req_addr``, ``req_data``             ``ring_domain_rst_n``   (``clk``)
``u_ring_node.core_rdata``             cleared by              ``req_data`` (``ring_clk``)
                                       ``core_rst_n``
``u_ring_node.core_err``               set by ``core_rst_n``   ``req_data``, ``resp_cmd`` (``ring_clk``)
``u_mbist.bist_fail``                  cleared by              ``u_tap.fail_held`` (``tck``)
                                       ``core_rst_n``
``u_fft.tw_wen``, ``tw_ren``,          cleared by              ``u_twiddle``
``tw_addr``, ``tw_din``                ``core_rst_n``
``u_fft.wb_wen``, ``wb_ren``,          cleared by              ``u_work_bank0``, ``u_work_bank1``
``wb_addr``, ``wb_din``                ``core_rst_n``
``u_power.pb_wen``, ``pb_ren``,        cleared by              ``u_power_bank0``, ``u_power_bank1``
``pb_addr``, ``pb_din``                ``core_rst_n``
====================================== ======================= ==========================================
