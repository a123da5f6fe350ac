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
  logic [527:0] second_data_inverted;
  logic         second_valid_inverted;
  logic         first_credit;
  logic         second_credit_inverted;

  // The second stage holds the complement. The flops have an inverting output
  // only, so each stage then passes its bit on without an inverter.
  always_ff @(posedge clk) begin
    first_data <= link_in_data;
    first_valid <= link_in_valid;
    second_data_inverted <= ~first_data;
    second_valid_inverted <= ~first_valid;
  end

  assign link_out_data = ~second_data_inverted;
  assign link_out_valid = ~second_valid_inverted;

  // credit return, east to west
  always_ff @(posedge clk) begin
    first_credit <= link_credit_in;
    second_credit_inverted <= ~first_credit;
  end

  assign link_credit_out = ~second_credit_inverted;

endmodule
