module feature_tile_dispatch (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         beat_valid,
  input  logic [255:0] beat_data,
  input  logic [3:0]   beat_slot,
  input  logic [4:0]   beat_column,
  output logic         free,

  output logic         tile_valid,
  output logic [63:0]  tile_data,
  output logic [1:0]   tile_quad,
  output logic [3:0]   tile_slot,
  output logic [4:0]   tile_column
);

  // quad 0 goes to the port at once, quads 1 to 3 wait here
  logic [1:0]       remaining;
  logic [2:0][63:0] rest;
  logic [1:0]       next_quad;
  logic             rest_clk;
  logic             port_clk;

  assign free = remaining == 2'd0;
  assign next_quad = 2'd3 - remaining;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_valid <= 1'b0;
      remaining <= '0;
    end else if (beat_valid) begin
      tile_valid <= 1'b1;
      remaining <= 2'd3;
    end else begin
      tile_valid <= remaining != 2'd0;
      if (remaining != 2'd0) begin
        remaining <= remaining - 2'd1;
      end
    end
  end

  clock_gate u_rest_gate (
    .clk         (clk),
    .enable      (beat_valid),
    .test_enable (scan_en),
    .gated_clk   (rest_clk)
  );

  // The port registers hold the complement. The flops have an inverting output
  // only, so the partition pins are then driven without an inverter.
  logic [63:0] tile_data_inverted;
  logic [1:0]  tile_quad_inverted;
  logic [3:0]  tile_slot_inverted;
  logic [4:0]  tile_column_inverted;

  always_ff @(posedge rest_clk) begin
    rest <= beat_data[255:64];
    tile_slot_inverted <= ~beat_slot;
    tile_column_inverted <= ~beat_column;
  end

  clock_gate u_port_gate (
    .clk         (clk),
    .enable      (beat_valid | (remaining != 2'd0)),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk) begin
    if (beat_valid) begin
      tile_data_inverted <= ~beat_data[63:0];
      tile_quad_inverted <= ~2'd0;
    end else begin
      tile_data_inverted <= ~rest[next_quad];
      tile_quad_inverted <= ~(next_quad + 2'd1);
    end
  end

  assign tile_data = ~tile_data_inverted;
  assign tile_quad = ~tile_quad_inverted;
  assign tile_slot = ~tile_slot_inverted;
  assign tile_column = ~tile_column_inverted;

endmodule
