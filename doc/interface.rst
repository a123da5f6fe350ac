Nemophila-DFA interface
=======================

``dfa_top`` takes an offset stream from the NPU and a feature stream of coarse
tiles and lateral rows, and sends the fused map as a third stream. All three
are AXI4-Stream interfaces on ``core_clk`` at the north edge. The unit also
carries the ISP-to-NPU link from its west edge to its east edge through two
register stages, and it is programmed over a byte-wide control ring on
``ring_clk`` at the south edge. This document gives what is seen at these
ports. The arithmetic from offsets and features to fused values is given in
the *Nemophila-DFA specification*, sections Data formats to Fuse and
requantize, and the internal rules in its sections Window and slot rules and
Frame start, alignment and abort.

Ports
-----

A budget is the delay outside the unit, counted from the mean arrival of its
clock at the unit's registers. It applies to the inputs and the outputs of
its interface alike, with a maximum as given and a minimum of 0 ps. Every
port is driven by a BUFx4_ASAP7_75t_R cell and loaded with 10 fF.

The table gives that arrival after the clock pin on the routed top of run
r27 in func mode, from the hand-off constraints of each corner. Sign-off
refers the port delays to the register nearest that mean at every corner.

.. list-table::
   :header-rows: 1

   * - clock
     - SS
     - TT
     - FF
   * - core_clk
     - 759.0 ps
     - 547.7 ps
     - 424.6 ps
   * - ring_clk
     - 324.9 ps
     - 231.9 ps
     - 177.7 ps

Clocks and resets
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - clock
     - edge
     - budget
   * - core_clk
     - 1
     - in
     - 0.937 ns (func), 10 ns (shift)
     - north, centre
     - none
   * - core_rst_n
     - 1
     - in
     - asynchronous, released on core_clk
     - north, centre
     - none
   * - ring_clk
     - 1
     - in
     - 10 ns in both modes
     - south, centre
     - none
   * - ring_rst_n
     - 1
     - in
     - asynchronous, released on ring_clk
     - south
     - none

The two clocks are asynchronous to each other.

Offset ports
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - clock
     - edge
     - budget
   * - offset_tdata
     - 256
     - in
     - core_clk
     - north
     - 500 ps
   * - offset_tvalid
     - 1
     - in
     - core_clk
     - north
     - 500 ps
   * - offset_tready
     - 1
     - out
     - core_clk
     - north
     - 500 ps
   * - offset_tuser
     - 16
     - in
     - core_clk
     - north
     - 500 ps
   * - offset_tlast
     - 1
     - in
     - core_clk
     - north
     - 500 ps

Feature ports
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - clock
     - edge
     - budget
   * - feature_tdata
     - 256
     - in
     - core_clk
     - north
     - 420 ps
   * - feature_tvalid
     - 1
     - in
     - core_clk
     - north
     - 420 ps
   * - feature_tready
     - 1
     - out
     - core_clk
     - north
     - 420 ps
   * - feature_tuser
     - 16
     - in
     - core_clk
     - north
     - 420 ps
   * - feature_tlast
     - 1
     - in
     - core_clk
     - north
     - 420 ps

Fused ports
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - clock
     - edge
     - budget
   * - fused_tdata
     - 128
     - out
     - core_clk
     - north
     - 450 ps
   * - fused_tvalid
     - 1
     - out
     - core_clk
     - north
     - 450 ps
   * - fused_tready
     - 1
     - in
     - core_clk
     - north
     - 450 ps
   * - fused_tuser
     - 16
     - out
     - core_clk
     - north
     - 450 ps
   * - fused_tlast
     - 1
     - out
     - core_clk
     - north
     - 450 ps

Link ports
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - clock
     - edge
     - budget
   * - link_in_data
     - 528
     - in
     - core_clk
     - west
     - 330 ps
   * - link_in_valid
     - 1
     - in
     - core_clk
     - west
     - 330 ps
   * - link_credit_out
     - 1
     - out
     - core_clk
     - west
     - 330 ps
   * - link_out_data
     - 528
     - out
     - core_clk
     - east
     - 330 ps
   * - link_out_valid
     - 1
     - out
     - core_clk
     - east
     - 330 ps
   * - link_credit_in
     - 1
     - in
     - core_clk
     - east
     - 330 ps

