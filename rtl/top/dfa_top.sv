module dfa_top (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,

  input  logic         scan_en,
  input  logic [6:0]   scan_in,
  output logic [6:0]   scan_out,

  input  logic [255:0] offset_tdata,
  input  logic         offset_tvalid,
  output logic         offset_tready,
  input  logic [15:0]  offset_tuser,
  input  logic         offset_tlast,

  input  logic [255:0] feature_tdata,
  input  logic         feature_tvalid,
  output logic         feature_tready,
  input  logic [15:0]  feature_tuser,
  input  logic         feature_tlast,

  output logic [127:0] fused_tdata,
  output logic         fused_tvalid,
  input  logic         fused_tready,
  output logic [15:0]  fused_tuser,
  output logic         fused_tlast,

  input  logic [527:0] link_in_data,
  input  logic         link_in_valid,
  output logic         link_credit_out,
  output logic [527:0] link_out_data,
  output logic         link_out_valid,
  input  logic         link_credit_in,

  input  logic [7:0]   ring_in_data,
  input  logic         ring_in_valid,
  input  logic         ring_in_start,
  output logic [7:0]   ring_out_data,
  output logic         ring_out_valid,
  output logic         ring_out_start
);

  // resets
  logic core_rst_sync_n;
  logic ring_rst_sync_n;

  reset_sync u_core_reset_sync (
    .clk         (core_clk),
    .async_rst_n (core_rst_n),
    .sync_rst_n  (core_rst_sync_n)
  );

  // The stream handshake outputs are forced low by a core reset synchronizer of
  // their own. It falls with the pin like the main one, and its few loads keep
  // the path to the ports short, where the main reset net is a buffer tree over
  // every core register. The two may release one cycle apart, which cannot
  // matter because no handshake output rises that soon.
  logic stream_rst_sync_n;

  port_reset_sync u_stream_reset_sync (
    .clk         (core_clk),
    .async_rst_n (core_rst_n),
    .sync_rst_n  (stream_rst_sync_n)
  );

  reset_sync u_ring_reset_sync (
    .clk         (ring_clk),
    .async_rst_n (ring_rst_n),
    .sync_rst_n  (ring_rst_sync_n)
  );

  // partition reset, registered next to the partitions
  logic group_rst_n;

  always_ff @(posedge core_clk) begin
    group_rst_n <= core_rst_sync_n;
  end

  // link stages
  link_pipeline u_link (
    .clk             (core_clk),
    .link_in_data    (link_in_data),
    .link_in_valid   (link_in_valid),
    .link_credit_out (link_credit_out),
    .link_out_data   (link_out_data),
    .link_out_valid  (link_out_valid),
    .link_credit_in  (link_credit_in)
  );

  // control ring and settings transfer
  logic        settings_request;
  logic        settings_acknowledge;
  logic        settings_want;
  logic [5:0]  held_strips;
  logic [9:0]  held_row_pairs;
  logic [15:0] held_scale;
  logic [4:0]  held_shift;
  logic [7:0]  held_zero_point;
  logic        held_commit;
  logic        held_clear;
  logic [7:0]  core_status;

  control_ring u_control_ring (
    .clk                  (ring_clk),
    .rst_n                (ring_rst_sync_n),
    .scan_en              (scan_en),
    .ring_in_data         (ring_in_data),
    .ring_in_valid        (ring_in_valid),
    .ring_in_start        (ring_in_start),
    .ring_out_data        (ring_out_data),
    .ring_out_valid       (ring_out_valid),
    .ring_out_start       (ring_out_start),
    .settings_request     (settings_request),
    .settings_acknowledge (settings_acknowledge),
    .settings_want        (settings_want),
    .held_strips          (held_strips),
    .held_row_pairs       (held_row_pairs),
    .held_scale           (held_scale),
    .held_shift           (held_shift),
    .held_zero_point      (held_zero_point),
    .held_commit          (held_commit),
    .held_clear           (held_clear),
    .core_status          (core_status)
  );

  logic        settings_valid;
  logic        settings_update;
  logic [5:0]  settings_strips;
  logic [9:0]  settings_row_pairs;
  logic [15:0] settings_scale;
  logic [4:0]  settings_shift;
  logic [7:0]  settings_zero_point;
  logic        status_clear;

  settings_core u_settings_core (
    .clk                  (core_clk),
    .rst_n                (core_rst_sync_n),
    .settings_request     (settings_request),
    .settings_acknowledge (settings_acknowledge),
    .settings_want        (settings_want),
    .held_strips          (held_strips),
    .held_row_pairs       (held_row_pairs),
    .held_scale           (held_scale),
    .held_shift           (held_shift),
    .held_zero_point      (held_zero_point),
    .held_commit          (held_commit),
    .held_clear           (held_clear),
    .settings_valid       (settings_valid),
    .settings_update      (settings_update),
    .settings_strips      (settings_strips),
    .settings_row_pairs   (settings_row_pairs),
    .settings_scale       (settings_scale),
    .settings_shift       (settings_shift),
    .settings_zero_point  (settings_zero_point),
    .status_clear         (status_clear)
  );

  // core stream path
  logic [3:0]        tap_valid;
  logic [3:0]        tap_ready;
  logic [3:0][10:0]  tap_y;
  logic [3:0][10:0]  tap_x;
  logic [3:0][15:0]  tap_dy;
  logic [3:0][15:0]  tap_dx;
  logic [3:0][16:0]  tap_weight;
  logic [3:0][3:0]   tap_index;
  logic [3:0][9:0]   tap_last_row;
  logic [3:0][9:0]   tap_last_column;
  logic [3:0]        tile_valid;
  logic [3:0][63:0]  tile_data;
  logic [3:0][1:0]   tile_quad;
  logic [3:0][3:0]   tile_slot;
  logic [3:0][4:0]   tile_column;
  logic [3:0]        aligned_valid;
  logic [3:0][63:0]  aligned_data;
  logic [3:0][1:0]   aligned_status;

  dfa_core u_core (
    .clk                 (core_clk),
    .rst_n               (core_rst_sync_n),
    .port_rst_n          (stream_rst_sync_n),
    .scan_en             (scan_en),
    .offset_tdata        (offset_tdata),
    .offset_tvalid       (offset_tvalid),
    .offset_tready       (offset_tready),
    .offset_tuser        (offset_tuser),
    .offset_tlast        (offset_tlast),
    .feature_tdata       (feature_tdata),
    .feature_tvalid      (feature_tvalid),
    .feature_tready      (feature_tready),
    .feature_tuser       (feature_tuser),
    .feature_tlast       (feature_tlast),
    .fused_tdata         (fused_tdata),
    .fused_tvalid        (fused_tvalid),
    .fused_tready        (fused_tready),
    .fused_tuser         (fused_tuser),
    .fused_tlast         (fused_tlast),
    .settings_valid      (settings_valid),
    .settings_update     (settings_update),
    .settings_strips     (settings_strips),
    .settings_row_pairs  (settings_row_pairs),
    .settings_scale      (settings_scale),
    .settings_shift      (settings_shift),
    .settings_zero_point (settings_zero_point),
    .status_clear        (status_clear),
    .status              (core_status),
    .tap_valid           (tap_valid),
    .tap_ready           (tap_ready),
    .tap_y               (tap_y),
    .tap_x               (tap_x),
    .tap_dy              (tap_dy),
    .tap_dx              (tap_dx),
    .tap_weight          (tap_weight),
    .tap_index           (tap_index),
    .tap_last_row        (tap_last_row),
    .tap_last_column     (tap_last_column),
    .tile_valid          (tile_valid),
    .tile_data           (tile_data),
    .tile_quad           (tile_quad),
    .tile_slot           (tile_slot),
    .tile_column         (tile_column),
    .aligned_valid       (aligned_valid),
    .aligned_data        (aligned_data),
    .aligned_status      (aligned_status)
  );

  // partitions
  dfa_group u_group_0 (
    .core_clk        (core_clk),
    .rst_n           (group_rst_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in[0]),
    .scan_out        (scan_out[0]),
    .tap_valid       (tap_valid[0]),
    .tap_ready       (tap_ready[0]),
    .tap_y           (tap_y[0]),
    .tap_x           (tap_x[0]),
    .tap_dy          (tap_dy[0]),
    .tap_dx          (tap_dx[0]),
    .tap_weight      (tap_weight[0]),
    .tap_index       (tap_index[0]),
    .tap_last_row    (tap_last_row[0]),
    .tap_last_column (tap_last_column[0]),
    .tile_valid      (tile_valid[0]),
    .tile_data       (tile_data[0]),
    .tile_quad       (tile_quad[0]),
    .tile_slot       (tile_slot[0]),
    .tile_column     (tile_column[0]),
    .aligned_valid   (aligned_valid[0]),
    .aligned_data    (aligned_data[0]),
    .aligned_status  (aligned_status[0])
  );

  dfa_group u_group_1 (
    .core_clk        (core_clk),
    .rst_n           (group_rst_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in[1]),
    .scan_out        (scan_out[1]),
    .tap_valid       (tap_valid[1]),
    .tap_ready       (tap_ready[1]),
    .tap_y           (tap_y[1]),
    .tap_x           (tap_x[1]),
    .tap_dy          (tap_dy[1]),
    .tap_dx          (tap_dx[1]),
    .tap_weight      (tap_weight[1]),
    .tap_index       (tap_index[1]),
    .tap_last_row    (tap_last_row[1]),
    .tap_last_column (tap_last_column[1]),
    .tile_valid      (tile_valid[1]),
    .tile_data       (tile_data[1]),
    .tile_quad       (tile_quad[1]),
    .tile_slot       (tile_slot[1]),
    .tile_column     (tile_column[1]),
    .aligned_valid   (aligned_valid[1]),
    .aligned_data    (aligned_data[1]),
    .aligned_status  (aligned_status[1])
  );

  dfa_group u_group_2 (
    .core_clk        (core_clk),
    .rst_n           (group_rst_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in[2]),
    .scan_out        (scan_out[2]),
    .tap_valid       (tap_valid[2]),
    .tap_ready       (tap_ready[2]),
    .tap_y           (tap_y[2]),
    .tap_x           (tap_x[2]),
    .tap_dy          (tap_dy[2]),
    .tap_dx          (tap_dx[2]),
    .tap_weight      (tap_weight[2]),
    .tap_index       (tap_index[2]),
    .tap_last_row    (tap_last_row[2]),
    .tap_last_column (tap_last_column[2]),
    .tile_valid      (tile_valid[2]),
    .tile_data       (tile_data[2]),
    .tile_quad       (tile_quad[2]),
    .tile_slot       (tile_slot[2]),
    .tile_column     (tile_column[2]),
    .aligned_valid   (aligned_valid[2]),
    .aligned_data    (aligned_data[2]),
    .aligned_status  (aligned_status[2])
  );

  dfa_group u_group_3 (
    .core_clk        (core_clk),
    .rst_n           (group_rst_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in[3]),
    .scan_out        (scan_out[3]),
    .tap_valid       (tap_valid[3]),
    .tap_ready       (tap_ready[3]),
    .tap_y           (tap_y[3]),
    .tap_x           (tap_x[3]),
    .tap_dy          (tap_dy[3]),
    .tap_dx          (tap_dx[3]),
    .tap_weight      (tap_weight[3]),
    .tap_index       (tap_index[3]),
    .tap_last_row    (tap_last_row[3]),
    .tap_last_column (tap_last_column[3]),
    .tile_valid      (tile_valid[3]),
    .tile_data       (tile_data[3]),
    .tile_quad       (tile_quad[3]),
    .tile_slot       (tile_slot[3]),
    .tile_column     (tile_column[3]),
    .aligned_valid   (aligned_valid[3]),
    .aligned_data    (aligned_data[3]),
    .aligned_status  (aligned_status[3])
  );

  // top chains are stitched in the netlist
  assign scan_out[6:4] = '0;

endmodule
