module ring_registers (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        write_enable,
  input  logic [7:0]  write_address,
  input  logic [15:0] write_data,
  input  logic        crc_error,
  input  logic [7:0]  read_address,
  output logic [31:0] read_data,

  input  logic [7:0]  core_status,
  input  logic        transfer_busy,

  output logic [5:0]  strips,
  output logic [9:0]  row_pairs,
  output logic [15:0] scale,
  output logic [4:0]  shift,
  output logic [7:0]  zero_point,
  output logic        commit,
  output logic        commit_clear
);

  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_STRIPS = 8'h04;
  localparam logic [7:0] ADDRESS_ROW_PAIRS = 8'h08;
  localparam logic [7:0] ADDRESS_SCALE = 8'h0C;
  localparam logic [7:0] ADDRESS_SHIFT = 8'h10;
  localparam logic [7:0] ADDRESS_ZERO_POINT = 8'h14;
  localparam logic [7:0] ADDRESS_COMMIT = 8'h18;
  localparam logic [7:0] ADDRESS_STATUS = 8'h1C;
  localparam logic [7:0] ADDRESS_CRC_ERRORS = 8'h20;

  localparam logic [31:0] ID_VALUE = 32'h44464131;

  // settings
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      strips <= 6'd1;
      row_pairs <= 10'd7;
      scale <= 16'd1;
      shift <= 5'd0;
      zero_point <= 8'd0;
    end else if (write_enable) begin
      if (write_address == ADDRESS_STRIPS) begin
        strips <= write_data[5:0];
      end
      if (write_address == ADDRESS_ROW_PAIRS) begin
        row_pairs <= write_data[9:0];
      end
      if (write_address == ADDRESS_SCALE) begin
        scale <= write_data[15:0];
      end
      if (write_address == ADDRESS_SHIFT) begin
        shift <= write_data[4:0];
      end
      if (write_address == ADDRESS_ZERO_POINT) begin
        zero_point <= write_data[7:0];
      end
    end
  end

  // commit and clear
  assign commit = write_enable && write_address == ADDRESS_COMMIT && write_data[0];
  assign commit_clear = write_enable && write_address == ADDRESS_COMMIT && write_data[1];

  // write frames with a bad crc
  logic [15:0] crc_errors;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      crc_errors <= 16'd0;
    end else if (write_enable && write_address == ADDRESS_CRC_ERRORS) begin
      crc_errors <= 16'd0;
    end else if (crc_error && crc_errors != 16'hFFFF) begin
      crc_errors <= crc_errors + 16'd1;
    end
  end

  // core status
  logic [7:0] status;

  for (genvar i = 0; i < 8; i++) begin : g_status_sync
    sync_bit u_sync (
      .clk      (clk),
      .rst_n    (rst_n),
      .data_in  (core_status[i]),
      .data_out (status[i])
    );
  end

  // read
  always_comb begin
    case (read_address)
      ADDRESS_ID:         read_data = ID_VALUE;
      ADDRESS_STRIPS:     read_data = {26'd0, strips};
      ADDRESS_ROW_PAIRS:  read_data = {22'd0, row_pairs};
      ADDRESS_SCALE:      read_data = {16'd0, scale};
      ADDRESS_SHIFT:      read_data = {27'd0, shift};
      ADDRESS_ZERO_POINT: read_data = {24'd0, zero_point};
      ADDRESS_COMMIT:     read_data = {31'd0, transfer_busy};
      ADDRESS_STATUS:     read_data = {24'd0, status};
      ADDRESS_CRC_ERRORS: read_data = {16'd0, crc_errors};
      default:            read_data = 32'd0;
    endcase
  end

endmodule