A flit on ``link_in_data`` with ``link_in_valid`` appears on the link outputs
two core_clk cycles later, and a credit on ``link_credit_in`` appears on
``link_credit_out`` two cycles later. With the sender's and the receiver's
registers this is three cycles from edge to edge. The stages cannot refuse a
flit and have no reset. Two cycles with ``link_in_valid`` and
``link_credit_in`` low empty them.

Ring ports
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - clock
     - edge
     - budget
   * - ring_in_data
     - 8
     - in
     - ring_clk
     - south, centre
     - 4 ns
   * - ring_in_valid
     - 1
     - in
     - ring_clk
     - south, centre
     - 4 ns
   * - ring_in_start
     - 1
     - in
     - ring_clk
     - south, centre
     - 4 ns
   * - ring_out_data
     - 8
     - out
     - ring_clk
     - south, centre
     - 4 ns
   * - ring_out_valid
     - 1
     - out
     - ring_clk
     - south, centre
     - 4 ns
   * - ring_out_start
     - 1
     - out
     - ring_clk
     - south, centre
     - 4 ns

Scan ports
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - clock
     - edge
     - budget
   * - scan_en
     - 1
     - in
     - core_clk and ring_clk
     - south
     - held at 0 in func mode
   * - scan_in
     - 7
     - in
     - bits 0 to 5 core_clk, bit 6 ring_clk
     - south
     - 200 ps in and out, on the clock of the chain
   * - scan_out
     - 7
     - out
     - bits 0 to 5 core_clk, bit 6 ring_clk
     - south
     - 200 ps in and out, on the clock of the chain

Chains 0 to 3 run through partitions 0 to 3, chains 4 and 5 through the top's
core registers and chain 6 through the ring registers. In shift mode
``core_clk`` runs at 100 MHz and ``scan_en`` is 1. In func mode ``scan_en``
must be 0.

Streams
-------

A transfer takes place in a core_clk cycle in which TVALID and TREADY are
both high. TUSER is 16 bits on every stream. While TVALID is low, TDATA,
TUSER and TLAST carry no defined value and must be ignored. The same holds
for ring_out_data and ring_out_start while ring_out_valid is low, and at the
partition interface for aligned_data and aligned_status while aligned_valid
is low.

.. list-table::
   :header-rows: 1

   * - TUSER bit
     - meaning
   * - 0
     - frame start, the first beat of a frame
   * - 1
     - strip start, the first beat of a strip (also set with frame start)
   * - 2
     - beat kind on the feature stream (0 coarse, 1 lateral), 0 on the other
       streams
   * - 3 to 7
     - reserved, sent as 0 and not checked on input
   * - 15:8
     - frame number, read on frame-start beats only

Offset stream
~~~~~~~~~~~~~

A pixel is 8 beats. Beats 2g and 2g+1 carry group g (g = 0 to 3). Each beat
holds 16 halfwords, halfword h' in bits 16h'+15:16h', every one a BF16 value.

.. list-table::
   :header-rows: 1

   * - beat
     - halfwords h'
     - content
   * - 2g
     - 2i and 2i+1, for i = 0 to 7
     - dy and dx of tap i
   * - 2g+1
     - 0 and 1
     - dy and dx of tap 8
   * - 2g+1
     - 2 to 10
     - logits of taps 0 to 8
   * - 2g+1
     - 11 to 15
     - ignored

Taps run in raster order over the 3x3 kernel. Ignored halfwords set no
status. TUSER bit 0 is set on beat 0 of pixel (0, 0) of a frame and bit 1 on
beat 0 of the first pixel of every strip. TLAST is set on beat 7 of the last
pixel of every strip row, every 256 beats.

Feature stream
~~~~~~~~~~~~~~

A coarse beat (TUSER bit 2 = 0) carries the 16 channels of group g at one
coarse pixel, channel 16g+j in bits 16j+15:16j. A coarse row of strip s sends
the columns ``max(0, 16s - 8)`` to ``min(cols - 1, 16s + 23)`` from left to
right, with four beats a column for groups 0 to 3. TLAST is set on the group
3 beat of the last column.

