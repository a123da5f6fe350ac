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

  input  logic         logit_ready,
  output logic         logit_valid,
  output logic [255:0] logit_data,

  input  logic         offset_release,
  output logic         offset_valid,
  output logic [255:0] offset_low,
  output logic [31:0]  offset_last
);

  typedef enum logic [1:0] {
    LOAD_EMPTY,
    LOAD_HIGH,
    LOAD_LOW,
    LOAD_FULL
  } load_t;

  // A pixel is two words. The converter reads the high word (logits) once, and
  // the tap sequencer later reads both words again for the offsets, which it
  // keeps while the taps of that pixel go out.
  load_t        state;
  logic [5:0]   write_pixel;
  logic [5:0]   front_pixel;
  logic [5:0]   issue_pixel;
  logic         front_read;
  logic         front_waiting;
  logic         load_wanted;
  logic         capture_low;
  logic [255:0] read_data;
  logic         memory_enable;
  logic [5:0]   memory_address;

  // a pixel is loaded for its taps only after the converter has read it
  assign load_wanted = issue_pixel != front_pixel;
  assign front_read = logit_ready & front_waiting & (state != LOAD_HIGH) & (state != LOAD_LOW);

  // reads own the port in their cycles, and the ingress holds its write meanwhile
  assign read_busy = front_read | (state == LOAD_HIGH) | (state == LOAD_LOW);
  assign memory_enable = write_valid | read_busy;

  always_comb begin
    if (write_valid) begin
      memory_address = {write_pixel[4:0], write_half};
    end else if (state == LOAD_HIGH) begin
      memory_address = {issue_pixel[4:0], 1'b1};
    end else if (state == LOAD_LOW) begin
      memory_address = {issue_pixel[4:0], 1'b0};
    end else begin
      memory_address = {front_pixel[4:0], 1'b1};
    end
  end

  sram_64x256 u_memory (
    .clk        (clk),
    .enable     (memory_enable),
    .write      (write_valid),
    .address    (memory_address),
    .write_data (write_data),
    .read_data  (read_data)
  );

  // pointers
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      write_pixel <= '0;
      front_pixel <= '0;
      issue_pixel <= '0;
      write_space <= 1'b1;
      front_waiting <= 1'b0;
      logit_valid <= 1'b0;
      capture_low <= 1'b0;
      state <= LOAD_EMPTY;
    end else begin
      if (write_valid && write_half) begin
        write_pixel <= write_pixel + 6'd1;
      end
      write_space <= (write_pixel - issue_pixel) != 6'd32;
      // A written pixel is seen a cycle late, and so is a read one, which the
      // converter never notices because it asks again only after its capture.
      front_waiting <= front_pixel != write_pixel;
      if (front_read) begin
        front_pixel <= front_pixel + 6'd1;
      end
      logit_valid <= front_read;
      capture_low <= state == LOAD_LOW;
      case (state)
        LOAD_EMPTY: begin
          if (load_wanted) begin
            state <= LOAD_HIGH;
          end
        end
        LOAD_HIGH: begin
          state <= LOAD_LOW;
        end
        LOAD_LOW: begin
          issue_pixel <= issue_pixel + 6'd1;
          state <= LOAD_FULL;
        end
        default: begin
          if (offset_release && load_wanted) begin
            state <= LOAD_HIGH;
          end else if (offset_release) begin
            state <= LOAD_EMPTY;
          end
        end
      endcase
    end
  end

  // The full state is entered with the low word still on the macro output, so
  // the offsets count as loaded one cycle later.
  assign offset_valid = (state == LOAD_FULL) & ~capture_low;
  assign logit_data = read_data;

  // offset words; dy and dx of tap 8 come from the high word
  logic last_clk;
  logic low_clk;

  clock_gate u_last_gate (
    .clk         (clk),
    .enable      (state == LOAD_LOW),
    .test_enable (scan_en),
    .gated_clk   (last_clk)
  );

  always_ff @(posedge last_clk) begin
    offset_last <= read_data[31:0];
  end

  clock_gate u_low_gate (
    .clk         (clk),
    .enable      (capture_low),
    .test_enable (scan_en),
    .gated_clk   (low_clk)
  );

  always_ff @(posedge low_clk) begin
    offset_low <= read_data;
  end

endmodule
