.. ============================================================================
.. R16_release_1_2_1.rst : ECO 1, trim hold and IDCODE in metal
.. ============================================================================

==============================================
R16 Release 1.2.1: ECO 1 on release 1.2's top
==============================================

Release 1.2.1 adds ``CTRL[2]`` ``trim_hold`` and IDCODE version 2 to the top
in metal alone, on spare cells of release 1.2's final top database (run
T16). The lane is not changed. The RTL, testbench and model of release 1.2
stay as they are, and ``make`` applies the patches of ``eco/eco1/`` to a
copy under ``build/eco1/src`` that the frozen synthesis script synthesizes
in a build folder of its own. The ECO's runs are T17a, T17b and the final
T17.

1. Start and digest
===================

No build of release 1.2 was at hand, so release 1.2 was rebuilt by ``make
-j3 signoff`` from an empty build folder at commit b3d701f, whose build
inputs are those of the release commit 3c99e41 (only the README differs).
The rebuild gave SIGNOFF PASS on both levels and a pass of every own check:

::

  SIGNOFF PASS uic_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS uic_top: 31 passed; not applicable: frozen, rebuilt, faults
  make signoff, own: exit code 0

The digest of its top GDS, 37 layers and the cell tree, is
``eco/eco1/release_1_2_gds.digest`` (``eco/eco1/gds_digest.py``, which
hashes each layer's sorted shapes, since the stream's header carries its
write date). The ECO compares its start with it before any edit and stops
on a difference. ``make eco1-digest-bad`` adds one Metal3 rectangle to a
copy and sees the comparison fail on layer 30/0.

2. Mapping
==========

``eco/eco1/eco1.tcl`` finds every object by name or by its place in a named
register's input cone (design specification, section on ECO 1) and chose
the same spares in every run:

::

  eco1: CTRL decode u_regs/_0958_, read gate u_regs/_1732_
  eco1: CTRL write strobe (low) u_regs/_0959_
  eco1: bit 2 read value u_regs/_0438_ into u_regs/_1702_/A
  eco1: clock leaf clknet_leaf_2_group_clk\[2\]_regs, 128.4 um from cluster of spare_0_6_flop1
  eco1: splice on chain 2 between u_regs/trim_hi\[2\]$_DFFE_PN0P_ and u_regs/trim_lo\[2\]$_DFFE_PN0P_
  eco1: CTRL decode full, copied by spare_0_6_nor1
  eco1: 7 spares used, 27 nets to route, 31 pins moved

The CTRL address decode already drove 8 loads with no buffer, the kit's
fanout limit, so the read select could not take it. A spare NOR of the
decode's own two inputs gives the select a copy, and those inputs go from 4
and 7 loads to 5 and 8. Every other connection found a leaf with room.

The clock leaf's driver chain runs through six clock buffers to
``u_clkctl/u_group_gate_2/u_cell`` and never passes the ring clock
multiplexer (design review E3). Of the five links between group 2 flops on
the leaf, the one with the most hold slack in shift at fast was taken,
``trim_hi[2]`` to ``trim_lo[2]`` at +0.230 ns on release 1.2's extraction.

3. Routing
==========

The 27 nets whose pins moved are routed in a session read from the DEF, in
which every other net is special wiring (``eco/eco1/route_nets.py``), and
their wiring is then encoded into the database (``splice_nets.py``). Three
things failed on the way.

The decoder that was to carry the wiring across cannot hand a patch's
rectangle to Python:

::

  TypeError: dbWireDecoder.getRect() missing 4 required positional arguments

The wiring is therefore taken from the routing session's DEF and encoded
with ``dbWireEncoder``, as ``read_def`` does.

In the first round the router left two shorts between the new gate output
and a held net that covered the spare's output pin:

::

  violation type: Short
          srcs: net:eco1_square_take net:scan_chain_1_in

A held net in a violation now joins the next round, and the second round
routed 28 nets with no violation.

Sign-off of the first ECO (run T17a, commit 90da0b9) then found three
Metal2 spacing faults, each between a routed net and a held net:

