module group_result_port #(
  parameter int WORD_BITS = 64
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic                      lane_valid,
  input  logic                      lane_first,
  input  logic                      lane_last,
  input  logic                      lane_phase,
  input  logic [1:0]                lane_status,
  input  logic [1:0][WORD_BITS-1:0] result_first,
  input  logic [1:0][WORD_BITS-1:0] result_second,
  output logic                      aligned_valid,
  output logic [WORD_BITS-1:0]      aligned_data,
  output logic [1:0]                aligned_status
);

  // pixel status, taken once a tap on its first cycle
  logic [1:0] pixel_status;
  logic [1:0] finished_status;
  logic       status_clk;
  logic       finished_clk;

  clock_gate u_status_gate (
    .clk         (clk),
    .enable      (lane_valid & ~lane_phase),
    .test_enable (scan_en),
    .gated_clk   (status_clk)
  );

  always_ff @(posedge status_clk) begin
    pixel_status <= (lane_first ? 2'b00 : pixel_status) | lane_status;
  end

  clock_gate u_finished_gate (
    .clk         (clk),
    .enable      (lane_valid & lane_last & lane_phase),
    .test_enable (scan_en),
    .gated_clk   (finished_clk)
  );

  always_ff @(posedge finished_clk) begin
    finished_status <= pixel_status;
  end

  // the lanes hold both quads of a pixel from three cycles after its last tap
  logic [2:0] finish_delay;
  logic [2:0] beat;
  logic       beat_valid;
  logic       output_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      finish_delay <= '0;
      beat <= '0;
      aligned_valid <= 1'b0;
    end else begin
      finish_delay <= {finish_delay[1:0], lane_valid & lane_last & lane_phase};
      beat <= {beat[1:0], finish_delay[2]};
      aligned_valid <= beat_valid;
    end
  end

  assign beat_valid = finish_delay[2] | (|beat);

  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (beat_valid),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (finish_delay[2]) begin
      aligned_data <= result_first[0];
    end else if (beat[0]) begin
      aligned_data <= result_second[0];
    end else if (beat[1]) begin
      aligned_data <= result_first[1];
    end else begin
      aligned_data <= result_second[1];
    end
    aligned_status <= finished_status;
  end

endmodule
