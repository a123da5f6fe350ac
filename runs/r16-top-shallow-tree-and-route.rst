r16: the top's clock tree without delay chains, global route and first detailed route
======================================================================================

``make top-cts``, ``make top-global-route`` and ``make top-route`` on the
placement of r15 (63,427 cells synthesized), on the scripts of commit
e427a67 for the clock tree and of fbd777a for routing. The clock-tree stage
ran on eight threads, the routing stages on 14.

Clock tree
----------

The tree builder takes the top's 251 clock gates as sinks of a macro tree of
their own, beside the tree of the 4,209 ungated registers, and balances the
two trees by chaining delay buffers. It put 169 of them in, eleven in series
ahead of the register tree:

::

   [INFO CTS-0011]  Clock net "core_clk_channel_net_5" for macros has 251 sinks.
   [INFO CTS-0011]  Clock net "core_clk_channel_net_5_regs" for registers has 4209 sinks.
   [INFO CTS-0036]  inserted 169 delay buffers
   delaybuf_158_core_clk ... delaybuf_168_core_clk   225.7 ps to 562.0 ps (SS)

Its estimate of the gates' trees was far too high, and the gated registers
came out 122 ps ahead of the ungated ones at 899.5 ps (r15). The stage now
takes the chains out, moves each gate's tree root next to its gate (the
root stood at the centre of its registers, up to 100 um away, and the gate's
ICGx1 output reached it with up to 175 ps of slew) and then chains buffers
only in front of the gates whose registers are early, as before. Measured on
the stage's own trial sessions (flow constraints, SS):

.. list-table::
   :header-rows: 1

   * - tree
     - ungated registers
     - gate means
   * - as built (r15)
     - 899.5 ps
     - 777.8 ps on average
   * - delay chains removed
     - 552.5 ps
     - 523.8 to 880.6 ps, median 570.1 ps
   * - roots next to their gates
     - 552.5 ps
     - 522.0 to 745.5 ps, median 547.9 ps

Two ways to bring the late gates forward failed and are not in the flow.
Hanging each gate whose registers were more than 15 ps late on an earlier
tree net put 80 gates' buffers mostly on the tree's first net, and every
register moved to 811 ps. Hanging only those more than 50 ps late, one to a
net and through a buffer at the net's driver, made them later still (the
offset ingress's spare gate went from 745.5 ps to 774.4 ps). The late gates
stay late: the fused egress's registers by about 95 ps and the offset
ingress's by 140 ps and 190 ps.

The partitions' pins now aim at 238.7 ps, which only the net below the
channel's last repeater reaches, so that net is a candidate too, and each
pin's buffer stands half way between the chosen net's driver and the pin.
They came to 273.2 to 350.4 ps, which puts the partitions' flops 26 ps to
103 ps after the top's mean of 594.6 ps, the south ones the latest.

::

   clock gates: 169 delay buffers of the tree builder removed
   clock gates: 251 tree roots moved next to their gates
   clock gates, round 2: ungated registers at 552.5 ps, 6 of 251 gates early by more than 15 ps, the earliest by 17.9 ps
   [INFO RSZ-0032] Inserted 7766 hold buffers.
   slow setup worst slack -208.3 ps, total negative slack -7167.7 ps
   slow hold worst slack 10.0 ps, total negative slack 0.0 ps
   fast setup worst slack 0.9 ps, total negative slack 0.0 ps
   fast hold worst slack 9.4 ps, total negative slack 0.0 ps

.. image:: dfa_top_cts.png
   :width: 220
   :alt: dfa_top after its clock tree, the spine filled with cells between the four partitions

The worst path is the fused egress's port gate, whose enable comes from
``fused_tready``: the port arrives at 450 ps after the registers' mean by
its budget, crosses the north-east partition in 145 ps, and the gate is
clocked 250 ps ahead of the mean because its own tree follows it. No tree
can give the gate the time, so the port stage needs plain enable flops
instead of a gate (an RTL change for the next pass). The other failing
paths are the port's side-band flops behind the same input.

