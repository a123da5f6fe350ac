module dfa_group #(
  parameter int CHANNELS_PER_LANE = 4
) (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic        scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic        scan_out,
  input  logic        tap_valid,
  output logic        tap_ready,
  input  logic [10:0] tap_y,
  input  logic [10:0] tap_x,
  input  logic [15:0] tap_dy,
  input  logic [15:0] tap_dx,
  input  logic [16:0] tap_weight,
  input  logic [3:0]  tap_index,
  input  logic [9:0]  tap_last_row,
  input  logic [9:0]  tap_last_column,
  input  logic        tile_valid,
  input  logic [63:0] tile_data,
  input  logic [1:0]  tile_quad,
  input  logic [3:0]  tile_slot,
  input  logic [4:0]  tile_column,
  output logic        aligned_valid,
  output logic [63:0] aligned_data,
  output logic [1:0]  aligned_status
);

  localparam int WORD_BITS = 16 * CHANNELS_PER_LANE;
  localparam int TAP_BITS = 95;

  // chains are stitched in the netlist
  assign scan_out = 1'b0;

  // port registers; scan_en and scan_in stay unregistered because they must
  // reach the scan cells and clock gates in the cycle they change
  logic        reset_n;
  logic        tap_valid_in;
  logic [10:0] tap_y_in;
  logic [10:0] tap_x_in;
  logic [15:0] tap_dy_in;
  logic [15:0] tap_dx_in;
  logic [16:0] tap_weight_in;
  logic [3:0]  tap_index_in;
  logic [9:0]  tap_last_row_in;
  logic [9:0]  tap_last_column_in;
  logic        tile_valid_in;
  logic [63:0] tile_data_in;
  logic [1:0]  tile_quad_in;
  logic [3:0]  tile_slot_in;
  logic [4:0]  tile_column_in;

  always_ff @(posedge core_clk) begin
    reset_n <= rst_n;
    tap_valid_in <= tap_valid;
    tap_y_in <= tap_y;
    tap_x_in <= tap_x;
    tap_dy_in <= tap_dy;
    tap_dx_in <= tap_dx;
    tap_weight_in <= tap_weight;
    tap_index_in <= tap_index;
    tap_last_row_in <= tap_last_row;
    tap_last_column_in <= tap_last_column;
    tile_valid_in <= tile_valid;
    tile_data_in <= tile_data;
    tile_quad_in <= tile_quad;
    tile_slot_in <= tile_slot;
    tile_column_in <= tile_column;
  end

  // tap fifo
  logic                fetch;
  logic                fetch_valid;
  logic [TAP_BITS-1:0] fetch_data;
  logic [10:0]         fetch_y;
  logic [10:0]         fetch_x;
  logic [15:0]         fetch_dy;
  logic [15:0]         fetch_dx;
  logic [16:0]         fetch_weight;
  logic [3:0]          fetch_index;
  logic [9:0]          fetch_last_row;
  logic [9:0]          fetch_last_column;

  group_tap_fifo #(
    .WIDTH (TAP_BITS)
  ) u_tap_fifo (
    .clk        (core_clk),
    .rst_n      (reset_n),
    .scan_en    (scan_en),
    .push_valid (tap_valid_in),
    .push_data  ({tap_y_in, tap_x_in, tap_dy_in, tap_dx_in, tap_weight_in, tap_index_in,
                  tap_last_row_in, tap_last_column_in}),
    .push_ready (tap_ready),
    .pop        (fetch),
    .pop_valid  (fetch_valid),
    .pop_data   (fetch_data)
  );

  assign {fetch_y, fetch_x, fetch_dy, fetch_dx, fetch_weight, fetch_index,
          fetch_last_row, fetch_last_column} = fetch_data;

  // address generator
  logic             advance;
  logic             generated_valid;
  logic [3:0][12:0] tap_corner_weight;
  logic [3:0]       tap_corner_valid;
  logic [1:0][2:0]  tap_row_address;
  logic [4:0]       tap_column_first;
  logic [4:0]       tap_column_second;
  logic             tap_row_parity;
  logic             tap_first;
  logic             tap_last;
  logic [1:0]       tap_status;

  group_address_generator u_address_generator (
    .clk               (core_clk),
    .rst_n             (reset_n),
    .scan_en           (scan_en),
    .advance           (advance),
    .fetch_valid       (fetch_valid),
    .fetch             (fetch),
    .fetch_y           (fetch_y),
    .fetch_x           (fetch_x),
    .fetch_dy          (fetch_dy),
    .fetch_dx          (fetch_dx),
    .fetch_weight      (fetch_weight),
    .fetch_index       (fetch_index),
    .fetch_last_row    (fetch_last_row),
    .fetch_last_column (fetch_last_column),
    .tap_valid         (generated_valid),
    .tap_corner_weight (tap_corner_weight),
    .tap_corner_valid  (tap_corner_valid),
    .tap_row_address   (tap_row_address),
    .tap_column_first  (tap_column_first),
    .tap_column_second (tap_column_second),
    .tap_row_parity    (tap_row_parity),
    .tap_first         (tap_first),
    .tap_last          (tap_last),
    .tap_status        (tap_status)
  );

  // tile writer
  logic             write_pending;
  logic             write_parity;
  logic [7:0]       write_address;
  logic [3:0][63:0] write_data;

  group_tile_writer u_tile_writer (
    .clk           (core_clk),
    .rst_n         (reset_n),
    .scan_en       (scan_en),
    .tile_valid    (tile_valid_in),
    .tile_data     (tile_data_in),
    .tile_quad     (tile_quad_in),
    .tile_slot     (tile_slot_in),
    .tile_column   (tile_column_in),
    .write_pending (write_pending),
    .write_parity  (write_parity),
    .write_address (write_address),
    .write_data    (write_data)
  );

  // bank arbiter
  logic [7:0]           bank_enable;
  logic [7:0]           bank_write;
  logic [7:0][7:0]      bank_address;
  logic [1:0][3:0][1:0] lane_select;
  logic                 lane_valid;
  logic                 lane_first;
  logic                 lane_last;
  logic                 lane_phase;
  logic [1:0]           lane_status;
  logic [3:0][12:0]     lane_corner_weight_early;

  group_bank_arbiter u_bank_arbiter (
    .clk                      (core_clk),
    .rst_n                    (reset_n),
    .scan_en                  (scan_en),
    .tap_valid                (generated_valid),
    .tap_corner_weight        (tap_corner_weight),
    .tap_corner_valid         (tap_corner_valid),
    .tap_row_address          (tap_row_address),
    .tap_column_first         (tap_column_first),
    .tap_column_second        (tap_column_second),
    .tap_row_parity           (tap_row_parity),
    .tap_first                (tap_first),
    .tap_last                 (tap_last),
    .tap_status               (tap_status),
    .advance                  (advance),
    .write_pending            (write_pending),
    .write_parity             (write_parity),
    .write_address            (write_address),
    .bank_enable              (bank_enable),
    .bank_write               (bank_write),
    .bank_address             (bank_address),
    .lane_select              (lane_select),
    .lane_valid               (lane_valid),
    .lane_first               (lane_first),
    .lane_last                (lane_last),
    .lane_phase               (lane_phase),
    .lane_status              (lane_status),
    .lane_corner_weight_early (lane_corner_weight_early)
  );

  // tile banks, bank 4 * p + b is row parity p, column class b
  logic [7:0][63:0] bank_data;

  for (genvar n = 0; n < 8; n++) begin : gen_bank
    sram_256x64 u_bank (
      .clk        (core_clk),
      .enable     (bank_enable[n]),
      .write      (bank_write[n]),
      .address    (bank_address[n]),
      .write_data (write_data[n % 4]),
      .read_data  (bank_data[n])
    );
  end

  // crossbar
  logic [1:0][3:0][63:0] lane_feature;

  group_bank_crossbar u_bank_crossbar (
    .clk       (core_clk),
    .bank_data (bank_data),
    .select    (lane_select),
    .feature   (lane_feature)
  );

  // lanes, lane 0 takes quads 0 and 1, lane 1 quads 2 and 3
  logic [1:0][WORD_BITS-1:0] result_first;
  logic [1:0][WORD_BITS-1:0] result_second;

  for (genvar lane = 0; lane < 2; lane++) begin : gen_lane
    group_lane #(
      .CHANNELS_PER_LANE (CHANNELS_PER_LANE)
    ) u_lane (
      .clk                 (core_clk),
      .rst_n               (reset_n),
      .scan_en             (scan_en),
      .corner_weight_early (lane_corner_weight_early),
      .feature             (lane_feature[lane]),
      .valid               (lane_valid),
      .first               (lane_first),
      .last                (lane_last),
      .phase               (lane_phase),
      .result_first        (result_first[lane]),
      .result_second       (result_second[lane])
    );
  end

  // result port
  group_result_port #(
    .WORD_BITS (WORD_BITS)
  ) u_result_port (
    .clk            (core_clk),
    .rst_n          (reset_n),
    .scan_en        (scan_en),
    .lane_valid     (lane_valid),
    .lane_first     (lane_first),
    .lane_last      (lane_last),
    .lane_phase     (lane_phase),
    .lane_status    (lane_status),
    .result_first   (result_first),
    .result_second  (result_second),
    .aligned_valid  (aligned_valid),
    .aligned_data   (aligned_data),
    .aligned_status (aligned_status)
  );

endmodule
