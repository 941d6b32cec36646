Bump feed
=========

Each bump fed its M9 straps at three or four points 4 um apart, which covered only half of the 16 um pad. The points now lie every 2 um from 7 um below to 7 um above the pad centre, so each strap under a pad is fed along its whole length there (134 VDD and 144 VSS points, against 62 and 68).

On the placed DEF with the new macro grid, the stand-alone drop analysis read:

.. list-table::
   :header-rows: 1

   * - Power
     - Four points a strap
     - Eight points a strap
   * - 132 mW (failed run)
     - 2.67% / 2.64%
     - 2.62% / 2.56%
   * - 73.1 mW (partition window)
     - 1.27% / 1.39%
     - 1.25% / 1.38%

The gain is small, because the drop that is left lies in the macro grids and in the rows, not at the bumps. The spread points are kept because they describe the pad as it is drawn. ``signoff/sie.bumps.toml`` was remade from the new grid with ``make bumps``.
