module group_address_generator (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             advance,
  input  logic             fetch_valid,
  output logic             fetch,
  input  logic [10:0]      fetch_y,
  input  logic [10:0]      fetch_x,
  input  logic [15:0]      fetch_dy,
  input  logic [15:0]      fetch_dx,
  input  logic [16:0]      fetch_weight,
  input  logic [3:0]       fetch_index,
  input  logic [9:0]       fetch_last_row,
  input  logic [9:0]       fetch_last_column,
  output logic             tap_valid,
  output logic [3:0][12:0] tap_corner_weight,
  output logic [3:0]       tap_corner_valid,
  output logic [1:0][2:0]  tap_row_address,
  output logic [4:0]       tap_column_first,
  output logic [4:0]       tap_column_second,
  output logic             tap_row_parity,
  output logic             tap_first,
  output logic             tap_last,
  output logic [1:0]       tap_status
);

  assign fetch = advance & fetch_valid;

  // the lanes take corner weights of at most 4096, which holds for tap weights up to 1.0
  weight_in_range: assert property (@(posedge clk) disable iff (!rst_n) !fetch || fetch_weight <= 17'd65536);
  index_in_range: assert property (@(posedge clk) disable iff (!rst_n) !fetch || fetch_index <= 4'd8);

  // fetched tap
  logic        fetched_valid;
  logic        fetched_clk;
  logic [10:0] fetched_y;
  logic [10:0] fetched_x;
  logic [15:0] fetched_dy;
  logic [15:0] fetched_dx;
  logic [16:0] fetched_weight;
  logic [3:0]  fetched_index;
  logic [9:0]  fetched_last_row;
  logic [9:0]  fetched_last_column;

  clock_gate u_fetched_gate (
    .clk         (clk),
    .enable      (fetch),
    .test_enable (scan_en),
    .gated_clk   (fetched_clk)
  );

  always_ff @(posedge fetched_clk) begin
    fetched_y <= fetch_y;
    fetched_x <= fetch_x;
    fetched_dy <= fetch_dy;
    fetched_dx <= fetch_dx;
    fetched_weight <= fetch_weight;
    fetched_index <= fetch_index;
    fetched_last_row <= fetch_last_row;
    fetched_last_column <= fetch_last_column;
  end

  // kernel position
  logic [1:0]  row_step;
  logic [1:0]  column_step;

  always_comb begin
    case (fetched_index)
      4'd0: {row_step, column_step} = {2'd0, 2'd0};
      4'd1: {row_step, column_step} = {2'd0, 2'd1};
      4'd2: {row_step, column_step} = {2'd0, 2'd2};
      4'd3: {row_step, column_step} = {2'd1, 2'd0};
      4'd4: {row_step, column_step} = {2'd1, 2'd1};
      4'd5: {row_step, column_step} = {2'd1, 2'd2};
      4'd6: {row_step, column_step} = {2'd2, 2'd0};
      4'd7: {row_step, column_step} = {2'd2, 2'd1};
      default: {row_step, column_step} = {2'd2, 2'd2};
    endcase
  end

  logic        kernel_valid;
  logic        kernel_clk;
  logic [11:0] kernel_row;
  logic [11:0] kernel_column;
  logic [15:0] kernel_dy;
  logic [15:0] kernel_dx;
  logic [16:0] kernel_weight;
  logic        kernel_first;
  logic        kernel_last;
  logic [9:0]  kernel_pair;
  logic [5:0]  kernel_strip;
  logic [9:0]  kernel_last_row;
  logic [9:0]  kernel_last_column;

  clock_gate u_kernel_gate (
    .clk         (clk),
    .enable      (advance & fetched_valid),
    .test_enable (scan_en),
    .gated_clk   (kernel_clk)
  );

  // kernel_row is y + ky - 1, so that 64 * kernel_row + 32 is 64 * (y + ky) - 32
  always_ff @(posedge kernel_clk) begin
    kernel_row <= {1'b0, fetched_y} + {10'd0, row_step} - 12'd2;
    kernel_column <= {1'b0, fetched_x} + {10'd0, column_step} - 12'd2;
    kernel_dy <= fetched_dy;
    kernel_dx <= fetched_dx;
    kernel_weight <= fetched_weight;
    kernel_first <= fetched_index == 4'd0;
    kernel_last <= fetched_index == 4'd8;
    kernel_pair <= fetched_y[10:1];
    kernel_strip <= fetched_x[10:5];
    kernel_last_row <= fetched_last_row;
    kernel_last_column <= fetched_last_column;
  end

  // sample position, 7 fraction bits
  logic [18:0] row_position;
  logic [18:0] column_position;

  assign row_position = {kernel_row[11], kernel_row, 6'd32} + {{3{kernel_dy[15]}}, kernel_dy};
  assign column_position = {kernel_column[11], kernel_column, 6'd32} + {{3{kernel_dx[15]}}, kernel_dx};

  logic        sample_valid;
  logic        sample_clk;
  logic [11:0] sample_row;
  logic [11:0] sample_column;
  logic [6:0]  sample_row_fraction;
  logic [6:0]  sample_column_fraction;
  logic [16:0] sample_weight;
  logic        sample_first;
  logic        sample_last;
  logic [9:0]  sample_pair;
  logic [5:0]  sample_strip;
  logic [9:0]  sample_last_row;
  logic [9:0]  sample_last_column;

  clock_gate u_sample_gate (
    .clk         (clk),
    .enable      (advance & kernel_valid),
    .test_enable (scan_en),
    .gated_clk   (sample_clk)
  );

  always_ff @(posedge sample_clk) begin
    sample_row <= row_position[18:7];
    sample_column <= column_position[18:7];
    sample_row_fraction <= row_position[6:0];
    sample_column_fraction <= column_position[6:0];
    sample_weight <= kernel_weight;
    sample_first <= kernel_first;
    sample_last <= kernel_last;
    sample_pair <= kernel_pair;
    sample_strip <= kernel_strip;
    sample_last_row <= kernel_last_row;
    sample_last_column <= kernel_last_column;
  end

  // window offsets and frame bounds
  logic signed [12:0] row_signed;
  logic signed [12:0] column_signed;
  logic signed [12:0] last_row_signed;
  logic signed [12:0] last_column_signed;

  assign row_signed = {sample_row[11], sample_row};
  assign column_signed = {sample_column[11], sample_column};
  assign last_row_signed = {3'd0, sample_last_row};
  assign last_column_signed = {3'd0, sample_last_column};

  logic        bounds_valid;
  logic        bounds_clk;
  logic [12:0] bounds_row_offset;
  logic [12:0] bounds_window_column;
  logic [1:0]  bounds_row_in_frame;
  logic [1:0]  bounds_column_in_frame;
  logic [6:0]  bounds_row_fraction;
  logic [6:0]  bounds_column_fraction;
  logic [3:0]  bounds_row;
  logic [16:0] bounds_weight;
  logic        bounds_first;
  logic        bounds_last;

  clock_gate u_bounds_gate (
    .clk         (clk),
    .enable      (advance & sample_valid),
    .test_enable (scan_en),
    .gated_clk   (bounds_clk)
  );

  always_ff @(posedge bounds_clk) begin
    bounds_row_offset <= {sample_row[11], sample_row} - {3'd0, sample_pair};
    bounds_window_column <= {sample_column[11], sample_column} - {3'd0, sample_strip, 4'd0} + 13'd8;
    bounds_row_in_frame[0] <= row_signed >= 13'sd0 && row_signed <= last_row_signed;
    bounds_row_in_frame[1] <= row_signed >= -13'sd1 && row_signed < last_row_signed;
    bounds_column_in_frame[0] <= column_signed >= 13'sd0 && column_signed <= last_column_signed;
    bounds_column_in_frame[1] <= column_signed >= -13'sd1 && column_signed < last_column_signed;
    bounds_row_fraction <= sample_row_fraction;
    bounds_column_fraction <= sample_column_fraction;
    bounds_row <= sample_row[3:0];
    bounds_weight <= sample_weight;
    bounds_first <= sample_first;
    bounds_last <= sample_last;
  end

  // window bounds and corner validity
  logic signed [12:0] row_offset_signed;
  logic signed [12:0] window_column_signed;
  logic [1:0]         row_in_window;
  logic [1:0]         column_in_window;
  logic [3:0]         corner_in_frame;
  logic [3:0]         corner_in_window;

  assign row_offset_signed = bounds_row_offset;
  assign window_column_signed = bounds_window_column;
  assign row_in_window[0] = row_offset_signed >= -13'sd7 && row_offset_signed <= 13'sd7;
  assign row_in_window[1] = row_offset_signed >= -13'sd8 && row_offset_signed <= 13'sd6;
  assign column_in_window[0] = window_column_signed >= 13'sd0 && window_column_signed <= 13'sd31;
  assign column_in_window[1] = window_column_signed >= -13'sd1 && window_column_signed <= 13'sd30;

  // corner 2 * i + j is row r0 + i, column c0 + j
  for (genvar i = 0; i < 2; i++) begin : gen_corner_row
    for (genvar j = 0; j < 2; j++) begin : gen_corner_column
      assign corner_in_frame[2 * i + j] = bounds_row_in_frame[i] & bounds_column_in_frame[j];
      assign corner_in_window[2 * i + j] = row_in_window[i] & column_in_window[j];
    end
  end

  // corner weights: the bilinear weights (128 - fy, fy) x (128 - fx, fx) times
  // the tap weight w take three products, w fy, then w (128 - fy) fx and w fy fx,
  // because w (128 - fy) = 128 w - w fy and w a (128 - fx) = 128 w a - w a fx

  // w fy, carry-save
  logic [6:0][23:0] row_rows;
  logic [1:0][23:0] row_reduced;

  for (genvar j = 0; j < 7; j++) begin : gen_row_rows
    assign row_rows[j] = ({24{bounds_row_fraction[j]}} & {7'd0, bounds_weight}) << j;
  end

  group_carry_save_tree #(
    .ROWS    (7),
    .OUTPUTS (2),
    .WIDTH   (24)
  ) u_row_tree (
    .rows    (row_rows),
    .reduced (row_reduced)
  );

  logic             row_product_valid;
  logic             row_product_clk;
  logic [1:0][23:0] row_product;
  logic [16:0]      row_product_weight;
  logic [6:0]       row_product_column_fraction;
  logic [3:0]       row_product_corner_valid;
  logic [1:0]       row_product_status;
  logic [1:0][2:0]  row_product_row_address;
  logic [4:0]       row_product_column_first;
  logic [4:0]       row_product_column_second;
  logic             row_product_row_parity;
  logic             row_product_first;
  logic             row_product_last;

  clock_gate u_row_product_gate (
    .clk         (clk),
    .enable      (advance & bounds_valid),
    .test_enable (scan_en),
    .gated_clk   (row_product_clk)
  );

  always_ff @(posedge row_product_clk) begin
    row_product <= row_reduced;
    row_product_weight <= bounds_weight;
    row_product_column_fraction <= bounds_column_fraction;
    row_product_corner_valid <= corner_in_frame & corner_in_window;
    row_product_status[0] <= ~&corner_in_frame;
    row_product_status[1] <= |(corner_in_frame & ~corner_in_window);
    row_product_row_address[0] <= bounds_row[3:1] + {2'd0, bounds_row[0]};
    row_product_row_address[1] <= bounds_row[3:1];
    row_product_column_first <= bounds_window_column[4:0];
    row_product_column_second <= bounds_window_column[4:0] + 5'd1;
    row_product_row_parity <= bounds_row[0];
    row_product_first <= bounds_first;
    row_product_last <= bounds_last;
  end

  // row weights w (128 - fy) and w fy, the first as 128 w + ~s + ~c + 2,
  // which never exceeds 2^23 and so needs no more than 24 bits
  logic [3:0][23:0] upper_rows;
  logic [1:0][23:0] upper_reduced;
  logic [23:0]      upper_sum;
  logic [23:0]      lower_sum;

  assign upper_rows[0] = {row_product_weight, 7'd0};
  assign upper_rows[1] = ~row_product[0];
  assign upper_rows[2] = ~row_product[1];
  assign upper_rows[3] = 24'd2;

  group_carry_save_tree #(
    .ROWS    (4),
    .OUTPUTS (2),
    .WIDTH   (24)
  ) u_upper_tree (
    .rows    (upper_rows),
    .reduced (upper_reduced)
  );

  group_prefix_adder #(
    .WIDTH (24)
  ) u_upper_adder (
    .a   (upper_reduced[0]),
    .b   (upper_reduced[1]),
    .sum (upper_sum)
  );

  group_prefix_adder #(
    .WIDTH (24)
  ) u_lower_adder (
    .a   (row_product[0]),
    .b   (row_product[1]),
    .sum (lower_sum)
  );

  logic             row_weight_valid;
  logic             row_weight_clk;
  logic [1:0][23:0] row_weight;
  logic [6:0]       row_weight_column_fraction;
  logic [3:0]       row_weight_corner_valid;
  logic [1:0]       row_weight_status;
  logic [1:0][2:0]  row_weight_row_address;
  logic [4:0]       row_weight_column_first;
  logic [4:0]       row_weight_column_second;
  logic             row_weight_row_parity;
  logic             row_weight_first;
  logic             row_weight_last;

  clock_gate u_row_weight_gate (
    .clk         (clk),
    .enable      (advance & row_product_valid),
    .test_enable (scan_en),
    .gated_clk   (row_weight_clk)
  );

  always_ff @(posedge row_weight_clk) begin
    row_weight[0] <= upper_sum;
    row_weight[1] <= lower_sum;
    row_weight_column_fraction <= row_product_column_fraction;
    row_weight_corner_valid <= row_product_corner_valid;
    row_weight_status <= row_product_status;
    row_weight_row_address <= row_product_row_address;
    row_weight_column_first <= row_product_column_first;
    row_weight_column_second <= row_product_column_second;
    row_weight_row_parity <= row_product_row_parity;
    row_weight_first <= row_product_first;
    row_weight_last <= row_product_last;
  end

  // row weight times fx, carry-save
  logic [1:0][1:0][30:0] column_reduced;

  for (genvar i = 0; i < 2; i++) begin : gen_column_product
    logic [6:0][30:0] rows;

    for (genvar j = 0; j < 7; j++) begin : gen_rows
      assign rows[j] = ({31{row_weight_column_fraction[j]}} & {7'd0, row_weight[i]}) << j;
    end

    group_carry_save_tree #(
      .ROWS    (7),
      .OUTPUTS (2),
      .WIDTH   (31)
    ) u_tree (
      .rows    (rows),
      .reduced (column_reduced[i])
    );
  end

  logic                  corner_product_valid;
  logic                  corner_product_clk;
  logic [1:0][1:0][30:0] corner_product;
  logic [1:0][23:0]      corner_product_row_weight;
  logic [3:0]            corner_product_corner_valid;
  logic [1:0]            corner_product_status;
  logic [1:0][2:0]       corner_product_row_address;
  logic [4:0]            corner_product_column_first;
  logic [4:0]            corner_product_column_second;
  logic                  corner_product_row_parity;
  logic                  corner_product_first;
  logic                  corner_product_last;

  clock_gate u_corner_product_gate (
    .clk         (clk),
    .enable      (advance & row_weight_valid),
    .test_enable (scan_en),
    .gated_clk   (corner_product_clk)
  );

  always_ff @(posedge corner_product_clk) begin
    corner_product <= column_reduced;
    corner_product_row_weight <= row_weight;
    corner_product_corner_valid <= row_weight_corner_valid;
    corner_product_status <= row_weight_status;
    corner_product_row_address <= row_weight_row_address;
    corner_product_column_first <= row_weight_column_first;
    corner_product_column_second <= row_weight_column_second;
    corner_product_row_parity <= row_weight_row_parity;
    corner_product_first <= row_weight_first;
    corner_product_last <= row_weight_last;
  end

  // stage valid bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetched_valid <= 1'b0;
      kernel_valid <= 1'b0;
      sample_valid <= 1'b0;
      bounds_valid <= 1'b0;
      row_product_valid <= 1'b0;
      row_weight_valid <= 1'b0;
      corner_product_valid <= 1'b0;
    end else if (advance) begin
      fetched_valid <= fetch_valid;
      kernel_valid <= fetched_valid;
      sample_valid <= kernel_valid;
      bounds_valid <= sample_valid;
      row_product_valid <= bounds_valid;
      row_weight_valid <= row_product_valid;
      corner_product_valid <= row_weight_valid;
    end
  end

  // corner weights rounded to 12 fraction bits, (a 128 - a fx + 2^17) >> 18
  // for column c0 and (a fx + 2^17) >> 18 for column c0 + 1
  for (genvar i = 0; i < 2; i++) begin : gen_corner_weight
    logic [3:0][30:0] left_rows;
    logic [1:0][30:0] left_reduced;
    logic [1:0][30:0] right_reduced;

    assign left_rows[0] = {corner_product_row_weight[i], 7'd0};
    assign left_rows[1] = ~corner_product[i][0];
    assign left_rows[2] = ~corner_product[i][1];
    assign left_rows[3] = 31'd131074;

    group_carry_save_tree #(
      .ROWS    (4),
      .OUTPUTS (2),
      .WIDTH   (31)
    ) u_left_tree (
      .rows    (left_rows),
      .reduced (left_reduced)
    );

    group_prefix_adder #(
      .WIDTH (31),
      .LOW   (18)
    ) u_left_adder (
      .a   (left_reduced[0]),
      .b   (left_reduced[1]),
      .sum (tap_corner_weight[2 * i])
    );

    group_carry_save_tree #(
      .ROWS    (3),
      .OUTPUTS (2),
      .WIDTH   (31)
    ) u_right_tree (
      .rows    ({corner_product[i], 31'd131072}),
      .reduced (right_reduced)
    );

    group_prefix_adder #(
      .WIDTH (31),
      .LOW   (18)
    ) u_right_adder (
      .a   (right_reduced[0]),
      .b   (right_reduced[1]),
      .sum (tap_corner_weight[2 * i + 1])
    );
  end

  assign tap_valid = corner_product_valid;
  assign tap_corner_valid = corner_product_corner_valid;
  assign tap_row_address = corner_product_row_address;
  assign tap_column_first = corner_product_column_first;
  assign tap_column_second = corner_product_column_second;
  assign tap_row_parity = corner_product_row_parity;
  assign tap_first = corner_product_first;
  assign tap_last = corner_product_last;
  assign tap_status = corner_product_status;

endmodule
