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
is used when all of the following hold. Otherwise its corner weight is 0.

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
   v   = sum * SCALE                      (33 bits signed, exact)
   v   = SHIFT == 0 ? v : (v + 2^(SHIFT-1)) >>> SHIFT
   out = clamp(v + ZERO_POINT, -128, 127)

The rounding is to nearest with ties toward plus infinity. Every step is
exact: the rounding addition can carry into a 34th bit, which the
requantizer keeps.

Streams
-------

All three streams are AXI4-Stream. A transfer takes place when TVALID and
TREADY are both high. TUSER is 16 bits on every stream.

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

1. The preload, coarse rows 0 to ``min(7, rows - 1)``.
2. For each row pair k from 0 to rows-1, coarse row k+8 if ``k + 8 < rows``,
   then the lateral rows 2k and 2k+1.

For example, a frame of W = 64 and H = 32 (rows = 16, cols = 32) sends, in
each of its two strips, 24 columns a coarse row (96 beats), 16 coarse rows
and 32 lateral rows (128 beats each).

Fused stream
~~~~~~~~~~~~

A pixel is 4 beats of 128 bits. Beat g carries channels 16g to 16g+15 as INT8
(channel 16g+j in bits 8j+7:8j). Pixels come in the order of the offset
stream. TUSER carries frame start and strip start on the first beat of a
frame and of a strip, and the frame number in bits 15:8 of every beat. TLAST
is set on the last beat of each strip row. TUSER bits 7:3 are sent as 0, and
on the input streams they are ignored.

The fused egress ends in a port register with a one-beat skid register behind
it. ``fused_tready`` steers only these two; the six-entry output buffer and its
output register see the skid's state, which is a flop, so the port's late
ready (450 ps of the cycle spent outside) meets no deep logic. Its pin is in
the north channel, where repeaters bring it to the spine, because over a
north partition its unbuffered wire alone took 300 ps (run r17). While the consumer is ready a beat leaves
every cycle; when it stalls, the beat already on its way waits in the skid and
leaves first. The stage adds one cycle between the output buffer and the port.
The port register loads through a plain enable rather than a clock gate,
because a gate's enable is captured at the gate, which its own tree clocks
well ahead of the registers.

Stream order checks
~~~~~~~~~~~~~~~~~~~

Each ingress knows from the settings of the frame which beat comes next, and
checks the frame-start, strip-start and kind bits and TLAST of every beat of
the frame.
A mismatch sets the sticky status bit *offset order error* or *feature order
error* and aborts the frame.

Frame start, alignment and abort
--------------------------------

The offset and feature ingresses start a frame together. Each holds a
frame-start beat at its input (TREADY low) until the other stream also
presents a frame-start beat. A frame-start beat in the middle of a frame is
taken as the offending beat and waits inside the unit, where a core reset
discards it. Once both streams present a frame-start beat, the two frame
numbers are compared modulo 256:

* equal: both beats are accepted and the frame starts;
* different: the stream whose number is older drops its frame up to its next
  frame-start beat, which is then compared again. With
  ``d = (offset number - feature number) mod 256``, the feature stream is
  older for d from 1 to 127 and the offset stream for d from 128 to 255.

The settings set for the frame is chosen when its frame-start beats are
accepted, and travels with the frame through every unit, so settings that
arrive during a frame never apply to its last pixels.

On an order error in either stream the frame is aborted in every unit:

1. Both ingresses stop accepting the frame, and the tap sequencers stop
   issuing pixels.
2. Pixels already issued to the partitions are allowed to return and are
   discarded.
3. The offset buffers, lateral buffer, result buffers and slot table are
   emptied.
4. The fused stream ends the frame at a pixel boundary, after at most the
   pixels whose input beats all came before the offending beat.
5. Both ingresses drop beats up to a frame-start beat and align as above.
   The offending beat counts if it carries frame start and is not itself the
   first beat of the aborted frame, which is dropped.

The next frame of the fused stream begins with a frame-start beat.

Window and slot rules
---------------------

The feature ingress keeps, for each of the 16 slots, a state (free, loading,
loaded) and a tag made of the coarse row number, the strip number and the
frame parity.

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

Freedom from deadlock
~~~~~~~~~~~~~~~~~~~~~

