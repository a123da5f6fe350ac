r19: the top with its port cells pulled below their pins
=========================================================

The fourth pass of the top, on the RTL and synthesis of r17 and r18, with
the two fixes that r18 found (commit 535e978): every cell on a stream
port's net that stands outside the port-register band goes to the band's
top below its pin before each legalization after a repair
(``pull_port_cells``), and the global router gets M7 at full capacity
(``route_layer_adjustments {M7 0.0}``). The stages run on eight threads.

Placement
---------

``make top-place``. The first call after ``repair_design`` pulled 653
cells, the one before the last legalization none, and that legalization
moved no cell more than 1.6 um:

::

   port cells pulled to the band: 653
   port cells pulled to the band: 0
   slow setup worst slack -25.3 ps, total negative slack -31.7 ps     (3_place)
   fast setup worst slack 54.1 ps, total negative slack 0.0 ps

.. list-table::
   :header-rows: 1

   * - placement
     - setup at SS
     - TNS at SS
     - setup at FF
   * - r18
     - -157.2 ps
     - -6,689.5 ps
     - -80.0 ps
   * - r19
     - -25.3 ps
     - -31.7 ps
     - +54.1 ps

This is within the 5% of the period (-47 ps) that the placed design may
miss.

Clock tree
----------

``make top-cts``, with the tree of r18:

::

   [INFO RSZ-0046] Found 9243 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 3122 hold buffers.
   slow setup worst slack -46.5 ps, total negative slack -8038.6 ps    (4_cts)
   slow hold worst slack 21.1 ps, total negative slack 0.0 ps
   fast setup worst slack 61.0 ps, total negative slack 0.0 ps
   fast hold worst slack 8.8 ps, total negative slack 0.0 ps

r18 read -117.4 ps at SS here, with 8,193 hold buffers.

Global route
------------

``make top-global-route`` on 14 threads. With M7 at full capacity the
overflow is 334 (r18: 4,050), 310 of it on M5 and 2 on M7, and before any
repair the paths read:

::

   slow setup worst slack -111.0 ps, total negative slack -13299.5 ps
   slow hold worst slack -27.4 ps, total negative slack -1609.7 ps
   fast setup worst slack 81.4 ps, total negative slack 0.0 ps
   fast hold worst slack -27.1 ps, total negative slack -1738.8 ps

(r18: -218.6 ps at SS and -172.6 ps at FF.) The worst path at SS is no
longer a port: it is the enable of a copy of the fused egress's output
clock gate, driven by an ``INVx1`` with 14 loads and 447 ps of slew, which
the stage's repair is there to mend; the fused outputs follow at -64.6 ps.
The stage's repair then mended the slew and most of setup, and its one
pass of hold repair found 654 endpoints and inserted 191 buffers. The
detailed route starts from:

::

   slow setup worst slack -31.9 ps, total negative slack -491.4 ps
   slow hold worst slack 10.7 ps, total negative slack 0.0 ps
   fast setup worst slack 91.5 ps, total negative slack 0.0 ps
   fast hold worst slack -9.8 ps, total negative slack -15.7 ps

(r18: -249.8 ps and -6,163.9 ps at SS, hold -15.6 ps.) The worst paths
left are ``offset_tdata`` into the offset ingress's head registers
(-31.9 ps) and ``fused_tready`` into the fused egress (-14.6 ps).

Detailed route
--------------

``make top-route`` from the saved global route, on 14 threads, took
2 hours 2 minutes, 6 minutes of it in pin access. The router's passes
left 34,929, 5,946, 4,913, 297, 37, 9 and then 6 violations, and its last
eleven passes, some over widened guides, did not clear the 6:

::

   violation type: Short
           srcs: net:feature_tdata[136] inst:u_group_1
           bbox = (156.1490, 470.1440) - (156.3310, 470.1760) on Layer M6
   6 routing violations remain, within the block's allowance of 10000; sign-off's DRC judges them

All six are three M6 jogs of one net, ``feature_tdata[136]``, over the
north-east partition, each against the partition's obstruction and its
supply straps. The pin of that port stands at x = 150.0 um, and its first
buffer below the partition at x = 155.3 um, so the net has to move 5.3 um
sideways somewhere. Over a partition only M7 is free, and it runs north
to south, so a sideways move there needs M6, which the partition's
abstract blocks. Why the router made its moves over the partition instead
of in the spine was not traced further; the global route of this pass
gave M7 its full capacity there. The stage's allowance let the database
through, and sign-off's LVS reads the jogs as a short of
``feature_tdata[136]`` to VDD and VSS.

Final stage
-----------

The final stage now mends what it can without changing a wire, by
swapping cells to another threshold flavour, whose outline and pins are
the same (commits c6cc2b2 and dc811a7). It first levels the clocks of the
port registers: where every port register below a clock cell lies on the
same side of their mean, more than 35 ps from it, that cell is made one
flavour slower (early registers) or faster (late ones). Then the cells of
paths that still miss setup by more than 5 ps get one flavour faster, and
those of hold misses one slower, each taken back if the cell's other check
falls under 5 ps. A trial on the routed database of r18 showed what it
does there:

.. list-table::
   :header-rows: 1

   * - routed top of r18
     - setup at SS
     - TNS at SS
     - hold at SS
     - hold at FF
     - port registers over 35 ps
   * - as routed
     - -156.4 ps
     - -20,194 ps
     - -13.8 ps
     - -12.1 ps
     - 454 (134 over 46.9 ps, up to 102.6 ps early)
   * - after the swaps
     - -153.6 ps
     - -9,116 ps
     - +9.6 ps
     - -11.0 ps
     - 0

