r06: partition routed on the 100 um outline
===========================================

The partition was synthesized with only the prefix adders kept whole
through ABC. Kept apart as well, the carry-save trees had hidden their
constant bits from synthesis, which left 7,124 tie cells and 282 constant
flip-flops in the netlist of r04. Flattened into the lanes, the partition
synthesizes to 35,588 cells (3,999 flip-flops), and the centre column is
sized for the 5.4% growth measured from synthesis to the checked
placement.

::

   outline: die 100.386 x 177.120 um, core 98.226 x 172.800 um, centre column 60.426 um
   cell area with scan flops 5345.8 um2, utilization of the free core 51.2%

The M5 and M6 straps were tightened to 0.216 um every 2.16 um and
0.288 um every 2.7 um. With the straps of r04 (0.12 um every 5.4 um) the
flow's own drop analysis read 26 mV on the same placement, and 6 mV with
the new ones.

Placement, clock tree and global routing were run on eight threads. The
figures are the flow's own, at SS with the flow's constraints (scan_en
free), placement or global-route parasitics.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS at FF (ps)
     - cells
   * - placement, after repair
     - +10.2
     - 0
     - -4.1
     - 36,625
   * - clock tree, after repair
     - -16.3
     - -25.5
     - +9.6
     - 41,373
   * - global route, before repair
     - -49.8
     - -780.1
     - -3.0
     - 41,373
   * - global route, after repair
     - -4.1
     - -19.2
     - +20.2
     - 45,124

Global routing left no overflow (M3 at 52.8%, M6 at 2.6% of its derated
capacity). Detailed routing needed 16 iterations, with 13,224 violations
after the first and none after the sixteenth. Most of the late ones sat in
a 10 x 5 um area at the west end of the tap pins, where the port buffers
of the tap inputs stand next to the lowest west bank. Antenna checking
found no violation. The stage took 2 h 50 min, most of it in detailed
routing, while other jobs shared the machine.

::

   [INFO DRT-0199]   Number of violations = 13224.
   [INFO DRT-0199]   Number of violations = 3059.
   [INFO DRT-0199]   Number of violations = 347.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.

On extracted wires the routed partition read -8.6 ps of setup slack at SS
and +14.3 ps of hold slack at FF before the post-route repair.

The first post-route repair crashed the detailed router
(``checkConnectivity break, net tap_dx[0]``, then a segmentation fault).
The repair had cloned one driver (``RSZ-0049 Cloned 1 instances``). A clone
moves loads to a new net while every cell on the old net stays in place,
and the repair routed again only the nets of cells that had changed, so
the old net would keep wires to pins it no longer has. That is the cause
read from the code and the log, not traced in the router. The repair now
also compares each net's pins before and after the round and routes every
changed net again.
