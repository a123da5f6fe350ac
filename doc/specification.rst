Nemophila-DFA specification
===========================

Nemophila-DFA aligns the coarse level of a feature pyramid to the fine level
and fuses the two. For every output pixel and each of four groups of 16
channels, nine taps are taken from the coarse map. Each tap is a bilinear
sample at a position moved by an offset from the NPU, scaled by a
softmax-normalized weight computed from the NPU's logits. The 2x upsample is
folded into the sample coordinates. The sum of the nine taps is added to the
lateral (fine) feature and requantized to INT8.

The design is one top, ``dfa_top``, and one hardened partition, ``dfa_group``,
placed four times as ``u_group_0`` to ``u_group_3``. Partition g owns channel
group g (channels 16g to 16g+15). The top converts and buffers offsets,
computes the softmax, sequences taps, buffers lateral features, fuses and
requantizes, hosts the control ring and carries the ISP-to-NPU link.

The process is ASAP7. The core clock is 1.067 GHz (0.937 ns) at the SS
corner, 0.63 V and 100 C.

Frame geometry
--------------

A fine frame is W pixels wide and H pixels high. The coarse frame has
``rows = H / 2`` rows and ``cols = W / 2`` columns.

* W is a multiple of 32 from 32 to 2048, set by register ``STRIPS`` as
  ``W = 32 * (STRIPS + 1)``.
* H is even from 2 to 2048, set by register ``ROW_PAIRS`` as
  ``H = 2 * (ROW_PAIRS + 1)``.

Output is produced in strips 32 fine pixels wide. Strip s covers fine columns
32s to 32s+31. Fine rows 2k and 2k+1 form row pair k, whose centre coarse row
is k. Within a strip, pixels are produced row by row, left to right.

The resident window of a partition holds 16 coarse rows (slots) by 32 coarse
columns. For strip s, window column ``wc`` holds coarse column
``16s - 8 + wc``. Coarse row r is held in slot ``r mod 16``. While row pair k
is sampled, coarse rows k-7 to k+7 are resident and row k+8 may be loading.

Data formats
------------

.. list-table::
   :header-rows: 1

   * - item
     - format
   * - offsets dy, dx
     - BF16 in, converted to signed 16-bit fixed point with 6 fraction bits
       (unit: fine pixels)
   * - logits
     - BF16 in, converted to signed 16-bit fixed point with 8 fraction bits
   * - softmax weight
     - unsigned 17 bits, 1 integer and 16 fraction bits
   * - corner weight
     - unsigned 13 bits, 1 integer and 12 fraction bits
   * - coarse and lateral features
     - signed 16-bit fixed point, one scale for both maps
   * - aligned channel (partition result)
     - signed 16-bit, same scale as the features
   * - fused output
     - signed INT8

BF16 to fixed point
~~~~~~~~~~~~~~~~~~~

The conversion follows the usual IEEE 754 field decoding with exponent bias
127 (see the thesis *Design of a Floating-Point Calculator Based on FPGA*,
abstract, for the single-precision field layout that BF16 truncates). A BF16
value b has sign ``s = b[15]``, exponent ``e = b[14:7]`` and mantissa
``m = b[6:0]``. The result has F fraction bits (6 for offsets, 8 for logits)
and 16 bits in all.

.. list-table::
   :header-rows: 1

   * - case
     - result
     - status
   * - e = 255, m != 0 (NaN)
     - 0
     - nan
   * - e = 255, m = 0 (infinity)
     - 32767 if s = 0, -32768 if s = 1
     - infinity
   * - e = 0, m != 0 (subnormal)
     - 0 (flushed)
     - subnormal
   * - e = 0, m = 0
     - 0
     - none
   * - otherwise, ``sh = e - 134 + F >= 0``
     - ``M << sh`` with ``M = 128 + m``, negated if s = 1, saturated to
       [-32768, 32767]
     - saturation if clipped
   * - otherwise, ``sh < 0``
     - ``(s ? -M : M) >>> -sh`` (arithmetic shift, so rounding is toward
       minus infinity)
     - none

Note that -32768 itself is representable and is not a saturation.

Sample position and corners
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Tap index i runs from 0 to 8 in raster order over the 3x3 kernel, with
``ky = i / 3 - 1`` and ``kx = i mod 3 - 1``. For a fine pixel (y, x) and the
tap's converted offsets dy and dx (6 fraction bits):

::

   py = 64 * (y + ky) + dy        px = 64 * (x + kx) + dx
   qy = py - 32                   qx = px - 32
   r0 = qy >>> 7                  c0 = qx >>> 7
   fy = qy & 127                  fx = qx & 127

