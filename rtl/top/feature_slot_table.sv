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

  slot_t [15:0]      state;
  logic [15:0][9:0]  tag_row;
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

  // Frees name the row by its tag. The next strip may already hold a slot that
  // its own preload took after an earlier free, and that row must stay.
  for (genvar j = 0; j < 16; j++) begin : gen_slot
    logic own_strip;
    logic own_row;

    assign own_strip = (tag_strip[j] == free_strip_number) & (tag_parity[j] == free_parity);
    assign own_row = (tag_row[j] == free_row_number) & (tag_strip[j] == free_strip_number) &
                     (tag_parity[j] == free_parity);

    always_ff @(posedge clk) begin
      if (!rst_n || flush || (free_strip && own_strip)) begin
        state[j] <= SLOT_FREE;
      end else if (row_start && row_number[3:0] == 4'(j)) begin
        state[j] <= SLOT_LOADING;
      end else if (done_valid[LOAD_DELAY-1] && done_slot[LOAD_DELAY-1] == 4'(j)) begin
        state[j] <= SLOT_LOADED;
      end else if (free_row && own_row) begin
        state[j] <= SLOT_FREE;
      end
    end

    always_ff @(posedge clk) begin
      if (row_start && row_number[3:0] == 4'(j)) begin
        tag_row[j] <= row_number;
        tag_strip[j] <= row_strip;
        tag_parity[j] <= row_parity;
      end
    end

    assign slot_free[j] = state[j] == SLOT_FREE;
  end

  // Rows of the strip are confirmed in order, one slot lookup a cycle. A row
  // stays counted after its slot is freed, because no later pair reads it.
  logic [3:0] check_slot;
  logic       row_match;

  assign check_slot = check_rows[3:0];
  assign row_match = (state[check_slot] == SLOT_LOADED) &
                     (tag_row[check_slot] == check_rows[9:0]) &
                     (tag_strip[check_slot] == check_strip) &
                     (tag_parity[check_slot] == check_parity);
  assign check_all = check_rows > {1'b0, set_row_pairs[check_parity]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_strip <= '0;
      check_parity <= 1'b0;
      check_rows <= '0;
    end else if (flush) begin
      check_strip <= '0;
      check_parity <= next_parity;
      check_rows <= '0;
    end else if (free_strip) begin
      check_rows <= '0;
      if (check_strip == set_strips[check_parity]) begin
        check_strip <= '0;
        check_parity <= ~check_parity;
      end else begin
        check_strip <= check_strip + 6'd1;
      end
    end else if (row_match && !check_all) begin
      check_rows <= check_rows + 11'd1;
    end
  end

endmodule
