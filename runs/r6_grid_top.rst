Top straps
==========

With the denser macro grids, the part of the drop that is left in the south-east corner comes from the long path in M8 and M9 to its VSS bumps, 40 to 55 um away. Wider or closer top straps were tried on the placed DEF with the new macro grid, judged by the stand-alone drop analysis at the power of the failed run (132 mW).

.. list-table::
   :header-rows: 1

   * - M8 and M9 straps
     - Result
   * - 2.0 um at 6.0 um pitch (1.0 um apart), as built
     - 2.67% / 2.64%
   * - 2.5 um at 6.0 um pitch
     - refused by the grid generator (PDN-0107, maximum width 2.0 um)
   * - 2.0 um at 5.0 um pitch (0.5 um apart)
     - 2.28% / 2.49%

The closer straps break the kit's spacing table, which asks for 1.0 um between wires of 1.0 um or wider along a parallel run of 1.8 um or more. The straps as built are at the maximum width and the minimum spacing for it, so the top layers were left unchanged. Their via arrays were left as well: the M8 to M9 cut pitch of 0.114 um is within 0.017 um of the cut spacing rule.
