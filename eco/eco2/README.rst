.. ============================================================================
.. README.rst : ECO 2, release 1.2.2 on top of ECO 1
.. ============================================================================

=====================
ECO 2 (release 1.2.2)
=====================

ECO 2 changes the RTL of release 1.2.1 in two ways. In ``uic_fft`` the
refresh count restarts until the first block load after ``det_enable`` rises
reaches ``LOAD_READ``, so ``REFRESH_MAX`` counts the first refresh from the
start of its block load. Registers that another clock domain or an SRAM
samples are no longer cleared asynchronously by their own side's reset, and
only the SRAM enables keep that clear. The change is ``rtl.patch`` in this
folder, applied after ECO 1's patches in a copy under ``build/eco2/src`` by
``make eco2-src``, and the top is laid out again from that copy.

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
