Tile outline at 58% utilization
===============================

The routed tile of the second whole sign-off run (flow of commit 247a656,
RTL of commit 7073028, repaired database of the flow variant eco) holds
2,774.7 um2 of cells in a core of 33.696 x 136.08 um (4,585.4 um2). The
command reports 61.3% utilization for it (``utilisation_pct``), against the
specification's 58%.

The outline that gives 58% keeps the height, because the lane ports sit on
the south edge at a fixed pitch and the core clock enters from the north,
and widens the tile.

.. list-table::
   :header-rows: 1

   * - figure
     - routed tile
     - at 58%
   * - utilization
     - 61.3%
     - 58.0%
   * - core area
     - 4,585.4 um2
     - 4,847.3 um2
   * - core width x height
     - 33.696 x 136.08 um
     - 35.62 x 136.08 um
   * - die width x height
     - 34.56 x 137.16 um
     - 36.504 x 137.16 um (676 sites)
   * - row of eight tiles with channels of 6.912 um
     - 324.9 um
     - 340.4 um

The core area scales with the reported utilization (4,585.4 x 61.3 / 58),
and the die adds the 0.864 um margin of the present outline and rounds up to
the 0.054 um site. The wider outline is a goal for the next floorplan and is
not built. The present tile met setup and hold at 61.3% (second whole
sign-off run of the tile), so the wider outline is not needed for timing.
