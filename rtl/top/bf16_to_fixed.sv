module bf16_to_fixed #(
  parameter int FRACTION_BITS = 6
) (
  input  logic [15:0] value,
  output logic [15:0] fixed,
  output logic        nan,
  output logic        infinity,
  output logic        subnormal,
  output logic        saturation
);

  // fixed = M * 2^(exponent - OFFSET) with M = 128 + mantissa
  localparam int OFFSET = 134 - FRACTION_BITS;

  logic       sign;
  logic [7:0] exponent;
  logic [6:0] mantissa;

  assign sign = value[15];
  assign exponent = value[14:7];
  assign mantissa = value[6:0];

  // field classes
  logic exponent_ones;
  logic exponent_zero;
  logic mantissa_zero;

  assign exponent_ones = &exponent;
  assign exponent_zero = ~|exponent;
  assign mantissa_zero = ~|mantissa;

  assign nan = exponent_ones && !mantissa_zero;
  assign infinity = exponent_ones && mantissa_zero;
  assign subnormal = exponent_zero && !mantissa_zero;

  // shift ranges
  logic overflow;
  logic exact_minimum;
  logic underflow;

  assign overflow = exponent >= 8'(OFFSET + 8);
  assign exact_minimum = sign && mantissa_zero && (exponent == 8'(OFFSET + 8));
  assign underflow = exponent < 8'(OFFSET - 8);
  assign saturation = overflow && !exponent_ones && !exact_minimum;

  // a negative value is the complement of (M - 1) shifted in with ones, which rounds
  // toward minus infinity exactly like the arithmetic shift of -M
  logic [7:0]  magnitude;
  logic [14:0] window;
  logic [3:0]  right;
  logic [15:0] shifted;

  assign magnitude = {1'b1, mantissa} - 8'(sign);
  assign window = {magnitude, {7{sign}}};
  assign right = 4'(OFFSET + 7 - exponent);
  assign shifted = 16'(window >> right);

  // result select
  logic [15:0] core;

  always_comb begin
    if (overflow) begin
      core = 16'h7fff;
    end else if (underflow) begin
      core = 16'h0000;
    end else begin
      core = shifted;
    end
  end

  assign fixed = (nan || exponent_zero) ? 16'h0000 : core ^ {16{sign}};

endmodule
