module softmax_divider (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        flush,
  input  logic        start,
  input  logic [18:0] sum,
  output logic        idle,
  output logic        done,
  input  logic        take,
  output logic [18:0] reciprocal
);

  // floor(2^33 / sum) for sum from 32768 to 294912, two quotient bits a cycle
  logic        busy;
  logic        ready;
  logic [3:0]  count;
  logic [18:0] divisor;
  logic [19:0] divisor_triple;
  logic [18:0] remainder;
  logic [17:0] quotient;

  // radix-4 step
  // verilator lint_off UNUSEDSIGNAL
  logic [21:0] less_single;
  logic [21:0] less_double;
  logic [21:0] less_triple;
  // verilator lint_on UNUSEDSIGNAL
  logic [20:0] shifted;
  logic [1:0]  digit;
  logic [18:0] remainder_next;

  assign shifted = {remainder, 2'b00};

  assign less_single = {1'b0, shifted} - {3'b000, divisor};
  assign less_double = {1'b0, shifted} - {2'b00, divisor, 1'b0};
  assign less_triple = {1'b0, shifted} - {2'b00, divisor_triple};

  always_comb begin
    if (!less_triple[21]) begin
      digit = 2'd3;
      remainder_next = less_triple[18:0];
    end else if (!less_double[21]) begin
      digit = 2'd2;
      remainder_next = less_double[18:0];
    end else if (!less_single[21]) begin
      digit = 2'd1;
      remainder_next = less_single[18:0];
    end else begin
      digit = 2'd0;
      remainder_next = shifted[18:0];
    end
  end

  // control; the result is taken from its register, the cycle after the last step
  logic last;
  logic exact;

  assign last = busy && (count == 4'd8);

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      busy <= 1'b0;
      ready <= 1'b0;
    end else begin
      if (start) begin
        busy <= 1'b1;
      end else if (last) begin
        busy <= 1'b0;
      end
      ready <= (last || ready) && !take;
    end
  end

  assign idle = !busy && !ready;

  // operands
  logic operand_clk;

  clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    divisor <= sum;
    divisor_triple <= {1'b0, sum} + {sum, 1'b0};
    exact <= sum == 19'd32768;
  end

  // steps; a sum above 2^15 leaves 2^15 as the remainder after the top two quotient bits
  // (both 0)
  logic step_clk;

  clock_gate u_step_gate (
    .clk         (clk),
    .enable      (start || busy),
    .test_enable (scan_en),
    .gated_clk   (step_clk)
  );

  always_ff @(posedge step_clk) begin
    if (busy) begin
      count <= count + 4'd1;
      remainder <= remainder_next;
      quotient <= {quotient[15:0], digit};
    end else begin
      count <= 4'd0;
      remainder <= 19'd32768;
    end
  end

  assign done = ready;

  // a sum of exactly 2^15 gives 2^18, which the steps cannot reach
  assign reciprocal = exact ? 19'h40000 : {1'b0, quotient};

endmodule
