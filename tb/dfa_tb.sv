module dfa_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int WORDS = 16384;
  localparam int ENTRIES = 32768;
  localparam int FUSED_ENTRIES = 16384;
  localparam int TEMPLATES = 16;
  localparam int INSTANCES = 512;
  localparam int RING_ENTRIES = 1024;
  localparam int WATCHDOG_CYCLES = 40000;
  localparam int NO_INSTANCE = 65535;

  localparam logic [7:0] NODE = 8'h5A;
  localparam logic [7:0] OP_WRITE = 8'h01;
  localparam logic [7:0] OP_READ = 8'h02;
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_STRIPS = 8'h04;
  localparam logic [7:0] REG_ROW_PAIRS = 8'h08;
  localparam logic [7:0] REG_SCALE = 8'h0C;
  localparam logic [7:0] REG_SHIFT = 8'h10;
  localparam logic [7:0] REG_ZERO_POINT = 8'h14;
  localparam logic [7:0] REG_COMMIT = 8'h18;
  localparam logic [7:0] REG_STATUS = 8'h1C;
  localparam logic [7:0] REG_CRC_ERRORS = 8'h20;

  localparam int STREAM_OFFSET = 0;
  localparam int STREAM_FEATURE = 1;
  localparam int STREAM_FUSED = 2;

  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_BURSTS = 2;
  localparam int READY_HOLD = 3;
  localparam int READY_EVERY = 4;

  localparam int STRETCH_NONE = 0;
  localparam int STRETCH_STEADY = 1;
  localparam int STRETCH_EXACT = 2;

  localparam int LINK_RANDOM = 0;
  localparam int LINK_TOGGLE = 1;
  localparam int LINK_FULL = 2;

  // ports
  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         ring_clk = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         scan_en = 1'b0;
  logic [6:0]   scan_in = '0;
  logic [6:0]   scan_out;
  logic [255:0] offset_tdata = '0;
  logic         offset_tvalid = 1'b0;
  logic         offset_tready;
  logic [15:0]  offset_tuser = '0;
  logic         offset_tlast = 1'b0;
  logic [255:0] feature_tdata = '0;
  logic         feature_tvalid = 1'b0;
  logic         feature_tready;
  logic [15:0]  feature_tuser = '0;
  logic         feature_tlast = 1'b0;
  logic [127:0] fused_tdata;
  logic         fused_tvalid;
  logic         fused_tready = 1'b0;
  logic [15:0]  fused_tuser;
  logic         fused_tlast;
  logic [527:0] link_in_data = '0;
  logic         link_in_valid = 1'b0;
  logic         link_credit_out;
  logic [527:0] link_out_data;
  logic         link_out_valid;
  logic         link_credit_in = 1'b0;
  logic [7:0]   ring_in_data = '0;
  logic         ring_in_valid = 1'b0;
  logic         ring_in_start = 1'b0;
  logic [7:0]   ring_out_data;
  logic         ring_out_valid;
  logic         ring_out_start;

  dfa_top dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .offset_tdata    (offset_tdata),
    .offset_tvalid   (offset_tvalid),
    .offset_tready   (offset_tready),
    .offset_tuser    (offset_tuser),
    .offset_tlast    (offset_tlast),
    .feature_tdata   (feature_tdata),
    .feature_tvalid  (feature_tvalid),
    .feature_tready  (feature_tready),
    .feature_tuser   (feature_tuser),
    .feature_tlast   (feature_tlast),
    .fused_tdata     (fused_tdata),
    .fused_tvalid    (fused_tvalid),
    .fused_tready    (fused_tready),
    .fused_tuser     (fused_tuser),
    .fused_tlast     (fused_tlast),
    .link_in_data    (link_in_data),
    .link_in_valid   (link_in_valid),
    .link_credit_out (link_credit_out),
    .link_out_data   (link_out_data),
    .link_out_valid  (link_out_valid),
    .link_credit_in  (link_credit_in),
    .ring_in_data    (ring_in_data),
    .ring_in_valid   (ring_in_valid),
    .ring_in_start   (ring_in_start),
    .ring_out_data   (ring_out_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_start  (ring_out_start)
  );

  // run settings
  string       test_name = "";
  int unsigned seed = 1;
  real         core_period_ns = 0.937;
  real         core_high_ns = 0.468;
  int          errors = 0;
  bit          checking = 1'b0;

  function automatic void fail(input string message);
    if (errors == 0) begin
      $display("BENCH FAIL: %s (test %s, %0.3f ns)", message, test_name, $realtime);
    end
    errors = errors + 1;
    $finish;
  endfunction

  function automatic logic [31:0] xorshift(input logic [31:0] state);
    logic [31:0] value;
    value = state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  logic [31:0] random_offset = 32'h1;
  logic [31:0] random_feature = 32'h2;
  logic [31:0] random_fused = 32'h3;
  logic [31:0] random_link = 32'h4;
  logic [31:0] random_ring = 32'h5;
  logic [31:0] random_test = 32'h6;

  function automatic int next_test_random(input int range);
    random_test = xorshift(random_test);
    return int'(random_test % range);
  endfunction

  // clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", core_period_ns)) begin
      core_period_ns = 0.937;
    end
    core_high_ns = $floor(core_period_ns * 500.0) / 1000.0;
    forever begin
      #(core_high_ns) core_clk = 1'b1;
      #(core_period_ns - core_high_ns) core_clk = 1'b0;
    end
  end

  initial begin
    forever begin
      #5 ring_clk = 1'b1;
      #5 ring_clk = 1'b0;
    end
  end

  longint core_cycle = 0;
  longint ring_cycle = 0;

  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
  end

  always @(posedge ring_clk) begin
    ring_cycle <= ring_cycle + 1;
  end

  // vectors
  logic [255:0] words [WORDS];
  logic [23:0]  offset_entries [ENTRIES];
  logic [23:0]  feature_entries [ENTRIES];
  logic [135:0] fused_entries [FUSED_ENTRIES];
  logic [31:0]  frame_table [TEMPLATES * 16];
  logic [255:0] ring_script [RING_ENTRIES];

  function automatic int field(input int template_index, input int index);
    return int'(frame_table[template_index * 16 + index]);
  endfunction

  task automatic load_case(input string name);
    string folder;
    folder = {"tests/cases/", name, "/"};
    $readmemh({folder, "words.hex"}, words);
    $readmemh({folder, "offset.hex"}, offset_entries);
    $readmemh({folder, "feature.hex"}, feature_entries);
    $readmemh({folder, "fused.hex"}, fused_entries);
    $readmemh({folder, "frames.hex"}, frame_table);
  endtask

  function automatic int frame_height(input int template_index);
    return 2 * (field(template_index, 7) + 1);
  endfunction

  function automatic string pixel_name(input int template_index, input int beat);
    int pixel;
    int strip_pixels;
    int strip;
    int rest;
    pixel = beat / 4;
    strip_pixels = 32 * frame_height(template_index);
    strip = pixel / strip_pixels;
    rest = pixel % strip_pixels;
    return $sformatf("pixel %0d (y %0d, x %0d) beat %0d", pixel, rest / 32, 32 * strip + rest % 32, beat % 4);
  endfunction

  // settings as the bench has programmed them: register shadow, held set, core set
  logic [31:0] shadow [5];
  logic [31:0] held [5];
  logic [31:0] core_set [5];

  function automatic logic [31:0] reset_setting(input int index);
    case (index)
      0: return 32'd1;
      1: return 32'd7;
      2: return 32'd1;
      default: return 32'd0;
    endcase
  endfunction

  task automatic settings_ring_reset();
    for (int i = 0; i < 5; i++) begin
      shadow[i] = reset_setting(i);
      held[i] = reset_setting(i);
    end
  endtask

  task automatic settings_core_reset();
    for (int i = 0; i < 5; i++) begin
      core_set[i] = held[i];
    end
  endtask

  // instances of frames expected on the fused stream
  int          instance_count = 0;
  int          instance_template [INSTANCES];
  logic [7:0]  instance_number [INSTANCES];
  bit          instance_may_abort [INSTANCES];
  bit          instance_cut [INSTANCES];
  int          instance_end [INSTANCES];
  bit          instance_started [INSTANCES];
  bit          instance_done [INSTANCES];
  int          instance_beats [INSTANCES];
  bit          instance_offset_start [INSTANCES];
  bit          instance_feature_start [INSTANCES];

  // a restart job's frame-start beat comes in the middle of the stream's frame
  typedef struct packed {
    logic [15:0] template_index;
    logic [7:0]  number;
    logic [15:0] instance_id;
    logic        restart;
  } job_t;

  job_t offset_jobs[$];
  job_t feature_jobs[$];

  // reset triggers on a stream position
  bit     trigger_armed = 1'b0;
  bit     trigger_fired = 1'b0;
  int     trigger_stream = 0;
  int     trigger_instance = 0;
  int     trigger_position = 0;

  longint first_accept_cycle = -1;
  longint last_fused_cycle = 0;
  bit     activity = 1'b0;

  task automatic note_accept(input int stream, input job_t job, input int position);
    activity = 1'b1;
    if (first_accept_cycle < 0) begin
      first_accept_cycle = core_cycle;
    end
    if (job.instance_id != NO_INSTANCE && position == 0) begin
      if (stream == STREAM_OFFSET) begin
        instance_offset_start[job.instance_id] = 1'b1;
      end else begin
        instance_feature_start[job.instance_id] = 1'b1;
      end
    end
    if (trigger_armed && trigger_stream == stream && trigger_instance == int'(job.instance_id)
        && trigger_position == position) begin
      trigger_armed = 1'b0;
      trigger_fired = 1'b1;
    end
  endtask

  function automatic logic [15:0] input_user(input logic [23:0] entry, input logic [7:0] number,
                                             input logic [31:0] noise);
    // reserved bits and the frame number of other beats carry noise that the unit must ignore
    return {entry[16] ? number : noise[23:16], noise[12:8], entry[18:16]};
  endfunction

  // offset driver
  int   offset_gap_percent = 0;
  bit   offset_busy = 1'b0;
  bit   offset_presenting = 1'b0;
  job_t offset_job;
  int   offset_position = 0;
  int   offset_count = 0;
  int   offset_base = 0;
  bit   offset_port_restart = 1'b0;

  always @(posedge core_clk) begin
    logic [23:0] entry;
    if (offset_presenting && offset_tready) begin
      note_accept(STREAM_OFFSET, offset_job, offset_position);
      offset_position = offset_position + 1;
      offset_presenting = 1'b0;
      if (offset_position >= offset_count) begin
        offset_busy = 1'b0;
      end
    end
    if (!offset_busy && offset_jobs.size() != 0) begin
      offset_job = offset_jobs.pop_front();
      offset_base = field(int'(offset_job.template_index), 0);
      offset_count = field(int'(offset_job.template_index), 1);
      offset_position = 0;
      offset_busy = 1'b1;
      if (offset_job.instance_id != NO_INSTANCE) begin
        instance_started[offset_job.instance_id] = 1'b1;
      end
    end
    if (offset_busy && !offset_presenting) begin
      random_offset = xorshift(random_offset);
      if (int'(random_offset[31:24]) % 100 >= offset_gap_percent) begin
        entry = offset_entries[offset_base + offset_position];
        offset_presenting = 1'b1;
        offset_tdata <= words[entry[15:0]];
        offset_tuser <= input_user(entry, offset_job.number, random_offset);
        offset_tlast <= entry[20];
        offset_port_restart <= offset_job.restart && offset_position == 0;
      end
    end
    offset_tvalid <= offset_presenting;
  end

  // feature driver
  int   feature_gap_percent = 0;
  bit   feature_busy = 1'b0;
  bit   feature_presenting = 1'b0;
  job_t feature_job;
  int   feature_position = 0;
  int   feature_count = 0;
  int   feature_base = 0;
  int   feature_stop_instance = -1;
  int   feature_stop_position = 0;
  bit   feature_port_restart = 1'b0;

  always @(posedge core_clk) begin
    logic [23:0] entry;
    if (feature_presenting && feature_tready) begin
      note_accept(STREAM_FEATURE, feature_job, feature_position);
      feature_position = feature_position + 1;
      feature_presenting = 1'b0;
      if (feature_position >= feature_count) begin
        feature_busy = 1'b0;
      end
    end
    if (!feature_busy && feature_jobs.size() != 0) begin
      feature_job = feature_jobs.pop_front();
      feature_base = field(int'(feature_job.template_index), 2);
      feature_count = field(int'(feature_job.template_index), 3);
      feature_position = 0;
      feature_busy = 1'b1;
      if (feature_job.instance_id != NO_INSTANCE) begin
        instance_started[feature_job.instance_id] = 1'b1;
      end
    end
    if (feature_busy && !feature_presenting
        && !(int'(feature_job.instance_id) == feature_stop_instance && feature_position == feature_stop_position)) begin
      random_feature = xorshift(random_feature);
      if (int'(random_feature[31:24]) % 100 >= feature_gap_percent) begin
        entry = feature_entries[feature_base + feature_position];
        feature_presenting = 1'b1;
        feature_tdata <= words[entry[15:0]];
        feature_tuser <= input_user(entry, feature_job.number, random_feature);
        feature_tlast <= entry[20];
        feature_port_restart <= feature_job.restart && feature_position == 0;
      end
    end
    feature_tvalid <= feature_presenting;
  end

  // fused checker
  int     check_current = 0;
  int     check_beat = 0;
  bit     check_after_reset = 1'b0;
  bit     reset_fell = 1'b0;
  int     ready_mode = READY_ALWAYS;
  int     ready_percent = 100;
  int     ready_hold_left = 0;
  int     ready_period = 1;
  int     ready_phase = 0;
  bit     fused_ready_now = 1'b0;
  bit     fused_stalled = 1'b0;
  logic [144:0] fused_held = '0;

  int     stretch_instance = -1;
  int     stretch_mode = STRETCH_NONE;
  int     stretch_first = 0;
  int     stretch_last = 0;
  longint stretch_cycle = 0;
  int     stretch_max_gap = 0;
  int     stretch_min_gap = 1000000;
  int     stretch_limit = 0;
  realtime stretch_start_time = 0;
  realtime stretch_end_time = 0;
  bit     stretch_done = 1'b0;

  task automatic finish_instance(input int index);
    instance_done[index] = 1'b1;
  endtask

  task automatic check_fused_beat();
    logic [135:0] expected;
    logic [15:0]  expected_user;
    int           template_index;
    int           count;
    int           pixel;
    int           gap;
    logic [7:0]   number;

    activity = 1'b1;
    last_fused_cycle = core_cycle;
    number = fused_tuser[15:8];
    if (check_after_reset && !fused_tuser[0]) begin
      fail($sformatf("first fused beat after a core reset is not a frame start (user %h)", fused_tuser));
      return;
    end
    check_after_reset = 1'b0;

    if (fused_tuser[0]) begin
      if (check_beat != 0) begin
        if (!instance_may_abort[check_current]) begin
          fail($sformatf("frame %0d ends after %0d of %0d beats", instance_number[check_current], check_beat,
                         field(instance_template[check_current], 5)));
          return;
        end
        if (check_beat % 4 != 0 && !instance_cut[check_current]) begin
          fail($sformatf("aborted frame %0d ends inside a pixel, after %0d beats", instance_number[check_current],
                         check_beat));
        end
        if (instance_end[check_current] >= 0 && check_beat != instance_end[check_current]) begin
          fail($sformatf("aborted frame %0d ends after %0d beats, not at the end of the pixel presented (%0d)",
                         instance_number[check_current], check_beat, instance_end[check_current]));
        end
        finish_instance(check_current);
        check_current = check_current + 1;
        check_beat = 0;
      end
      while (check_current < instance_count && instance_number[check_current] != number) begin
        if (!instance_may_abort[check_current]) begin
          fail($sformatf("frame start of frame %0d while frame %0d is expected", number,
                         instance_number[check_current]));
          return;
        end
        finish_instance(check_current);
        check_current = check_current + 1;
      end
    end
    if (check_current >= instance_count) begin
      fail($sformatf("fused beat with no frame expected (user %h, data %h)", fused_tuser, fused_tdata));
      return;
    end

    template_index = instance_template[check_current];
    count = field(template_index, 5);
    if (check_beat >= count) begin
      fail($sformatf("frame %0d sends beat %0d beyond the %0d expected", instance_number[check_current], check_beat,
                     count));
      return;
    end
    if (instance_end[check_current] >= 0 && check_beat >= instance_end[check_current]) begin
      fail($sformatf("aborted frame %0d sends beat %0d after the pixel that it was presenting (%0d beats)",
                     instance_number[check_current], check_beat, instance_end[check_current]));
      return;
    end
    expected = fused_entries[field(template_index, 4) + check_beat];
    expected_user = {instance_number[check_current], 5'b0, expected[130:128]};
    if (fused_tdata != expected[127:0] || fused_tuser != expected_user || fused_tlast != expected[132]) begin
      fail($sformatf("fused frame %0d %s: expected data %h user %h last %b, got data %h user %h last %b",
                     instance_number[check_current], pixel_name(template_index, check_beat), expected[127:0],
                     expected_user, expected[132], fused_tdata, fused_tuser, fused_tlast));
      return;
    end

    if (check_current == stretch_instance && check_beat % 4 == 0) begin
      pixel = check_beat / 4;
      if (pixel == stretch_first) begin
        stretch_start_time = $realtime;
        stretch_cycle = core_cycle;
      end else if (pixel > stretch_first && pixel <= stretch_last) begin
        gap = int'(core_cycle - stretch_cycle);
        stretch_cycle = core_cycle;
        if (gap > stretch_max_gap) begin
          stretch_max_gap = gap;
        end
        if (gap < stretch_min_gap) begin
          stretch_min_gap = gap;
        end
        if (stretch_mode == STRETCH_EXACT && gap != 18) begin
          fail($sformatf("%s of frame %0d comes %0d cycles after the previous pixel, not 18",
                         pixel_name(template_index, check_beat), instance_number[check_current], gap));
        end
        if (stretch_mode == STRETCH_STEADY && gap > stretch_limit) begin
          fail($sformatf("%s of frame %0d comes %0d cycles after the previous pixel in the peak stretch",
                         pixel_name(template_index, check_beat), instance_number[check_current], gap));
        end
        if (pixel == stretch_last) begin
          stretch_end_time = $realtime;
          stretch_done = 1'b1;
        end
      end
    end

    if (trigger_armed && trigger_stream == STREAM_FUSED && trigger_instance == check_current
        && trigger_position == check_beat) begin
      trigger_armed = 1'b0;
      trigger_fired = 1'b1;
    end

    check_beat = check_beat + 1;
    instance_beats[check_current] = check_beat;
    if (check_beat == count) begin
      finish_instance(check_current);
      check_current = check_current + 1;
      check_beat = 0;
    end
  endtask

  always @(posedge core_clk) begin
    if (checking) begin
      if (reset_fell || !core_rst_n) begin
        fused_stalled = 1'b0;
        reset_fell = 1'b0;
      end
      if (fused_stalled && (!fused_tvalid || {fused_tdata, fused_tuser, fused_tlast} != fused_held)) begin
        fail($sformatf("fused beat changed while TREADY was low (held %h, now valid %b data %h user %h last %b)",
                       fused_held, fused_tvalid, fused_tdata, fused_tuser, fused_tlast));
      end
      if (fused_tvalid && fused_ready_now) begin
        check_fused_beat();
      end
      fused_stalled = fused_tvalid && !fused_ready_now;
      fused_held = {fused_tdata, fused_tuser, fused_tlast};
    end
    random_fused = xorshift(random_fused);
    case (ready_mode)
      READY_ALWAYS: fused_ready_now = 1'b1;
      READY_RANDOM: fused_ready_now = int'(random_fused[31:24]) % 100 < ready_percent;
      READY_BURSTS: begin
        if (ready_hold_left > 0) begin
          ready_hold_left = ready_hold_left - 1;
          fused_ready_now = 1'b0;
        end else if (random_fused[7:0] == 8'd0) begin
          ready_hold_left = 40 + int'(random_fused[14:8]);
          fused_ready_now = 1'b0;
        end else begin
          fused_ready_now = int'(random_fused[31:24]) % 100 < ready_percent;
        end
      end
      READY_EVERY: begin
        ready_phase = ready_phase + 1 >= ready_period ? 0 : ready_phase + 1;
        fused_ready_now = ready_phase == 0;
      end
      default: fused_ready_now = 1'b0;
    endcase
    fused_tready <= fused_ready_now;
  end

  // Frame starts at the input ports. A frame-start beat is taken only while the other stream offers one as well,
  // both in the same cycle with equal numbers, and alone as the older of two numbers. A restart beat comes in
  // the middle of its own frame, so it is taken at once, and it then waits inside as the other stream's partner
  // until that stream takes a start beat of the same number, or its own stream takes its next one.
  bit         offset_inside = 1'b0;
  bit         feature_inside = 1'b0;
  logic [7:0] offset_inside_number = '0;
  logic [7:0] feature_inside_number = '0;
  longint     start_pairs = 0;

  task automatic check_start(input string name, input string other_name, input bit offset_side,
                             input logic [7:0] number, input bit other_inside, input logic [7:0] other_inside_number,
                             input bit other_valid, input logic [15:0] other_user, input bit other_ready);
    logic [7:0] other_number;
    logic [7:0] difference;
    bit         older;
    if (!other_inside && !(other_valid && other_user[0])) begin
      fail($sformatf("%s frame-start beat of frame %0d taken while the %s stream offers no frame-start beat", name,
                     number, other_name));
      return;
    end
    other_number = other_inside ? other_inside_number : other_user[15:8];
    if (number == other_number) begin
      if (!other_inside && !other_ready) begin
        fail($sformatf("%s frame-start beat of frame %0d taken, and the %s one of the same number not in that cycle",
                       name, number, other_name));
      end
      if (offset_side || other_inside) begin
        start_pairs = start_pairs + 1;
      end
      return;
    end
    difference = offset_side ? number - other_number : other_number - number;
    older = offset_side ? difference[7] : !difference[7];
    if (!older) begin
      fail($sformatf("%s frame-start beat of frame %0d taken against the older %s frame %0d", name, number,
                     other_name, other_number));
    end
  endtask

  always @(posedge core_clk) begin
    bit offset_start;
    bit feature_start;
    if (!core_rst_n) begin
      offset_inside = 1'b0;
      feature_inside = 1'b0;
    end else if (checking) begin
      offset_start = offset_tvalid && offset_tready && offset_tuser[0];
      feature_start = feature_tvalid && feature_tready && feature_tuser[0];
      if (offset_start && !offset_port_restart) begin
        check_start("offset", "feature", 1'b1, offset_tuser[15:8],
                    feature_inside && !(feature_start && !feature_port_restart), feature_inside_number,
                    feature_tvalid, feature_tuser, feature_tready);
      end
      if (feature_start && !feature_port_restart) begin
        check_start("feature", "offset", 1'b0, feature_tuser[15:8],
                    offset_inside && !(offset_start && !offset_port_restart), offset_inside_number,
                    offset_tvalid, offset_tuser, offset_tready);
      end
      if (offset_start && !offset_port_restart && feature_inside && feature_inside_number == offset_tuser[15:8]) begin
        feature_inside = 1'b0;
      end
      if (feature_start && !feature_port_restart && offset_inside && offset_inside_number == feature_tuser[15:8]) begin
        offset_inside = 1'b0;
      end
      if (offset_start) begin
        offset_inside = offset_port_restart && !feature_start;
        offset_inside_number = offset_tuser[15:8];
      end
      if (feature_start) begin
        feature_inside = feature_port_restart && !offset_start;
        feature_inside_number = feature_tuser[15:8];
      end
    end
  end

  // outputs of the core domain during a core reset
  int core_low_edges = 0;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_low_edges = core_low_edges + 1;
      if (checking && core_low_edges >= 2 && (offset_tready || feature_tready || fused_tvalid)) begin
        fail($sformatf("core reset: offset_tready %b feature_tready %b fused_tvalid %b", offset_tready,
                       feature_tready, fused_tvalid));
      end
    end else begin
      core_low_edges = 0;
    end
  end

  // the handshakes are also looked at half a cycle after each edge, which falls before the next edge once the
  // pin is low; after release the inputs stay closed until the ring domain has had a clock edge to answer the
  // core's settings request, unless a commit had already raised one
  bit core_closed = 1'b0;
  int core_reset_count = 0;
  bit commit_open = 1'b0;

  always @(negedge core_clk) begin
    if (checking && core_closed && (offset_tready || feature_tready || (!core_rst_n && fused_tvalid))) begin
      fail($sformatf("core reset %s: offset_tready %b feature_tready %b fused_tvalid %b",
                     core_rst_n ? "released, settings not yet copied" : "pin low", offset_tready, feature_tready,
                     fused_tvalid));
    end
  end

  task automatic open_after_ring_edge(input int count);
    if (commit_open) begin
      core_closed = 1'b0;
      return;
    end
    @(posedge ring_clk);
    if (core_reset_count == count && core_rst_n) begin
      core_closed = 1'b0;
    end
  endtask

  // link: out equals in two cycles later, through every reset
  int           link_mode = LINK_RANDOM;
  int           link_edges = 0;
  logic [528:0] link_forward_1 = '0;
  logic [528:0] link_forward_2 = '0;
  logic         link_credit_1 = 1'b0;
  logic         link_credit_2 = 1'b0;
  longint       link_flits = 0;

  always @(posedge core_clk) begin
    logic [527:0] data;
    if (link_edges >= 3) begin
      if ({link_out_valid, link_out_data} != link_forward_2) begin
        fail($sformatf("link out valid %b data %h, expected valid %b data %h", link_out_valid, link_out_data,
                       link_forward_2[528], link_forward_2[527:0]));
      end
      if (link_credit_out != link_credit_2) begin
        fail($sformatf("link credit out %b, expected %b", link_credit_out, link_credit_2));
      end
    end else begin
      link_edges = link_edges + 1;
    end
    if (link_in_valid) begin
      link_flits = link_flits + 1;
    end
    link_forward_2 = link_forward_1;
    link_forward_1 = {link_in_valid, link_in_data};
    link_credit_2 = link_credit_1;
    link_credit_1 = link_credit_in;
    for (int i = 0; i < 17; i++) begin
      random_link = xorshift(random_link);
      data[32 * i +: 32] = random_link;
    end
    link_in_data <= data;
    random_link = xorshift(random_link);
    case (link_mode)
      LINK_TOGGLE: begin
        link_in_valid <= !link_in_valid;
        link_credit_in <= !link_credit_in;
      end
      LINK_FULL: begin
        link_in_valid <= 1'b1;
        link_credit_in <= 1'b1;
      end
      default: begin
        link_in_valid <= random_link[0];
        link_credit_in <= random_link[1];
      end
    endcase
  end

  // ring master: one byte a ring cycle from a queue
  typedef struct packed {
    logic       valid;
    logic       start;
    logic [7:0] data;
    logic       mark;
    logic       reset_low;
    logic       reset_high;
  } ring_byte_t;

  ring_byte_t ring_queue[$];
  longint     ring_log_cycle[$];
  logic [8:0] ring_log_byte[$];
  int         ring_marks = 0;
  int         ring_frames_sent = 0;

  always @(posedge ring_clk) begin
    ring_byte_t item;
    random_ring = xorshift(random_ring);
    if (ring_queue.size() != 0) begin
      item = ring_queue.pop_front();
      ring_in_valid <= item.valid;
      ring_in_start <= item.valid && item.start;
      ring_in_data <= item.valid ? item.data : random_ring[7:0];
      if (item.valid) begin
        ring_log_cycle.push_back(ring_cycle);
        ring_log_byte.push_back({item.start, item.data});
        activity = 1'b1;
      end
      if (item.mark) begin
        ring_marks = ring_marks + 1;
      end
      if (item.reset_low) begin
        ring_rst_n <= 1'b0;
      end
      if (item.reset_high) begin
        ring_rst_n <= 1'b1;
      end
    end else begin
      ring_in_valid <= 1'b0;
      ring_in_start <= 1'b0;
      ring_in_data <= random_ring[7:0];
    end
  end

  // ring monitor: every byte comes out one ring cycle after it went in
  logic [87:0] ring_replies [256];
  int          ring_reply_length [256];
  int          ring_replies_received = 0;
  logic [87:0] ring_assembly = '0;
  int          ring_assembly_count = 0;

  task automatic ring_push_reply();
    ring_replies[ring_replies_received % 256] = ring_assembly;
    ring_reply_length[ring_replies_received % 256] = ring_assembly_count;
    ring_replies_received = ring_replies_received + 1;
    ring_assembly = '0;
    ring_assembly_count = 0;
  endtask

  task automatic ring_output_byte();
    longint     sent_cycle;
    logic [8:0] sent;
    if (ring_log_cycle.size() == 0) begin
      fail($sformatf("ring output byte %h with no input byte", ring_out_data));
      return;
    end
    sent_cycle = ring_log_cycle.pop_front();
    sent = ring_log_byte.pop_front();
    if (sent_cycle + 2 != ring_cycle) begin
      fail($sformatf("ring byte %h came out %0d cycles after it went in", sent, ring_cycle - sent_cycle - 1));
    end
    if (ring_out_start != sent[8]) begin
      fail($sformatf("ring start flag %b on output, %b on input", ring_out_start, sent[8]));
    end
    if (ring_out_start) begin
      if (ring_assembly_count != 0) begin
        ring_push_reply();
      end
    end else if (ring_assembly_count == 0 || ring_assembly_count >= 11) begin
      fail($sformatf("ring output byte %h outside a frame", ring_out_data));
      return;
    end
    ring_assembly[8 * ring_assembly_count +: 8] = ring_out_data;
    ring_assembly_count = ring_assembly_count + 1;
    if (ring_assembly_count == 11) begin
      ring_push_reply();
    end
  endtask

  always @(posedge ring_clk) begin
    if (checking && ring_cycle >= 3) begin
      if (ring_log_cycle.size() != 0 && ring_log_cycle[0] + 2 < ring_cycle) begin
        fail($sformatf("ring byte %h sent in ring cycle %0d never came out", ring_log_byte[0], ring_log_cycle[0]));
      end
      if (ring_out_valid) begin
        ring_output_byte();
      end
    end
  end

  function automatic logic [31:0] crc32(input logic [87:0] frame, input int count);
    logic [31:0] crc;
    crc = 32'hFFFFFFFF;
    for (int i = 0; i < count; i++) begin
      crc = crc ^ {24'b0, frame[8 * i +: 8]};
      for (int k = 0; k < 8; k++) begin
        crc = crc[0] ? (crc >> 1) ^ 32'hEDB88320 : crc >> 1;
      end
    end
    return ~crc;
  endfunction

  function automatic logic [87:0] ring_frame(input logic [7:0] node, input logic [7:0] operation,
                                             input logic [7:0] address, input logic [31:0] data);
    logic [55:0] head;
    head = {data, address, operation, node};
    return {crc32({32'b0, head}, 7), head};
  endfunction

  function automatic bit crc_good(input logic [87:0] frame);
    return crc32(frame, 7) == frame[87:56];
  endfunction

  task automatic ring_push_idle(input int cycles);
    ring_byte_t item;
    item = '0;
    for (int i = 0; i < cycles; i++) begin
      ring_queue.push_back(item);
    end
  endtask

  task automatic ring_push_frame(input logic [87:0] frame, input int length, input int gap, input int pause_at,
                                 input int pause, input bit mark_last);
    ring_byte_t item;
    ring_push_idle(gap);
    for (int i = 0; i < length; i++) begin
      if (i == pause_at && pause_at != 0) begin
        ring_push_idle(pause);
      end
      item = '0;
      item.valid = 1'b1;
      item.start = (i == 0);
      item.data = frame[8 * i +: 8];
      item.mark = mark_last && i == length - 1;
      ring_queue.push_back(item);
    end
    ring_frames_sent = ring_frames_sent + 1;
  endtask

  task automatic ring_wait_reply(input int ticket, output logic [87:0] reply, output int length);
    wait (ring_replies_received > ticket);
    reply = ring_replies[ticket % 256];
    length = ring_reply_length[ticket % 256];
  endtask

  task automatic ring_transfer(input logic [87:0] request, input bit mark_last, output logic [87:0] reply);
    int ticket;
    int length;
    ticket = ring_frames_sent;
    ring_push_frame(request, 11, 2, 0, 0, mark_last);
    ring_wait_reply(ticket, reply, length);
    if (length != 11) begin
      fail($sformatf("ring reply of %0d bytes to %h", length, request));
    end
  endtask

  task automatic ring_write(input logic [7:0] address, input logic [31:0] data, input bit mark_last = 1'b0);
    logic [87:0] request;
    logic [87:0] reply;
    request = ring_frame(NODE, OP_WRITE, address, data);
    if (address == REG_COMMIT && data[1:0] != 2'b00) begin
      commit_open = 1'b1;
    end
    ring_transfer(request, mark_last, reply);
    if (reply != request) begin
      fail($sformatf("ring write %h came back as %h", request, reply));
    end
    case (address)
      REG_STRIPS: shadow[0] = data & 32'h3F;
      REG_ROW_PAIRS: shadow[1] = data & 32'h3FF;
      REG_SCALE: shadow[2] = data & 32'hFFFF;
      REG_SHIFT: shadow[3] = data & 32'h1F;
      REG_ZERO_POINT: shadow[4] = data & 32'hFF;
      REG_COMMIT: begin
        if (data[0]) begin
          for (int i = 0; i < 5; i++) begin
            held[i] = shadow[i];
            core_set[i] = shadow[i];
          end
        end
      end
      default: ;
    endcase
  endtask

  task automatic ring_read(input logic [7:0] address, output logic [31:0] data);
    logic [87:0] request;
    logic [87:0] reply;
    random_ring = xorshift(random_ring);
    request = ring_frame(NODE, OP_READ, address, random_ring);
    ring_transfer(request, 1'b0, reply);
    if (reply[23:0] != request[23:0] || !crc_good(reply)) begin
      fail($sformatf("ring read %h came back as %h", request, reply));
    end
    data = reply[55:24];
  endtask

  task automatic wait_commit();
    logic [31:0] value;
    value = 32'h1;
    while (value[0]) begin
      ring_read(REG_COMMIT, value);
      if (value[31:1] != 0) begin
        fail($sformatf("COMMIT reads %h", value));
      end
    end
    commit_open = 1'b0;
  endtask

  task automatic program_settings(input int template_index, input logic [1:0] commit);
    ring_write(REG_STRIPS, field(template_index, 6));
    ring_write(REG_ROW_PAIRS, field(template_index, 7));
    ring_write(REG_SCALE, field(template_index, 8));
    ring_write(REG_SHIFT, field(template_index, 9));
    ring_write(REG_ZERO_POINT, field(template_index, 10));
    ring_write(REG_COMMIT, {30'b0, commit});
    wait_commit();
  endtask

  task automatic check_status(input logic [7:0] expected, input logic [7:0] mask, input string what);
    logic [31:0] value;
    repeat (10) @(posedge ring_clk);
    ring_read(REG_STATUS, value);
    if ((value[7:0] & mask) != (expected & mask) || value[31:8] != 0) begin
      fail($sformatf("STATUS %s: expected %h under mask %h, got %h", what, expected, mask, value));
    end
  endtask

  task automatic clear_status();
    ring_write(REG_COMMIT, 32'h2);
    wait_commit();
  endtask

  // frames
  function automatic int expect_frame(input int template_index, input logic [7:0] number, input bit may_abort);
    int index;
    index = instance_count;
    if (index >= INSTANCES) begin
      fail("bench: too many frames");
    end
    for (int i = 0; i < 5; i++) begin
      if (core_set[i] != frame_table[template_index * 16 + 6 + i]) begin
        fail($sformatf("bench: frame %0d sent with settings %0d not committed", number, i));
      end
    end
    instance_template[index] = template_index;
    instance_number[index] = number;
    instance_may_abort[index] = may_abort;
    instance_cut[index] = 1'b0;
    instance_end[index] = -1;
    instance_started[index] = 1'b0;
    instance_done[index] = 1'b0;
    instance_beats[index] = 0;
    instance_offset_start[index] = 1'b0;
    instance_feature_start[index] = 1'b0;
    instance_count = instance_count + 1;
    return index;
  endfunction

  task automatic send_offsets(input int template_index, input logic [7:0] number, input int index,
                              input bit restart = 1'b0);
    offset_jobs.push_back({16'(template_index), number, 16'(index), restart});
  endtask

  task automatic send_features(input int template_index, input logic [7:0] number, input int index,
                               input bit restart = 1'b0);
    feature_jobs.push_back({16'(template_index), number, 16'(index), restart});
  endtask

  function automatic int start_frame(input int template_index, input logic [7:0] number, input bit may_abort);
    int index;
    index = expect_frame(template_index, number, may_abort);
    offset_jobs.push_back({16'(template_index), number, 16'(index), 1'b0});
    feature_jobs.push_back({16'(template_index), number, 16'(index), 1'b0});
    return index;
  endfunction

  task automatic wait_done(input int index);
    wait (instance_done[index]);
  endtask

  task automatic wait_started(input int index);
    wait (instance_offset_start[index] && instance_feature_start[index]);
  endtask

  // resets
  task automatic core_reset_pin(input int cycles);
    int low_cycles;
    low_cycles = 0;
    core_rst_n = 1'b0;
    reset_fell = 1'b1;
    core_closed = 1'b1;
    core_reset_count = core_reset_count + 1;
    for (int i = 0; i < instance_count; i++) begin
      if (instance_started[i] && !instance_done[i]) begin
        instance_may_abort[i] = 1'b1;
        instance_cut[i] = 1'b1;
      end
    end
    check_after_reset = 1'b1;
    settings_core_reset();
    repeat (cycles) @(posedge core_clk);
    #(core_period_ns * 0.3);
    core_rst_n = 1'b1;
    fork
      open_after_ring_edge(core_reset_count);
    join_none
  endtask

  // the pin falls 0.3 of a cycle after an edge and rises as long after the last edge, so it is low exactly
  // the given number of cycles
  task automatic core_reset(input int cycles);
    @(posedge core_clk);
    #(core_period_ns * 0.3);
    core_reset_pin(cycles);
  endtask

  task automatic core_reset_now(input int cycles);
    #(core_period_ns * 0.3);
    core_reset_pin(cycles);
  endtask

  task automatic ring_reset(input int cycles);
    @(posedge ring_clk);
    #3;
    ring_rst_n = 1'b0;
    settings_ring_reset();
    repeat (cycles) @(posedge ring_clk);
    #3;
    ring_rst_n = 1'b1;
  endtask

  task automatic arm_trigger(input int stream, input int index, input int position);
    trigger_fired = 1'b0;
    trigger_stream = stream;
    trigger_instance = index;
    trigger_position = position;
    trigger_armed = 1'b1;
  endtask

  // watchdog
  int idle_cycles = 0;

  always @(posedge core_clk) begin
    if (activity || ring_in_valid) begin
      idle_cycles = 0;
    end else begin
      idle_cycles = idle_cycles + 1;
    end
    activity = 1'b0;
    if (checking && idle_cycles > WATCHDOG_CYCLES) begin
      fail($sformatf("watchdog: no transfer for %0d core cycles, %0d of %0d frames done, %0d beats into frame %0d",
                     WATCHDOG_CYCLES, check_current, instance_count, check_beat,
                     check_current < instance_count ? int'(instance_number[check_current]) : -1));
    end
  end

  initial begin
    #4000000;
    fail("watchdog: run longer than 4 ms");
  end

  // tests
  task automatic test_workload();
    int first;
    int second;
    load_case("workload");
    link_mode = LINK_TOGGLE;
    program_settings(0, 2'b11);
    first = start_frame(0, 8'd1, 1'b0);
    stretch_instance = first;
    stretch_mode = STRETCH_STEADY;
    stretch_limit = 20;
    stretch_first = field(0, 13);
    stretch_last = field(0, 14);
    wait_started(first);
    program_settings(1, 2'b01);
    second = start_frame(1, 8'd2, 1'b0);
    wait_done(second);
    check_status(8'(field(0, 11) | field(1, 11)), 8'hFF, "after the workload");
    if (!stretch_done || stretch_end_time - stretch_start_time < 2000.0) begin
      fail($sformatf("peak stretch not seen or shorter than 2 us (%0t to %0t)", stretch_start_time,
                     stretch_end_time));
    end
    $display("FIGURE workload_cycles %0d", last_fused_cycle - first_accept_cycle + 1);
    $display("FIGURE workload_pixels %0d", field(0, 12) + field(1, 12));
    $display("FIGURE peak_start_ns %0d", longint'($ceil(stretch_start_time)));
    $display("FIGURE peak_end_ns %0d", longint'($floor(stretch_end_time)));
    $display("peak stretch: pixels %0d to %0d, gaps %0d to %0d cycles, link flits %0d", stretch_first,
             stretch_last, stretch_min_gap, stretch_max_gap, link_flits);
  endtask

  task automatic test_stalls();
    int first;
    int second;
    load_case("stalls");
    offset_gap_percent = 30;
    feature_gap_percent = 25;
    ready_mode = READY_RANDOM;
    ready_percent = 55;
    program_settings(0, 2'b11);
    first = start_frame(0, 8'd77, 1'b0);
    wait_started(first);
    program_settings(1, 2'b01);
    second = start_frame(1, 8'd78, 1'b0);
    wait_done(second);
    check_status(8'(field(0, 11) | field(1, 11)), 8'hFF, "after two frames");
  endtask

  task automatic test_bf16();
    int index;
    load_case("bf16");
    for (int t = 0; t < 6; t++) begin
      program_settings(t, 2'b11);
      check_status(8'h00, 8'hFF, "after a clear");
      index = start_frame(t, 8'(16 + t), 1'b0);
      wait_done(index);
      check_status(8'(field(t, 11)), 8'hFF, $sformatf("after frame %0d", 16 + t));
    end
  endtask

  task automatic test_window();
    int index;
    load_case("window");
    ready_mode = READY_BURSTS;
    ready_percent = 70;
    program_settings(0, 2'b11);
    index = start_frame(0, 8'd200, 1'b0);
    wait_done(index);
    check_status(8'(field(0, 11)), 8'hFF, "after the frame");
  endtask

  task automatic test_order();
    int index;
    int aborted;
    int restarted;
    load_case("order");
    ready_mode = READY_RANDOM;
    ready_percent = 80;
    program_settings(0, 2'b11);

    // raster-order offsets
    index = start_frame(2, 8'd250, 1'b1);
    index = start_frame(0, 8'd251, 1'b0);
    wait_done(index);
    check_status(8'h01, 8'h03, "after a raster-order frame");
    clear_status();

    // lateral beat marked as coarse
    index = start_frame(3, 8'd252, 1'b1);
    index = start_frame(1, 8'd253, 1'b0);
    wait_done(index);
    check_status(8'h02, 8'h03, "after a feature order error");
    clear_status();

    // the feature stream restarts its frame in mid-frame and is then older
    index = expect_frame(0, 8'd254, 1'b1);
    send_offsets(0, 8'd254, index);
    send_features(4, 8'd254, index);
    send_features(0, 8'd254, NO_INSTANCE, 1'b1);
    index = start_frame(1, 8'd255, 1'b0);
    wait_done(index);
    check_status(8'h02, 8'h03, "after a feature restart");
    clear_status();

    // the offset stream restarts its frame in mid-frame and is then older
    index = expect_frame(0, 8'd0, 1'b1);
    send_offsets(5, 8'd0, index);
    send_offsets(0, 8'd0, NO_INSTANCE, 1'b1);
    send_features(0, 8'd0, index);
    index = start_frame(1, 8'd1, 1'b0);
    wait_done(index);
    check_status(8'h01, 8'h03, "after an offset restart");
    clear_status();

    // numbers 128 apart: the offset stream is older and drops its frame
    send_offsets(0, 8'd10, NO_INSTANCE);
    index = start_frame(1, 8'd138, 1'b0);
    wait_done(index);
    index = start_frame(0, 8'd139, 1'b0);
    wait_done(index);
    check_status(8'h00, 8'h03, "after frames of different numbers");

    // an order error while the fused stream is held: once released, the stream completes the pixel that it
    // presents and sends nothing more of the frame
    aborted = start_frame(3, 8'd140, 1'b1);
    index = start_frame(1, 8'd141, 1'b0);
    feature_stop_instance = aborted;
    feature_stop_position = field(3, 15);
    wait (check_current > aborted || (check_current == aborted && check_beat >= 4 * 50));
    ready_mode = READY_HOLD;
    repeat (300) @(posedge core_clk);
    feature_stop_instance = -1;
    repeat (600) @(posedge core_clk);
    if (check_current != aborted) begin
      fail($sformatf("bench: frame %0d ended before its order error was held", 140));
    end
    instance_end[aborted] = fused_tvalid ? 4 * (check_beat / 4 + 1) : 4 * ((check_beat + 3) / 4);
    $display("order error with the fused stream held at beat %0d (TVALID %b), frame must end after %0d beats",
             check_beat, fused_tvalid, instance_end[aborted]);
    ready_mode = READY_RANDOM;
    wait_done(index);
    if (instance_beats[aborted] != instance_end[aborted]) begin
      fail($sformatf("held frame %0d ended after %0d beats, expected %0d", 140, instance_beats[aborted],
                     instance_end[aborted]));
    end
    check_status(8'h02, 8'h03, "after an order error with the fused stream held");
    clear_status();

    // The offset stream breaks off frame 31 while the first feature beat of 31 waits for the slot that frame 30
    // holds, and starts 31 again. The feature stream drops all of its first frame 31, that beat included, and
    // pairs the restarted offsets with its second frame 31, whose features differ.
    program_settings(6, 2'b01);
    index = start_frame(6, 8'd30, 1'b0);
    send_offsets(8, 8'd31, NO_INSTANCE);
    send_features(6, 8'd31, NO_INSTANCE);
    restarted = expect_frame(7, 8'd31, 1'b0);
    send_offsets(7, 8'd31, restarted, 1'b1);
    send_features(7, 8'd31, restarted);
    index = start_frame(6, 8'd32, 1'b0);
    wait_done(index);
    check_status(8'h01, 8'h03, "after an offset restart with a feature beat waiting for its slot");
    clear_status();

    // The feature stream's start beat of frame n is faulty (strip-start bit clear) and aborts the frame at its
    // first beat. Where the first offset beat of n has to wait for the offset buffer's port, which the pixels of
    // frame n-1 read in about three of every 18 cycles, it is still at the ingress's head: the offset stream
    // must drop all of its first frame n, that beat included, and pair its second frame n, whose offsets differ,
    // with the feature stream's next frame n. Random feature gaps move the frame start over the read cycles.
    feature_gap_percent = 25;
    index = start_frame(6, 8'd33, 1'b0);
    for (int k = 0; k < 16; k++) begin
      send_offsets(6, 8'(34 + 2 * k), NO_INSTANCE);
      send_features(9, 8'(34 + 2 * k), NO_INSTANCE);
      restarted = expect_frame(10, 8'(34 + 2 * k), 1'b0);
      send_offsets(10, 8'(34 + 2 * k), restarted);
      send_features(10, 8'(34 + 2 * k), restarted);
      index = start_frame(6, 8'(35 + 2 * k), 1'b0);
    end
    wait_done(index);
    feature_gap_percent = 0;
    check_status(8'h02, 8'h03, "after a faulty feature start with an offset beat waiting for space");
  endtask

  task automatic test_settings();
    int index;
    int first;
    int third;
    int late;
    load_case("settings");
    program_settings(0, 2'b11);

    // width and height in two ring frames around a frame start, one commit
    ring_write(REG_STRIPS, field(1, 6));
    first = start_frame(0, 8'd40, 1'b0);
    wait_started(first);
    ring_write(REG_ROW_PAIRS, field(1, 7));
    ring_write(REG_COMMIT, 32'h1);
    wait_commit();
    index = start_frame(1, 8'd41, 1'b0);

    // a new zero point while the last pixels of a frame are in the pipeline
    third = start_frame(2, 8'd42, 1'b0);
    late = 4 * (field(2, 12) - 24);
    wait (check_current > third || (check_current == third && check_beat >= late));
    ready_mode = READY_HOLD;
    ring_write(REG_ZERO_POINT, field(3, 10));
    ring_write(REG_COMMIT, 32'h1);
    wait_commit();
    repeat (20) @(posedge ring_clk);
    ready_mode = READY_ALWAYS;
    wait_done(third);
    index = start_frame(3, 8'd43, 1'b0);
    wait_done(index);
    check_status(8'(field(0, 11) | field(1, 11) | field(2, 11) | field(3, 11)), 8'hFF, "after four frames");

    // core reset alone, then a frame offered in the first cycle after release
    program_settings(4, 2'b01);
    core_reset(12);
    index = start_frame(4, 8'd44, 1'b0);
    wait_done(index);
    check_status(8'(field(4, 11)), 8'hFF, "after a core reset and one frame");

    // STATUS cleared alone while new values wait uncommitted
    ring_write(REG_SCALE, field(0, 8));
    ring_write(REG_ZERO_POINT, field(3, 10));
    clear_status();
    check_status(8'h00, 8'hFF, "after a clear alone");
    index = start_frame(4, 8'd45, 1'b0);
    wait_done(index);
    check_status(8'(field(4, 11)), 8'hFF, "after a clear alone and one frame");

    // the copy after a core reset is still the committed set
    core_reset(12);
    index = start_frame(4, 8'd46, 1'b0);
    wait_done(index);

    // ring reset alone, then STATUS cleared
    ring_reset(4);
    repeat (4) @(posedge ring_clk);
    clear_status();
    index = start_frame(4, 8'd47, 1'b0);
    wait_done(index);
    check_status(8'(field(4, 11)), 8'hFF, "after a ring reset, a clear alone and one frame");

    // A commit written while the core's own request after its reset waits leaves the set of that transfer
    // alone. The core is in reset, the ring answers its request with the committed set 4, and set 2 is
    // committed behind that answer: the frame offered at the release uses set 4 whole, the next one set 2.
    program_settings(4, 2'b01);
    fork
      core_reset(4000);
    join_none
    wait (!core_rst_n);
    ring_write(REG_STRIPS, field(2, 6));
    ring_write(REG_ROW_PAIRS, field(2, 7));
    ring_write(REG_SCALE, field(2, 8));
    ring_write(REG_SHIFT, field(2, 9));
    ring_write(REG_ZERO_POINT, field(2, 10));
    ring_write(REG_COMMIT, 32'h1);
    if (core_rst_n) begin
      fail("bench: the core reset ended before the commit was written");
    end
    for (int i = 0; i < 5; i++) begin
      core_set[i] = frame_table[4 * 16 + 6 + i];
    end
    index = start_frame(4, 8'd48, 1'b0);
    wait_done(index);
    wait_commit();
    for (int i = 0; i < 5; i++) begin
      core_set[i] = held[i];
    end
    index = start_frame(2, 8'd49, 1'b0);
    wait_done(index);
  endtask

  task automatic other_node_traffic(input int frames);
    logic [87:0] request;
    logic [87:0] reply;
    for (int i = 0; i < frames; i++) begin
      random_ring = xorshift(random_ring);
      request = ring_frame(8'h33, random_ring[0] ? OP_READ : OP_WRITE, {random_ring[7:2], 2'b00},
                           xorshift(random_ring));
      ring_transfer(request, 1'b0, reply);
      if (reply != request) begin
        fail($sformatf("frame %h for another node came back as %h", request, reply));
      end
    end
  endtask

  task automatic test_resets();
    int index;
    int number;
    int stream;
    int position;
    int kinds [20];
    logic [31:0] value;
    load_case("resets");
    ready_mode = READY_RANDOM;
    ready_percent = 70;
    link_mode = LINK_FULL;
    program_settings(0, 2'b11);
    number = 100;

    // a core reset at every beat position of a pixel on each stream
    for (int i = 0; i < 8; i++) begin
      kinds[2 * i] = i;
      kinds[2 * i + 1] = 8 + i;
    end
    for (int i = 16; i < 20; i++) begin
      kinds[i] = 16 + (i - 16);
    end
    for (int k = 0; k < 20; k++) begin
      index = start_frame(0, 8'(number), 1'b0);
      number = number + 1;
      if (kinds[k] < 8) begin
        arm_trigger(STREAM_OFFSET, index, 64 * 8 + kinds[k] - 1);
      end else if (kinds[k] < 12) begin
        arm_trigger(STREAM_FUSED, index, 40 * 4 + (kinds[k] - 8) - 1);
      end else if (kinds[k] < 16) begin
        arm_trigger(STREAM_FEATURE, index, 128 + 2 * 128 + 10 * 4 + (kinds[k] - 12) - 1);
      end else begin
        arm_trigger(STREAM_FEATURE, index, 64 + 8 * 4 + (kinds[k] - 16) - 1);
      end
      wait (trigger_fired || instance_done[index]);
      if (!trigger_fired) begin
        fail($sformatf("bench: reset point %0d not reached in frame %0d", kinds[k], number - 1));
      end
      core_reset_now(8 + next_test_random(8));
      if (kinds[k] >= 16) begin
        // with the inputs idle, a frame offered in the first cycle after release is taken whole
        wait (!offset_busy && !feature_busy && offset_jobs.size() == 0 && feature_jobs.size() == 0);
        core_reset(8);
        index = start_frame(0, 8'(number), 1'b0);
        number = number + 1;
        wait_done(index);
      end
    end
    index = start_frame(0, 8'(number), 1'b0);
    number = number + 1;
    wait_done(index);

    // A core reset 0 to 5 cycles after the port takes the last beat of coarse row 0, so that it comes
    // while the row is still being marked as loaded. The frame after the reset needs the row's slot
    // again and must come out whole.
    for (int delay = 0; delay < 6; delay++) begin
      index = start_frame(0, 8'(number), 1'b0);
      number = number + 1;
      arm_trigger(STREAM_FEATURE, index, 63);
      wait (trigger_fired || instance_done[index]);
      if (!trigger_fired) begin
        fail($sformatf("bench: the end of coarse row 0 not reached in frame %0d", number - 1));
      end
      repeat (delay) @(posedge core_clk);
      core_reset_now(8);
    end
    index = start_frame(0, 8'(number), 1'b0);
    number = number + 1;
    wait_done(index);

    // minimum lengths from a random point: core alone
    index = start_frame(0, 8'(number), 1'b0);
    number = number + 1;
    repeat (200 + next_test_random(1500)) @(posedge core_clk);
    core_reset(8);
    index = start_frame(0, 8'(number), 1'b0);
    number = number + 1;
    wait_done(index);

    // ring alone, while frames for another node pass and a frame runs
    index = start_frame(0, 8'(number), 1'b0);
    number = number + 1;
    repeat (200 + next_test_random(1000)) @(posedge core_clk);
    fork
      other_node_traffic(6);
      begin
        repeat (25 + next_test_random(30)) @(posedge ring_clk);
        ring_reset(4);
      end
    join
    wait_done(index);
    ring_read(REG_STRIPS, value);
    if (value != 1) begin
      fail($sformatf("STRIPS reads %h after a ring reset", value));
    end
    ring_read(REG_SCALE, value);
    if (value != 1) begin
      fail($sformatf("SCALE reads %h after a ring reset", value));
    end

    // then a core reset alone: the core's copy is the held set at its reset values, so a frame sent
    // with no commit is processed with them (template 3 is such a frame, and it changes with any one
    // of the requantization settings)
    core_reset(8);
    index = start_frame(3, 8'(number), 1'b0);
    number = number + 1;
    wait_done(index);
    program_settings(0, 2'b01);
    index = start_frame(0, 8'(number), 1'b0);
    number = number + 1;
    wait_done(index);

    // both together
    index = start_frame(0, 8'(number), 1'b0);
    number = number + 1;
    repeat (200 + next_test_random(1500)) @(posedge core_clk);
    fork
      core_reset(8);
      ring_reset(4);
    join
    settings_core_reset();
    program_settings(0, 2'b01);
    index = start_frame(0, 8'(number), 1'b0);
    number = number + 1;
    wait_done(index);

    // a core reset in each ring cycle of a settings transfer
    ring_write(REG_ROW_PAIRS, field(1, 7));
    ring_write(REG_SHIFT, field(1, 9));
    for (int j = 0; j < 12; j++) begin
      int template_index;
      int marks;
      template_index = 1 + j % 2;
      ring_write(REG_SCALE, field(template_index, 8));
      ring_write(REG_ZERO_POINT, field(template_index, 10));
      marks = ring_marks;
      fork
        ring_write(REG_COMMIT, 32'h1, 1'b1);
        begin
          wait (ring_marks > marks);
          repeat (j) @(posedge ring_clk);
          #(next_test_random(10));
          core_reset_pin(8);
        end
      join
      wait_commit();
      index = start_frame(template_index, 8'(number), 1'b0);
      number = number + 1;
      wait_done(index);
    end

    // One stream offers the start beat of frame b while the other is still in frame a. The beat waits at the
    // port through a core reset, so frame b comes out whole.
    for (int side = 0; side < 2; side++) begin
      int first;
      int second;
      bit reached;
      offset_gap_percent = side == 0 ? 0 : 85;
      feature_gap_percent = side == 0 ? 85 : 0;
      first = start_frame(2, 8'(number), 1'b0);
      second = start_frame(2, 8'(number + 1), 1'b0);
      number = number + 2;
      if (side == 0) begin
        wait ((offset_presenting && int'(offset_job.instance_id) == second && offset_position == 0
               && feature_busy && int'(feature_job.instance_id) == first) || instance_done[first]);
        reached = !instance_done[first];
      end else begin
        wait ((feature_presenting && int'(feature_job.instance_id) == second && feature_position == 0
               && offset_busy && int'(offset_job.instance_id) == first) || instance_done[first]);
        reached = !instance_done[first];
      end
      if (!reached) begin
        fail($sformatf("bench: the %s stream did not get ahead in frame %0d", side == 0 ? "offset" : "feature",
                       number - 2));
      end
      repeat (30) @(posedge core_clk);
      if (instance_offset_start[second] || instance_feature_start[second]) begin
        fail($sformatf("start beat of frame %0d taken while the other stream was in frame %0d", number - 1,
                       number - 2));
      end
      core_reset(8);
      instance_may_abort[second] = 1'b0;
      instance_cut[second] = 1'b0;
      offset_gap_percent = 0;
      feature_gap_percent = 0;
      wait_done(second);
    end
    check_status(8'(field(2, 11)), 8'hFF, "after the last frame");
  endtask

  task automatic test_ring();
    logic [255:0] entry;
    logic [87:0]  request;
    logic [87:0]  expected;
    logic [87:0]  reply;
    logic [31:0]  mask;
    logic [7:0]   flags;
    int           count;
    int           length;
    int           reply_length;
    int           base;
    int           starts [RING_ENTRIES];
    ring_byte_t   item;
    ring_byte_t   stream[$];

    $readmemh("tests/cases/ring/ring.hex", ring_script);
    count = 0;
    while (ring_script[count][8 * 26 + 7] == 1'b0) begin
      count = count + 1;
    end

    // the whole script as one byte stream, with the ring resets placed on it
    for (int e = 0; e < count; e++) begin
      entry = ring_script[e];
      request = entry[87:0];
      length = entry[8 * 30 +: 8] == 0 ? 11 : int'(entry[8 * 30 +: 8]);
      item = '0;
      for (int i = 0; i < int'(entry[8 * 27 +: 8]); i++) begin
        stream.push_back(item);
      end
      starts[e] = stream.size();
      for (int i = 0; i < length; i++) begin
        if (entry[8 * 31 + 4 +: 4] != 0 && i == int'(entry[8 * 31 + 4 +: 4])) begin
          item = '0;
          for (int p = 0; p < int'(entry[8 * 31 +: 4]); p++) begin
            stream.push_back(item);
          end
        end
        item = '0;
        item.valid = 1'b1;
        item.start = (i == 0);
        item.data = request[8 * i +: 8];
        stream.push_back(item);
      end
    end
    item = '0;
    for (int i = 0; i < 40; i++) begin
      stream.push_back(item);
    end
    for (int e = 0; e < count; e++) begin
      entry = ring_script[e];
      if (entry[8 * 26 + 2]) begin
        base = starts[e] + int'(entry[8 * 28 +: 8]);
        item = stream[base];
        item.reset_low = 1'b1;
        stream[base] = item;
        base = base + int'(entry[8 * 29 +: 8]);
        item = stream[base];
        item.reset_high = 1'b1;
        stream[base] = item;
      end
    end
    base = ring_frames_sent;
    while (stream.size() != 0) begin
      ring_queue.push_back(stream.pop_front());
    end
    ring_frames_sent = ring_frames_sent + count;

    for (int e = 0; e < count; e++) begin
      entry = ring_script[e];
      request = entry[87:0];
      expected = entry[175:88];
      mask = entry[207:176];
      flags = entry[215:208];
      length = entry[8 * 30 +: 8] == 0 ? 11 : int'(entry[8 * 30 +: 8]);
      ring_wait_reply(base + e, reply, reply_length);
      if (reply_length != length) begin
        fail($sformatf("ring frame %0d: %0d bytes came out of %0d", e, reply_length, length));
      end
      if (length != 11) begin
        for (int i = 0; i < length; i++) begin
          if (reply[8 * i +: 8] != request[8 * i +: 8]) begin
            fail($sformatf("ring frame %0d: partial frame %h came back as %h", e, request, reply));
          end
        end
      end else if (flags[1] && reply == request) begin
        $display("ring frame %0d in the first cycle after a ring reset passed undecoded", e);
      end else begin
        if (reply[23:0] != expected[23:0] || (reply[55:24] & mask) != (expected[55:24] & mask)
            || (mask == 32'hFFFFFFFF && reply[87:56] != expected[87:56])) begin
          fail($sformatf("ring frame %0d: request %h, expected %h (data mask %h), got %h", e, request, expected,
                         mask, reply));
        end
        if (crc_good(reply) == flags[0]) begin
          fail($sformatf("ring frame %0d: reply %h %s the master's CRC check", e, reply,
                         flags[0] ? "passes" : "fails"));
        end
      end
    end
  endtask

  task automatic test_pixel18();
    int index;
    load_case("pixel18");
    program_settings(0, 2'b11);
    index = start_frame(0, 8'd9, 1'b0);
    stretch_instance = index;
    stretch_mode = STRETCH_EXACT;
    stretch_first = field(0, 13);
    stretch_last = field(0, 14);
    wait_done(index);
    if (!stretch_done) begin
      fail("the 18-cycle stretch was not seen");
    end
    $display("pixels %0d to %0d came every 18 cycles", stretch_first, stretch_last);
    check_status(8'(field(0, 11)), 8'hFF, "after the frame");
  endtask

  task automatic test_edges();
    int index;
    int aborted [20];
    load_case("edges");
    ready_mode = READY_RANDOM;
    ready_percent = 90;
    for (int t = 0; t < 3; t++) begin
      program_settings(t, 2'b11);
      index = start_frame(t, 8'(60 + t), 1'b0);
      wait_done(index);
      check_status(8'(field(t, 11)), 8'hFF, $sformatf("after frame %0d", 60 + t));
    end

    // The feature stream cuts each frame in a lateral row with the next frame's start beat, while the
    // consumer takes one beat in five cycles. The pixel on the port when the frame is aborted is
    // completed, and every beat of it must carry its own results.
    program_settings(3, 2'b11);
    ready_mode = READY_EVERY;
    ready_period = 5;
    for (int k = 0; k < 20; k++) begin
      aborted[k] = expect_frame(3, 8'(80 + k), 1'b1);
      send_offsets(3, 8'(80 + k), aborted[k]);
      send_features(4 + k % 12, 8'(80 + k), aborted[k], k > 0);
    end
    // each frame after a cut one starts in the middle of the feature stream's frame
    index = expect_frame(3, 8'd100, 1'b0);
    send_offsets(3, 8'd100, index);
    send_features(3, 8'd100, index, 1'b1);
    wait (instance_done[aborted[19]]);
    ready_mode = READY_RANDOM;
    wait_done(index);
    for (int k = 0; k < 20; k++) begin
      if (instance_beats[aborted[k]] == 0) begin
        fail($sformatf("bench: frame %0d was aborted before any of its pixels was sent", 80 + k));
      end
    end
    check_status(8'h02, 8'h03, "after the order errors in lateral rows");
  endtask

  task automatic test_datapath();
    int index;
    load_case("datapath");
    for (int t = 0; t < 4; t++) begin
      ready_mode = t == 1 || t == 2 ? READY_ALWAYS : READY_RANDOM;
      ready_percent = 85;
      program_settings(t, 2'b11);
      index = start_frame(t, 8'(70 + t), 1'b0);
      wait_done(index);
      check_status(8'(field(t, 11)), 8'hFF, $sformatf("after frame %0d", 70 + t));
    end
  endtask

  // sequence
  initial begin
    logic [31:0] value;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    random_offset = xorshift(32'h9E3779B9 ^ seed);
    random_feature = xorshift(32'h85EBCA6B ^ (seed << 3));
    random_fused = xorshift(32'hC2B2AE35 ^ (seed << 7));
    random_link = xorshift(32'h27D4EB2F ^ (seed << 11));
    random_ring = xorshift(32'h165667B1 ^ (seed << 13));
    random_test = xorshift(32'hD3A2646C ^ (seed << 17));
    settings_ring_reset();
    settings_core_reset();

    // both resets from time zero, longer than either minimum. The design's assertions judge
    // nothing until the resets have reached every register, since the state is random before.
    $assertoff;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    checking = 1'b1;
    core_closed = 1'b1;
    repeat (6) @(posedge ring_clk);
    $asserton;
    #3;
    ring_rst_n = 1'b1;
    @(posedge core_clk);
    #(core_period_ns * 0.3);
    core_rst_n = 1'b1;
    fork
      open_after_ring_edge(core_reset_count);
    join_none
    repeat (4) @(posedge ring_clk);

    ring_read(REG_ID, value);
    if (value != 32'h44464131) begin
      fail($sformatf("ID reads %h", value));
    end

    case (test_name)
      "workload": test_workload();
      "stalls": test_stalls();
      "bf16": test_bf16();
      "window": test_window();
      "order": test_order();
      "settings": test_settings();
      "resets": test_resets();
      "ring": test_ring();
      "pixel18": test_pixel18();
      "edges": test_edges();
      "datapath": test_datapath();
      default: fail({"unknown test ", test_name});
    endcase

    repeat (20) @(posedge core_clk);
    if (check_current != instance_count) begin
      fail($sformatf("%0d of %0d frames came out", check_current, instance_count));
    end
    for (int i = 0; i < instance_count; i++) begin
      if (instance_may_abort[i]) begin
        $display("frame %0d %s after %0d of %0d beats", instance_number[i],
                 instance_cut[i] ? "cut by a core reset" : "aborted", instance_beats[i],
                 field(instance_template[i], 5));
      end
    end
    if (errors == 0) begin
      $display("%0d frames checked, %0d mismatches, %0d frame-start pairs taken together", instance_count, errors,
               start_pairs);
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
