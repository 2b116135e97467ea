.. ============================================================================
.. design_review.rst : review findings and the tests that cover them
.. ============================================================================

==============================
Pimpernel-UIC design review
==============================

The plan was reviewed before design work by reviewers who took no part in it
and read only the requirements and the plan. They worked concrete cases
through it and reported the faults that they could show. A second reading of
the plan against the requirements added R13 to R16. Every finding below holds
for the plan as first written, and the design carries its fix. The last column
names the testbench run (``+test=NAME`` of the top-level testbench) or the
script that covers it. Every testbench run named below passes on the RTL.
Items marked as not yet run belong to the first full pass through routing.

1. Serious findings
===================

The serious findings are listed below.

==== ====================================== ====================================== ================================================
ID   Failing case                           Fix                                    Covered by
==== ====================================== ====================================== ================================================
R1   The split reads power-bank words that  The first refresh of a port after      ``det_first``: detector enabled in the first
     were never written. The average of an  reset, after ``det_enable`` is set and clock after reset, first assignment of every
     unknown word is X in simulation and    after memory BIST stores the power     port against the model, no X on any output.
     near 2^32 in silicon, so notches sit   instead of the average.                ``workload`` from reset.
     on wrong bins for about 80 refreshes.
R2   A 0 shifted into a reset               Every reset synchronizer is bypassed   Scan shift simulation on the placed
     synchronizer's second stage resets the under ``test_mode``.                   netlists: all eight chains flushed with
     ring domain in mid-shift.                                                     random, all-zero and all-one patterns
                                                                                   (passes); the final netlist is not yet
                                                                                   built.
R3   With ``rst_n`` low alone, the ring     A core-in-reset flag in the ring       ``rst_core``: core reset in mid ring frame,
     node accepts a write to the core and   domain. Frames for the core are        error response, no late write, access in the
     performs it after release.             answered with an error and never       first ring clock after release.
                                            performed later.
R4   Memory BIST started during traffic     Synchronized start, engine and         ``mbist``: BIST through the TAP during traffic,
     changes ``BIST_EN`` while the capture  capture writers stopped, functional    status of all nine memories, twiddle reload,
     writer holds ``A_MEN`` at 1, and the   enables 0 for a clock on each side of  cancellation again.
     twiddle table is zero afterwards.      the change, engine left disabled.
R5   Split butterfly 0 pairs bin 0 with     Split butterfly 0 reads Z[0] and       ``tone_nyquist``: a tone at 51.2 MHz is found
     bin 512, so a tone at 51.2 MHz         Z[256] and writes bins 0 and 256.      and cancelled. Model self-check of bins 0
     (bin 256) is never computed.                                                  and 256.
R6   A ring reset released in mid-frame     After release the node ignores input   ``rst_ring``: release in mid-frame, no
     makes the parser take a data byte as   until ``ring_rx_valid`` has been low.  spurious write, access in the first clock
     a header.                                                                     after the input went low.
R7   Supply reaches the middle lanes only   Free TopMetal1 slots in every lane     Top-level IR drop for both workloads with the
     over 2.4 mm of TopMetal2.              under the tap positions and            taps as sources (not yet run: full pass).
                                            full-height TopMetal1 trunks.
R8   Nothing at the boundary shows which    ``scan_clk_out`` forwards lane 3's     ``shift`` and ``capture_shift`` on RTL. Scan
     core edge in four samples              shift clock; scan ports are timed      shift simulation on the placed netlists,
     ``scan_in``.                           against it.                            driven and strobed against
                                                                                   ``scan_clk_out`` (passes).
R13  The predictor's one-clock              The predictor takes its taps from      ``wanted_channel``: one QPSK channel at
     decorrelation delay predicts a wanted  errors 33 to 36 samples old (161 ns),  30 MHz and no ingress loses less than 0.5 dB.
     6.4 MHz channel almost as well as a    past the first zero of the channel's   Model self-check against a one-clock delay.
     tone, so LMS cancels it.               envelope correlation. Latency is
                                            unchanged.
R14  After an at-speed capture the shift    The phase counter is held at 0 while   ``capture_shift`` on RTL. Scan shift
     can restart at phase 2, so top group   ``scan_en`` is 0, and ``scan_en``      simulation on the placed netlists: load,
     2 overwrites a captured bit before     falls only after a phase-3 edge.       two capture pulses and unload, first shift
     lane 1 takes it.                                                              pulse on core edge 4, no bit lost
                                                                                   (passes).
