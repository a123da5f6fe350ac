module ring_node (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_valid,
  input  logic        ring_in_start,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_valid,
  output logic        ring_out_start,

  output logic [7:0]  read_address,
  input  logic [31:0] read_data,
  output logic        write_enable,
  output logic [7:0]  write_address,
  output logic [15:0] write_data,
  output logic        crc_error
);

  localparam logic [7:0] NODE_NUMBER = 8'h5A;
  localparam logic [7:0] OPERATION_WRITE = 8'h01;
  localparam logic [7:0] OPERATION_READ = 8'h02;

  logic        frame_active;
  logic [3:0]  byte_index;
  logic        node_match;
  logic        write_frame;
  logic        read_frame;
  logic [7:0]  address;
  logic [31:0] frame_data;
  logic [31:0] crc;
  logic        crc_match;

  // byte position
  logic       byte_taken;
  logic       decode;
  logic [3:0] position;
  logic       data_byte;
  logic       crc_byte;
  logic       last_byte;

  assign byte_taken = ring_in_valid && (ring_in_start || frame_active);
  assign decode = byte_taken && rst_n;
  assign position = ring_in_start ? 4'd0 : byte_index;
  assign data_byte = position >= 4'd3 && position <= 4'd6;
  assign crc_byte = position >= 4'd7;
  assign last_byte = position == 4'd10;

  // frame tracking
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_active <= 1'b0;
    end else if (byte_taken) begin
      frame_active <= !last_byte;
    end
  end

  always_ff @(posedge clk) begin
    if (byte_taken) begin
      byte_index <= position + 4'd1;
    end
  end

  // header
  always_ff @(posedge clk) begin
    if (byte_taken) begin
      if (position == 4'd0) begin
        node_match <= ring_in_data == NODE_NUMBER;
      end
      if (position == 4'd1) begin
        write_frame <= node_match && ring_in_data == OPERATION_WRITE;
        read_frame <= node_match && ring_in_data == OPERATION_READ;
      end
      if (position == 4'd2) begin
        address <= ring_in_data;
      end
    end
  end

  assign read_address = ring_in_data;

  // data bytes, collected on a write and sent out on a read
  always_ff @(posedge clk) begin
    if (byte_taken) begin
      if (position == 4'd2) begin
        frame_data <= read_data;
      end else if (data_byte) begin
        frame_data <= {ring_in_data, frame_data[31:8]};
      end
    end
  end

  // crc
  // On a read the engine restarts from zero at the first data byte and runs over the
  // changed bits only, which gives the new crc XOR the incoming crc because the crc is linear.
  logic        read_data_byte;
  logic [31:0] crc_start;
  logic [7:0]  crc_data;
  logic [31:0] crc_next;
  logic        byte_match;

  assign read_data_byte = read_frame && data_byte;

  always_comb begin
    if (position == 4'd0) begin
      crc_start = 32'hFFFFFFFF;
    end else if (read_frame && position == 4'd3) begin
      crc_start = 32'h00000000;
    end else begin
      crc_start = crc;
    end
  end

  assign crc_data = read_data_byte ? ring_in_data ^ frame_data[7:0] : ring_in_data;

  ring_crc32 u_crc32 (
    .crc_in  (crc_start),
    .data    (crc_data),
    .crc_out (crc_next)
  );

  always_ff @(posedge clk) begin
    if (byte_taken) begin
      if (crc_byte) begin
        crc <= crc >> 8;
      end else begin
        crc <= crc_next;
      end
    end
  end

  assign byte_match = ring_in_data == ~crc[7:0];

  always_ff @(posedge clk) begin
    if (byte_taken && crc_byte) begin
      crc_match <= byte_match && (crc_match || position == 4'd7);
    end
  end

  // register access
  logic write_last;

  assign write_last = decode && write_frame && last_byte;
  assign write_enable = write_last && crc_match && byte_match;
  assign crc_error = write_last && !(crc_match && byte_match);
  assign write_address = address;
  assign write_data = frame_data[15:0];

  // forwarding
  // These registers have no reset, so frames for other nodes pass during a ring reset.
  logic       replace_data;
  logic       replace_crc;
  logic [7:0] out_data;

  assign replace_data = decode && read_data_byte;
  assign replace_crc = decode && read_frame && crc_byte;

  assign out_data = replace_data ? frame_data[7:0] : replace_crc ? ring_in_data ^ crc[7:0] : ring_in_data;

  always_ff @(posedge clk) begin
    ring_out_data <= out_data;
    ring_out_valid <= ring_in_valid;
    ring_out_start <= ring_in_start;
  end

endmodule
