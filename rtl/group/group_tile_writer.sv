module group_tile_writer (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             tile_valid,
  input  logic [63:0]      tile_data,
  input  logic [1:0]       tile_quad,
  input  logic [3:0]       tile_slot,
  input  logic [4:0]       tile_column,
  output logic             write_pending,
  output logic             write_parity,
  output logic [7:0]       write_address,
  output logic [3:0][63:0] write_data
);

  // quad q of column c is kept for bank class (c + q) mod 4
  logic [1:0] bank_class;

  assign bank_class = tile_column[1:0] + tile_quad;

  for (genvar b = 0; b < 4; b++) begin : gen_collect
    logic        collect_clk;
    logic [63:0] collected;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (tile_valid && bank_class == 2'(b)),
      .test_enable (scan_en),
      .gated_clk   (collect_clk)
    );

    always_ff @(posedge collect_clk) begin
      collected <= tile_data;
    end

    assign write_data[b] = collected;
  end

  // quad 3 always follows quad 2, so the write is announced one cycle early
  // and the banks are written in the cycle after quad 3 is collected
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
    end else begin
      write_pending <= tile_valid && tile_quad == 2'd2;
    end
  end

  always_ff @(posedge clk) begin
    write_parity <= tile_slot[0];
    write_address <= {tile_slot[3:1], tile_column};
  end

endmodule
