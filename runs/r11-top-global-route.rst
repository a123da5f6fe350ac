r11: the top's first global route
=================================

``make top-route`` was started on ten threads from the clock-tree database of
r10 (79,493 cells), with the route gate of the first pass at -1,000 ps. It
was stopped after 67 minutes in global routing, for two reasons: the
router had not removed its overflow, and the netlist it routed was found to
compute wrong softmax weights (r12), so its layout could not have been
signed off.

What the log shows
------------------

::

   [INFO GRT-0053] Routing resources analysis:
   Layer     Direction    Resources     Resources    Reduction (%)
   M2         Horizontal    1182993        850293          28.12%
   M3         Vertical      1573164       1167894          25.76%
   M4         Horizontal    1187215        884306          25.51%
   M5         Vertical      1286180        943798          26.62%
   M6         Horizontal     990612        672742          32.09%
   M7         Vertical       988046        670114          32.18%
   [INFO GRT-0101] Running extra iterations to remove overflow.
   ...
   [INFO GRT-0102] Start extra iteration 49/50
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_core.gen_group\[0\].u_tile_dispatch.port_clk
   [INFO GRT-0102] Start extra iteration 1/50

The first global route ran its 50 extra iterations (about one a minute,
slowing towards the end) without reaching zero overflow, dropped the
non-default rule of a clock net and started again. A shorter trial on the
same database (five extra iterations per round, congestion allowed) went
through the same rounds, one clock net at a time, and was stopped as well,
so no congestion map was written.

A map of the overflow
---------------------

A global route on the same database without the clock constraints, with two
extra iterations and congestion allowed (``global_route
-congestion_iterations 2 -allow_congestion -congestion_report_file``), ran
in 2 minutes and wrote a report of every overflowing tile:

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              850293        235487           27.69%             4 /  0 / 383
   M3             1167894        446627           38.24%             0 /  4 / 29182
   M4              884306        268037           30.31%             4 /  0 / 58
   M5              943798        238857           25.31%             0 /  2 / 9229
   M6              672742        200221           29.76%             2 /  0 / 15
   M7              670114         56476            8.43%             0 /  2 / 620
   Total          5189147       1445705           27.86%            10 /  8 / 39487

The overflow of the report, summed in 20 um squares (x to the east, y
upwards; ``.`` under 20, ``o`` under 100, ``O`` under 400, ``#`` more):

::

    500 |            |
    480 |.Oooo..oo.  |
    460 |o#OOO.oOoo  |
    440 |o#OOO.OOOOo |
    ...
    320 |o#O#O.oOoo  |
    300 |oOOOoo.oo.  |
    280 |  o         |
    260 | .          |
    240 |            |
    ...
      0 |        .   |

Every overflowing tile lies over the north partitions, and 14,094 of the
14,179 overflows are in tiles with no capacity on their layer (M3 and M5
over a partition). The nets with the most overflow tiles run from cells
that the placer had put in the strips beside the partitions to loads in the
spine: the requantizer's result flops of ``u_fuse_unit`` at x = 219.4 um
(the east margin) and 115.2 um (the channel), 440 to 494 um up the die, and
offset-ingress buffers in the north margin at y = 490 to 496 um, driving
flops at the spine's top edge 180 um below. Only 612 nets cross the line
y = 400 um, far fewer than the M7 tracks above the partitions, so the
floorplan's capacity is not the fault. The cells' places were taken for it
here; r13 shows that the overflow stays when no cell stands beside the
partitions, and that the router assigns most crossing wires to M3 and M5. The placer
spreads cells by density over every free row of the die, and the strips
beside the partitions were free rows.

The top floorplan now keeps only the spine's rows (470 rows, 126.9 um), so
no standard cell can stand beside or between the partitions.
