module softmax_exponent (
  input  logic        zero,
  input  logic        one,
  input  logic [3:0]  shift,
  input  logic [5:0]  code,
  output logic [15:0] exponential
);

  // round(2^(j / 64) * 2^15), entry 63 first
  localparam logic [1023:0] TABLE = {
    16'd64830, 16'd64132, 16'd63441, 16'd62757,
    16'd62081, 16'd61413, 16'd60751, 16'd60097,
    16'd59449, 16'd58809, 16'd58176, 16'd57549,
    16'd56929, 16'd56316, 16'd55709, 16'd55109,
    16'd54515, 16'd53928, 16'd53347, 16'd52773,
    16'd52204, 16'd51642, 16'd51085, 16'd50535,
    16'd49991, 16'd49452, 16'd48920, 16'd48393,
    16'd47871, 16'd47356, 16'd46846, 16'd46341,
    16'd45842, 16'd45348, 16'd44859, 16'd44376,
    16'd43898, 16'd43425, 16'd42958, 16'd42495,
    16'd42037, 16'd41584, 16'd41136, 16'd40693,
    16'd40255, 16'd39821, 16'd39392, 16'd38968,
    16'd38548, 16'd38133, 16'd37722, 16'd37316,
    16'd36914, 16'd36516, 16'd36123, 16'd35734,
    16'd35349, 16'd34968, 16'd34591, 16'd34219,
    16'd33850, 16'd33486, 16'd33125, 16'd32768
  };

  // the table index is the complement of code; the complement is taken here, after the
  // caller's register, because synthesis would otherwise move that register behind the
  // table as a wider one on a longer path. It is taken in a 6-bit signal of its own: inside
  // 16*(~code) the operand would first be widened to 32 bits, and its complement would then
  // index far past the table.
  logic [5:0]  index;
  // verilator lint_off UNUSEDSIGNAL
  logic [15:0] entry;
  // verilator lint_on UNUSEDSIGNAL
  logic [15:0] shifted;

  assign index = ~code;
  assign entry = TABLE[16*index +: 16];

  // the entry goes out shifted by shift + 1, so that shift covers 1 to 16
  assign shifted = {1'b0, entry[15:1]} >> shift;

  always_comb begin
    if (zero) begin
      exponential = 16'd0;
    end else if (one) begin
      exponential = 16'd32768;
    end else begin
      exponential = shifted;
    end
  end

endmodule
