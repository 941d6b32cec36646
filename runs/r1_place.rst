Placement at 943 ps
===================

The second netlist, with the statistics events registered and the second count bank removed, held 61,912 cells (15,939 registers) and 12,541 um2. The floorplan made an outline of 330.7 x 77.2 um at 53% starting utilization, with the regions, facing macro pairs, pins and bump rows of the plan. After scan swap and stitching (16 chains), timing-driven placement, port buffers, design repair and detailed placement the block held 68,358 cells at 60.5% utilization.

.. list-table::
   :header-rows: 1

   * - Figure
     - First synthesis
     - This run
   * - Synthesized cells
     - 66,196
     - 61,912
   * - Placed cells
     - about 75,000
     - 68,358
   * - WNS at SS, ideal clocks
     - -72.5 ps
     - 0.0 ps
   * - TNS at SS, ideal clocks
     - -1,092 ps
     - 0.0 ps
   * - SLVT share of cells
     - 1.4%
     - 0.2%

Lines from the placement report::

    wns max 0.0
    tns max 0.0
    Design area 14376 um^2 60% utilization.

The placed netlist was proved equivalent to the RTL, the placed checks (unmatched constraints, untimed endpoints, macros, supplies) and the floorplan check passed, and the early sign-off on the placed DEF gave PARTIAL with lock, placement, constrained, exceptions and sdc passing.

Not checked in this run: the clock tree, routing, parasitics and every later stage. About half of stager lanes 1 and 3 is placed east of its SRAMs in the probe region, whose area is mostly macros; no fence holds the units to their regions.

.. image:: r1_place.png
