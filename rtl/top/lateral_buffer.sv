module lateral_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         flush,

  input  logic [1:0]   write_group,
  output logic         write_ready,
  input  logic         write_valid,
  input  logic [255:0] write_data,

  input  logic         read_valid,
  input  logic [2:0]   read_word,
  output logic [127:0] read_data,
  input  logic         release_pixel,
  output logic         pixel_ready
);

  // A beat is two words. The low word is written from the ingress in the cycle
  // the beat is taken and the high word in the next free cycle. Reads win the port.
  logic [5:0]   start_pixel;
  logic [5:0]   write_pixel;
  logic [5:0]   read_pixel;
  logic         space;
  logic         high_pending;
  logic [1:0]   high_group;
  logic [127:0] high_word;
  logic         write_high;
  logic         memory_enable;
  logic         memory_write;
  logic [7:0]   memory_address;
  logic [127:0] memory_data;

  assign write_ready = ~high_pending & ~read_valid & ((write_group != 2'd0) | space);
  assign write_high = high_pending & ~read_valid;
  assign memory_enable = read_valid | write_valid | write_high;
  assign memory_write = ~read_valid;
  assign memory_data = high_pending ? high_word : write_data[127:0];

  always_comb begin
    if (read_valid) begin
      memory_address = {read_pixel[4:0], read_word};
    end else if (high_pending) begin
      memory_address = {write_pixel[4:0], high_group, 1'b1};
    end else begin
      memory_address = {write_pixel[4:0], write_group, 1'b0};
    end
  end

  for (genvar h = 0; h < 2; h++) begin : gen_half
    sram_256x64 u_memory (
      .clk        (clk),
      .enable     (memory_enable),
      .write      (memory_write),
      .address    (memory_address),
      .write_data (memory_data[64*h +: 64]),
      .read_data  (read_data[64*h +: 64])
    );
  end

  logic high_clk;

  clock_gate u_high_gate (
    .clk         (clk),
    .enable      (~high_pending),
    .test_enable (scan_en),
    .gated_clk   (high_clk)
  );

  always_ff @(posedge high_clk) begin
    high_word <= write_data[255:128];
    high_group <= write_group;
  end

  // pixel pointers
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      start_pixel <= '0;
      write_pixel <= '0;
      read_pixel <= '0;
      high_pending <= 1'b0;
      space <= 1'b1;
    end else begin
      if (write_valid) begin
        high_pending <= 1'b1;
      end else if (write_high) begin
        high_pending <= 1'b0;
      end
      if (write_valid && write_group == 2'd0) begin
        start_pixel <= start_pixel + 6'd1;
      end
      if (write_high && high_group == 2'd3) begin
        write_pixel <= write_pixel + 6'd1;
      end
      if (release_pixel) begin
        read_pixel <= read_pixel + 6'd1;
      end
      // counted from pixel starts, which come at least eight cycles apart
      space <= (start_pixel - read_pixel) != 6'd32;
    end
  end

  assign pixel_ready = write_pixel != read_pixel;

endmodule
