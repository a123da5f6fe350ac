r14: the top's routing layers, clock entry and partition clocks
===============================================================

Trials on the placed top of r13 (commit 1847d30), each an OpenROAD session
of its own on four threads. They decided four changes to the flow, the
constraints and the RTL, which the following full run takes in.

Routing layers
--------------

The global router's resources on the placed top, with M7 as the top routing
layer and with M8 added:

::

   top layer M7:   M7   Vertical   1006812   682748   32.19%
   top layer M8:   M7   Vertical   1732560  1223068   29.41%

M7 loses 42% of its resources when it is the last layer, the same share as
M5, which the partitions obstruct. The router counts a macro's obstruction as
covering also a layer that is blocked below by the macro and above by the end
of the routing range, so with M7 on top every M7 track over the partitions
was gone, and the wires that must cross them went to M3 and M5 (r13).

The flow now offers M8 to the global router at no capacity
(``set_global_routing_layer_adjustment M8 1.0``), fails the stage if any
guide lies on M8, and tells the detailed router to stop at M7. The quick
global route of the placed top (two extra iterations):

::

   M3             1204393        399246           33.15%             0 /  2 / 620
   M5              962845        269289           27.97%             0 /  1 / 925
   M7             1223068        207266           16.95%             0 /  1 / 616
   M8                   0             0            0.00%             0 /  0 /  0
   Total          5887930       1561391           26.52%             9 /  4 / 2204

The overflow falls from 126,513 to 2,204, with no demand on M8. What is left
lies in single gcell columns over the north partitions, where a column with
three M7 tracks carries four wires. On the global route's wires the worst
setup slack is -119.1 ps (TNS -6.2 ns), from ``fused_tready``.

fused_tready
------------

``fused_tready`` arrives at 450 ps by its budget, crosses 180 um of the
north-east partition, and then fed the occupancy count, the head pointer and
the output clock gate's enable of the fused egress: -119.1 ps on global-route
wires, -533.2 ps at the gate's enable after the clock tree. The egress now
ends in a port register with a one-beat skid register, and the port's ready
steers only those two (specification, fused stream). The bench passes all
15 runs and the mutants pass as before (29 of 30, 90% of the control
mutants) with the change. Synthesis gives 63,427 cells.

Clock entry
-----------

``core_clk`` enters at the north edge and runs 190 um down the channel to the
spine, where no row existed for a repeater. In a trial that hung the
partitions' clock pins on the port's net, the net reached them at 354 ps to
377 ps with 964 ps to 1,018 ps of slew at SS. The channels between the
partitions now carry bands of rows, at most 45 um apart and under a placement
blockage until the placer is done, for a chain of fixed repeaters on each
port whose wire runs down a channel: clock and reset in the north channel,
ring, ``ring_clk`` and scan in the south one. In the trial the clock chain of
six ``BUFx12`` reached the spine at 286 ps, with 21 ps of slew at each stage.

Partition clocks
----------------

With the partitions' pins taken off the tree builder's trees, the tree of the
registers and clock gates was built alone, and each partition's pin was hung
on the tree net that brings its flops level with the registers' mean
(``hang_block_clocks``; the view's insertion delay is 347.2 ps, the mean of
its minimum and maximum clock tree paths):

::

   block clocks: registers of core_clk at 867.9 ps mean, block pins aimed at 520.8 ps
   round 2: u_group_0 on delaynet_167_core_clk, pin at 514.5 ps (guess 517.7), flops at about 861.6 ps
   round 2: u_group_1 on clknet_2_1_0_core_clk_channel_net_5, pin at 523.1 ps (guess 523.7), flops at about 870.3 ps
   round 2: u_group_2 on delaynet_166_core_clk, pin at 510.4 ps (guess 524.4), flops at about 857.6 ps
   round 2: u_group_3 on delaynet_33_core_clk, pin at 510.4 ps (guess 518.7), flops at about 857.6 ps
   core registers n=15608 mean=881.5 sd=23.3 min=804.0 p5=848.6 p95=921.9 max=942.0

The registers' latency now spreads by 73 ps from the 5th to the 95th
percentile, against some 200 ps in r10, and the partitions' flops sit within
24 ps of the registers' mean.

Before any repair, on the trial's netlist (the one of r13), the hold misses
were:

.. list-table::
   :header-rows: 1

   * - corner
     - endpoints
     - scan inputs
     - data inputs
     - SRAM inputs
     - TNS (ps)
   * - FF
     - 6,261
     - 4,057
     - 1,561
     - 643
     - -108,558
   * - SS
     - 3,046
     - 2,254
     - 539
     - 253
     - -80,448

The worst, -71.2 ps at FF, is a scan link between two neighbouring flops
whose clocks differ by 116 ps. The r13 hold repair stopped at its limit of
15,114 buffers; the kit's hold buffers (``HB1xp67`` to ``HB4xp67``), which the
flow keeps from every other repair as weak cells, are now free for the hold
repair alone.

The reset pins lost 309 ps after the tree: their input delay was set against
the registers' mean arrival, which put the start of a path that ignores clock
latency at 906 ps. They now take a delay of 0 against the clock alone.
