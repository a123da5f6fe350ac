Nemophila-DFA integration notes
===============================

``dfa_top`` is a hard block with the four ``dfa_group`` partitions placed
inside it. It is placed next to the NPU, with its stream pins on the north
edge facing the NoC, the control ring on the south edge, and the ISP-to-NPU
link entering on the west edge and leaving on the east edge. The ports, their
budgets and the behaviour seen at them are given in the *Nemophila-DFA
interface*.

Instantiation
-------------

Every port is connected. In functional use ``scan_en`` is tied to 0, and the
seven scan inputs can be tied to 0.

::

   dfa_top u_dfa (
     .core_clk        (core_clk),
     .core_rst_n      (core_rst_n),
     .ring_clk        (ring_clk),
     .ring_rst_n      (ring_rst_n),
     .scan_en         (scan_en),
     .scan_in         (scan_in),
     .scan_out        (scan_out),
     .offset_tdata    (offset_tdata),
     .offset_tvalid   (offset_tvalid),
     .offset_tready   (offset_tready),
     .offset_tuser    (offset_tuser),
     .offset_tlast    (offset_tlast),
     .feature_tdata   (feature_tdata),
     .feature_tvalid  (feature_tvalid),
     .feature_tready  (feature_tready),
     .feature_tuser   (feature_tuser),
     .feature_tlast   (feature_tlast),
     .fused_tdata     (fused_tdata),
     .fused_tvalid    (fused_tvalid),
     .fused_tready    (fused_tready),
     .fused_tuser     (fused_tuser),
     .fused_tlast     (fused_tlast),
     .link_in_data    (link_in_data),
     .link_in_valid   (link_in_valid),
     .link_credit_out (link_credit_out),
     .link_out_data   (link_out_data),
     .link_out_valid  (link_out_valid),
     .link_credit_in  (link_credit_in),
     .ring_in_data    (ring_in_data),
     .ring_in_valid   (ring_in_valid),
     .ring_in_start   (ring_in_start),
     .ring_out_data   (ring_out_data),
     .ring_out_valid  (ring_out_valid),
     .ring_out_start  (ring_out_start)
   );

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - func
     - shift
     - note
   * - core_clk
     - 1.067 GHz (0.937 ns)
     - 100 MHz
     - also clocks the link stages
   * - ring_clk
     - 100 MHz
     - 100 MHz
     - asynchronous to core_clk
   * - core_rst_n
     - at least 8 core_clk cycles low
     - not used
     - asynchronous assertion
   * - ring_rst_n
     - at least 4 ring_clk cycles low
     - not used
     - asynchronous assertion

Both clocks must run while a reset is low, because every register behind the
synchronizers resets synchronously. core_clk must also run whenever the link
carries traffic, including during a core reset, because the link stages are
clocked by it. The stages have no reset, and the link owner's own reset
empties them in two cycles.

Outside a reset, ring_clk may stop at any time, and core_clk while the unit
is idle and the link carries nothing. The unit continues where it stopped.

Programming the settings
------------------------

Settings are written over the ring to node 0x5A and take effect as one set.

1. Write STRIPS, ROW_PAIRS, SCALE, SHIFT and ZERO_POINT.
2. Write COMMIT with bit 0 set.
3. Read COMMIT until bit 0 reads 0.

The new set applies from the next frame whose start beats the unit accepts
after the transfer. A frame that is already running keeps its set. Frames
whose start beats are presented after COMMIT bit 0 has read 0 therefore use
the new set. Writing COMMIT with bit 1 set clears STATUS through the same
transfer. CRC_ERRORS counts write frames that were refused for a bad CRC, and
any write of CRC_ERRORS clears it.

After a core reset the unit fetches the committed set by itself and holds
``offset_tready`` and ``feature_tready`` low until it has arrived, so the
settings need not be written again.

Frame starts after an abort or a reset
--------------------------------------

Both producers start every frame with a frame-start beat (TUSER bit 0)
carrying the same frame number in TUSER bits 15:8. After a core reset, or
after an order error, the unit drops input beats up to the next frame-start
beats and aligns the two streams on their frame numbers. A producer does not
have to wait for anything but TREADY.

The consumer resynchronizes on the fused stream's frame-start beat. A frame
that was aborted by an order error ends at a pixel boundary short of its last
pixel. A core reset can end the stream in the middle of a pixel, and TVALID
can fall while TREADY is low. In both cases the consumer discards the incomplete frame
when the next frame-start beat arrives and can read STATUS to learn the cause
(bits 0 and 1 for order errors). The consumer must accept fused beats without
waiting for the unit to accept further input beats, because the unit
accepts input only as fast as it can deliver output.

Hand-off views
--------------

The views are built by make from a clean checkout with the installed tools.

.. list-table::
   :header-rows: 1

   * - view
     - use
   * - GDS
     - layout for chip assembly, partitions included
   * - LEF
     - abstract for placement and routing at chip level
   * - Liberty
     - timing model for chip-level timing, one file for each of the SS, TT
       and FF corners
   * - netlist
     - Verilog netlist for simulation and equivalence
   * - SPEF
     - extracted parasitics for chip-level timing
   * - SDC
     - constraints for each mode and corner, arranged by clock and interface,
       with every port delay given from the clock pin (the budget moved by the
       mean clock arrival at the unit's registers at that corner, derated as
       a register's clock is on that side of the check: by 0.95 for input
       max and output min delays, by 1.05 for the others)

Sign-off refers each port delay to the clock pin of the register nearest the
mean arrival, so that the port path's clock and the reference's share the
clock derates and the common-path credit. A plain number carries no derate,
which is why the number is the derated mean. Read in plain OpenSTA with the
hand-off netlist, SPEF and Liberty of r27 and the hand-off SDCs of commit
2325ed0, func mode gives setup -8.24 ps at SS (fused outputs, whose
registers are clocked after the mean; sign-off meets every output there and
misses -10.4 ps on an offset input), +82.0 ps at TT and +135.6 ps at FF,
and hold -1.07 ps at SS, -7.74 ps at TT and -8.69 ps at FF (sign-off: -8.3,
-7.7 and -8.7 ps); shift mode meets setup and hold at all three corners.
With the mean taken without derate the fused outputs read -46.24 ps at SS.

Timing that rests on the SRAM Liberty is an estimate, because that Liberty is
typical only. The implemented figures are recorded in the run records.