A lateral beat (TUSER bit 2 = 1) carries channels 16g to 16g+15 of one fine
pixel, channel 16g+j in bits 16j+15:16j. A pixel is four beats, g = 0 to 3,
and a lateral row is the 32 pixels of the strip row from left to right (128
beats). TLAST is set on the last beat of the row.

TUSER bit 0 is set on the first coarse beat of strip 0 and bit 1 on the first
coarse beat of every strip.

Fused stream
~~~~~~~~~~~~

A pixel is 4 beats. Beat g carries channels 16g to 16g+15 as INT8, channel
16g+j in bits 8j+7:8j. Pixels come in the order of the offset stream. TUSER
bit 0 is set on beat 0 of the first pixel of a frame and bit 1 on beat 0 of
the first pixel of every strip, and bits 15:8 carry the frame number of the
frame. TLAST is set on beat 3 of the last pixel of every strip row, every 128
beats.

Stream order
------------

A frame of W x H fine pixels has ``rows = H / 2`` coarse rows and
``cols = W / 2`` coarse columns, and ``W / 32`` strips. All three streams run
strip by strip from left to right, and row by row from the top within a
strip. The offset and fused streams carry the 32 pixels of a strip row from
left to right.

The feature stream sends, for each strip:

1. The preload, coarse rows 0 to ``min(7, rows - 1)``.
2. For each row pair k from 0 to rows-1, coarse row k+8 if ``k + 8 < rows``,
   and then the lateral rows 2k and 2k+1.

Only rows and columns inside the frame are sent. A strip s with n coarse
columns therefore carries the following beats.

.. list-table::
   :header-rows: 1

   * - stream
     - beats a strip
     - TLAST a strip
   * - offsets
     - 256 H
     - H
   * - features, coarse
     - 4 n rows
     - rows
   * - features, lateral
     - 128 H
     - H
   * - fused
     - 128 H
     - H

Example with W = 96 and H = 32 (rows = 16, cols = 48, three strips). Every
strip preloads rows 0 to 7, then sends rows 8 to 15 as row k+8 for the pairs
k = 0 to 7, and 32 lateral rows in all. The pairs k = 8 to 15 send lateral
rows only.

.. list-table::
   :header-rows: 1

   * - strip
     - coarse columns
     - beats a coarse row
     - preload beats
     - coarse beats
     - lateral beats
     - feature beats
   * - 0
     - 0 to 23
     - 96
     - 768
     - 1,536
     - 4,096
     - 5,632
   * - 1
     - 8 to 39
     - 128
     - 1,024
     - 2,048
     - 4,096
     - 6,144
   * - 2
     - 24 to 47
     - 96
     - 768
     - 1,536
     - 4,096
     - 5,632

The frame is 17,408 feature beats, 24,576 offset beats and 12,288 fused
beats. Each strip carries 48 feature TLASTs, 32 offset TLASTs and 32 fused
TLASTs.

Frames at the size limits follow the same rules:

* W = 32 is one strip of 16 coarse columns (64 beats a coarse row).
* H = 8 (rows = 4) preloads rows 0 to 3 and sends no row k+8, so each pair
  sends only its two lateral rows.
* H = 2 (rows = 1) preloads row 0 and then sends lateral rows 0 and 1.
* H = 48 (rows = 24) preloads rows 0 to 7 and sends rows 8 to 23 with the
  pairs 0 to 15.

Frame start, alignment and abort
--------------------------------

Each input holds its frame-start beat (TREADY low) until the other input
presents a frame-start beat as well. A frame-start beat in the middle of a
frame is taken as the offending beat and waits inside the unit, where a core
reset discards it. With equal frame numbers both beats are
accepted together. With different numbers, the stream whose number is older
drops its frame. With ``d = (offset number - feature number) mod 256``, the
feature stream is older for d from 1 to 127 and the offset stream for d from
128 to 255. Dropping a frame means
that its beats are accepted and discarded up to its next frame-start beat,
and that beat is compared again. The settings set of a
frame is the one that the core holds when the frame-start beats are
accepted, and the whole frame uses it.

Beats without frame start after the last beat of a frame are dropped up to
the next frame-start beat. Dropped beats are neither checked nor converted
and set no STATUS bit.