::

  fail rule/M2.b: 3 of '5.17. M2.b: Min. Metal2 space or notch: 0.21 um.' at (2431.68, 1633.99) in uic_top,
    (2491.14, 1612.14) in uic_top, (2563.68, 1520.59) in uic_top

Each fault lies at a minimum-area patch of the held net (``RECT ( -100 -570
100 0 )`` in the DEF), which the path iterator that made the special wiring
does not give, so the router never saw it. The patches are now drawn from
the DEF as well (42,178 of them), and ``eco/eco1/eco1_drc.tcl`` runs the
router's checker on the real wiring around the routed nets after each
splice, taking any held net that a marker names into the next round. On
T17a's database it finds the three faults, and on T17b and T17 none:

::

  eco1_drc: 3 markers on the routed nets in 2686 x 2291 um, 3 held nets named with them
  eco1_drc: 0 markers on the routed nets in 2686 x 2291 um, 0 held nets named with them

The 28 routed nets are the 27 of the edit and ``scan_chain_1_in``.
``wiring_compare.py`` holds every other net of the start, 743 clock nets
among them, to its wiring in release 1.2's DEF, and only the chosen leaf of
the clock nets differs (design review E5):

::

  wiring_compare: 28 of 24136 nets changed, 28 listed, 743 clock nets compared
  wiring_compare: PASS

The GDS differs from release 1.2's digest on Metal2, Metal3, Metal4, Metal5,
TopMetal1 and the cell tree, which holds the vias. Metal5 and TopMetal1
change because ``scan_chain_1_in`` had used them and its new route does
not. No cell was added, removed, moved or resized (``cells_compare.py``,
150,331 cells, fill included), and no net is over the antenna ratio.

4. Timing of the changed paths
==============================

``eco/eco1/eco1_timing.tcl`` times each new path beside the one it
replaced, on each database's own extraction, one corner per session. The
table gives the figures of T17b.

========================================== ========== ========== ============
Path                                       Start      ECO 1      Mode, corner
========================================== ========== ========== ============
scan link ``trim_hi[2]`` to ``trim_lo[2]`` +0.230     --         shift, fast
scan link ``trim_hi[2]`` to the spare      --         +0.246     shift, fast
scan link spare to ``trim_lo[2]``          --         +0.329     shift, fast
hold of the leaf's sinks                   +0.249     +0.249     capture, fast
hold of ``trim_hold``'s D                  --         +0.304     capture, fast
setup to ``reg_rdata[2]``                  +3.118     +3.115     func, slow
setup from ``square_valid``                +4.242     +4.290     func, slow
setup to ``trim_hold``'s D                 --         +4.887     func, slow
setup from ``trim_hold``                   --         +4.605     func, slow
setup to IDCODE bit 28 (tck)               +77.119    +76.491    func, slow
setup to IDCODE bit 29 (tck)               +77.655    +76.908    func, slow
========================================== ========== ========== ============

Both links are above the top's hold goal of +0.05 ns, so the splice was
kept (design review E4).

5. Sign-off
===========

The table gives sign-off's figures of the top before and after ECO 1, setup
at slow and hold at fast.

================================== ==================== ====================
Figure (s)                         T16 (release 1.2)    T17 (ECO 1)
================================== ==================== ====================
setup, func, capture, mbist        +0.521 ns            +0.521 ns
setup, shift                       +1.347 ns            +1.350 ns
hold, capture                      +0.080 ns            +0.080 ns
hold, shift                        +0.114 ns            +0.114 ns
power, functional workload         169.43 mW            169.44 mW
IR drop, functional, VDD           0.563%               0.563%
``frozen``                         --                   7 of 7, 0 changes
cells added, removed, moved,       --                   0, 0, 0, 0
resized
nets rerouted                      --                   28 (at most 28)
bench, mutants                     12 runs, 26/30,      12 runs, 26/30,
                                   19/20                19/20
================================== ==================== ====================

