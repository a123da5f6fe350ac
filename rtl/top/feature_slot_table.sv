module feature_slot_table #(
  parameter int LOAD_DELAY = 4
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            flush,
  input  logic            next_parity,
  input  logic [1:0][5:0] set_strips,
  input  logic [1:0][9:0] set_row_pairs,

  input  logic            row_start,
  input  logic            row_done,
  input  logic [9:0]      row_number,
  input  logic [5:0]      row_strip,
  input  logic            row_parity,

  input  logic            free_row,
  input  logic [9:0]      free_row_number,
  input  logic            free_strip,
  input  logic [5:0]      free_strip_number,
  input  logic            free_parity,

  output logic [15:0]     slot_free,
  output logic [5:0]      check_strip,
  output logic            check_parity,
  output logic [10:0]     check_rows,
  output logic            check_all
);

  typedef enum logic [1:0] {
    SLOT_FREE,
    SLOT_LOADING,
    SLOT_LOADED
  } slot_t;

  // a slot holds only rows r with r mod 16 equal to its index, so the tag keeps
  // the upper row bits
  slot_t [15:0]      state;
  logic [15:0][5:0]  tag_row;
  logic [15:0][5:0]  tag_strip;
  logic [15:0]       tag_parity;

  // The last quads of a row reach the partition banks a few cycles after the
  // beat is taken here, so the row is marked loaded only after that delay.
  logic [LOAD_DELAY-1:0]      done_valid;
  logic [LOAD_DELAY-1:0][3:0] done_slot;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      done_valid <= '0;
    end else begin
      done_valid <= {done_valid[LOAD_DELAY-2:0], row_done};
    end
  end

  always_ff @(posedge clk) begin
    done_slot <= {done_slot[LOAD_DELAY-2:0], row_number[3:0]};
  end

  // frees from the fuse unit are applied a cycle late, which only delays a load
  logic       release_row;
  logic [9:0] release_row_number;
  logic       release_strip;
  logic [5:0] release_strip_number;
  logic       release_parity;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      release_row <= 1'b0;
      release_strip <= 1'b0;
    end else begin
      release_row <= free_row;
      release_strip <= free_strip;
    end
  end

  always_ff @(posedge clk) begin
    release_row_number <= free_row_number;
    release_strip_number <= free_strip_number;
    release_parity <= free_parity;
  end

  // row starts are applied a cycle late, which no free or lookup can notice
  logic       start_valid;
  logic [9:0] start_row;
  logic [5:0] start_strip;
  logic       start_parity;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      start_valid <= 1'b0;
    end else begin
      start_valid <= row_start;
    end
  end

  always_ff @(posedge clk) begin
    start_row <= row_number;
    start_strip <= row_strip;
    start_parity <= row_parity;
  end

  // Frees name the row by its tag. The next strip may already hold a slot that
  // its own preload took after an earlier free, and that row must stay.
  for (genvar j = 0; j < 16; j++) begin : gen_slot
    logic own_strip;
    logic own_row;

    assign own_strip = (tag_strip[j] == release_strip_number) & (tag_parity[j] == release_parity);
    assign own_row = (tag_row[j] == release_row_number[9:4]) & (release_row_number[3:0] == 4'(j)) &
                     (tag_strip[j] == release_strip_number) & (tag_parity[j] == release_parity);

    always_ff @(posedge clk) begin
      if (!rst_n || flush || (release_strip && own_strip)) begin
        state[j] <= SLOT_FREE;
      end else if (start_valid && start_row[3:0] == 4'(j)) begin
        state[j] <= SLOT_LOADING;
      end else if (done_valid[LOAD_DELAY-1] && done_slot[LOAD_DELAY-1] == 4'(j)) begin
        state[j] <= SLOT_LOADED;
      end else if (release_row && own_row) begin
        state[j] <= SLOT_FREE;
      end
    end

    always_ff @(posedge clk) begin
      if (start_valid && start_row[3:0] == 4'(j)) begin
        tag_row[j] <= start_row[9:4];
        tag_strip[j] <= start_strip;
        tag_parity[j] <= start_parity;
      end
    end

    assign slot_free[j] = state[j] == SLOT_FREE;
  end

  // Rows of the strip are confirmed in order. The slot of the next row is
  // looked up into registers in one cycle and compared in the next, so the
  // count moves at most every second cycle. A row stays counted after its slot
  // is freed, because no later pair reads it.
  logic [3:0] check_slot;
  logic       looked;
  slot_t      looked_state;
  logic [5:0] looked_row;
  logic [5:0] looked_strip;
  logic       looked_parity;
  logic       row_match;

  assign check_slot = check_rows[3:0];
  assign row_match = looked & (looked_state == SLOT_LOADED) & (looked_row == check_rows[9:4]) &
                     (looked_strip == check_strip) & (looked_parity == check_parity) & ~check_all;

  always_ff @(posedge clk) begin
    if (!rst_n || flush || release_strip) begin
      looked <= 1'b0;
      check_all <= 1'b0;
    end else begin
      looked <= ~looked;
      check_all <= check_rows > {1'b0, set_row_pairs[check_parity]};
    end
  end

  always_ff @(posedge clk) begin
    looked_state <= slot_t'(state[check_slot]);
    looked_row <= tag_row[check_slot];
    looked_strip <= tag_strip[check_slot];
    looked_parity <= tag_parity[check_slot];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_strip <= '0;
      check_parity <= 1'b0;
      check_rows <= '0;
    end else if (flush) begin
      check_strip <= '0;
      check_parity <= next_parity;
      check_rows <= '0;
    end else if (release_strip) begin
      check_rows <= '0;
      if (check_strip == set_strips[check_parity]) begin
        check_strip <= '0;
        check_parity <= ~check_parity;
      end else begin
        check_strip <= check_strip + 6'd1;
      end
    end else if (row_match) begin
      check_rows <= check_rows + 11'd1;
    end
  end

endmodule