A beat whose TUSER bits 0 to 2 or TLAST differ from the order above is an
order error. It sets STATUS bit 0 (offsets) or bit 1 (features) and aborts
the frame on both streams. The fused stream ends the frame at a pixel
boundary, after at most the pixels whose input beats all came before the
offending beat. Both inputs accept and drop beats up to a frame-start beat,
where the offending beat counts if it carries frame start and is not itself
the first beat of the aborted frame, which is dropped. The inputs then align
as above. The next fused beat is a frame-start beat.

Status
------

A STATUS bit is set by the event below and stays set until a clear request
reaches the core.

.. list-table::
   :header-rows: 1

   * - bit
     - set by
   * - 0
     - an order error on the offset stream
   * - 1
     - an order error on the feature stream
   * - 2
     - a BF16 offset or logit that is NaN
   * - 3
     - a BF16 offset or logit that is infinity
   * - 4
     - a BF16 offset or logit that is subnormal
   * - 5
     - an offset or logit clipped by the conversion
   * - 6
     - a corner outside the frame, whatever its bilinear weight
   * - 7
     - a corner inside the frame but outside the window, whatever its
       bilinear weight

STATUS is held in the core, so a core reset clears it and a ring reset leaves
it unchanged.

Control ring
------------

The ring runs on ``ring_clk`` (100 MHz). Bytes move with ``ring_in_valid``
and ``ring_in_start`` (first byte of a frame). A frame is 11 bytes:

.. list-table::
   :header-rows: 1

   * - byte
     - content
   * - 0
     - node number (this node: 0x5A)
   * - 1
     - operation: 0x01 write, 0x02 read, other values are forwarded and
       ignored
   * - 2
     - register address (byte address, multiple of 4)
   * - 3 to 6
     - data, least significant byte first
   * - 7 to 10
     - CRC-32 of bytes 0 to 6, least significant byte first

The CRC is the IEEE 802.3 CRC-32 (reflected polynomial 0xEDB88320, initial
value 0xFFFFFFFF, final XOR 0xFFFFFFFF), computed a byte at a time as in the
thesis *Research and Design of FPGA Configuration Data Check and SEU Effect
Detection* (abstract). Every byte is forwarded to ``ring_out_*`` one ring
cycle later.

* A write frame for this node is checked when its last byte arrives. With a
  good CRC the register is written. With a bad CRC no register changes and
  ``CRC_ERRORS`` counts up. The frame is forwarded unchanged.
* A read frame for this node has its data bytes replaced by the register
  value. Its CRC bytes are replaced by the CRC of the new frame XORed with the
  received CRC and with the CRC computed over the received bytes, so a frame
  corrupted upstream still fails the master's check.
* A frame for another node passes unchanged.

Register map
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x00
     - ID
     - read
     - 0x44464131
     - constant
   * - 0x04
     - STRIPS
     - read, write
     - 1
     - [5:0] strips per frame minus one
   * - 0x08
     - ROW_PAIRS
     - read, write
     - 7
     - [9:0] row pairs per frame minus one
   * - 0x0C
     - SCALE
     - read, write
     - 1
     - [15:0] requantization scale
   * - 0x10
     - SHIFT
     - read, write
     - 0
     - [4:0] requantization shift
   * - 0x14
     - ZERO_POINT
     - read, write
     - 0
     - [7:0] signed zero point
   * - 0x18
     - COMMIT
     - read, write
     - 0
     - write: bit 0 commits the settings, bit 1 clears STATUS. Read: bit 0
       a transfer is in progress or waiting, also while the ring answers the
       core's request after a core reset
   * - 0x1C
     - STATUS
     - read
     - 0
     - sticky core status: bit 0 offset order error, 1 feature order error,
       2 NaN, 3 infinity, 4 subnormal, 5 conversion saturation, 6 outside
       frame, 7 outside window
   * - 0x20
     - CRC_ERRORS
     - read, write
     - 0
     - [15:0] write frames with a bad CRC, saturating. Any write of
       CRC_ERRORS clears it

Other addresses read 0 and ignore writes. Register fields not listed read 0.

Settings
~~~~~~~~

