module group_tap_fifo #(
  parameter int WIDTH = 95
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             push_valid,
  input  logic [WIDTH-1:0] push_data,
  output logic             push_ready,
  input  logic             pop,
  output logic             pop_valid,
  output logic [WIDTH-1:0] pop_data
);

  localparam int DEPTH = 4;

  logic [DEPTH-1:0][WIDTH-1:0] entry;
  logic [1:0]                  write_pointer;
  logic [1:0]                  read_pointer;
  logic [2:0]                  count;
  logic [2:0]                  count_next;
  logic                        ready_seen;
  logic                        push;
  logic                        read;

  // the pins see push_ready one cycle before push_valid arrives here
  assign push = push_valid & ready_seen;
  assign pop_valid = count != 3'd0;
  assign read = pop & pop_valid;
  assign pop_data = entry[read_pointer];
  assign count_next = count + {2'b00, push} - {2'b00, read};

  // storage
  for (genvar i = 0; i < DEPTH; i++) begin : gen_entry
    logic             entry_clk;
    logic [WIDTH-1:0] data;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (push && write_pointer == 2'(i)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= push_data;
    end

    assign entry[i] = data;
  end

  // pointers and ready
  // tap_ready may be high only while the FIFO has room for the tap that may be
  // on the pins now and for one more, because both are still ahead of the count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      ready_seen <= 1'b0;
      push_ready <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (read) begin
        read_pointer <= read_pointer + 2'd1;
      end
      count <= count_next;
      ready_seen <= push_ready;
      push_ready <= ({1'b0, count_next} + {3'b000, push_ready}) < 4'd4;
    end
  end

  no_overflow: assert property (@(posedge clk) disable iff (!rst_n) !(push && count == 3'(DEPTH)));

endmodule
