module feature_tile_dispatch (
  input  logic         clk,
  input  logic         rst_n,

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
  logic [1:0]   remaining;
  logic [191:0] rest;

  assign free = remaining == 2'd0;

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

  always_ff @(posedge clk) begin
    if (beat_valid) begin
      tile_data <= beat_data[63:0];
      tile_quad <= 2'd0;
      tile_slot <= beat_slot;
      tile_column <= beat_column;
      rest <= beat_data[255:64];
    end else if (remaining != 2'd0) begin
      tile_data <= rest[63:0];
      tile_quad <= tile_quad + 2'd1;
      rest[127:0] <= rest[191:64];
    end
  end

endmodule
