r18: the top with room beside its port registers
================================================

The third pass of the top, from the synthesis of r17 (the RTL is unchanged
and frozen), with the flow changes that r17 called for. The stages ran on
eight threads, the routing stages on 14.

Changes
-------

* The band of port registers at the spine's north edge is 20 um deep
  instead of 10, and each register takes a spot three times its width
  instead of one and a half. The free part of each spot is held by a
  placement blockage through both global placements and taken away just
  before the first repair, so that the buffers which the repairs add to the
  same nets find room beside the register.
* Each stream port's own buffer (``buffer_ports``) is moved beside the
  nearest port register on its net before the repair (501 buffers).
* The routing stage repairs hold again, in one pass over the failing
  endpoints (``-max_passes 1``), since the repair of r17 improved hold
  steadily in its first 15 minutes and only then went on without gain.
* The routed repair round reads the parasitics of an extraction made in a
  session of its own (``5_route.spef``), because extraction drops the
  router's patches from the database that the round saves. It stays off
  for the top (``routed_repair 0``), for the reason below.
* The detailed router writes its violations after every pass, so that a
  stopped run shows where they are.

Routed repair trial on the partition
------------------------------------

The repair round was tried on a copy of the partition's routed database,
with a hold margin of 30 ps to make it work (the partition's own margin is
met). It inserted 839 hold buffers, and its detailed route then went over
the whole partition again rather than the nets that the buffers touched:

::

   [INFO RSZ-0032] Inserted 839 hold buffers.
   [INFO DRT-0199]   Number of violations = 4407.
   [INFO DRT-0267] cpu time = 02:20:43, elapsed time = 00:46:05, memory = 15125.76 (MB), peak = 16073.30 (MB)

A first iteration of 46 minutes on four threads for a 35,000-cell
partition means some hours on the top, so the top's final stage does not
run the round in this pass.

Placement and clock tree
------------------------

::

   port registers: 1216 at the spine's edge
   port buffers beside their registers: 501
   slow setup worst slack -157.2 ps, total negative slack -6689.5 ps     (3_place)
   clock gates: 31 copies of 23 gates, at most 64 registers or 40.0 um a part
   [INFO RSZ-0046] Found 9430 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 8193 hold buffers.
   slow setup worst slack -117.4 ps, total negative slack -23567.9 ps    (4_cts)
   slow hold worst slack 13.6 ps, total negative slack 0.0 ps
   fast hold worst slack 9.0 ps, total negative slack 0.0 ps

The placement's worst paths are again the fused outputs, which the
placement estimate times through 415 ps of wire over the partition
(``fused_tdata[113]``, 1,254 ps of slew at the pin).

After the tree, 9,430 endpoints missed hold at FF, most of them the
registers behind the stream and link inputs (``u_link.first_data`` first,
at -81.2 ps). The port budgets count from the register whose arrival lies
nearest the mean at every corner, and in this run that is a gated register
of a pixel converter (``u_core.gen_group[2].u_pixel_convert.logit[10]``),
whose clock leaves the trunk right after the channel. An input's hold is
then checked from that register's early arrival, 376.3 ps at FF, against
the capturing register's late arrival, 426.9 ps for ``u_link.first_data[527]``,
with no common path credited, so every input needs about 50 ps of delay
at FF. The repair gave them 8,193 hold buffers (r17: 338, r16: 7,766).

Global route
------------

``make top-global-route`` on 14 threads. The overflow is 4,050 (r17:
4,288), now mostly on M3 and M5 (1,850 and 1,844) and 314 on M7, and the
paths read better than in r17 before any repair:

::

   slow setup worst slack -218.6 ps, total negative slack -28419.9 ps
   slow hold worst slack -27.6 ps, total negative slack -1297.5 ps
   fast setup worst slack -172.6 ps, total negative slack -183.2 ps
   fast hold worst slack -55.9 ps, total negative slack -3799.0 ps

The setup repair took TNS to -6.2 ns (r17: -13.9 ns) but not the fused
outputs, and the hold repair's one pass ended after 1,420 endpoints, so
the detailed route starts from:

::

   slow setup worst slack -249.8 ps, total negative slack -6163.9 ps
   slow hold worst slack -15.6 ps, total negative slack -32.7 ps
   fast setup worst slack -185.5 ps, total negative slack -249.2 ps
   fast hold worst slack -10.7 ps, total negative slack -168.7 ps

Hold is within 16 ps (r17: -61.6 ps). Setup still fails on the fused
outputs, by a wire:

::

     2    8.2   33.5   53.3  817.1 v u_core.u_fused_egress.port_inverted[105]$_DFFE_PP_/QN (SDFHx4_ASAP7_75t_SL)
     1   24.2   17.1   29.8  846.9 v place16596/Y (BUFx12f_ASAP7_75t_SL)
     1   77.9   26.7   72.0  918.9 v wire11559/Y (BUFx24_ASAP7_75t_SL)
              1597.1  529.9 1448.9 v fused_tdata[105] (out)

The last buffer of that output, ``wire11559``, stands at (131.1, 188.5),
on the spine's south edge, 73 um west of the pin and 315 um below it, and
its net has 314 um of global-route guides on M3 and 89 um on M2, but only
1.1 um on M7. Two causes meet here.

* The long-wire buffers that ``repair_design`` puts on a port's net go
  where the wire runs, over the north partition, where there are no rows.
  The detailed placer searches only some 27 um around a cell, and a cell
  further from any row ends wherever its fallback finds room: 110 of the
  stream ports' first or last buffers stand more than 25 um below the
  band, most on the spine's east or south edge.
* The global router sees three M7 tracks a gcell over the north-east
  partition, where the feature and fused pins stand one every three
  tracks, so it detours their nets down the east margin on M3 and M5.
  With the M7 adjustment at 0 instead of 0.25 (a trial on this run's
  clock-tree database), the overflow fell from 4,050 to 644, M7's from
  314 to 2, and ``fused_tdata[105]``'s guides ran 314 um on M7; its last
  buffer still stood on the spine's south edge, so setup improved only
  from -218.6 ps to -184.9 ps.

A second trial on the same clock-tree database moved the 110 stray port
buffers to the top of the band below their pins before legalization, and
routed with the M7 adjustment at 0. Without any repair it read:

.. list-table::
   :header-rows: 1

   * - global route of the r18 clock tree
     - overflow
     - setup at SS
     - setup at FF
     - worst fused output at SS
   * - as routed in r18 (M7 adjustment 0.25)
     - 4,050
     - -218.6 ps
     - -172.6 ps
     - -218.6 ps
   * - M7 adjustment 0
     - 644
     - -184.9 ps
     - -140.3 ps
     - -184.9 ps
   * - stray port buffers moved, M7 adjustment 0
     - 327
     - -105.1 ps
     - +77.4 ps
     - -18.6 ps

The worst paths at SS are then the top's own logic before any repair: the
requantizer's sum behind the partitions' outputs (-105.1 ps), the offset
buffer's write pointer from the core reset (-96.4 ps) and the pixel
converters' softmax (-89.2 ps). These two changes are for the next pass;
this one was routed as it stood.

Detailed route and final stage
------------------------------

``make top-route`` on 14 threads converged as r16 did and unlike r17,
with no violation left after its fifth pass and none from antennas, in
1 hour 48 minutes:

.. list-table::
   :header-rows: 1

   * - pass
     - r16
     - r17 (stopped)
     - r18
   * - 0
     - 37,225
     - 49,336
     - 37,964 (35.6 min)
   * - 1
     - 6,279
     - 18,322
     - 5,723 (35.2 min)
   * - 2
     - 5,502
     - 17,886
     - 4,535 (18.6 min)
   * - 3
     - 530
     - 
     - 257 (10.3 min)
   * - 4
     - 78
     - 
     - 25 (2.5 min)
   * - 5
     - 
     - 
     - 0

``make top-final`` (fill, extraction, GDS and picture, with the routed
repair round off) reads on the extracted wires:

::

   slow setup worst slack -156.4 ps, total negative slack -20194.2 ps
   slow hold worst slack -13.8 ps, total negative slack -78.4 ps
   fast setup worst slack -37.7 ps, total negative slack -512.5 ps
   fast hold worst slack -12.1 ps, total negative slack -199.6 ps