qy and qx are the coarse sample position ``((y + ky + dy) + 0.5) / 2 - 0.5``
with 7 fraction bits, so r0 and c0 are the upper-left corner in coarse
coordinates. The four corners and their bilinear weights are:

.. list-table::
   :header-rows: 1

   * - corner
     - row
     - column
     - bilinear weight (14 fraction bits)
   * - 0
     - r0
     - c0
     - ``(128 - fy) * (128 - fx)``
   * - 1
     - r0
     - c0 + 1
     - ``(128 - fy) * fx``
   * - 2
     - r0 + 1
     - c0
     - ``fy * (128 - fx)``
   * - 3
     - r0 + 1
     - c0 + 1
     - ``fy * fx``

A corner (r, c) of a pixel in row pair ``k = y >> 1`` and strip ``s = x >> 5``
is used when all of the following hold; otherwise its corner weight is 0.

* In the frame: ``0 <= r < rows`` and ``0 <= c < cols``. A corner outside the
  frame is zero padding and sets the status bit *outside frame*.
* In the window: ``k - 7 <= r <= k + 7`` and ``0 <= c - 16s + 8 <= 31``. A
  corner in the frame but outside the window reads zero and sets the status
  bit *outside window*.

Every corner counts for status, whatever its bilinear weight.

The corner weight of a used corner is

::

   cw = (w * bilinear + 2^17) >> 18

where w is the tap's softmax weight (1.16). cw is at most 4096 (1.12).

Accumulation and the aligned result
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For each channel j of the group,

::

   acc[j]     = sum over the 9 taps and 4 corners of feature(r, c, j) * cw
   aligned[j] = saturate16((acc[j] + 2048) >>> 12)

acc is held in 32 signed bits, which cannot overflow because the corner
weights of a pixel sum to at most about 4115.

Softmax
~~~~~~~

For the nine logits ``l[i]`` (8 fraction bits) of one pixel and group:

::

   m     = max over i of l[i]
   d[i]  = l[i] - m                       (at most 0, 17 bits signed)
   t[i]  = (d[i] * 47274) >>> 15          (47274 = round(log2(e) * 2^15))
   n[i]  = -(t[i] >>> 8)                  (at least 0)
   g[i]  = t[i] & 255
   e[i]  = n[i] > 16 ? 0 : E[g[i] >> 2] >> n[i]
   S     = e[0] + ... + e[8]              (32768 to 294912)
   R     = floor(2^33 / S)                (29127 to 262144)
   w[i]  = (e[i] * R + 2^16) >> 17        (0 to 65536)

with the table ``E[j] = round(2^(j / 64) * 2^15)`` for j = 0 to 63. The sum of
the nine weights lies within 9 LSBs of 65536 (1.0). A pixel whose logits are
all equal gets nine weights of 7282 (sum 65538), and a pixel with one logit
far above the others gets 65536 on it and 0 elsewhere.

Fuse and requantize
~~~~~~~~~~~~~~~~~~~

For each of the 64 channels, with the lateral feature ``lat`` and the
settings SCALE (unsigned 16 bits), SHIFT (0 to 31) and ZERO_POINT (signed 8
bits):

::

   sum = aligned + lat                    (17 bits signed)
   v   = sum * SCALE                      (33 bits signed)
   v   = SHIFT == 0 ? v : (v + 2^(SHIFT-1)) >>> SHIFT
   out = clamp(v + ZERO_POINT, -128, 127)

The rounding is to nearest with ties toward plus infinity.

Streams
-------

All three streams are AXI4-Stream. A transfer takes place when TVALID and
TREADY are both high. TUSER is 16 bits on every stream.

.. list-table::
   :header-rows: 1

   * - TUSER bit
     - meaning
   * - 0
     - frame start: first beat of a frame
   * - 1
     - strip start: first beat of a strip (also set with frame start)
   * - 2
     - beat kind on the feature stream: 0 coarse, 1 lateral; 0 elsewhere
   * - 3
     - reserved, 0
   * - 15:8
     - frame number, read on frame-start beats only

Offset stream
~~~~~~~~~~~~~

