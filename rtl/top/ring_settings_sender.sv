module ring_settings_sender (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        commit,
  input  logic        commit_clear,
  input  logic [5:0]  strips,
  input  logic [9:0]  row_pairs,
  input  logic [15:0] scale,
  input  logic [4:0]  shift,
  input  logic [7:0]  zero_point,
  output logic        transfer_busy,

  output logic        settings_request,
  input  logic        settings_acknowledge,
  input  logic        settings_want,
  output logic [5:0]  held_strips,
  output logic [9:0]  held_row_pairs,
  output logic [15:0] held_scale,
  output logic [4:0]  held_shift,
  output logic [7:0]  held_zero_point,
  output logic        held_commit,
  output logic        held_clear
);

  typedef enum logic [1:0] {
    TRANSFER_IDLE,
    TRANSFER_LOAD,
    TRANSFER_REQUEST,
    TRANSFER_RELEASE
  } transfer_state_t;

  transfer_state_t transfer_state;
  logic            commit_pending;
  logic            clear_pending;

  // handshake synchronizers
  // The acknowledge synchronizer has no reset, so the acknowledge is still seen during a
  // ring reset, when it decides whether the held set may be reset.
  logic acknowledge_seen;
  logic want_seen;

  sync_bit u_acknowledge_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .data_in  (settings_acknowledge),
    .data_out (acknowledge_seen)
  );

  sync_bit u_want_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (settings_want),
    .data_out (want_seen)
  );

  // transfer start
  logic queued;
  logic start_queued;
  logic start_want;

  assign queued = commit_pending || clear_pending;
  assign start_queued = transfer_state == TRANSFER_IDLE && queued && !acknowledge_seen;
  assign start_want = transfer_state == TRANSFER_IDLE && !queued && want_seen && !acknowledge_seen;

  // pending commit and clear
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_pending <= 1'b0;
      clear_pending <= 1'b0;
    end else begin
      commit_pending <= (commit_pending && !start_queued) || commit;
      clear_pending <= (clear_pending && !start_queued) || commit_clear;
    end
  end

  assign transfer_busy = transfer_state != TRANSFER_IDLE || queued;

  // four-phase handshake
  // The held set is loaded one ring cycle ahead of the request, so it has settled
  // before the core can see the request.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      transfer_state <= TRANSFER_IDLE;
      settings_request <= 1'b0;
    end else begin
      case (transfer_state)
        TRANSFER_IDLE: begin
          if (start_queued || start_want) begin
            transfer_state <= TRANSFER_LOAD;
          end
        end
        TRANSFER_LOAD: begin
          transfer_state <= TRANSFER_REQUEST;
          settings_request <= 1'b1;
        end
        TRANSFER_REQUEST: begin
          if (acknowledge_seen) begin
            transfer_state <= TRANSFER_RELEASE;
            settings_request <= 1'b0;
          end
        end
        TRANSFER_RELEASE: begin
          if (!acknowledge_seen) begin
            transfer_state <= TRANSFER_IDLE;
          end
        end
      endcase
    end
  end

  // held set
  // A ring reset returns the held set to the reset values only after the request and
  // the seen acknowledge have both been low for two cycles, so the core never copies
  // it while it changes. Otherwise the set changes only on a commit, so a core that asks
  // for a copy after its reset gets the committed set.
  logic handshake_quiet;
  logic handshake_quiet_previous;

  assign handshake_quiet = !settings_request && !acknowledge_seen;

  always_ff @(posedge clk) begin
    handshake_quiet_previous <= handshake_quiet;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      if (handshake_quiet && handshake_quiet_previous) begin
        held_strips <= 6'd1;
        held_row_pairs <= 10'd7;
        held_scale <= 16'd1;
        held_shift <= 5'd0;
        held_zero_point <= 8'd0;
        held_commit <= 1'b0;
        held_clear <= 1'b0;
      end
    end else if (start_queued) begin
      if (commit_pending) begin
        held_strips <= strips;
        held_row_pairs <= row_pairs;
        held_scale <= scale;
        held_shift <= shift;
        held_zero_point <= zero_point;
      end
      held_commit <= commit_pending;
      held_clear <= clear_pending;
    end else if (start_want) begin
      held_commit <= 1'b0;
      held_clear <= 1'b0;
    end
  end

endmodule
