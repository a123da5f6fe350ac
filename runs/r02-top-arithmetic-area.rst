r02: area of the top's arithmetic
=================================

The first pixel converter (BF16 conversion and softmax) and requantizer
were correct against the reference model but large: 16,886 cells for each
of the four pixel converters and 28,300 for the requantizer, in a quick
synthesis with RVT cells at SS. A synthesis of the whole top without the
partitions gave 103,662 cells (plain ABC mapping) and 107,598 cells with
the flow's mapping, against the planned 18,000. Placed on the planned
spine, the cells filled 96% of the free area.

The cause was storage and parallelism that the rate does not need. A
group needs one converted pixel every 18 cycles, and the fused stream one
beat every 4.5 cycles. The converter was rebuilt around one exponent
unit, one radix-4 divider and one multiplier, shared over the nine taps,
with clock-gated records (6,696 cells, one pixel every 15 cycles). The
requantizer now shares four multipliers over four cycles (7,973 cells).

The first bench run on the new units failed three runs.

::

   fail run/test=window: BENCH FAIL: fused frame 200 pixel 177 (y 5, x 17) beat 3: expected data eff5...f8f3 ..., got data fef5...fcf6
   fail run/test=pixel18: BENCH FAIL: pixel 65 (y 2, x 1) beat 0 of frame 9 comes 22 cycles after the previous pixel, not 18
   fail run/test=workload: BENCH FAIL: pixel 321 (y 10, x 1) beat 0 of frame 1 comes 21 cycles after the previous pixel in the peak stretch

The window failure came from the fuse unit, which ended a pixel one cycle
before its last beat reached the egress. The next pixel then saw one free
egress entry too many, and under fused backpressure a beat was
overwritten. The pixel now ends with its last beat. The two throughput
failures came from the converter, which can refill its output only after
the tap sequencer takes the pixel, and the sequencer took it at its last
tap. After a stall at the start of a row pair this left a gap of up to
four cycles. The sequencer now copies the pixel when its first tap leaves.
With both fixes all ten runs pass.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - pixel converter, cells each
     - 16,886
     - 6,696
   * - requantizer, cells
     - 28,300
     - 7,973
   * - top without partitions, plain ABC mapping
     - 103,662
     - 65,119
   * - workload cycles per pixel
     - 18.93
     - 18.95

The top's count with the flow's own synthesis is not measured yet, so the
size check of the top is open.
