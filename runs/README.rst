.. ============================================================================
.. README.rst : run table of both levels
.. ============================================================================

==========
Run record
==========

Every flow run that decided something has a row below and, where it changed
the design or the flow, a record of its own. Slack is at the slow corner
(1.08 V, 125 C) in mode func with 5% derates and 0.3 ns setup uncertainty,
from ``flow/report_modes.tcl`` on the saved database. Hold before the clock
tree is shown for completeness: it is repaired after the tree, which no run
has reached yet. Overflow is global-route overflow, where a global route was
run. No run has reached detailed routing, so no DRC count exists.

The table lists the runs in order.

====== ========== ========== =========== ======== ======== ======== ========== ====== ======================================
Run    Commit     Level      Stage       WNS (ns) TNS (ns) Hold     Overflow   DRC    Area
====== ========== ========== =========== ======== ======== ======== ========== ====== ======================================
L1     5938d35    uic_lane   synthesis   --       --       --       --         --     39,132 cells (2 channels, earlier RTL)
L2     5938d35    uic_lane   synthesis   --       --       --       --         --     28,053 cells, 319,075 um2 + SRAM
L3     a4813d6    uic_lane   placement   +0.159   0.000    -0.318   not run    --     28,936 cells, 47.85% (top region 1000)
L4     7d03534    uic_lane   placement   +0.235   0.000    -0.328   not run    --     28,939 cells, 47.86% (top region 710)
T1     7d03534    uic_top    synthesis   --       --       --       --         --     20,693 cells
T2     100d6f2    uic_top    placement   -1.805   -8.349   -0.456   424        --     lanes as blocks, die 3,272 x 2,351 um
T2b    48bcf89    uic_top    placement   -0.780   -3.484   -0.446   966        --     run level registered, channel adjust
T3     8523ac4    uic_top    placement   +0.076   0.000    -0.489   248        --     22,462 cells, 317,355 um2
T4     1d47134    uic_top    placement   +0.292   0.000    -0.460   220        --     22,449 cells, channels 39.90 um
====== ========== ========== =========== ======== ======== ======== ========== ====== ======================================

Records:

* ``R01_sizing.rst``: ``NOTCH_CHANNELS`` from the first synthesis.
* ``R02_lane_placement.rst``: the lane's first placements.
* ``R03_mutants.rst``: the top-level testbench against the drawn mutants.
* ``R04_top_placement.rst``: the top's placements with the lanes as blocks.
