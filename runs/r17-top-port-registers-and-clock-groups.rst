r17: the top with plain port enables, a denser mesh, port registers and balanced clock groups
=============================================================================================

The second pass of the top, from synthesis, on the RTL with the fused
egress's plain port enable (64,314 cells synthesized, 63,427 in r16). It
changes four things against r16, each from a finding of r16 or of the trial
sessions of this run: the supply mesh, the path of ``fused_tready``, the
place of the stream ports' registers and the balance of the clock tree.
The stages ran on eight threads, the routing stages on 14.

Supply mesh
-----------

Sign-off's IR check of r16 read 2.46% on VDD and 1.93% on VSS against the
top's 1.7%. Sorted by the distance of each pin from the nearest feed point
of its rail, the drop rises from 1.15% next to a VDD bump to about 1.7%
50 um away, so the M8 and M9 mesh, with 1.6 um straps every 10 um a rail,
carries a good part of it. The straps are now 1.9 um wide, just under the
deck's 2 um limit (M8.W.5, M9.W.5), and the rails alternate every 3 um,
which doubles the metal of each rail on both layers. The feed points are
the same straps under each landing, now at five heights instead of three
(360 points a rail instead of 108). M8 and M9 carry no signal, so the
change costs no routing track. The drop on this mesh is known only from
the final layout's sign-off run.

``fused_tready``
----------------

On the first placement of this run (r17a), the worst path was the new
plain enable of the port register, from ``fused_tready``: -107.5 ps at SS.
Its pin's own wire over the north-east partition took 133.8 ps, and the
first two buffers in the spine another 166.1 ps, so 300 ps of the 487 ps
left by the port's budget were gone before the first gate:

::

                      450.0  450.0 v input external delay
     1   36.1   84.8  133.8  583.8 v fused_tready (in)
     1   26.0   30.9   73.1  657.0 v wire13323/Y (BUFx16f_ASAP7_75t_L)
     2    5.2   17.3   93.1  750.1 v place19287/Y (BUFx12f_ASAP7_75t_L)
     ...
     4   13.4   34.9   30.7  852.5 ^ place14927/Y (BUFx6f_ASAP7_75t_L)
     6   22.0   31.0   38.8  891.3 ^ place14926/Y (BUFx12f_ASAP7_75t_L)
     8    8.2   17.9   54.4  945.6 ^ place14924/Y (BUFx12f_ASAP7_75t_L)
                             972.8   data arrival time
                            -107.5   slack (VIOLATED)

Its pin now stands on the north edge above the north channel, beside the
clock and reset, and a chain of six fixed ``BUFx12f`` repeaters brings it
down the channel like them.

Port registers
--------------

A clock-tree trial on the placement of r17a, with the tree of this run
(below), showed 1,716 failing endpoints before repair. Most were the
registers behind the stream ports: 268 of the offset ingress's head
registers at up to -185.5 ps, 259 spare registers, 183 of the feature
ingress's head registers and the 128 port registers. The placer, which
places the top for wire length, had put them deep in the spine, and the
path from the spine's edge to the register took 306 ps on top of the
151.9 ps of the pin's wire:

::

                      500.0 1268.4 v input external delay
     1   39.1   87.7  151.9 1420.3 v offset_tdata[61] (in)
     1    9.3   29.6   74.9 1495.2 v wire19528/Y (BUFx16f_ASAP7_75t_L)
     1   10.8   14.3   39.8 1535.0 v wire19527/Y (BUFx16f_ASAP7_75t_L)
     1   16.9   15.3   40.5 1575.5 v wire19526/Y (BUFx16f_ASAP7_75t_L)
     1    0.8   12.0   57.0 1632.5 v wire5535/Y (BUFx16f_ASAP7_75t_L)
     1    7.4   22.9   33.0 1665.5 v place19257/Y (BUFx5_ASAP7_75t_L)
     2    3.2   16.0   34.7 1700.2 v place19256/Y (BUFx3_ASAP7_75t_L)
     1    0.7   15.3   26.1 1726.4 v _059961_/Y (AO21x1_ASAP7_75t_L)
                            -185.5   slack (VIOLATED)

In r16 the same registers met setup only because their clock gates were
140 ps to 190 ps late, which broke hold and the port skew instead. The
place stage now puts the 1,216 registers within two cells of each stream
port (``fused_tready`` aside) in the top 10 um of the spine below their
pins before anything else is placed, and keeps them fixed until the
placement is done (``place_port_registers``).

