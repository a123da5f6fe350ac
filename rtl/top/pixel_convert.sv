module pixel_convert (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             flush,
  input  logic             in_valid,
  output logic             in_ready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [255:0]     in_data,
  // verilator lint_on UNUSEDSIGNAL
  output logic             out_valid,
  input  logic             out_ready,
  input  logic [3:0]       taken,
  output logic [8:0][16:0] out_weight,
  output logic [3:0]       out_status
);

  // handshakes
  logic clear;
  logic in_fire;
  logic out_fire;

  assign clear = !rst_n || flush;
  // a read asked for with in_ready arrives in the next cycle and is always taken
  assign in_fire = in_valid;
  assign out_fire = out_valid && out_ready;

  // input record; the logits are held as keys that order them as their conversions,
  // with NaN taken as +0 and flagged apart
  function automatic logic [15:0] key(input logic [15:0] raw);
    if ((&raw[14:7]) && (|raw[6:0])) begin
      return 16'h8000;
    end else if (raw[15]) begin
      return ~raw;
    end else begin
      return {1'b1, raw[14:0]};
    end
  endfunction

  logic [8:0][15:0] input_key;
  logic [8:0]       input_nan;

  for (genvar g = 0; g < 3; g++) begin : g_input
    logic             input_clk;
    logic [2:0][15:0] logit_key;
    logic [2:0]       logit_nan;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (in_fire),
      .test_enable (scan_en),
      .gated_clk   (input_clk)
    );

    always_ff @(posedge input_clk) begin
      for (int j = 0; j < 3; j++) begin
        logit_key[j] <= key(in_data[16*(2+3*g+j) +: 16]);
        logit_nan[j] <= (&in_data[16*(2+3*g+j)+7 +: 8]) && (|in_data[16*(2+3*g+j) +: 7]);
      end
    end

    assign input_key[3*g +: 3] = logit_key;
    assign input_nan[3*g +: 3] = logit_nan;
  end

  // front sequencing
  typedef enum logic [2:0] {
    LOGIT_FIRST,
    LOGIT_SECOND,
    LOGIT_THIRD,
    LOGIT_FOURTH,
    LOGIT_MAXIMUM,
    LOGIT_FETCH,
    LOGIT_ISSUE,
    LOGIT_DONE
  } logit_phase_t;

  logit_phase_t logit_phase;
  logic         front_busy;
  logic [8:0]   issue_select;
  logic         issue_allowed;
  logic         issue_fire;
  logic         front_finish;
  logic         issue_bank_free;

  assign issue_fire = front_busy && (logit_phase == LOGIT_ISSUE) && (!issue_select[0] || issue_allowed);
  assign front_finish = issue_fire && issue_select[8];

  // the next pixel is read while the last logit issues, whose key is long fetched
  assign in_ready = !clear && !in_valid && (!front_busy || ((logit_phase == LOGIT_ISSUE) && issue_select[8]));

  always_ff @(posedge clk) begin
    if (clear) begin
      front_busy <= 1'b0;
      logit_phase <= LOGIT_DONE;
    end else if (in_fire) begin
      front_busy <= 1'b1;
      logit_phase <= LOGIT_FIRST;
    end else begin
      if (front_finish) begin
        front_busy <= 1'b0;
      end
      case (logit_phase)
        LOGIT_FIRST: logit_phase <= LOGIT_SECOND;
        LOGIT_SECOND: logit_phase <= LOGIT_THIRD;
        LOGIT_THIRD: logit_phase <= LOGIT_FOURTH;
        LOGIT_FOURTH: logit_phase <= LOGIT_MAXIMUM;
        LOGIT_MAXIMUM: logit_phase <= LOGIT_FETCH;
        LOGIT_FETCH: logit_phase <= LOGIT_ISSUE;
        LOGIT_ISSUE: begin
          if (front_finish) begin
            logit_phase <= LOGIT_DONE;
          end
        end
        default: logit_phase <= LOGIT_DONE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (in_fire) begin
      issue_select <= 9'd1;
    end else if (issue_fire) begin
      issue_select <= {issue_select[7:0], 1'b0};
    end
  end

  // maximum, one comparison a stage; each stage is read only in the cycle after
  // it is taken
  function automatic logic [15:0] larger(input logic [15:0] a, input logic [15:0] b);
    return (a >= b) ? a : b;
  endfunction

  logic [8:0][15:0] keys;
  logic [3:0][15:0] quarter_key;
  logic [1:0][15:0] half_key;
  logic [15:0]      top_key;

  assign keys = input_key;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      quarter_key[i] <= larger(keys[2*i], keys[2*i+1]);
    end
    half_key[0] <= larger(quarter_key[0], quarter_key[1]);
    half_key[1] <= larger(quarter_key[2], quarter_key[3]);
    top_key <= larger(half_key[0], half_key[1]);
  end

  // One converter serves the maximum and then the logits. Its input is a key
  // fetched into a register a cycle ahead, the maximum first. The flags of the
  // maximum are not kept, since it is one of the logits.
  function automatic logic [15:0] unkey(input logic [15:0] value);
    return value[15] ? {1'b0, value[14:0]} : ~value;
  endfunction

  logic [8:0]  fetch_select;
  logic [15:0] fetch_key;
  logic        fetch_nan;
  logic        fetch_clk;
  logic        fetch_step;
  logic        convert_step;
  logic [15:0] selected_key;
  logic        selected_nan;
  logic [15:0] logit_fixed;
  // verilator lint_off UNUSEDSIGNAL
  logic        logit_converted_nan;
  // verilator lint_on UNUSEDSIGNAL
  logic [2:0]  logit_converted_flags;
  logic [15:0] logit;
  logic [3:0]  logit_flags;
  logic        logit_clk;
  logic [15:0] maximum;
  logic        maximum_clk;

  assign convert_step = front_busy && ((logit_phase == LOGIT_FETCH) || issue_fire);
  assign fetch_step = front_busy && ((logit_phase == LOGIT_FOURTH) || (logit_phase == LOGIT_MAXIMUM) || convert_step);

  always_comb begin
    selected_key = 16'd0;
    selected_nan = 1'b0;
    for (int i = 0; i < 9; i++) begin
      selected_key = selected_key | (input_key[i] & {16{fetch_select[i]}});
      selected_nan = selected_nan | (input_nan[i] & fetch_select[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (in_fire) begin
      fetch_select <= 9'd1;
    end else if (fetch_step && (logit_phase != LOGIT_FOURTH)) begin
      fetch_select <= {fetch_select[7:0], 1'b0};
    end
  end

  clock_gate u_fetch_gate (
    .clk         (clk),
    .enable      (fetch_step),
    .test_enable (scan_en),
    .gated_clk   (fetch_clk)
  );

  always_ff @(posedge fetch_clk) begin
    if (logit_phase == LOGIT_FOURTH) begin
      fetch_key <= larger(top_key, keys[8]);
      fetch_nan <= 1'b0;
    end else begin
      fetch_key <= selected_key;
      fetch_nan <= selected_nan;
    end
  end

  bf16_to_fixed #(
    .FRACTION_BITS (8)
  ) u_logit (
    .value      (unkey(fetch_key)),
    .fixed      (logit_fixed),
    .nan        (logit_converted_nan),
    .infinity   (logit_converted_flags[0]),
    .subnormal  (logit_converted_flags[1]),
    .saturation (logit_converted_flags[2])
  );

  clock_gate u_logit_gate (
    .clk         (clk),
    .enable      (convert_step),
    .test_enable (scan_en),
    .gated_clk   (logit_clk)
  );

  always_ff @(posedge logit_clk) begin
    logit <= logit_fixed;
    logit_flags <= {logit_converted_flags, fetch_nan};
  end

  clock_gate u_maximum_gate (
    .clk         (clk),
    .enable      (front_busy && (logit_phase == LOGIT_MAXIMUM)),
    .test_enable (scan_en),
    .gated_clk   (maximum_clk)
  );

  always_ff @(posedge maximum_clk) begin
    maximum <= logit_fixed;
  end

  // status of the pixel in front
  logic [3:0] status;
  logic [3:0] status_next;

  assign status_next = status | (issue_fire ? logit_flags : 4'd0);

  always_ff @(posedge clk) begin
    if (in_fire) begin
      status <= 4'd0;
    end else begin
      status <= status_next;
    end
  end

  // exponent pipeline: difference to the maximum, scaled, exponential
  // for u = m - l from 1 to 4095, q = u * 47274 gives n = (q >> 23) + 1 and
  // g >> 2 = ~(q >> 17) & 63, because q is never a multiple of 2^17; u = 0 gives 2^15,
  // and n > 16 (u >= 2840) gives 0
  logic        difference_valid;
  logic [15:0] difference;
  logic        scaled_valid;
  logic        scaled_zero;
  logic        scaled_one;
  logic [3:0]  scaled_shift;
  logic [5:0]  scaled_code;
  logic        exponential_valid;
  logic [15:0] exponential;

  always_ff @(posedge clk) begin
    if (clear) begin
      difference_valid <= 1'b0;
      scaled_valid <= 1'b0;
      exponential_valid <= 1'b0;
    end else begin
      difference_valid <= issue_fire;
      scaled_valid <= difference_valid;
      exponential_valid <= scaled_valid;
    end
  end

  // the exponent pipeline must be empty, so that the bank and sum flags are final
  assign issue_allowed = !difference_valid && !scaled_valid && !exponential_valid && issue_bank_free;

  // m >= l, so the difference fits 16 bits unsigned
  always_ff @(posedge clk) begin
    difference <= maximum - logit;
  end

  // 47274 = 2^15 + 2^13 + 2^12 + 2^11 + 2^7 + 2^5 + 2^3 + 2^1
  localparam logic [31:0] SCALE_SHIFTS = {4'd15, 4'd13, 4'd12, 4'd11, 4'd7, 4'd5, 4'd3, 4'd1};

  logic [7:0][27:0] scale_rows;
  logic [27:0]      scale_sum;
  logic [27:0]      scale_carry;
  // verilator lint_off UNUSEDSIGNAL
  logic [27:0]      scaled_next;
  // verilator lint_on UNUSEDSIGNAL

  for (genvar k = 0; k < 8; k++) begin : g_scale_row
    assign scale_rows[k] = 28'(difference[11:0]) << SCALE_SHIFTS[4*k +: 4];
  end

  arith_compress #(
    .ROWS  (8),
    .WIDTH (28)
  ) u_scale_compress (
    .rows  (scale_rows),
    .sum   (scale_sum),
    .carry (scale_carry)
  );

  assign scaled_next = scale_sum + scale_carry;

  always_ff @(posedge clk) begin
    scaled_zero <= difference >= 16'd2840;
    scaled_one <= difference == 16'd0;
    scaled_shift <= scaled_next[26:23];
    scaled_code <= scaled_next[22:17];
  end

  logic [15:0] exponential_next;

  softmax_exponent u_exponent (
    .zero        (scaled_zero),
    .one         (scaled_one),
    .shift       (scaled_shift),
    .code        (scaled_code),
    .exponential (exponential_next)
  );

  always_ff @(posedge clk) begin
    exponential <= exponential_next;
  end

  // exponential banks and the running sum
  logic [3:0]            fill_count;
  logic                  fill_last;
  logic                  fill_bank;
  logic [1:0]            bank_full;
  logic [17:0][15:0]     bank_read;
  logic [8:0]            weight_select;
  logic                  read_bank;
  logic [18:0]           total;
  logic                  total_clk;
  logic                  total_pending;
  logic                  divider_start;
  logic [1:0][3:0]       bank_status;
  logic                  bank_status_clk;

  assign fill_last = exponential_valid && (fill_count == 4'd8);
  assign issue_bank_free = !bank_full[fill_bank] && !total_pending;

  for (genvar b = 0; b < 2; b++) begin : g_bank
    for (genvar i = 0; i < 9; i++) begin : g_entry
      logic        entry_clk;
      logic [15:0] value;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (exponential_valid && (fill_bank == 1'(b)) && (fill_count == 4'(i))),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        value <= exponential;
      end

      assign bank_read[9*b+i] = value & {16{weight_select[i] && (read_bank == 1'(b))}};
    end
  end

  // the logit flags of a pixel go with its bank
  clock_gate u_bank_status_gate (
    .clk         (clk),
    .enable      (front_finish),
    .test_enable (scan_en),
    .gated_clk   (bank_status_clk)
  );

  always_ff @(posedge bank_status_clk) begin
    bank_status[fill_bank] <= status_next;
  end

  clock_gate u_total_gate (
    .clk         (clk),
    .enable      (exponential_valid),
    .test_enable (scan_en),
    .gated_clk   (total_clk)
  );

  logic [18:0] total_next;

  assign total_next = ((fill_count == 4'd0) ? 19'd0 : total) + {3'd0, exponential};

  always_ff @(posedge total_clk) begin
    total <= total_next;
  end

  // divider
  logic        divider_idle;
  logic        divider_done;
  logic        weight_start;
  logic [18:0] reciprocal;

  assign divider_start = total_pending && divider_idle;

  softmax_divider u_divider (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .flush      (flush),
    .start      (divider_start),
    .sum        (total),
    .idle       (divider_idle),
    .done       (divider_done),
    .take       (weight_start),
    .reciprocal (reciprocal)
  );

  // weight pass: w = (e * R + 2^16) >> 17 with R in radix-4 digits, one tap a cycle
  typedef enum logic [1:0] {
    WEIGHT_EMPTY,
    WEIGHT_FILLING,
    WEIGHT_DONE
  } weight_state_t;

  weight_state_t weight_state;
  logic          weight_reading;
  logic          weight_read;
  logic          weight_last;
  logic [8:0]    weight_free;
  logic          entry_free;

  // The tap sequencer reads the weights of its pixel from this store, one a tap,
  // and taken counts the entries it has read. The next pixel's weight i is read
  // from its bank only once entry i has been taken, and it lands two cycles later.
  for (genvar i = 0; i < 9; i++) begin : g_free
    assign weight_free[i] = taken > 4'(i);
  end

  assign entry_free = |(weight_select & weight_free);

  // the first exponential is read while the digits are taken; entry 0 is always free
  assign weight_start = divider_done && ((weight_state == WEIGHT_EMPTY) || ((weight_state == WEIGHT_DONE) && out_fire));
  assign weight_read = weight_start || (weight_reading && entry_free);
  assign weight_last = weight_reading && weight_select[8] && entry_free;

  // bank and sum bookkeeping
  always_ff @(posedge clk) begin
    if (clear) begin
      fill_count <= 4'd0;
      fill_bank <= 1'b0;
      read_bank <= 1'b0;
      bank_full <= 2'b00;
      total_pending <= 1'b0;
      weight_reading <= 1'b0;
      weight_select <= 9'd1;
    end else begin
      if (exponential_valid) begin
        fill_count <= fill_last ? 4'd0 : fill_count + 4'd1;
      end
      if (fill_last) begin
        fill_bank <= !fill_bank;
      end
      if (weight_last) begin
        read_bank <= !read_bank;
      end
      for (int b = 0; b < 2; b++) begin
        if (exponential_valid && (fill_count == 4'd0) && (fill_bank == 1'(b))) begin
          bank_full[b] <= 1'b1;
        end else if (weight_last && (read_bank == 1'(b))) begin
          bank_full[b] <= 1'b0;
        end
      end
      if (fill_last) begin
        total_pending <= 1'b1;
      end else if (divider_start) begin
        total_pending <= 1'b0;
      end
      if (weight_read) begin
        weight_select <= {weight_select[7:0], weight_select[8]};
      end
      if (weight_start) begin
        weight_reading <= 1'b1;
      end else if (weight_last) begin
        weight_reading <= 1'b0;
      end
    end
  end

  // radix-4 digits of R, from -2 to 2; the top one is 0 or 1 because R <= 2^18
  logic [20:0] reciprocal_bits;
  logic [9:0]  digit_one;
  logic [8:0]  digit_two;
  logic [8:0]  digit_negative;
  logic        digit_clk;

  assign reciprocal_bits = {1'b0, reciprocal, 1'b0};

  clock_gate u_digit_gate (
    .clk         (clk),
    .enable      (weight_start),
    .test_enable (scan_en),
    .gated_clk   (digit_clk)
  );

  always_ff @(posedge digit_clk) begin
    for (int k = 0; k < 10; k++) begin
      digit_one[k] <= reciprocal_bits[2*k+1] ^ reciprocal_bits[2*k];
    end
    for (int k = 0; k < 9; k++) begin
      digit_two[k] <= (reciprocal_bits[2*k+1] == reciprocal_bits[2*k]) && (reciprocal_bits[2*k+2] != reciprocal_bits[2*k+1]);
      digit_negative[k] <= reciprocal_bits[2*k+2];
    end
  end

  // operand read
  logic        operand_valid;
  logic [8:0]  operand_select;
  logic [15:0] operand_next;
  logic [15:0] operand;

  always_comb begin
    operand_next = 16'd0;
    for (int i = 0; i < 18; i++) begin
      operand_next = operand_next | bank_read[i];
    end
  end

  always_ff @(posedge clk) begin
    operand <= operand_next;
    operand_select <= weight_select;
  end

  // product rows at offsets 2k; each sign is inverted in place and the constant row
  // holds the sum of the sign weights and the rounding 2^16
  localparam logic [33:0] PRODUCT_CONSTANT = 34'h155570000;

  logic [10:0][33:0] product_rows;
  logic [33:0]       product_sum_next;
  logic [33:0]       product_carry_next;

  for (genvar k = 0; k < 9; k++) begin : g_product_row
    logic [17:0] selected;
    logic [17:0] value;

    assign selected = digit_one[k] ? {2'b00, operand} : (digit_two[k] ? {1'b0, operand, 1'b0} : 18'd0);
    assign value = digit_negative[k] ? ~selected : selected;

    if (k == 0) begin : g_first
      assign product_rows[k] = 34'({!value[17], value[16:0]});
    end else begin : g_next
      assign product_rows[k] = (34'({!value[17], value[16:0]}) << (2 * k)) | (34'(digit_negative[k-1]) << (2 * k - 2));
    end
  end

  assign product_rows[9] = ((digit_one[9] ? 34'(operand) : 34'd0) << 18) | (34'(digit_negative[8]) << 16);
  assign product_rows[10] = PRODUCT_CONSTANT;

  arith_compress #(
    .ROWS  (11),
    .WIDTH (34)
  ) u_product_compress (
    .rows  (product_rows),
    .sum   (product_sum_next),
    .carry (product_carry_next)
  );

  logic        product_valid;
  logic [8:0]  product_select;
  logic [33:0] product_sum;
  logic [33:0] product_carry;

  always_ff @(posedge clk) begin
    product_sum <= product_sum_next;
    product_carry <= product_carry_next;
    product_select <= operand_select;
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      operand_valid <= 1'b0;
      product_valid <= 1'b0;
    end else begin
      operand_valid <= weight_read;
      product_valid <= operand_valid;
    end
  end

  logic [16:0] weight;

  arith_prefix_adder #(
    .WIDTH (34),
    .LOW   (17)
  ) u_weight_adder (
    .a   (product_sum),
    .b   (product_carry),
    .sum (weight)
  );

  // output store; it holds every value inverted, because the flops have inverting outputs
  // only and copying or driving a port then needs no inverter
  logic [8:0][16:0] result_weight;
  logic [3:0]       result_status;
  logic             result_status_clk;

  for (genvar i = 0; i < 9; i++) begin : g_weight
    logic        weight_clk;
    logic [16:0] value;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (product_valid && product_select[i]),
      .test_enable (scan_en),
      .gated_clk   (weight_clk)
    );

    always_ff @(posedge weight_clk) begin
      value <= ~weight;
    end

    assign result_weight[i] = value;
  end

  clock_gate u_result_status_gate (
    .clk         (clk),
    .enable      (weight_start),
    .test_enable (scan_en),
    .gated_clk   (result_status_clk)
  );

  always_ff @(posedge result_status_clk) begin
    result_status <= ~bank_status[read_bank];
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      weight_state <= WEIGHT_EMPTY;
    end else begin
      if (weight_start) begin
        weight_state <= WEIGHT_FILLING;
      end else if (product_valid && product_select[8]) begin
        weight_state <= WEIGHT_DONE;
      end else if (out_fire) begin
        weight_state <= WEIGHT_EMPTY;
      end
    end
  end

  assign out_valid = !clear && (weight_state == WEIGHT_DONE);
  assign out_weight = ~result_weight;
  assign out_status = ~result_status;

endmodule
