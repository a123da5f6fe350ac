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
  logic         head_landing;
  logic         spare_landing;
  logic         seen_valid;
  logic         ready;
  logic         ready_last;
  logic         ready_next;
  logic         head_present;
  logic         spare_present;
  logic         spare_next;
  logic         head_pop;
  logic         head_load;
  logic         keep;

  assign incoming = {feature_tlast, feature_tuser[15:8], feature_tuser[2:0], feature_tdata};
  assign feature_tready = ready & port_rst_n;

  // TVALID lands in a register of its own, so a beat taken in one cycle is
  // known to be valid only in the next. Until then it counts in its register
  // as landing, and ready is planned as if it were valid.
  assign head_present = head_valid | (head_landing & seen_valid);
  assign spare_present = spare_valid | (spare_landing & seen_valid);
  assign head_load = ~head_present | head_pop;
  assign spare_next = ~head_load & (spare_present | ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
      head_landing <= 1'b0;
      spare_landing <= 1'b0;
      seen_valid <= 1'b0;
      ready <= 1'b0;
      ready_last <= 1'b0;
    end else begin
      head_valid <= ~head_load | spare_present;
      head_landing <= head_load & ~spare_present & ready & keep;
      spare_valid <= ~head_load & spare_present;
      spare_landing <= ~head_load & ~spare_present & ready & keep;
      seen_valid <= feature_tvalid;
      ready <= ready_next;
      ready_last <= ready;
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
    .enable      (~spare_present),
    .test_enable (scan_en),
    .gated_clk   (spare_clk)
  );

  always_ff @(posedge head_clk) begin
    head <= spare_present ? spare : incoming;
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

  // With the skid empty the spare register loads the port in every cycle, so
  // it shows the beat that waits there. A beat seen under a low ready is still
  // waiting, as a presented beat stays until it is taken.
  logic waiting;
  logic waiting_start;

  assign waiting = seen_valid & ~ready_last & ~ready & ~head_present;
  assign waiting_start = waiting & spare[256];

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
  logic first_drop;
  logic frame_end;
  logic near_end;

  assign mismatch = (head_user[0] != first_of_frame) | (head_user[1] != first_of_strip) |
                    (head_user[2] != lateral) | (head_last != last_beat_of_row);
  assign store_ok = lateral ? lateral_ready : (dispatch_free[group] & (~first_of_row | slot_ok));
  assign running = (mode == MODE_RUN) & head_present & ~abort_pending;
  assign consume = running & ~mismatch & store_ok;
  assign fault = running & mismatch;
  assign hunt_drop = (mode == MODE_HUNT) & head_present & ~head_user[0] & ~abort_pending;
  assign hold_drop = (mode == MODE_HOLD) & head_present & frame_drop;
  assign frame_end = consume & lateral & last_beat_of_row & odd_row & last_pair & last_strip;
  assign near_end = lateral & group[1] & pixel_end & odd_row & last_pair & last_strip;

  // the first beat of an aborted frame belongs to that frame, never to the next
  assign first_drop = head_present & first_of_frame & (fault | (mode != MODE_RUN));

  assign head_pop = consume | first_drop | hunt_drop | hold_drop;
  assign error = fault;
  assign hold = mode == MODE_HOLD;
  assign number = head_present ? head_number : spare[266:259];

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
          if (head_present ? head_user[0] & ~first_of_frame : waiting_start & enable) begin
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

  // A frame-start beat is only ever taken after it has been seen. In the last
  // two beats of a frame the port takes a beat only with the skid empty, so the
  // next frame's start stays at the port, and a hunt takes one seen beat at a
  // time. Beats taken in a hunt, or to drop a held start, are not kept.
  assign keep = mode == MODE_RUN;
  assign ready_next = ((mode == MODE_RUN) & ~abort_pending & ~fault & ~frame_end &
                       (near_end ? head_load & ~spare_present & ~ready : ~spare_next)) |
                      ((mode == MODE_HUNT) & enable & ~abort_pending & waiting & ~spare[256]) |
                      ((mode == MODE_HOLD) & ~head_present & (frame_accept | frame_drop));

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
    end else if (first_drop) begin
      first_of_frame <= 1'b0;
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
