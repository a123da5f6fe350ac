module group_prefix_adder #(
  parameter int WIDTH = 32,
  parameter int LOW = 0
) (
  input  logic [WIDTH-1:0]   a,
  input  logic [WIDTH-1:0]   b,
  output logic [WIDTH-1:LOW] sum
);

  localparam int LEVELS = $clog2(WIDTH);

  // kogge-stone carry network, written out so that synthesis keeps its depth;
  // the network leaves the propagate terms of its last levels unused
  logic [LEVELS:0][WIDTH-1:0] generate_level;
  // verilator lint_off UNUSEDSIGNAL
  logic [LEVELS:0][WIDTH-1:0] propagate_level;
  // verilator lint_on UNUSEDSIGNAL

  assign generate_level[0] = a & b;
  assign propagate_level[0] = a ^ b;

  for (genvar level = 0; level < LEVELS; level++) begin : gen_level
    localparam int SPAN = 1 << level;

    for (genvar i = 0; i < WIDTH; i++) begin : gen_bit
      if (i < SPAN) begin : gen_pass
        assign generate_level[level + 1][i] = generate_level[level][i];
        assign propagate_level[level + 1][i] = propagate_level[level][i];
      end else begin : gen_merge
        assign generate_level[level + 1][i] = generate_level[level][i]
                                            | (propagate_level[level][i] & generate_level[level][i - SPAN]);
        assign propagate_level[level + 1][i] = propagate_level[level][i] & propagate_level[level][i - SPAN];
      end
    end
  end

  if (LOW == 0) begin : gen_full
    assign sum = propagate_level[0] ^ {generate_level[LEVELS][WIDTH-2:0], 1'b0};
  end else begin : gen_upper
    assign sum = propagate_level[0][WIDTH-1:LOW] ^ generate_level[LEVELS][WIDTH-2:LOW-1];
  end

endmodule
