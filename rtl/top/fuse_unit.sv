module fuse_unit (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             flush,
  input  logic             next_parity,
  input  logic             abort_pending,
  input  logic             abort_parity,
  input  logic [1:0][5:0]  set_strips,
  input  logic [1:0][9:0]  set_row_pairs,
  input  logic [1:0][15:0] set_scale,
  input  logic [1:0][4:0]  set_shift,
  input  logic [1:0][7:0]  set_zero_point,
  input  logic [1:0][7:0]  set_number,

  input  logic [3:0]       result_ready,
  input  logic [3:0][255:0] result_head,
  output logic             result_pop,

  input  logic             lateral_ready,
  output logic             lateral_read,
  output logic [2:0]       lateral_word,
  input  logic [127:0]     lateral_data,
  output logic             lateral_release,

  input  logic             egress_room,
  output logic             beat_valid,
  output logic             beat_frame_start,
  output logic             beat_strip_start,
  output logic             beat_last,
  output logic             beat_pixel_end,
  output logic [7:0]       beat_number,
  output logic             fused_valid,
  output logic [127:0]     fused_data,

  output logic             free_row,
  output logic [9:0]       free_row_number,
  output logic             free_strip,
  output logic [5:0]       free_strip_number,
  output logic             frame_done,
  output logic             idle,
  output logic             pop_pending,
  output logic             parity
);

  // pixel position
  logic [4:0]  column;
  logic [10:0] row;
  logic [5:0]  strip;
  logic        busy;
  logic [3:0]  step;

  logic        stopped;
  logic        begin_pixel;
  logic        discard;
  logic        finish;
  logic        pair_end;
  logic        strip_done;
  logic [9:0]  pair;

  assign stopped = abort_pending & (parity == abort_parity);
  assign begin_pixel = ~busy & (&result_ready) & lateral_ready & egress_room & ~stopped;

  // Results of an aborted frame are dropped as they come, which returns the
  // credit that the last tap of a pixel still in issue may be waiting for.
  // Dropping waits for idle, because a pixel that has finished still loads its
  // last two parts from the buffer heads in the next two cycles.
  assign discard = idle & (&result_ready) & stopped;
  assign finish = busy & (step == 4'd15);
  assign pair = row[10:1];
  assign pair_end = (&column) & row[0];
  assign strip_done = pair_end & (pair == set_row_pairs[parity]);

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      busy <= 1'b0;
      step <= '0;
      column <= '0;
      row <= '0;
      strip <= '0;
      parity <= rst_n ? next_parity : 1'b0;
    end else if (begin_pixel) begin
      busy <= 1'b1;
      step <= '0;
    end else if (busy) begin
      step <= step + 4'd1;
      if (finish) begin
        busy <= 1'b0;
        column <= column + 5'd1;
        if (&column) begin
          if (row == {set_row_pairs[parity], 1'b1}) begin
            row <= '0;
            if (strip == set_strips[parity]) begin
              strip <= '0;
              parity <= ~parity;
            end else begin
              strip <= strip + 6'd1;
            end
          end else begin
            row <= row + 11'd1;
          end
        end
      end
    end
  end

  // Part k of beat g (channels 16g+4k to 16g+4k+3) is loaded into the lane
  // registers in step 4g+k+2 and requantized in the next cycle, so beat g
  // enters the requantizer in step 4g+3. Lateral word 2g+k/2 is read in step
  // 4g+k+1 for even k, and its upper half is kept for the odd part. The
  // requantizer shares its multipliers over the four parts of a beat. The last
  // parts are loaded after the pixel has finished, so its results are released
  // only with the last part, and the next pixel meanwhile counts one result
  // fewer in each buffer.
  logic [3:0] step_next;
  logic       busy_next;
  logic [1:0] lane_busy;
  logic [3:0] lane_step;
  logic [3:0] part;
  logic       load;
  logic       beat_load;

  assign step_next = begin_pixel ? 4'd0 : step + 4'd1;
  assign busy_next = begin_pixel | (busy & ~finish);

  // the read controls have their own registers, taken from the next step, to
  // keep the macro pins off the step counter
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      lateral_read <= 1'b0;
      lateral_word <= '0;
      lane_busy <= '0;
    end else begin
      lateral_read <= busy_next & step_next[0];
      lateral_word <= step_next[3:1];
      lane_busy <= {lane_busy[0], busy};
    end
  end

  always_ff @(posedge clk) begin
    lane_step <= step;
    part <= lane_step;
  end

  assign load = lane_busy[1];
  assign beat_load = load & (part[1:0] == 2'd0);
  assign pop_pending = (lane_busy[0] & (&lane_step)) | (load & (&part));
  assign idle = ~busy & ~(|lane_busy);

  logic [63:0] lane_aligned;
  logic [63:0] lane_lateral;
  logic [63:0] lateral_upper;
  logic        requant_valid;
  logic [15:0] scale;
  logic [4:0]  shift;
  logic [7:0]  zero_point;
  logic [1:0]   beat_group;
  logic [255:0] head;

  assign beat_group = part[3:2];
  assign head = result_head[beat_group];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      requant_valid <= 1'b0;
    end else begin
      requant_valid <= beat_load;
    end
  end

  logic lane_clk;
  logic upper_clk;
  logic beat_clk;

  clock_gate u_lane_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  clock_gate u_upper_gate (
    .clk         (clk),
    .enable      (load & ~part[0]),
    .test_enable (scan_en),
    .gated_clk   (upper_clk)
  );

  clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (beat_load),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge lane_clk) begin
    lane_aligned <= head[64*part[1:0] +: 64];
    lane_lateral <= part[0] ? lateral_upper : lateral_data[63:0];
  end

  always_ff @(posedge upper_clk) begin
    lateral_upper <= lateral_data[127:64];
  end

  always_ff @(posedge beat_clk) begin
    scale <= set_scale[parity];
    shift <= set_shift[parity];
    zero_point <= set_zero_point[parity];
    beat_number <= set_number[parity];
    beat_frame_start <= (beat_group == 2'd0) & (strip == 6'd0) & (row == 11'd0) & (column == 5'd0);
    beat_strip_start <= (beat_group == 2'd0) & (row == 11'd0) & (column == 5'd0);
    beat_last <= (beat_group == 2'd3) & (&column);
    beat_pixel_end <= beat_group == 2'd3;
  end

  assign beat_valid = requant_valid;

  fuse_requant u_requant (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .in_valid   (requant_valid),
    .in_aligned (lane_aligned),
    .in_lateral (lane_lateral),
    .scale      (scale),
    .shift      (shift),
    .zero_point (zero_point),
    .out_valid  (fused_valid),
    .out_data   (fused_data)
  );

  // pixel done: buffers released, window rows freed
  assign result_pop = (load & (&part)) | discard;
  assign lateral_release = finish;
  assign free_row = finish & pair_end & (pair >= 10'd7);
  assign free_row_number = pair - 10'd7;
  assign free_strip = finish & strip_done;
  assign free_strip_number = strip;
  assign frame_done = finish & strip_done & (strip == set_strips[parity]);

endmodule