The stream order, the 32-pixel lateral buffer, the 32-pixel offset buffer and
the slot rules cannot deadlock while the producers send in the stated order
and the consumer keeps accepting fused beats. Pixels are issued, computed and
fused in stream order, and a pixel is issued only with room for its result,
so each step below depends only on beats that are earlier on their streams.

1. The lateral rows of pair k-1 precede coarse row k+8 on the feature stream.
2. Row k+8 needs only the slot of row k-8, which is freed when the last pixel
   of pair k-1 has been fused (for k < 8 the slot is freed at the end of
   the previous strip). That fusion needs the lateral pixels of pair
   k-1, which are ahead of row k+8 and have been or can be accepted, because
   the lateral buffer drains as the older pixels of pair k-1 are fused.
3. Pair k needs the rows up to k+7, which precede the lateral rows of pair
   k-1 on the stream, so no pixel waits for a row that is behind its own
   lateral row.
4. Offsets run ahead by at most 32 pixels, the depth of the offset buffer.
   The oldest pixels in the offset buffer are always those of the earliest
   unfinished pair, whose rows are loaded, so the offset stream never waits
   on a coarse row that waits on it.
5. Across a strip boundary the preload of strip s+1 waits for slots that the
   last pair of strip s frees at the strip end. The fusion of that pair needs
   only lateral pixels that are already in the stream ahead of the preload.
   A frame boundary is the same case with slot 0 and the frame-start beats.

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
     - tap index 0 to 8, where 8 is the last tap of the pixel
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
     - quad index q (the four quads of a beat come in consecutive cycles, 0
       to 3)
   * - tile_slot, tile_column
     - 4, 5
     - in
     - slot and window column of the coarse pixel
   * - aligned_valid
     - 1
     - out
     - one beat of a pixel result, four consecutive beats a pixel
   * - aligned_data
     - 64
     - out
     - beat b carries aligned channels 4b to 4b+3 (channel 4b+j in bits
       16j+15:16j)
   * - aligned_status
     - 2
     - out
     - bit 0 outside frame, bit 1 outside window, for the pixel, the same on
       all four beats

Taps of a pixel come in index order, and pixels in issue order. A partition
returns pixels in the order it received them. The top issues the last tap
of a pixel only while its result buffer has room for that pixel's result,
so the result port has no ready. The tile port has no ready either, because a coarse write
always wins its bank cycle. A tap moves when tap_valid and tap_ready are
high in the same cycle. tap_ready is registered and falls while two FIFO
entries are still free, which covers the tap held in the input register.
tap_weight never exceeds 65536 and tap_index never exceeds 8. The four quads
of a coarse beat come in four consecutive cycles with no gap, because the
write is scheduled while the third quad arrives. aligned_data is meaningful
only with aligned_valid. A pixel's first result beat leaves at least 21
cycles after its last tap enters, and tap_ready and aligned_valid are low
from the second edge after rst_n falls at the partition pin.

Partition port budgets
~~~~~~~~~~~~~~~~~~~~~~

Every partition port is registered on both sides, in the partition next to
its pin and in the top's boundary registers, and the top wire between them
can be 150 um long. Each side gets 450 ps of the 937 ps period as its
external budget, with a minimum of 0 ps. The split below comes from static
timing at SS on RVT cells with a 150 um M4 wire, and is an estimate.

.. list-table::
   :header-rows: 1

   * - item (ps)
     - top to partition
     - partition to top
   * - period less setup uncertainty
     - 907
     - 907
   * - external budget (SDC maximum)
     - 450
     - 450
   * - partition part: pin buffer, setup, skew (input) or clock to output,
       pin driver, skew (output)
     - 116
     - 152
   * - partition margin
     - 341
     - 305
   * - top part: clock to output or pin buffer and setup, 150 um wire with
       two BUFx4, skew
     - 250
     - 268
   * - top margin
     - 200
     - 182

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

Pipeline and throughput
-----------------------

Without write stalls a tap takes two cycles and a pixel 18.
``CHANNELS_PER_LANE`` is 4, so a pixel takes 72 / 4 = 18 cycles. The figure
72 is the 9 taps times 16 channels of a group, shared by two lanes. Every bank
is read in every cycle of a tap, so a lane cannot take more than one quad a
cycle, and a lane width must divide the quad. The only other value that the
memory plan supports is therefore 2, and its 36-cycle pixel misses the
sustained target of 24 cycles.

