.. ============================================================================
.. README.rst : run table of both levels
.. ============================================================================

==========
Run record
==========

Every flow run that decided something has a row below and, where it changed
the design or the flow, a record of its own. Slack is at the slow corner
(1.08 V, 125 C) in mode func with 5% derates and 0.3 ns setup uncertainty.
Up to placement it comes from ``flow/report_modes.tcl`` on the saved
database, with hold before the clock tree shown for completeness. For a run
that reached the tree or routing it is the flow's own figure after repair,
and for a run with a sign-off run it is sign-off's worst over every mode,
marked (s). Overflow is global-route overflow. DRC is the detailed router's
marker count, or sign-off's deck result where marked (s).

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
L5     1d47134    uic_lane   tree        +0.05    0.000    +0.05    --         --     29,493 cells, 49.46% (L4 outline)
L6     ad90332    uic_lane   GDS         +0.71    0.000    -0.452   0          0      29,637 cells, 51.74%, die 2,416.8 x 536.76
L6e    ae05e17    uic_lane   ECO, GDS    +0.712s  0.000    +0.065s  --         0, 0s  29,703 cells, 51.82%, 1 cap miss (s)
L6f    239f26e    uic_lane   ECO, GDS    +0.713s  0.000    +0.065s  --         0, 0s  29,708 cells, 51.83%, SIGNOFF PASS
T5     a62cae0    uic_top    placement   +0.084   0.000    -0.463   0          --     die 3,176.4 x 2,347.38, west channel 40 um
T6     a62cae0    uic_top    global rte  -2.014   -188.7   --       0          --     stopped: scan_en budget, see R06
T7     ae05e17    uic_top    GDS         +0.065   0.000    -3.483s  0          0      24,044 cells; sign-off fails, see R06
T7e    ae05e17    uic_top    ECO, GDS    -0.081s  --       -3.483s  --         0      ECO trial, not taken
T8     233a621    uic_top    GDS         -0.988s  --       -0.202s  0          0, 0s  24,159 cells; TopMetal2 short at the pads, see R07
T9     233a621+   uic_top    GDS         +0.065   0.000    +0.051   0          0      T8 with the longer tap pads of 54ba8b1
T9e    108fbea    uic_top    ECO, GDS    -0.102s  --       +0.004s  --         0, 0s  24,220 cells, 2.27% hold buffers, see R07
L6f    239f26e    uic_lane   ECO, GDS    +0.713s  0.000    +0.065s  0          0, 0s  rebuilt from an empty build folder: same figures, SIGNOFF PASS
T10a   764b5f7-   uic_top    global rte  --       --       --       0          --     30 um trunks, 20 um stripes every 127 um; stopped, see R08
T10    764b5f7    uic_top    GDS         +0.38    0.000    -0.101   0          0      8 um stripes every 57.75 um, 17 router rounds to 0
T10e1  8f191a4    uic_top    ECO, GDS    -0.132s  -0.218s  +0.033s  --         0      port registers at the mean; sign-off stopped, see R08
T10e   34afae0    uic_top    ECO, GDS    +0.203s  0.000s   -0.457s  --         0      24,164 cells, 2.28% hold buffers; output hold misses, see R08
T10e2  b8bad54-   uic_top    ECO         --       --       --       --         --     lane clocks set in the gate drivers' session; stopped, see R09
T10f   b8bad54-   uic_top    ECO, GDS    +0.243s  0.000s   +0.059s  --         0, 0s  24,248 cells, lanes at the mean; antenna and 2 SRAM pins, see R09
T10g   b8bad54    uic_top    ECO, GDS    +0.220s  0.000s   +0.068s  --         0, 0s  24,221 cells, 2.32% hold buffers; all but mutants pass, see R09
L6f    1e32bfd    uic_lane   release     +0.713s  0.000s   +0.065s  --         0, 0s  release run with the widened bench: SIGNOFF PASS, mutants 28 of 30, see R03
T10g   1e32bfd    uic_top    release     +0.220s  0.000s   +0.068s  --         0, 0s  release run with the widened bench: SIGNOFF PASS, mutants 26 of 30, see R03
L6f    1e32bfd    uic_lane   clean make  +0.713s  0.000s   +0.065s  0          0, 0s  make -j3 signoff from a clean checkout: identical to L6f, SIGNOFF PASS, see R10
T10r   1e32bfd    uic_top    clean make  +0.224s  0.000s   +0.064s  0          0, 0s  same run: route equals T10, ECO differs from T10g; fails record alone, see R10
T10h   720903f    uic_top    ECO, GDS    +0.223s  0.000s   +0.062s  --         0, 0s  port registers ordered by name; a second ECO in a clean clone identical; 24,220 cells, see R10
L6f    d60d885    uic_lane   release     +0.713s  0.000s   +0.065s  --         0, 0s  release run in the clean clone: SIGNOFF PASS, mutants 28 of 30 and 16 of 20
L6f    56776ad    uic_lane   clean make  +0.713s  0.000s   +0.065s  0          0, 0s  second make -j3 signoff in the clean clone: SIGNOFF PASS, see R10
T10h   56776ad    uic_top    clean make  +0.223s  0.000s   +0.062s  0          0, 0s  same run: SIGNOFF PASS, every own check passes, exit codes 0, see R10
T10h   56776ad    uic_top    release     +0.223s  0.000s   +0.062s  --         0, 0s  release run in the clean clone: SIGNOFF PASS, mutants 26 of 30 and 19 of 20
L6f    bfda917    uic_lane   clean make  +0.713s  0.000s   +0.065s  0          0, 0s  new machine, empty build: figures equal to L6f, SIGNOFF PASS, 30 checks, see R11
T10h   bfda917    uic_top    clean make  +0.223s  0.000s   +0.062s  0          0, 0s  same run: figures equal to T10h, SIGNOFF PASS, 31 checks, own checks and make handoff pass, see R11
L6f    ef3b2e9    uic_lane   clean make  +0.713s  0.000s   +0.065s  0          0, 0s  make -j3 signoff from an empty build folder: same figures as L6f, SIGNOFF PASS, see R12
T10h   ef3b2e9    uic_top    clean make  +0.223s  0.000s   +0.062s  0          0, 0s  same run: same figures as T10h, SIGNOFF PASS, every own check passes, see R12
L6f    a535bf3    uic_lane   release     +0.713s  0.000s   +0.065s  --         0, 0s  release 1.0.1 with the step change: SIGNOFF PASS, mutants 28 of 30 and 17 of 20, see R12
T10h   34f9e38    uic_top    release     +0.223s  0.000s   +0.062s  --         0, 0s  release 1.0.1: SIGNOFF PASS, 31 checks, mutants 26 of 30 and 19 of 20, see R12
L7     6397613-   uic_lane   synthesis   --       --       --       --         --     21,908 cells, 289,345 um2 + SRAM: Booth, Brent-Kung, see R13
L7a    6397613-   uic_lane   placement   +0.134   0.000    -0.364   not run    --     22,962 cells, outline 2,181.6 um at 21% growth
L7b    6397613    uic_lane   placement   +0.107   0.000    -0.364   not run    --     22,983 cells, 309,656 um2, outline 2,215.2 um: gate passed
T11a   6397613-   uic_top    placement   +0.105   0.000    -0.489   0          --     Brent-Kung, 20,258 cells: below the gate's +0.17 ns
T11b   6397613-   uic_top    placement   +0.493   0.000    -0.478   0          --     Kogge-Stone, lane outline of L7a
T11c   6397613    uic_top    placement   +0.659   0.000    -0.505   0          --     Kogge-Stone, 21,972 cells, 311,973 um2: gate passed
L7c    19c1b2a    uic_lane   ECO, GDS    +0.639s  0.000s   +0.084s  0          0, 0s  23,674 cells, 52.13%, 34.37 mW; antenna and rtl fail, top grid stops, see R13
L7d    5dcbd0a    uic_lane   ECO, GDS    +0.639s  0.000s   +0.089s  0          0, 0s  23,678 cells, 52.13%, 34.37 mW; make from an empty build folder, see R13
T12a   5dcbd0a    uic_top    ECO, GDS    --       --       --       0          0      development build: one load 302.8 fF over 300 at input442, see R13
T12r   5dcbd0a    uic_top    ECO, GDS    +0.233s  0.000s   +0.022s  0          0, 0s  same in the clean make: electrical fails on input442, see R13
T12    c7cfb77    uic_top    ECO, GDS    +0.239s  0.000s   +0.022s  --         0, 0s  23,579 cells, 169.55 mW, 26 port buffers sg13g2_buf_2; record run, see R13
L7d    af2c959    uic_lane   release     +0.639s  0.000s   +0.089s  --         0, 0s  release 1.1: SIGNOFF PASS, 30 checks, mutants 28 of 30 and 17 of 20
T12    67b402f    uic_top    release     +0.239s  0.000s   +0.022s  --         0, 0s  release 1.1: SIGNOFF PASS, 31 checks, mutants 26 of 30 and 19 of 20
T13    12edc79    uic_top    ECO         --       --       --       0          --     first ECO pass stopped: two gate repeaters with one name, see R14
T13    fb30217    uic_top    ECO, GDS    +0.607   0.000    +0.071   0          --     own extraction, max RC slow, min RC fast; lane 1's clock pin at 1.11 ns of slew, see R14
T13b   78b9321    uic_top    ECO, GDS    +0.604s  0.000s   +0.079s  0          --     every lane gate buffered, lane 1's pin at 0.162 ns; sign-off timing and layout items only
L7d    d438894    uic_lane   ECO, GDS    +0.639s  0.000s   +0.089s  --         0, 0s  release candidate, make from an empty folder: bit-identical to L7d, SIGNOFF PASS 29, see R14
T14    d438894    uic_top    placement   --       --       --       --         --     release candidate with the table views: repair_design stopped on signal 11 (output transitions 1e9 too large), see R14
L7d    52f6fc5    uic_lane   ECO, GDS    +0.639s  0.000s   +0.089s  --         0, 0s  second release candidate, make from an empty folder: bit-identical to L7d, SIGNOFF PASS 29, see R14
T15    52f6fc5    uic_top    ECO, GDS    +0.222s  0.000s   +0.089s  0          0, 0s  24,042 cells, 169.91 mW, hold buffers 3.33%; record run, SIGNOFF PASS 30, see R14
L7d    71412fb    uic_lane   release     +0.639s  0.000s   +0.089s  --         0, 0s  release 1.1.1: SIGNOFF PASS, 30 checks, mutants 28 of 30 and 17 of 20
T15    71412fb    uic_top    release     +0.222s  0.000s   +0.089s  --         0, 0s  release 1.1.1: SIGNOFF PASS, 31 checks, mutants 26 of 30 and 19 of 20
L8a    a5d86e5    uic_lane   global rte  +0.063   0.000    +0.050   0          --     trial with 15 spare clusters: 52.40%, logic group passes, see R15
T16a   48e9b1f    uic_top    ECO, GDS    +0.572   0.000    +0.150   0          --     trial of the gate drivers at the clock tree step on 1.1.1's lane views, see R15
L8     3966167    uic_lane   ECO, GDS    +0.664s  0.000s   +0.073s  0          0, 0s  23,686 cells and 285 spares, 52.54%, 34.30 mW; release candidate, SIGNOFF PASS 29, see R15
T16    3966167    uic_top    ECO, GDS    +0.521s  0.000s   +0.080s  0          0, 0s  24,066 cells and 456 spares, 169.43 mW, hold buffers 3.33%; SIGNOFF PASS 30, see R15
L8     c6d384f    uic_lane   release     +0.664s  0.000s   +0.073s  --         0, 0s  release 1.2: SIGNOFF PASS, 30 checks, mutants 28 of 30 and 17 of 20
T16    c6d384f    uic_top    release     +0.521s  0.000s   +0.080s  --         0, 0s  release 1.2: SIGNOFF PASS, 31 checks, mutants 26 of 30 and 19 of 20
L8     b3d701f    uic_lane   ECO, GDS    +0.664s  0.000s   +0.073s  0          0, 0s  release 1.2 rebuilt from an empty build folder, SIGNOFF PASS 30, see R16
T16    b3d701f    uic_top    ECO, GDS    +0.521s  0.000s   +0.080s  0          0, 0s  release 1.2 rebuilt, SIGNOFF PASS 31, every own check passed, GDS digest taken
T17a   90da0b9    uic_top    ECO 1       +0.521s  0.000s   +0.080s  --         3s     7 spares, 28 nets; 3 Metal2 spacing faults at held patches, see R16
T17b   0ddcadb    uic_top    ECO 1       +0.521s  0.000s   +0.080s  --         0, 0s  patches held, 0 markers; every check but record passed
T17    0c895ad    uic_top    ECO 1       +0.521s  0.000s   +0.080s  --         0, 0s  make -j3 signoff from an empty build folder, SIGNOFF PASS 31 (uic_top_eco1)
L8     0c895ad    uic_lane   release     +0.664s  0.000s   +0.073s  --         0, 0s  release 1.2.1: SIGNOFF PASS, 30 checks, mutants 28 of 30 and 17 of 20
T17    096e181    uic_top    release     +0.521s  0.000s   +0.080s  --         0, 0s  release 1.2.1: uic_top_eco1 SIGNOFF PASS, 32 checks, mutants 26 of 30 and 19 of 20
L8     e4e6c7f    uic_lane   ECO, GDS    +0.664s  0.000s   +0.073s  0          0, 0s  rebuilt from an empty build folder, SIGNOFF PASS 29 with --record, see R17
T16    784668c    uic_top    ECO, GDS    --       --       --       0          --     release 1.2's top rebuilt as ECO 2's frozen start, GDS digest PASS (38 entries)
T18a   784668c    uic_top    ECO, GDS    -2.092s  --       -0.018s  0          0, 0s  ECO 2, new run of the patched copy; lane 3's gate 51 delay buffers deep, see R17
T18a2  447350b    uic_top    ECO         --       --       --       0          --     lane gate's own 33 buffers removed; lane 3 registers still 6.35 ns, not signed off
T18b   c2201db    uic_top    ECO, GDS    +0.470s  0.000s   -0.694s  0          0, 0s  gate moved up; scan_clk_out tapped ahead of lane 3's repeaters, shift hold fails
T18    4df82ab    uic_top    ECO, GDS    +0.408s  0.000s   +0.066s  0          0, 0s  23,494 cells and 456 spares, 168.49 mW, hold buffers 3.09%; SIGNOFF PASS 31 (7189348)
L8     046f617    uic_lane   release     +0.664s  0.000s   +0.073s  0          0, 0s  release 1.2.3: make -j3 signoff --release from a clean clone, SIGNOFF PASS 29, lock N/A, see R18
T16    046f617    uic_top    ECO, GDS    --       --       --       0          --     release 1.2's top rebuilt in the same run as ECO 2's frozen start
T18    046f617    uic_top    release     +0.408s  0.000s   +0.066s  0          0, 0s  release 1.2.3: uic_top_eco2 SIGNOFF PASS 31 at the release bars, every own check passed, see R18
L8     84c12cc    uic_lane   release     +0.664s  0.000s   +0.073s  0          0, 0s  rebuilt from an empty build folder on a new machine, SIGNOFF PASS 30 at the release bars, see R19
T16    38b3576    uic_top    ECO, GDS    --       --       --       0          --     release 1.2's top rebuilt as ECO 2's frozen start; 26 gates over the antenna ratio, 7 TM2.bR pairs
T19a   ff40d59    uic_top    route       --       --       --       0          0      1,289 pin diodes; final report stopped on a diode name with escapes, see R19
T19b   4c3754b    uic_top    ECO, GDS    +0.449s  0.000s   +0.068s  0          0, 0s  antenna and TM2.bR clean; 8 SRAM BIST pins at 0.652 ns slew (electrical), see R19
T19    baf2a50    uic_top    release     +0.443s  0.000s   +0.069s  0          0, 0s  24,706 cells (1,398 diodes) and 456 spares, 168.48 mW; SIGNOFF PASS 32 at the release bars, see R19
====== ========== ========== =========== ======== ======== ======== ========== ====== ======================================