R15  The plan leaves open whether the       The capture writer stores the          ``tone_hold``: one tone over four refreshes
     capture holds samples before or after  DC-free samples, before notch          keeps its notch and stays cancelled.
     cancellation. After cancellation the   subtraction.
     tone's average decays, the notch is
     released and the tone returns.
R16  Two tones of similar power swap notch  A channel keeps its bin, weight and    ``tone_hold``
     channels when noise reorders them,     phase while its tone stays among the   (ports 1 and 2): two tones of near power with
     and both return until the weights      peaks. Only new peaks go to free       noise over 14 refreshes, no move. Model
     adapt again.                           channels, which are cleared. In the    self-check over ten refreshes with one channel.
                                            peak list a held bin counts twice, a
                                            3 dB hysteresis that also holds one
                                            channel on its tone.
==== ====================================== ====================================== ================================================

2. Minor findings
=================

The minor findings are listed below.

==== ====================================== ====================================== ================================================
ID   Failing case                           Fix                                    Covered by
==== ====================================== ====================================== ================================================
R9   The 2:1 select of port A or B data     The rule on the read-data register     Slow-corner timing of the read-data registers
     for BIST sits in front of the lane's   allows this one select.                in every mode (placed timing now, sign-off in
     read-data register.                                                           the full pass).
R10  In capture mode the ring registers run In test modes the ring ports are       Sign-off ``sdc`` and ``constrained`` checks in
     on the core clock while the ring port  timed against the clock that reaches   shift and capture modes (early run in CI).
     delays name ``ring_clk``.              the ring registers.
R11  The unit estimates give 16,500 cells,  The estimates are synthesized cells.   Cell counts at first synthesis and placement,
     not 18,000, and the first outline 49%  ``NOTCH_CHANNELS`` and the outline     and the floorplan script in CI.
     utilization.                           follow the first synthesis and
                                            placement.
R12  A capture request just after a core    Completion flags per block, cleared    ``rst_core``: core reset in mid traffic, the
     reset finds no complete block.         by reset; a request waits for a        detector's request in the first clock after
                                            complete block.                        release. ``det_first``: detector enabled at
                                                                                   once after a core reset, samples from 64
                                                                                   clocks after the enable.
==== ====================================== ====================================== ================================================

3. Power and area recovery
==========================

The change of release 1.1 (Booth multipliers, carry networks per level, the
narrower lane) was reviewed once before design work by one reviewer who took
no part in it and read only the requirements, the plan and the as-built
figures. Its findings are A1 to A5 below.

==== ====================================== ====================================== ================================================
ID   Failing case                           Fix                                    Covered by
==== ====================================== ====================================== ================================================
A1   The hierarchical synthesis merges      Booth mapping runs on the canonical    Synthesis log of both levels: 16 multipliers
     products into multiply-accumulate      design ahead of the first coarse       mapped in the lane (8 notch, 8 predictor), 2
     cells in its first coarse pass, so a   pass, and the log reports the count.   in the butterfly. Synthesis stops on another
     Booth option given to the second pass  The carry network is chosen per        count (``make booth-count-bad``).
     maps no multiplier.                    level, not per operator.
A2   A narrower die moves the ten taps,     The die, taps and trunks stay. The     ``make abstract-compare`` of the final hand-off
     which the chip grid fixes, and         top region takes the width that the    against release 1.0.1's abstract: outline, 264
     changes the outline and tap shapes of  lanes give back.                       signal pins and 20 tap shapes equal (run T12).
     the hand-off.                                                                 Top IR drop of both workloads (passes).
A3   A narrowed lane's east edge can cut a  Both floorplan generators check that   ``make floorplan-trunk-bad``: both generators
     trunk, and both generators tested only every trunk with its clearance lies    refuse a 2,015.2 um lane at 51.47%, which cuts
     the tap's centre.                      wholly in a slot or wholly east of     the trunk at x = 2,064.66 um.
                                            the lane.
A4   A gate of 5% lets a top placed at      Gate on TNS 0 at placement on both     Placed timing of both levels at the gate
     -0.40 ns through, which sign-off reads levels and a top WNS of at least       (record R13). Release runs of both levels.
     0.17 ns lower, and ignores hold.       +0.17 ns. Release only on SIGNOFF
                                            PASS at both levels and every own
                                            check.
A5   Lane views with derates measured in    The lane views stay without derates.   ``make flat-timing`` on the rebuilt levels:
                                                                                   PASS, hold +0.056 ns worst (T12 with L7d).
     would be derated again by the top's    The flat timing checks the lanes'
     constraints, about 47.5 ps per ns of   internal clock latency.
     arc on the early side.
