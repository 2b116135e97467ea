.. ============================================================================
.. R02_lane_placement.rst : first placements of the lane
.. ============================================================================

=============================
R02 First lane placements
=============================

The lane was floorplanned from its synthesized area at 52% with a growth
allowance of 0.30 for scan, tree and repair, 540 um high, with the SRAM at
the east end and its pins facing the logic strip along the south edge.

Two placements without setup repair gave different slack on otherwise equal
inputs, between -0.343 and -0.549 ns, all on the path from the NCO phase into
the sine table:

::

  u_ctrl/notch_inc[2]$_DFFE_PN0P_/Q -> g_notch[0].u_notch/cos1[38]$_DFF_PN0_/D

Setup repair was added before detailed placement (``place_repair.tcl``).
The next two runs met the placed-timing target of -0.49 ns with margin.

========================= =========== =========== ==========
Figure                    L3          L4          Target
========================= =========== =========== ==========
setup WNS, func (ns)      +0.159      +0.235      >= -0.49
setup WNS, shift (ns)     +17.357     +17.184     >= -0.49
hold WNS, func (ns)       -0.318      -0.328      after tree
utilization               47.85%      47.86%      52% final
cells                     28,936      28,939      --
========================= =========== =========== ==========

The worst setup path of L4 runs from a predictor weight into a product
register. The hold misses are at the capture SRAM's port-B address pins, as
expected before the clock tree and hold repair. L4 differs from L3 only in the
die width assumed for the supply slots (top region of 710 um instead of
1,000 um), which moves the TopMetal1 slots.

Metal5 stripes across the standard-cell rows left every VDD rail unconnected
(PDN-0179), so the rails drop straight to TopMetal1 and Metal5 crosses only
the SRAM's Metal4 supply pins. This departs from the plan's lane grid and is
to be judged by the lane's IR-drop run, which has not been run.

Not run: clock tree, hold repair, routing, the final utilization check and
IR drop.

.. image:: img/uic_lane_placed.png
