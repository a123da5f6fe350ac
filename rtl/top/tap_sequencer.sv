module tap_sequencer #(
  parameter int RESULT_DEPTH = 4,
  parameter int COUNT_BITS = $clog2(RESULT_DEPTH + 1)
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  flush,
  input  logic                  next_parity,
  input  logic                  abort_pending,
  input  logic                  abort_parity,
  input  logic [1:0][5:0]       set_strips,
  input  logic [1:0][9:0]       set_row_pairs,

  input  logic                  convert_valid,
  output logic                  convert_ready,
  input  logic [8:0][16:0]      convert_weight,
  input  logic [3:0]            convert_status,
  output logic [3:0]            taken,

  input  logic                  offset_valid,
  output logic                  offset_release,
  input  logic [255:0]          offset_low,
  input  logic [31:0]           offset_last,

  input  logic [5:0]            check_strip,
  input  logic                  check_parity,
  input  logic [10:0]           check_rows,
  input  logic                  check_all,

  input  logic                  result_pop,
  input  logic [COUNT_BITS-1:0] result_count,
  output logic                  drained,
  output logic [3:0]            status_events,

  output logic                  tap_valid,
  input  logic                  tap_ready,
  output logic [10:0]           tap_y,
  output logic [10:0]           tap_x,
  output logic [15:0]           tap_dy,
  output logic [15:0]           tap_dx,
  output logic [16:0]           tap_weight,
  output logic [3:0]            tap_index,
  output logic [9:0]            tap_last_row,
  output logic [9:0]            tap_last_column
);

  // pixel position in strip-major order, of the pixel whose taps leave next
  logic [4:0]  column;
  logic [10:0] row;
  logic [5:0]  strip;
  logic        parity;
  logic [3:0]  next_tap;
  logic [COUNT_BITS-1:0] credit;
  logic        pair_ok;

  // A tap is picked into the raw register, then converted into the port
  // register. A pixel starts only when the raw register holds no tap of the
  // previous one, so the position counters have already moved on to it. Its
  // last tap is picked only with room for its result, which is first needed
  // once that tap has entered the partition.
  logic        raw_valid;
  logic [15:0] raw_dy;
  logic [15:0] raw_dx;
  logic [16:0] raw_weight;
  logic [3:0]  raw_index;

  logic load;
  logic issue;
  logic stopped;
  logic start;
  logic pick;
  logic pixel_done;
  logic pair_end;
  logic row_end;
  logic strip_end;

  assign load = ~tap_valid | tap_ready;
  assign issue = load & raw_valid;
  assign stopped = abort_pending & (parity == abort_parity);
  assign start = (next_tap == 4'd0) & ~raw_valid & convert_valid & offset_valid & pair_ok & ~stopped;
  assign pick = (~raw_valid | issue) & (start | (next_tap != 4'd0)) & ((next_tap != 4'd8) | (credit != '0));
  assign pixel_done = issue & (raw_index == 4'd8);
  assign pair_end = pixel_done & (&column) & row[0];
  assign row_end = row == {set_row_pairs[parity], 1'b1};
  assign strip_end = strip == set_strips[parity];
  assign convert_ready = start;
  assign offset_release = pick & (next_tap == 4'd8);

  // tap pick; dy and dx of taps 0 to 7 are in the low word, halfwords 2i and 2i+1
  logic [31:0] select_offsets;
  logic [16:0] select_weight;
  logic        raw_clk;

  always_comb begin
    select_offsets = offset_last;
    select_weight = convert_weight[8];
    for (int i = 0; i < 8; i++) begin
      if (next_tap == 4'(i)) begin
        select_offsets = offset_low[32*i +: 32];
        select_weight = convert_weight[i];
      end
    end
  end

  clock_gate u_raw_gate (
    .clk         (clk),
    .enable      (pick),
    .test_enable (scan_en),
    .gated_clk   (raw_clk)
  );

  always_ff @(posedge raw_clk) begin
    raw_dy <= select_offsets[15:0];
    raw_dx <= select_offsets[31:16];
    raw_weight <= select_weight;
    raw_index <= next_tap;
  end

  // offset conversion
  logic [15:0] dy_fixed;
  logic [15:0] dx_fixed;
  logic [3:0]  dy_flags;
  logic [3:0]  dx_flags;

  bf16_to_fixed #(
    .FRACTION_BITS (6)
  ) u_dy (
    .value      (raw_dy),
    .fixed      (dy_fixed),
    .nan        (dy_flags[0]),
    .infinity   (dy_flags[1]),
    .subnormal  (dy_flags[2]),
    .saturation (dy_flags[3])
  );

  bf16_to_fixed #(
    .FRACTION_BITS (6)
  ) u_dx (
    .value      (raw_dx),
    .fixed      (dx_fixed),
    .nan        (dx_flags[0]),
    .infinity   (dx_flags[1]),
    .subnormal  (dx_flags[2]),
    .saturation (dx_flags[3])
  );

  // the logit flags of a pixel count when it starts, the offset flags as its taps leave
  assign status_events = (start ? convert_status : 4'd0) | (issue ? (dy_flags | dx_flags) : 4'd0);

  // tap port registers
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      tap_valid <= 1'b0;
      raw_valid <= 1'b0;
      taken <= 4'd9;
    end else begin
      if (load) begin
        tap_valid <= raw_valid;
      end
      if (pick) begin
        raw_valid <= 1'b1;
        taken <= next_tap + 4'd1;
      end else if (issue) begin
        raw_valid <= 1'b0;
      end
    end
  end

  logic port_clk;

  clock_gate u_port_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  // the port registers hold the complement, so the pins need no inverter
  logic [10:0] tap_y_inverted;
  logic [10:0] tap_x_inverted;
  logic [15:0] tap_dy_inverted;
  logic [15:0] tap_dx_inverted;
  logic [16:0] tap_weight_inverted;
  logic [3:0]  tap_index_inverted;
  logic [9:0]  tap_last_row_inverted;
  logic [9:0]  tap_last_column_inverted;

  always_ff @(posedge port_clk) begin
    tap_y_inverted <= ~row;
    tap_x_inverted <= ~{strip, column};
    tap_dy_inverted <= ~dy_fixed;
    tap_dx_inverted <= ~dx_fixed;
    tap_weight_inverted <= ~raw_weight;
    tap_index_inverted <= ~raw_index;
    tap_last_row_inverted <= ~set_row_pairs[parity];
    tap_last_column_inverted <= ~{set_strips[parity], 4'hf};
  end

  assign tap_y = ~tap_y_inverted;
  assign tap_x = ~tap_x_inverted;
  assign tap_dy = ~tap_dy_inverted;
  assign tap_dx = ~tap_dx_inverted;
  assign tap_weight = ~tap_weight_inverted;
  assign tap_index = ~tap_index_inverted;
  assign tap_last_row = ~tap_last_row_inverted;
  assign tap_last_column = ~tap_last_column_inverted;

  // window readiness for the pair, invalid in the cycle the pair changes
  logic [10:0] rows_needed;
  logic        ready_now;

  assign rows_needed = {1'b0, row[10:1]} + 11'd8;
  assign ready_now = (check_strip == strip) & (check_parity == parity) &
                     (check_all | (check_rows >= rows_needed));

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      pair_ok <= 1'b0;
    end else begin
      pair_ok <= ready_now & ~pair_end;
    end
  end

  // counters
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      next_tap <= '0;
      credit <= COUNT_BITS'(RESULT_DEPTH);
      column <= '0;
      row <= '0;
      strip <= '0;
      parity <= rst_n ? next_parity : 1'b0;
    end else begin
      if (pick) begin
        next_tap <= (next_tap == 4'd8) ? 4'd0 : next_tap + 4'd1;
      end
      credit <= credit - COUNT_BITS'(offset_release) + COUNT_BITS'(result_pop);
      if (pixel_done) begin
        column <= column + 5'd1;
        if (&column) begin
          if (row_end) begin
            row <= '0;
            if (strip_end) begin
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

  // every issued pixel is back in the result buffer and no tap is left here
  logic [COUNT_BITS-1:0] used;

  assign used = COUNT_BITS'(RESULT_DEPTH) - credit;
  assign drained = (used == result_count) & (next_tap == 4'd0) & ~raw_valid & ~tap_valid;

endmodule