==== ====================================== ====================================== ================================================

The new floorplan and grid were read before routing by a second reviewer who
took no part in the change, against the requirements and the specification.
The findings are B1 to B4 below.

==== ====================================== ====================================== ================================================
ID   Failing case                           Fix                                    Covered by
==== ====================================== ====================================== ================================================
B1   The 40 um channel east of the lanes    The top's first TopMetal1 stripe lies  ``make floorplan-trunk-bad``: both generators
     holds a pair of 6 um straps placed     east of that channel, and the grid     refuse a 2,305.92 um lane at 52.00%, which
     from the lane's edge. At some widths   script stops when a trunk meets it.    leaves the trunk at x = 2,382.3 um in the
     inside the band the top's first        Both generators require every trunk    channel. The top's DRC and LVS in sign-off.
     TopMetal1 stripe met the VSS strap     to lie in a slot or east of the
     (a 2,210.88 um lane), or a trunk lay   channel.
     in the channel on the VDD strap (a
     2,305.92 um lane).
B2   Scan, tree and repair add a nearly     The outline takes the growth as the    ``make physical-checks``: lane utilization of
     fixed area to a lane with the same     area of release 1.0 (64,988 um2 from   the final database, 52.13% (L7d).
     registers. Growth taken as 21% of the  synthesis to routing), 24.4% of the
     smaller synthesis put the routed lane  new synthesized area.
     near 52.8%, 0.2 points from the limit.
B3   The north pins are centred on the top  The north pins keep release 1.0.1's    ``make abstract-compare`` against release
     region, which widens, so all 44 moved  positions (first at x = 2,431.2 um).   1.0.1's abstract (passes, T12).
     117.6 um west, and a chip wired to
     release 1.0.1 would lose them.
B4   The trunk test passed on any failure   The test requires the generator's      ``make floorplan-trunk-bad`` and its two
     of the lane generator, the             message naming the trunk.              refused widths per generator.
     utilization check included.
==== ====================================== ====================================== ================================================

Release 1.1.1 carries the sign-off's own parasitics of each corner through
the lane views, the top's ECO, the flat timing, the top's models and the
hand-off. The change was reviewed once before design work by one reviewer
who took no part in it and read the requirements, the plan, the as-built
project and the sign-off command's help. The findings are C1 to C5 below.

==== ====================================== ====================================== ================================================
ID   Failing case                           Fix                                    Covered by
==== ====================================== ====================================== ================================================
C1   A first draft scaled the flow's        Each corner's parasitics are the       ``make spef-compare``: the own extraction of
     nominal SPEF by the sign-off's spread. sign-off's own extraction, or an own   both levels equals sign-off's net by net at
     The flow's database carries a tenth of extraction shown equal to it net by    every corner. ``make spef-compare-bad``: the
     the technology LEF's cut resistance,   net, and a file is known by the        lane flow's nominal SPEF is refused at slow
     and a view checked against its own     capacitance unit of its header. The    and fast, and a changed resistor is named.
     source SPEF would pass anyway.         top's flow and ECO time cuts at the
                                            technology LEF's resistance.
C2   The top's worst hold, +0.022 ns at     The ECO reads maximum RC at slow and   The top's sign-off hold and setup in every
     power bank 1's write data, is a top    minimum RC at fast of each database    mode, with goals of +0.05 ns and +0.17 ns in
     path that sign-off already times at    it repairs, repairs hold to 0.15 ns    its configuration. ``make flat-timing`` at
     minimum RC, so new lane views cannot   and keeps 0.2 ns of setup while doing  fast with a hold target of +0.05 ns.
     move it. The ECO read the flow's       so.
     nominal SPEF at both corners.
C3   ``write_timing_model`` leaves the 5%   Delay arcs stay without derates (A5).  ``make lane-view-check`` at slow, fast and
     derates out, and the top derates only  Setup and hold arcs are measured       typical, per port. ``make lane-view-check-bad``:
     delay arcs, so the lanes' setup and    again on the lane with its             release 1.1's views, and the fast view timed
     hold arcs reach the top's sign-off     constraints' derates, and a check of   at slow.
     about 80 ps optimistic at slow.        each view against the routed lane
                                            compares per port with derates.
C4   ``make -j3 signoff`` started the       The top's sign-off waits for the       ``make -j3 signoff`` from an empty build folder
     top's sign-off while the lane's run    lane's and stops when the lane's run   at the release candidate.
     could still be rewriting its folder,   could not finish. The own checks and
     which the top's LVS and levels items   the hand-off come after both.
     read (record R13).
