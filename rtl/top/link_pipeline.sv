module link_pipeline (
  input  logic         clk,

  input  logic [527:0] link_in_data,
  input  logic         link_in_valid,
  output logic         link_credit_out,

  output logic [527:0] link_out_data,
  output logic         link_out_valid,
  input  logic         link_credit_in
);

  // the link owner's reset empties both stages, so none is used here
  logic [527:0] first_data;
  logic         first_valid;
  logic [527:0] second_data;
  logic         second_valid;
  logic         first_credit;
  logic         second_credit;

  // west to east
  always_ff @(posedge clk) begin
    first_data <= link_in_data;
    first_valid <= link_in_valid;
    second_data <= first_data;
    second_valid <= first_valid;
  end

  assign link_out_data = second_data;
  assign link_out_valid = second_valid;

  // credit return, east to west
  always_ff @(posedge clk) begin
    first_credit <= link_credit_in;
    second_credit <= first_credit;
  end

  assign link_credit_out = second_credit;

endmodule
