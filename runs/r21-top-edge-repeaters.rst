r21: the top with a repeater under each north stream pin
========================================================

The sixth pass of the top (commits 092d27e and the routing change below).
Every stream port over a north partition, 696 of them (offset, feature and
fused streams but ``fused_tready``), gets one fixed BUFx12f under its pin,
in 26 rows on each side between the partitions' halo and the core's north
edge (52 rows, ``edge_rows``). The rows are channel rows, held under a
placement blockage until the placer is done and then filled. The wire over
the partition now runs from that repeater to the spine, where it was driven
by the specification's BUFx4 in r19 and r20. The stages ran on eight
threads, the global route on 14.

Two trials failed before the pass ran through:

- In the first, the placer's last setup repair upsized 15 output repeaters
  of the fused stream from BUFx6f to BUFx12f in place, over their
  neighbours and the band's fillers (``DPL-0033``, 23 overlaps). The
  outputs now take a BUFx12f as well.
- In the second, the repeaters were marked dont_touch, and the placer's
  timing-driven repair stopped on ``RSZ-3006 Failed to insert buffer before
  loads for net offset_tready_edge_net``, since it cannot put a buffer in
  front of a dont_touch load. The repeaters are now left to repair, and
  ``restore_edge_repeaters`` gives each its planned size back after every
  repair (no repeater needed it in this pass, the log reads 0 each time).

::

   edge rows edge: 696 repeaters BUFx12f
   port cells pulled to the band: 514      (placement, after repair_design)
   port cells pulled to the band: 185      (placement, before the last legalization)
   port cells pulled to the band: 180      (clock tree)
   edge repeaters given back their size: 0

The global route on the clock tree's database at two extra iterations, as
in r20, left 641 overflow, 612 of it in two gcell columns over the
north-east partition (x = 156.2 um and 162.4 um, feature inputs 154 to
194), each one net over the four M7 tracks that the router counts a gcell
there, and the layer table put those extra segments on M3 (614). The
first column is where r19's detailed route jogged ``feature_tdata[136]`` on
M6 through the partition's grid. That run was stopped in its hold repair.
With up to 20 extra iterations the router reached no overflow after five,
at 5.3% more wire (1,155,985 um against 1,097,725 um), and the stage went
on from there.

.. list-table::
   :header-rows: 1

   * - stage
     - r20 setup at SS
     - r21 setup at SS
     - r21 hold at FF
   * - placement
     - -31.3 ps
     - -8.7 ps (TNS -9.9 ps)
     - -66.8 ps (before the tree)
   * - clock tree
     - -45.9 ps
     - -8.2 ps (TNS -309.6 ps)
     - +8.7 ps
   * - global route, before repair
     - -106.6 ps
     - -144.1 ps
     - -53.1 ps
   * - global route, after setup repair
     - -79.7 ps
     - +3.4 ps
     - not timed
   * - global route, after hold repair (stage result)
     - -79.7 ps (hold -2.2 ps)
     - -20.4 ps (TNS -50.5 ps)
     - -31.4 ps (TNS -390.4 ps; -43.8 ps at SS)
   * - global route overflow
     - 639 (307 on M7)
     - 0
     -

The stage's one pass of hold repair found 2,361 endpoints and took about an
hour. Its worst slack stood at -43.4 ps on
``u_core.u_offset_ingress.spare[119]`` from its 220th iteration to its
last, 2,360th, while TNS went from -5.0 ns to -0.26 ns. That register is a port register of
``offset_tdata[119]``, clocked 96 ps after the register that the input
delay refers to (465.2 ps against 369.1 ps at FF), behind the offset
ingress's spare gate. Setup went from +3.4 ps to -20.4 ps at SS over the
hold repair and the incremental route after it; which of the two cost it
was not looked into. The final stage's clock levelling of the port
registers and its threshold swaps are meant for both.

The worst path before the repair was ``offset_tdata[97]``, whose repeater
drove 49.6 fF into a long-wire buffer 305.5 ps away. The setup repair
mended it with buffers and size changes. The worst path left at placement
and on the clock tree is the fused output ``fused_tdata[96]`` (-8.7 ps at
placement).

The clock tree's hold repair found 9,326 endpoints and met hold at both
corners, with a closing message of 1,987 inserted buffers. The buffer
column of its iteration table falls back to a few buffers several times
in a run (in r20 from 1,315 to 2 at iteration 9,290, with TNS kept at
-22 ps), so the closing count is not the repair's total. The 33 buffers
that r20 reported are such a count. The total was not counted from the
database.

.. image:: dfa_top_placed_r21.png
   :width: 300
   :alt: dfa_top of r21 placed, the repeater rows along the north edge above both north partitions

The detailed route from this global route ended with no violation after
its 15th iteration, in 1 hour 49 minutes on 14 threads (r19: 6 shorts left
after 20 iterations, 2 hours 2 minutes). Violations by iteration:

::

   39532 7749 6416 467 64 9 8 8 1 1 1 1 1 1 1 0

   Total wire length = 960074 um.
   Total number of vias = 1037933.

M7 carries 128,536 um and M6 109,837 um of it.

The final stage's threshold swaps on the routed database (632 swaps,
port clocks levelled in two rounds) left the flow's figures below, on the
flow constraints (func constraints in brackets):