Records:

* ``R01_sizing.rst``: ``NOTCH_CHANNELS`` from the first synthesis.
* ``R02_lane_placement.rst``: the lane's first placements.
* ``R03_mutants.rst``: the top-level testbench against the drawn mutants.
* ``R04_top_placement.rst``: the top's placements with the lanes as blocks.
* ``R05_lane_routed.rst``: the lane through routing, ECO and sign-off.
* ``R06_top_routed.rst``: the top's west channel, clock tree and routing.
* ``R07_top_second_pass.rst``: the top's supply, clock and placement fixes
  of runs T8 and T9.
* ``R08_top_grid_and_closure.rst``: the top's grid sized from the current,
  the port-register clock and the lane gates' drivers (runs T10a to T10e).
* ``R09_lane_clock_balance.rst``: the lanes' clocks set against the top's
  mean in a two-pass ECO, read registers and SRAM input cells (runs T10e2
  to T10g).
* ``R10_clean_rebuild.rst``: ``make signoff`` from a clean checkout (runs L6f,
  T10r and T10h).
* ``R11_new_machine.rst``: ``make signoff`` and ``make handoff`` at the
  release commit on a new machine.
* ``R12_release_1_0_1.rst``: release 1.0.1, the rebuild, the top's abstract and
  models with their checks, the step change and the release runs.
