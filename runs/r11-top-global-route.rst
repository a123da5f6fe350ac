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

Reading of the floorplan
------------------------

The partitions block M1 to M6 over 71,000 of the die's 111,309 um2, so
above them the top has M7 alone, which runs north to south. All stream
pins (about 1,600) are on the north edge and reach the spine over the north
partitions on M7; the 1,058 link nets cross the whole spine from west to
east on M2, M4 and M6; and the spine, 124.7 um high, holds 79,493 cells
after 12,424 hold buffers, about 60% of its free rows. The likely causes,
not yet confirmed by a map, are the horizontal layers of the spine, which
carry the link, the partition buses and the local wiring together, and the
hold buffers of r10, which the spread of the clock tree calls for.

Next steps, to be judged at global route: a congestion map from a global
route that is allowed to finish with overflow; a clock tree with less
spread, which removes most of the hold buffers; a taller spine; and, if the
link is the cause, its pins moved to the spine's middle rows on M4 and M6
only.