C5   A common clock credit folded into a    The shift-mode models keep no credit.  ``make model-check`` per port, with the credit
     shift-mode Liberty arc holds per       The credit is published per port and   table and the pending row.
     group, while it belongs to each pair   corner in the integration notes, and
     of reference and port register, and a  the model check compares per port.
     check of group worsts would hide an
     optimistic port.
==== ====================================== ====================================== ================================================

The covering runs gave the results below on the release candidate, commit
52f6fc5, built by ``make -j3 signoff`` from an empty build folder (record
R14, runs L7d and T15).

==== ==========================================================================================
ID   Result
==== ==========================================================================================
C1   23,650 lane nets and 24,014 top nets equal to sign-off's at slow, fast and typical
C2   top hold +0.089 ns and setup +0.222 ns at sign-off, worst of every mode; power bank 1's
     write data +0.173 ns at fast; flat hold +0.087 ns
C3   every port within 20 ps at each corner, worst -18 ps at slow (``cln_data[23]``, u_lane3)
C4   the lane's sign-off ended before the top's started, and the own checks ran after both;
     every part exited 0
C5   1,480 of 1,530 port results within 20 ps; the 25 shift ring and scan ports at each corner
     pessimistic by their credit alone, published per port in the integration notes
==== ==========================================================================================

Release 1.2 (spare cells)
=========================

Release 1.2 places spare cell clusters in both levels for metal-only changes
(specification, section on spare cells). The change was reviewed once by one
reviewer, who read the requirements, the plan, the as-built project, the
kit's Liberty and the sign-off command's help. The findings are D1 to D5
below.

==== ====================================== ====================================== ================================================
ID   Failing case                           Fix                                    Covered by
==== ====================================== ====================================== ================================================
D1   CI's placed-design check reads the     The placed-design check leaves         ``make lane-check`` on the trial lane, with
     lane's placed database, where the      ``spare_*`` out of its scan rules, and the spares counted as left out.
     spares already stand. It would fail    the spare check covers them.
     every spare flop as off the chains
     and off ``scan_en``.
D2   ``sg13g2_dfrbpq_1`` has no scan pins,  The spare flops are                    ``make spare-check``: flop master and tied
     so a register added on a spare flop    ``sg13g2_sdfrbpq_1`` with scan data    scan pins in every cluster.
     could not join a chain in metal        and enable tied low, to be spliced
     without spending a cluster's mux.      into a segment of their clock group.
D3   33 clusters a lane would move the      A pitch of at most 250 um over the     Lane utilization at the trial and at sign-off
     lane from 52.13% to 52.88%, inside     standard-cell region outside halos,    (``physical_checks.py``).
     the estimate error of the 53% bound,   about 15 clusters a lane. The outline
     and widening the lane moves every      and pins stay, and the pitch widens
     east-edge pin.                         above 52.7% at the trial.
D4   A cluster's 32 to 36 inputs on one     Five tie cells a cluster, none         ``make spare-check`` (tie fanout) and the
     ``tielo`` and one ``tiehi`` give 15    driving more than 8 inputs.            sign-off's electrical item of both levels.
     to 17 loads a tie net, against the
     kit's fanout limit of 8.
D5   The first cluster table held 16        The cluster is restated from the       ``make spare-check``: counts per cluster and
     cells of 259 um2, and its 1% to 2%     kit's Liberty, 19 cells and 310 um2,   spare area per level.
     share held for neither level.          and the counts and shares are derived
                                            from the grid.
==== ====================================== ====================================== ================================================

The covering runs gave the results below on the trial (run L8a, commit
a5d86e5) and on the release candidate, commit 3966167, built by ``make -j3
signoff`` from an empty build folder (record R15, runs L8 and T16).

==== ==========================================================================================
ID   Result
==== ==========================================================================================
D1   the placed-design check passed on the trial lane with 285 spare cells left out of its
     scan rules, 1,639 of 1,639 scan flops on the eight segments
D2   every cluster of both levels holds two ``sg13g2_sdfrbpq_1`` with scan data, scan enable,
     clock and data on tielo nets and the reset on a tiehi net, none on a chain
D3   lane utilization 52.40% at the trial after global routing and 52.54% at sign-off, with the
     250 um pitch kept
D4   every tie net at most 8 loads (spare check); sign-off's electrical item passed on both
     levels
D5   15 clusters of 19 cells and 4,653.9 um2 in the lane (1.40% of its cells without spares),
     24 clusters and 7,446.3 um2 in the top (2.05%)
