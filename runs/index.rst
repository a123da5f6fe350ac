Runs
====

Each row is one run of the flow or of the sign-off command. The records
below the table give the cause and the fix for the runs that decided
something. Times are from the machine of the run, on eight threads.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area
   * - r01
     - dfa_group
     - 867c071
     - placement (timing repair)
     - -84 at SS, flow estimate
     - -51,700
     - not run
     - not run
     - not run
     - 9,499 um2 synthesized, 32,441 cells
   * - r02
     - dfa_top
     - b0e3f83
     - bench at RTL
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - r03
     - dfa_top
     - this commit
     - four-state reset check at RTL
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - r04
     - dfa_group
     - this commit
     - placement to the landing checks
     - not repaired
     - not repaired
     - not run
     - not run
     - not run
     - 53.6% of rows, 125.874 x 177.120 um die
   * - r05
     - both
     - ce7e490
     - bench and mutants at RTL
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - top 3 survivors, partition 25 of 30 caught
   * - r06
     - dfa_group
     - 36d0940
     - routed, written to GDS
     - -8.6 at SS, extracted, flow constraints
     - -179
     - +14.3 at FF
     - none at global route
     - none in the router
     - 54.0% of rows after placement, 100.386 x 177.120 um die, 45,124 cells
   * - r07
     - dfa_top
     - 36d0940
     - global placement; the repair after it was stopped
     - not measured
     - not measured
     - not run
     - not run
     - not run
     - 60,717 cells synthesized, 222.840 x 499.500 um die
   * - r08
     - dfa_group
     - 495051c
     - sign-off, every check, SIGNOFF PASS on the third run
     - +12.5 at SS (func)
     - 0
     - +14.3 at FF
     - n/a
     - none
     - IR 0.11%, LVS clean

   * - r09
     - dfa_top
     - 7232342
     - placement, timing-driven after the wide nets are buffered
     - +10.5 at SS (flow and func)
     - 0
     - -65.9 at FF (before the clock tree)
     - not run
     - not run
     - 63,002 cells placed, 7.4% LVT, no SLVT

   * - r10
     - dfa_top
     - 7232342
     - clock tree, setup and hold repair
     - -153.5 at SS
     - -16,825
     - -207.0 at SS, -100.5 at FF
     - not run
     - not run
     - 79,493 cells, 12,424 hold buffers
   * - r11
     - dfa_top
     - 07abd90
     - first global route, stopped after 67 minutes
     - n/a
     - n/a
     - n/a
     - 39,487 in a shorter trial
     - not run
     - overflow over the north partitions
   * - r12
     - dfa_top
     - 1f12666
     - gate-level simulation and equivalence of the netlist
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - softmax table fault found and fixed, gatesim 22 of 22
   * - r13
     - dfa_top
     - bd3b559
     - placement with rows in the spine only, global route trials; the clock
       tree stage stopped at the hold buffer limit
     - -159.6 at SS (func), -391.5 after the clock tree
     - -8,826
     - -132.8 after 15,114 hold buffers
     - 126,513
     - not run
     - 111,791 um2 die, 67,523 cells placed
   * - r14
     - dfa_top
     - 1847d30
     - trials on the placement of r13: global route with M8 at no
       capacity, clock entry, partition clocks hung on the tree
     - -119.1 at SS on global-route wires
     - -6,159
     - -71.2 at FF before repair (6,261 endpoints)
     - 2,204 (quick route)
     - not run
     - n/a
   * - r15
     - dfa_top
     - 3171164, 85c588a
     - placement, clock tree, global route; detailed routing of the first
       pass without repair
     - -43.9 placed, -324.0 after the clock tree, -596.7 on the global
       route (SS)
     - -1,275 placed, -73,260 after the clock tree
     - met at SS and FF after the clock tree (6,941 hold buffers); -398.1
       on the global route
     - 0 (full global route)
     - 30,742 at 70% of the detailed router's first pass, stopped
     - 112,031 um2 die, 83,366 cells after the clock tree
   * - r16
     - dfa_top
     - e427a67, fbd777a
     - clock tree without the tree builder's delay chains, global route
       with two extra iterations, detailed route, GDS and first sign-off
       runs of the top
     - -208.3 after the clock tree, -145.9 on the global route, -258.9 at
       sign-off (SS)
     - -7,168 after the clock tree, -15,337 on the global route
     - met at SS and FF after the clock tree (7,766 hold buffers); -162.3
       on the global route, not repaired; -133.0 at SS and -88.5 at FF at
       sign-off
     - 2,531 (two extra iterations)
     - router 0 after eight passes (37,225 after the first); sign-off DRC
       1,785 (M4.W.3 only)
     - 112,031 um2 die, 79,998 cells after the clock tree
   * - r17
     - dfa_top
     - 9bd3c38
     - placement and clock tree from synthesis, with the port registers at
       the spine's edge and balanced clock groups; global route with setup
       and slew repair (hold repair stopped, no gain); detailed route
       stopped in its fourth pass, not converging
     - -120.5 placed (-51.6 on a global route of the placement, ideal
       clocks), -122.7 after the clock tree, -289.4 on the global route
       after repair (SS)
     - -4,379 placed, -55,493 after the clock tree, -13,945 on the global
       route
     - +10.4 at SS and -0.6 at FF after the clock tree (338 hold buffers);
       -61.6 at SS and -59.0 at FF on the global route, not repaired
     - 4,288 (two extra iterations)
     - router 17,886 after three passes (49,336 after the first), stopped
     - 112,151 um2 die, 81,607 cells after the clock tree
   * - r18
     - dfa_top
     - faa101d
     - placement, clock tree, global route with setup repair and one pass
       of hold repair, detailed route, GDS; sign-off of timing, power and
       IR, layout and LVS
     - -157.2 placed, -117.4 after the clock tree, -249.8 on the global
       route after repair, -156.4 at sign-off (SS)
     - -6,690 placed, -23,568 after the clock tree, -6,164 on the global
       route, -13,110 at sign-off
     - +9.0 at FF after the clock tree (8,193 hold buffers); -13.8 at SS
       and -12.1 at FF at sign-off
     - 4,050 (two extra iterations)
     - router 0 after six passes; sign-off DRC: M4.W.3 at 1,649 places, all
       inside the partitions' SRAMs (the 'tool:' row), every other rule passes
     - 112,151 um2 die, 82,459 cells in the final netlist
   * - r19
     - dfa_top
     - 535e978, final stage dc811a7
     - placement with the port cells pulled below their pins, clock tree,
       global route with repair, detailed route, final stage with threshold
       swaps, GDS; sign-off of timing, power and IR, layout and LVS, DRC
     - -25.3 placed, -46.5 after the clock tree, -31.9 on the global
       route after repair, -128.1 final (flow), -145.8 at sign-off (SS)
     - -32 placed, -8,039 after the clock tree, -491 on the global route,
       -10,110 at sign-off
     - +8.8 at FF after the clock tree (3,122 hold buffers); +10.7 at SS
       and -9.8 at FF on the global route (191 more); met at sign-off
     - 334 (two extra iterations)
     - router 6 (M6 shorts of one net over a partition); sign-off DRC: M4.W.3
       at 1,649 places (the 'tool:' row) in 235 of 1,173 windows; routing
       and LVS fail on the short
     - 112,151 um2 die, 81,765 cells in the final netlist
   * - r20
     - dfa_top
     - 8c9a8c1
     - placement with the port cells pulled across as well as up, clock
       tree, global route with repair (detailed route not run when
       recorded)
     - -31.3 placed, -45.9 after the clock tree, -79.7 on the global
       route after repair (SS); +99.5 at FF
     - -60 placed, -9,455 after the clock tree, -3,692 on the global route
     - -7.5 at FF after the clock tree (33 hold buffers); -3.9 at SS and
       -2.2 at FF on the global route (180 more)
     - 639 (307 on M7)
     - not run
     - 82,528 cells after the global route's repair
   * - r21
     - dfa_top
     - 092d27e, a80a069
     - placement with a repeater under each north stream pin, clock tree,
       global route with up to 20 extra iterations and repair, detailed
       route, final stage with threshold swaps, GDS
     - -8.7 placed, -8.2 after the clock tree, +3.4 on the global route
       after setup repair, -20.4 after hold repair, -82.3 final (flow;
       -101.7 in func) at SS
     - -10 placed, -310 after the clock tree, -51 on the global route
     - +8.7 at FF after the clock tree; -43.8 at SS and -31.4 at FF on the
       global route; -28.1 at SS and -25.2 at FF final (flow)
     - 0 (641 at two extra iterations, in a stopped trial)
     - router 0 after 15 iterations (1 h 49 min on 14 threads)
     - 83,531 cells after the global route's repair
   * - r22
     - dfa_top
     - 932056f, 0af2294
     - placement, clock tree with wide leaves split, global route with
       M3 and M5 closed beside the north partitions and repair, detailed
       route, final stage with threshold swaps, GDS, sign-off in parts
     - +1.2 placed, -20.3 after the clock tree, -55.6 on the global route
       before repair, -18.2 after it, -14.9 final (flow; -19.0 in func) at
       SS; sign-off -18.2 at SS
     - -566 after the clock tree, -121 on the global route, -104 final
     - -7.8 at SS and -6.8 at FF after the clock tree; -7.2 and -7.0 on
       the global route; -16.8 and -16.6 final (flow); sign-off -15.9 at
       SS, -11.1 at TT, -8.0 at FF
     - 0
     - router 5 (shorts with its own margin obstructions, taken off in
       the final stage); sign-off 1,649 markers of M4.W.3, all inside the
       partitions' SRAM outlines
     - 82,621 cells, 13,357 um2 of cells
   * - r23
     - dfa_group
     - 3ab290e
     - whole sign-off run again (sign-off 1.6d, --record) on the routed
       partition of r16 after the fused egress's port-enable change, which
       the partition's bench reads; SIGNOFF PASS, 27 items passed
     - +12.5 at SS (sign-off)
     - 0
     - +41.1 at SS, +26.2 at TT, +14.3 at FF (sign-off)
     - n/a
     - 0
     - 45,124 cells placed, 6,348 um2 of cells, IR drop 0.11%
   * - r24
     - dfa_top
     - 59defb4
     - clock tree with a far leaf buffer pulled to its registers, global
       route with the hold mend, detailed route with the stream wires at
       twice the M7 spacing, stopped in its second iteration
     - -20.2 after the clock tree, -74.5 on the global route before
       repair, -37.5 after it (SS)
     - -559 after the clock tree, -798 on the global route
     - -7.8 at SS and -6.8 at FF after the clock tree; -2.7 and -3.2 on the
       global route
     - 0
     - router 40,332 after its first iteration (2 h 44 min); stopped
     - 82,912 cells on the global route
   * - r25
     - dfa_top
     - b47738c
     - whole sign-off run (sign-off 1.6d, --record, 14 cores, 64 minutes)
       on the final database and GDS of r22, after r23; SIGNOFF OPEN, 24
       items passed, levels among them, open: size, drc, slack, clocks,
       electrical
     - -18.2 at SS (sign-off)
     - -173 (sign-off)
     - -15.9 at SS, -11.1 at TT, -8.0 at FF (sign-off)
     - n/a
     - 1,649 markers of M4.W.3, all as in r22
     - 59,746 cells counted by the size check
   * - r26
     - dfa_group
     - 7611c01
     - rebuilt from synthesis to GDS on a new machine (eight threads; the
       partition's inputs as in r16, 1 h 51 min) and whole sign-off run
       (sign-off 1.6d, --record, -j 6, 14 minutes) with the top's RTL and
       bench after the four interface mends; SIGNOFF PASS, 27 items passed;
       layout picture identical to r16's
     - +12.5 at SS (sign-off)
     - 0
     - +31.5 at SS, +14.3 at FF (flow); +14.3 (sign-off)
     - n/a
     - 0 (router and sign-off)
     - 35,580 cells synthesized (sign-off), 6,348 um2 of cells
   * - r27
     - dfa_top
     - 7611c01
     - from synthesis to GDS on the RTL with the four interface mends
       (eight threads, routes on 14; 2 h 50 min), with the top's views and
       hand-off constraints
     - -10.7 placed, -35.9 after the clock tree, -174.2 on the global
       route before repair, -16.4 after it, -12.1 final (flow, SS)
     - -44.7 placed, -52.3 on the global route, -26.0 final (flow)
     - +12.9 at SS and -19.0 at FF after the clock tree; -6.7 and -16.5
       on the global route; -6.2 and -8.7 final (flow)
     - 0
     - router 0
     - 83,569 cells, 2.2% SLVT
   * - r28
     - dfa_top
     - f313995
     - whole sign-off run (sign-off 1.6d, --record, -j 14, 37 minutes) on
       the final database and GDS of r27, after r26; SIGNOFF FAIL on clocks
       alone (every clock item passed under its pending row, since
       removed); open: size, drc, slack, electrical
     - -10.4 at SS (sign-off)
     - -16.1 (sign-off)
     - -8.3 at SS, -7.7 at TT, -8.7 at FF (sign-off)
     - n/a
     - 1,649 markers of M4.W.3, as on r22
     - 59,761 cells counted by the size check; IR drop 1.36% VDD, 1.55% VSS
   * - r29
     - dfa_top
     - 331820a (trials), da33ee5 (repeat)
     - four trials of a repair round in the final stage on r27's routed
       database, none completed (see the record); then the final stage of
       the committed flow, round off, run again on r27's routed database
     - -12.1 before the round (flow with sign-off's parasitics, SS)
     - -26.0 before the round
     - -6.2 at SS and -8.7 at FF before the round; r29d's buffers left 23
       endpoints under 3 ps for their setup (worst -3.7)
     - 128 stream wires given new guides out of the side columns (r29c,
       r29d)
     - router 7 after r29d, placement check failed (resized cells left
       locked); about 1,520 when r29c was stopped
     - the repeat's final DEF and netlist equal r27's byte for byte
   * - r30
     - both
     - 9d5727c
     - bench, coverage and mutants at RTL, after two tests added to
       test=resets; two one-line faults applied by hand and run
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - both faults caught by test=resets; draw top 28 of 30 and 18 of 20,
       partition 28 and 19, as before

Records
-------

* r01, first placement of the partition: r01-group-first-placement.rst
* r02, area of the top's arithmetic: r02-top-arithmetic-area.rst
* r03, four-state reset check of the top: r03-reset-x.rst
* r04, partition outline for 54% at the checked placement: r04-group-checked-placement.rst
* r05, mutants at both levels: r05-mutants.rst
* r06, partition routed on the 100 um outline: r06-group-routed.rst
* r07, the placer's timing repair on the top: r07-top-placement-repair.rst
* r08, sign-off of the partition: r08-group-signoff.rst
* r09, the top placed with timing: r09-top-placement.rst
* r10, the top's clock tree: r10-top-clock-tree.rst
* r11, the top's first global route: r11-top-global-route.rst
* r12, the top's netlist in gate-level simulation: r12-top-gate-simulation.rst
* r13, the fixed top placed with rows in the spine only: r13-top-spine-rows.rst
* r14, the top's routing layers, clock entry and partition clocks: r14-top-layers-and-clock-entry.rst
* r15, the top placed, given its clock tree and routed, first pass: r15-top-first-route.rst
* r16, the top's clock tree without delay chains, global route and first detailed route: r16-top-shallow-tree-and-route.rst
* r17, the top with port registers at the spine's edge and balanced clock groups: r17-top-port-registers-and-clock-groups.rst
* r18, the top with room beside its port registers, routed and judged in parts: r18-top-port-band-room.rst
* r19, the top with its port cells pulled below their pins, routed, swapped and judged in parts: r19-top-port-cells-and-m7.rst
* r20, the top with its port cells pulled across as well as up, to the global route: r20-top-port-cells-across.rst
* r21, the top with a repeater under each north stream pin: r21-top-edge-repeaters.rst
* r22, the top with its stream wires held to M7 and its wide clock leaves split: r22-top-m7-streams.rst
* r24, the top with spaced stream wires, a pulled clock leaf and a hold mend: r24-top-stream-spacing.rst
* r27, the top on the RTL with the four interface mends: r27-top-interface-mends.rst
* r29, a repair round on the routed top, four trials: r29-top-routed-round.rst
* r30, two one-line faults that the bench missed, and the tests that catch them: r30-bench-reset-faults.rst
