module group_lane #(
  parameter int CHANNELS_PER_LANE = 4,
  parameter int WORD_BITS = 16 * CHANNELS_PER_LANE
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic [3:0][12:0]          corner_weight_early,
  input  logic [3:0][WORD_BITS-1:0] feature,
  input  logic                      valid,
  input  logic                      first,
  input  logic                      last,
  input  logic                      phase,
  output logic [WORD_BITS-1:0]      result_first,
  output logic [WORD_BITS-1:0]      result_second
);

  // radix-4 booth digits of the corner weights, registered here one cycle
  // after the weights so that they meet the features
  // digit i is -2 w[2i+1] + w[2i] + w[2i-1]; the top digit is w[12] + w[11],
  // which is 0 or 1 because no corner weight exceeds 4096
  logic [3:0][5:0] digit_one;
  logic [3:0][5:0] digit_two;
  logic [3:0][5:0] digit_negative;
  logic [3:0]      digit_top;

  logic [3:0][5:0] one_next;
  logic [3:0][5:0] two_next;
  logic [3:0][5:0] negative_next;
  logic [3:0]      top_next;

  for (genvar corner = 0; corner < 4; corner++) begin : gen_digit
    logic [13:0] weight;

    assign weight = {corner_weight_early[corner], 1'b0};

    for (genvar i = 0; i < 6; i++) begin : gen_booth
      assign one_next[corner][i] = weight[2 * i + 1] ^ weight[2 * i];
      assign two_next[corner][i] = (weight[2 * i + 2] & ~weight[2 * i + 1] & ~weight[2 * i])
                                 | (~weight[2 * i + 2] & weight[2 * i + 1] & weight[2 * i]);
      assign negative_next[corner][i] = weight[2 * i + 2];
    end

    assign top_next[corner] = weight[13] | weight[12];
  end

  always_ff @(posedge clk) begin
    digit_one <= one_next;
    digit_two <= two_next;
    digit_negative <= negative_next;
    digit_top <= top_next;
  end

  // stage 1: partial products of the four corners, reduced to four rows
  // every partial product has its sign bit inverted, and the constant that
  // this leaves (-4 * (2^16 + 2^18 + ... + 2^26 + 2^27), modulo 2^32) rides in
  // the free top of the first row; row 4 * i + corner holds digit i, so rows of
  // one span meet in the same full adders
  localparam logic [31:0] SIGN_CONSTANT = 32'hcaac0000;

  logic [CHANNELS_PER_LANE-1:0][3:0][31:0] product_rows;
  logic                                    product_valid;
  logic                                    product_last;
  logic                                    product_phase;
  logic                                    product_restart;

  for (genvar channel = 0; channel < CHANNELS_PER_LANE; channel++) begin : gen_product
    logic [27:0][31:0] rows;
    logic [3:0][31:0]  reduced;

    for (genvar corner = 0; corner < 4; corner++) begin : gen_corner
      logic [16:0]      value;
      logic [5:0][16:0] partial;
      logic [15:0]      partial_top;

      assign value = {feature[corner][16 * channel + 15], feature[corner][16 * channel +: 16]};

      for (genvar i = 0; i < 6; i++) begin : gen_row
        assign partial[i] = (({17{digit_one[corner][i]}} & value) | ({17{digit_two[corner][i]}} & {value[15:0], 1'b0}))
                          ^ {17{digit_negative[corner][i]}};
      end

      assign partial_top = {16{digit_top[corner]}} & value[15:0];

      // the +1 of a negative digit sits in the two free low bits of the next row
      assign rows[corner] = {corner == 0 ? SIGN_CONSTANT[31:17] : 15'd0, ~partial[0][16], partial[0][15:0]};
      for (genvar i = 1; i < 6; i++) begin : gen_place
        assign rows[4 * i + corner] = 32'({~partial[i][16], partial[i][15:0], 1'b0, digit_negative[corner][i - 1]}) << (2 * i - 2);
      end
      assign rows[24 + corner] = 32'({~partial_top[15], partial_top[14:0], 1'b0, digit_negative[corner][5]}) << 10;
    end

    group_carry_save_tree #(
      .ROWS    (28),
      .OUTPUTS (4),
      .WIDTH   (32)
    ) u_tree (
      .rows    (rows),
      .reduced (reduced)
    );

    always_ff @(posedge clk) begin
      product_rows[channel] <= reduced;
    end
  end

  // a quad restarts from 2048, the rounding constant of the result, after the
  // second quad of a last tap and after the first quad of a first tap
  always_ff @(posedge clk) begin
    product_last <= last;
    product_phase <= phase;
    product_restart <= (last & phase) | (first & ~phase);
  end

  // stage 2: sums of the two quads, swapped on every valid cycle so that
  // accumulator_now holds the quad of the cycle and the other register holds
  // the running sum that the next cycle adds to
  logic                               accumulate_clk;
  logic [CHANNELS_PER_LANE-1:0][31:0] accumulator_now;

  clock_gate u_accumulate_gate (
    .clk         (clk),
    .enable      (product_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (accumulate_clk)
  );

  for (genvar channel = 0; channel < CHANNELS_PER_LANE; channel++) begin : gen_accumulate
    logic [31:0]      now;
    logic [31:0]      other;
    logic [1:0][31:0] total;
    logic [31:0]      sum;

    group_carry_save_tree #(
      .ROWS    (5),
      .OUTPUTS (2),
      .WIDTH   (32)
    ) u_tree (
      .rows    ({other, product_rows[channel]}),
      .reduced (total)
    );

    group_prefix_adder #(
      .WIDTH (32)
    ) u_adder (
      .a   (total[0]),
      .b   (total[1]),
      .sum (sum)
    );

    always_ff @(posedge accumulate_clk) begin
      now <= sum;
      if (product_restart || !rst_n) begin
        other <= 32'd2048;
      end else begin
        other <= now;
      end
    end

    assign accumulator_now[channel] = now;
  end

  // result of the quad just finished
  logic                 result_first_load;
  logic                 result_second_load;
  logic                 result_first_clk;
  logic                 result_second_clk;
  logic [WORD_BITS-1:0] saturated;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      result_first_load <= 1'b0;
      result_second_load <= 1'b0;
    end else begin
      product_valid <= valid;
      result_first_load <= product_valid & product_last & ~product_phase;
      result_second_load <= product_valid & product_last & product_phase;
    end
  end

  for (genvar channel = 0; channel < CHANNELS_PER_LANE; channel++) begin : gen_saturate
    logic [19:0] value;
    logic        fits;

    assign value = accumulator_now[channel][31:12];
    assign fits = value[19:15] == {5{value[15]}};
    assign saturated[16 * channel +: 16] = fits ? value[15:0] : {value[19], {15{~value[19]}}};
  end

  clock_gate u_result_first_gate (
    .clk         (clk),
    .enable      (result_first_load),
    .test_enable (scan_en),
    .gated_clk   (result_first_clk)
  );

  clock_gate u_result_second_gate (
    .clk         (clk),
    .enable      (result_second_load),
    .test_enable (scan_en),
    .gated_clk   (result_second_clk)
  );

  always_ff @(posedge result_first_clk) begin
    result_first <= saturated;
  end

  always_ff @(posedge result_second_clk) begin
    result_second <= saturated;
  end

endmodule