Note that the port's budget is counted from the registers' mean clock
arrival with the late derate, and the register's own clock with the early
one: 768.4 ps against 656.7 ps in the trial above. Every port path pays
that difference, which grows with the depth of the tree.

Clock groups
------------

In r16 the gated registers came out from 85 ps ahead of to 143 ps behind
the ungated ones, the offset ingress's two gates of 268 registers the
latest, and the partitions' flops 26 ps to 103 ps after the top's mean.
Two changes replace the gate balancing of r16:

* A gate with more than 64 registers spread over more than 40 um is copied
  before the tree is built, each copy at the centre of at most 64 of its
  registers (51 copies of 25 gates in the trial on r17a, 36 copies of 26
  gates in the run).
* Every group, the ungated registers, each gate's and each partition's
  flops (its pin, hung on the root net through a buffer half way, plus
  347 ps), is brought to the latest group by chains of ``BUFx4`` in front
  of its subtree, its gate or its pin's buffer, in rounds.

In the trial on r17a the groups started from 166.5 ps apart, the latest
being the south-west partition's flops at 767.5 ps; after four rounds and
902 buffers every gate was within 21.3 ps of that target, and after the
SRAM buffers and legalization the gates stood from 5.5 ps ahead of to
30.7 ps behind the ungated registers.

Run
---

``make top-place`` and ``make top-cts`` on eight threads, from the
synthesis of this run (r17c; r17a and r17b were the placements before the
two findings above, stopped once they had shown them).

::

   port registers: 1216 at the spine's edge
   channel north: 1 ports of fused_tready, 6 repeaters each
   slow setup worst slack -120.5 ps, total negative slack -4379.2 ps     (3_place)
   clock gates: 36 copies of 26 gates, at most 64 registers or 40.0 um a part
   clock groups, round 1: target 770.5 ps, ungated registers at 666.8 ps, latest group at 770.5 ps,
     289 of 291 groups early by more than 15 ps, the earliest by 134.9 ps;
     u_group_0 711.1, u_group_1 717.6, u_group_2 756.9, u_group_3 770.5
   clock groups: 873 buffers
   clock groups: 28 buffers                                              (last round)
   [INFO RSZ-0032] Inserted 338 hold buffers.
   slow setup worst slack -122.7 ps, total negative slack -55492.8 ps    (4_cts)
   slow hold worst slack 10.4 ps, total negative slack 0.0 ps
   fast hold worst slack -0.6 ps, total negative slack -1.1 ps

The placement's worst paths are the fused stream's outputs, whose 210 um
wires the placement estimate times far slower than the global router's
layers do: a global route of the same placement (ideal clocks) read
-51.6 ps and -6.2 ns, with the fused outputs at -49.1 ps and the offset
ingress's head registers at -31.4 ps.

The clock tree is deeper than in r16, because every group is brought to the
latest partition's flops, but it is level: the top's 15,888 registers arrive
from 737.7 ps to 797.2 ps at SS (placement parasitics, mean 769.0 ps), and
none of the 1,921 registers within three cells of a stream or link port is
more than 28.1 ps from the mean, against 46.9 ps allowed (r16: 1,067 of
2,282 over). The hold repair after the tree needed 338 buffers instead of
7,766.

.. image:: dfa_top_cts.png
   :width: 220
   :alt: dfa_top after its clock tree, the spine filled with cells between the four partitions

After the tree 1,305 endpoints miss setup at SS on placement parasitics:

.. list-table::
   :header-rows: 1

   * - endpoints
     - count
     - worst
   * - offset ingress head and spare registers (from ``offset_tdata``)
     - 362
     - -107.1 ps
   * - feature ingress head and spare registers
     - 239
     - -99.1 ps
   * - fused outputs (``fused_tdata``, ``fused_tuser``)
     - 124
     - -115.9 ps
   * - fused egress port registers (from ``fused_tready``)
     - 99
     - -41.7 ps
   * - group logic behind the partitions' outputs
     - 432
     - -74.3 ps

The port paths pay the derate difference described above on a tree of
770 ps, about 77 ps, which the placement of their registers does not
recover.

Global route
------------