Write stalls are the only bank conflicts. A partition loses one lane cycle
for every coarse beat of its own group. At full window width a row pair
brings one coarse row of 32 beats a group, which is 32 stall cycles against
64 pixels of 18 cycles (1152 cycles), or about 3%.

Each strip begins with the preload of ``min(8, rows)`` coarse rows of 96
beats (first and last strip) or 128 beats (other strips). The feature stream
delivers one beat a cycle, so a full preload of 8 rows takes about 1024
cycles. Its slots are freed as the pair rule releases the previous strip's
rows, and at the strip end at the latest, so the preload overlaps only partly
with the end of the previous strip. The pipeline also drains and refills once
a strip.

A strip of ``64 * rows`` pixels with n coarse columns a row (n = 16, 24 or 32)
therefore takes about

::

   cycles = 18 * 64 * rows + n * (rows - min(8, rows)) + 4 * n * min(8, rows)

which is about 18 * 1.03 cycles a pixel plus the preload. The estimates below
leave out the overlap and the pipeline latency at each strip end.

.. list-table::
   :header-rows: 1

   * - frame (W x H)
     - estimate, cycles a pixel
   * - 64 x 16 (reset settings)
     - 19.5
   * - 96 x 32
     - 19.0
   * - 2048 x 2 (one row pair)
     - 20.0
   * - 2048 x 16
     - 20.0
   * - 2048 x 2048
     - 18.5

Throughput is counted over a whole workload, from the first accepted input
beat to the last fused beat, divided by the number of output pixels. The
workload run reports the two figures as ``FIGURE workload_cycles`` and
``FIGURE workload_pixels``, and their ratio must be at most 24. The lateral
SRAM pair is the busiest memory, at 16 of every 18 cycles.

Sizes and margins
-----------------

.. list-table::
   :header-rows: 1

   * - item
     - size
     - derivation
   * - tile banks
     - 8 x 256 x 64 bits
     - 16 rows x 32 columns x 16 channels x 16 bits (131,072 bits)
   * - offset buffer, one per group
     - 64 x 256 bits
     - 32 pixels x 2 beats, one strip row
   * - lateral buffer
     - 2 x 256 x 64 bits
     - 32 pixels x 64 channels x 16 bits (32,768 bits), one strip row
   * - accumulator
     - 32 bits signed
     - at most 2^15 x 4115, below 2^28
   * - softmax weight sum
     - 65536 within 9 LSBs
     - 65530 to 65540 from the formulas

Window
~~~~~~

The window holds the 15 rows k-7 to k+7 that pair k reads and the row k+8
that loads meanwhile, hence 16 rows. A strip of 32 fine columns covers 16
coarse columns, and the window adds 8 coarse columns of margin on each side,
hence 32 columns (coarse columns 16s-8 to 16s+23).

The reach follows from the corner formula. The left-most tap of a strip has
``x + kx = 32s - 1`` and keeps ``c0 >= 16s - 8`` while
``qx >= 128 * (16s - 8)``. The right-most tap has ``x + kx = 32s + 32`` and
keeps ``c0 + 1 <= 16s + 23`` while ``qx < 128 * (16s + 23)``. In y the extreme
taps of pair k have ``y + ky = 2k - 1`` and ``2k + 2`` against the rows k-7 and
k+7. This gives, in LSBs of 6 fraction bits:

::

   -928 <= dx <= 927        (about -14.5 to +14.5 fine pixels)
   -800 <= dy <= 799        (about -12.5 to +12.5 fine pixels)

Offsets within about 14 fine pixels in x and 12 in y therefore never read
outside the window. Larger offsets read zero and set *outside window*.

Buffers
~~~~~~~

The bank address ``((r mod 16) >> 1) * 32 + wc`` runs from 0 to 255, and the
eight banks hold exactly the 16 x 32 window with its 16 channels as four
quads of 64 bits. Each 64x256 offset buffer holds two beats a pixel, and the
32 pixels are one strip row, which lets the offsets run one strip row ahead.
The two 256x64 lateral macros sit side by side as a 128-bit word, so a
lateral pixel is 8 words, and its write and read take 16 of its 18 cycles.

Accumulator
~~~~~~~~~~~