==== ==========================================================================================

Release 1.2.1 (metal-only functional change)
============================================

Release 1.2.1 adds ``CTRL[2]`` ``trim_hold`` and IDCODE version 2 in metal
alone, on spare cells of release 1.2's final top database (specification,
section on ECO 1). The change was reviewed once by one reviewer, who read the
requirements, the plan, the as-built RTL, scripts and documents of release
1.2 and the sign-off command's help. The findings are E1 to E5 below.

==== ====================================== ====================================== ================================================
ID   Failing case                           Fix                                    Covered by
==== ====================================== ====================================== ================================================
E1   The first draft gated ``mean_valid``   The hold gates ``square_valid`` into   The bench case that holds with the error
     and let the sums run. A window filled  the sums and word counts, so no word   power above ``TRIM_HI``, releases the hold
     during the hold, released mid-window,  taken during the hold enters a         mid-window and checks every port's step
     gives a mean above ``TRIM_HI`` that    window.                                against the reference model; the same case
     lowers the step for good.                                                     run on the first draft (``make
                                                                                   eco1-bench-bad``) must fail.
E2   The frozen synthesis reads its design  The copy is synthesized in a build     ``make eco1-release-check`` in ``make
     file from the working folder and       folder of its own, with one design     signoff``: release 1.2's synthesis, final
     writes release 1.2's netlist, which    file for the flow and one for          databases and stage stamps unchanged after
     is also a stamp input. A patched       sign-off, and release 1.2's outputs    ECO 1; release 1.2's sign-off in the same
     design file in place would rebuild     stay untouched.                        run.
     release 1.2 from the patched RTL.
E3   Group 2's tree includes the ring       The leaf already clocks ``u_regs``'s   The edit script's check of the leaf's driver
     domain's branch behind the ring clock  settings registers and is reached      chain; sign-off's ``equiv`` and
     multiplexer. A leaf there clocks       from group 2's root gate through       ``crossings``.
     ``trim_hold`` on ``ring_clk``, catches buffers alone.
     about one write in four and fails
     equivalence.
E4   A segment's first flop takes lane 2's  The spare goes between two top group   The ECO's own timing of both links in shift
     scan data on the same core edge, the   2 flops inside a segment, and both     at fast on its extracted parasitics; sign-off's
     shift mode's fast hold risk, and no    links are timed in shift at fast       shift hold; ``make eco1-scansim`` with the
     cell may be added to mend a miss.      before the splice is kept.             splice record.
E5   The router moves neighbours and        Only the ECO's nets are routed, every  Sign-off's ``nets_rerouted`` against the
     clock trunks. Release 1.2's worst      other net is held as special wiring    listed count; ``wiring_compare.py``, which
     hold had 30 ps over the goal, and a    in a session of its own, and no clock  holds every unlisted net and every clock net
     goal of 1% of the nets would pass a    net but the chosen leaf may change.    but the chosen leaf to release 1.2's wiring.
     moved trunk.
==== ====================================== ====================================== ================================================

The covering runs gave the results below in ``make -j3 signoff`` from an
empty build folder (record R16, runs L8, T16 and T17).

==== ==========================================================================================
ID   Result
==== ==========================================================================================
E1   ``wanted_channel`` holds the trim over error power above ``TRIM_HI`` and releases it
     mid-window; every port's step matched the reference model after every segment on the RTL
     and on both netlists; on the first draft the run fails with every port at step 6 where
     the model gives 7
E2   release 1.2's synthesis, final databases of both levels and every stage stamp were
     unchanged after ECO 1's synthesis and ECO; release 1.2's top gave SIGNOFF PASS in the same
     run, and its GDS matched the digest of release 1.2 layer by layer
E3   the leaf ``clknet_leaf_2_group_clk[2]_regs`` is driven through six clock buffers from group
     2's root gate and never through the ring clock multiplexer; ``equiv`` and ``crossings``
     passed
E4   the spare lies between ``trim_hi[2]`` and ``trim_lo[2]`` of ``u_regs`` on chain 2, with
     +0.246 and +0.329 ns of hold in shift at fast on the ECO's extraction; the scan shift
     simulation passed with chain 2 one flop longer
E5   28 nets rerouted against a goal of at most 28; every other net, and every clock net but the
     chosen leaf, equal to release 1.2's wiring; ``frozen`` passed with no change of ports,
     base layers, pins, pin order, outline, TopVia2 or TopMetal2
==== ==========================================================================================