A pixel is 8 beats of 256 bits. Beats 2g and 2g+1 carry group g. Taken
together as 32 halfwords (halfword h of beat 2g+b is bits 16h'+15:16h' with
``h = 16b + h'``), halfwords 2i and 2i+1 are dy and dx of tap i (i = 0 to 8),
halfwords 18 to 26 are the logits of taps 0 to 8, and halfwords 27 to 31 are
ignored. Pixels come in strip-major order. TLAST is set on the last beat of
each strip row (every 256 beats).

Feature stream
~~~~~~~~~~~~~~

A coarse beat carries the 16 channels of one group at one coarse pixel
(channel 16g+j in bits 16j+15:16j). A coarse row of strip s sends the coarse
columns from ``max(0, 16s - 8)`` to ``min(cols - 1, 16s + 23)``, and for each
column the beats of groups 0 to 3 in order. A lateral beat carries channels
16g to 16g+15 of one fine pixel, four beats a pixel (g = 0 to 3), and a
lateral row is the 32 pixels of the strip row, left to right. TLAST is set on
the last beat of every coarse row and every lateral row.

Only rows and columns inside the frame are sent. For each strip, in order:

1. the preload: coarse rows 0 to ``min(7, rows - 1)``;
2. for each row pair k from 0 to rows-1: coarse row k+8 if ``k + 8 < rows``,
   then the lateral rows 2k and 2k+1.

For example, a frame of W = 64 and H = 32 (rows = 16, cols = 32) sends, in
each of its two strips, 24 columns a coarse row (96 beats), 16 coarse rows
and 32 lateral rows (128 beats each).

Fused stream
~~~~~~~~~~~~

A pixel is 4 beats of 128 bits. Beat g carries channels 16g to 16g+15 as INT8
(channel 16g+j in bits 8j+7:8j). Pixels come in the order of the offset
stream. TUSER carries frame start, strip start and the frame number of the
frame, and TLAST is set on the last beat of each strip row.

Stream order checks
~~~~~~~~~~~~~~~~~~~

Each ingress knows from the settings of the frame which beat comes next, and
checks the frame-start, strip-start and kind bits and TLAST of every beat.
A mismatch sets the sticky status bit *offset order error* or *feature order
error* and aborts the frame.

Frame start, alignment and abort
--------------------------------

The offset and feature ingresses start a frame together. Each holds a
frame-start beat at its input (TREADY low) until the other stream also
presents a frame-start beat. The two frame numbers are then compared modulo
256:

* equal: both beats are accepted and the frame starts;
* different: the stream whose number is older (``(a - b) mod 256 >= 128``
  means a is older) drops its frame up to its next frame-start beat, which is
  then compared again.

The settings set for the frame is chosen when its frame-start beats are
accepted, and travels with the frame through every unit, so settings that
arrive during a frame never apply to its last pixels.

On an order error in either stream the frame is aborted in every unit:

1. both ingresses stop accepting the frame, the tap sequencers stop issuing
   pixels;
2. pixels already issued to the partitions are allowed to return and are
   discarded;
3. the offset buffers, lateral buffer, result buffers and slot table are
   emptied;
4. the fused stream completes the pixel whose beats it has started to
   present and sends nothing more of the frame;
5. both ingresses drop beats up to a frame-start beat (the offending beat
   itself counts if it carries frame start) and align as above.

The fused stream of an aborted frame therefore ends at a pixel boundary
without TLAST, and the next frame begins with a frame-start beat.

Window and slot rules
---------------------

The feature ingress keeps, for each of the 16 slots, a state (free, loading,
loaded) and a tag: the coarse row number, the strip number and the frame
parity.

* A coarse row r of strip s is written to slot ``r mod 16`` only when that
  slot is free. Its beats are held on the stream until then. The slot is
  loading while its beats arrive and loaded after the last one.
* The tap sequencers issue the first pixel of row pair k only when every row
  from ``max(0, k - 7)`` to ``min(rows - 1, k + 7)`` is loaded with the tag of
  the current strip and frame.
* When the last pixel of row pair k of a strip has been fused, the slot of row
  k-7 is freed (if k >= 7). When the last pixel of the strip has been fused,
  every slot of the strip is freed.

Row k+8 uses the slot of row k-8, which the last pixel of pair k-1 is the last
to read, so a write never overtakes a read of the old row, and a pair never
reads a row still loading.

Partition interface
-------------------

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - meaning
   * - core_clk
     - 1
     - in
     - core clock
   * - rst_n
     - 1
     - in
     - synchronous reset, active low, registered from the top
   * - scan_en, scan_in, scan_out
     - 1 each
     - in, in, out
     - scan chain of the partition
   * - tap_valid, tap_ready
     - 1 each
     - in, out
     - tap handshake
   * - tap_y, tap_x
     - 11 each
     - in
     - fine pixel row and column in the frame
   * - tap_dy, tap_dx
     - 16 each
     - in
     - converted offsets of the tap (6 fraction bits)
   * - tap_weight
     - 17
     - in
     - softmax weight (1.16)
   * - tap_index
     - 4
     - in
     - tap index 0 to 8; 8 is the last tap of the pixel
   * - tap_last_row, tap_last_column
     - 10 each
     - in
     - ``rows - 1`` and ``cols - 1`` of the frame
   * - tile_valid
     - 1
     - in
     - one quad of a coarse beat
   * - tile_data
     - 64
     - in
     - channels 4q to 4q+3 of the group (channel 4q+j in bits 16j+15:16j)
   * - tile_quad
     - 2
     - in
     - quad index q; the four quads of a beat come in consecutive cycles, 0 to 3
   * - tile_slot, tile_column
     - 4, 5
     - in
     - slot and window column of the coarse pixel
   * - aligned_valid
     - 1
     - out
     - one beat of a pixel result; four consecutive beats a pixel
   * - aligned_data
     - 64
     - out
     - beat b carries aligned channels 4b to 4b+3 (channel 4b+j in bits 16j+15:16j)
   * - aligned_status
     - 2
     - out
     - bit 0 outside frame, bit 1 outside window, for the pixel; same on all four beats

Taps of a pixel come in index order, and pixels in issue order. A partition
returns pixels in the order it received them. The top issues a pixel only
while its result buffer has room for every pixel in flight, so the result
port has no ready. The tile port has no ready either: a coarse write always
wins its bank cycle.

Partition structure
~~~~~~~~~~~~~~~~~~~

Bank (p, b), p = 0 or 1 and b = 0 to 3, holds for every window pixel (r, wc)
with ``r mod 2 = p`` the quad q with ``(wc + q) mod 4 = b``, at address
``((r mod 16) >> 1) * 32 + wc``. Lane 0 takes quads 0 and 1 (channels 0 to 7)
and lane 1 takes quads 2 and 3. In the first cycle of a tap lane 0 reads quad
0 and lane 1 quad 2, in the second cycle quads 1 and 3. The four corners of
quad q fall in column classes ``(c + q) mod 4`` and ``(c + q + 1) mod 4`` of
both parities, so the two lanes always read eight different banks.

A coarse beat is written to the four banks of its parity in one cycle, at one
address, once its four quads are collected. The write is granted ahead of
the lanes and stalls them for that cycle. A stalled partition keeps up to four
taps in its tap FIFO, and tap_ready falls when the FIFO is full.

Without write stalls a tap takes two cycles and a pixel 18.
``CHANNELS_PER_LANE`` is 4, so a pixel takes 72 / 4 = 18 cycles.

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
     - operation: 0x01 write, 0x02 read; other values are forwarded and ignored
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
     - write: bit 0 commits the settings, bit 1 clears STATUS; read: bit 0
       a transfer is in progress or waiting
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
     - [15:0] write frames with a bad CRC, saturating; any write clears it

Other addresses read 0 and ignore writes. Register fields not listed read 0.

Settings transfer
~~~~~~~~~~~~~~~~~

A commit copies STRIPS, ROW_PAIRS, SCALE, SHIFT, ZERO_POINT and the clear
request into a held set in the ring domain and raises a four-phase request to
the core. The core copies the held set on the request and acknowledges. The
copy applies from the next frame start that the ingresses accept; a clear
request clears STATUS at once. A commit during a transfer waits and starts
when the transfer ends.

After its own reset the core asks for one copy. The ring answers with its held
set. Until that copy has arrived, the core holds ``offset_tready`` and
``feature_tready`` low, so the first frame after a core reset uses the
committed settings.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - func
     - shift
   * - core_clk
     - core_clk
     - 0.937 ns
     - 10 ns
   * - ring_clk
     - ring_clk
     - 10 ns
     - 10 ns

The two clocks are asynchronous.

.. list-table::
   :header-rows: 1

   * - reset
     - domain
     - minimum low time
   * - core_rst_n
     - core_clk
     - 8 core_clk cycles
   * - ring_rst_n
     - ring_clk
     - 4 ring_clk cycles

Each reset is asynchronous at the pin, synchronized by two stages, and then
used synchronously. A reset holds every ready and valid output of its domain
low from the cycle after the pin falls until the reset has been released.

.. list-table::
   :header-rows: 1

   * - port
     - during core_rst_n alone
     - during ring_rst_n alone
   * - offset, feature
     - TREADY low; beats after release are dropped up to a frame start
     - unaffected
   * - fused
     - TVALID low; a partial pixel is lost and the stream restarts at a frame
       start
     - unaffected
   * - link
     - unaffected: the stages have no reset
     - unaffected
   * - ring
     - unaffected
     - bytes are forwarded unchanged; frames are decoded again from the next
       frame start after release

The held settings set in the ring domain is returned to its reset value only
while no transfer is in flight, so a ring reset never changes it while the
core is copying it.
