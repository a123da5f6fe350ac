module control_ring (
  input  logic        clk,
  input  logic        rst_n,
  // verilator lint_off UNUSEDSIGNAL
  input  logic        scan_en,
  // verilator lint_on UNUSEDSIGNAL

  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_valid,
  input  logic        ring_in_start,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_valid,
  output logic        ring_out_start,

  output logic        settings_request,
  input  logic        settings_acknowledge,
  input  logic        settings_want,
  output logic [5:0]  held_strips,
  output logic [9:0]  held_row_pairs,
  output logic [15:0] held_scale,
  output logic [4:0]  held_shift,
  output logic [7:0]  held_zero_point,
  output logic        held_commit,
  output logic        held_clear,

  input  logic [7:0]  core_status
);

  // frame decode and forwarding
  logic [7:0]  read_address;
  logic [31:0] read_data;
  logic        write_enable;
  logic [7:0]  write_address;
  logic [15:0] write_data;
  logic        crc_error;

  ring_node u_node (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_start  (ring_in_start),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_start (ring_out_start),
    .read_address   (read_address),
    .read_data      (read_data),
    .write_enable   (write_enable),
    .write_address  (write_address),
    .write_data     (write_data),
    .crc_error      (crc_error)
  );

  // register map
  logic [5:0]  strips;
  logic [9:0]  row_pairs;
  logic [15:0] scale;
  logic [4:0]  shift;
  logic [7:0]  zero_point;
  logic        commit;
  logic        commit_clear;
  logic        transfer_busy;

  ring_registers u_registers (
    .clk           (clk),
    .rst_n         (rst_n),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .crc_error     (crc_error),
    .read_address  (read_address),
    .read_data     (read_data),
    .core_status   (core_status),
    .transfer_busy (transfer_busy),
    .strips        (strips),
    .row_pairs     (row_pairs),
    .scale         (scale),
    .shift         (shift),
    .zero_point    (zero_point),
    .commit        (commit),
    .commit_clear  (commit_clear)
  );

  // settings transfer
  ring_settings_sender u_settings_sender (
    .clk                  (clk),
    .rst_n                (rst_n),
    .commit               (commit),
    .commit_clear         (commit_clear),
    .strips               (strips),
    .row_pairs            (row_pairs),
    .scale                (scale),
    .shift                (shift),
    .zero_point           (zero_point),
    .transfer_busy        (transfer_busy),
    .settings_request     (settings_request),
    .settings_acknowledge (settings_acknowledge),
    .settings_want        (settings_want),
    .held_strips          (held_strips),
    .held_row_pairs       (held_row_pairs),
    .held_scale           (held_scale),
    .held_shift           (held_shift),
    .held_zero_point      (held_zero_point),
    .held_commit          (held_commit),
    .held_clear           (held_clear)
  );

endmodule
