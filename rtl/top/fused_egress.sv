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
  logic                    stage_ready;
  logic                    skid_valid;
  logic                    port_valid;
  logic                    port_free;

  // Six entries are enough for an open consumer. A pixel begins with at most the
  // last two beats of the previous one still waiting, and it needs four.
  assign room = occupancy <= (POINTER_BITS + 1)'(DEPTH - 4);

  // beats of an aborted frame are dropped at the head unless their pixel is on the port
  assign head_ready = used[head] & filled[head];
  assign discard = head_ready & dropped[head] & ~pixel_open;
  assign output_free = ~output_valid | stage_ready;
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
      end else if (stage_ready) begin
        output_valid <= 1'b0;
      end
    end
  end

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

  // side-band bits are known from reset on, so a consumer never sees an unknown mark
  logic [15:0] output_tuser;
  logic        output_tlast;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      output_tuser <= '0;
      output_tlast <= 1'b0;
    end else if (present) begin
      output_tuser <= {meta_number[head], 6'd0, meta_strip_start[head], meta_frame_start[head]};
      output_tlast <= meta_last[head];
    end
  end

  // port stage
  // fused_tready comes from the north edge late in the cycle, so it steers only the port register
  // and a one-beat skid register behind it. The output register above sees the skid's state,
  // which is a flop: it may pass a beat on whenever the skid is empty. While the consumer is
  // ready the skid stays empty and a beat leaves every cycle; when the port stalls, the beat on
  // its way lands in the skid and goes out first once the port is free.
  assign stage_ready = ~skid_valid;
  assign port_free = ~port_valid | fused_tready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (port_free) begin
        port_valid <= skid_valid | output_valid;
        skid_valid <= 1'b0;
      end else if (output_valid && !skid_valid) begin
        skid_valid <= 1'b1;
      end
    end
  end

  // The skid copies the output register whenever it is empty, so its gate needs no fused_tready.
  logic         skid_clk;
  logic [127:0] skid_inverted;
  logic [15:0]  skid_tuser;
  logic         skid_tlast;

  clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (output_valid & ~skid_valid),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_inverted <= tdata_inverted;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_tuser <= '0;
      skid_tlast <= 1'b0;
    end else if (output_valid && !skid_valid) begin
      skid_tuser <= output_tuser;
      skid_tlast <= output_tlast;
    end
  end

  // The port register takes a plain enable, not a clock gate. A gate is clocked ahead of its
  // registers by its own tree, and its enable from fused_tready missed setup by 208 ps there.
  logic [127:0] port_inverted;

  always_ff @(posedge clk) begin
    if (port_free && (skid_valid || output_valid)) begin
      port_inverted <= skid_valid ? skid_inverted : tdata_inverted;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fused_tuser <= '0;
      fused_tlast <= 1'b0;
    end else if (port_free && (skid_valid || output_valid)) begin
      fused_tuser <= skid_valid ? skid_tuser : output_tuser;
      fused_tlast <= skid_valid ? skid_tlast : output_tlast;
    end
  end

  assign fused_tvalid = port_valid & port_rst_n;
  assign fused_tdata = ~port_inverted;

endmodule
