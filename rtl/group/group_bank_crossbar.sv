module group_bank_crossbar (
  input  logic                  clk,
  input  logic [7:0][63:0]      bank_data,
  input  logic [1:0][3:0][1:0]  select,
  output logic [1:0][3:0][63:0] feature
);

  // the select is registered here so that the macro output sees one and-or level
  logic [1:0][3:0][1:0] select_now;

  always_ff @(posedge clk) begin
    select_now <= select;
  end

  // slot 2 * p + e takes bank (p, e) or bank (p, e + 2)
  logic [1:0][3:0][63:0] feature_next;

  for (genvar lane = 0; lane < 2; lane++) begin : gen_lane
    for (genvar p = 0; p < 2; p++) begin : gen_parity
      for (genvar e = 0; e < 2; e++) begin : gen_class
        assign feature_next[lane][2 * p + e] = ({64{select_now[lane][2 * p + e][0]}} & bank_data[4 * p + e])
                                             | ({64{select_now[lane][2 * p + e][1]}} & bank_data[4 * p + e + 2]);
      end
    end
  end

  always_ff @(posedge clk) begin
    feature <= feature_next;
  end

endmodule
