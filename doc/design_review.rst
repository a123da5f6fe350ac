Nemophila-DFA design review
===========================

The plan was reviewed against the requirements before design work. Findings
R1 to R12 come from that review and S1 to S6 from a second review of the
revised plan. Each finding rests on a failing case, and the fix is now part of
the specification. The status column gives the state of the test or run that
covers the finding.

The review found no fault in the following points: the two lanes never read
the same bank, a coarse beat writes four banks of one parity at one address,
the eight banks fit in two columns of four, the spine-edge pins need about
12 um of edge, the streams have about 3,100 M7 tracks over the north
partitions, and the bank read through the crossbar takes about 550 ps of the
937 ps period.

.. list-table::
   :header-rows: 1

   * - id
     - severity
     - failing case
     - fix
     - test or run
     - status
   * - R1
     - serious
     - Coarse row k+8 reuses the slot of row k-8. Released when pair k
       started, its first write could land before the last pixel of pair k-1
       had read row k-8 with a large negative dy, so that pixel sampled the
       new row. A late row gave the opposite fault, a pair issued while one of
       its rows was still loading. The strip preload had the same race.
     - Slot states (free, loading, loaded) in the feature ingress. A slot is
       freed only after the last pixel that can read its old row has been
       fused, and a pair is issued only when every row that it can reach is
       loaded.
     - test=window
     - passes, bench on commit f72490f
   * - R2
     - serious
     - The tap port had no flow control. A coarse write stalls the lanes for
       one cycle, so a tap that arrived while the previous one was held was
       lost, 32 times a row pair.
     - Four-entry tap FIFO in the partition, with tap_ready to the top.
     - RTL assertion that the tap FIFO never overflows, and test=workload
       comparing every pixel with the model
     - bench passes on commit f72490f with the assertion in the RTL
   * - R3
     - serious
     - The stream order was not stated. Offsets in raster order for a frame
       64 pixels wide filled the 32-pixel offset buffer with pixels of strip
       1 and hung the unit. A strip preload sent ahead of the previous strip's
       last lateral row hung the feature stream, and coarse and lateral beats
       could not be told apart.
     - Strip-major order on all three streams, TUSER marks for frame start,
       strip start and beat kind, and TLAST at each row end. A beat out of
       order sets a sticky error bit, and beats are dropped up to the next
       frame start. The specification shows that the order cannot deadlock.
     - test=order
     - passes, bench on commit f72490f
   * - R4
     - serious
     - Settings crossed as a toggle with held data and were read at frame
       start. A width and a height written in two ring frames around a frame
       start gave one frame the new width with the old height. After a reset
       of one domain alone, the parity of the toggle decided whether the core
       held the programmed or the default values.
     - COMMIT register and a four-phase request and acknowledge that moves
       the whole set, applied from the next frame start. The core asks for
       one copy after its own reset, and neither reset alone raises a request
       on the other side.
     - test=settings
     - passes, bench on commit f72490f
   * - R5
     - serious
     - Regenerating the CRC on readback hid upstream corruption. A read of
       0x10 whose address byte was changed to 0x14 upstream came back as a
       clean frame with the value of the wrong register.
     - The node sends the CRC of the new frame XORed with the received CRC
       and with the CRC computed over the received bytes, so an upstream
       error still fails at the master.
     - test=ring
     - passes, bench on commit f72490f
   * - R6
     - serious
     - A core reset alone in mid-pixel desynchronized the streams. The NPU
       resumed with beat 4 of a pixel, which was counted as beat 0, so the
       offsets of group 2 drove partition 0. fused_tvalid fell while
       fused_tready was low and left the consumer with a partial pixel.
     - After a core reset the inputs drop beats up to a frame start, and the
       fused stream restarts at a frame start, which the consumer uses to
       resynchronize. The interface document states this.
     - test=resets
     - passes, bench on commit f72490f
   * - R7
     - serious
     - A link reset alone in mid-traffic lost the two flits in the stages and
       every flit and credit during the reset, and the ISP, which was not
       reset, leaked credits until the link hung. A ring reset alone cut
       frames that were passing through to other nodes.
     - The link stages have no reset and the link reset port is removed,
       because the link owner's reset empties the stages in two cycles. The
       ring forwarding register has no reset and forwards every byte during
       ring reset, and decoding resumes at the next frame start.
     - test=resets (link traffic through a core reset) and test=ring (ring
       reset while frames pass to another node)
     - passes, bench on commit f72490f
   * - R8
     - minor
     - Nine softmax weights without an integer bit cannot sum to one. Equal
       logits give 9 x 7282 = 65,538 at 16 fraction bits, and a one-hot case
       needs exactly 1.0.
     - The weights have one integer bit, and the specification states the
       tolerance of their sum (9 LSBs).
     - test=bf16, and the softmax checks of the model on equal, saturated
       and one-hot logits
     - passes, bench on commit f72490f
   * - R9
     - serious
     - The lanes alone (32 multipliers of 16 by at least 12 bits) point to
       31,000 to 38,000 cells a partition, above the 27,000 estimate, and at
       35,000 cells the partition reaches 61% in its planned outline. The
       50 ps input hold of the SRAMs costs up to five buffers an input, about
       6,000 cells at the top.
     - The ceilings stay at twice the estimates. One lane is synthesized
       first, and the partition outline, the die, the bumps and the power
       follow the first full count. SRAM clock pins are hung on the register
       tree after clock tree synthesis and clocked early to cut the hold
       buffering.
     - first synthesis counts at both levels and placed utilization, in the
       run records (not yet run)
     - partition counted (44,644 cells, flow synthesis); top count and placed utilization open
   * - R10
     - serious
     - The IR split of 0.6% and 1.8% sat exactly at 2.4% (3.0% at 1.25 times
       peak). Power was averaged over the whole workload, whose preloads and
       write stalls idle the lanes, and came out 1.3% to 5.6% below peak.
     - A stretch of the workload with every lane busy, marked by
       ``FIGURE peak_start_ns`` and ``FIGURE peak_end_ns``, is the power
       window at both levels. The split is 0.5% in the partition and 1.7% at
       the top, 2.75% at 1.25 times peak.
     - sign-off power and IR at both levels, and the IR maps per rail (not
       yet run)
     - not yet run
   * - R11
     - serious
     - With scan_en held at 1 in the shift constraints of the flow, OpenSTA
       passes no edge through the clock gates, so shift paths to gated
       registers got no hold repair although sign-off times them.
     - The implementation constraints leave scan_en free. Only the sign-off
       shift mode holds it at 1.
     - sign-off hold in shift mode at FF at both levels, and the scan shift
       simulation through every chain (not yet run)
     - not yet run
   * - R12
     - minor
     - The 256x64 Liberty gives 2 x 1.345 pJ a clock cycle plus 0.13 mW of
       leakage, 3.0 mW with the clock running, so a bank cannot be brought
       down to the 2.5 mW estimate.
     - The banks keep the 3.0 mW of the Liberty as a pessimistic estimate.
       Each 64x256 SRAM gets 1.0 mW on top of the 3.0 mW of its Liberty, 4 mW
       in all.
     - the power instance figures read by the IR analysis (not yet run)
     - not yet run
   * - S1
     - serious
     - An order error on the feature stream while every slot was loaded hung
       the unit, because no slot could be freed for the rows of the next
       frame.
     - An order error aborts the frame in every unit. Issued pixels drain,
       every slot is freed, the buffers are emptied, and both ingresses
       restart at the same next frame.
     - test=order
     - passes, bench on commit f72490f
   * - S2
     - serious
     - The slot states did not identify the row. With rows mod 16 = 8, for
       example 24 coarse rows and two strips, the second strip could find
       slots 0 to 7 loaded with rows 16 to 23 of the first strip and start on
       them.
     - Each slot carries a tag of coarse row, strip and frame parity, and a
       pair is issued only on rows with the tag of the current strip and
       frame.
     - test=window with H = 48
     - passes, bench on commit f72490f
   * - S3
     - serious
     - After a core reset the two input streams could restart on different
       frames, because each dropped beats up to its own next frame start.
     - Frame-start beats carry the frame number in TUSER[15:8], and the two
       ingresses align on it.
     - test=order and test=resets
     - passes, bench on commit f72490f
   * - S4
     - serious
     - The first frame after a core reset could run with the reset settings,
       because the copy that the core had asked for had not yet arrived.
     - offset_tready and feature_tready stay low until the core's settings
       copy has arrived.
     - test=settings
     - passes, bench on commit f72490f
   * - S5
     - serious
     - New settings could apply to the last pixels of the previous frame,
       which were still in the pipeline when the next frame start was
       accepted.
     - The set is chosen when a frame's start beats are accepted and travels
       with the frame through every unit.
     - test=settings
     - passes, bench on commit f72490f
   * - S6
     - serious
     - The rows and columns sent at the frame edges were undefined, so a
       producer and the order check could disagree on the first and last
       strip and on frames of fewer than 8 coarse rows.
     - Only rows and columns inside the frame are sent, and the interface
       document gives the beat counts.
     - test=edges
     - passes, bench on commit f72490f

