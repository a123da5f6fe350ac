module offset_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         flush,

  input  logic         write_valid,
  input  logic         write_half,
  input  logic [255:0] write_data,
  output logic         write_space,
  output logic         read_busy,

  output logic         convert_valid,
  input  logic         convert_ready,
  output logic [511:0] convert_data
);

  typedef enum logic [2:0] {
    READ_IDLE,
    READ_LOW,
    READ_HIGH,
    READ_PRESENT,
    READ_AGAIN
  } read_t;

  read_t        state;
  logic [5:0]   write_pixel;
  logic [5:0]   read_pixel;
  logic [255:0] read_data;
  logic [255:0] low_word;
  logic         memory_enable;
  logic [5:0]   memory_address;

  // reads own the port in their cycles, and the ingress holds its write meanwhile
  assign read_busy = (state == READ_LOW) | (state == READ_HIGH) | (state == READ_AGAIN);
  assign memory_enable = write_valid | read_busy;
  assign memory_address = write_valid ? {write_pixel[4:0], write_half} :
                                        {read_pixel[4:0], state != READ_LOW};

  sram_64x256 u_memory (
    .clk        (clk),
    .enable     (memory_enable),
    .write      (write_valid),
    .address    (memory_address),
    .write_data (write_data),
    .read_data  (read_data)
  );

  // pixel pointers
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      write_pixel <= '0;
      read_pixel <= '0;
      write_space <= 1'b1;
      state <= READ_IDLE;
    end else begin
      if (write_valid && write_half) begin
        write_pixel <= write_pixel + 6'd1;
      end
      write_space <= (write_pixel - read_pixel) != 6'd32;
      case (state)
        READ_IDLE: begin
          if (write_pixel != read_pixel) begin
            state <= READ_LOW;
          end
        end
        READ_LOW: begin
          state <= READ_HIGH;
        end
        READ_HIGH: begin
          state <= READ_PRESENT;
        end
        READ_PRESENT: begin
          if (convert_ready) begin
            read_pixel <= read_pixel + 6'd1;
            state <= READ_IDLE;
          end else begin
            state <= READ_AGAIN;
          end
        end
        default: begin
          state <= READ_PRESENT;
        end
      endcase
    end
  end

  // The high word is shown straight from the macro for one cycle. When the
  // converter does not take it, the word is read again rather than held.
  logic low_clk;

  clock_gate u_low_gate (
    .clk         (clk),
    .enable      (state == READ_HIGH),
    .test_enable (scan_en),
    .gated_clk   (low_clk)
  );

  always_ff @(posedge low_clk) begin
    low_word <= read_data;
  end

  assign convert_valid = state == READ_PRESENT;
  assign convert_data = {read_data, low_word};

endmodule
