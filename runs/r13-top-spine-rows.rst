r13: the fixed top placed with rows in the spine only
=====================================================

The top was synthesized again with the fixed softmax table read of r12
(63,179 cells, 15,834 flip-flops), and its floorplan now keeps only the 470
rows of the spine (126.9 um), so that no standard cell stands beside or
between the partitions (r11). ``make top-place`` then ran on eight threads
(commit bd3b559), and ``make top-place-congestion`` judged the result.

Outline
-------

::

   cell area with scan flops 10363.4 um2, spine 126.8 um for 60% utilization
   outline: die 222.840 x 501.660 um, partitions 100.386 x 177.120 um, channel 11.988 um, spine 126.900 um
   rows: 470 kept in the spine

The die is 111,791 um2. The sign-off configuration's bump sources follow
this outline (108 a rail).

Placement
---------

::

   [INFO GPL-1004] Minimum Feasible Density        0.6100 (cell_area / free_area)
   [INFO RSZ-0094] Found 662 endpoints with setup violations.
   slow setup worst slack -159.6 ps, total negative slack -8825.7 ps
   slow hold worst slack 18.0 ps, total negative slack 0.0 ps
   fast setup worst slack -33.2 ps, total negative slack -68.8 ps
   fast hold worst slack -64.7 ps, total negative slack -8590.1 ps
   cells 67523 R 60230 (89.2%) L 7290 (10.8%) SL 3 (0.0%)
   3_place functional setup at slow: worst slack -159.6 ps, total negative slack -8825.7 ps

The placed setup slack is -159.6 ps at SS, outside the -47 ps allowed, where
the same flow gave +10.5 ps with rows around the partitions (r09). The worst
paths start at the north edge: ``fused_tready`` arrives at 450 ps by its
budget, and its pin net runs 180 um over the north-east partition to the
port buffer in the spine, with no row for a repeater on the way (135 ps on
the pin's net and 130 ps in two wire buffers before the egress's occupancy
logic). On the global route's wires and layers the worst slack is -122.3 ps
(TNS -8.9 ns).

Global route
------------

::

   M3             1204393        468107           38.87%             0 /  3 / 41752
   M5              962845        336212           34.92%             0 /  4 / 68465
   M7              682748         68831           10.08%             0 /  2 / 16271
   Total          5347610       1575038           29.45%             6 /  9 / 126513
   10016 tiles, overflow 13165 (horizontal 25, vertical 13140), 13107 in tiles of no capacity
      480 |ooooo.ooooo|
      460 |OOOOOoOOOOO|
      ...
      320 |OOOOOoOOOOO|
      300 |ooooo.ooooo|
      280 |           |

With no cell beside the partitions, the overflow is still over the north
partitions, now spread evenly, and M7 overflows there too (16,271) while
it carries only 10% of its resources over the whole die. A route with the
M7 adjustment at 0 instead of 0.25 gave the same picture (M7 overflow
17,500). About 700 nets run from the north pins to the spine, against some
3,000 M7 tracks across the two north partitions, so capacity alone does not
explain it.

The route guides (``write_guides``) of three runs on this placement, counted
where they cross the line y = 400 um over the north-west partition, show
where the wires went:

.. list-table::
   :header-rows: 1

   * - global route
     - nets crossing
     - guides on M3 / M5 / M7
   * - the flow's, M2 to M7
     - 176
     - 64 / 90 / 22
   * - M2 to M8 (overflow 2,460 in all)
     - 187
     - 0 / 2 / 185
   * - ``-use_cugr``, M2 to M7
     - 201
     - 0 / 0 / 201

So the nets do cross the partitions, but the flow's router assigns most of
those crossings to M3 and M5, which have no capacity there, and only a few
to M7 while M7 is the top routing layer; with one more layer above, or with
the other router of the tool, nearly all go on M7. Some nets also detour
through the margins: ``fused_tready`` drops from its M7 pin to M6 in the
north margin and goes down the 5 um east margin on M5. A trial that removed
the partition's M6 obstruction from the abstract in memory left the
router's resources and overflow unchanged to the unit (M6 684,629, M7
682,748, total overflow 126,513), so whether that removal took effect is
not known. The plan keeps M8 for the supply (the locked top routing layer
is M7). The other router is no drop-in answer either: its run reported a
total wire overflow of 13,896 in its own units, wrote no congestion report,
and its wires gave -1,423.6 ps of setup slack at SS on global-route
parasitics (TNS -148.3 ns), against -122.3 ps on the flow router's. The
next step is to find where that router overflows and detours, and to try
the flow router with the layer assignment steered to M7 over the
partitions, before the stream pins or the layer plan are changed.

Clock tree
----------

``make top-cts`` on this placement (eight threads) built the tree and then
stopped in its hold repair:

::

   [INFO RSZ-0094] Found 1468 endpoints with setup violations.
       final |     140 |     781 |       30 |      0 |    26 |    -0.0% | -391.487 |   -61112.9 |  -112234.1 |   1720 | u_core.u_fused_egress.u_output_gate.u_cell/ENA
   [INFO RSZ-0046] Found 8996 endpoints with hold violations.
       final |      19 |   15114 |            0 |    +1.2% | -132.791 | -47383.926 | u_core.gen_group[1].u_result_buffer.arrive_data[13]$_DFF_P_/SI
   [INFO RSZ-0032] Inserted 15114 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

The setup repair, bounded at 1,500 iterations, ended at -391.5 ps with the
clock gate of the fused egress worst; the hold repair reached the
resizer's buffer limit after 15,114 buffers with 132.8 ps of hold still
missing, and the stage saved no database. The skew report pairs a register
at 888.6 ps of latency with a partition pin at 352.8 ps. So the spread of
the top's register latencies (r10) is now the first thing to mend, before
placement and routing can be judged further: it costs a hold buffer for
every other register and takes the clock-gate enables' time.