A corner weight is at most the exact product plus one half, so the four
corners of a tap sum to at most ``w / 16 + 2``. With the nine weights summing
to at most 65545, the corner weights of a pixel sum to at most about 4115.
A feature is at most 2^15 in magnitude, so ``|acc| <= 2^15 * 4115``, about
1.35 x 10^8, which needs 29 signed bits. The 32-bit accumulator leaves 3 bits
of margin.

Softmax tolerance
~~~~~~~~~~~~~~~~~

R is ``floor(2^33 / S)``, so ``S * R`` lies between ``2^33 - S`` and 2^33.
The unrounded weights therefore sum to between 65536 - 2.25 and 65536,
because S is at most 294912. Rounding each of the nine weights moves the sum
by less than 4.5 either way, so the sum lies between 65530 and 65540. The
specified tolerance of 9 LSBs covers this with margin.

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
     - write: bit 0 commits the settings, bit 1 clears STATUS, and a write
       with either bit set starts a transfer or queues one behind the
       running transfer. Read: bit 0 a transfer is in progress or waiting,
       also while the ring answers the core's request after a core reset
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

Other addresses, and addresses that are not a multiple of 4, read 0 and ignore
writes. The value of a read is taken when its address byte arrives. Writes
to ID and STATUS are ignored. Register fields not listed read 0. STATUS is
cleared by a core reset and by a clear request. When a clear and a new event
meet in one cycle the event wins, so no event is lost. A status bit reaches
STATUS through a two-stage synchronizer, so it can be read about three ring
cycles after the event.

The ring counts bytes on ``ring_in_valid``, so gaps within a frame are
allowed. A start byte in mid-frame begins a new frame and the partial one is
dropped without any action. CRC_ERRORS counts write frames addressed to this
node whose CRC is bad, a bad write to CRC_ERRORS itself included, and only a
write with a good CRC clears it. Read frames are never counted. A queued commit copies the registers when its transfer
starts, so commits that wait merge into one.

Settings transfer
~~~~~~~~~~~~~~~~~

A transfer carries a held set of the settings in the ring domain, a commit
flag and the clear request to the core over a four-phase request and
acknowledge. A commit copies STRIPS, ROW_PAIRS, SCALE, SHIFT and ZERO_POINT
into the held set and sets the commit flag. The core copies the held set from
a transfer with the commit flag set. A transfer without it leaves the core's
set unchanged, except the first after a core reset. The copy applies from the
next frame start that the ingresses accept. A clear request clears STATUS at
once. A write to COMMIT during a transfer waits and starts when the transfer
ends.

After its own reset the core takes one copy of the held set. The core asks
while its reset is low and copies the set after the release, from the first
transfer that arrives. Until that copy has arrived, the core holds
``offset_tready`` and ``feature_tready`` low, so the first frame after a core
reset uses the committed settings.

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
used synchronously. Both clocks must run during a reset. A core reset holds
offset_tready, feature_tready and fused_tvalid low from the moment the pin
falls until the reset has been released. The ring's forwarding register and
the link stages have no reset, so their outputs keep moving during a reset.

.. list-table::
   :header-rows: 1

   * - port
     - during core_rst_n alone
     - during ring_rst_n alone
   * - offset, feature
     - TREADY low. Beats after release are dropped up to a frame start
     - unaffected
   * - fused
     - TVALID low. A partial pixel is lost and the stream restarts at a frame
       start
     - unaffected
   * - link
     - unaffected, because the stages have no reset
     - unaffected
   * - ring
     - unaffected
     - bytes are forwarded unchanged and no frame is decoded

The held settings set in the ring domain is returned to its reset value only
while no transfer is in flight, so a ring reset never changes it while the
core is copying it.

Reset of one domain alone
~~~~~~~~~~~~~~~~~~~~~~~~~

The table below adds what each port does after the reset of one domain has
been released, while the other domain keeps running.

.. list-table::
   :header-rows: 1

   * - port
     - after core_rst_n alone
     - after ring_rst_n alone
   * - core_clk, ring_clk
     - inputs, which must keep running through either reset
     - inputs, which must keep running through either reset
   * - offset_*, feature_*
     - TREADY stays low until the core's settings copy has arrived. Beats are
       then accepted and dropped up to a frame-start beat, which is aligned
       as in the section on frame start
     - unaffected. The frame in progress continues
   * - fused_*
     - the first beat with TVALID high is a frame-start beat
     - unaffected
   * - link_*
     - unaffected. No flit or credit is lost
     - unaffected
   * - ring_*
     - unaffected. The ring registers keep their values
     - the ring registers hold their reset values. A frame whose start byte
       is taken at the first or second ring_clk edge after ring_rst_n rises
       is not decoded, and frames from the third edge on are decoded and
       answered
   * - scan_*
     - used in shift mode only
     - used in shift mode only

