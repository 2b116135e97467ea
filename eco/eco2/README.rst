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

3. Own checks and hand-off
==========================

Release 1.2's own checks are run on ECO 2's top by ``make eco2-own``, with
the lane of release 1.2 (run L8). The top's database, floorplan, supply taps
and flow logs are those of the new run inside the patched copy, in
``build/eco2/work/uic_top``, and its netlist and parasitics are those of the
``uic_top_eco2`` sign-off run. The checks run one after the other, each in
its own folder ``build/eco2/checks/<check>``, and each exit code is kept
beside them in ``<target>.rc``. Every check is release 1.2's and keeps its
limits and bad inputs.

The own checks are listed in the table below.

====================== ================================ ================================================
Target                 Check                            Runs on
====================== ================================ ================================================
eco2-lane-view-check   ``lane-view-check``              the lane views of ``make lane-views`` against
                                                        L8, at the slews and loads of the
                                                        ``uic_top_eco2`` sign-off's database
eco2-flat-timing       ``flat-timing``, every mode at   netlists and corner SPEFs of the sign-off runs
                       both corners                     ``uic_top_eco2`` and ``uic_lane``
eco2-physical-checks   ``physical-checks``: lane        ECO 2's final top database with the new run's
                       utilization, top channels,       ``floorplan.json``, and L8's final database
                       hold-buffer share of both levels
eco2-scansim           ``scansim``, no splice record    netlists of both final databases, the chain
                                                        lengths held to the stitching logs of the new
                                                        run and of L8
eco2-xcheck            ``xcheck``                       RTL, design file and testbench of the patched
                                                        copy
eco2-mbist-netlist     ``mbist-netlist``                netlists of both final databases, with the
                                                        patched copy's package, bench and expected
                                                        results
eco2-spef-compare      ``spef-compare`` of the top      own extraction of ECO 2's final top database
                                                        against the ``uic_top_eco2`` sign-off's
                                                        parasitics (the lane is compared in release
                                                        1.2's run)
eco2-spare-check       ``spare-check`` of both levels   ECO 2's final top database and L8's, without a
                                                        list of used spares, since the new run places
                                                        fresh clusters
eco2-ir-shift          ``ir-shift``                     a scan shift's activity on both netlists, the
                                                        supply taps of ``uic_top_eco2`` held to the new
                                                        run's ``power_sources.toml``
eco2-release-check     release 1.2 unchanged            the files of ``eco1-release-check``: release
                                                        1.2's synthesis, final databases and stage
                                                        stamps
====================== ================================ ================================================

The record of the release check, ``build/eco2/release_1_2.sha256``, is
written by ``make eco2-top`` before the copy's flow starts, and again only
when release 1.2's final GDS is rebuilt. The check fails when the record is
missing or is not older than ECO 2's final GDS, when a stage stamp has been
added or removed, and when any sum differs. ``make eco2-release-check-bad``
changes one sum in a copy of the record, and the check must fail on it and
name the file.

The hand-off of release 1.2.3 is written by ``make eco2-handoff-checks``,
which then checks the hand-off's own files with ``make -k``. The new run
keeps release 1.2's ports, pins, outline and power masks (the frozen table
of ``uic_top_eco2``), so its abstract must equal release 1.2's, and a
differing abstract stops the hand-off. The targets are given in the table
below.

====================== ================================================ ==============================
Target                 Runs                                             Output
====================== ================================================ ==============================
eco2-handoff           ``handoff.py`` for release 1.2.3 on ECO 2's      ``build/eco2/handoff``
                       final top database and GDS, the ``uic_top_eco2``
                       sign-off's parasitics, L8's abstract and the
                       Liberty views of ``make lane-views``; the
                       manifest names ECO 2 as a new run of the top
                       from ``build/eco2/src``, its patches and
                       ``eco2.mk``, and release 1.2's final top
                       database
eco2-abstract-base     ``top-abstract`` of release 1.2's final top      ``build/eco2/abstract/``
                       database, written again by the same script       ``release_1_2``
eco2-abstract          ``top-abstract`` of ECO 2's final top database   ``build/eco2/abstract``
                       with the taps of ``uic_top_eco2``
eco2-abstract-check    ``abstract-check`` of the hand-off's abstract    ``build/eco2/abstract/check``
                       against ECO 2's final top database
eco2-abstract-compare  ``abstract-compare`` of the hand-off's abstract  log only
                       with release 1.2's, which must be equal
eco2-models            ``top-models`` on ECO 2's final top database     ``build/eco2/model``
                       with the ``uic_top_eco2`` sign-off's parasitics
eco2-model-check       ``model-check`` of those models                  ``build/eco2/model/check``
eco2-pin-order         ``pin-order`` on ECO 2's final top database      ``build/eco2/handoff``
eco2-handoff-checks    ``eco2-handoff``, then ``eco2-pin-order``,       ``build/eco2/model/``
                       ``eco2-abstract-check``,                         ``handoff-check`` for the
                       ``eco2-abstract-compare`` and                    models
                       ``eco2-model-check`` on the hand-off's files
====================== ================================================ ==============================

The inputs can be named when they lie elsewhere. The variables below hold
the defaults.

========================= ===================================================
Variable                  Default
========================= ===================================================
``ECO2_TOP_DB``           ``build/eco2/work/uic_top/eco/results/6_final.odb``
``ECO2_TOP_GDS``          ``build/eco2/work/uic_top/eco/results/6_final.gds``
``ECO2_TOP_PLAN``         ``build/eco2/work/uic_top/floorplan/floorplan.json``
``ECO2_TOP_TAPS``         ``build/eco2/work/uic_top/floorplan/power_sources.toml``
``ECO2_TOP_LOGS``         ``build/eco2/work/uic_top/logs``
``ECO2_LANE_DB``          ``build/uic_lane/eco/results/6_final.odb``
``ECO2_LANE_GDS``         ``build/uic_lane/eco/results/6_final.gds``
``ECO2_LANE_LOGS``        ``build/uic_lane/logs``
``ECO2_SIGNOFF_DIR``      ``build/signoff/uic_top_eco2``
``ECO2_SIGNOFF_LANE_DIR`` ``build/signoff/uic_lane``
``ECO2_BASE_DB``          ``build/uic_top/eco/results/6_final.odb``
``ECO2_BASE_GDS``         ``build/uic_top/eco/results/6_final.gds``
``ECO2_RELEASE_RECORD``   ``build/eco2/release_1_2.sha256``
========================= ===================================================
