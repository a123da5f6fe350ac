`timescale 1ns/1ps

module reset_x_tb;

  logic         core_clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;

  wire  [6:0]   scan_out;
  wire          offset_tready;
  wire          feature_tready;
  wire  [127:0] fused_tdata;
  wire          fused_tvalid;
  wire  [15:0]  fused_tuser;
  wire          fused_tlast;
  wire          link_credit_out;
  wire  [527:0] link_out_data;
  wire          link_out_valid;
  wire  [7:0]   ring_out_data;
  wire          ring_out_valid;
  wire          ring_out_start;

  integer failures = 0;

  always #0.4685 core_clk = ~core_clk;
  always #5 ring_clk = ~ring_clk;

  dfa_top dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .scan_en         (1'b0),
    .scan_in         (7'd0),
    .scan_out        (scan_out),
    .offset_tdata    (256'd0),
    .offset_tvalid   (1'b0),
    .offset_tready   (offset_tready),
    .offset_tuser    (16'd0),
    .offset_tlast    (1'b0),
    .feature_tdata   (256'd0),
    .feature_tvalid  (1'b0),
    .feature_tready  (feature_tready),
    .feature_tuser   (16'd0),
    .feature_tlast   (1'b0),
    .fused_tdata     (fused_tdata),
    .fused_tvalid    (fused_tvalid),
    .fused_tready    (1'b1),
    .fused_tuser     (fused_tuser),
    .fused_tlast     (fused_tlast),
    .link_in_data    (528'd0),
    .link_in_valid   (1'b0),
    .link_credit_out (link_credit_out),
    .link_out_data   (link_out_data),
    .link_out_valid  (link_out_valid),
    .link_credit_in  (1'b0),
    .ring_in_data    (8'd0),
    .ring_in_valid   (1'b0),
    .ring_in_start   (1'b0),
    .ring_out_data   (ring_out_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_start  (ring_out_start)
  );

  // control outputs after reset
  task automatic check_controls(input string when);
    if ((^{offset_tready, feature_tready, fused_tvalid, fused_tlast, fused_tuser}) === 1'bx) begin
      $display("FAIL %s: core control output unknown: offset_tready=%b feature_tready=%b fused_tvalid=%b fused_tlast=%b fused_tuser=%h",
               when, offset_tready, feature_tready, fused_tvalid, fused_tlast, fused_tuser);
      failures = failures + 1;
    end
    if ((^{ring_out_valid, ring_out_start}) === 1'bx) begin
      $display("FAIL %s: ring control output unknown: ring_out_valid=%b ring_out_start=%b", when, ring_out_valid, ring_out_start);
      failures = failures + 1;
    end
    if ((^{link_out_valid, link_credit_out}) === 1'bx) begin
      $display("FAIL %s: link control output unknown: link_out_valid=%b link_credit_out=%b", when, link_out_valid, link_credit_out);
      failures = failures + 1;
    end
    if ((^scan_out) === 1'bx) begin
      $display("FAIL %s: scan_out unknown: %b", when, scan_out);
      failures = failures + 1;
    end
  endtask

  initial begin
    // minimum lengths: 8 core cycles, 4 ring cycles
    #40;
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    #4;
    check_controls("4 ns after release");
    #200;
    check_controls("200 ns after release");
    if (failures == 0) begin
      $display("RESET-X PASS");
    end else begin
      $display("RESET-X FAIL %0d", failures);
    end
    $finish;
  end

endmodule
