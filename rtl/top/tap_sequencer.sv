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
  input  logic [8:0][15:0]      convert_dy,
  input  logic [8:0][15:0]      convert_dx,
  input  logic [8:0][16:0]      convert_weight,

  input  logic [5:0]            check_strip,
  input  logic                  check_parity,
  input  logic [10:0]           check_rows,
  input  logic                  check_all,

  input  logic                  result_pop,
  input  logic [COUNT_BITS-1:0] result_count,
  output logic                  drained,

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

  // pixel position in strip-major order
  logic [4:0]  column;
  logic [10:0] row;
  logic [5:0]  strip;
  logic        parity;
  logic [3:0]  next_tap;
  logic [COUNT_BITS-1:0] credit;
  logic        pair_ok;

  logic load;
  logic stopped;
  logic start;
  logic issue;
  logic pixel_done;
  logic pair_end;
  logic row_end;
  logic strip_end;

  assign load = ~tap_valid | tap_ready;
  assign stopped = abort_pending & (parity == abort_parity);
  assign start = (next_tap == 4'd0) & convert_valid & (credit != '0) & pair_ok & ~stopped;
  assign issue = load & (start | (next_tap != 4'd0));
  assign pixel_done = load & (next_tap == 4'd8);
  assign pair_end = pixel_done & (&column) & row[0];
  assign row_end = row == {set_row_pairs[parity], 1'b1};
  assign strip_end = strip == set_strips[parity];
  assign convert_ready = start & issue;

  // pixel copy
  // The converted pixel is copied when its first tap leaves, so that the
  // converter can fill its output again while the other eight taps go out.
  logic              copy_clk;
  logic [8:1][15:0]  held_dy;
  logic [8:1][15:0]  held_dx;
  logic [8:1][16:0]  held_weight;

  clock_gate u_copy_gate (
    .clk         (clk),
    .enable      (convert_ready),
    .test_enable (scan_en),
    .gated_clk   (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    held_dy <= convert_dy[8:1];
    held_dx <= convert_dx[8:1];
    held_weight <= convert_weight[8:1];
  end

  // tap select
  logic [15:0] select_dy;
  logic [15:0] select_dx;
  logic [16:0] select_weight;

  always_comb begin
    select_dy = convert_dy[0];
    select_dx = convert_dx[0];
    select_weight = convert_weight[0];
    for (int i = 1; i < 9; i++) begin
      if (next_tap == 4'(i)) begin
        select_dy = held_dy[i];
        select_dx = held_dx[i];
        select_weight = held_weight[i];
      end
    end
  end

  // tap port registers
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      tap_valid <= 1'b0;
    end else if (load) begin
      tap_valid <= start | (next_tap != 4'd0);
    end
  end

  logic port_clk;

  clock_gate u_port_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk) begin
    tap_y <= row;
    tap_x <= {strip, column};
    tap_dy <= select_dy;
    tap_dx <= select_dx;
    tap_weight <= select_weight;
    tap_index <= next_tap;
    tap_last_row <= set_row_pairs[parity];
    tap_last_column <= {set_strips[parity], 4'hf};
  end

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
      if (issue) begin
        next_tap <= (next_tap == 4'd8) ? 4'd0 : next_tap + 4'd1;
      end
      credit <= credit - COUNT_BITS'(issue & start) + COUNT_BITS'(result_pop);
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

  // every issued pixel is back in the result buffer and no tap is left on the port
  logic [COUNT_BITS-1:0] used;

  assign used = COUNT_BITS'(RESULT_DEPTH) - credit;
  assign drained = (used == result_count) & (next_tap == 4'd0) & ~tap_valid;

endmodule