Findings from implementation runs
---------------------------------

The plan was not reviewed again for the finding below. It came from a
placement of the top, and its fix changes the floorplan.

.. list-table::
   :header-rows: 1

   * - id
     - severity
     - failing case
     - fix
     - test or run
     - status
   * - F1
     - serious
     - The stream ports' wires cross a north partition, where no repeater
       can stand. The wire of ``fused_tready`` took 133.8 ps and the first
       two buffers in the spine 166.1 ps, so 300 ps of the 487 ps that its
       450 ps budget leaves were gone before the port register's enable
       (-107.5 ps at SS after placement), and registers that the placer
       put deep in the spine lost another 300 ps.
     - ``fused_tready`` enters in the north channel and reaches the spine
       through six repeaters. The registers next to the other stream ports
       are placed first, at the spine's north edge below their pins, and
       each of those ports has a fixed repeater under its pin, in rows
       between the partition and the die's edge. The global router may
       not use M3 and M5 beside the north partitions, so that every stream
       wire crosses on M7.
     - r17, r18, r19, r21, r22
     - the fused outputs came within 16.6 ps at sign-off in r19 (r18:
       -146.4 ps), once their buffers were pulled below the pins and the
       global router saw M7 at full capacity; the offset inputs still miss
       by 145.8 ps, because their first buffers stood in the west margin,
       and every input's first buffer sees up to 711.5 ps of slew from the
       wire over the partition, see run r19; with a repeater under each
       stream pin (r21) sign-off read -102.1 ps on the inputs and
       -61.2 ps on the outputs, from 218 stream wires that went down the
       margins and the north channel on M3 and M5; with those layers
       closed there (r22) every output meets setup at sign-off and the
       inputs miss by 18.2 ps, now mostly through the clock's derates
       between a port register and the inputs' reference register