Neither reset alone raises a settings request on the other side. A ring reset
during a settings transfer either cancels it or lets it complete, so the core
keeps its set or takes the new one whole. After a ring reset outside a
transfer the core keeps the set that it holds.

The minimum low times are set by what each reset must pass through and clear.
The core reset passes the two synchronizer stages, the registered partition
reset and the partition's input register on its way to the partition
registers, and must then last long enough to clear the pipeline, which
together gives 8 core cycles. The ring reset passes its two synchronizer
stages and must then cover the guard of two ring cycles that precedes a reset
of the held set, which together gives 4 ring cycles.

Test
----

All core and ring registers are scan flip-flops, except synchronizer stages.
A chain never mixes clocks and never ends on a synchronizer's first stage.
Clock gates are ICGx1 cells behind the wrapper ``clock_gate``, with the test
enable on ``scan_en``.

.. list-table::
   :header-rows: 1

   * - chain
     - ports
     - clock
     - registers
   * - 0 to 3
     - scan_in[g], scan_out[g]
     - core_clk
     - partition g, one chain stitched inside it
   * - 4, 5
     - scan_in[4], scan_in[5], scan_out[4], scan_out[5]
     - core_clk
     - top core registers
   * - 6
     - scan_in[6], scan_out[6]
     - ring_clk
     - ring registers

The modes are ``func`` and ``shift``. In shift mode the core clock port runs
at 100 MHz and ``scan_en`` is 1. The implementation constraints leave
``scan_en`` free, because OpenSTA passes no clock edge through an ICG whose
test enable is held at 1, and the shift paths behind the gates would then get
no hold repair. Only the sign-off shift mode holds ``scan_en`` at 1.

Cell counts
-----------

The top count excludes the four partitions, which are hardened separately.
At the estimates the unit holds about 126,000 cells. The counts come from
the flow's synthesis (RVT at SS, ABC mapped for speed) with
CHANNELS_PER_LANE at 4, and the planned sizes are corrected to them, so the
unit holds about 203,000 cells. The first synthesis counts stand beside the
current ones. The partition lies within its ceiling. The top lies above its
ceiling, and the size check allows at most 1.5 times the ceiling, so the
top's size is an open item. Most of the top's cells are arithmetic and
storage of the plan: the four pixel converters (a weight multiplier, a
scale multiplier, a divider and a maximum tree each, about 6,000 cells a
group), the four requantizer lanes (about 8,000), the result buffers (about
4,700) and the link stages.

The count of one netlist moves by about 250 cells from one synthesis run
to the next, with nearly identical RTL, because ABC's mapping is not
stable against small changes.

.. list-table::
   :header-rows: 1

   * - level
     - estimate
     - first synthesis count
     - current count
     - ceiling
   * - dfa_group
     - 27,000
     - 44,644 (4,281 flip-flops)
     - 35,588 (3,999 flip-flops)
     - 54,000
   * - dfa_top
     - 18,000
     - 75,656 (22,082 flip-flops)
     - 63,427 (16,114 flip-flops)
     - 36,000

The partition's count fell when its carry-save trees were flattened into the
lanes, which let synthesis remove 282 constant flip-flops and about 7,100
tie cells. The top's fell when duplicate storage was removed: the offsets
are read again from the offset SRAM for the taps instead of being copied,
the result buffers are three pixels deep, the fuse unit loads four channels
a cycle, and the link's second stage and the port registers hold the
complement of their data, so no inverter stands between a flop with an
inverting output and its pin. It rose again, from 60,717 to 63,179 cells,
when the read of the softmax exponent table was fixed: its index had been
widened before it was complemented, so synthesis had found the read
undefined and dropped the table. The fused egress's port stage (fused
stream, above) added 248 cells and 280 flip-flops (run r14).

Floorplan and clocking
----------------------

The figures in this section are planned values. The implemented figures are
recorded in the run records.

