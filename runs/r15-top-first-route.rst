r15: the top placed, given its clock tree and routed, first pass
================================================================

``make top-place`` and ``make top-cts`` ran on the scripts of commit 3171164
on eight threads, the global route on those of 85c588a and the detailed
route on those of d0f99a7, both on 14 threads. The netlist is the one of r14, with the fused egress's
port stage (63,427 cells synthesized).

Placement
---------

::

   channel north: 1 ports of core_clk, 6 repeaters each
   channel north: 1 ports of core_rst_n, 6 repeaters each
   channel south: 1 ports of ring_clk, 6 repeaters each
   channel south: 36 ports of ring_rst_n ring_in_* ring_out_* scan_*, 6 repeaters each
   channel fill: 2684 fillers
   slow setup worst slack -43.9 ps, total negative slack -1274.9 ps
   slow hold worst slack 17.2 ps, total negative slack 0.0 ps
   fast setup worst slack 27.6 ps, total negative slack 0.0 ps
   fast hold worst slack -65.8 ps, total negative slack -8241.5 ps
   cells 68115 R 60086 (88.2%) L 8018 (11.8%) SL 11 (0.0%)

The placed setup slack at SS in func mode, -43.9 ps, is within the -47 ps of
the target (r13: -159.6 ps). Two placement runs before this one failed on the
new channel code and were stopped: the timing-driven placer's repair could
not buffer before a fixed repeater (``RSZ-3006``), and the scan enable's
15,700 loads were left unbuffered because the chain of repeaters hid them
from the wide-net rebuffering, so the placer's repair had not finished its
first pass after 20 minutes. Both are fixed in the flow.

The quick global route of the placed top (``congestion.tcl``, two extra
iterations) leaves 1,891 overflow, all in six gcell columns over the
partitions, each with four stream wires on three M7 tracks beside a strap,
and -52.9 ps setup on its wires. A trial with M7's adjustment at 0.10
instead of 0.25 gave 2,780 overflow and was not taken.

Clock tree
----------

::

   block clocks: registers of core_clk at 842.6 ps mean, block pins aimed at 495.4 ps
   round 2: u_group_0 on delaynet_19_core_clk, pin at 518.8 ps (guess 489.6), flops at about 866.0 ps
   round 2: u_group_1 on delaynet_164_core_clk, pin at 497.8 ps (guess 492.3), flops at about 845.0 ps
   round 2: u_group_2 on delaynet_19_core_clk, pin at 523.6 ps (guess 498.1), flops at about 870.7 ps
   round 2: u_group_3 on delaynet_88_core_clk, pin at 463.3 ps (guess 495.5), flops at about 810.5 ps
   [INFO RSZ-0032] Inserted 6941 hold buffers.
   slow setup worst slack -324.0 ps, total negative slack -73259.5 ps
   slow hold worst slack 3.3 ps, total negative slack 0.0 ps
   fast setup worst slack -45.5 ps, total negative slack -45.5 ps
   fast hold worst slack 2.4 ps, total negative slack 0.0 ps

With the kit's hold buffers free, the hold repair met hold at both corners
with 6,941 buffers (r13: stopped at 15,114 with -132.8 ps). Setup is
-333.2 ps with 1,557 failing endpoints before the repair and -324.0 ps after
it. Measured on the saved database, the ungated registers sit at
899.5 ps +- 8.3 ps and the gated ones at 777.8 ps +- 34.5 ps, with the gate of
the feature ingress's head register 225 ps ahead of the ungated mean. The
worst paths are the port stage's clock-gate enable from ``fused_tready``
(-324.0 ps: a gate is clocked at its own pin, ahead of its registers), the
offset ingress's head gate from the core reset, and paths whose capture
register is gated and early.

A trial on the same placement then legalized the tree before measuring it,
chained buffers before every clock gate whose registers were early
(``balance_clock_gates``, one ``BUFx4`` adds 38.0 ps) and hung the SRAMs'
clock pins 60 ps ahead of the registers' mean with the partitions'
procedure. The registers then spread by 67 ps (5th to 95th percentile,
sd 19.9 ps) and the gates' means lie within 20.7 ps of the ungated mean,
but setup before repair stays at -343.8 ps (1,479 endpoints, TNS -73.7 ns):
the tree is some 900 ps deep, and the 5% derates on a path's own branches
alone cost up to 90 ps. The input budgets count from a register at the mean
(913.7 ps, late) into capture registers clocked early. ``-delay_buffer_derate
0`` did not change the 169 delay buffers that the tree builder puts in to
balance its two trees. A shallower tree is the next step; the flow does not
take the trial yet.

Global route
------------

::

   Total          5920614       1894705           32.00%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1293116 um
   guides on M8: 0 on 0 nets
   slow setup worst slack -596.7 ps, total negative slack -414828.9 ps
   slow hold worst slack -398.1 ps, total negative slack -445634.2 ps
   fast setup worst slack -195.9 ps, total negative slack -6661.0 ps
   fast hold worst slack -174.1 ps, total negative slack -403734.8 ps

The full global route clears the overflow (50 extra iterations, 18.5
minutes) with no guide on M8, but its wire is 20% longer than the quick
route's. On its wires the trunk stages of the register tree take 71 ps to
100 ps each at FF, where the clock-tree stage's estimate gave them some
30 ps, and the timing falls apart. The stage's repair of slew and capacitance
then had not finished its first pass after 12 minutes, and the run was
stopped. This pass routes without the repair (``route_repair 0`` in the
top's setup), so that the layout's other sign-off results are known; the
repair waits for a tree that holds on routed wires.

Detailed route
--------------

The first routing run stopped after its global route, at the detailed
router's first call:

::

   [ERROR DRT-0509] -bottom_routing_layer is deprecated. Use set_routing_layers command instead.

This version of the detailed router takes its layers from
``set_routing_layers`` alone. The flow now narrows that setting to M2-M7 once
the global route is done, and the top's detailed routing became a stage of
its own (``detail_route.tcl``), started from the saved global route
(``5_1_global_route.odb``) instead of repeating its 35 minutes.

The detailed router's first pass over the top reported, on 14 threads:

::

   Completing 20% with 8007 violations.
   Completing 40% with 20376 violations.
   Completing 50% with 20376 violations.
       elapsed time = 00:25:50, memory = 15935.80 (MB).
   Completing 60% with 25021 violations.
   Completing 70% with 30742 violations.

The run was stopped at 70% of its first pass, after about 50 minutes, so
that the session's results could land; the top has no routed database, GDS or sign-off run yet.
Where the violations lie was not read: the router writes its report only at
the end of a pass.
