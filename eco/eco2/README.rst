.. ============================================================================
.. README.rst : ECO 2, release 1.2.2 as a new top run
.. ============================================================================

=====================
ECO 2 (release 1.2.2)
=====================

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

The hand-off of release 1.2.2 is written by ``make eco2-handoff-checks``,
which then checks the hand-off's own files with ``make -k``. The new run
keeps release 1.2's ports, pins, outline and power masks (the frozen table
of ``uic_top_eco2``), so its abstract must equal release 1.2's, and a
differing abstract stops the hand-off. The targets are given in the table
below.

====================== ================================================ ==============================
Target                 Runs                                             Output
====================== ================================================ ==============================
eco2-handoff           ``handoff.py`` for release 1.2.2 on ECO 2's      ``build/eco2/handoff``
                       final top database and GDS, the ``uic_top_eco2``
                       sign-off's parasitics and L8's views; the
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
