r09: the top placed with timing
===============================

The top was placed on eight threads from the floorplan of r07 (die
222.840 x 499.500 um, 60,717 cells synthesized), first in trials on saved
databases and then by ``make top-place`` on commit 7232342.

Why the repair after placement stalled
--------------------------------------

The stalled repair of r07 was run again from the saved global placement,
with ``-verbose``. It repaired 38,000 of 61,000 nets in two minutes and then
slowed to a few hundred nets a minute. A stack sample showed the timer deep
in ``sta::ReduceToPi::reducePiDfs``: every load that the repair resized on
the 15,700-sink scan enable (and the other nets over 64 sinks) made the
timer reduce that net's whole Steiner tree again. Holding those nets
(``setDoNotTouch``) keeps them from being buffered but not from being timed.

With the wide nets rebuilt by timing first (``rsz::fully_rebuffer`` on 83
drivers, about two minutes), the same repair finished in five minutes
(1,638 slew and 11 capacitance violations, 3,839 buffers in 1,637 nets).

Placement for wire length against placement for timing
------------------------------------------------------

.. list-table::
   :header-rows: 1

   * - trial
     - placement
     - setup WNS at SS, flow constraints
     - TNS
     - failing endpoints
   * - A
     - for wire length and routability (as r07), wide nets buffered, repair
     - -1,244 ps
     - -2,340 ns
     - 14,543
   * - A + repair
     - A, then the setup repair
     - -499 ps after 1,800 iterations, no gain after that
     - -1,905 ns
     - 14,399
   * - B
     - A's buffered netlist placed again from the start, timing-driven
     - -335 ps
     - -147 ns
     - not counted
   * - flow
     - ``make top-place``: B's order, with the scan enable bounded as below
     - -280 ps before repair, +10.5 ps after
     - 0
     - 355 before repair, 0 after

In trial A the worst paths ran from the frame control and the core reset
synchronizer through chains of wire buffers (``BUFx16f`` every 30 to
40 um) into the offset ingress and the offset buffers: the placer had no
reason to keep a control cone near its loads. A timing-driven placement of
the buffered netlist puts them together, and the placer's own repair is
quick once no net is wide.

In trial A's repair the worst endpoint after some iterations was
``u_group_0/scan_en``: the flow's constraints leave ``scan_en`` free
(design review R11) and so timed it against the core period, from the
south edge to every partition and 15,700 scan flops. No sign-off mode does
that (functional mode holds it low, shift mode times it against 10 ns), so
the top's flow constraints now bound it by the shift period with
``set_max_delay 10000 -from [get_ports scan_en]``. The sign-off constraints
do not have this line.

Result of the flow run
----------------------

::

   [INFO RSZ-0094] Found 355 endpoints with setup violations.
   slow setup worst slack 10.5 ps, total negative slack 0.0 ps
   slow hold worst slack 14.8 ps, total negative slack 0.0 ps
   fast setup worst slack 116.0 ps, total negative slack 0.0 ps
   fast hold worst slack -65.9 ps, total negative slack -8871.5 ps
   cells 63002 R 58318 (92.6%) L 4684 (7.4%) SL 0 (0.0%)
   std cell area 10880.2 um2
   3_place functional setup at slow: worst slack 10.5 ps, total negative slack 0.0 ps

The placed top meets setup at SS with scan flops, clock gates, OCV and
uncertainty in, against the functional constraints as well (+10.5 ps,
against the -47 ps allowed at placement). Hold at FF is repaired after the
clock tree. The stage took 15 minutes (two global placements of about six
minutes each). The three top chains hold 7,741, 7,741 and 204 flops.

Each setup repair of the top is now bounded (``-repair_tns 10
-max_iterations 1500``), and the top's detailed routing starts at up to
-1,000 ps of setup slack, so that the first pass reaches GDS and sign-off
however far its timing is from met. Neither applies to the partition.
