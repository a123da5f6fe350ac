module ring_crc32 (
  input  logic [31:0] crc_in,
  input  logic [7:0]  data,
  output logic [31:0] crc_out
);

  localparam logic [31:0] POLYNOMIAL = 32'hEDB88320;

  // reflected, one bit per step, least significant bit first
  logic [31:0] step [0:8];

  assign step[0] = crc_in;

  for (genvar i = 0; i < 8; i++) begin : g_step
    assign step[i + 1] = (step[i][0] ^ data[i]) ? (step[i] >> 1) ^ POLYNOMIAL : step[i] >> 1;
  end

  assign crc_out = step[8];

endmodule