The 134 early registers of r18 were the feature ingress's head registers,
behind a clock gate, three balance buffers and a leaf buffer that were
SLVT in r18's database.
The timer's worst slack, kept up incrementally through the swaps, read
-1,382.5 ps where a fresh timing found -153.7 ps, so the swaps end by
invalidating every arrival.

On r19 no port register was over 35 ps (mean 732.4 ps at SS, as the
flow measures it), 263 setup
and 5 hold swaps were kept, and the flow's final report reads:

::

   slow setup worst slack -128.1 ps, total negative slack -7876.1 ps
   slow hold worst slack -0.4 ps, total negative slack -0.4 ps
   fast setup worst slack -12.3 ps, total negative slack -26.7 ps
   fast hold worst slack -7.4 ps, total negative slack -13.6 ps

The worst path is an input: ``offset_tdata[68]`` has 46.3 fF and 225 ps
on the port's own net. Its first buffer, added by the global route's
repair, stands in the spine's west margin at x = 4.0 um, 20 um west of
its pin, inside the band's rows, where ``pull_port_cells`` left it because
it only looked at height. The router took the net 182 um down the die's
edge on M3. Commit 8c9a8c1 makes ``pull_port_cells`` also move such cells
across, for the next pass.

Sign-off
--------

Sign-off 1.6d judged the GDS in parts (``--only`` with folders of their
own): timing, power and IR, layout and LVS, and DRC.

::

   OPEN  slack        38 of 42 items passed
         fail setup/func/SS: -0.14576 ns (at least 0), offset_tdata[68] to u_core.u_offset_ingress.head[68]$_DFF_P_/D; 155 of 34354 endpoints miss, by 10.11 ns in all
         fail output_setup/func/SS: -0.01655 ns (at least 0), u_core.u_fused_egress.port_inverted[60]$_DFFE_PP_/QN to fused_tdata[60]; 4 of 689 endpoints miss
   OPEN  clocks       14 of 16 items passed
         fail slew/func/TT: 144.5 ps (at most 60), u_core.gen_group[2].u_tile_dispatch.rest[189]$_DFF_P_/CLK; 57 of 16114 pins over
   OPEN  electrical   7 of 13 items passed
         fail slew/func/SS: 165 pins over; worst wire17905/A 0.7115 ns (at most 0.32)
   FAIL  ir           0 of 2 items passed
         fail drop/VSS: 1.7819 % (at most 1.7), 12.5 mV at wire26495 (5.778, 314.28)
         fail drop/VDD: 2.0243 % (at most 1.7), 14.2 mV at wire26504 (5.778, 312.93)
   FAIL  routing      4 of 6 items passed
   FAIL  lvs          6 of 7 items passed
         fail shorts: 1 shorts: VDD to VSS to feature_tdata[136]
   OPEN  drc          3 of 4 items passed, 3363 s
         fail rule/M4.W.3: 1649 of 'M4 vertical width may not be an even integer multiple of its minimum width'
         note: the deck ran on 235 of the die's 1173 windows; --seed draws others

.. list-table::
   :header-rows: 1

   * - sign-off item
     - r18
     - r19
   * - setup at SS (func)
     - -156.4 ps, 339 endpoints
     - -145.8 ps, 155 endpoints
   * - TNS at SS
     - -13.1 ns
     - -10.1 ns
   * - output setup at SS
     - -146.4 ps, 38 outputs
     - -16.6 ps, 4 outputs
   * - setup at FF
     - -11.8 ps
     - -24.9 ps
   * - hold, worst corner
     - -13.8 ps at SS, -12.1 ps at FF
     - met (+2.7 ps)
   * - port registers over 46.9 ps
     - 134 of 2,282
     - none
   * - clock pins over 60 ps at TT
     - 53, up to 193.6 ps
     - 57, up to 144.5 ps
   * - pins over the slew limit at SS
     - 182, up to 684.4 ps
     - 165, up to 711.5 ps
   * - IR drop, VDD and VSS
     - 1.63% and 1.44%
     - 2.02% and 1.78%
   * - routing and LVS
     - pass
     - 6 M6 shorts, one LVS short
   * - DRC
     - M4.W.3 at 1,649 places (the 'tool:' row)
     - M4.W.3 at 1,649 places, every other rule passes in the 235
       windows drawn

Setup, hold and the port registers' clocks gained; the input ports, the
supply drop and the short are the work of the next pass. Of the 165 pins
over the slew limit at SS, 142 are inputs of a port's first cell, below
the partition that the port's wire crosses, driven by the BUFx4 that the
specification gives each input (wire17905 and wire17601 first). The other
23 are cells in the spine, three clock gates' enables among them, and were
not traced one by one. The supply
drop peaks at the cluster of offset buffers in the west margin, which is
where the fix of commit 8c9a8c1 takes them away. The short needs a route
over the partitions that never has to move sideways, which neither the
global router's M7 capacity nor the port cells' placement gives yet.

The project's own checks on r19: flat timing fails in func (setup
-149.2 ps at SS and -16.5 ps at FF, hold +15.9 ps at SS and -4.4 ps at FF)
and passes in shift, SLVT is 2.89% of 81,765 cells, the scan shift passes
through all seven chains (15,946 cycles), the SRAM pin DRC finds no
M4.W.3 marker with the SRAMs' pins drawn, the clock tree check passes
(its slew is not judged, since the SDC sets no clock-path limit; it reads
the same 144.5 ps at TT), and the IR maps show the same
two peaks as sign-off (runs/dfa_top_ir_VDD_r19.png,
runs/dfa_top_ir_VSS_r19.png). The layout is runs/dfa_top_layout_r19.png.
No whole sign-off run was made, so runs/signoff.csv has no row for the
top.
