.. ============================================================================
.. R07_top_second_pass.rst : top runs T8 to T10, supply and clock fixes
.. ============================================================================

==============================
R07 Top second pass
==============================

Run T8 took the fixes that record R06 lists through the whole flow, and its
full sign-off run decided the changes of runs T9 and T10. All three use the
lanes' views of run L6f and the RTL of the freeze.

Changes in T8 (flow of commit 233a621):

* The grid has TopMetal1 teeth across every channel beside and between the
  lanes, eleven per two tap pitches, so that each trunk falls on a tooth of
  its own net. TopMetal2 has a pitch of a tenth of the lane pitch, with its
  pair centred on the channels. The tap trunks are left out over the SRAMs.
* The lane's abstract keeps the lane's own wires inside the pin notches.
* The SRAM read registers are moved in front of their pins after global
  placement, and the port buffers to their die pins before legalization.
* After the tree, the clone of lane 3's gate that the tree step makes is
  merged back, the ring clock mux's test input is moved ahead of the delay
  chain that the tree builder had put in front of it, and tree buffers with
  more than eight loads are split. Repair clones no gate.

The tree step of T8 reported the ring's test clock as follows:

::

  clone clone_1_u_clkctl/u_lane_gate_3/u_cell merged into u_clkctl/u_lane_gate_3/u_cell
  ring test clock: group 2 at 5.091 ns, ring tree 0.432 ns, test input at 8.534 ns moved to delaynet_0_core_clk

Global route had no overflow, and the router ended with 0 markers after
three rounds of antenna repair. The sign-off run on T8 (not recorded) passed
gatesim, equiv, rtl, crossings and drc, which T7 had failed, and LVS lost
the signal short at lane 0's east pins. It failed as follows (slow corner
unless stated):

::

  grid        VSS: TopMetal1 (3012.58, 2339.88) - (3022.58, 2347.38) cut off, with its pad
  routing     1 short: VDD to VSS on TopMetal2 at 158.820 16.500 um
  lvs         1 short: VDD with VSS
  ir          drop/VDD 0.96017 % (at most 0.9), u_clkctl/u_lane_gate_1/u_cell_86 (2469.43, 1198.36)
  slack       setup -0.12463 ns (func), u_fft/output_first[12] to u_fft/wb_din[30]
              setup -0.98859 ns (capture), ring_rx_valid to u_ring_node/req_data[27]
              hold -0.20164 ns (func, capture, mbist), u_mbist/mem_bist_addr[41] to A_BIST_ADDR[1]
  clocks      port skew 0.6481 ns (at most 0.5), u_trim/feedback_port[1] at 3.818, mean 4.466
  electrical  u_clkctl/u_lane_gate_3/u_cell/GCLK 495.2 fF (at most 300), slew 3.091 ns
              u_work_bank1/u_macro/A_DOUT[12] 78.21 fF (at most 64)

The causes, as read from the database:

* The north VSS tap over power bank 0 met the grid only through its trunk,
  which is now left out over the SRAM. The pad ended 0.38 um short of the
  SRAM grid's stripes. Pads now reach 12 um further in.
* The grid generator repairs the strips beside the north and south lanes
  with TopMetal2 straps of both nets, which the tap pads laid after it
  cross. The grid script now cuts them clear of the pads
  (``pad_clearance.tcl``), and ``supply_patch.tcl`` does the same on a
  routed database ahead of the ECO.
* The first core stripes east of the lanes stand 170 um from them, so the
  rows in between were fed along Metal1. A narrow TopMetal1 pair now stands
  36 um east of the lanes.
* Moving scan_clk_out's port buffer to its pin on the north edge left lane
  3's gate driving the wire, since the tree builder skips that net. The
  buffer now stays beside the gate.
* The read registers' spot lay inside the SRAMs' 10 um halo, so the
  legalizer moved them up to 250 um. The spot now lies 6 um outside it.
* In capture the ring node's frame parser, sized for the 40 ns ring clock,
  took 4.49 ns from ring_rx_valid to its request registers against an input
  budget of 4.9 ns. The tester holds ring_rx_* through the capture pulses
  (interface specification, section 12), so the capture budget is now the
  tester's skew of 1.0 ns.
* The hold misses into the power banks' BIST address pins are the ones that
  the ECO stage repaired on T7 (T7e). The flow's hold repair, on placement
  and global-route parasitics, does not see them.

Run T9 is T8 with the pads reaching further in, and T9e is its ECO stage,
in which ``supply_patch.tcl`` cut the repair straps clear of the pads (14
straps) before the hold and electrical repair (42 hold buffers, 13 buffers
for load and slew). The sign-off run on T9e gave:

::

  SIGNOFF FAIL uic_top (not signed off): 18 passed; failed: gatesim, equiv,
  rtl, crossings, routing, drc, lvs, record; open: mutants, ir, slack,
  clocks, electrical
  power_mw=171.15 setup_slack_ns=-0.10231 hold_slack_ns=0.003936

gatesim, equiv, rtl, crossings, routing, drc and lvs failed only on their
pending rows from T7, which are now removed: their items passed. The open
checks are the setup miss in the FFT (-0.102 ns), the feedback port
registers' skew (0.649 ns), lane 3's gate load (495.1 fF) and slew, one
SRAM output load (78.22 fF), and the drop in the rows just east of the
lanes (1.163% on VSS). The project's own checks on T9e with L6f: scan shift
passes (35,032 bits flushed, 1,410 unloaded, 0 wrong), flat timing meets
setup everywhere and misses hold by 0.066 ns at slow into lane 3, and the
shift workload drops 1.69% on VSS in the same rows east of the lanes.

========================= ========== ========== ========== ==========
Figure                    T7         T8         T9e        Target
========================= ========== ========== ========== ==========
setup WNS (ns, s)         +0.153     -0.988     -0.102     >= 0
hold WNS (ns, s)          -3.483     -0.202     +0.004     >= 0
port-register skew (ns)   3.383      0.648      0.649      <= 0.5
worst load (fF)           353.7      495.2      495.1      <= 300
drop VSS / VDD (%)        6.66/6.19  error/0.96 1.16/0.95  <= 0.9
routing shorts            1          1          0          0
LVS shorts                2          1          0          0
DRC markers               8          0          0          0
cells                     24,044     24,159     24,220     --
hold buffers (area)       1.75%      2.09%      2.27%      < 8%
========================= ========== ========== ========== ==========

T8's setup figure is the capture-mode one under the old ring budget; its
functional setup was -0.125 ns. T8's VSS drop was not computed, since the
north VSS pad was cut off.

Run T10 (flow of commit 108fbea) carries the rest of the changes above. It
was stopped at global route to leave the machine to the T9e sign-off run and
the own checks, so none of its changes has been judged yet. Two misses have
no fix in any run: the feedback port registers' clock skew, which needs
about 0.3 ns more insertion on their branch, and the survivors of the top's
mutants (record R03).