* ``R13_release_1_1.rst``: release 1.1, Booth multipliers and carry networks
  per level, the narrower lane, the gate and the rebuild.
* ``R14_release_1_1_1.rst``: release 1.1.1, the sign-off's parasitics of
  each corner through the lane views, the top's ECO, the flat timing, the
  models and the hand-off; two release candidates (runs T13 to T15).
* ``R15_release_1_2.rst``: release 1.2, spare cell clusters in both levels,
  the trial, the flow's hold buffers on lane 3's inputs traced to the lane
  gates' drivers, and the rebuild (runs L8a to T16).
* ``R16_release_1_2_1.rst``: release 1.2.1, ECO 1 on spare cells of release
  1.2's top, the rebuild of release 1.2 and its GDS digest, the held-net
  routing and the patches it first missed (runs T17a to T17).
* ``R17_release_1_2_2.rst``: release 1.2.2, ECO 2's mends of the first
  refresh's count and the reset crossings, the new run of the top and its
  lane 3 clock (runs T18a to T18), the shift workload and the lane's grid.
* ``R18_release_1_2_3.rst``: release 1.2.3, the lane's Liberty views
  measured again for hand-off, and one ``make signoff`` at the release bars
  from a clean clone.
* ``R19_release_1_2_4.rst``: release 1.2.4, diodes beside the lanes' and
  SRAMs' pins, the south TopMetal2 strap moved for TM2.bR, and the own
  checks that show both on the GDS (runs T19a to T19).