The worst paths at SS are the requantizer's sum behind the partitions'
outputs (``u_core.u_fuse_unit.u_requant.g_lane[2].sum[15]``, -156.4 ps)
and the offset ingress's head registers from ``offset_tdata``
(-155.2 ps). The SLVT share is 2.90% of 82,459 cells (check-slvt), and
check-sram-pin-drc passes on the new GDS.

.. image:: dfa_top_layout_r18.png
   :width: 220
   :alt: dfa_top of r18 routed, four partitions around the spine

Sign-off
--------

Sign-off ran on the final layout in parts, each with its own output
folder: ``--only timing``, ``--only power,ir`` and ``--only
placement,macros,grid,routing,antenna,lvs``. The supply mesh of r17, first
measured here, meets the top's share of the drop:

::

   drop/VSS  1.4353 % (at most 1.7), 10 mV at wire26771 (5.454, 308.34)
   drop/VDD  1.6311 % (at most 1.7), 11.4 mV at wire26777 (5.454, 308.07)
   PASS  lvs          7 of 7 items passed, 801 s
   PASS  routing      6 of 6 items passed, 995 s
   PASS  macros       15 of 15 items passed, 999 s

Timing misses by less than in r16 at every corner:

.. list-table::
   :header-rows: 1

   * - item (func mode)
     - r16
     - r18
   * - setup at SS
     - -258.9 ps, 511 endpoints
     - -156.4 ps, 339 endpoints, TNS -13.1 ns
   * - output setup at SS
     - -146.1 ps
     - -146.4 ps, 38 of 689 outputs
   * - setup at FF
     - 
     - -11.8 ps, 5 endpoints
   * - hold at SS
     - -133.0 ps
     - -13.8 ps, 16 endpoints
   * - hold at FF
     - -88.5 ps, 1,383 endpoints
     - -12.1 ps, 44 endpoints
   * - pins over the slew limit at SS
     - 394, worst 785.8 ps
     - 182, worst 684.4 ps

Shift mode meets setup and misses hold on the same endpoints as func
mode. No repair ran on the routed database. The drop's worst cells and the
worst slew stand in the west margin rows beside the north-west partition,
where the routing stage's repair put buffers.

The project's own checks on the final layout: check-ir-maps passes on the
sign-off drop (1.631% on VDD, 1.435% on VSS, worst in the west margin
rows), check-slvt (2.90%) and check-sram-pin-drc pass, check-clock-tree
passes (the SDC sets no clock-path slew limit on this level, so slew is
printed and not judged), and check-flat-timing fails in func mode with the
partitions' own paths included: setup -156.5 ps at SS and -65.5 ps at FF,
hold -13.8 ps at SS and -12.1 ps at FF.

.. image:: dfa_top_ir_VDD_r18.png
   :width: 220
   :alt: VDD drop of the r18 top, highest in the spine's west and east margins

The clock items read on the routed tree:

::

   fail port_skew/func/SS/core_clk: 0.093877 ns (at most 0.04685), u_core.u_feature_ingress.head[164]$_DFF_P_/CLK at 0.4979, mean 0.5918; 134 of 2282 port registers over
   fail slew/func/TT: 193.55 ps (at most 60), u_core.gen_group[2].u_tile_dispatch.rest[180]$_DFF_P_/CLK; 53 of 16114 pins over

r16 had 1,067 port registers over, up to 267.6 ps. The groups were
balanced on placement parasitics, and nothing balanced the routed tree.

check-scan-shift passes on the final netlists of the top and its four
partitions: a pattern goes through all seven chains (four partition
chains of 3,999 flops, two top chains of 7,941 and the ring chain of 204)
in 15,946 cycles.

Sign-off's DRC (``--only drc``, 6,499 s beside the next pass) passes
every rule but M4.W.3, the rule of the top's 'tool:' row:

::

   OPEN  drc          3 of 4 items passed, 6499 s
           fail rule/M4.W.3: 1649 of 'M4 vertical width may not be an even integer multiple of its minimum width'

All 1,649 markers lie inside the outlines of the partitions' SRAMs, taken
from the partition's DEF and the four placements and orientations of the
partition in the top's DEF.
