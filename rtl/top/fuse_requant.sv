module fuse_requant #(
  parameter int LATENCY = 8
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              in_valid,
  input  logic [3:0][15:0]  in_aligned,
  input  logic [3:0][15:0]  in_lateral,
  input  logic [15:0]       scale,
  input  logic [4:0]        shift,
  input  logic [7:0]        zero_point,
  output logic              out_valid,
  output logic [15:0][7:0]  out_data
);

  // beat timing; channels 4g to 4g+3 of a beat are on the inputs in cycle g
  logic [LATENCY-1:0] valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[LATENCY-2:0], in_valid};
    end
  end

  assign out_valid = valid[LATENCY-1];

  // settings; the scale is recoded once a beat into radix-4 digits from -2 to 2, the top
  // one being 0 or 1; shift and zero point are copied on for the later groups, stored
  // inverted because the flops have inverting outputs only
  logic [18:0] scale_bits;
  logic [8:0]  digit_one;
  logic [7:0]  digit_two;
  logic [7:0]  digit_negative;
  logic [4:0]  shift_first;
  logic [7:0]  zero_point_first;
  logic [3:0][4:0] shift_inverted;
  logic [32:0]     upper;
  logic [7:0]  zero_point_inverted;
  logic        settings_clk;
  logic        shift_clk;

  assign scale_bits = {2'b00, scale, 1'b0};

  clock_gate u_settings_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (settings_clk)
  );

  always_ff @(posedge settings_clk) begin
    for (int i = 0; i < 9; i++) begin
      digit_one[i] <= scale_bits[2*i+1] ^ scale_bits[2*i];
    end
    for (int i = 0; i < 8; i++) begin
      digit_two[i] <= (scale_bits[2*i+1] == scale_bits[2*i]) && (scale_bits[2*i+2] != scale_bits[2*i+1]);
      digit_negative[i] <= scale_bits[2*i+2];
    end
    shift_first <= shift;
    zero_point_first <= zero_point;
  end

  // the digits serve cycles 1 to 4 of a beat, the shift cycles 3 to 6 and the zero
  // point cycles 4 to 7, so the next beat may load its own four cycles later; each
  // lane has its own copy of the shift, whose fanout would otherwise take a chain
  // of buffers
  clock_gate u_shift_gate (
    .clk         (clk),
    .enable      (valid[1]),
    .test_enable (scan_en),
    .gated_clk   (shift_clk)
  );

  always_ff @(posedge shift_clk) begin
    shift_inverted <= {4{~shift_first}};
    upper <= 33'h1_ffff_ffff << (6'(shift_first) + 6'd8);
  end

  logic zero_point_clk;

  clock_gate u_zero_point_gate (
    .clk         (clk),
    .enable      (valid[2]),
    .test_enable (scan_en),
    .gated_clk   (zero_point_clk)
  );

  always_ff @(posedge zero_point_clk) begin
    zero_point_inverted <= ~zero_point_first;
  end

  logic [7:0] zero_point_now;

  assign zero_point_now = ~zero_point_inverted;

  // lanes
  logic [3:0][7:0] lane_out;

  for (genvar c = 0; c < 4; c++) begin : g_lane
    // sum
    logic [15:0] aligned;
    logic [15:0] lateral;
    logic [16:0] sum;
    logic [4:0]  shift_now;

    assign shift_now = ~shift_inverted[c];

    assign aligned = in_aligned[c];
    assign lateral = in_lateral[c];

    always_ff @(posedge clk) begin
      sum <= 17'($signed(aligned)) + 17'($signed(lateral));
    end

    // product rows at offsets 2i, each the digit times the sum; the sign extensions are
    // replaced by inverted sign bits, and their constant sits in the free top of row 0
    logic [8:0][32:0] rows;
    logic [32:0]      product_sum_next;
    logic [32:0]      product_carry_next;

    logic [18:0] single;
    logic [18:0] double;

    assign single = 19'($signed(sum));
    assign double = {single[17:0], 1'b0};

    for (genvar i = 0; i < 8; i++) begin : g_row
      logic [18:0] selected;
      logic [18:0] value;

      assign selected = digit_one[i] ? single : (digit_two[i] ? double : 19'd0);
      assign value = digit_negative[i] ? ~selected : selected;

      if (i == 0) begin : g_first
        assign rows[0] = {12'b0101_0101_0101, !value[18], value[18], value[18], value[17:0]};
      end else begin : g_next
        assign rows[i] = (33'({!value[18], value[17:0]}) << (2 * i)) | (33'(digit_negative[i-1]) << (2 * i - 2));
      end
    end

    // the top digit is 0 or 1, and the sign of its row lies above bit 32
    assign rows[8] = {digit_one[8] ? sum : 17'd0, 16'd0} | (33'(digit_negative[7]) << 14);

    arith_compress #(
      .ROWS  (9),
      .WIDTH (33)
    ) u_compress (
      .rows  (rows),
      .sum   (product_sum_next),
      .carry (product_carry_next)
    );

    logic [32:0] product_sum;
    logic [32:0] product_carry;

    always_ff @(posedge clk) begin
      product_sum <= product_sum_next;
      product_carry <= product_carry_next;
    end

    // product
    logic [32:0] product;
    logic [32:0] product_next;

    arith_prefix_adder #(
      .WIDTH (33)
    ) u_product_adder (
      .a   (product_sum),
      .b   (product_carry),
      .sum (product_next)
    );

    always_ff @(posedge clk) begin
      product <= product_next;
    end

    // y = (2 * product) >>> shift, so that (y + 1) >>> 1 is the rounded result for every
    // shift including 0; y is clamped to 10 bits, which cannot change the output, and it
    // fits exactly when the product bits from shift + 8 up (upper) all equal its sign
    // verilator lint_off UNUSEDSIGNAL
    logic signed [33:0] shifted;
    // verilator lint_on UNUSEDSIGNAL
    logic [32:0]        differs;
    logic [9:0]         clamped_next;
    logic [9:0]         clamped;
    logic [10:0]        rounded;

    assign shifted = $signed({product, 1'b0}) >>> shift_now;
    assign differs = product ^ {33{product[32]}};

    always_comb begin
      if (!(|(differs & upper))) begin
        clamped_next = shifted[9:0];
      end else begin
        clamped_next = product[32] ? 10'h200 : 10'h1ff;
      end
    end

    // the shift and the rounding take a cycle each
    always_ff @(posedge clk) begin
      clamped <= clamped_next;
    end

    // (y + 2 * zero_point + 1) >>> 1, clamped to INT8
    assign rounded = 11'((12'($signed(clamped)) + {{3{zero_point_now[7]}}, zero_point_now, 1'b1}) >> 1);

    always_comb begin
      if (rounded[10:7] == {4{rounded[10]}}) begin
        lane_out[c] = rounded[7:0];
      end else begin
        lane_out[c] = rounded[10] ? 8'h80 : 8'h7f;
      end
    end
  end

  // results, one group a cycle, stored inverted like the settings copies
  for (genvar g = 0; g < 4; g++) begin : g_result
    logic            result_clk;
    logic [3:0][7:0] result;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (valid[g+3]),
      .test_enable (scan_en),
      .gated_clk   (result_clk)
    );

    always_ff @(posedge result_clk) begin
      result <= ~lane_out;
    end

    assign out_data[4*g +: 4] = ~result;
  end

endmodule