A commit copies STRIPS, ROW_PAIRS, SCALE, SHIFT, ZERO_POINT and the clear
request into a held set in the ring domain and raises a four-phase request to
the core. The core copies the held set and acknowledges. The copy applies
from the next frame start that the inputs accept, and a clear request clears
STATUS as soon as the core has copied it. After its own reset the core
takes one copy of the held set. The core asks while its reset is low and
copies the set after the release. Until that copy has arrived
``offset_tready`` and ``feature_tready`` stay low.

Resets
------

Each reset is asynchronous at the pin and released through two synchronizer
stages. The minimum low time is 8 core_clk cycles for ``core_rst_n`` and 4
ring_clk cycles for ``ring_rst_n``, with both clocks running. A reset holds
the ready and valid outputs of the streams in its domain low from the moment
the pin falls until it is released.

.. list-table::
   :header-rows: 1

   * - port
     - core_rst_n alone
     - ring_rst_n alone
   * - offset_*, feature_*
     - TREADY low during reset. After release TREADY stays low until the
       settings copy has arrived, and beats are then accepted and dropped up
       to a frame-start beat
     - unaffected
   * - fused_*
     - TVALID falls as soon as the pin falls, even with TREADY low,
       and a partial pixel is lost. The first beat after release is a
       frame-start beat
     - unaffected
   * - link_*
     - unaffected, no flit or credit is lost
     - unaffected
   * - ring_*
     - unaffected, registers keep their values
     - bytes are forwarded unchanged one cycle later and no frame is acted
       on. After release the registers hold their reset values. A frame
       whose start byte is taken at the first or second ring_clk edge after
       ring_rst_n rises is not decoded, and frames from the third edge on
       are decoded
   * - scan_*
     - shift mode only
     - shift mode only

Neither reset alone raises a settings request on the other side. A ring
reset during a settings transfer either cancels it or lets it complete, so
the core keeps its set or takes the new one whole. After a ring reset outside
a transfer the core keeps its set. The held set in the ring domain is
returned to its reset value only while no transfer is in flight.

Conflicts
---------

The table lists the cases in which two requests meet on one address or
resource, with the outcome or a statement that the order is free.

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - ring write and readback of the same register
     - Frames are handled one at a time in ring order. The read returns the
       value before the write if its frame comes first on the ring, and the
       written value if it comes after.
   * - ring write of a settings register during a transfer
     - The register changes at once. The held set and the core's set do not
       change, and the new value travels with the next commit.
   * - commit during a frame
     - The new set applies from the next accepted frame start. The running
       frame keeps its set.
   * - commit during a transfer
     - The commit waits and starts when the transfer ends. COMMIT bit 0 reads
       1 until the waiting transfer has ended.
   * - clear request and a new sticky status event in the same cycle
     - The event wins. Its bit reads 1 after the clear, so no event is lost.
   * - STATUS readback and a status event
     - The order is free. The read returns the bit either before or after
       the event.
   * - write of CRC_ERRORS and a write frame with a bad CRC
     - Frames are handled one at a time in ring order. A bad frame after the
       clearing write leaves the count at 1.
   * - tile write and lane read on one bank in one cycle
     - The write wins and the lanes stall one cycle. The slot rules make it
       impossible for a read to target a row being written, so a read sees
       only the row that its pixel needs.
   * - coarse beat for a slot that is not free
     - The beat is held on the stream (``feature_tready`` low) until the
       slot is free.
   * - lateral or offset beat with its buffer full
     - The beat is held on the stream until the buffer has room.
   * - fused backpressure (``fused_tready`` low)
     - No beat is lost. Pixels are issued only with room for their results,
       so the unit stalls and in turn holds its inputs.
   * - frame-start beat on one stream while the other is mid-frame
     - The frame-start beat is held until the other stream reaches a frame
       start.
   * - frame-start beats with different frame numbers
     - The stream with the older number drops its frame and is compared
       again at its next frame start.
   * - frame-start beat on a stream in the middle of its own frame
     - Order error. The frame is aborted, and the beat counts as the next
       frame start.
   * - order error on one stream while the other is mid-frame
     - Both streams abort the frame and restart at the same next frame.
   * - order error while a fused pixel is partly sent
     - The frame ends at a pixel boundary as given in the section Frame
       start, alignment and abort.
   * - core_rst_n or ring_rst_n during traffic
     - The outcome per port is given in the section Resets.