``equiv`` matched the spare flop to ``u_regs.trim_hold`` of the patched
copy's netlist without a rename, and ``rtl`` matched it to the patched RTL.
Gate-level simulation passed all twelve runs on the ECO's netlist, the new
CTRL readback and IDCODE among them. T17a, which still ran release 1.2's
testbench, failed exactly where the function changed:

::

  BENCH FAIL passthrough: register 0x0001 reads 0x00000056, expected 0x00000052
  BENCH FAIL rst_tap: IDCODE 0x20554943 after trst_n, expected 0x10554943

T17b passed every check but ``record``, which has no row for a new
configuration until a run with ``--record``.

6. Release build
================

``make -j3 signoff SIGNOFF_ARGS=--record`` ran from an empty build folder in
a worktree of its own, started at commit 56d8b68 at 01:45 UTC. During the
top's flow, before any sign-off and before ECO 1, the worktree was moved to
commit 0c895ad, which adds ECO 1's own checks and hand-off, the spare
check's rule for a tie that a used spare keeps on purpose, and the two
function lines of the ECO's list that name such ties. No file that the flows
of release 1.2 read changed in between. The run gave:

::

  SIGNOFF PASS uic_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  gds_digest: PASS, 38 entries equal
  eco1: layers changed against release 1.2: 10/0 126/0 30/0 50/0 67/0 cells
  SIGNOFF PASS uic_top: 30 passed; not applicable: frozen, rebuilt, faults, record
  SIGNOFF PASS uic_top_eco1: 31 passed; not applicable: rebuilt, faults, record
  eco1-release-check: PASS, 26 files of release 1.2 unchanged

Release 1.2's own checks passed in the same run (physical checks, flat
timing, scan shift with chain 2 at 1,086 flops, four-state simulation,
MBIST, the extraction comparison, the shift workload's IR drop, the lane
view check, the spare check and the hand-off with its checks). The ECO's database
and netlist are byte for byte those of T17b (SHA-256 ``ebbfdd11...`` and
``03b6fc1c...``), on which ``make eco1-own`` had passed at commit 4df130e:
flat timing in 8 of 8 sessions (slow +0.521 / +0.307 ns, fast +3.317 /
+0.103 ns), scan shift with chain 2 at 1,087 flops, four-state simulation
with 0 findings, MBIST on all nine memories, and 24,142 nets of the top equal
to sign-off's extraction at every corner.

``eco1-handoff`` stopped in the run, because the own checks' makefile also
sets ``ECO1_SIGNOFF``, to the configuration's name, and the hand-off read it
as a folder:

::

  handoff: ERROR, no uic_top sign-off report uic_top_eco1/report.json

The hand-off now reads ``ECO1_SIGNOFF_DIR`` (commit c207277), and ``make
eco1-handoff-checks`` on the final databases wrote 29 views and passed:

::

  handoff: release 1.2.1, ECO 1 on release 1.2, abstract unchanged (PASS, outline and 266 pins with direction, use and every shape equal)
  pin-order: PASS, 220 west pins in the specification's order
  abstract-check: PASS, outline, 264 signal pins and 20 tap shapes equal to build/eco1/top/results/6_final.odb
  model-check: PASS, 1480 of 1530 port results within 20 ps (6 runs), 50 pessimistic within their common clock credit (pending) (58 s)

The spare check with ECO 1's list passed on the final databases, 7 used
spares as listed and 0 findings in either level. The run's own ``make
eco1-own`` was still running when the release was committed: its flat
timing had passed (exit code 0), and its scan shift simulation was building. The recorded
figures were committed (096e181), and the release runs gave SIGNOFF PASS
with 30 checks for the lane (commit 0c895ad) and 32 for ``uic_top_eco1``
(commit 096e181), with the mutant survivors of release 1.2 (5, 6, 9, 27 and
control 107) and none on the changed lines.

7. Not checked
==============

The bench keeps the feedback idle around each write of ``CTRL``, so the two
words already in the trim's pipeline when ``trim_hold`` changes are not
tested. The interface specification states their behaviour from the RTL.
No mutant of the draw lies on the changed lines, and no hand-made mutant was
run there.
