r04: partition outline for 54% at the checked placement
=======================================================

The partition was synthesized with the lanes' adders and carry-save trees
kept whole through ABC (44,644 cells, 4,281 flip-flops) and placed as far
as the landing checks go: scan flops swapped in, chains stitched by
location, ports buffered and electrical repair done, but no timing repair.
The floorplan had sized the centre column for 54% of the synthesized cell
area. The project's floorplan check then measured the cells against the
rows.

::

   outline: die 114.858 x 177.120 um, core 112.698 x 172.800 um, centre column 74.898 um
   TARGET-FAIL: utilization 61.9% (cells 8014.2 um2, rows 12942.4 um2), target 51.0 to 57.0%

Port buffers, electrical repair and the chain's buffers had added 14.7% to
the cell area of synthesis (6,986.7 um2 with scan flops). The floorplan now
sizes the centre column for that growth, which widens the partition by
11 um.

::

   outline: die 125.874 x 177.120 um, core 123.714 x 172.800 um, centre column 85.914 um
   target-pass: utilization 53.6% (cells 7953.0 um2, rows 14845.9 um2), target 51.0 to 57.0%
   target-pass: chains reach all 4281 scan flops
   FLOORPLAN-TARGETS PASS

The same check fails, as it must, on a copy of this placement whose west
banks are turned to R0. The wider partition moves the planned die of
222 um to about 246 um, which the top floorplan has not taken up yet.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - partition die (um)
     - 114.858 x 177.120
     - 125.874 x 177.120
   * - utilization at the checked placement
     - 61.9%
     - 53.6%
