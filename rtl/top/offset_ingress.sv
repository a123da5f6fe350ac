module offset_ingress (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            port_rst_n,
  input  logic            scan_en,

  input  logic [255:0]    offset_tdata,
  input  logic            offset_tvalid,
  output logic            offset_tready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0]     offset_tuser,
  // verilator lint_on UNUSEDSIGNAL
  input  logic            offset_tlast,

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

  output logic [3:0]      write_valid,
  output logic            write_half,
  output logic [255:0]    write_data,
  input  logic [3:0]      write_space,
  input  logic [3:0]      read_busy
);

  typedef enum logic [1:0] {
    MODE_HUNT,
    MODE_HOLD,
    MODE_RUN,
    MODE_STOP
  } mode_t;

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

  assign incoming = {offset_tlast, offset_tuser[15:8], offset_tuser[2:0], offset_tdata};
  assign offset_tready = ready & port_rst_n;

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
      seen_valid <= offset_tvalid;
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
  mode_t      mode;
  logic       parity;
  logic [2:0] beat;
  logic [4:0] column;
  logic [10:0] row;
  logic [5:0] strip;
  logic       first_of_frame;
  logic       first_of_strip;
  logic       row_end;
  logic       strip_end;
  logic       last_beat_of_row;
  logic [1:0] group;

  assign group = beat[2:1];

  // Ends of row and strip are compared a cycle ahead. They are read only at the
  // last beat of a strip row, long after the row or the frame settings changed.
  always_ff @(posedge clk) begin
    row_end <= row == {set_row_pairs[parity], 1'b1};
    strip_end <= strip == set_strips[parity];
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
                    head_user[2] | (head_last != last_beat_of_row);
  assign store_ok = (beat[0] | write_space[group]) & ~read_busy[group];
  assign running = (mode == MODE_RUN) & head_present & ~abort_pending;
  assign consume = running & ~mismatch & store_ok;
  assign fault = running & mismatch;
  assign hunt_drop = (mode == MODE_HUNT) & head_present & ~head_user[0] & ~abort_pending;
  assign hold_drop = (mode == MODE_HOLD) & head_present & frame_drop;
  assign frame_end = consume & last_beat_of_row & row_end & strip_end;
  assign near_end = (&column) & (&beat[2:1]) & row_end & strip_end;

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

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      parity <= 1'b0;
      beat <= '0;
      column <= '0;
      row <= '0;
      strip <= '0;
      first_of_frame <= 1'b0;
      first_of_strip <= 1'b0;
      last_beat_of_row <= 1'b0;
    end else if (frame_accept) begin
      parity <= next_parity;
      beat <= '0;
      column <= '0;
      row <= '0;
      strip <= '0;
      first_of_frame <= 1'b1;
      first_of_strip <= 1'b1;
      last_beat_of_row <= 1'b0;
    end else if (first_drop) begin
      first_of_frame <= 1'b0;
    end else if (consume) begin
      first_of_frame <= 1'b0;
      first_of_strip <= 1'b0;
      last_beat_of_row <= (beat == 3'd6) & (&column);
      beat <= beat + 3'd1;
      if (&beat) begin
        column <= column + 5'd1;
        if (&column) begin
          if (row_end) begin
            row <= '0;
            strip <= strip + 6'd1;
            first_of_strip <= 1'b1;
          end else begin
            row <= row + 11'd1;
          end
        end
      end
    end
  end

  // buffer writes
  for (genvar g = 0; g < 4; g++) begin : gen_write
    assign write_valid[g] = consume & (group == 2'(g));
  end

  assign write_half = beat[0];
  assign write_data = head_data;

endmodule
