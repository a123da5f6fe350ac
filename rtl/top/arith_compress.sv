module arith_compress #(
  parameter int ROWS = 3,
  parameter int WIDTH = 8
) (
  input  logic [ROWS-1:0][WIDTH-1:0] rows,
  output logic [WIDTH-1:0]           sum,
  output logic [WIDTH-1:0]           carry
);

  // one level of full adders, then the remaining rows again; all sums are modulo 2^WIDTH
  localparam int GROUPS = ROWS / 3;
  localparam int REST = ROWS % 3;
  localparam int NEXT = 2 * GROUPS + REST;

  if (ROWS == 1) begin : g_single
    assign sum = rows[0];
    assign carry = '0;
  end else if (ROWS == 2) begin : g_pair
    assign sum = rows[0];
    assign carry = rows[1];
  end else begin : g_level
    logic [NEXT-1:0][WIDTH-1:0] reduced;

    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      logic [WIDTH-1:0] a;
      logic [WIDTH-1:0] b;
      logic [WIDTH-1:0] c;
      logic [WIDTH-1:0] majority;

      assign a = rows[3*g];
      assign b = rows[3*g+1];
      assign c = rows[3*g+2];
      assign majority = (a & b) | (a & c) | (b & c);
      assign reduced[2*g] = a ^ b ^ c;
      assign reduced[2*g+1] = majority << 1;
    end

    for (genvar r = 0; r < REST; r++) begin : g_rest
      assign reduced[2*GROUPS+r] = rows[3*GROUPS+r];
    end

    arith_compress #(
      .ROWS  (NEXT),
      .WIDTH (WIDTH)
    ) u_next (
      .rows  (reduced),
      .sum   (sum),
      .carry (carry)
    );
  end

endmodule
