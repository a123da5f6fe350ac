module frame_control (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             settings_valid,
  input  logic             settings_update,
  input  logic [5:0]       settings_strips,
  input  logic [9:0]       settings_row_pairs,
  input  logic [15:0]      settings_scale,
  input  logic [4:0]       settings_shift,
  input  logic [7:0]       settings_zero_point,
  input  logic             status_clear,
  output logic [7:0]       status,

  output logic             enable,
  input  logic             offset_hold,
  input  logic [7:0]       offset_number,
  input  logic             feature_hold,
  input  logic [7:0]       feature_number,
  output logic             frame_accept,
  output logic             offset_drop,
  output logic             feature_drop,
  output logic             next_parity,

  input  logic             offset_error,
  input  logic             feature_error,
  input  logic             drain_ready,
  output logic             abort_pending,
  output logic             abort_parity,
  output logic             flush,

  input  logic [3:0]       convert_events,
  input  logic [1:0]       window_events,

  output logic [1:0][5:0]  set_strips,
  output logic [1:0][9:0]  set_row_pairs,
  output logic [1:0][15:0] set_scale,
  output logic [1:0][4:0]  set_shift,
  output logic [1:0][7:0]  set_zero_point,
  output logic [1:0][7:0]  set_number
);

  // pending set
  logic [5:0]  pending_strips;
  logic [9:0]  pending_row_pairs;
  logic [15:0] pending_scale;
  logic [4:0]  pending_shift;
  logic [7:0]  pending_zero_point;
  logic        load_pending;

  assign load_pending = settings_update | (settings_valid & ~enable);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable <= 1'b0;
      pending_strips <= 6'd1;
      pending_row_pairs <= 10'd7;
      pending_scale <= 16'd1;
      pending_shift <= 5'd0;
      pending_zero_point <= 8'd0;
    end else begin
      if (settings_valid) begin
        enable <= 1'b1;
      end
      if (load_pending) begin
        pending_strips <= settings_strips;
        pending_row_pairs <= settings_row_pairs;
        pending_scale <= settings_scale;
        pending_shift <= settings_shift;
        pending_zero_point <= settings_zero_point;
      end
    end
  end

  // frame start alignment
  // a difference of exactly 128 counts the offset stream as older
  logic       both_hold;
  logic [7:0] number_difference;

  assign both_hold = offset_hold & feature_hold & ~abort_pending;
  assign number_difference = offset_number - feature_number;
  assign frame_accept = both_hold & (number_difference == 8'd0);
  assign offset_drop = both_hold & (number_difference != 8'd0) & number_difference[7];
  assign feature_drop = both_hold & (number_difference != 8'd0) & ~number_difference[7];

  // settings sets by frame parity
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_parity <= 1'b0;
      set_strips <= {2{6'd1}};
      set_row_pairs <= {2{10'd7}};
      set_scale <= {2{16'd1}};
      set_shift <= '0;
      set_zero_point <= '0;
      set_number <= '0;
    end else if (frame_accept) begin
      next_parity <= ~next_parity;
      set_strips[next_parity] <= pending_strips;
      set_row_pairs[next_parity] <= pending_row_pairs;
      set_scale[next_parity] <= pending_scale;
      set_shift[next_parity] <= pending_shift;
      set_zero_point[next_parity] <= pending_zero_point;
      set_number[next_parity] <= offset_number;
    end
  end

  // abort and flush
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      abort_pending <= 1'b0;
      abort_parity <= 1'b0;
      flush <= 1'b0;
    end else begin
      flush <= abort_pending & drain_ready & ~flush;
      if (flush) begin
        abort_pending <= 1'b0;
      end else if ((offset_error | feature_error) & ~abort_pending) begin
        abort_pending <= 1'b1;
        abort_parity <= ~next_parity;
      end
    end
  end

  // sticky status
  logic [7:0] status_events;

  assign status_events = {window_events, convert_events, feature_error, offset_error};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status <= '0;
    end else begin
      status <= (status_clear ? 8'd0 : status) | status_events;
    end
  end

endmodule
