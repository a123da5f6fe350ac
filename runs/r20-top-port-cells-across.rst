r20: the top with its port cells pulled across as well as up
=============================================================

The fifth pass of the top, on the synthesis of r17, with one change from
r19 (commit 8c9a8c1): ``pull_port_cells`` also moves a cell of a stream
port's net that stands in the band's rows but more than 10 um to one side
of its pin. The stages ran on eight threads, the global route on 14,
beside the sign-off runs of r19 at a lower priority. The detailed route
had not run when this record was written.

The pulls and their legalization:

::

   port cells pulled to the band: 675      (placement, after repair_design)
   port cells pulled to the band: 190      (placement, before the last legalization; max displacement 24.9 um)
   port cells pulled to the band: 187      (clock tree)
   port cells pulled to the band: 235      (global route)
   port cells pulled to the band: 188      (global route)

.. list-table::
   :header-rows: 1

   * - stage
     - r19 setup at SS
     - r20 setup at SS
     - r20 hold at FF
   * - placement
     - -25.3 ps
     - -31.3 ps (TNS -60.3 ps)
     - -65.7 ps (before the tree)
   * - clock tree
     - -46.5 ps
     - -45.9 ps
     - -7.5 ps
   * - global route, before repair
     - -111.0 ps
     - -106.6 ps
     - -27.8 ps
   * - global route, after repair
     - -31.9 ps
     - -79.7 ps (TNS -3.69 ns)
     - -2.2 ps

The global route left 639 overflow, 307 of it on M7 and 308 on M5 (r19:
334, 2 on M7). After its repair the worst paths are feature inputs into
the feature ingress's head registers, whose port nets carry 37 to 39 fF
and take 159 to 168 ps from the specification's BUFx4 driving cell
(``feature_tdata[53]``, -79.7 ps), and paths inside the fused egress
(-76.1 ps). The offset inputs, the worst of r19, are not among the five
worst core-clock paths of the report. The clock tree's hold repair found 9,262 endpoints
and inserted only 33 buffers (r19: 3,122), which was not looked into.

The pass reads worse than r19 at the global route. Each input's wire
crosses a partition from its pin on the north edge to its first cell in
the spine, some 190 um that only the driving cell drives, so moving that
cell sideways trades one input for another; a repeater under each pin, in
rows of its own between the north partitions and the die's edge as the
channels have, is what the next pass needs.
