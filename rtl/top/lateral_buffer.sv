module lateral_buffer (
  input  logic         clk,
  input  logic         rst_n,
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

  // A beat is two words, written in two free cycles while the ingress keeps
  // offering it, and it is taken with its high word. Reads win the port.
  logic [5:0]   start_pixel;
  logic [5:0]   write_pixel;
  logic [5:0]   read_pixel;
  logic         space;
  logic         low_done;
  logic         write_low;
  logic         write_high;
  logic         memory_enable;
  logic         memory_write;
  logic [7:0]   memory_address;
  logic [127:0] memory_data;

  assign write_low = write_valid & ~low_done & ~read_valid & ((write_group != 2'd0) | space);
  // ready is kept off the offer itself, which the ingress combines with it
  assign write_ready = low_done & ~read_valid;
  assign write_high = write_valid & write_ready;
  assign memory_enable = read_valid | write_low | write_high;
  assign memory_write = ~read_valid;
  assign memory_data = low_done ? write_data[255:128] : write_data[127:0];

  always_comb begin
    if (read_valid) begin
      memory_address = {read_pixel[4:0], read_word};
    end else begin
      memory_address = {write_pixel[4:0], write_group, low_done};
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

  // pixel pointers
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      start_pixel <= '0;
      write_pixel <= '0;
      read_pixel <= '0;
      low_done <= 1'b0;
      space <= 1'b1;
    end else begin
      if (write_low) begin
        low_done <= 1'b1;
      end else if (write_high) begin
        low_done <= 1'b0;
      end
      if (write_low && write_group == 2'd0) begin
        start_pixel <= start_pixel + 6'd1;
      end
      if (write_high && write_group == 2'd3) begin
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