Global route
------------

The routing stage of r15 spent 35 minutes in the global router. With the
tree builder's 510 wide clock rules the router first routes the clock nets,
and where that overflows it drops one net's rule and starts its extra
iterations again: 15 nets in ten minutes of this run before it was
stopped. Its 50 extra iterations then cleared an overflow over the north
partitions by detours that added 20% of wire. The stage now takes the wide
rules off and stops after two extra iterations:

::

   M3             1212935        426013           35.12%             0 /  2 / 622
   M5              968695        278000           28.70%             0 /  3 / 1237
   M7             1226653        232860           18.98%             0 /  2 / 617
   Total          5920676       1691818           28.57%            10 /  8 / 2531
   [INFO GRT-0018] Total wirelength: 1147511 um
   [INFO GRT-0303] Global routing runtime = 00:00:49
   slow setup worst slack -145.9 ps, total negative slack -15336.9 ps
   slow hold worst slack -162.3 ps, total negative slack -60190.8 ps
   fast hold worst slack -113.3 ps, total negative slack -41513.0 ps

Of the 2,531 overflow, 2,458 lie in eight gcell columns over the north
partitions, seven of them with four stream wires where the router counts
three free tracks and one with a single wire and no free track.

Two runs with the stage's repair on its wires were stopped. In the first,
the incremental global route after ``repair_design`` still ran the default
50 extra iterations and had not ended after twelve minutes, so the
incremental routes now take the block's options too. In the second, the
setup repair left -145.9 ps (487 endpoints), and the hold repair then took
TNS from -60.7 ns to -0.6 ns in some 1,840 of its steps, 25 minutes, before
it went on adding buffers without gain at -58.5 ps on the offset ingress's
late registers:

::

   [INFO RSZ-0046] Found 2640 endpoints with hold violations.
        1630 |     522 |     433 |            0 |    +0.2% | -58.543 | -712.106 | u_core.u_offset_ingress.spare[8]$_DFF_P_/D
        1850 |     529 |     646 |            0 |    +0.2% | -58.543 | -569.872 | u_core.u_offset_ingress.spare[8]$_DFF_P_/D
        1870 |     530 |     668 |            0 |    +0.2% | -58.543 | -569.872 | u_core.u_offset_ingress.spare[8]$_DFF_P_/D

A third run with ``-max_iterations 1500`` on the hold repair passed step
1,580 and was stopped too. The detailed route therefore starts from the
global route without repair (``route_repair 0``), and its hold misses are
left for the ECO of the routed database.

Detailed route
--------------

The detailed router runs from the global route without repair, on 14
threads, with its iterations bounded at 20 (``route_end_iteration``). Its
first two passes, about half an hour each:

::

   [INFO DRT-0199]   Number of violations = 37225.
   [INFO DRT-0267] cpu time = 06:25:10, elapsed time = 00:29:58, memory = 18563.18 (MB), peak = 22913.82 (MB)
   [INFO DRT-0199]   Number of violations = 6279.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   Short                0    277     12    204      2    139      0     10      0      1      0      2
   eolKeepOut           0   1827      0    347      0    462      0     45      0      6      0      0
   [INFO DRT-0267] cpu time = 06:54:32, elapsed time = 00:31:58, memory = 19701.86 (MB), peak = 24363.98 (MB)

The first pass of r15, on the detoured global route, had 30,742 violations
at 70% after some 50 minutes. Here the first pass ends in 30 minutes, and
after the second almost nothing is left on M7, where the global router
counted its overflow over the north partitions: the stream wires there find
tracks of their own. What remains lies on M2 to M4 in the spine.

The later passes fell quickly, and the eighth left none:

::

   [INFO DRT-0199]   Number of violations = 5502.     (third pass, 19.5 minutes)
   [INFO DRT-0199]   Number of violations = 530.      (13.3 minutes)
   [INFO DRT-0199]   Number of violations = 78.       (4.1 minutes)
   [INFO DRT-0199]   Number of violations = 9.
   [INFO DRT-0199]   Number of violations = 4.
   [INFO DRT-0199]   Number of violations = 4.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 20:38:14, elapsed time = 01:43:15, memory = 18425.97 (MB), peak = 24811.62 (MB)
   Total wire length = 980403 um.
   Total number of vias = 974090.
   [INFO ANT-0002] Found 0 net violations.
   [INFO ANT-0001] Found 0 pin violations.

The top is routed with no violation and no antenna violation in 1 hour
43 minutes on 14 threads, and ``5_route.odb`` is saved. The flow's own
functional report on the routed database (placement parasitics) reads
-26.1 ps setup at SS; the routed timing comes from the final stage and
sign-off.

Final stage, GDS and sign-off
-----------------------------

``make top-final`` (eight threads) placed 214,686 fillers, extracted the
routed top and wrote its GDS with the partition's inside; the flow's own
report on the extracted top:

::

   slow setup worst slack -222.5 ps, total negative slack -19334.3 ps
   slow hold worst slack -195.9 ps, total negative slack -64301.9 ps
   fast setup worst slack -72.3 ps, total negative slack -197.4 ps
   fast hold worst slack -128.6 ps, total negative slack -49134.8 ps

.. image:: dfa_top_layout.png
   :width: 220
   :alt: dfa_top from its GDS, the bump landings over the partitions and the spine

The first sign-off run of the top was split in two, each on seven
threads: ``--only timing,layout,decks`` and ``--only
function,logic,project``. Both are partial runs, so the top has no
whole run and no row in runs/signoff.csv yet.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, design, bench, coverage, mutants, goals
     - pass (workload 33,996 cycles for 1,792 pixels, 18.97 a pixel)
   * - gatesim, equiv, rtl, structure, crossings
     - pass on the final netlist
   * - placement, macros, grid, routing, antenna, parasitics, corners,
       power, lvs
     - pass (the kit has no antenna rules for sign-off)
   * - size
     - 58,919 cells without buffers and ties, against 54,000
   * - slack
     - setup -258.9 ps at SS in func mode (511 endpoints, TNS -21.7 ns)
       at the port gate from ``fused_tready``; output setup -146.1 ps at
       ``fused_tuser``; hold -133.0 ps at SS, -88.5 ps at FF (1,383
       endpoints), from ``offset_tdata`` into the offset ingress's late
       registers
   * - electrical
     - 394 pins over the slew limit at SS, worst 785.8 ps against 320 ps
   * - ir
     - 2.46% on VDD (worst at u_group_3), 1.93% on VSS, against 1.7%
   * - levels
     - pass once the partition's whole run was made again on the present
       RTL (SIGNOFF PASS, 28 checks)
   * - sdc, constrained, exceptions
     - pass
   * - clocks
     - port registers up to 267.6 ps from the mean at SS (1,067 of 2,282
       over the 46.9 ps allowed) and 62 clock pins over 60 ps of slew at TT,
       both at the offset ingress's late gate
   * - drc
     - one rule fails after 97 minutes: M4.W.3 (an M4 vertical width that
       is an even multiple of the minimum) at 1,785 places; the other
       items of the deck's windows are not counted by sign-off

The project's SLVT check passes on the top's final netlist (1.67% of
79,998 cells). Its flat timing check (both netlists and parasitics in one
session) fails in func mode: setup WNS -457.2 ps at SS and -45.2 ps at FF,
hold WNS -41.6 ps at SS and -81.0 ps at FF; in shift mode it passes at SS
and misses hold by 16.0 ps at FF. The
scan shift, clock tree and IR map checks were not run on the top.

Every failing item has a pending row with its figure. Nothing was repaired
after the clock tree, so the slack, slew and hold results are those of the
tree as built; the ECO of the routed database, the port stage's plain
enable and the late gates are the closure work that follows.