``make top-global-route`` on 14 threads, with the repair on its wires on
again. The global route ends with 4,288 overflow (r16: 2,531), 1,524 of it
on M7 over the north partitions, and reads the paths much worse than the
clock-tree stage did:

::

   M7             1226395        262793           21.43%             1 /  2 / 1524
   Total          5927825       1792663           30.24%            20 / 10 / 4288
   slow setup worst slack -259.7 ps, total negative slack -37641.1 ps
   slow hold worst slack -44.4 ps, total negative slack -4591.6 ps
   fast setup worst slack -200.1 ps, total negative slack -464.8 ps
   fast hold worst slack -35.7 ps, total negative slack -2981.6 ps

``repair_design`` mended 116 slew misses with 124 buffers, and the setup
repair took TNS to -13.9 ns in its 1,500 steps, but not the worst path.
The first run of the stage then went on to its hold repair, which took hold
TNS from -9.1 ns to -0.65 ns in 15 minutes and then, as in r16, went on
without gain at one register of the pixel converter:

::

   [INFO RSZ-0046] Found 1550 endpoints with hold violations.
        1060 |     247 |     125 |            0 |    +0.1% | -52.255 | -651.804 | u_core.gen_group[1].u_pixel_convert.quarter_key[17]$_DFF_P_/D
        1080 |     249 |     145 |            0 |    +0.1% | -52.255 | -651.804 | u_core.gen_group[1].u_pixel_convert.quarter_key[17]$_DFF_P_/D

It was stopped, and the stage ran again with the hold repair off
(``route_hold_repair 0``), so the detailed route starts from:

::

   slow setup worst slack -289.4 ps, total negative slack -13944.7 ps
   slow hold worst slack -61.6 ps, total negative slack -12812.0 ps
   fast setup worst slack -211.9 ps, total negative slack -473.3 ps
   fast hold worst slack -59.0 ps, total negative slack -12738.4 ps

A setup miss of 212 ps at FF, where cells are about twice as fast, is a
wire. The worst output, ``fused_tdata[85]``, leaves its port register at
the spine's edge (156.4, 308.3) through a buffer at (143.3, 293.2) to a
``BUFx24`` at (136.9, 188.5), on the spine's south edge, whose net to the
pin at (199.7, 503.0) has 435 um of global-route guides. An input shows
the same: ``feature_tdata[10]`` reaches its register at (120.6, 312.9)
through a buffer at (129.9, 247.1) in the middle of the spine. The band of
port registers at the spine's north edge, with their muxes and input
buffers, leaves no room there for the buffers that the repairs add to the
same nets, and legalization puts them tens of microns away. The band needs
more room per register, and the ports' own buffers need places beside
their registers.

Detailed route (stopped)
------------------------

``make top-route`` on 14 threads from that global route. Its passes fell far
more slowly than those of r16 (37,225, 6,279 and 5,502 after the first three
passes):

::

   [INFO DRT-0199]   Number of violations = 49336.
   [INFO DRT-0267] cpu time = 07:44:31, elapsed time = 00:36:03, memory = 21216.38 (MB), peak = 25555.36 (MB)
   [INFO DRT-0199]   Number of violations = 18322.
   [INFO DRT-0267] cpu time = 08:12:24, elapsed time = 00:38:03, memory = 21346.68 (MB), peak = 26650.18 (MB)
   [INFO DRT-0199]   Number of violations = 17886.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    675      0    478      0     69      0     41      0
   Metal Spacing       33    322      0   1400      0    350      0    146      0     52      0     11
   Short                0    958     89    949     34   1122     34    300     12    186      6     17

The third pass removed 436 of 18,322, most of what is left lies on M2 to
M4, and the run was stopped during its fourth pass, about two hours
after it started. No final stage, GDS or sign-off run was made on r17, so the top's
sign-off figures are still those of r16. The router's report gives no
places until its fifth pass; the crowding of the port-register band at the
spine's north edge, where the stream nets, their registers and the buffers
of the repairs meet, is the likely cause but was not shown.

What follows
------------

The next pass needs room at the spine's north edge: a deeper band with more
free length beside each port register, and the ports' own buffers placed
beside their registers. Hold is to be repaired on the routed database, since
the repair on global-route wires stalls. The port paths need the derate on
the tree reduced (a shallower tree, a faster channel) or useful skew within
the 46.9 ps that the port skew allows. The new supply mesh is not yet
measured by sign-off.
