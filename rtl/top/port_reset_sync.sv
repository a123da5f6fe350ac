// A second synchronizer of the core reset for the stream handshake outputs.
// Kept apart through synthesis, which would otherwise merge it with the main
// one, whose net is buffered out to every core register.
(* keep_hierarchy *)
module port_reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  output logic sync_rst_n
);

  reset_sync u_sync (
    .clk         (clk),
    .async_rst_n (async_rst_n),
    .sync_rst_n  (sync_rst_n)
  );

endmodule