The four partitions sit in a 2x2 arrangement around a spine that runs from
west to east and holds the top's logic and SRAMs.

.. list-table::
   :header-rows: 1

   * - instance
     - group
     - position
     - orientation
   * - u_group_0
     - 0
     - north-west
     - R0
   * - u_group_1
     - 1
     - north-east
     - MY
   * - u_group_2
     - 2
     - south-west
     - MX
   * - u_group_3
     - 3
     - south-east
     - R180

All four copies are one layout with one power grid. The orientations keep
the ports of every copy on its spine edge, with the inner end of that edge at
the die centre.

A partition is about 100 um wide and 176 um tall. Its eight banks stand in
two columns of four along its west and east edges, with their pins facing the
centre column, which holds the address generation, the arbiter, the crossbar
and the lanes. Four 256x64 macros (16.72 um by 42 um) stacked take 168 um of
the 176 um height. The partition's ports are on its spine edge, with the tap
pins at the outer end, the tile and aligned pins at the inner end, and clock
and reset between them. The gap between the two partitions of a row is at
most 12 um.

The spine is about 100 um tall. Two offset SRAMs are stacked at each end with
the convert, softmax and sequencer logic of their groups, groups 0 and 2 at
the west end and groups 1 and 3 at the east end. Two 64x256 macros (33.25 um
by 46.8 um) stacked take 93.6 um of the spine height. The feature ingress, the
lateral SRAMs and the fuse and requantize logic sit at the centre, with the
ring node on their south side.

The die estimate is 222 um wide and 472 um tall, which is two partitions and
the gap across (212 um) and two partitions and the spine down (452 um), with
the rest as margin. The outline follows from 54% partition utilization at the
first placed netlist and is fixed at RTL freeze.

The implemented partition is 100.386 um by 177.120 um, at 54.0% of its
rows after placement. The spine height follows from the top's cell area at
60% utilization of the spine, which gives 128.1 um for the current netlist
and a die of 222.840 um by 503.280 um (112,151 um2). Standard cells stand
in the spine only, apart from the repeaters of the channel and stream ports
(below).
The RTL is frozen at the mends of four interface faults that failing tests
found: the ingresses' frame-start handshake and their drop of an aborted
frame's first beat, the fuse unit's drop of an aborted frame's results, and
a COMMIT write with bit 1 alone. The die outline above is fixed. A later RTL change needs a reason from a report, a
review or a failing test, given in its commit.

The ports of the north and south edges that do not cross the partitions run
down the channels between them: clock, reset and ``fused_tready`` in the
north channel, the ring, ring_clk and scan in the south one. Each channel has bands of four rows
at most 45 um apart, six a channel, under a hard placement blockage until
the placer is done and then filled, and each such port has a fixed repeater
in every band (``BUFx12`` on the clocks). The core clock reaches the spine
through its six repeaters at about 190 ps at SS.

.. list-table::
   :header-rows: 1

   * - signal group
     - edge
     - route
   * - offset, feature and fused streams
     - north
     - over the north partitions on M7 to the spine
   * - core_clk, core_rst_n, fused_tready
     - north, centre
     - down the channel between the north partitions to the spine centre
   * - ring, ring_clk
     - south, centre
     - to the ring node south of the spine centre
   * - link in and credit out
     - west
     - along the spine, within its height
   * - link out and credit in
     - east
     - along the spine, within its height

The stream wires cross the north partitions on M7. Each stream port over a
partition has a fixed ``BUFx12f`` repeater under its pin, in 26 rows between the partition's halo and the
core's north edge that only these repeaters use, so that each wire runs
straight down its pin's track from a strong cell. Inputs that no cell reads
(bits 3 to 7 of ``offset_tuser`` and ``feature_tuser``) get none. The global
router has no capacity on M3 and M5 in the margins beside the north
partitions and in the channel between them, because 218 stream wires went
down those columns on M3 and M5 instead of M7 (run r21), where about 180 um
of M3 reads some 6,200 ohm against 2,700 ohm on M7. At the minimum spacing
two neighbouring stream wires gave 42 of the 50 fF of one such wire (run
r22). A rule of twice the M7 spacing for them is in the flow but off,
because with it the detailed route took 2 hours 44 minutes for its first
iteration and was on course for over three hours in its second (run r24).
Driven by the specified
``BUFx4`` alone, these wires gave the ports' first cells up to 711.5 ps of
slew at SS, and a wire whose first cell stood to one side of its pin was
moved sideways over a partition on M6, where it shorted to the partition's
grid (run r19). No cell can stand over the partitions, so the registers next
to the stream ports (within two cells of each offset and feature input and
each fused output but ``fused_tready``) are placed before the rest, in the
top 20 um of the spine below their pins, and stay fixed until placement is
done. A register placed freely took 300 ps more from the spine's edge (run
r17).

