module fused_egress #(
  parameter int DEPTH = 6
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_rst_n,
  input  logic         scan_en,
  input  logic         flush,
  input  logic         frame_done,

  input  logic         beat_valid,
  input  logic         beat_frame_start,
  input  logic         beat_strip_start,
  input  logic         beat_last,
  input  logic         beat_pixel_end,
  input  logic [7:0]   beat_number,
  input  logic         fused_valid,
  input  logic [127:0] fused_data,
  output logic         room,

  output logic [127:0] fused_tdata,
  output logic         fused_tvalid,
  input  logic         fused_tready,
  output logic [15:0]  fused_tuser,
  output logic         fused_tlast
);

  localparam int POINTER_BITS = $clog2(DEPTH);

  // An entry is taken when its beat enters requantization and filled when the
  // result leaves it, so the credit covers any requantization latency.
  logic [POINTER_BITS:0]   occupancy;
  logic [DEPTH-1:0]        used;
  logic [DEPTH-1:0]        filled;
  logic [DEPTH-1:0]        current;
  logic [DEPTH-1:0]        dropped;
  logic [DEPTH-1:0]        meta_frame_start;
  logic [DEPTH-1:0]        meta_strip_start;
  logic [DEPTH-1:0]        meta_last;
  logic [DEPTH-1:0]        meta_pixel_end;
  logic [DEPTH-1:0][7:0]   meta_number;
  logic [DEPTH-1:0][127:0] entry_data;

  logic [POINTER_BITS-1:0] alloc_entry;
  logic [POINTER_BITS-1:0] fill_entry;
  logic [POINTER_BITS-1:0] head;
  logic                    head_ready;
  logic                    pixel_open;
  logic                    discard;
  logic                    present;
  logic                    output_free;
  logic                    output_valid;

  // Six entries are enough for an open consumer. A pixel begins with at most the
  // last two beats of the previous one still waiting, and it needs four.
  assign room = occupancy <= (POINTER_BITS + 1)'(DEPTH - 4);

  // beats of an aborted frame are dropped at the head unless their pixel is on the port
  assign head_ready = used[head] & filled[head];
  assign discard = head_ready & dropped[head] & ~pixel_open;
  assign output_free = ~output_valid | fused_tready;
  assign present = head_ready & ~(dropped[head] & ~pixel_open) & output_free;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_entry <= '0;
      fill_entry <= '0;
      head <= '0;
      occupancy <= '0;
      used <= '0;
      filled <= '0;
      current <= '0;
      dropped <= '0;
    end else begin
      if (beat_valid) begin
        alloc_entry <= (alloc_entry == POINTER_BITS'(DEPTH - 1)) ? '0 : alloc_entry + 1'b1;
      end
      if (fused_valid) begin
        fill_entry <= (fill_entry == POINTER_BITS'(DEPTH - 1)) ? '0 : fill_entry + 1'b1;
      end
      if (discard || present) begin
        head <= (head == POINTER_BITS'(DEPTH - 1)) ? '0 : head + 1'b1;
      end
      occupancy <= occupancy + (POINTER_BITS + 1)'(beat_valid) - (POINTER_BITS + 1)'(discard || present);
      for (int i = 0; i < DEPTH; i++) begin
        if ((discard || present) && head == POINTER_BITS'(i)) begin
          used[i] <= 1'b0;
          filled[i] <= 1'b0;
          dropped[i] <= 1'b0;
          current[i] <= 1'b0;
        end else begin
          if (beat_valid && alloc_entry == POINTER_BITS'(i)) begin
            used[i] <= 1'b1;
            current[i] <= ~frame_done;
          end else if (frame_done || flush) begin
            current[i] <= 1'b0;
          end
          if (fused_valid && fill_entry == POINTER_BITS'(i)) begin
            filled[i] <= 1'b1;
          end
          if (flush && used[i] && current[i]) begin
            dropped[i] <= 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (beat_valid && alloc_entry == POINTER_BITS'(i)) begin
        meta_frame_start[i] <= beat_frame_start;
        meta_strip_start[i] <= beat_strip_start;
        meta_last[i] <= beat_last;
        meta_pixel_end[i] <= beat_pixel_end;
        meta_number[i] <= beat_number;
      end
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : gen_entry
    logic         entry_clk;
    logic [127:0] word;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (fused_valid && fill_entry == POINTER_BITS'(i)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= fused_data;
    end

    assign entry_data[i] = word;
  end

  // output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      output_valid <= 1'b0;
      pixel_open <= 1'b0;
    end else begin
      if (present) begin
        output_valid <= 1'b1;
        pixel_open <= ~meta_pixel_end[head];
      end else if (fused_tready) begin
        output_valid <= 1'b0;
      end
    end
  end

  assign fused_tvalid = output_valid & port_rst_n;

  logic output_clk;

  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (present),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  // The output data holds the complement, as the requantizer's results do. The
  // flops have an inverting output only, so the copies and the port then need
  // no inverter.
  logic [127:0] tdata_inverted;

  always_ff @(posedge output_clk) begin
    tdata_inverted <= ~entry_data[head];
  end

  assign fused_tdata = ~tdata_inverted;

  // side-band bits are known from reset on, so a consumer never sees an unknown mark
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fused_tuser <= '0;
      fused_tlast <= 1'b0;
    end else if (present) begin
      fused_tuser <= {meta_number[head], 6'd0, meta_strip_start[head], meta_frame_start[head]};
      fused_tlast <= meta_last[head];
    end
  end

endmodule
