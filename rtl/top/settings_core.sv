module settings_core (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        settings_request,
  output logic        settings_acknowledge,
  output logic        settings_want,
  input  logic [5:0]  held_strips,
  input  logic [9:0]  held_row_pairs,
  input  logic [15:0] held_scale,
  input  logic [4:0]  held_shift,
  input  logic [7:0]  held_zero_point,
  input  logic        held_commit,
  input  logic        held_clear,

  output logic        settings_valid,
  output logic        settings_update,
  output logic [5:0]  settings_strips,
  output logic [9:0]  settings_row_pairs,
  output logic [15:0] settings_scale,
  output logic [4:0]  settings_shift,
  output logic [7:0]  settings_zero_point,
  output logic        status_clear
);

  // request synchronizer
  logic request_seen;

  sync_bit u_request_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (settings_request),
    .data_out (request_seen)
  );

  // The held bus crosses without synchronizers. The ring keeps it stable while the
  // request is high, and the copy is taken only after the request has been synchronized.
  logic copy;
  logic load;

  assign copy = request_seen && !settings_acknowledge;

  // A transfer without a commit leaves the set alone, unless it answers the copy that the
  // core asks for after its reset.
  assign load = copy && (held_commit || settings_want);

  // handshake
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settings_acknowledge <= 1'b0;
      settings_want <= 1'b1;
      settings_valid <= 1'b0;
      settings_update <= 1'b0;
      status_clear <= 1'b0;
    end else begin
      settings_acknowledge <= request_seen;
      if (copy) begin
        settings_want <= 1'b0;
        settings_valid <= 1'b1;
      end
      settings_update <= load;
      status_clear <= copy && held_clear;
    end
  end

  // capture
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settings_strips <= 6'd1;
      settings_row_pairs <= 10'd7;
      settings_scale <= 16'd1;
      settings_shift <= 5'd0;
      settings_zero_point <= 8'd0;
    end else if (load) begin
      settings_strips <= held_strips;
      settings_row_pairs <= held_row_pairs;
      settings_scale <= held_scale;
      settings_shift <= held_shift;
      settings_zero_point <= held_zero_point;
    end
  end

endmodule
