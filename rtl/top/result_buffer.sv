module result_buffer #(
  parameter int DEPTH = 4,
  parameter int COUNT_BITS = $clog2(DEPTH + 1)
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  flush,

  input  logic                  aligned_valid,
  input  logic [63:0]           aligned_data,
  input  logic [1:0]            aligned_status,

  input  logic                  pop,
  output logic [COUNT_BITS-1:0] count,
  output logic [255:0]          head_data,
  output logic [1:0]            status_events
);

  localparam int POINTER_BITS = DEPTH > 1 ? $clog2(DEPTH) : 1;

  // port registers
  logic        arrive_valid;
  logic [63:0] arrive_data;
  logic [1:0]  arrive_status;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrive_valid <= 1'b0;
    end else begin
      arrive_valid <= aligned_valid;
    end
  end

  always_ff @(posedge clk) begin
    arrive_data <= aligned_data;
    arrive_status <= aligned_status;
  end

  assign status_events = arrive_valid ? arrive_status : 2'b00;

  // pointers
  logic [POINTER_BITS-1:0] write_entry;
  logic [POINTER_BITS-1:0] read_entry;
  logic [1:0]              write_beat;
  logic                    pixel_in;

  assign pixel_in = arrive_valid & (write_beat == 2'd3);

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      write_entry <= '0;
      read_entry <= '0;
      write_beat <= '0;
      count <= '0;
    end else begin
      if (arrive_valid) begin
        write_beat <= write_beat + 2'd1;
      end
      if (pixel_in) begin
        write_entry <= (write_entry == POINTER_BITS'(DEPTH - 1)) ? '0 : write_entry + 1'b1;
      end
      if (pop) begin
        read_entry <= (read_entry == POINTER_BITS'(DEPTH - 1)) ? '0 : read_entry + 1'b1;
      end
      count <= count + COUNT_BITS'(pixel_in) - COUNT_BITS'(pop);
    end
  end

  // storage, one gated word per beat
  logic [DEPTH-1:0][255:0] entry;

  for (genvar e = 0; e < DEPTH; e++) begin : gen_entry
    for (genvar b = 0; b < 4; b++) begin : gen_beat
      logic        beat_clk;
      logic [63:0] word;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (arrive_valid && write_entry == POINTER_BITS'(e) && write_beat == 2'(b)),
        .test_enable (scan_en),
        .gated_clk   (beat_clk)
      );

      // the word holds the complement, so the copy from the port register and
      // the read need no inverter
      always_ff @(posedge beat_clk) begin
        word <= ~arrive_data;
      end

      assign entry[e][64*b +: 64] = ~word;
    end
  end

  assign head_data = entry[read_entry];

endmodule
