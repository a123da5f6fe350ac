module group_bank_arbiter (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 tap_valid,
  input  logic [3:0][12:0]     tap_corner_weight,
  input  logic [3:0]           tap_corner_valid,
  input  logic [1:0][2:0]      tap_row_address,
  input  logic [4:0]           tap_column_first,
  input  logic [4:0]           tap_column_second,
  input  logic                 tap_row_parity,
  input  logic                 tap_first,
  input  logic                 tap_last,
  input  logic [1:0]           tap_status,
  output logic                 advance,

  input  logic                 write_pending,
  input  logic                 write_parity,
  input  logic [7:0]           write_address,

  output logic [7:0]           bank_enable,
  output logic [7:0]           bank_write,
  output logic [7:0][7:0]      bank_address,
  output logic [1:0][3:0][1:0] lane_select,

  output logic                 lane_valid,
  output logic                 lane_first,
  output logic                 lane_last,
  output logic                 lane_phase,
  output logic [1:0]           lane_status,
  output logic [3:0][12:0]     lane_corner_weight_early
);

  // read stage, one tap for two cycles
  logic             read_valid;
  logic             read_phase;
  logic             read_clk;
  logic [3:0][12:0] read_corner_weight;
  logic [3:0]       read_corner_valid;
  logic [1:0][2:0]  read_row_address;
  logic [4:0]       read_column_first;
  logic [4:0]       read_column_second;
  logic             read_row_parity;
  logic             read_first;
  logic             read_last;
  logic [1:0]       read_status;
  logic             issue;

  assign issue = read_valid & ~write_pending;
  assign advance = ~read_valid | (read_phase & ~write_pending);

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (advance & tap_valid),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_corner_weight <= tap_corner_weight;
    read_corner_valid <= tap_corner_valid;
    read_row_address <= tap_row_address;
    read_column_first <= tap_column_first;
    read_column_second <= tap_column_second;
    read_row_parity <= tap_row_parity;
    read_first <= tap_first;
    read_last <= tap_last;
    read_status <= tap_status;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_phase <= 1'b0;
    end else if (advance) begin
      read_valid <= tap_valid;
      read_phase <= 1'b0;
    end else if (issue) begin
      read_phase <= 1'b1;
    end
  end

  // corners by bank parity p and column class parity e
  // both lanes read the same corner in slot 2 * p + e, lane 0 from bank
  // (p, e) or (p, e + 2) and lane 1 from the other one
  logic [3:0]       slot_valid;
  logic [3:0][12:0] slot_weight;
  logic [3:0][7:0]  slot_address;
  logic [3:0]       slot_upper;

  for (genvar p = 0; p < 2; p++) begin : gen_slot_parity
    for (genvar e = 0; e < 2; e++) begin : gen_slot_class
      logic row_index;
      logic column_index;
      logic class_carry;

      assign row_index = read_row_parity ^ 1'(p);
      assign column_index = read_column_first[0] ^ read_phase ^ 1'(e);
      assign slot_valid[2 * p + e] = read_corner_valid[{row_index, column_index}];
      assign slot_weight[2 * p + e] = read_corner_weight[{row_index, column_index}];
      assign slot_address[2 * p + e] = {read_row_address[p], column_index ? read_column_second : read_column_first};

      // lane 0 reads column class (column + phase) mod 4, whose bit 1 picks the bank
      assign class_carry = (read_column_first[0] & column_index) | (read_column_first[0] & read_phase)
                         | (column_index & read_phase);
      assign slot_upper[2 * p + e] = read_column_first[1] ^ class_carry;
    end
  end

  // bank controls, registered next to the macros
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_enable <= '0;
      bank_write <= '0;
    end else begin
      for (int n = 0; n < 8; n++) begin
        if (write_pending) begin
          bank_enable[n] <= write_parity == n[2];
          bank_write[n] <= write_parity == n[2];
        end else begin
          bank_enable[n] <= issue & slot_valid[{n[2], n[0]}];
          bank_write[n] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int n = 0; n < 8; n++) begin
      bank_address[n] <= write_pending ? write_address : slot_address[{n[2], n[0]}];
    end
  end

  // crossbar selects, zero for an unused corner so that its bank is never looked at
  logic [1:0][3:0][1:0] select_next;

  for (genvar s = 0; s < 4; s++) begin : gen_select
    assign select_next[0][s] = {2{issue & slot_valid[s]}} & {slot_upper[s], ~slot_upper[s]};
    assign select_next[1][s] = {2{issue & slot_valid[s]}} & {~slot_upper[s], slot_upper[s]};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_select <= '0;
    end else begin
      lane_select <= select_next;
    end
  end

  // lane controls, delayed to meet the crossbar output; the lanes take the
  // corner weights one cycle earlier and register them as booth digits
  logic [2:0]            delay_valid;
  logic [2:0]            delay_first;
  logic [2:0]            delay_last;
  logic [2:0]            delay_phase;
  logic [2:0][1:0]       delay_status;
  logic [1:0][3:0][12:0] delay_weight;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      delay_valid <= '0;
    end else begin
      delay_valid <= {delay_valid[1:0], issue};
    end
  end

  always_ff @(posedge clk) begin
    delay_first <= {delay_first[1:0], read_first};
    delay_last <= {delay_last[1:0], read_last};
    delay_phase <= {delay_phase[1:0], read_phase};
    delay_status <= {delay_status[1:0], read_status};
    delay_weight <= {delay_weight[0], slot_weight};
  end

  assign lane_valid = delay_valid[2];
  assign lane_first = delay_first[2];
  assign lane_last = delay_last[2];
  assign lane_phase = delay_phase[2];
  assign lane_status = delay_status[2];
  assign lane_corner_weight_early = delay_weight[1];

endmodule
