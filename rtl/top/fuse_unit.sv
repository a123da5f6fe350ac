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
  logic        finish;
  logic        pair_end;
  logic        strip_done;
  logic [9:0]  pair;

  assign stopped = abort_pending & (parity == abort_parity);
  assign begin_pixel = ~busy & (&result_ready) & lateral_ready & egress_room & ~stopped;
  assign finish = busy & (step == 4'd15);
  assign pair = row[10:1];
  assign pair_end = (&column) & row[0];
  assign strip_done = pair_end & (pair == set_row_pairs[parity]);
  assign idle = ~busy;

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

  // Words 2g and 2g+1 of the lateral pixel are read in steps 4g and 4g+1, so
  // beat g leaves for requantization in step 4g+3. The requantizer shares its
  // multipliers over four cycles and takes a beat at most every fourth cycle.
  // The pixel finishes with its last beat, so the egress room seen by the
  // next pixel already counts that beat.
  logic       capture_low;
  logic       capture_high;
  logic [1:0] capture_group;

  // the read controls have their own registers, taken from the next step, to
  // keep the macro pins off the step counter that also steers the wide select
  logic [3:0] step_next;
  logic       busy_next;

  assign step_next = begin_pixel ? 4'd0 : step + 4'd1;
  assign busy_next = begin_pixel | (busy & ~finish);

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      lateral_read <= 1'b0;
      lateral_word <= '0;
    end else begin
      lateral_read <= busy_next & ~step_next[1];
      lateral_word <= {step_next[3:2], step_next[0]};
    end
  end
  assign capture_low = busy & (step[1:0] == 2'd1);
  assign capture_high = busy & (step[1:0] == 2'd2);
  assign capture_group = step[3:2];

  logic [127:0]     lateral_low;
  logic [127:0]     lateral_high;
  logic [255:0]     aligned;
  logic             requant_valid;
  logic [15:0]      scale;
  logic [4:0]       shift;
  logic [7:0]       zero_point;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      requant_valid <= 1'b0;
    end else begin
      requant_valid <= capture_high;
    end
  end

  logic low_clk;
  logic high_clk;

  clock_gate u_low_gate (
    .clk         (clk),
    .enable      (capture_low),
    .test_enable (scan_en),
    .gated_clk   (low_clk)
  );

  clock_gate u_high_gate (
    .clk         (clk),
    .enable      (capture_high),
    .test_enable (scan_en),
    .gated_clk   (high_clk)
  );

  always_ff @(posedge low_clk) begin
    lateral_low <= lateral_data;
  end

  always_ff @(posedge high_clk) begin
    lateral_high <= lateral_data;
    aligned <= result_head[capture_group];
    scale <= set_scale[parity];
    shift <= set_shift[parity];
    zero_point <= set_zero_point[parity];
    beat_number <= set_number[parity];
    beat_frame_start <= (capture_group == 2'd0) & (strip == 6'd0) & (row == 11'd0) & (column == 5'd0);
    beat_strip_start <= (capture_group == 2'd0) & (row == 11'd0) & (column == 5'd0);
    beat_last <= (capture_group == 2'd3) & (&column);
    beat_pixel_end <= capture_group == 2'd3;
  end

  assign beat_valid = requant_valid;

  fuse_requant u_requant (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .in_valid   (requant_valid),
    .in_aligned (aligned),
    .in_lateral ({lateral_high, lateral_low}),
    .scale      (scale),
    .shift      (shift),
    .zero_point (zero_point),
    .out_valid  (fused_valid),
    .out_data   (fused_data)
  );

  // pixel done: buffers released, window rows freed
  assign result_pop = finish;
  assign lateral_release = finish;
  assign free_row = finish & pair_end & (pair >= 10'd7);
  assign free_row_number = pair - 10'd7;
  assign free_strip = finish & strip_done;
  assign free_strip_number = strip;
  assign frame_done = finish & strip_done & (strip == set_strips[parity]);

endmodule