The link's first stage sits about one third of the way from the west edge and
its second stage about two thirds, so each of the three cycles from edge to
edge covers about 74 um. The clock root of core_clk is at the spine centre.

The tree is built for the top's registers and clock gates alone. Before it is
built, a clock gate with more than 64 registers spread over more than 40 um
(half the perimeter of their box) is copied, and its registers are split
among the copies by halving their box along its longer side, so that each
copy stands at the centre of at most 64 registers. The tree builder's delay
chains, which balance its tree of clock gates against the register tree by
estimate, are taken out, and each gate's tree root stands next to its gate.
The partitions' clock pins are kept off the tree and hung afterwards on the
net below the channel's last repeater, each through a buffer of its own half
way between pin and driver. A partition's flops are its pin plus the
insertion delay of its view (347 ps at SS). Every group of registers, the
ungated ones, each gate's and each partition's, is then brought to the
latest group by a chain of buffers in front of its subtree, its gate or its
pin's buffer, sized by the measured delay of one buffer. The SRAMs' clock
pins are hung on the nearest leaf of the register tree, each through a
buffer of its own. A leaf net whose registers spread over more than 50 um
(half the perimeter of their box) gets one buffer for each group of them
within 50 um, found by the same halving. A leaf buffer more than 25 um
(along x and y) from the centre of its registers is moved to that centre.
Clock nets route without the tree builder's wide rules.

Hold is repaired on the global route's wires with a margin of 10 ps. An
endpoint that the repair leaves under the margin gets a hold buffer
(``HB1xp67``) right in front of its pin where its setup slack at SS is at
least 80 ps, in up to two rounds.

Power grid and IR drop
----------------------

.. list-table::
   :header-rows: 1

   * - layer
     - partition
     - top
   * - M1, M2
     - cell rails
     - cell rails in the spine and margins
   * - M5, M6
     - straps, with the M6 straps as the partition's supply pins
     - straps in the spine
   * - M7
     - not used
     - straps over the whole die, joined to the partition M6 pins
   * - M8, M9
     - not used
     - power-only mesh, bumps on M9

Routing is M1 to M6 in a partition and M1 to M7 at the top. M8 and M9 carry
power only. Bumps are on a 50 um grid over the whole outline, centred on the
die, with VDD and VSS alternating as a checkerboard. Each bump is a 25 um
landing on M9 and feeds its rail through the M9 straps under it. The mesh
straps on M8 and M9 are 1.9 um wide, within the kit's 2 um limit on those
layers, and VDD and VSS alternate every 3 um, so a landing covers three or
four straps of its rail. The feed points are on those straps at five
heights 5 um apart, and they are the only IR sources. On the planned outline the grid has four columns
and nine rows, 36 bumps in all and 18 a rail.

The limit is 3% per rail at 1.25 times peak power. The drops of the partition
and the top add, so the limit is shared between the levels. Static drop is
linear in current, so at peak power the sum must stay under 2.4%. It is held
to 2.2% at peak (2.75% at 1.25 times peak power), as 0.5% in the partition
and 1.7% at the top.

Peak power is measured at the typical corner over the stretch of the workload
run in which every lane is busy and the link toggles each cycle. The run
marks that stretch with ``FIGURE peak_start_ns`` and ``FIGURE peak_end_ns``,
which are the power window at both levels, so strip preloads and idle lanes
do not dilute it.

The SRAM figures are estimates, because the SRAM Liberty is typical only.

.. list-table::
   :header-rows: 1

   * - macro
     - power used
     - basis
   * - fakeram7_64x256
     - 4.0 mW
     - 1.0 mW added to the 3.0 mW of its Liberty
   * - fakeram_256x64
     - 3.0 mW
     - the Liberty figure with the clock running, kept as a pessimistic
       estimate above the 2.5 mW figure
