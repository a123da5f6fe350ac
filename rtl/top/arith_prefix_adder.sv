// Kept apart through technology mapping, which would otherwise trade the carry
// network's depth for area up to the full clock period.
(* keep_hierarchy *)
module arith_prefix_adder #(
  parameter int WIDTH = 32,
  parameter int LOW = 0
) (
  input  logic [WIDTH-1:0]   a,
  input  logic [WIDTH-1:0]   b,
  output logic [WIDTH-1:LOW] sum
);

  localparam int LEVELS = $clog2(WIDTH);

  // kogge-stone carry network; the propagate terms of the last levels go unused
  logic [LEVELS:0][WIDTH-1:0] carry_generate;
  // verilator lint_off UNUSEDSIGNAL
  logic [LEVELS:0][WIDTH-1:0] carry_propagate;
  // verilator lint_on UNUSEDSIGNAL

  assign carry_generate[0] = a & b;
  assign carry_propagate[0] = a ^ b;

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int SPAN = 1 << level;

    for (genvar i = 0; i < WIDTH; i++) begin : g_bit
      if (i < SPAN) begin : g_pass
        assign carry_generate[level + 1][i] = carry_generate[level][i];
        assign carry_propagate[level + 1][i] = carry_propagate[level][i];
      end else begin : g_merge
        assign carry_generate[level + 1][i] = carry_generate[level][i] |
                                              (carry_propagate[level][i] & carry_generate[level][i - SPAN]);
        assign carry_propagate[level + 1][i] = carry_propagate[level][i] & carry_propagate[level][i - SPAN];
      end
    end
  end

  if (LOW == 0) begin : g_full
    assign sum = carry_propagate[0] ^ {carry_generate[LEVELS][WIDTH-2:0], 1'b0};
  end else begin : g_upper
    assign sum = carry_propagate[0][WIDTH-1:LOW] ^ carry_generate[LEVELS][WIDTH-2:LOW-1];
  end

endmodule
