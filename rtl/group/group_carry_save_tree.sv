module group_carry_save_tree #(
  parameter int ROWS = 3,
  parameter int OUTPUTS = 2,
  parameter int WIDTH = 32
) (
  input  logic [ROWS-1:0][WIDTH-1:0]    rows,
  output logic [OUTPUTS-1:0][WIDTH-1:0] reduced
);

  localparam int GROUPS = ROWS / 3;
  localparam int REST = ROWS % 3;
  localparam int NEXT = 2 * GROUPS + REST;

  // one level of full adders on every group of three rows, then the next level
  // the levels used here always end on exactly OUTPUTS rows
  if (ROWS == OUTPUTS) begin : gen_last
    assign reduced = rows;
  end else begin : gen_level
    logic [NEXT-1:0][WIDTH-1:0] next_rows;

    for (genvar g = 0; g < GROUPS; g++) begin : gen_group
      logic [WIDTH-1:0] a;
      logic [WIDTH-1:0] b;
      logic [WIDTH-1:0] c;

      assign a = rows[3 * g];
      assign b = rows[3 * g + 1];
      assign c = rows[3 * g + 2];
      assign next_rows[2 * g] = a ^ b ^ c;
      assign next_rows[2 * g + 1] = {(a[WIDTH-2:0] & b[WIDTH-2:0]) | (a[WIDTH-2:0] & c[WIDTH-2:0])
                                     | (b[WIDTH-2:0] & c[WIDTH-2:0]), 1'b0};
    end

    for (genvar r = 0; r < REST; r++) begin : gen_rest
      assign next_rows[2 * GROUPS + r] = rows[3 * GROUPS + r];
    end

    group_carry_save_tree #(
      .ROWS    (NEXT),
      .OUTPUTS (OUTPUTS),
      .WIDTH   (WIDTH)
    ) u_next (
      .rows    (next_rows),
      .reduced (reduced)
    );
  end

endmodule
