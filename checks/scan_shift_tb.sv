`timescale 1ns/1ps

module scan_shift_tb;

`ifdef TOP_LEVEL
  localparam int PORTS = 7;
`else
  localparam int PORTS = 1;
`endif
  localparam int MAX_LENGTH = 65536;
  localparam int MARGIN = 64;

  logic             clock = 1'b0;
  logic [PORTS-1:0] scan_in = '0;
  wire  [PORTS-1:0] scan_out;

  int length [PORTS];
  int invert [PORTS];
  int longest = 0;
  int cycles;
  int failures = 0;

  // bit t * PORTS + port of each array is one chain's bit in cycle t
  logic pushed [];
  logic seen [];

  // every other input is left open, because the scan enable selects SI at every flop and
  // opens every clock gate
`ifdef TOP_LEVEL
  dfa_top u_dut (
    .core_clk (clock),
    .ring_clk (clock),
    .scan_en  (1'b1),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );
`else
  dfa_group u_dut (
    .core_clk (clock),
    .scan_en  (1'b1),
    .scan_in  (scan_in[0]),
    .scan_out (scan_out[0])
  );
`endif

  // alternating bits, a walking one, a walking zero and a pseudo-random stretch, each chain with
  // its own period and seed so that crossed chains show
  task automatic make_pattern(int span);
    logic [15:0] state;
    int quarter;
    quarter = span / 4;
    for (int port = 0; port < PORTS; port++) begin
      state = 16'hace1 ^ 16'(port * 'h1357);
      for (int t = 0; t < cycles; t++) begin
        case (t / quarter)
          0: pushed[t * PORTS + port] = logic'((t + port) % 2);
          1: pushed[t * PORTS + port] = logic'((t - quarter) % (13 + port) == 0);
          2: pushed[t * PORTS + port] = logic'((t - 2 * quarter) % (11 + port) != 0);
          default: begin
            pushed[t * PORTS + port] = state[0];
            state = {state[14:0], state[15] ^ state[13] ^ state[12] ^ state[10]};
          end
        endcase
      end
    end
  endtask

  // the first delay at which one chain's output follows its input, for the failure report
  function automatic int found_delay(int port, logic polarity);
    int matched;
    int compared;
    for (int delay = 1; delay <= 2 * longest + MARGIN; delay++) begin
      matched = 1;
      compared = 0;
      for (int t = delay - 1; t < cycles && matched == 1; t++) begin
        if (seen[t * PORTS + port] !== (pushed[(t - delay + 1) * PORTS + port] ^ polarity)) begin
          matched = 0;
        end
        compared++;
      end
      if (matched == 1 && compared > MARGIN) begin
        return delay;
      end
    end
    return 0;
  endfunction

  task automatic compare(int port);
    int compared;
    int wrong;
    int true_delay;
    int inverted_delay;
    logic expected;
    compared = 0;
    wrong = 0;
    for (int t = length[port] - 1; t < cycles; t++) begin
      expected = pushed[(t - length[port] + 1) * PORTS + port] ^ logic'(invert[port]);
      compared++;
      if (seen[t * PORTS + port] !== expected) begin
        if (wrong < 5) begin
          $display("  port %0d cycle %0d: scan_out %b, expected %b", port, t, seen[t * PORTS + port], expected);
        end
        wrong++;
      end
    end
    if (wrong == 0) begin
      $display("chain-pass port %0d: %0d flops, %0d bits compared, output %s", port, length[port],
               compared, invert[port] != 0 ? "inverted" : "true");
      return;
    end
    failures++;
    $display("FAIL port %0d: %0d of %0d bits wrong after %0d flops", port, wrong, compared, length[port]);
    true_delay = found_delay(port, 1'b0);
    inverted_delay = found_delay(port, 1'b1);
    if (true_delay > 0) begin
      $display("  scan_out follows scan_in after %0d cycles, true", true_delay);
    end
    if (inverted_delay > 0) begin
      $display("  scan_out follows scan_in after %0d cycles, inverted", inverted_delay);
    end
    if (true_delay == 0 && inverted_delay == 0) begin
      $display("  scan_out follows scan_in at no delay up to %0d cycles", 2 * longest + MARGIN);
    end
  endtask

  initial begin
    for (int port = 0; port < PORTS; port++) begin
      int value;
      if (!$value$plusargs($sformatf("length%0d=%%d", port), value)) begin
        $display("FAIL no expected length for scan port %0d", port);
        $finish;
      end
      length[port] = value;
      if (!$value$plusargs($sformatf("invert%0d=%%d", port), value)) begin
        $display("FAIL no expected polarity for scan port %0d", port);
        $finish;
      end
      invert[port] = value;
      if (length[port] < 1 || length[port] > MAX_LENGTH) begin
        $display("FAIL scan port %0d: expected length %0d is out of range", port, length[port]);
        $finish;
      end
      longest = length[port] > longest ? length[port] : longest;
    end

    // the pattern is longer than the longest chain, and the run is the pattern plus one chain
    cycles = 2 * longest + MARGIN;
    pushed = new[cycles * PORTS];
    seen = new[cycles * PORTS];
    make_pattern(longest + MARGIN);

    for (int t = 0; t < cycles; t++) begin
      for (int port = 0; port < PORTS; port++) begin
        scan_in[port] = pushed[t * PORTS + port];
      end
      #5 clock = 1'b1;
      #5 clock = 1'b0;
      for (int port = 0; port < PORTS; port++) begin
        seen[t * PORTS + port] = scan_out[port];
      end
    end

    for (int port = 0; port < PORTS; port++) begin
      compare(port);
    end
    if (failures == 0) begin
      $display("SCAN-SHIFT PASS %0d chains, %0d cycles", PORTS, cycles);
    end else begin
      $display("SCAN-SHIFT FAIL %0d of %0d chains", failures, PORTS);
    end
    $finish;
  end

endmodule
