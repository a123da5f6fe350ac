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
  logic         spare_next;
  logic         ready;
  logic         head_pop;
  logic         head_load;
  logic         take;

  assign incoming = {offset_tlast, offset_tuser[15:8], offset_tuser[2:0], offset_tdata};
  assign offset_tready = ready & port_rst_n;
  assign take = offset_tvalid & ready;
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
  logic frame_end;

  assign mismatch = (head_user[0] != first_of_frame) | (head_user[1] != first_of_strip) |
                    head_user[2] | (head_last != last_beat_of_row);
  assign store_ok = (beat[0] | write_space[group]) & ~read_busy[group];
  assign running = (mode == MODE_RUN) & head_valid & ~abort_pending;
  assign consume = running & ~mismatch & store_ok;
  assign fault = running & mismatch;
  assign hunt_drop = (mode == MODE_HUNT) & head_valid & ~head_user[0] & ~abort_pending;
  assign hold_drop = (mode == MODE_HOLD) & frame_drop;
  assign frame_end = consume & last_beat_of_row & row_end & strip_end;

  // a faulty first beat is dropped, otherwise the next search would accept it again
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
