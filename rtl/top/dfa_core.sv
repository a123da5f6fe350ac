module dfa_core (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             port_rst_n,
  input  logic             scan_en,

  input  logic [255:0]     offset_tdata,
  input  logic             offset_tvalid,
  output logic             offset_tready,
  input  logic [15:0]      offset_tuser,
  input  logic             offset_tlast,

  input  logic [255:0]     feature_tdata,
  input  logic             feature_tvalid,
  output logic             feature_tready,
  input  logic [15:0]      feature_tuser,
  input  logic             feature_tlast,

  output logic [127:0]     fused_tdata,
  output logic             fused_tvalid,
  input  logic             fused_tready,
  output logic [15:0]      fused_tuser,
  output logic             fused_tlast,

  input  logic             settings_valid,
  input  logic             settings_update,
  input  logic [5:0]       settings_strips,
  input  logic [9:0]       settings_row_pairs,
  input  logic [15:0]      settings_scale,
  input  logic [4:0]       settings_shift,
  input  logic [7:0]       settings_zero_point,
  input  logic             status_clear,
  output logic [7:0]       status,

  output logic [3:0]       tap_valid,
  input  logic [3:0]       tap_ready,
  output logic [3:0][10:0] tap_y,
  output logic [3:0][10:0] tap_x,
  output logic [3:0][15:0] tap_dy,
  output logic [3:0][15:0] tap_dx,
  output logic [3:0][16:0] tap_weight,
  output logic [3:0][3:0]  tap_index,
  output logic [3:0][9:0]  tap_last_row,
  output logic [3:0][9:0]  tap_last_column,

  output logic [3:0]       tile_valid,
  output logic [3:0][63:0] tile_data,
  output logic [3:0][1:0]  tile_quad,
  output logic [3:0][3:0]  tile_slot,
  output logic [3:0][4:0]  tile_column,

  input  logic [3:0]       aligned_valid,
  input  logic [3:0][63:0] aligned_data,
  input  logic [3:0][1:0]  aligned_status
);

  localparam int RESULT_DEPTH = 3;
  localparam int COUNT_BITS = $clog2(RESULT_DEPTH + 1);

  // frame control
  logic             enable;
  logic             offset_hold;
  logic [7:0]       offset_number;
  logic             feature_hold;
  logic [7:0]       feature_number;
  logic             frame_accept;
  logic             offset_drop;
  logic             feature_drop;
  logic             next_parity;
  logic             offset_error;
  logic             feature_error;
  logic             drain_ready;
  logic             abort_pending;
  logic             abort_parity;
  logic             flush;
  logic [3:0]       convert_events;
  logic [1:0]       window_events;
  logic [1:0][5:0]  set_strips;
  logic [1:0][9:0]  set_row_pairs;
  logic [1:0][15:0] set_scale;
  logic [1:0][4:0]  set_shift;
  logic [1:0][7:0]  set_zero_point;
  logic [1:0][7:0]  set_number;

  frame_control u_frame_control (
    .clk                 (clk),
    .rst_n               (rst_n),
    .settings_valid      (settings_valid),
    .settings_update     (settings_update),
    .settings_strips     (settings_strips),
    .settings_row_pairs  (settings_row_pairs),
    .settings_scale      (settings_scale),
    .settings_shift      (settings_shift),
    .settings_zero_point (settings_zero_point),
    .status_clear        (status_clear),
    .status              (status),
    .enable              (enable),
    .offset_hold         (offset_hold),
    .offset_number       (offset_number),
    .feature_hold        (feature_hold),
    .feature_number      (feature_number),
    .frame_accept        (frame_accept),
    .offset_drop         (offset_drop),
    .feature_drop        (feature_drop),
    .next_parity         (next_parity),
    .offset_error        (offset_error),
    .feature_error       (feature_error),
    .drain_ready         (drain_ready),
    .abort_pending       (abort_pending),
    .abort_parity        (abort_parity),
    .flush               (flush),
    .convert_events      (convert_events),
    .window_events       (window_events),
    .set_strips          (set_strips),
    .set_row_pairs       (set_row_pairs),
    .set_scale           (set_scale),
    .set_shift           (set_shift),
    .set_zero_point      (set_zero_point),
    .set_number          (set_number)
  );

  // offset ingress
  logic [3:0]   offset_write_valid;
  logic         offset_write_half;
  logic [255:0] offset_write_data;
  logic [3:0]   offset_write_space;
  logic [3:0]   offset_read_busy;

  offset_ingress u_offset_ingress (
    .clk           (clk),
    .rst_n         (rst_n),
    .port_rst_n    (port_rst_n),
    .scan_en       (scan_en),
    .offset_tdata  (offset_tdata),
    .offset_tvalid (offset_tvalid),
    .offset_tready (offset_tready),
    .offset_tuser  (offset_tuser),
    .offset_tlast  (offset_tlast),
    .enable        (enable),
    .frame_accept  (frame_accept),
    .frame_drop    (offset_drop),
    .abort_pending (abort_pending),
    .flush         (flush),
    .next_parity   (next_parity),
    .set_strips    (set_strips),
    .set_row_pairs (set_row_pairs),
    .hold          (offset_hold),
    .number        (offset_number),
    .error         (offset_error),
    .write_valid   (offset_write_valid),
    .write_half    (offset_write_half),
    .write_data    (offset_write_data),
    .write_space   (offset_write_space),
    .read_busy     (offset_read_busy)
  );

  // feature ingress and window
  logic [15:0]  slot_free;
  logic         row_start;
  logic         row_done;
  logic [9:0]   row_number;
  logic [5:0]   row_strip;
  logic         row_parity;
  logic [3:0]   coarse_valid;
  logic [255:0] coarse_data;
  logic [3:0]   coarse_slot;
  logic [4:0]   coarse_column;
  logic [3:0]   dispatch_free;
  logic         lateral_write_valid;
  logic [1:0]   lateral_write_group;
  logic [255:0] lateral_write_data;
  logic         lateral_write_ready;

  feature_ingress u_feature_ingress (
    .clk            (clk),
    .rst_n          (rst_n),
    .port_rst_n     (port_rst_n),
    .scan_en        (scan_en),
    .feature_tdata  (feature_tdata),
    .feature_tvalid (feature_tvalid),
    .feature_tready (feature_tready),
    .feature_tuser  (feature_tuser),
    .feature_tlast  (feature_tlast),
    .enable         (enable),
    .frame_accept   (frame_accept),
    .frame_drop     (feature_drop),
    .abort_pending  (abort_pending),
    .flush          (flush),
    .next_parity    (next_parity),
    .set_strips     (set_strips),
    .set_row_pairs  (set_row_pairs),
    .hold           (feature_hold),
    .number         (feature_number),
    .error          (feature_error),
    .slot_free      (slot_free),
    .row_start      (row_start),
    .row_done       (row_done),
    .row_number     (row_number),
    .row_strip      (row_strip),
    .row_parity     (row_parity),
    .coarse_valid   (coarse_valid),
    .coarse_data    (coarse_data),
    .coarse_slot    (coarse_slot),
    .coarse_column  (coarse_column),
    .dispatch_free  (dispatch_free),
    .lateral_valid  (lateral_write_valid),
    .lateral_group  (lateral_write_group),
    .lateral_data   (lateral_write_data),
    .lateral_ready  (lateral_write_ready)
  );

  logic        free_row;
  logic [9:0]  free_row_number;
  logic        free_strip;
  logic [5:0]  free_strip_number;
  logic        fuse_parity;
  logic [5:0]  check_strip;
  logic        check_parity;
  logic [10:0] check_rows;
  logic        check_all;

  feature_slot_table u_slot_table (
    .clk           (clk),
    .rst_n         (rst_n),
    .flush         (flush),
    .next_parity   (next_parity),
    .set_strips    (set_strips),
    .set_row_pairs (set_row_pairs),
    .row_start     (row_start),
    .row_done      (row_done),
    .row_number    (row_number),
    .row_strip     (row_strip),
    .row_parity    (row_parity),
    .free_row          (free_row),
    .free_row_number   (free_row_number),
    .free_strip        (free_strip),
    .free_strip_number (free_strip_number),
    .free_parity       (fuse_parity),
    .slot_free     (slot_free),
    .check_strip   (check_strip),
    .check_parity  (check_parity),
    .check_rows    (check_rows),
    .check_all     (check_all)
  );

  // lateral buffer
  logic         lateral_read;
  logic [2:0]   lateral_word;
  logic [127:0] lateral_data;
  logic         lateral_release;
  logic         lateral_ready;

  lateral_buffer u_lateral_buffer (
    .clk           (clk),
    .rst_n         (rst_n),
    .flush         (flush),
    .write_group   (lateral_write_group),
    .write_ready   (lateral_write_ready),
    .write_valid   (lateral_write_valid),
    .write_data    (lateral_write_data),
    .read_valid    (lateral_read),
    .read_word     (lateral_word),
    .read_data     (lateral_data),
    .release_pixel (lateral_release),
    .pixel_ready   (lateral_ready)
  );

  // group paths
  logic                       result_pop;
  logic                       fuse_pop_pending;
  logic [3:0]                 result_ready;
  logic [3:0][255:0]          result_head;
  logic [3:0]                 sequencer_drained;
  logic [3:0][3:0]            convert_status_seen;
  logic [3:0][1:0]            window_status_seen;

  for (genvar g = 0; g < 4; g++) begin : gen_group
    logic                  logit_ready;
    logic                  logit_valid;
    logic [255:0]          logit_data;
    logic                  offset_release;
    logic                  offset_valid;
    logic [255:0]          offset_low;
    logic [31:0]           offset_last;
    logic                  convert_valid;
    logic                  convert_ready;
    logic [8:0][16:0]      convert_weight;
    logic [3:0]            convert_status;
    logic [3:0]            convert_taken;
    logic [COUNT_BITS-1:0] result_count;

    offset_buffer u_offset_buffer (
      .clk            (clk),
      .rst_n          (rst_n),
      .scan_en        (scan_en),
      .flush          (flush),
      .write_valid    (offset_write_valid[g]),
      .write_half     (offset_write_half),
      .write_data     (offset_write_data),
      .write_space    (offset_write_space[g]),
      .read_busy      (offset_read_busy[g]),
      .logit_ready    (logit_ready),
      .logit_valid    (logit_valid),
      .logit_data     (logit_data),
      .offset_release (offset_release),
      .offset_valid   (offset_valid),
      .offset_low     (offset_low),
      .offset_last    (offset_last)
    );

    pixel_convert u_pixel_convert (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .flush      (flush),
      .in_valid   (logit_valid),
      .in_ready   (logit_ready),
      .in_data    (logit_data),
      .out_valid  (convert_valid),
      .out_ready  (convert_ready),
      .taken      (convert_taken),
      .out_weight (convert_weight),
      .out_status (convert_status)
    );

    tap_sequencer #(
      .RESULT_DEPTH (RESULT_DEPTH)
    ) u_tap_sequencer (
      .clk             (clk),
      .rst_n           (rst_n),
      .scan_en         (scan_en),
      .flush           (flush),
      .next_parity     (next_parity),
      .abort_pending   (abort_pending),
      .abort_parity    (abort_parity),
      .set_strips      (set_strips),
      .set_row_pairs   (set_row_pairs),
      .convert_valid   (convert_valid),
      .convert_ready   (convert_ready),
      .convert_weight  (convert_weight),
      .convert_status  (convert_status),
      .taken           (convert_taken),
      .offset_valid    (offset_valid),
      .offset_release  (offset_release),
      .offset_low      (offset_low),
      .offset_last     (offset_last),
      .check_strip     (check_strip),
      .check_parity    (check_parity),
      .check_rows      (check_rows),
      .check_all       (check_all),
      .result_pop      (result_pop),
      .result_count    (result_count),
      .drained         (sequencer_drained[g]),
      .status_events   (convert_status_seen[g]),
      .tap_valid       (tap_valid[g]),
      .tap_ready       (tap_ready[g]),
      .tap_y           (tap_y[g]),
      .tap_x           (tap_x[g]),
      .tap_dy          (tap_dy[g]),
      .tap_dx          (tap_dx[g]),
      .tap_weight      (tap_weight[g]),
      .tap_index       (tap_index[g]),
      .tap_last_row    (tap_last_row[g]),
      .tap_last_column (tap_last_column[g])
    );

    feature_tile_dispatch u_tile_dispatch (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .beat_valid  (coarse_valid[g]),
      .beat_data   (coarse_data),
      .beat_slot   (coarse_slot),
      .beat_column (coarse_column),
      .free        (dispatch_free[g]),
      .tile_valid  (tile_valid[g]),
      .tile_data   (tile_data[g]),
      .tile_quad   (tile_quad[g]),
      .tile_slot   (tile_slot[g]),
      .tile_column (tile_column[g])
    );

    result_buffer #(
      .DEPTH (RESULT_DEPTH)
    ) u_result_buffer (
      .clk            (clk),
      .rst_n          (rst_n),
      .scan_en        (scan_en),
      .flush          (flush),
      .aligned_valid  (aligned_valid[g]),
      .aligned_data   (aligned_data[g]),
      .aligned_status (aligned_status[g]),
      .pop            (result_pop),
      .count          (result_count),
      .head_data      (result_head[g]),
      .status_events  (window_status_seen[g])
    );

    // a pixel that has finished in the fuse unit counts until its pop
    assign result_ready[g] = (result_count > COUNT_BITS'(1)) | ((result_count == COUNT_BITS'(1)) & ~fuse_pop_pending);
  end

  assign convert_events = convert_status_seen[0] | convert_status_seen[1] |
                          convert_status_seen[2] | convert_status_seen[3];
  assign window_events = window_status_seen[0] | window_status_seen[1] |
                         window_status_seen[2] | window_status_seen[3];

  // fuse and egress
  logic        egress_room;
  logic        beat_valid;
  logic        beat_frame_start;
  logic        beat_strip_start;
  logic        beat_last;
  logic        beat_pixel_end;
  logic [7:0]  beat_number;
  logic        fused_valid;
  logic [127:0] fused_data;
  logic        frame_done;
  logic        fuse_idle;

  fuse_unit u_fuse_unit (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .flush            (flush),
    .next_parity      (next_parity),
    .abort_pending    (abort_pending),
    .abort_parity     (abort_parity),
    .set_strips       (set_strips),
    .set_row_pairs    (set_row_pairs),
    .set_scale        (set_scale),
    .set_shift        (set_shift),
    .set_zero_point   (set_zero_point),
    .set_number       (set_number),
    .result_ready     (result_ready),
    .result_head      (result_head),
    .result_pop       (result_pop),
    .lateral_ready    (lateral_ready),
    .lateral_read     (lateral_read),
    .lateral_word     (lateral_word),
    .lateral_data     (lateral_data),
    .lateral_release  (lateral_release),
    .egress_room      (egress_room),
    .beat_valid       (beat_valid),
    .beat_frame_start (beat_frame_start),
    .beat_strip_start (beat_strip_start),
    .beat_last        (beat_last),
    .beat_pixel_end   (beat_pixel_end),
    .beat_number      (beat_number),
    .fused_valid      (fused_valid),
    .fused_data       (fused_data),
    .free_row          (free_row),
    .free_row_number   (free_row_number),
    .free_strip        (free_strip),
    .free_strip_number (free_strip_number),
    .frame_done       (frame_done),
    .idle             (fuse_idle),
    .pop_pending      (fuse_pop_pending),
    .parity           (fuse_parity)
  );

  fused_egress u_fused_egress (
    .clk              (clk),
    .rst_n            (rst_n),
    .port_rst_n       (port_rst_n),
    .scan_en          (scan_en),
    .flush            (flush),
    .frame_done       (frame_done),
    .beat_valid       (beat_valid),
    .beat_frame_start (beat_frame_start),
    .beat_strip_start (beat_strip_start),
    .beat_last        (beat_last),
    .beat_pixel_end   (beat_pixel_end),
    .beat_number      (beat_number),
    .fused_valid      (fused_valid),
    .fused_data       (fused_data),
    .room             (egress_room),
    .fused_tdata      (fused_tdata),
    .fused_tvalid     (fused_tvalid),
    .fused_tready     (fused_tready),
    .fused_tuser      (fused_tuser),
    .fused_tlast      (fused_tlast)
  );

  // The older frame finishes before the flush, and pixels of the aborted frame
  // must all be back from the partitions so that none arrives after it.
  assign drain_ready = fuse_idle & (fuse_parity == abort_parity) &
                       (&sequencer_drained) & (&dispatch_free);

endmodule
