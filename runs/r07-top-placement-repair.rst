r07: the placer's timing repair on the top
==========================================

The top was placed on six threads with the partition views of an earlier
partition iteration (105.678 um wide), first with the netlist of commit
a131d5f (75,556 cells) and then with the reduced RTL (60,717 cells). The
spine height follows from the netlist's area: 141.5 um for the first
netlist and 118.8 um for the second, at 60% utilization.

::

   cell area with scan flops 10071.7 um2, spine 118.7 um for 60% utilization
   outline: die 233.400 x 493.560 um, partitions 105.678 x 177.120 um, channel 11.964 um, spine 118.800 um

In every attempt, timing-driven global placement stopped progressing at its
first timing step (overflow 0.63). The repair that the placer runs there
had not finished its first iteration after 30 to 45 minutes. A stack
sample of the process showed it in ``rsz::RepairDesign::repairNet``,
building a Steiner tree (``pdr::primDijkstra``) and then updating delays
for each buffer it added.

.. list-table::
   :header-rows: 1

   * - attempt
     - netlist
     - setting
     - result
   * - 1
     - 75,556 cells
     - timing-driven, every net free
     - stopped after 45 minutes in the first repair, Steiner trees of the
       22,000-sink scan enable
   * - 2
     - 75,556 cells
     - nets over 1,000 sinks held (7 nets)
     - stopped after 30 minutes in the first repair
   * - 3
     - 60,717 cells
     - nets over 64 sinks held (163 nets)
     - stopped after 32 minutes in the first repair, delay updates
   * - 4
     - 60,717 cells
     - placement for wire length and routability, nets over 64 sinks held
       through the repair after placement
     - global placement in about 10 minutes; the repair after placement
       (83 nets held) had not finished its first iteration after 48
       minutes and was stopped

The partition, at 36,600 cells on a 100 um outline, places with the
placer's timing repair in about ten minutes, so it keeps it. The top is
now placed for wire length and routability and repaired after placement.
Nets wider than 64 sinks are held through the repair after placement as
well, and rebuilt by timing afterwards, as before. The held nets are
marked in the database rather than by name, because the timer's net
lookup did not find 127 of the names with escaped brackets in attempt 2.

In attempt 4 the outline came from the routed partition's views
(100.386 um wide): a spine of 124.7 um and a die of 222.840 x 499.500 um,
with 11.988 um between the partitions of a row. Stack samples of the
stopped repair again showed Steiner trees and parasitic reduction for each
repaired net. The picture of the globally placed top
(runs/dfa_top_global_place.png, drawn by flow/scripts/picture.py from the
DEF of 3_1_global_place.odb) suggests a cause, which was not confirmed: the stream pins sit on the north
edge and the link pins on the east and west edges, so 1,778 port buffers
drive nets of up to 180 um down over the north partitions to the spine,
and each one would be a long tree to buffer. The next step is to place the port
buffers at the partition edge with fixed locations before repair, or to
pre-buffer those nets along their route on M7, and to judge the result at
placement before the clock tree.
