module feature_ingress (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            port_rst_n,
  input  logic            scan_en,

  input  logic [255:0]    feature_tdata,
  input  logic            feature_tvalid,
  output logic            feature_tready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0]     feature_tuser,
  // verilator lint_on UNUSEDSIGNAL
  input  logic            feature_tlast,

  input  logic            enable,
  input  logic            frame_accept,
  input  logic            frame_drop,
  input  logic            abort_pending,
  input  logic            flush,
  input  logic            next_parity,
  input  logic [1:0][5:0] set_strips,
  input  logic [1:0][9:0] set_row_pairs,
  output logic            hold,
  output logic [7:0]      number,
  output logic            error,

  input  logic [15:0]     slot_free,
  output logic            row_start,
  output logic            row_done,
  output logic [9:0]      row_number,
  output logic [5:0]      row_strip,
  output logic            row_parity,

  output logic [3:0]      coarse_valid,
  output logic [255:0]    coarse_data,
  output logic [3:0]      coarse_slot,
  output logic [4:0]      coarse_column,
  input  logic [3:0]      dispatch_free,

  output logic            lateral_valid,
  output logic [1:0]      lateral_group,
  output logic [255:0]    lateral_data,
  input  logic            lateral_ready
);

  typedef enum logic [1:0] {
    MODE_HUNT,
    MODE_HOLD,
    MODE_RUN,
    MODE_STOP
  } mode_t;

  typedef enum logic [1:0] {
    PHASE_PRELOAD,
    PHASE_COARSE,
    PHASE_LATERAL
  } phase_t;

  // input skid buffer, keeping only the user bits that are checked
  // tready comes from its own register to keep the port path short
  logic [267:0] incoming;
  logic [267:0] head;
  logic [267:0] spare;
  logic         head_valid;
  logic         spare_valid;
  logic         spare_next;
  logic         ready;
  logic         head_pop;
  logic         head_load;
  logic         take;

  assign incoming = {feature_tlast, feature_tuser[15:8], feature_tuser[2:0], feature_tdata};
  assign feature_tready = ready & port_rst_n;
  assign take = feature_tvalid & ready;
  assign head_load = ~head_valid | head_pop;
  assign spare_next = ~head_load & (spare_valid | take);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
      ready <= 1'b0;
    end else begin
      if (head_load) begin
        head_valid <= spare_valid | take;
      end
      spare_valid <= spare_next;
      ready <= enable & ~spare_next;
    end
  end

  logic head_clk;
  logic spare_clk;

  clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (~spare_valid),
    .test_enable (scan_en),
    .gated_clk   (spare_clk)
  );

  always_ff @(posedge head_clk) begin
    head <= spare_valid ? spare : incoming;
  end

  always_ff @(posedge spare_clk) begin
    spare <= incoming;
  end

  logic [255:0] head_data;
  logic [2:0]   head_user;
  logic [7:0]   head_number;
  logic         head_last;

  assign head_data = head[255:0];
  assign head_user = head[258:256];
  assign head_number = head[266:259];
  assign head_last = head[267];

  // position of the expected beat
  mode_t       mode;
  phase_t      phase;
  logic        parity;
  logic [5:0]  strip;
  logic [9:0]  pair;
  logic [9:0]  coarse_row;
  logic [4:0]  column;
  logic [1:0]  group;
  logic [4:0]  pixel;
  logic        odd_row;
  logic        first_of_frame;
  logic        first_of_strip;
  logic        first_of_row;
  logic        slot_ok;

  logic [9:0]  last_row;
  logic        last_strip;
  logic [4:0]  first_column;
  logic [4:0]  last_column;
  logic        lateral;
  logic        column_end;
  logic        pixel_end;
  logic        last_beat_of_row;
  logic        last_pair;
  logic        preload_end;
  logic        tall_frame;
  logic [10:0] next_coarse_row;
  logic        next_coarse_exists;

  assign last_row = set_row_pairs[parity];
  assign first_column = (strip == 6'd0) ? 5'd8 : 5'd0;
  assign last_column = last_strip ? 5'd23 : 5'd31;
  assign lateral = phase == PHASE_LATERAL;
  assign pixel_end = &pixel;
  assign last_beat_of_row = (&group) & (lateral ? pixel_end : column_end);
  assign next_coarse_row = {1'b0, pair} + 11'd9;

  // Position compares are taken a cycle ahead. Each is read at least three
  // beats after the counter or the frame settings behind it last changed.
  always_ff @(posedge clk) begin
    last_strip <= strip == set_strips[parity];
    column_end <= column == last_column;
    last_pair <= pair == last_row;
    preload_end <= (coarse_row == 10'd7) | (coarse_row == last_row);
    tall_frame <= last_row >= 10'd8;
    next_coarse_exists <= next_coarse_row <= {1'b0, last_row};
  end

  // order check
  logic mismatch;
  logic store_ok;
  logic running;
  logic consume;
  logic fault;
  logic hunt_drop;
  logic hold_drop;
  logic frame_end;

  assign mismatch = (head_user[0] != first_of_frame) | (head_user[1] != first_of_strip) |
                    (head_user[2] != lateral) | (head_last != last_beat_of_row);
  assign store_ok = lateral ? lateral_ready : (dispatch_free[group] & (~first_of_row | slot_ok));
  assign running = (mode == MODE_RUN) & head_valid & ~abort_pending;
  assign consume = running & ~mismatch & store_ok;
  assign fault = running & mismatch;
  assign hunt_drop = (mode == MODE_HUNT) & head_valid & ~head_user[0] & ~abort_pending;
  assign hold_drop = (mode == MODE_HOLD) & frame_drop;
  assign frame_end = consume & lateral & last_beat_of_row & odd_row & last_pair & last_strip;

  assign head_pop = consume | (fault & first_of_frame) | hunt_drop | hold_drop;
  assign error = fault;
  assign hold = mode == MODE_HOLD;
  assign number = head_number;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mode <= MODE_HUNT;
    end else if (flush) begin
      mode <= MODE_HUNT;
    end else if (abort_pending || fault) begin
      mode <= MODE_STOP;
    end else begin
      case (mode)
        MODE_HUNT: begin
          if (head_valid && head_user[0]) begin
            mode <= MODE_HOLD;
          end
        end
        MODE_HOLD: begin
          if (frame_accept) begin
            mode <= MODE_RUN;
          end else if (frame_drop) begin
            mode <= MODE_HUNT;
          end
        end
        MODE_RUN: begin
          if (frame_end) begin
            mode <= MODE_HUNT;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // The slot of the coming row is looked up one cycle ahead. The flag is stale
  // for one cycle after the row changes, when it still shows the old row's slot
  // as taken, so a row start is only ever delayed by it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_ok <= 1'b0;
    end else begin
      slot_ok <= slot_free[coarse_row[3:0]];
    end
  end

  // stream order
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= PHASE_PRELOAD;
      parity <= 1'b0;
      strip <= '0;
      pair <= '0;
      coarse_row <= '0;
      column <= '0;
      group <= '0;
      pixel <= '0;
      odd_row <= 1'b0;
      first_of_frame <= 1'b0;
      first_of_strip <= 1'b0;
      first_of_row <= 1'b0;
    end else if (frame_accept) begin
      phase <= PHASE_PRELOAD;
      parity <= next_parity;
      strip <= '0;
      pair <= '0;
      coarse_row <= '0;
      column <= 5'd8;
      group <= '0;
      pixel <= '0;
      odd_row <= 1'b0;
      first_of_frame <= 1'b1;
      first_of_strip <= 1'b1;
      first_of_row <= 1'b1;
    end else if (consume) begin
      first_of_frame <= 1'b0;
      first_of_strip <= 1'b0;
      first_of_row <= 1'b0;
      group <= group + 2'd1;
      if (&group) begin
        if (!lateral) begin
          if (!column_end) begin
            column <= column + 5'd1;
          end else if (phase == PHASE_COARSE) begin
            phase <= PHASE_LATERAL;
            odd_row <= 1'b0;
          end else if (preload_end) begin
            pair <= '0;
            if (tall_frame) begin
              phase <= PHASE_COARSE;
              coarse_row <= 10'd8;
              column <= first_column;
              first_of_row <= 1'b1;
            end else begin
              phase <= PHASE_LATERAL;
              odd_row <= 1'b0;
            end
          end else begin
            coarse_row <= coarse_row + 10'd1;
            column <= first_column;
            first_of_row <= 1'b1;
          end
        end else begin
          pixel <= pixel + 5'd1;
          if (pixel_end) begin
            odd_row <= ~odd_row;
            if (odd_row) begin
              if (last_pair) begin
                phase <= PHASE_PRELOAD;
                strip <= strip + 6'd1;
                coarse_row <= '0;
                column <= '0;
                first_of_strip <= 1'b1;
                first_of_row <= 1'b1;
              end else begin
                pair <= pair + 10'd1;
                if (next_coarse_exists) begin
                  phase <= PHASE_COARSE;
                  coarse_row <= next_coarse_row[9:0];
                  column <= first_column;
                  first_of_row <= 1'b1;
                end
              end
            end
          end
        end
      end
    end
  end

  // coarse beats to the partitions, lateral beats to the buffer
  for (genvar g = 0; g < 4; g++) begin : gen_coarse
    assign coarse_valid[g] = consume & ~lateral & (group == 2'(g));
  end

  assign coarse_data = head_data;
  assign coarse_slot = coarse_row[3:0];
  assign coarse_column = column;

  assign row_start = consume & ~lateral & first_of_row;
  assign row_done = consume & ~lateral & last_beat_of_row;
  assign row_number = coarse_row;
  assign row_strip = strip;
  assign row_parity = parity;

  // a lateral beat is offered until the buffer has written both of its words
  assign lateral_valid = running & ~mismatch & lateral;
  assign lateral_group = group;
  assign lateral_data = head_data;

endmodule
