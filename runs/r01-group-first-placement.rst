r01: first placement of the partition
=====================================

The partition was synthesized by the flow (yosys, RVT at SS, flat) and
placed on the floorplan of two bank columns around a centre column sized
for 54% utilization. Synthesis gave 32,441 cells and 9,499 um2 with the
eight banks. Timing-driven global placement reported a worst slack of
about -1.02 ns with ideal clocks, and timing repair then worked down from
-237 ps.

::

   [INFO GPL-0106] Timing-driven: worst slack -1.0214339e-09
        80* | ... | -236.770 |  -109632.6 | ... | part_low\[0\]\[166\]$_DFF_P_/D
      3050* | ... |  -84.268 |   -51658.2 | ... | part_low\[1\]\[44\]$_DFF_P_/D

Every failing endpoint of the repair log lies in the interpolation lanes
(partial products, corner sums and accumulators). The lane's author had
measured, before placement, that a flat ABC pass rebuilds the lanes'
Kogge-Stone adders as near-ripple chains (-386 ps on the lane's second
stage), while the same RTL with the adders kept as separate modules met
the clock with +17 ps. The next run keeps the adder and carry-save
modules whole through ABC and flattens after it.

The repair of r01 was stopped at -84 ps, above the -47 ps allowed at
placement, after about 25 minutes. Hold, routing and DRC were not run.

.. list-table::
   :header-rows: 1

   * - figure
     - r01
     - target
   * - cells after synthesis
     - 32,441
     - 27,000 planned
   * - WNS after placement repair (SS, func)
     - -84 ps (stopped)
     - -47 ps