::

   port clocks round 1: mean 781.6 ps, 15 of 2280 registers over 35.0 ps, 4 swaps
   vt swap max round 1: 259 endpoints under 5.0 ps, worst -104.4 ps, 440 swaps, 0 taken back
   vt swap max round 4: 112 endpoints under 5.0 ps, worst -82.3 ps, 1 swaps, 0 taken back
   vt swap min round 2: 107 endpoints under 5.0 ps, worst -25.2 ps, 16 swaps, 2 taken back
   slow setup worst slack -82.3 ps, total negative slack -3578.0 ps
   slow hold worst slack -28.1 ps, total negative slack -94.5 ps
   fast hold worst slack -25.2 ps, total negative slack -282.7 ps
   6_final functional setup at slow: worst slack -101.7 ps, total negative slack -4994.7 ps

The routed wires read some 80 ps worse than the global route's estimate.
The worst paths are the stream wires over the partitions themselves: the
repeater of ``offset_tdata[47]`` drives 45.3 fF, and the long-wire buffer
at the spine's edge is reached 279.2 ps later, on a path that misses by
81.1 ps; the fused output ``fused_tdata[92]`` spends 288.6 ps from the
last spine buffer through its wire to the repeater (-82.3 ps). A strong
driver does not shorten that delay, which comes from the resistance of
190 um of minimum-width M7, and no cell can stand over a partition. A
wider rule for these nets on M7 is the next thing to try; whether it fits
their three-track pin pitch was not checked.

.. image:: dfa_top_layout_r21.png
   :width: 300
   :alt: dfa_top of r21 routed

Sign-off 1.6d ran in parts on the final database, each with its own
output folder (timing; power and IR; placement, macros, grid, routing,
antenna and LVS). DRC was not run on r21.

::

   OPEN  slack        33 of 42 items passed, 578 s
           fail setup/func/SS: -0.10214 ns (at least 0), offset_tdata[47] to u_core.u_offset_ingress.head[47]$_DFF_P_/D; 171 of 34355 endpoints miss, by 4.257 ns in all
           fail output_setup/func/SS: -0.061243 ns (at least 0), u_core.u_fused_egress.port_inverted[92]$_DFFE_PP_/QN to fused_tdata[92]; 30 of 689 endpoints miss, by 0.7969 ns in all
           fail hold/func/FF: -0.022071 ns (at least 0), u_core.u_fused_egress.gen_entry[0].word[120]$_DFF_P_/QN to u_core.gen_group[2].u_tile_dispatch.rest[137]$_DFF_P_/SI; 5 of 34354 endpoints miss, by 0.03124 ns in all
   OPEN  electrical   7 of 13 items passed, 575 s
           fail slew/func/SS: 284 pins over; worst wire28147/A 0.6628 ns (at most 0.32), wire28151/A 0.6592 ns (at most 0.32)
   drop/VDD: 1.5901 % (at most 1.7), 11.1 mV at wire19214 (5.778, 312.39)
   drop/VSS: 1.518 % (at most 1.7), 10.6 mV at place17086 (6.075, 232.74)
   FAIL  lvs          7 of 8 items passed, 832 s
           fail pending/*: nothing fails under the pending row dfa_top:lvs: remove the row
   FAIL  routing      6 of 7 items passed, 1026 s
           fail pending/*: nothing fails under the pending row dfa_top:routing: remove the row

.. list-table::
   :header-rows: 1

   * - item
     - r19
     - r21
   * - setup at SS, func
     - -145.8 ps (155 endpoints, TNS -10.1 ns)
     - -102.1 ps (171 endpoints, TNS -4.26 ns)
   * - setup at TT / FF
     - -73.2 ps / -24.9 ps
     - -27.8 ps / met
   * - output setup at SS
     - -16.6 ps (4 of 689)
     - -61.2 ps (30 of 689)
   * - hold at SS / FF
     - met
     - -9.9 ps (2) / -22.1 ps (5)
   * - pins over the slew limit at SS
     - 165, worst 711.5 ps
     - 284, worst 662.8 ps
   * - IR drop VDD / VSS
     - 2.02% / 1.78% (fail)
     - 1.59% / 1.52% (pass)
   * - routing and LVS
     - 6 M6 shorts, one LVS short
     - pass
   * - power
     - 238.3 mW
     - 239.6 mW

The three LVS, routing and IR items fail only on their pending rows, which
sign-off asks to remove, and these rows were removed. The timing run's
clocks item passes the port register skew and fails the clock-pin slew at
TT in both modes, 58 of 16,114 pins over 60 ps, worst 137.8 ps at
``u_core.gen_group[2].u_tile_dispatch.rest[167]`` (r19: 57 pins,
144.5 ps).

Own checks on r21: check-slvt passes (2.65% of 83,531 cells), and
check-ir-maps passes on the sign-off IR results above (VDD 1.590% at
(5.78, 312.39) um, VSS 1.518% at (6.08, 232.74) um, both at cells in the
west margin). check-scan-shift passes (7 chains, 15,946 cycles).
check-flat-timing fails: func setup -139.3 ps at SS and +15.4 ps at FF,
hold +14.4 ps at SS and -22.1 ps at FF, shift setup +658.8 ps and hold
+18.6 ps at SS (the shift session at FF had not reported when this was
written), and every session also fails on 10 drivers without parasitics.
Those are the edge repeaters of ``offset_tuser`` and ``feature_tuser``
bits 3 to 7, inputs that drive no load in the netlist, so their repeaters
drive nets with no wire. ``edge_repeater`` should leave such ports alone;
that was found after the run and is not mended. The clock tree check and
the SRAM pin DRC were not run on r21.

.. image:: dfa_top_ir_VDD_r21.png
   :width: 300
   :alt: VDD drop map of dfa_top r21

.. image:: dfa_top_ir_VSS_r21.png
   :width: 300
   :alt: VSS drop map of dfa_top r21
