module qee_tb;

  import qee_model_pkg::*;

  localparam int STATUS = 0;
  localparam int RANGE_ERRORS = 1;
  localparam int INACTIVE_RULES = 2;
  localparam int TICK = 3;
  localparam int SEQUENCE = 4;
  localparam int WHEEL_DISPLACED = 5;
  localparam int BUILD = 6;

  localparam int REGISTER_READ = 0;
  localparam int REGISTER_WRITE = 1;
  localparam int COUNTER_READ = 2;
  localparam int COUNTER_CLEAR = 3;
  localparam int LIMIT_READ = 4;
  localparam int LIMIT_WRITE = 5;
  localparam int WHEEL_READ = 6;

  localparam int DONE = 0;
  localparam int REFUSED = 1;
  localparam int ERROR = 2;

  localparam real RESET_NS = 50.0;

  logic        clk = 0;
  logic        ring_clk = 0;
  logic        rst_n = 1;
  logic        ring_rst_n = 1;
  logic        desc_valid = 0;
  logic [63:0] desc_data = 0;
  logic        report_ready = 1;
  logic        tick = 0;
  logic        ring_in_valid = 0;
  logic [31:0] ring_in_data = 0;
  logic        scan_en = 0;
  logic        scan_mode = 0;
  logic [56:0] scan_in = 0;
  wire         desc_ready;
  wire         report_valid;
  wire [95:0]  report_data;
  wire         ring_out_valid;
  wire [31:0]  ring_out_data;
  wire [56:0]  scan_out;

  qee_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .desc_valid     (desc_valid),
    .desc_data      (desc_data),
    .desc_ready     (desc_ready),
    .report_valid   (report_valid),
    .report_data    (report_data),
    .report_ready   (report_ready),
    .tick           (tick),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  qee_model model = new();

  string  test_name = "";
  real    period_ns = 0.0;
  real    clock_high_ns = 0.0;
  real    clock_low_ns = 0.0;
  real    ring_phase_ns = 0.0;
  longint watchdog_ns = 0;
  bit [63:0] random_state = 64'h9e37_79b9_7f4a_7c15;

  // own generator, so that a run repeats under any simulator seed
  function automatic bit [31:0] random32();
    random_state = random_state ^ (random_state >> 12);
    random_state = random_state ^ (random_state << 25);
    random_state = random_state ^ (random_state >> 27);
    return 32'((random_state * 64'h2545_f491_4f6c_dd1d) >> 32);
  endfunction

  function automatic int random_below(int limit);
    return int'(random32() % 32'(limit));
  endfunction

  function automatic int random_range(int low, int high);
    return low + random_below(high - low + 1);
  endfunction

  function automatic int rule_of(int bank, int slice, int index);
    return bank * 1024 + slice * 256 + index;
  endfunction

  // distinct rules spread over banks and slices
  function automatic int spread(int index, int base);
    return rule_of(index % BANKS, (index / BANKS) % 4, base + index / (4 * BANKS));
  endfunction

  function automatic int random_length();
    int pick;
    pick = random_below(100);
    if (pick < 30)
      return random_range(64, 127);
    if (pick < 50)
      return random_range(128, 599);
    if (pick < 70)
      return random_range(600, 1399);
    if (pick < 95)
      return random_range(1400, 1500);
    return random_range(1501, 9000);
  endfunction

  function automatic bit [63:0] descriptor(int rule0, bit enable0, int rule1, bit enable1, int length, bit uplink);
    bit [63:0] value;
    value = 0;
    value[12:0] = 13'(rule0);
    value[13] = enable0;
    value[28:16] = 13'(rule1);
    value[29] = enable1;
    value[47:32] = 16'(length);
    value[48] = uplink;
    value[15:14] = 2'(random32());
    value[31:30] = 2'(random32());
    value[63:49] = 15'(random32());
    return value;
  endfunction

  function automatic bit uses_rule(bit [63:0] value, int rule);
    return (value[13] && value[12:0] == 13'(rule)) || (value[29] && value[28:16] == 13'(rule));
  endfunction

  function automatic bit [127:0] limit_value(longint threshold, longint quota, int period,
                                             bit threshold_on, bit quota_on, bit inactive_on);
    bit [127:0] word;
    word = 0;
    word[47:0] = threshold[47:0];
    word[95:48] = quota[47:0];
    word[103:96] = 8'(period);
    word[104] = threshold_on;
    word[105] = quota_on;
    word[106] = inactive_on;
    word[127:107] = 21'(random32());
    return word;
  endfunction

  function automatic void fail(string message);
    model.fail(message);
  endfunction

  // clocks

  // monitors sample 1 ps before each rising edge, so that no model of the
  // design, however it orders its flops, can change an output under them.
  event clk_sample;
  event ring_sample;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns) || period_ns < 0.1) begin
      $display("ERROR: no +period_ns");
      $display("BENCH FAIL");
      $finish;
    end else begin
      clock_high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
      clock_low_ns = period_ns - clock_high_ns;
      forever begin
        #(clock_low_ns - 0.001);
        -> clk_sample;
        #0.001;
        clk = 1;
        #(clock_high_ns);
        clk = 0;
      end
    end
  end

  // both ring monitors read ring_cycle, so it advances here and not in either of them
  longint ring_cycle = 0;

  initial begin
    #(ring_phase_ns + 0.001);
    forever begin
      #4.999;
      ring_cycle = ring_cycle + 1;
      -> ring_sample;
      #0.001;
      ring_clk = 1;
      #5.0;
      ring_clk = 0;
    end
  end

  // core monitor

  longint cycle = 0;
  bit     judging = 0;
  bit     core_ready = 0;
  bit     core_starting = 0;
  int     start_edges = 0;
  longint accepted = 0;
  longint stall_cycles = 0;
  longint stall_log [$];
  longint idle_offers = 0;
  longint stuck_cycles = 0;
  longint input_low_edges = 0;
  longint input_low_first = -1;
  bit     offer_taken = 0;
  int     released_ready_min = 256;
  int     released_ready_max = 301;

  // exact load edges of chosen hit events, by 2 x sequence + lane, counted from acceptance
  longint accepted_at [int];
  int     exact_load [int];

  always @(clk_sample) begin
    cycle = cycle + 1;
    model.now = cycle;
    if (judging) begin
      if (!rst_n) begin
        if (desc_ready)
          fail("desc_ready high during core reset");
        if (report_valid)
          fail("report_valid high during core reset");
      end else begin
        if (tick)
          model.tick_edge(cycle);
        if (!report_ready)
          model.ready_low(cycle);
        if (report_valid && report_ready) begin
          if (!core_ready)
            fail("report event sent before the core finished its reset");
          model.report(cycle, report_data);
          if (!report_data[64]) begin
            int key;
            longint load;
            key = 2 * int'(report_data[95:80]) + int'(report_data[61]);
            load = cycle - 1 - accepted_at[int'(report_data[95:80])];
            if (exact_load.exists(key)) begin
              if (load != exact_load[key])
                fail($sformatf("latency: sequence %0d lane %0d loaded %0d edges after acceptance, expected exactly %0d",
                               report_data[95:80], report_data[61], load, exact_load[key]));
              exact_load.delete(key);
            end
          end
        end
        if (core_starting) begin
          start_edges++;
          if (desc_ready) begin
            core_starting = 0;
            core_ready = 1;
            if (start_edges < released_ready_min || start_edges > released_ready_max)
              fail($sformatf("desc_ready rose %0d cycles after the core reset", start_edges));
          end else if (start_edges > released_ready_max) begin
            fail("desc_ready did not rise after the core reset");
            core_starting = 0;
          end
        end
        if (desc_valid && desc_ready) begin
          if (!core_ready)
            fail("descriptor taken before the core finished its reset");
          accepted_at[model.next_sequence] = cycle;
          model.accept(cycle, desc_data);
          offer_taken = 1;
          accepted++;
          stuck_cycles = 0;
        end else if (desc_valid && core_ready) begin
          stall_cycles++;
          if (stall_log.size() < 8)
            stall_log.push_back(cycle);
          stuck_cycles++;
          if (stuck_cycles > 6000)
            fail("descriptor input stuck");
        end
        if (core_ready && !desc_valid)
          idle_offers++;
        if (core_ready && !desc_ready) begin
          input_low_edges++;
          if (input_low_first < 0)
            input_low_first = cycle;
        end
        if (model.expected.size() != 0 && cycle - model.expected[0].accepted > 6000
            && cycle - model.ready_low_last > 2000)
          fail($sformatf("hit event of sequence %0d overdue", model.expected[0].sequence_number));
        if ((cycle & 15) == 0)
          model.check_due(cycle, 0);
      end
    end
    if (model.errors != 0) begin
      repeat (2) @(negedge clk);
      $display("BENCH FAIL");
      $finish;
    end
  end

  // descriptor driver

  bit [63:0] directed_queue [$];
  longint    directed_time [$];
  int        traffic_mode = 0;
  int        traffic_gap = 0;
  int        hot_rules [$];
  int        hot_percent = 0;
  int        range_percent = 0;
  int        single_percent = 20;
  bit        garbage_disabled = 0;
  bit        rule_locked [RULE_SPACE];

  localparam int TRAFFIC_OFF = 0;
  localparam int TRAFFIC_UNIFORM = 1;

  function automatic int pick_rule();
    int rule;
    for (int attempt = 0; attempt < 8; attempt++) begin
      if (hot_rules.size() != 0 && random_below(100) < hot_percent)
        rule = hot_rules[random_below(hot_rules.size())];
      else
        rule = random_below(RULES);
      if (!rule_locked[rule])
        return rule;
    end
    return -1;
  endfunction

  function automatic bit [63:0] random_descriptor();
    int rule0;
    int rule1;
    bit enable0;
    bit enable1;
    rule0 = pick_rule();
    rule1 = pick_rule();
    enable0 = rule0 >= 0;
    enable1 = rule1 >= 0 && random_below(100) >= single_percent;
    if (rule0 < 0)
      rule0 = random_below(RULES);
    if (rule1 < 0 || !enable1)
      rule1 = garbage_disabled ? random_below(8192) : random_below(RULES);
    if (enable0 && random_below(1000) < range_percent * 10)
      rule0 = rule_of(random_range(BANKS, 7), random_below(4), random_below(256));
    if (enable1 && random_below(1000) < range_percent * 10)
      rule1 = rule_of(random_range(BANKS, 7), random_below(4), random_below(256));
    return descriptor(rule0, enable0, rule1, enable1, random_length(), random32() % 2 == 1);
  endfunction

  always @(negedge clk) begin
    if (offer_taken || !desc_valid) begin
      offer_taken = 0;
      if (directed_queue.size() != 0) begin
        if (directed_time[0] <= cycle) begin
          desc_valid <= 1;
          desc_data <= directed_queue.pop_front();
          void'(directed_time.pop_front());
        end else begin
          desc_valid <= 0;
        end
      end else if (traffic_mode != TRAFFIC_OFF && random_below(100) >= traffic_gap) begin
        desc_valid <= 1;
        desc_data <= random_descriptor();
      end else begin
        desc_valid <= 0;
      end
    end
  end

  task automatic send(bit [63:0] value);
    directed_queue.push_back(value);
    directed_time.push_back(0);
  endtask

  task automatic send_at(bit [63:0] value, longint when);
    directed_queue.push_back(value);
    directed_time.push_back(when);
  endtask

  task automatic wait_sent();
    while (directed_queue.size() != 0 || (desc_valid && !offer_taken))
      @(posedge clk);
    @(negedge clk);
  endtask

  // tick and report_ready drivers

  int     tick_interval = 0;
  int     tick_burst = 0;
  int     tick_double_percent = 0;
  longint next_tick = 0;

  localparam int READY_HIGH = 0;
  localparam int READY_LOW = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_PULSE_HIGH = 3;
  localparam int READY_PULSE_LOW = 4;

  int ready_mode = READY_HIGH;
  int ready_percent = 50;

  always @(negedge clk) begin
    if (tick_burst > 0) begin
      tick <= 1;
      tick_burst--;
    end else if (tick_interval > 0 && cycle >= next_tick) begin
      tick <= 1;
      if (tick_double_percent > 0 && random_below(100) < tick_double_percent)
        tick_burst = random_range(1, 2);
      next_tick = cycle + tick_interval;
    end else begin
      tick <= 0;
    end
    case (ready_mode)
      READY_HIGH: report_ready <= 1;
      READY_LOW: report_ready <= 0;
      READY_RANDOM: report_ready <= random_below(100) < ready_percent;
      READY_PULSE_HIGH: report_ready <= !report_ready && random_below(100) < ready_percent;
      READY_PULSE_LOW: report_ready <= report_ready ? random_below(100) >= ready_percent : 1'b1;
      default: report_ready <= 1;
    endcase
  end

  task automatic start_ticks(int interval);
    tick_interval = interval;
    next_tick = cycle + interval;
  endtask

  task automatic tick_pulse(int count);
    @(negedge clk);
    tick_burst = count;
    @(posedge clk);
    while (tick_burst != 0 || tick)
      @(posedge clk);
  endtask

  task automatic wait_ticks(int count);
    int target;
    target = model.tick_count() + count;
    while (model.tick_count() < target)
      @(posedge clk);
  endtask

  // ring sender

  bit         local_waiting = 0;
  bit         local_started = 0;
  bit         local_abandon = 0;
  bit         local_received = 0;
  bit         local_answered = 0;
  bit [159:0] local_response = 0;
  longint     local_answer_cycle = 0;
  longint     local_sent = 0;
  bit         stray_allowed = 0;
  int         local_tag = 0;

  bit [159:0] tx_queue [$];
  int         tx_gap_queue [$];
  int         tx_tag_queue [$];
  bit [159:0] tx_frame = 0;
  int         tx_beat = -1;
  int         tx_idle = 0;
  int         tx_tag = 0;
  int         tx_done_tag = 0;
  int         tag_counter = 0;
  int         passthrough_percent = 0;

  function automatic bit [159:0] passthrough_frame();
    bit [159:0] frame;
    frame[31:0] = random32();
    frame[63:32] = random32();
    frame[95:64] = random32();
    frame[127:96] = random32();
    frame[159:128] = random32();
    if (random_below(3) == 0) begin
      frame[31] = 1;
      frame[15] = 1;
    end else begin
      frame[31] = 0;
      frame[30:27] = 4'(random_range(1, 15));
    end
    return frame;
  endfunction

  always @(negedge ring_clk) begin
    if (tx_beat < 0) begin
      if (tx_queue.size() == 0 && passthrough_percent > 0 && random_below(100) < passthrough_percent) begin
        tx_queue.push_back(passthrough_frame());
        tx_gap_queue.push_back(random_below(3));
        tx_tag_queue.push_back(0);
      end
      if (tx_queue.size() != 0) begin
        tx_frame = tx_queue.pop_front();
        tx_idle = tx_gap_queue.pop_front();
        tx_tag = tx_tag_queue.pop_front();
        tx_beat = 0;
      end
    end
    if (tx_beat >= 0 && tx_idle > 0) begin
      tx_idle--;
      ring_in_valid <= 0;
    end else if (tx_beat >= 0) begin
      ring_in_valid <= 1;
      ring_in_data <= tx_frame[32 * tx_beat +: 32];
      if (tx_beat == 0 && tx_tag != 0) begin
        local_sent = cycle;
        local_started = 1;
      end
      tx_beat++;
      if (tx_beat == 5) begin
        tx_beat = -1;
        if (tx_tag != 0)
          tx_done_tag = tx_tag;
      end
    end else begin
      ring_in_valid <= 0;
    end
  end

  // ring input monitor

  typedef struct {
    bit [159:0] frame;
    longint     header;
    bit         optional;
  } forward_t;

  forward_t   forward_queue [$];
  bit [159:0] input_frame = 0;
  int         input_beat = 0;
  bit         input_taking = 0;
  longint     input_header = 0;
  longint     ring_release = -100;
  bit         input_optional = 0;
  longint     input_idle = 0;
  int         input_tag = 0;

  // requests for this engine seen whole on ring_in and not yet answered
  typedef struct {
    bit [159:0] frame;
    int         tag;
    longint     ended;
    bit         may_vanish;
  } request_t;

  request_t   requests [$];
  bit         vanish_tag [int];
  bit [159:0] response_of [int];

  always @(ring_sample) begin
    if (!ring_rst_n) begin
      input_beat = 0;
      input_taking = 0;
      ring_release = ring_cycle;
    end else if (!ring_in_valid) begin
      if (input_beat != 0)
        fail("bench: ring frame cut on input");
      input_beat = 0;
      input_taking = 1;
      input_idle = ring_cycle;
    end else if (input_taking || input_beat != 0) begin

      // the release passes a synchronizer, so an idle cycle just after it
      // may come too early for the node to see.
      if (input_beat == 0) begin
        input_frame = 0;
        input_header = ring_cycle;
        input_optional = input_idle - ring_release <= 4;
        input_tag = tx_tag;
      end
      input_frame[32 * input_beat +: 32] = ring_in_data;
      input_beat++;
      if (input_beat == 5) begin
        input_beat = 0;
        frame_in(input_frame, input_header, input_optional);
      end
    end
  end

  function automatic void frame_in(bit [159:0] frame, longint header, bit optional);
    forward_t item;
    item.header = header;
    item.optional = optional;
    item.frame = frame;
    if (frame[31]) begin
      forward_queue.push_back(item);
    end else if (frame[30:27] != 0) begin
      item.frame[30:27] = frame[30:27] - 1;
      forward_queue.push_back(item);
    end else begin
      request_t request;
      request.frame = frame;
      request.tag = input_tag;
      request.ended = cycle;
      request.may_vanish = optional || vanish_tag.exists(input_tag);
      requests.push_back(request);
      local_received = 1;
    end
  endfunction

  // ring output monitor

  bit [159:0] output_frame = 0;
  int         output_beat = 0;
  longint     output_header = 0;
  longint     output_header_cycle = 0;
  bit         output_busy [256];
  longint     forwarded = 0;

  always @(ring_sample) begin
    if (judging && !ring_rst_n) begin
      if (ring_out_valid)
        fail("ring_out_valid high during ring reset");
      output_beat = 0;
    end else if (judging) begin
      output_busy[ring_cycle & 255] = ring_out_valid;
      if (ring_out_valid) begin
        if (output_beat == 0) begin
          output_frame = 0;
          output_header = ring_cycle;
          output_header_cycle = cycle;
        end
        output_frame[32 * output_beat +: 32] = ring_out_data;
        output_beat++;
        if (output_beat == 5) begin
          output_beat = 0;
          frame_out(output_frame, output_header);
        end
      end else if (output_beat != 0) begin
        fail($sformatf("ring output frame cut after %0d beats", output_beat));
        output_beat = 0;
      end

      // a response must start within RESPONSE_BOUND cycles of its request's last beat
      while (requests.size() != 0 && cycle - requests[0].ended > RESPONSE_BOUND
             && (output_beat == 0 || output_header_cycle - requests[0].ended > RESPONSE_BOUND)) begin
        if (!requests[0].may_vanish)
          fail($sformatf("no response to opcode %0d address %0d within %0d cycles of the end of its request",
                         requests[0].frame[26:24], requests[0].frame[15:0], RESPONSE_BOUND));
        void'(requests.pop_front());
      end
    end
  end

  function automatic void frame_out(bit [159:0] frame, longint header);
    int match;
    match = -1;
    foreach (forward_queue[position]) begin
      if (forward_queue[position].frame == frame) begin
        match = position;
        break;
      end
      if (!forward_queue[position].optional)
        break;
    end
    for (int skipped = 0; skipped < match; skipped++)
      void'(forward_queue.pop_front());
    if (match >= 0) begin
      longint due;
      due = forward_queue[0].header + 2;
      if (header < due)
        fail($sformatf("ring frame %h passed %0d cycles after it arrived", frame[31:0], header - forward_queue[0].header));
      for (longint slot = due; slot < header; slot++)
        if (!output_busy[slot & 255]) begin
          fail($sformatf("ring frame %h held %0d cycles while the output was free",
                         frame[31:0], header - forward_queue[0].header));
          break;
        end
      void'(forward_queue.pop_front());
      forwarded++;
      return;
    end

    // each request gets exactly one response, matched by opcode and address
    match = -1;
    if (frame[31] && frame[30:27] == 0 && frame[20:16] == 0)
      foreach (requests[position])
        if (requests[position].frame[26:24] == frame[26:24] && requests[position].frame[15:0] == frame[15:0]) begin
          match = position;
          break;
        end
    if (match < 0) begin
      if (!stray_allowed)
        fail($sformatf("ring frame %h on the output is neither passed on nor the response to a request", frame[31:0]));
      return;
    end
    if (output_header_cycle - requests[match].ended > RESPONSE_BOUND && !requests[match].may_vanish)
      fail($sformatf("response to opcode %0d address %0d started %0d cycles after the end of its request",
                     frame[26:24], frame[15:0], output_header_cycle - requests[match].ended));
    response_of[requests[match].tag] = frame;
    if (local_waiting && requests[match].tag == local_tag) begin
      local_answered = 1;
      local_response = frame;
      local_answer_cycle = cycle;
    end
    requests.delete(match);
  endfunction

  task automatic ring_flush();
    forward_queue.delete();
    requests.delete();
    output_beat = 0;
  endtask

  // ring access: one request at a time, answered or timed out

  int response_wait = 400;

  function automatic bit [159:0] request_frame(int opcode, int address, bit [127:0] data);
    bit [159:0] frame;
    frame = 0;
    frame[15:0] = 16'(address);
    frame[26:24] = 3'(opcode);
    frame[159:32] = data;
    return frame;
  endfunction

  task automatic ring_access(input int opcode, input int address, input bit [127:0] data, input bit may_vanish,
                             output bit answered, output int status, output bit [127:0] answer,
                             output longint sent, output longint answered_at, input int gap = -1);
    bit [159:0] frame;
    int tag;
    longint start;
    while (local_waiting)
      @(posedge ring_clk);
    frame = request_frame(opcode, address, data);
    local_waiting = 1;
    local_started = 0;
    local_abandon = 0;
    local_answered = 0;
    local_received = 0;
    tag_counter++;
    tag = tag_counter;
    local_tag = tag;
    if (may_vanish)
      vanish_tag[tag] = 1;
    tx_queue.push_back(frame);
    tx_gap_queue.push_back(gap >= 0 ? gap : random_range(1, 2));
    tx_tag_queue.push_back(tag);
    while (tx_done_tag != tag)
      @(posedge ring_clk);
    sent = local_sent;
    start = ring_cycle;
    while (!local_answered && !(may_vanish && local_abandon)
           && ring_cycle - start < (may_vanish ? response_wait / 4 : response_limit()))
      @(posedge ring_clk);
    answered = local_answered;
    status = local_response[23:21];
    answer = local_response[159:32];
    answered_at = local_answer_cycle;
    local_waiting = 0;
    foreach (requests[position])
      if (requests[position].tag == tag) begin
        requests.delete(position);
        break;
      end
    vanish_tag.delete(tag);
    response_of.delete(tag);
    if (!answered && !may_vanish)
      fail($sformatf("no response to opcode %0d address %0d", opcode, address));
    if (answered && status == REFUSED && !may_vanish && !stray_allowed && rst_n && core_ready)
      refused_unchanged(opcode, address);
  endtask

  // ring cycles past the response bound, after which a waiting access gives up
  function automatic int response_limit();
    return int'(RESPONSE_BOUND * period_ns / 10.0) + 20;
  endfunction

  // frames back to back on ring_in, each request for this engine with a tag
  // of its own. returns when every request has its response or the bound has
  // passed.
  task automatic send_train(input bit [159:0] frames [$], output int tags [$]);
    longint start;
    bit waiting;
    while (local_waiting)
      @(posedge ring_clk);
    local_waiting = 1;
    tags.delete();
    foreach (frames[position]) begin
      int tag;
      tag = 0;
      if (!frames[position][31] && frames[position][30:27] == 0) begin
        tag_counter++;
        tag = tag_counter;
      end
      tags.push_back(tag);
      tx_queue.push_back(frames[position]);
      tx_gap_queue.push_back(position == 0 ? 1 : 0);
      tx_tag_queue.push_back(tag);
    end
    while (tx_queue.size() != 0 || tx_beat >= 0)
      @(posedge ring_clk);
    start = ring_cycle;
    do begin
      @(posedge ring_clk);
      waiting = 0;
      foreach (tags[position])
        if (tags[position] != 0 && !response_of.exists(tags[position]))
          waiting = 1;
    end while (waiting && ring_cycle - start < response_limit());
    local_waiting = 0;
  endtask

  // status of a request of a train
  function automatic int train_status(int tag, int opcode, int address);
    int status;
    if (!response_of.exists(tag)) begin
      fail($sformatf("no response to opcode %0d address %0d of a train", opcode, address));
      return -1;
    end
    status = response_of[tag][23:21];
    if (opcode == REGISTER_READ && address == BUILD && status == DONE && response_of[tag][34:32] != BANKS)
      fail($sformatf("BUILD reads %0d in a train", response_of[tag][34:32]));
    if (status != DONE && status != REFUSED)
      fail($sformatf("opcode %0d address %0d of a train answered status %0d", opcode, address, status));
    return status;
  endfunction

  // its data, after which the response is forgotten
  function automatic bit [127:0] train_answer(int tag);
    bit [127:0] answer;
    answer = 0;
    if (response_of.exists(tag))
      answer = response_of[tag][159:32];
    response_of.delete(tag);
    return answer;
  endfunction

  task automatic access(input int opcode, input int address, input bit [127:0] data,
                        output int status, output bit [127:0] answer, output longint sent, output longint answered_at);
    bit answered;
    ring_access(opcode, address, data, 0, answered, status, answer, sent, answered_at);
  endtask

  task automatic expect_status(int opcode, int address, bit [127:0] data, int wanted);
    int status;
    bit [127:0] answer;
    longint sent;
    longint answered_at;
    access(opcode, address, data, status, answer, sent, answered_at);
    if (status != wanted)
      fail($sformatf("opcode %0d address %0d answered status %0d, expected %0d", opcode, address, status, wanted));
  endtask

  task automatic lock(int rule);
    rule_locked[rule] = 1;
    @(posedge clk);
    while (desc_valid && !offer_taken && uses_rule(desc_data, rule))
      @(posedge clk);
    @(negedge clk);
    @(negedge clk);
  endtask

  task automatic write_limit(int rule, bit [127:0] word);
    int status;
    bit [127:0] answer;
    longint sent;
    longint answered_at;
    bit was_locked;
    was_locked = rule_locked[rule];
    lock(rule);
    model.begin_write(rule, word);
    access(LIMIT_WRITE, rule, word, status, answer, sent, answered_at);
    model.end_op(rule);
    if (status != DONE)
      fail($sformatf("limit write of rule %0d answered status %0d", rule, status));
    else
      model.limit_written(rule, word, answered_at);
    rule_locked[rule] = was_locked;
  endtask

  task automatic read_limit(int rule);
    int status;
    bit [127:0] answer;
    longint sent;
    longint answered_at;
    access(LIMIT_READ, rule, 0, status, answer, sent, answered_at);
    if (status != DONE)
      fail($sformatf("limit read of rule %0d answered status %0d", rule, status));
    else
      model.limit_read(rule, answer);
  endtask

  task automatic read_counter(int rule, output bit [127:0] answer);
    int status;
    longint sent;
    longint answered_at;
    access(COUNTER_READ, rule, 0, status, answer, sent, answered_at);
    if (status != DONE)
      fail($sformatf("counter read of rule %0d answered status %0d", rule, status));
    else
      model.counter_read(rule, answer, sent, answered_at);
  endtask

  task automatic check_counter(int rule);
    bit [127:0] answer;
    read_counter(rule, answer);
  endtask

  // a refused write or clear leaves its word as it was
  task automatic refused_unchanged(int opcode, int address);
    if (opcode == LIMIT_WRITE && address < RULES)
      read_limit(address);
    else if (opcode == COUNTER_CLEAR && address < RULES)
      check_counter(address);
  endtask

  // a racing clear may meet hits; a quiet one locks the rule
  task automatic clear_counter(int rule, bit racing);
    int status;
    bit [127:0] answer;
    longint sent;
    longint answered_at;
    bit was_locked;
    was_locked = rule_locked[rule];
    if (!racing)
      lock(rule);
    model.begin_op(rule, racing ? OP_RACING_CLEAR : OP_CLEAR);
    access(COUNTER_CLEAR, rule, 0, status, answer, sent, answered_at);
    model.end_op(rule);
    if (status != DONE)
      fail($sformatf("counter clear of rule %0d answered status %0d", rule, status));
    else
      model.counter_cleared(rule, answer, sent, answered_at);
    rule_locked[rule] = was_locked;
  endtask

  task automatic read_register(int address, output bit [31:0] value, output longint sent, output longint answered_at);
    int status;
    bit [127:0] answer;
    access(REGISTER_READ, address, 0, status, answer, sent, answered_at);
    if (status != DONE)
      fail($sformatf("register %0d read answered status %0d", address, status));
    value = answer[31:0];
  endtask

  task automatic expect_register(int address, bit [31:0] mask, bit [31:0] wanted);
    bit [31:0] value;
    longint sent;
    longint answered_at;
    read_register(address, value, sent, answered_at);
    if ((value & mask) != (wanted & mask))
      fail($sformatf("register %0d reads %h, expected %h under mask %h", address, value, wanted, mask));
  endtask

  task automatic write_register(int address, bit [31:0] value);
    int status;
    bit [127:0] answer;
    longint sent;
    longint answered_at;
    access(REGISTER_WRITE, address, {96'd0, value}, status, answer, sent, answered_at);
    if (status != DONE)
      fail($sformatf("register %0d write answered status %0d", address, status));
  endtask

  task automatic check_tick_register();
    bit [31:0] value;
    longint sent;
    longint answered_at;
    read_register(TICK, value, sent, answered_at);
    if (!model.in_window(int'(value[8:0]), model.tick_at(sent - TICK_LAG), model.tick_at(answered_at)))
      fail($sformatf("TICK reads %0d, expected %0d to %0d", value[8:0],
                     model.tick_at(sent - TICK_LAG) & 511, model.tick_at(answered_at) & 511));
  endtask

  task automatic check_sequence_register();
    bit [31:0] value;
    longint sent;
    longint answered_at;
    int first;
    int last;
    first = model.next_sequence;
    read_register(SEQUENCE, value, sent, answered_at);
    last = model.next_sequence;
    if (((int'(value[15:0]) - first) & 16'hffff) > ((last - first) & 16'hffff))
      fail($sformatf("SEQUENCE reads %0d, expected %0d to %0d", value[15:0], first, last));
  endtask

  task automatic check_range_register();
    bit [31:0] value;
    longint sent;
    longint answered_at;
    longint first;
    longint last;
    first = model.range_errors;
    read_register(RANGE_ERRORS, value, sent, answered_at);
    last = model.range_errors;
    if (model.range_known && (longint'(value) < first || longint'(value) > last))
      fail($sformatf("RANGE_ERRORS reads %0d, expected %0d to %0d", value, first, last));
  endtask

  task automatic set_range_register(bit [31:0] value);
    write_register(RANGE_ERRORS, value);
    model.range_errors = value;
    model.range_known = 1;
  endtask

  // waits until the core answers accesses again
  task automatic wait_status_ready();
    bit answered;
    int status;
    bit [127:0] answer;
    longint sent;
    longint answered_at;
    for (int attempt = 0; attempt < 40; attempt++) begin
      ring_access(REGISTER_READ, STATUS, 0, 0, answered, status, answer, sent, answered_at);
      if (status == DONE && answer[0])
        return;
      if (status != REFUSED && status != DONE)
        fail($sformatf("STATUS read answered status %0d", status));
      repeat (5) @(posedge ring_clk);
    end
    fail("core never reported ready on the ring");
  endtask

  // resets

  // keep reset edges 20 ps away from clock edges, since a reset that falls
  // in the same time step as a rising edge is a simulation race.
  realtime clk_rise = 0;
  realtime ring_rise = 0;

  always @(posedge clk)
    clk_rise = $realtime;

  always @(posedge ring_clk)
    ring_rise = $realtime;

  task automatic clear_of_edges();
    for (int attempt = 0; attempt < 4; attempt++) begin
      if ($realtime - clk_rise < 0.02 || clk_rise + period_ns - $realtime < 0.02
          || $realtime - ring_rise < 0.02 || ring_rise + 10.0 - $realtime < 0.02)
        #0.03;
    end
  endtask

  task automatic core_reset_begin();
    clear_of_edges();
    rst_n = 0;
    core_ready = 0;
    core_starting = 0;
    model.reset();
    #0.001;
    if (judging && (desc_ready || report_valid))
      fail("desc_ready or report_valid still high just after the core reset fell");
  endtask

  task automatic core_reset_end();
    clear_of_edges();
    rst_n = 1;
    start_edges = 0;
    core_starting = 1;
  endtask

  task automatic ring_reset_begin();
    clear_of_edges();
    ring_rst_n = 0;
    ring_flush();
    local_abandon = 1;
    #0.001;
    if (judging && ring_out_valid)
      fail("ring_out_valid still high just after the ring reset fell");
  endtask

  task automatic wait_core_started();
    while (core_starting)
      @(posedge clk);
    if (!core_ready)
      fail("core did not start");
  endtask

  task automatic start_engine();
    tick_interval = 0;
    #1.0;
    judging = 1;
    ring_reset_begin();
    core_reset_begin();
    #(2.0 * RESET_NS);
    clear_of_edges();
    ring_rst_n = 1;
    core_reset_end();
    wait_core_started();
    measure_response();
    wait_status_ready();
  endtask

  // response time of a quiet access sets the time-outs
  task automatic measure_response();
    bit answered;
    int status;
    bit [127:0] answer;
    longint sent;
    longint answered_at;
    longint start;
    start = ring_cycle;
    ring_access(REGISTER_READ, BUILD, 0, 1, answered, status, answer, sent, answered_at);
    if (answered)
      response_wait = 4 * int'(ring_cycle - start) + 80;
    $display("register read answered after %0d ring cycles", ring_cycle - start);
  endtask

  // drain and final checks

  task automatic drain();
    bit [31:0] value;
    longint sent;
    longint answered_at;
    traffic_mode = TRAFFIC_OFF;
    wait_sent();
    tick_interval = 0;
    ready_mode = READY_HIGH;
    repeat (40) @(posedge clk);
    for (int attempt = 0; attempt < 200 && model.expected.size() != 0; attempt++)
      repeat (20) @(posedge clk);
    for (int attempt = 0; attempt < 20; attempt++) begin
      read_register(STATUS, value, sent, answered_at);
      if (!value[1])
        break;
      repeat (200) @(posedge clk);
    end
    if (value[1:0] != 2'b01)
      fail($sformatf("STATUS reads %b after the drain", value[1:0]));
    repeat (200) @(posedge clk);
  endtask

  task automatic finish_run();
    drain();
    model.final_checks(cycle);
    repeat (4) @(posedge clk);
    if (model.errors != 0) begin
      $display("BENCH FAIL");
    end else begin
      $display("run %s: %0d cycles, %0d descriptors, %0d hit events, %0d inactivity events, %0d frames passed",
               test_name, cycle, accepted, model.hit_events, model.inactive_events, forwarded);
      $display("BENCH PASS");
    end
    $finish;
  endtask

  // workload: uniform references over all rules

  task automatic run_workload();
    int rules [$];
    longint window_start;
    longint window_accepted;
    longint window_stalls;
    longint window_idle;
    longint window_ns;
    int window = 8192;
    start_engine();
    start_ticks(1100);
    model.strict = 1;
    model.strict_from = cycle;
    model.wheel_late = 1;
    traffic_mode = TRAFFIC_UNIFORM;
    traffic_gap = 0;
    garbage_disabled = 1;
    single_percent = 20;
    for (int count = 0; count < 16; count++) begin
      int rule;
      longint threshold;
      rule = random_below(RULES);
      while (rule_locked[rule] || model.inactive_enable(rule))
        rule = random_below(RULES);
      threshold = random_range(1500, 6000);
      rules.push_back(rule);
      write_limit(rule, limit_value(threshold, threshold + random_range(1000, 5000), random_range(2, 3), 1, 1, 1));
    end
    repeat (500) @(posedge clk);
    window_start = cycle;
    window_accepted = accepted;
    window_stalls = stall_cycles;
    window_idle = idle_offers;
    window_ns = longint'($realtime);
    repeat (window) @(posedge clk);
    window_accepted = accepted - window_accepted;
    window_stalls = stall_cycles - window_stalls;
    window_idle = idle_offers - window_idle;
    if (window_idle != 0)
      fail("bench: desc_valid fell inside the measured window");
    if (model.ready_low_last >= window_start)
      fail("bench: report_ready fell inside the measured window");
    $display("FIGURE desc_per_kcycle %0d", window_accepted * 1000 / window);
    $display("FIGURE window_start_ns %0d", window_ns);
    $display("FIGURE window_end_ns %0d", longint'($realtime));
    $display("workload window: %0d descriptors in %0d cycles, %0d stall cycles", window_accepted, window, window_stalls);
    drain();
    for (int position = 0; position < 6; position++)
      check_counter(rules[position]);
    if (model.hit_events < 10)
      fail($sformatf("workload raised only %0d hit events", model.hit_events));
    $display("FIGURE report_latency_max %0d", model.latency_max);
  endtask

  // hot rules and banks

  task automatic burst_no_stall(string name);
    longint stalls;
    longint start;
    stalls = stall_cycles;
    start = cycle;
    stall_log.delete();
    wait_sent();
    repeat (2) @(posedge clk);
    if (stall_cycles != stalls)
      fail($sformatf("%s: %0d stall cycles in a run that must take one descriptor a cycle, first %0d cycles after its start, tick count %0d",
                     name, stall_cycles - stalls, stall_log[0] - start, model.tick_count()));
  endtask

  // counter read timed from its header to its response, in core cycles
  task automatic timed_read(int rule, output longint taken);
    int status;
    bit [127:0] answer;
    longint sent;
    longint answered_at;
    access(COUNTER_READ, rule, 0, status, answer, sent, answered_at);
    if (status != DONE)
      fail($sformatf("counter read of rule %0d answered status %0d", rule, status));
    else
      model.counter_read(rule, answer, sent, answered_at);
    taken = answered_at - sent;
  endtask

  // a bank busy with hits grants a waiting access a bubble after three busy cycles
  task automatic read_in_burst(int rule, longint quiet, string name);
    longint taken;
    repeat (150) @(posedge clk);
    timed_read(rule, taken);
    $display("%s: counter read answered after %0d cycles, %0d on a quiet bank", name, taken, quiet);
    if (taken > quiet + 40)
      fail($sformatf("%s: counter read answered %0d cycles after its header, %0d on a quiet bank",
                     name, taken, quiet));
  endtask

  task automatic run_hotspot();
    int hot;
    int first;
    int second;
    longint quiet;
    start_engine();
    hot = rule_of(1, 2, 17);
    first = rule_of(2, 0, 5);
    second = rule_of(2, 0, 200);
    write_limit(hot, limit_value(300000, 1200000, 2, 1, 1, 1));
    write_limit(first, limit_value(100000, 300000, 0, 1, 1, 0));
    write_limit(second, limit_value(150000, 320000, 0, 1, 1, 0));
    quiet = 0;
    for (int count = 0; count < 4; count++) begin
      longint taken;
      timed_read((count % 2 == 0) ? hot : first, taken);
      if (taken > quiet)
        quiet = taken;
    end

    // one rule, one hit a cycle
    for (int count = 0; count < 1200; count++)
      send(descriptor(hot, 1, random_below(RULES), 0, random_length(), random32() % 2 == 1));
    fork
      burst_no_stall("one rule");
      read_in_burst(hot, quiet, "one rule");
    join

    // two rules of one bank in turn
    for (int count = 0; count < 1000; count++)
      send(descriptor((count % 2 == 1) ? second : first, 1, 0, 0, random_length(), random32() % 2 == 1));
    fork
      burst_no_stall("two rules of one bank");
      read_in_burst(first, quiet, "two rules of one bank");
    join

    // one rule again, with probes of it arriving meanwhile
    start_ticks(300);
    repeat (20) @(posedge clk);
    for (int count = 0; count < 1000; count++)
      send(descriptor(hot, 1, random_below(RULES), 0, random_length(), random32() % 2 == 1));
    burst_no_stall("one rule with probes");

    // the hot rule beside uniform references, more than its bank can take
    for (int count = 0; count < 500; count++)
      send(descriptor(hot, 1, random_below(RULES), 1, random_length(), random32() % 2 == 1));
    wait_sent();
    drain();
    check_counter(hot);
    check_counter(first);
    check_counter(second);
    served_read_rounds();
  endtask

  // Descriptors on one rule of bank 2 of slice 3 keep its V at 3 from 20
  // cycles after a counter read's header, so the read's bubble waits. With
  // gap_at set, one descriptor on another bank goes that many cycles after the
  // header instead, and lets V fall to 2 for one grant.
  task automatic stream_behind_read(int gap_at, output int first_stall);
    int hot;
    int read;
    hot = rule_of(2, 3, 60);
    read = rule_of(2, 3, 61);
    first_stall = -1;
    fork
      check_counter(read);
      begin
        longint start;
        longint held;
        @(posedge clk);
        while (!local_started)
          @(posedge clk);
        start = local_sent + 20;
        held = stall_cycles;
        stall_log.delete();
        send_at(descriptor(hot, 1, hot, 1, 64, 0), start);
        send(descriptor(hot, 1, hot, 1, 64, 0));
        for (longint at = start + 2; at < local_sent + 160; at++)
          if (at == local_sent + gap_at)
            send(descriptor(rule_of(0, 0, 60), 1, 0, 0, 64, 0));
          else
            send(descriptor(hot, 1, 0, 0, 64, 0));
        wait_sent();
        if (stall_cycles != held)
          first_stall = int'(stall_log[0] - local_sent);
      end
    join
  endtask

  // Without a gap the read waits until its request turns late and desc_ready
  // falls, which times the request. In the later rounds the gap comes about
  // 11 cycles into the wait, so the read is served before it has waited 16
  // cycles, and V is back at 3 until its request falls. Nothing else may stop
  // the input then, so desc_ready must stay high.
  task automatic served_read_rounds();
    int late_at;
    int first_stall;
    int interval;
    interval = tick_interval;
    tick_interval = 0;
    stream_behind_read(-1, late_at);
    if (late_at < 0)
      fail("served read: a read held behind V of 3 never stopped the input");
    for (int shift = -1; shift <= 1; shift++) begin
      stream_behind_read(late_at - 7 + shift, first_stall);
      if (first_stall >= 0)
        fail($sformatf("served read: desc_ready fell %0d cycles after the read's header, its bubble granted about %0d cycles into a wait that stops the input at %0d",
                       first_stall, 11 + shift, late_at));
    end
    if (interval > 0)
      start_ticks(interval);
  endtask

  task automatic run_banks();
    int twice;
    int both;
    int pair0;
    int pair1;
    int stress [$];
    longint start_cycle;
    longint start_accepted;
    start_engine();
    twice = rule_of(0, 1, 33);
    both = rule_of(2, 3, 250);
    pair0 = rule_of(1, 1, 10);
    pair1 = rule_of(1, 1, 11);
    write_limit(twice, limit_value(1000, 1100, 0, 1, 1, 0));
    write_limit(both, limit_value(1000, 1200, 0, 1, 1, 0));
    write_limit(pair0, limit_value(5000, 20000, 0, 1, 1, 0));
    write_limit(pair1, limit_value(7000, 30000, 0, 1, 1, 0));
    for (int index = 0; index < 16; index++) begin
      longint threshold;
      stress.push_back(rule_of(0, 3, index * 10));
      threshold = random_range(500, 3000);
      write_limit(stress[index], limit_value(threshold, threshold + random_range(1000, 5000), 0, 1, 1, 0));
    end

    // both references of one descriptor on one rule, crossing threshold then quota
    send(descriptor(twice, 1, 0, 0, 900, 0));
    send(descriptor(twice, 1, twice, 1, 150, 1));
    for (int count = 0; count < 100; count++)
      send(descriptor(twice, 1, twice, 1, random_length(), random32() % 2 == 1));

    // one hit past threshold and quota together
    send(descriptor(both, 1, 0, 0, 1300, 1));

    // both references on one bank
    for (int count = 0; count < 300; count++)
      send(descriptor(pair0, 1, pair1, 1, random_length(), random32() % 2 == 1));
    wait_sent();

    // every reference to one bank
    start_cycle = cycle;
    start_accepted = accepted;
    for (int count = 0; count < 1500; count++) begin
      int rule0;
      int rule1;
      rule0 = random_below(2) == 0 ? stress[random_below(16)] : rule_of(0, 3, random_below(256));
      rule1 = random_below(2) == 0 ? stress[random_below(16)] : rule_of(0, 3, random_below(256));
      send(descriptor(rule0, 1, rule1, 1, random_length(), random32() % 2 == 1));
    end
    wait_sent();
    $display("one bank: %0d descriptors in %0d cycles", accepted - start_accepted, cycle - start_cycle);

    // the same on each other bank, so that every bank's buffer fills
    for (int bank = 1; bank < BANKS; bank++) begin
      int others [$];
      for (int index = 0; index < 8; index++) begin
        longint threshold;
        others.push_back(rule_of(bank, 3, index * 10));
        threshold = random_range(500, 3000);
        write_limit(others[index], limit_value(threshold, threshold + random_range(1000, 5000), 0, 1, 1, 0));
      end
      start_cycle = cycle;
      start_accepted = accepted;
      for (int count = 0; count < 600; count++) begin
        int rule0;
        int rule1;
        rule0 = random_below(2) == 0 ? others[random_below(8)] : rule_of(bank, 3, random_below(256));
        rule1 = random_below(2) == 0 ? others[random_below(8)] : rule_of(bank, 3, random_below(256));
        send(descriptor(rule0, 1, rule1, 1, random_length(), random32() % 2 == 1));
      end
      wait_sent();
      $display("bank %0d: %0d descriptors in %0d cycles", bank, accepted - start_accepted, cycle - start_cycle);
      for (int position = 0; position < 4; position++)
        stress.push_back(others[position]);
    end
    drain();
    check_counter(twice);
    check_counter(both);
    check_counter(pair0);
    check_counter(pair1);
    for (int position = 0; position < 4; position++)
      check_counter(stress[position]);
    for (int position = 16; position < stress.size(); position++)
      check_counter(stress[position]);
  endtask

  // write buffers: few rules of one bank, then more rules than the buffer holds

  task automatic run_buffers();
    string patterns [3] = '{"012", "0120", "001122"};
    int crossing [$];
    int used;
    start_engine();

    // every first hit crosses the threshold and every second the quota
    for (int index = 0; index < 36; index++) begin
      crossing.push_back(rule_of((index / 12 + 1 + index % 2) % BANKS, index % 4, 150 + index));
      rule_locked[crossing[index]] = 1;
      write_limit(crossing[index], limit_value(1, 1500, 0, 1, 1, 0));
    end

    // hits on at most three rules of one bank keep at most three buffer
    // entries, so the bank never asks for a bubble and no request waits.
    // every event then leaves exactly 8 edges after acceptance.
    used = 0;
    for (int bank = 0; bank < BANKS; bank++)
      foreach (patterns[position]) begin
        string pattern;
        pattern = patterns[position];
        model.latency_exact = 8;
        for (int count = 0; count < 96; count++) begin
          int rule;
          rule = rule_of(bank, (bank + position) % 4, 30 + 40 * (pattern[count % pattern.len()] - "0"));
          if (count % 12 == 6)
            send(descriptor(rule, 1, crossing[(bank * 12 + position * 4 + used++ % 4) % 36], 1, 1000, count % 3 == 0));
          else
            send(descriptor(rule, 1, 0, 0, random_range(64, 1500), count % 3 == 0));
        end
        burst_no_stall($sformatf("rules %s of bank %0d", pattern, bank));
        repeat (40) @(posedge clk);
        model.latency_exact = -1;
      end

    // eight new rules, then three pairs of descriptors with both references on
    // one rule, each pair followed by two idle cycles. lane 1 hits the rule that
    // lane 0 has just sent, so its slot drains a word and W must credit it. a
    // descriptor refused here is popped from the skid queue in the idle cycles,
    // so W's update after a held pop is checked too. either fault stalls the input.
    for (int bank = 0; bank < 4 * BANKS; bank++) begin
      int hot;
      int fresh;
      longint when;
      hot = rule_of(bank % BANKS, bank / BANKS, 5);
      fresh = 0;
      when = cycle + 4;
      for (int round = 0; round < 12; round++) begin
        for (int count = 0; count < 8; count++) begin
          send_at(descriptor(rule_of(bank % BANKS, bank / BANKS, 10 + fresh % 240), 1, 0, 0, random_range(64, 1500), 0), when);
          fresh++;
          when++;
        end
        for (int pair = 0; pair < 3; pair++) begin
          send_at(descriptor(hot, 1, hot, 1, random_range(64, 1500), pair == 1), when);
          send_at(descriptor(hot, 1, hot, 1, random_range(64, 1500), 0), when + 1);
          when += 4;
        end
      end
      burst_no_stall($sformatf("new rules, then pairs on one rule of bank %0d", bank));
      repeat (40) @(posedge clk);
    end
    check_counter(rule_of(0, 0, 5));
    check_counter(rule_of(2, 3, 5));

    // two events of one descriptor from two banks of one slice, lane 0 on the lower, leave on consecutive edges
    for (int slice = 0; slice < 4; slice++) begin
      int pair [2];
      pair[0] = rule_of(slice % 2, slice, 250);
      pair[1] = rule_of(slice % 2 + 1, slice, 251);
      write_limit(pair[0], limit_value(1, 1500, 0, 1, 1, 0));
      write_limit(pair[1], limit_value(1, 1500, 0, 1, 1, 0));
      model.latency_exact = 8;
      for (int count = 0; count < 2; count++) begin
        send(descriptor(pair[0], 1, pair[1], 1, 1000, count == 1));
        wait_sent();
        repeat (20) @(posedge clk);
      end
      model.latency_exact = -1;
    end

    // more rules than buffer entries in every bank, with repeats that merge and forward
    for (int bank = 0; bank < 4 * BANKS; bank++) begin
      int rules [$];
      for (int index = 0; index < 12; index++)
        rules.push_back(rule_of(bank % BANKS, bank / BANKS, 7 * index + 3));
      for (int count = 0; count < 150; count++) begin
        int rule0;
        int rule1;
        rule0 = rules[random_below(12)];
        rule1 = rules[random_below(12)];
        case (random_below(4))
          0: send(descriptor(rule0, 1, 0, 0, random_length(), random32() % 2 == 1));
          1: send(descriptor(rule0, 1, rule0, 1, random_length(), random32() % 2 == 1));
          2: send(descriptor(rule0, 1, rule1, 1, random_length(), random32() % 2 == 1));
          default: begin
            send(descriptor(rule0, 1, 0, 0, random_length(), 1));
            send(descriptor(rule1, 1, 0, 0, random_length(), 0));
            send(descriptor(rule0, 1, 0, 0, random_length(), 1));
          end
        endcase
      end
      wait_sent();
      repeat (40) @(posedge clk);
      foreach (rules[position])
        if (position % 3 == bank % 3)
          check_counter(rules[position]);
    end
    foreach (crossing[position])
      if (position % 3 == 0)
        check_counter(crossing[position]);
    drain_fallback_rounds();
    taken_entry_rounds();
    full_buffer_rounds();
    stale_entry_round();
    late_lane_rounds();
    merge_entry_rounds();
  endtask

  // An entry's rule and word have no reset. A core reset with scan_mode high
  // holds the entry clock gates open, so every entry of a bank takes the rule
  // in C, which idles at the index of the bank's last configuration access.
  // A drain must then never take an entry without a valid word, and a word
  // drained with index 240 or'ed in lands at index 250 of bank 2.
  task automatic stale_entry_round();
    int target;
    longint when;
    target = rule_of(2, 1, 10);
    check_counter(rule_of(2, 1, 240));
    @(negedge clk);
    scan_mode = 1;
    core_reset_begin();
    #(RESET_NS);
    core_reset_end();
    wait_core_started();
    @(negedge clk);
    scan_mode = 0;
    wait_status_ready();

    // four new rules, then two hits on the target three slots apart, so that
    // the target's entry is the last one left when a cycle drains without a write
    when = cycle + 4;
    for (int count = 0; count < 4; count++)
      send_at(descriptor(rule_of(2, 1, 1 + count), 1, 0, 0, random_range(64, 1500), 0), when + count);
    send_at(descriptor(target, 1, 0, 0, random_range(64, 1500), 1), when + 4);
    send_at(descriptor(target, 1, 0, 0, random_range(64, 1500), 0), when + 7);
    settle();
    check_counter(rule_of(2, 1, 250));
    check_counter(target);
  endtask

  // Lane 0 of a descriptor waits two cycles behind two pairs in bank 0 of
  // slice 3, while its lane 1 raises an event on bank 1 at once. The lane 1
  // event meets the two older events of the second pair, so it is stored at the
  // head, and lane 0's event, older again, is sent ahead of it in the next
  // cycle. The head must then stay in place. Each round stores one event, so
  // sixteen rounds put it at every place of the slice's event queue.
  task automatic late_lane_rounds();
    int pair [16];
    int late [8];
    int early [8];
    longint when;
    for (int round = 0; round < 16; round++) begin
      pair[round] = rule_of(0, 3, 100 + round);
      write_limit(pair[round], limit_value(1, 1500, 0, 1, 1, 0));
      if (round % 2 == 0) begin
        late[round / 2] = rule_of(0, 3, 120 + round / 2);
        early[round / 2] = rule_of(1, 3, 120 + round / 2);
        write_limit(late[round / 2], limit_value(1, 1500, 0, 1, 1, 0));
        write_limit(early[round / 2], limit_value(1, 1500, 0, 1, 1, 0));
      end
    end
    when = cycle + 2;
    for (int round = 0; round < 16; round++) begin
      send_at(descriptor(rule_of(0, 3, 2 * round), 1, rule_of(0, 3, 2 * round + 1), 1, random_range(64, 1500), 0), when);
      send_at(descriptor(pair[round], 1, pair[round], 1, 1000, round % 2 == 1), when + 1);
      send_at(descriptor(late[round / 2], 1, early[round / 2], 1, 1000, 0), when + 2);
      when += 20;
    end
    settle();
    check_counter(pair[15]);
    check_counter(early[7]);
  endtask

  // Bank 0 of slice 2 takes eleven new rules in pairs, then the run's rule
  // beside a twelfth, so that the run's rule is written into entry 11. Two more
  // new rules in one descriptor keep the macro busy until that write, and the
  // three hits behind them, which the input queue holds past the stop, forward
  // from C and the stages and merge into entry 11. Two rounds of sixteen new
  // rules with two events at their end follow on the bank, whose issue must
  // not wait while the dispatcher keeps room for every entry.
  task automatic merge_entry_rounds();
    int run_rule;
    int events [2];
    longint start_cycle;
    longint when;
    start_cycle = cycle;
    events[0] = rule_of(0, 2, 200);
    events[1] = rule_of(0, 2, 201);
    foreach (events[lane])
      write_limit(events[lane], limit_value(1, 1500, 0, 1, 1, 0));
    settle();
    run_rule = rule_of(0, 2, 133);
    when = cycle + 2;
    for (int count = 0; count < 5; count++)
      send_at(descriptor(rule_of(0, 2, 120 + 2 * count), 1, rule_of(0, 2, 121 + 2 * count), 1, random_range(64, 1500), 0), when++);
    send_at(descriptor(rule_of(0, 2, 130), 1, run_rule, 1, random_range(64, 1500), 0), when++);
    send_at(descriptor(rule_of(0, 2, 131), 1, rule_of(0, 2, 132), 1, random_range(64, 1500), 0), when++);
    send_at(descriptor(run_rule, 1, run_rule, 1, random_range(64, 1500), 1), when++);
    send_at(descriptor(run_rule, 1, 0, 0, random_range(64, 1500), 0), when++);
    settle();
    for (int round = 0; round < 2; round++) begin
      when = cycle + 2;
      for (int count = 0; count < 7; count++)
        send_at(descriptor(rule_of(0, 2, 140 + 14 * round + 2 * count), 1, rule_of(0, 2, 141 + 14 * round + 2 * count), 1,
                           random_range(64, 1500), count % 2 == 1), when++);
      send_at(descriptor(events[0], 1, events[1], 1, 1000, round == 1), when++);
      settle();
    end
    check_counter(run_rule);
    check_counter(events[1]);
    $display("merge entry: %0d cycles", cycle - start_cycle);
  endtask

  // write buffers filled up to the stop and drained
  // Rule k and rule 15 - k have complementary indexes and each round runs in
  // both orders, so that the upper entries hold both values of every index
  // bit. The counter reads of a bank run beside the next bank's rounds.
  int reads_left = 0;

  task automatic full_buffer_rounds();
    longint start_cycle;
    start_cycle = cycle;
    for (int bank = 0; bank < BANKS; bank++) begin
      int rules [16];
      for (int position = 0; position < 8; position++) begin
        rules[position] = rule_of(bank, 1, 16 * position + 3);
        rules[15 - position] = rule_of(bank, 1, 252 - 16 * position);
      end
      for (int order = 0; order < 2; order++)
        for (int round = 0; round < 5; round++) begin
          int ordered [16];
          longint when;
          foreach (ordered[position])
            ordered[position] = rules[order == 0 ? position : 15 - position];
          when = cycle + 2;
          for (int count = 0; count < 8; count++)
            send_at(descriptor(ordered[2 * count], 1, ordered[2 * count + 1], 1, random_range(64, 1500), count % 2 == 1),
                    when + count + (round >= 1 && round <= 3 && count >= round + 4));
          if (round == 4) begin
            when += 8;
            for (int count = 0; count < 6; count++) begin
              when += random_range(1, 3);
              send_at(descriptor(ordered[14 + random_below(2)], 1, 0, 0, random_range(64, 1500), 0), when);
            end
          end
          settle();
        end
      reads_left++;
      fork
        automatic int checked [16] = rules;
        begin
          foreach (checked[position])
            check_counter(checked[position]);
          reads_left--;
        end
      join_none
    end
    while (reads_left != 0)
      @(posedge clk);
    $display("full buffers: %0d banks in %0d cycles", BANKS, cycle - start_cycle);
  endtask

  // event rules of slice 2, each good for two events: the threshold crossing
  // at its first hit of 1000 bytes and the quota crossing at its second
  int lane_rule [3];
  int lane_events [3];
  int lane_fresh [3];

  task automatic take_event_rule(int bank, int wanted, output int rule);
    if (lane_events[bank] < wanted) begin
      lane_rule[bank] = rule_of(bank, 2, 110 + lane_fresh[bank]);
      lane_fresh[bank]++;
      write_limit(lane_rule[bank], limit_value(1, 1500, 0, 1, 1, 0));
      lane_events[bank] = 2;
    end
    rule = lane_rule[bank];
    lane_events[bank] -= wanted;
  endtask

  // wait for the engine to fall idle between rounds, without the ring
  // traffic of a drain
  task automatic settle();
    wait_sent();
    repeat (30) @(posedge clk);
    for (int attempt = 0; attempt < 50 && model.expected.size() != 0; attempt++)
      repeat (10) @(posedge clk);
    repeat (10) @(posedge clk);
  endtask

  // both references of a descriptor on one bank of slice 2 at depth 2, and a
  // fresh descriptor at depth 3 on that bank with its other reference in the
  // slice, each followed by descriptors with events on the slice's other banks
  task automatic run_event_lane();
    longint start_cycle;
    longint start_accepted;
    int quiet;
    longint when;
    start_engine();
    start_cycle = cycle;
    start_accepted = accepted;
    quiet = 0;
    foreach (lane_events[bank])
      lane_events[bank] = 0;

    // bank 2 backlog without events, then an event on lane 1 of bank 2
    for (int pre = 2; pre < 4; pre++)
      for (int first = 0; first < 3; first++)
        for (int delay = 1; delay < 3; delay++)
          for (int after = 1; after < 3; after++) begin
            int target;
            int others [$];
            take_event_rule(2, first == 0 ? 2 : 1, target);
            for (int count = 0; count < 2 * after; count++) begin
              int rule;
              take_event_rule(count % 2, 1, rule);
              others.push_back(rule);
            end
            settle();
            when = cycle + 2;
            for (int count = 0; count < pre; count++) begin
              send_at(descriptor(rule_of(2, 2, 10 + quiet % 64), 1, rule_of(2, 2, 11 + quiet % 64), 1, 100, 0), when);
              quiet += 2;
              when += 1;
            end
            send_at(descriptor(first == 0 ? target : rule_of(2, 2, 90 + quiet % 8), first != 2, target, 1, 1000, 0), when);
            when += delay;
            for (int count = 0; count < after; count++) begin
              send_at(descriptor(others[2 * count], 1, others[2 * count + 1], 1, 1000, 0), when);
              when += 1;
            end
          end

    // bank 2 at depth 3 with events queued, then a fresh descriptor with an
    // event on lane 0 of bank 2 and one on lane 1 of bank 0 or 1
    for (int both = 0; both < 2; both++)
      for (int second = 0; second < 2; second++)
        for (int delay = 1; delay < 3; delay++) begin
          int queued [2];
          int lead;
          int partner;
          int others [2];
          take_event_rule(2, 1, queued[1]);
          queued[0] = rule_of(2, 2, 12 + quiet % 64);
          if (both)
            take_event_rule(2, 1, queued[0]);
          take_event_rule(2, 1, lead);
          take_event_rule(second, 1, partner);
          take_event_rule(0, 1, others[0]);
          take_event_rule(1, 1, others[1]);
          settle();
          when = cycle + 2;
          send_at(descriptor(rule_of(2, 2, 10 + quiet % 64), 1, rule_of(2, 2, 11 + quiet % 64), 1, 100, 0), when);
          quiet += 3;
          send_at(descriptor(queued[0], 1, queued[1], 1, 1000, 0), when + 1);
          send_at(descriptor(lead, 1, partner, 1, 1000, 0), when + 2);
          send_at(descriptor(others[0], 1, others[1], 1, 1000, 0), when + 2 + delay);
        end
    settle();
    $display("event lane: %0d descriptors in %0d cycles", accepted - start_accepted, cycle - start_cycle);
    slice_patterns(place_patterns);
    probe_beside_hit_rounds();
    drain();
  endtask

  // An inactivity event leaves the slice only in a cycle without hit events,
  // so one hit event on another bank of the slice takes at most one edge from
  // it. Bank 1 of slice 2 is probed once alone, then beside a descriptor with
  // an event on bank 0, sent so that the hit compares one cycle before the
  // probe, in the probe's cycle and one cycle after.
  task automatic probe_beside_hit_rounds();
    int idle;
    int alone;
    idle = rule_of(1, 2, 231);
    rule_locked[idle] = 1;
    write_limit(idle, limit_value(0, 0, 1, 0, 0, 1));
    alone = 0;
    for (int round = 0; round < 4; round++) begin
      int hit;
      int taken;
      longint pulse;
      if (round != 0)
        take_event_rule(0, 1, hit);
      send(descriptor(idle, 1, 0, 0, 100, 0));
      settle();
      tick_pulse(1);
      pulse = model.tick_cycle(model.tick_count());
      if (round != 0)
        send_at(descriptor(hit, 1, 0, 0, 1000, 0), pulse + 8 + round);
      settle();
      for (int waited = 0; waited < PROBE_WINDOW && model.idle_pending(idle); waited++)
        @(posedge clk);
      if (model.idle_pending(idle))
        fail($sformatf("rule %0d was not reported idle beside a hit event", idle));
      taken = int'(model.matched_cycle[idle] - pulse);
      if (round == 0)
        alone = taken;
      else if (taken > alone + 1)
        fail($sformatf("inactivity event beside a hit event taken %0d edges after the tick, %0d when alone",
                       taken, alone));
    end
    rule_locked[idle] = 0;
  endtask

  // Patterns on slice 2 from the admission model, each sent one descriptor a
  // cycle from an idle engine. A descriptor is two references, each a bank
  // followed by "e" when it raises an event, and every reference is on a new
  // rule. Requests wait in their bank queues and keep their places on the
  // slice until their events are sent, so a limit of 12 places refuses pops
  // in two or three cycles running and loads an event 13 edges after
  // acceptance in each pattern.
  string place_patterns [$] = '{
    "0e0. 2e2. 1.2. 0.0. 1.2. 0e1. 0e0. 0.0. 1.2. 0.1e",
    "2e2. 2.2. 0e0. 1.2. 2.1. 2.2. 0e0. 2.0. 2.1. 1e1e",
    "2e2. 2.2. 1.0. 2.0. 1.0. 2.2. 2e2e 2e1. 1.0. 2.1.",
    "2e2e 2e1. 1.0. 2.1. 1e0. 0e2e 2.1. 0.0e",
    "0e0e 0.1. 2e1. 1.2. 0.2e 2e1. 2e2e"
  };

  // Events on most references of slice 2. An event lane in compare order
  // lets younger events stand between queued older ones and the event of a
  // request that waited in its bank queue, and pops refused for places two
  // cycles running hold the next descriptor in the skid queue. Together they
  // load an event 13 edges after acceptance in the first pattern.
  string event_patterns [$] = '{
    "0e2e 2e1. 0e0e 0e0e 2e1e 1.1e 0e2e 2.1. 1e2. 1e0. 2.2. 0e0e 2.1e",
    "0e1e 2e2e 2e2e 0e1e 0e0. 2e0e 2e1. 1.1e 2.1. 1e0e 1.2.",
    "1.1e 1.0e 0e2e 0e0. 0e0e 1e2e 0.0e 2e2. 1.1. 2e2e 0e2e 2e1. 2e0. 0.1. 0e2e",
    "0e2e 0e1e 2e2e 2.2e 0e1e 0.1e 1.0. 1.1. 2.0. 2e2e 1e2e 1.1. 0.1. 1e2e",
    "2.2e 1e1e 1e1e 2e0e 1e0. 1e2e 0e1e 2e0e 2e2e 2e0e 2.0e 1e2e"
  };

  // rules with limits on slice 2, each good for a threshold and then a quota
  // crossing, and never used twice in one pattern
  int stock_rule [$];
  int stock_left [$];
  int stock_taken [$];
  int stock_fresh [3];
  int quiet_next [3];

  // the first rule of the bank with a crossing left that this pattern has not taken
  task automatic stock_take(int bank, output int rule);
    int prefill;
    foreach (stock_rule[position])
      if (stock_rule[position] / 1024 == bank && stock_taken[position] == 0) begin
        stock_taken[position] = 1;
        rule = stock_rule[position];
        return;
      end
    rule = rule_of(bank, 2, 192 + stock_fresh[bank]);
    stock_fresh[bank]++;
    // 17 to 48 hits of 65,535 bytes first, so that the totals of the
    // events, which mostly leave the slice's queue from its entries, reach
    // bits 20 and 21
    prefill = 17 + (7 * stock_fresh[bank] + bank) % 32;
    for (int count = 0; count < prefill; count++)
      send(descriptor(rule, 1, 0, 0, 65535, count % 2 == 1));
    wait_sent();
    write_limit(rule, limit_value(65535 * prefill + 1, 65535 * prefill + 1500, 0, 1, 1, 0));
    stock_rule.push_back(rule);
    stock_left.push_back(2);
    stock_taken.push_back(1);
  endtask

  task automatic slice_patterns(string patterns [$]);
    longint start_cycle;
    start_cycle = cycle;
    foreach (patterns[number]) begin
      string pattern;
      int rules [$];
      rules.delete();
      pattern = patterns[number];
      for (int position = 0; position < pattern.len(); position += 5)
        for (int lane = 0; lane < 2; lane++) begin
          int bank;
          int rule;
          bank = int'(pattern[position + 2 * lane]) - 48;
          if (pattern[position + 2 * lane + 1] == "e") begin
            stock_take(bank, rule);
          end else begin
            rule = rule_of(bank, 2, quiet_next[bank]);
            quiet_next[bank] = (quiet_next[bank] + 1) % 100;
          end
          rules.push_back(rule);
        end
      settle();
      for (int position = 0; position + 1 < rules.size(); position += 2)
        send(descriptor(rules[position], 1, rules[position + 1], 1, 1000, 0));

      for (int position = stock_rule.size() - 1; position >= 0; position--)
        if (stock_taken[position] != 0) begin
          stock_taken[position] = 0;
          stock_left[position]--;
          if (stock_left[position] == 0) begin
            stock_rule.delete(position);
            stock_left.delete(position);
            stock_taken.delete(position);
          end
        end
    end
    settle();
    $display("slice patterns: %0d in %0d cycles", patterns.size(), cycle - start_cycle);
  endtask

  // Bank 1 of slice 2 takes new rules and then a run of hits on one rule.
  // Two more new rules in one descriptor follow the run's first hit, so the
  // macro stays busy until that hit is written above the new rules, and no
  // drain bubble delays the second hit, which then forwards from C. With seven
  // new rules in front the run's rule sits in entry 7 once the run has
  // drained the others, and the idle cycle after the last new rule drains it
  // while the run still touches it. Drain bubbles move that count, so it is
  // swept. A drain that selects no entry writes index 0 of the bank, which
  // the counter read checks.
  task automatic drain_fallback_rounds();
    int watched;
    int next_index;
    longint start_cycle;
    watched = rule_of(1, 2, 0);
    send(descriptor(watched, 1, 0, 0, 1000, 0));
    send(descriptor(watched, 1, 0, 0, 700, 1));
    settle();
    start_cycle = cycle;
    next_index = 1;
    for (int fill = 5; fill <= 10; fill++) begin
      int run_rule;
      for (int count = 0; count < fill; count++) begin
        send(descriptor(rule_of(1, 2, next_index), 1, 0, 0, random_length(), 0));
        next_index++;
      end
      run_rule = rule_of(1, 2, next_index);
      send(descriptor(run_rule, 1, 0, 0, random_length(), 0));
      send(descriptor(rule_of(1, 2, next_index + 1), 1, rule_of(1, 2, next_index + 2), 1, random_length(), 0));
      next_index += 3;
      for (int count = 0; count < 14; count++)
        send(descriptor(run_rule, 1, 0, 0, random_length(), count % 2 == 1));
      send(descriptor(rule_of(1, 2, next_index), 1, 0, 0, random_length(), 0));
      next_index++;
      settle();
    end
    $display("drain fallback: %0d rounds in %0d cycles", 6, cycle - start_cycle);
    check_counter(watched);
  endtask

  // Bank 2 of slice 0 takes eight new rules, the run's first hit and two
  // more new rules, so that the run's rule is written into entry 8. The run
  // drains the other entries from the lowest, and a second hit on the rule of
  // entry 7 takes that entry for forwarding in the cycle in which it is the
  // last one left beside the run's. The drain choice of that cycle must fall
  // on entry 8, since a drain that selects no entry writes index 0 of the
  // bank. Drain bubbles move that cycle, so the place of the second hit is
  // swept.
  task automatic taken_entry_rounds();
    int watched;
    int next_index;
    watched = rule_of(2, 0, 0);
    send(descriptor(watched, 1, 0, 0, 1000, 0));
    send(descriptor(watched, 1, 0, 0, 700, 1));
    settle();
    next_index = 1;
    for (int place = 6; place <= 8; place++) begin
      int run_rule;
      int last_fill;
      for (int count = 0; count < 8; count++)
        send(descriptor(rule_of(2, 0, next_index + count), 1, 0, 0, random_length(), 0));
      last_fill = rule_of(2, 0, next_index + 7);
      run_rule = rule_of(2, 0, next_index + 8);
      send(descriptor(run_rule, 1, 0, 0, random_length(), 0));
      send(descriptor(rule_of(2, 0, next_index + 9), 1, rule_of(2, 0, next_index + 10), 1, random_length(), 0));
      next_index += 11;
      for (int count = 0; count < place + 4; count++) begin
        if (count == place)
          send(descriptor(last_fill, 1, 0, 0, random_length(), 1));
        send(descriptor(run_rule, 1, 0, 0, random_length(), count % 2 == 1));
      end
      settle();
    end
    check_counter(watched);
  endtask

  // Three events of one compare cycle that are all held, from an empty event
  // queue. Both references of the first descriptor name one bank, so its lane
  // 1 compares one cycle late beside lane 0 of the second, and the older of
  // the two goes out while the other is held. The held event then leaves
  // alone, and lane 1 of the second descriptor and both lanes of the third
  // compare on all three banks behind it, so all three are held with the
  // queue empty. The youngest names each bank in turn.
  task automatic held_from_empty_rounds();
    longint when;
    for (int youngest = 0; youngest < BANKS; youngest++) begin
      int first_bank;
      int second_bank;
      int first;
      int second;
      int older;
      int younger;
      first_bank = (youngest + 1) % BANKS;
      second_bank = (youngest + 2) % BANKS;
      take_event_rule(first_bank, 2, first);
      take_event_rule(second_bank, 2, second);
      take_event_rule(first_bank, 1, older);
      take_event_rule(youngest, 1, younger);
      settle();
      when = cycle + 2;
      send_at(descriptor(first, 1, first, 1, 1000, 0), when);
      send_at(descriptor(second, 1, second, 1, 1000, 1), when + 1);
      send_at(descriptor(older, 1, younger, 1, 1000, 0), when + 2);
    end
    settle();
  endtask

  // Six descriptors with events on both references in slice 2 queue twelve
  // events on its event lane, so the last of them leaves six cycles late.
  // Eight descriptors without events on slices 1 and 3 complete behind it,
  // one a cycle, and the reorder buffer must retire them two at a time to
  // catch up before the event of the last descriptor, on slice 0, is due.
  task automatic catch_up_after_lane();
    int rules [$];
    int late;
    longint when;
    for (int count = 0; count < 12; count++) begin
      int rule;
      take_event_rule((count / 2 + count % 2) % BANKS, 1, rule);
      rules.push_back(rule);
    end
    late = rule_of(0, 0, 110);
    write_limit(late, limit_value(1, 1500, 0, 1, 1, 0));
    settle();
    when = cycle + 2;
    for (int count = 0; count < 6; count++)
      send_at(descriptor(rules[2 * count], 1, rules[2 * count + 1], 1, 1000, 0), when + count);
    for (int count = 0; count < 8; count++)
      send_at(descriptor(rule_of(count % BANKS, 1 + 2 * (count % 2), 120 + count), 1,
                         rule_of((count + 1) % BANKS, 3 - 2 * (count % 2), 130 + count), 1, 1000, 0), when + 6 + count);
    send_at(descriptor(late, 1, 0, 0, 1000, 0), when + 14);
    settle();
  endtask


  // An idle rule is probed at a tick while the other two banks of its slice
  // take eight descriptors with an event on both references, so that its
  // inactivity event arrives while hit events are queued on the slice's event
  // lane. It must wait there until no hit event is left, and leave exactly
  // once. Every bank of every slice takes the idle rule in turn.
  task automatic probe_behind_hits();
    for (int slice = 0; slice < 4; slice++)
      for (int bank = 0; bank < BANKS; bank++) begin
        int idle;
        int rules [8];
        idle = rule_of(bank, slice, 230);
        rule_locked[idle] = 1;
        write_limit(idle, limit_value(0, 0, 1, 0, 0, 1));
        for (int count = 0; count < 8; count++)
          timed_rule(slice, (bank + 1 + count % 2) % BANKS, rules[count]);
        send(descriptor(idle, 1, 0, 0, 100, 0));
        settle();
        tick_pulse(1);
        for (int count = 0; count < 8; count++)
          send(descriptor(rules[2 * (count % 4)], 1, rules[2 * (count % 4) + 1], 1, 1000, 0));
        settle();
        for (int waited = 0; waited < PROBE_WINDOW && model.idle_pending(idle); waited++)
          @(posedge clk);
        if (model.idle_pending(idle))
          fail($sformatf("rule %0d was not reported idle behind hit events", idle));
        write_limit(idle, limit_value(0, 0, 1, 0, 0, 0));
        rule_locked[idle] = 0;
      end
  endtask

  // both references on two banks of one slice, one descriptor a cycle. three
  // rules a bank keep every bank at one hit a cycle, so only the limit on a
  // slice's outstanding requests can hold the descriptors.

  task automatic run_slices();
    int rules [$];
    longint start_cycle;
    longint start_accepted;
    start_engine();
    for (int slice = 0; slice < 4; slice++)
      for (int bank = 0; bank < BANKS; bank++)
        for (int index = 0; index < 3; index++) begin
          longint threshold;
          rules.push_back(rule_of(bank, slice, 50 * index + 7));
          threshold = random_range(3000, 20000);
          write_limit(rules[rules.size() - 1], limit_value(threshold, threshold + random_range(3000, 20000), 0, 1, 1, 0));
        end
    start_cycle = cycle;
    start_accepted = accepted;
    for (int slice = 0; slice < 4; slice++)
      for (int count = 0; count < 240; count++) begin
        int bank0;
        int bank1;
        bank0 = (count / 80) % BANKS;
        bank1 = (bank0 + 1) % BANKS;
        send(descriptor(rules[9 * slice + 3 * bank0 + count % 3], 1, rules[9 * slice + 3 * bank1 + (count / 3) % 3], 1,
                        random_length(), random32() % 2 == 1));
      end
    wait_sent();
    $display("two banks of one slice: %0d descriptors in %0d cycles", accepted - start_accepted, cycle - start_cycle);
    drain();
    foreach (rules[position])
      if (position % 4 == 0)
        check_counter(rules[position]);

    // three banks of one slice raising events in one cycle behind queued ones.
    // lane 1 of the descriptor on bank 0 waits a cycle and meets both lanes of
    // the next one. a round stores five events, so sixteen rounds put the three
    // at every place of the slice's 16-entry event queue.
    begin
      int lead [$];
      int both [$];
      int pair [$];
      longint when;
      for (int round = 0; round < 16; round++) begin
        lead.push_back(rule_of(0, 2, 160 + round));
        lead.push_back(rule_of(1, 2, 160 + round));
        both.push_back(rule_of(0, 2, 180 + round));
        write_limit(lead[2 * round], limit_value(1, 1500, 0, 1, 1, 0));
        write_limit(lead[2 * round + 1], limit_value(1, 1500, 0, 1, 1, 0));
        write_limit(both[round], limit_value(1, 1500, 0, 1, 1, 0));
        if (round % 2 == 0) begin
          pair.push_back(rule_of(1, 2, 200 + round / 2));
          pair.push_back(rule_of(2, 2, 200 + round / 2));
          write_limit(pair[round], limit_value(1, 1500, 0, 1, 1, 0));
          write_limit(pair[round + 1], limit_value(1, 1500, 0, 1, 1, 0));
        end
      end
      start_cycle = cycle;
      start_accepted = accepted;
      when = cycle + 2;
      for (int round = 0; round < 16; round++) begin
        for (int count = 0; count < 2; count++)
          send_at(descriptor(lead[2 * round], 1, lead[2 * round + 1], 1, 1000, count == 1), when + count);
        send_at(descriptor(both[round], 1, both[round], 1, 1000, round % 2 == 1), when + 2);
        send_at(descriptor(pair[round / 2 * 2], 1, pair[round / 2 * 2 + 1], 1, 1000, 0), when + 3);
        when += 20;
      end
      wait_sent();
      $display("three banks of one slice: %0d descriptors in %0d cycles", accepted - start_accepted, cycle - start_cycle);
      drain();
      check_counter(lead[0]);
      check_counter(both[0]);
      check_counter(pair[15]);
    end
    held_from_empty_rounds();
    catch_up_after_lane();
    timed_lane_rounds();
    probe_behind_hits();

    // events on most references of slice 2, on rules past those of the rounds above
    foreach (stock_fresh[bank])
      stock_fresh[bank] = 4;
    slice_patterns(event_patterns);
  endtask


  // Rounds on one slice from an idle engine, one descriptor a cycle. A round is
  // written as descriptors of two references, each a bank followed by "e" for
  // a new rule that raises an event, "q" for the bank's quiet rule, or "--"
  // for none. loads gives, in descriptor and lane order, the edge after
  // acceptance at which each event must be loaded, and an empty list leaves
  // the events to the latency bound.
  int timed_fresh [4][3];

  // a new rule with a threshold and a quota crossing, clear of the rules of the other rounds
  task automatic timed_rule(int slice, int bank, output int rule);
    rule = rule_of(bank, slice, (slice == 2 ? 236 : 140) + timed_fresh[slice][bank]);
    timed_fresh[slice][bank]++;
    write_limit(rule, limit_value(1, 1500, 0, 1, 1, 0));
  endtask

  // rules of earlier rounds with their quota crossing left
  int timed_spare [$];

  task automatic timed_round(int slice, string pattern, int loads [$]);
    int rules [$];
    int written [$];
    bit enables [$];
    bit events [$];
    int first_sequence;
    int next_load;
    longint when;
    for (int position = 0; position < pattern.len(); position += 5)
      for (int lane = 0; lane < 2; lane++) begin
        int bank;
        int rule;
        int spare;
        rule = 0;
        if (pattern[position + 2 * lane] != "-") begin
          bank = int'(pattern[position + 2 * lane]) - 48;
          if (pattern[position + 2 * lane + 1] == "e") begin
            spare = -1;
            foreach (timed_spare[place])
              if (spare < 0 && timed_spare[place] / 1024 == bank && (timed_spare[place] / 256) % 4 == slice)
                spare = place;
            if (spare >= 0) begin
              rule = timed_spare[spare];
              timed_spare.delete(spare);
            end else begin
              timed_rule(slice, bank, rule);
              written.push_back(rule);
            end
          end else begin
            rule = rule_of(bank, slice, 210);
          end
        end
        rules.push_back(rule);
        enables.push_back(pattern[position + 2 * lane] != "-");
        events.push_back(pattern[position + 2 * lane + 1] == "e");
      end
    settle();
    first_sequence = model.next_sequence;
    next_load = 0;
    foreach (events[reference])
      if (events[reference]) begin
        if (next_load < loads.size())
          exact_load[2 * ((first_sequence + reference / 2) & 16'hffff) + reference % 2] = loads[next_load];
        next_load++;
      end
    when = cycle + 2;
    for (int position = 0; position + 1 < rules.size(); position += 2) begin
      send_at(descriptor(rules[position], enables[position], rules[position + 1], enables[position + 1], 1000, 0), when);
      when += 1;
    end
    settle();
    if (exact_load.size() != 0)
      fail($sformatf("round %s: %0d events not loaded", pattern, exact_load.size()));
    exact_load.delete();
    foreach (written[position])
      timed_spare.push_back(written[position]);
  endtask

  // Lane 1 of the third descriptor compares two cycles ahead of its lane 0,
  // which waits two cycles in bank 0's queue behind the last two quiet
  // requests. The next descriptor compares in between, and its lane 1 event
  // is held when lane 0 compares. Lane 0 is then the oldest event on the
  // slice and leaves in its compare cycle, ahead of the held event, and the
  // other events follow one an edge. In the second round lane 1 of the fourth
  // descriptor waits in the input queue and behind its lane 0, and is loaded
  // at the bound. The third round keeps events of both banks queued while
  // the head of the queue is sent in every cycle, so the entry after the head
  // decides most sends, and runs twice on every slice.
  task automatic timed_lane_rounds();
    timed_round(3, "0q0q 0q0q 0e1e 1e2e 1e2e", '{10, 11, 11, 12, 12, 13});
    timed_round(3, "0q0q 0q0q 0q0q 0q0e 1e2e 1e2e", '{12, 11, 12, 11, 12});
    for (int slice = 0; slice < 4; slice++)
      for (int round = 0; round < 2; round++)
        timed_round(slice, "1e1e 0e1e 1e0e 1e0e 0e0e", '{});
  endtask

  // crossings, probes meeting hits, limit rewrites

  task automatic wheel_slot(int slot, output int rules [$]);
    int status;
    bit [127:0] answer;
    longint sent;
    longint answered_at;
    rules.delete();
    for (int macro = 0; macro < 4; macro++) begin
      access(WHEEL_READ, macro * 256 + (slot & 255), 0, status, answer, sent, answered_at);
      if (status != DONE)
        fail($sformatf("wheel read of slot %0d answered status %0d", slot & 255, status));
      for (int entry = 0; entry < 4; entry++)
        if (answer[16 * entry + 13])
          rules.push_back(int'(answer[16 * entry +: 13]));
    end
  endtask

  function automatic int occurrences(int rules [$], int rule);
    int count;
    count = 0;
    foreach (rules[position])
      if (rules[position] == rule)
        count++;
    return count;
  endfunction

  // the next tick must report every rule of the list that is idle since a hit
  task automatic reported_at_tick(int rules [$], string what);
    longint pulse;
    tick_pulse(1);
    pulse = cycle;
    foreach (rules[position])
      while (model.idle_pending(rules[position]) && cycle < pulse + PROBE_WINDOW)
        @(posedge clk);
    foreach (rules[position])
      if (model.idle_pending(rules[position]))
        fail($sformatf("rule %0d was not reported idle at the tick after a %s", rules[position], what));
  endtask

  task automatic run_crossings();
    int threshold_rule;
    int quota_rule;
    int idle_rule;
    int rewrite_rule;
    int disable_rule;
    int racers [$];
    int sweepers [$];
    int entries [$];
    int slot;
    start_engine();
    start_ticks(1100);
    model.strict = 1;
    model.strict_from = cycle;
    traffic_mode = TRAFFIC_UNIFORM;
    traffic_gap = 70;
    threshold_rule = rule_of(0, 0, 1);
    quota_rule = rule_of(1, 1, 2);
    idle_rule = rule_of(2, 2, 3);
    rewrite_rule = rule_of(2, 3, 4);
    disable_rule = rule_of(0, 2, 5);
    rule_locked[threshold_rule] = 1;
    rule_locked[quota_rule] = 1;
    rule_locked[idle_rule] = 1;
    rule_locked[rewrite_rule] = 1;
    rule_locked[disable_rule] = 1;
    write_limit(threshold_rule, limit_value(3000, 0, 0, 1, 0, 0));
    write_limit(quota_rule, limit_value(0, 5000, 0, 0, 1, 0));
    write_limit(idle_rule, limit_value(0, 0, 1, 0, 0, 1));
    write_limit(disable_rule, limit_value(0, 0, 4, 0, 0, 1));

    // threshold and quota crossings, each once
    for (int count = 0; count < 5; count++)
      send(descriptor(threshold_rule, 1, 0, 0, 1000, 0));
    for (int count = 0; count < 6; count++)
      send(descriptor(quota_rule, 1, 0, 0, 1000, 1));
    send(descriptor(disable_rule, 1, 0, 0, 100, 0));
    wait_sent();

    // an idle rule reports, is hit, and reports again
    wait_ticks(3);
    send(descriptor(idle_rule, 1, 0, 0, 500, 0));
    wait_sent();
    write_limit(disable_rule, limit_value(0, 0, 4, 0, 0, 0));
    wait_ticks(2);

    // rewrite an armed rule right after its report
    write_limit(rewrite_rule, limit_value(0, 0, 3, 0, 0, 1));
    while (model.idle_pending(rewrite_rule))
      @(posedge clk);
    tick_interval = 0;
    slot = model.last_inactive_tick[rewrite_rule] + 3;
    expect_register(INACTIVE_RULES, 32'hffff_ffff, model.inactive_rules);
    write_limit(rewrite_rule, limit_value(123456, 0, 3, 1, 0, 1));
    expect_register(INACTIVE_RULES, 32'hffff_ffff, model.inactive_rules);
    wheel_slot(slot, entries);
    if (occurrences(entries, rewrite_rule) != 1)
      fail($sformatf("rule %0d has %0d entries in slot %0d after a rewrite",
                     rewrite_rule, occurrences(entries, rewrite_rule), slot & 255));
    model.disarmed(disable_rule);
    check_counter(disable_rule);
    check_counter(idle_rule);
    check_counter(rewrite_rule);
    check_counter(threshold_rule);
    check_counter(quota_rule);
    start_ticks(1100);
    wait_ticks(2);
    send(descriptor(rewrite_rule, 1, 0, 0, 700, 1));
    wait_sent();
    wait_ticks(5);
    model.strict = 0;

    // a hit in each cycle around the probe of an idle rule. the idle period
    // that begins with the hit must be reported at the next tick, however
    // close the hit came to the probe.
    tick_interval = 0;
    for (int bank = 0; bank < BANKS; bank++) begin
      sweepers.push_back(rule_of(bank, 3 - bank, 60));
      rule_locked[sweepers[bank]] = 1;
      write_limit(sweepers[bank], limit_value(0, 0, 1, 0, 0, 1));
    end
    for (int offset = 0; offset < 64; offset++) begin
      longint pulse;
      tick_pulse(1);
      pulse = cycle;
      for (int bank = 0; bank < BANKS; bank++)
        send_at(descriptor(sweepers[bank], 1, 0, 0, 200 + offset, 0), pulse + offset + bank);
      wait_sent();
      repeat (40) @(posedge clk);
      reported_at_tick(sweepers, $sformatf("hit %0d cycles after a tick", offset));
    end

    // a clear keeps the last-hit tick, the armed bit and the inactivity-reported bit
    clear_counter(sweepers[0], 0);
    check_counter(sweepers[0]);
    send(descriptor(sweepers[0], 1, 0, 0, 300, 1));
    wait_sent();
    repeat (100) @(posedge clk);
    reported_at_tick(sweepers, "hit after a clear");
    check_counter(sweepers[0]);

    // probes meeting hits a few cycles apart
    tick_interval = 0;
    for (int index = 0; index < 12; index++) begin
      racers.push_back(spread(index, 100));
      rule_locked[racers[index]] = 1;
      write_limit(racers[index], limit_value(2000, 4000, 2, 1, 1, 1));
    end
    traffic_gap = 90;
    for (int round = 0; round < 36; round++) begin
      longint pulse;
      int offsets [$];
      int order [$];
      tick_pulse(1);
      pulse = cycle;
      for (int index = 0; index < 12; index++)
        if (random_below(100) < 60) begin
          offsets.push_back((round * 11 + index * 13) % 72);
          order.push_back(index);
        end
      for (int first = 0; first < offsets.size(); first++)
        for (int later = first + 1; later < offsets.size(); later++)
          if (offsets[later] < offsets[first]) begin
            int swap;
            swap = offsets[first];
            offsets[first] = offsets[later];
            offsets[later] = swap;
            swap = order[first];
            order[first] = order[later];
            order[later] = swap;
          end
      foreach (offsets[position])
        send_at(descriptor(racers[order[position]], 1, 0, 0, random_range(100, 900), 0), pulse + offsets[position]);
      repeat (300) @(posedge clk);
    end
    for (int round = 0; round < 6; round++) begin
      tick_pulse(1);
      repeat (300) @(posedge clk);
    end
    foreach (racers[position])
      check_counter(racers[position]);
  endtask

  // wheel overflow and fast ticks

  task automatic run_wheel();
    int slow [$];
    int fast [$];
    int entries [$];
    int base;
    int count;
    longint pulse;
    start_engine();
    traffic_mode = TRAFFIC_UNIFORM;
    traffic_gap = 80;
    for (int index = 0; index < 10; index++)
      tick_pulse(1);
    write_register(WHEEL_DISPLACED, 0);
    for (int index = 0; index < 36; index++) begin
      slow.push_back(spread(index, 10));
      rule_locked[slow[index]] = 1;
    end
    for (int index = 0; index < 20; index++) begin
      fast.push_back(spread(index, 60));
      rule_locked[fast[index]] = 1;
    end

    // 36 rules armed on one tick fill two slots and spill into a third
    base = model.tick_count();
    foreach (slow[position])
      write_limit(slow[position], limit_value(0, 0, 255, 0, 0, 1));
    expect_register(WHEEL_DISPLACED, 32'hffff_ffff, 20);
    write_limit(slow[0], limit_value(64'd1 << 40, 0, 255, 1, 0, 1));
    write_limit(slow[20], limit_value(0, 0, 255, 0, 0, 1));
    expect_register(WHEEL_DISPLACED, 32'hffff_ffff, 20);
    expect_register(INACTIVE_RULES, 32'hffff_ffff, 36);
    for (int part = 0; part < 3; part++) begin
      int first;
      int last;
      first = 16 * part;
      last = (part == 2) ? 35 : 16 * part + 15;
      wheel_slot(base + 255 + part, entries);
      if (entries.size() != last - first + 1)
        fail($sformatf("slot %0d holds %0d entries, expected %0d", (base + 255 + part) & 255,
                       entries.size(), last - first + 1));
      for (int position = first; position <= last; position++)
        if (occurrences(entries, slow[position]) != 1)
          fail($sformatf("rule %0d has %0d entries in slot %0d", slow[position],
                         occurrences(entries, slow[position]), (base + 255 + part) & 255));
    end

    // all of them hit on one tick, then fast ticks up to their expiry
    repeat (5) tick_pulse(1);
    pulse = cycle;
    for (int index = 0; index < 18; index++)
      send_at(descriptor(slow[2 * index], 1, slow[2 * index + 1], 1, random_range(64, 1500), 1), pulse + 20);
    wait_sent();
    repeat (80) @(posedge clk);
    tick_double_percent = 10;
    start_ticks(24);
    while (model.tick_count() < base + 5 + 250)
      @(posedge clk);
    tick_interval = 0;
    tick_double_percent = 0;
    while (model.tick_count() < base + 5 + 252)
      tick_pulse(1);
    repeat (2000) @(posedge clk);
    model.wheel_late = 2;
    model.strict = 1;
    model.strict_from = cycle;
    start_ticks(1100);
    wait_ticks(6);
    model.strict = 0;
    tick_interval = 0;
    foreach (slow[position])
      if (model.last_inactive_tick[slow[position]] < 0)
        fail($sformatf("rule %0d was not reported after its expiry", slow[position]));

    // a short inactivity time with fast ticks
    foreach (fast[position])
      write_limit(fast[position], limit_value(0, 0, 3, 0, 0, 1));
    tick_pulse(1);
    pulse = cycle;
    for (int index = 0; index < 10; index++)
      send_at(descriptor(fast[2 * index], 1, fast[2 * index + 1], 1, random_range(64, 1500), 0), pulse + 20);
    wait_sent();
    repeat (60) @(posedge clk);
    model.wheel_late = 1;
    tick_double_percent = 20;
    start_ticks(30);
    wait_ticks(12);
    tick_interval = 0;
    tick_double_percent = 0;
    repeat (800) @(posedge clk);
    check_tick_register();
    count = 0;
    foreach (fast[position])
      if (model.last_inactive_tick[fast[position]] >= 0)
        count++;
    if (count != 20)
      fail($sformatf("%0d of 20 rules with inactivity time 3 were reported", count));
    expect_register(INACTIVE_RULES, 32'hffff_ffff, 56);
    check_counter(slow[0]);
    check_counter(fast[0]);
  endtask

  // registers, errors, passing frames and accesses during traffic

  function automatic bit is_hot(int rule);
    foreach (hot_rules[position])
      if (hot_rules[position] == rule)
        return 1;
    return 0;
  endfunction

  task automatic run_ring();
    int hot [$];
    bit [31:0] value;
    longint finish;
    start_engine();
    passthrough_percent = 25;
    expect_register(BUILD, 32'h7, BANKS);
    expect_register(STATUS, 32'h3, 1);
    expect_register(TICK, 32'h1ff, 0);
    expect_register(SEQUENCE, 32'hffff, 0);
    expect_register(INACTIVE_RULES, 32'hffff_ffff, 0);
    value = random32();
    write_register(RANGE_ERRORS, value);
    expect_register(RANGE_ERRORS, 32'hffff_ffff, value);
    value = random32();
    write_register(WHEEL_DISPLACED, value);
    expect_register(WHEEL_DISPLACED, 32'hffff_ffff, value);
    write_register(WHEEL_DISPLACED, 0);
    set_range_register(0);

    // errors change nothing
    expect_status(REGISTER_READ, 7, 0, ERROR);
    expect_status(REGISTER_READ, 16'h1234, 0, ERROR);
    expect_status(REGISTER_WRITE, 9, 0, ERROR);
    expect_status(COUNTER_READ, RULES, 0, ERROR);
    expect_status(COUNTER_READ, 4096, 0, ERROR);
    expect_status(COUNTER_CLEAR, 5000, 0, ERROR);
    expect_status(LIMIT_WRITE, 16'hffff, limit_value(1, 1, 1, 1, 1, 1), ERROR);
    expect_status(LIMIT_READ, 4100, 0, ERROR);
    expect_status(LIMIT_WRITE, RULES + 255, limit_value(1, 1, 1, 1, 1, 1), ERROR);
    expect_status(7, 0, 0, ERROR);
    expect_status(7, 300, 0, ERROR);
    expect_register(INACTIVE_RULES, 32'hffff_ffff, 0);
    expect_register(WHEEL_DISPLACED, 32'hffff_ffff, 0);

    // limit words round trip with their reserved bits
    for (int count = 0; count < 8; count++) begin
      int rule;
      rule = random_below(RULES);
      write_limit(rule, limit_value(random_range(1000, 60000), random_range(1000, 90000), 0,
                                    random32() % 2 == 1, random32() % 2 == 1, 0));
      read_limit(rule);
    end
    check_counter(rule_of(2, 2, 1));
    read_limit(rule_of(1, 0, 255));

    // traffic meeting reads and clears on its own rules
    for (int count = 0; count < 8; count++)
      hot.push_back(rule_of(count % BANKS, 3 - count % 4, 40 + count));
    hot_rules = hot;
    hot_percent = 40;
    traffic_mode = TRAFFIC_UNIFORM;
    traffic_gap = 30;
    range_percent = 3;
    start_ticks(700);
    finish = cycle + 8000;
    while (cycle < finish) begin
      int rule;
      rule = hot[random_below(8)];
      case (random_below(10))
        0, 1, 2: check_counter(rule);
        3, 4: clear_counter(rule, 1);
        5: check_counter(random_below(RULES));
        6: begin
          rule = random_below(RULES);
          while (is_hot(rule) || rule_locked[rule])
            rule = random_below(RULES);
          write_limit(rule, limit_value(random_range(2000, 9000), random_range(9000, 20000), 0, 1, 1, 0));
          read_limit(rule);
        end
        7: check_tick_register();
        8: check_sequence_register();
        default: check_range_register();
      endcase
    end
    traffic_mode = TRAFFIC_OFF;
    range_percent = 0;
    hot_rules.delete();
    wait_sent();
    repeat (40) @(posedge clk);

    // RANGE_ERRORS counts and saturates
    set_range_register(32'hffff_fffd);
    for (int count = 0; count < 3; count++)
      send(descriptor(rule_of(BANKS + count, count, 7), 1, rule_of(7, 3, 255), 1, 100, 0));
    send(descriptor(rule_of(5, 0, 0), 0, rule_of(6, 0, 0), 0, 100, 0));
    wait_sent();
    repeat (40) @(posedge clk);
    expect_register(RANGE_ERRORS, 32'hffff_ffff, 32'hffff_ffff);
    set_range_register(0);
    for (int count = 0; count < 7; count++)
      send(descriptor(rule_of(4, 1, count), 1, rule_of(1, 1, count), 1, 64, 1));
    wait_sent();
    repeat (40) @(posedge clk);
    expect_register(RANGE_ERRORS, 32'hffff_ffff, 7);
    check_sequence_register();
    check_tick_register();
    foreach (hot[position])
      check_counter(hot[position]);
    probe_meets_bubble();
  endtask

  // A probe that reaches bank 1 of slice 1 one cycle before the bubble
  // granted to a waiting counter read. Descriptors with both references on
  // one rule of the bank keep V at 2 or 3, so the bubble is granted only once
  // the read's request turns late and stops the input. The tick that starts
  // the probe goes out 84 to 95 cycles after the read's header, which covers
  // that cycle for the ring clock's phases and the read's wait. Two rules of
  // the bank expire at every tick, so each probe follows one of another rule,
  // and both are hit before each tick, so each probe must report its own rule.
  task automatic probe_meets_bubble();
    int idle [2];
    int busy;
    int read;
    idle[0] = rule_of(1, 1, 200);
    idle[1] = rule_of(1, 1, 201);
    busy = rule_of(1, 1, 202);
    read = rule_of(1, 1, 203);
    tick_interval = 0;
    foreach (idle[position])
      write_limit(idle[position], limit_value(0, 0, 1, 0, 0, 1));
    tick_pulse(1);
    for (int offset = 84; offset <= 95; offset++) begin
      longint pulse;
      send(descriptor(idle[0], 1, idle[1], 1, 100, 0));
      wait_sent();
      fork
        check_counter(read);
        begin
          longint stop;
          @(posedge clk);
          while (!local_started)
            @(posedge clk);
          stop = local_sent + 180;
          fork
            while (cycle < stop) begin
              send(descriptor(busy, 1, busy, 1, 64, 0));
              wait_sent();
            end
            begin
              while (cycle < local_sent + offset)
                @(posedge clk);
              @(negedge clk);
              tick_burst = 1;
              @(posedge clk);
              pulse = cycle;
            end
          join
        end
      join
      foreach (idle[position])
        while (model.idle_pending(idle[position]) && cycle < pulse + PROBE_WINDOW)
          @(posedge clk);
      foreach (idle[position])
        if (model.idle_pending(idle[position]))
          fail($sformatf("rule %0d was not reported idle at the tick after a probe met a counter read's bubble",
                         idle[position]));
    end
  endtask

  // report back-pressure

  task automatic run_backpressure();
    int fill [$];
    int idle [$];
    int refill [$];
    longint finish;
    longint held;
    start_engine();
    for (int index = 0; index < 48; index++)
      fill.push_back(spread(index, 20));
    for (int index = 0; index < 16; index++)
      idle.push_back(spread(index, 120));
    for (int index = 0; index < 24; index++)
      refill.push_back(spread(index, 200));
    foreach (fill[position])
      rule_locked[fill[position]] = 1;
    foreach (refill[position])
      rule_locked[refill[position]] = 1;
    foreach (idle[position])
      write_limit(idle[position], limit_value(0, 0, 1, 0, 0, 1));
    foreach (fill[position])
      write_limit(fill[position], limit_value(50, 150, 0, 1, 1, 0));
    foreach (refill[position])
      write_limit(refill[position], limit_value(50, 150, 0, 1, 1, 0));
    hot_rules = idle;
    hot_percent = 10;
    traffic_mode = TRAFFIC_UNIFORM;
    traffic_gap = 80;
    start_ticks(300);
    model.wheel_late = 1;

    // more events than the engine can hold, while idle rules expire at every tick
    repeat (500) @(posedge clk);
    ready_mode = READY_LOW;
    hot_percent = 40;
    start_ticks(150);
    for (int index = 0; index < fill.size(); index++)
      send(descriptor(fill[index], 1, fill[(index + 1) % fill.size()], 1, 100, 0));
    for (int index = 0; index < 12; index++)
      send(descriptor(refill[index], 1, refill[index + 12], 1, 100, 1));
    held = stall_cycles;
    finish = cycle + 4000;
    while (cycle < finish)
      @(posedge clk);
    $display("back-pressure: %0d descriptors waiting and %0d cycles held when report_ready rose",
             directed_queue.size(), stall_cycles - held);
    if (stall_cycles == held)
      fail("bench: the report queue never held back a descriptor");
    hot_percent = 10;
    start_ticks(300);

    // random ready with single-cycle pulses while events keep coming
    ready_mode = READY_RANDOM;
    ready_percent = 50;
    repeat (1200) @(posedge clk);
    wait_sent();
    for (int index = 0; index < 12; index++)
      send(descriptor(refill[index + 12], 1, refill[index], 1, 100, 1));
    ready_mode = READY_PULSE_HIGH;
    ready_percent = 40;
    repeat (1000) @(posedge clk);
    ready_mode = READY_PULSE_LOW;
    ready_percent = 30;
    repeat (1000) @(posedge clk);
    ready_mode = READY_RANDOM;
    ready_percent = 10;
    repeat (600) @(posedge clk);
    ready_mode = READY_HIGH;
    wait_sent();
    repeat (400) @(posedge clk);

    // ready returns as the queue empties while new events arrive
    for (int point = 0; point < 6; point++) begin
      longint rise;
      for (int index = 0; index < 4; index++)
        clear_counter(refill[point * 4 + index], 0);
      ready_mode = READY_LOW;
      send(descriptor(refill[point * 4], 1, refill[point * 4 + 1], 1, 100, 0));
      send(descriptor(refill[point * 4 + 2], 1, refill[point * 4 + 3], 1, 100, 0));
      wait_sent();
      repeat (30) @(posedge clk);
      @(negedge clk);
      ready_mode = READY_HIGH;
      rise = cycle + 1;
      send_at(descriptor(refill[point * 4], 1, refill[point * 4 + 1], 1, 100, 1), rise + point - 5);
      send_at(descriptor(refill[point * 4 + 2], 1, refill[point * 4 + 3], 1, 100, 1), rise + point - 4);
      wait_sent();
      repeat (60) @(posedge clk);
    end
    hot_rules.delete();
  endtask

  // resets: an event source and a wheel entry stand before each reset

  task automatic reset_sources(output int source, output int idle);
    source = rule_of(random_below(BANKS), random_below(4), random_below(128));
    idle = rule_of(random_below(BANKS), random_below(4), 128 + random_below(64));
    rule_locked[source] = 1;
    rule_locked[idle] = 1;
    write_limit(source, limit_value(1, 1600, 0, 1, 1, 0));
    write_limit(idle, limit_value(0, 0, 1, 0, 0, 1));
  endtask

  task automatic unlock_sources(int source, int idle);
    rule_locked[source] = 0;
    rule_locked[idle] = 0;
  endtask

  // a request whose header is sampled at the first ring edge after the
  // release. it is queued 4.99 ns before the release, so that the sender
  // drives its header at the falling edge just before that rising edge.
  bit         early_busy = 0;
  bit         early_answered = 0;
  int         early_status = 0;
  bit [127:0] early_answer = 0;

  task automatic early_request(int opcode, int address, bit [127:0] data, real release_at);
    longint sent;
    longint answered_at;
    early_busy = 1;
    if (release_at - 4.99 > $realtime)
      #(release_at - 4.99 - $realtime);
    ring_access(opcode, address, data, 1, early_answered, early_status, early_answer, sent, answered_at, 0);
    early_busy = 0;
  endtask

  int transfer_cycles = 20;

  task automatic measure_transfer();
    bit [127:0] answer;
    longint start;
    longint sent;
    longint answered_at;
    int status;
    start = ring_cycle;
    access(COUNTER_READ, rule_of(0, 0, 0), 0, status, answer, sent, answered_at);
    transfer_cycles = int'(ring_cycle - start);
    $display("counter read answered after %0d ring cycles", transfer_cycles);
  endtask

  task automatic wait_local_header();
    while (!(local_waiting && local_started))
      @(posedge ring_clk);
    @(posedge ring_clk);
  endtask

  // core reset at each cycle after a descriptor and in each cycle of a transfer

  task automatic run_reset_core();
    int source;
    int idle;
    int target;
    real fractions [4] = '{0.02, 0.35, 0.65, 0.95};
    start_engine();
    passthrough_percent = 15;
    traffic_mode = TRAFFIC_UNIFORM;
    traffic_gap = 40;
    start_ticks(200);
    reset_sources(source, idle);

    for (int phase = 0; phase < 14; phase++) begin
      longint taken;
      real release_at;
      repeat (30 + random_below(60)) @(posedge clk);
      send(descriptor(source, 1, source, 1, random_range(900, 1500), phase % 2 == 1));
      wait_sent();
      taken = cycle;
      while (cycle < taken + phase)
        @(posedge clk);
      #(fractions[phase % 4] * period_ns);
      tick_interval = 0;
      core_reset_begin();
      unlock_sources(source, idle);
      release_at = $realtime + RESET_NS - 0.001;
      stray_allowed = 1;
      fork
        early_request(REGISTER_READ, STATUS, 0, release_at);
      join_none
      #(RESET_NS - 0.001);
      core_reset_end();

      // a second reset inside the clearing sweep
      if (phase == 5) begin
        repeat (100) @(posedge clk);
        #0.3;
        core_reset_begin();
        #(RESET_NS - 0.001);
        core_reset_end();
      end
      while (early_busy)
        @(posedge ring_clk);
      if (early_answered && early_status != REFUSED)
        fail($sformatf("access in the first ring cycle after the core reset answered status %0d", early_status));
      wait_core_started();
      wait_status_ready();
      stray_allowed = 0;
      read_limit(source);
      if (phase % 4 == 0)
        check_tick_register();
      start_ticks(200);
      reset_sources(source, idle);
    end

    // core reset in each ring cycle of a limit write
    traffic_gap = 60;
    measure_transfer();
    target = rule_of(1, 2, 77);
    rule_locked[target] = 1;
    for (int step = 0; step < transfer_cycles + 2; step++) begin
      bit answered;
      int status;
      bit [127:0] answer;
      longint sent;
      longint answered_at;
      for (int count = 0; count < 3; count++)
        send(descriptor(target, 1, 0, 0, 200 + count, 0));
      wait_sent();
      repeat (30) @(posedge clk);
      fork
        ring_access(LIMIT_WRITE, target, limit_value(500, 900, 0, 1, 1, 0), 0,
                    answered, status, answer, sent, answered_at);
        begin
          wait_local_header();
          repeat (step) @(posedge ring_clk);
          #(0.25 + 9.5 * random_below(100) / 100.0);
          tick_interval = 0;
          core_reset_begin();
          unlock_sources(source, idle);
          #(RESET_NS - 0.001);
          core_reset_end();
        end
      join
      if (status != DONE && status != REFUSED)
        fail($sformatf("limit write met by a core reset answered status %0d", status));
      wait_core_started();
      wait_status_ready();

      // a replayed write would show here
      read_limit(target);
      for (int count = 0; count < 3; count++)
        send(descriptor(target, 1, 0, 0, 300, 1));
      wait_sent();
      repeat (30) @(posedge clk);
      check_counter(target);
    end
    rule_locked[target] = 0;

    // a request that arrives during a long core reset is refused before the release
    begin
      int status;
      bit [127:0] answer;
      longint sent;
      longint answered_at;
      tick_interval = 0;
      core_reset_begin();
      unlock_sources(source, idle);
      repeat (3) @(posedge ring_clk);
      access(REGISTER_READ, STATUS, 0, status, answer, sent, answered_at);
      if (status != REFUSED)
        fail($sformatf("STATUS read during a core reset answered status %0d", status));
      core_reset_end();
      wait_core_started();
      wait_status_ready();
    end

    // scan_mode bypasses the two-stage reset synchronizer, so the release acts two edges sooner
    traffic_mode = TRAFFIC_OFF;
    wait_sent();
    begin
      int release_edges [2];
      for (int mode = 0; mode < 2; mode++) begin
        @(negedge clk);
        scan_mode = mode;
        core_reset_begin();
        #(RESET_NS);
        core_reset_end();
        wait_core_started();
        release_edges[mode] = start_edges;
        @(negedge clk);
        scan_mode = 0;
        wait_status_ready();
      end
      if (release_edges[1] != release_edges[0] - 2)
        fail($sformatf("desc_ready rose %0d edges after the core reset with scan_mode high and %0d with it low",
                       release_edges[1], release_edges[0]));
    end
    traffic_mode = TRAFFIC_UNIFORM;
    reset_sources(source, idle);
    start_ticks(200);
    repeat (1000) @(posedge clk);
  endtask

  // ring reset alone in each ring cycle of a clear, then both resets

  task automatic run_reset_ring();
    int source;
    int idle;
    int target;
    int spare;
    int steps;
    start_engine();
    passthrough_percent = 15;
    traffic_mode = TRAFFIC_UNIFORM;
    traffic_gap = 40;
    start_ticks(250);
    reset_sources(source, idle);
    measure_transfer();
    target = rule_of(2, 1, 99);
    spare = rule_of(2, 0, 98);
    rule_locked[target] = 1;
    rule_locked[spare] = 1;
    steps = transfer_cycles + 2;
    for (int step = 0; step < steps + steps / 3; step++) begin
      bit answered;
      int status;
      bit [127:0] answer;
      longint previous;
      bit [127:0] spare_word;
      bit [127:0] spare_before;
      bit [127:0] after;
      longint sent;
      longint answered_at;
      bit received;
      bit together;
      int hits;
      int delay;
      real release_at;
      together = step >= steps;
      delay = together ? 3 * (step - steps) + random_below(3) : step;
      hits = 2 + random_below(3);
      for (int count = 0; count < 2; count++)
        send(descriptor(target, 1, 0, 0, 100 + count, 0));
      send(descriptor(source, 1, source, 1, random_range(900, 1500), 1));
      wait_sent();
      repeat (30) @(posedge clk);
      previous = model.history[target][model.history[target].size() - 1].packets;
      spare_before = model.limit_word[spare];
      spare_word = limit_value(random_range(1, 1000), 5000, 0, 0, 0, 0);
      fork
        begin
          if (together)
            ring_access(LIMIT_WRITE, target, limit_value(random_range(1, 1000), 7000, 0, 0, 0, 0), 1,
                        answered, status, answer, sent, answered_at);
          else
            ring_access(COUNTER_CLEAR, target, 0, 1, answered, status, answer, sent, answered_at);
          received = local_received;
        end
        begin
          wait_local_header();
          repeat (delay) @(posedge ring_clk);
          #(0.25 + 9.5 * random_below(100) / 100.0);
          stray_allowed = 1;
          ring_reset_begin();
          if (together) begin
            tick_interval = 0;
            core_reset_begin();
            unlock_sources(source, idle);
          end
          release_at = $realtime + RESET_NS - 0.001;
          fork
            early_request(LIMIT_WRITE, spare, spare_word, release_at);
          join_none
          #(RESET_NS - 0.001);
          clear_of_edges();
          ring_rst_n = 1;
          if (together)
            core_reset_end();

          // hits right at the release show a clear that is served late
          if (!together)
            for (int count = 0; count < hits; count++)
              send(descriptor(target, 1, 0, 0, 80 + count, 0));
        end
      join
      while (early_busy)
        @(posedge ring_clk);
      if (answered && status != DONE)
        fail($sformatf("access answered status %0d before the ring reset", status));
      if (early_answered && early_status != (together ? REFUSED : DONE))
        fail($sformatf("limit write in the first ring cycle after the reset answered status %0d", early_status));
      repeat (15) @(posedge ring_clk);
      stray_allowed = 0;
      if (together) begin

        // a replayed write would show here
        wait_core_started();
        wait_status_ready();
        read_limit(target);
        start_ticks(250);
        reset_sources(source, idle);
      end else begin
        int read_status;
        longint read_sent;
        longint read_answered;

        // a request after the release is served whole or not at all
        access(LIMIT_READ, spare, 0, read_status, after, read_sent, read_answered);
        if (early_answered && after != spare_word)
          fail("limit write answered after the ring reset did not take effect");
        if (!early_answered && after != spare_before)
          fail("limit write ignored after the ring reset changed the limit word");
        model.limit_word[spare] = after;

        // the clear met by the reset is served once or not at all, and later hits count once
        for (int count = 0; count < hits; count++)
          send(descriptor(target, 1, 0, 0, 64 + count, 1));
        wait_sent();
        repeat (40) @(posedge clk);
        access(COUNTER_READ, target, 0, read_status, after, read_sent, read_answered);
        if (answered && after[114:87] != 2 * hits)
          fail("counter clear answered before the ring reset was not applied");
        if (!received && after[114:87] != previous + 2 * hits)
          fail("counter clear cut by the ring reset was applied");
        if (after[114:87] != 2 * hits && after[114:87] != previous + 2 * hits)
          fail($sformatf("rule %0d shows %0d packets after a clear and %0d hits, expected %0d or %0d",
                         target, after[114:87], 2 * hits, 2 * hits, previous + 2 * hits));
        model.force_counter(target, after, cycle);
      end

      // later hits count once
      if (together) begin
        for (int count = 0; count < hits; count++)
          send(descriptor(target, 1, 0, 0, 64 + count, 1));
        wait_sent();
        repeat (40) @(posedge clk);
        check_counter(target);
      end
    end
    rule_locked[target] = 0;
    rule_locked[spare] = 0;
  endtask

  // requests back to back and in trains

  // three requests for this engine on 15 ring cycles: the first is served,
  // and the two that arrive while it is outstanding are refused
  task automatic back_to_back(int rule);
    bit [159:0] frames [$];
    int tags [$];
    bit [127:0] answer;
    frames.push_back(request_frame(REGISTER_READ, BUILD, 0));
    frames.push_back(request_frame(REGISTER_READ, TICK, 0));
    frames.push_back(request_frame(LIMIT_WRITE, rule, limit_value(1, 2, 3, 1, 1, 0)));
    send_train(frames, tags);
    if (train_status(tags[0], REGISTER_READ, BUILD) != DONE)
      fail("BUILD read ahead of two requests was not served");
    if (train_status(tags[1], REGISTER_READ, TICK) != REFUSED)
      fail("TICK read behind an outstanding request was not refused");
    if (train_status(tags[2], LIMIT_WRITE, rule) != REFUSED)
      fail($sformatf("limit write of rule %0d behind an outstanding request was not refused", rule));
    foreach (tags[position])
      answer = train_answer(tags[position]);
    read_limit(rule);
  endtask

  // a limit read, then frames for other engines back to back, among which
  // come pairs of requests for this engine and single ones, spacing frames
  // apart, so that a refusal waits for an output kept busy by passed frames
  // while the next request arrives. whatever is served or refused, every
  // request gets its response, and a refused write changes nothing.
  task automatic train(int spacing, int rules [$], int read_rule);
    bit [159:0] frames [$];
    int tags [$];
    int opcodes [$];
    int addresses [$];
    bit [127:0] words [$];
    int registers [5] = '{BUILD, TICK, SEQUENCE, STATUS, INACTIVE_RULES};
    int writes;
    int reads;
    frames.push_back(request_frame(LIMIT_READ, read_rule, 0));
    opcodes.push_back(LIMIT_READ);
    addresses.push_back(read_rule);
    words.push_back(0);
    writes = 0;
    reads = 0;
    for (int count = 0; count < 9; count++) begin
      if (count % 3 != 1)
        for (int other = 0; other < spacing; other++) begin
          frames.push_back(passthrough_frame());
          opcodes.push_back(-1);
          addresses.push_back(0);
          words.push_back(0);
        end
      if (count % 2 == 0 && writes < 4) begin
        opcodes.push_back(LIMIT_WRITE);
        addresses.push_back(rules[writes++]);
        words.push_back(limit_value(random_range(1, 9000), random_range(9000, 20000), 0, 1, 1, 0));
      end else begin
        opcodes.push_back(REGISTER_READ);
        addresses.push_back(registers[reads++]);
        words.push_back(0);
      end
      frames.push_back(request_frame(opcodes[$], addresses[$], words[$]));
    end
    for (int other = 0; other < 4; other++) begin
      frames.push_back(passthrough_frame());
      opcodes.push_back(-1);
      addresses.push_back(0);
      words.push_back(0);
    end
    send_train(frames, tags);
    foreach (tags[position]) begin
      int status;
      bit [127:0] answer;
      if (opcodes[position] < 0)
        continue;
      status = train_status(tags[position], opcodes[position], addresses[position]);
      answer = train_answer(tags[position]);
      if (position == 0 && status != DONE)
        fail($sformatf("limit read ahead of a train answered status %0d", status));
      if (opcodes[position] == LIMIT_READ && status == DONE)
        model.limit_read(addresses[position], answer);
      if (opcodes[position] == LIMIT_WRITE && status == DONE)
        model.limit_written(addresses[position], words[position], cycle);
    end
    for (int count = 0; count < 4; count++)
      read_limit(rules[count]);
  endtask

  task automatic run_refusals(bit fresh = 1);
    int rules [$];
    if (fresh)
      start_engine();
    else
      drain();
    for (int index = 0; index < 8; index++) begin
      rules.push_back(spread(index, 60));
      write_limit(rules[index], limit_value(random_range(1000, 9000), random_range(9000, 20000), 0, 1, 1, 0));
    end
    for (int attempt = 0; attempt < 4; attempt++)
      back_to_back(rules[attempt]);
    for (int spacing = 1; spacing <= 4; spacing++)
      train(spacing, rules, rules[7]);
  endtask

  // one bank kept busy, one descriptor offered every cycle, while a
  // configuration access or a probe of that bank waits for a bubble

  int busy_pattern = 0;
  int busy_count = 0;
  bit busy_on = 0;

  function automatic bit [63:0] busy_descriptor();
    busy_count++;
    case (busy_pattern)

      // both references on one bank, so V alternates between 2 and 3
      0: return descriptor(rule_of(2, 2, 1), 1, rule_of(2, 2, 2), 1, 64, 0);

      // two descriptors on two rules, then lane 0 alone on the first
      1: return descriptor(rule_of(0, 3, 9), 1, rule_of(0, 3, 10), busy_count <= 2, 64, 0);

      // two new rules of one bank in every descriptor keep W high
      2: return descriptor(rule_of(1, 1, (2 * busy_count) % 200), 1, rule_of(1, 1, (2 * busy_count + 1) % 200), 1, 64, 0);

      default: return descriptor(rule_of(2, 3, 1), 1, rule_of(2, 3, 2), 1, 64, 0);
    endcase
  endfunction

  task automatic keep_busy(int pattern);
    busy_pattern = pattern;
    busy_count = 0;
    busy_on = 1;
    fork
      while (busy_on) begin
        while (directed_queue.size() < 2)
          send(busy_descriptor());
        @(posedge clk);
      end
    join_none
    repeat (200) @(posedge clk);
  endtask

  task automatic stop_busy();
    busy_on = 0;
    settle();
  endtask

  // an armed idle rule must be reported within PROBE_BOUND of the tick at which it fell due
  task automatic wait_reported(int rule, longint tick_edge);
    while (model.idle_pending(rule) && cycle < tick_edge + PROBE_BOUND)
      @(posedge clk);
    if (model.idle_pending(rule))
      fail($sformatf("rule %0d not reported idle %0d cycles after its tick", rule, PROBE_BOUND));
  endtask

  task automatic run_bubbles(bit fresh = 1);
    int read_rule;
    int count_rule;
    int fresh_idle;
    int busy_idle;
    int quiet_idle;
    longint first_tick;
    longint second_tick;
    if (fresh)
      start_engine();
    else
      drain();
    read_rule = rule_of(2, 2, 3);
    count_rule = rule_of(0, 3, 11);
    fresh_idle = rule_of(1, 1, 250);
    busy_idle = rule_of(2, 3, 3);
    quiet_idle = rule_of(0, 0, 7);
    write_limit(read_rule, limit_value(random_range(1000, 9000), random_range(9000, 20000), 0, 1, 1, 0));
    model.probe_window = PROBE_BOUND;

    // a limit read of a bank whose V alternates between 2 and 3
    keep_busy(0);
    read_limit(read_rule);
    stop_busy();

    // a counter read behind lane 0 alone on one rule of the bank
    keep_busy(1);
    check_counter(count_rule);
    stop_busy();

    // a probe of a bank whose W new rules keep high
    write_limit(fresh_idle, limit_value(0, 0, 1, 0, 0, 1));
    model.strict = 1;
    model.strict_from = cycle;
    keep_busy(2);
    tick_pulse(1);
    first_tick = cycle;
    wait_reported(fresh_idle, first_tick);
    stop_busy();

    // a probe of a bank whose V alternates, and an idle rule of a quiet bank
    // one slot later that the wheel reaches only after it
    write_limit(busy_idle, limit_value(0, 0, 1, 0, 0, 1));
    write_limit(quiet_idle, limit_value(0, 0, 2, 0, 0, 1));
    keep_busy(3);
    while (cycle < first_tick + 1100)
      @(posedge clk);
    tick_pulse(1);
    first_tick = cycle;
    repeat (1100) @(posedge clk);
    tick_pulse(1);
    second_tick = cycle;
    wait_reported(busy_idle, first_tick);
    wait_reported(quiet_idle, second_tick);
    stop_busy();
    model.strict = 0;
  endtask

  // events queued on the report output, then descriptors without events, and
  // one with an event behind them

  int backlog_fresh = 0;
  int backlog_first [$];
  int backlog_second [$];

  // rules whose first hit of 1,000 bytes crosses the threshold and second the quota
  task automatic backlog_rules(int wanted);
    while (backlog_first.size() + backlog_second.size() < wanted) begin
      int rule;
      rule = spread(backlog_fresh, 140);
      backlog_fresh++;
      write_limit(rule, limit_value(0, 1500, 0, 1, 1, 0));
      backlog_first.push_back(rule);
    end
  endtask

  function automatic int backlog_take(ref int seconds [$]);
    int rule;
    if (backlog_second.size() != 0) begin
      rule = backlog_second.pop_front();
    end else begin
      rule = backlog_first.pop_front();
      seconds.push_back(rule);
    end
    return rule;
  endfunction

  task automatic backlog_burst(int pairs, int quiet);
    int seconds [$];
    longint when;
    backlog_rules(2 * pairs + 1);
    settle();
    when = cycle + 2;
    for (int count = 0; count < pairs; count++) begin
      int rule0;
      int rule1;
      rule0 = backlog_take(seconds);
      rule1 = backlog_take(seconds);
      send_at(descriptor(rule0, 1, rule1, 1, 1000, count % 2), when++);
    end
    for (int count = 0; count < quiet; count++)
      send_at(descriptor(rule_of(count % BANKS, count % 4, 200 + random_below(56)), 1,
                         rule_of((count + 1) % BANKS, (count + 2) % 4, 200 + random_below(56)), 1, 1000, 0), when++);
    send_at(descriptor(backlog_take(seconds), 1, 0, 0, 1000, 1), when);
    settle();
    foreach (seconds[position])
      backlog_second.push_back(seconds[position]);
  endtask

  task automatic run_backlog(bit fresh = 1);
    if (fresh)
      start_engine();
    else
      drain();

    // 40 events, 6 descriptors without events, then one event
    backlog_burst(20, 6);

    // bursts of 6 to 24 with 0 to 14 without events, report_ready high, then
    // in single-cycle low pulses and random
    for (int burst = 0; burst < 4; burst++) begin
      ready_mode = burst < 2 ? READY_HIGH : (burst == 2 ? READY_PULSE_LOW : READY_RANDOM);
      ready_percent = burst == 2 ? 30 : 70;
      backlog_burst(random_range(6, 24), random_range(0, 14));
      ready_mode = READY_HIGH;
    end
  endtask

  // events queued behind a low report_ready, then one descriptor a cycle from
  // its rise: an event, a run without events and two more events, so that the
  // reorder buffer or the report queue's room stops the input right after them

  int entry_idle [$];
  int entry_fresh = 0;
  int entry_first [$];
  int entry_second [$];

  // rules whose next hit of 1,000 bytes crosses the threshold and the one
  // after it the quota. The limits start from the total that uniform traffic
  // earlier in the run left, so that every hit gives its event.
  task automatic entry_rules(int wanted);
    while (entry_first.size() + entry_second.size() < wanted) begin
      int rule;
      longint total;
      rule = spread(entry_fresh, 170);
      entry_fresh++;
      total = model.history[rule][$].total;
      write_limit(rule, limit_value(total, total + 1500, 0, 1, 1, 0));
      entry_first.push_back(rule);
    end
  endtask

  function automatic int entry_take(ref int seconds [$]);
    int rule;
    if (entry_second.size() != 0) begin
      rule = entry_second.pop_front();
    end else begin
      rule = entry_first.pop_front();
      seconds.push_back(rule);
    end
    return rule;
  endfunction

  // rules without limits and an inactivity time of 1, the same as the idle
  // rules of backpressure
  task automatic entry_idle_rules();
    for (int index = 0; index < 16; index++) begin
      int rule;
      rule = spread(index, 120);
      if (!model.inactive_enable(rule) || model.inactive_time(rule) != 1)
        write_limit(rule, limit_value(0, 0, 1, 0, 0, 1));
      entry_idle.push_back(rule);
    end
  endtask

  task automatic entry_stop_round(int pairs, int quiet, int fill_ticks);
    int seconds [$];
    int first;
    int inactive_before;
    longint held_accepted;
    longint taken_low;
    longint low_before;
    longint rise;
    longint last_accepted;
    longint low_edges;
    longint low_first;
    entry_rules(2 * pairs + 3);
    if (fill_ticks > 0 && entry_idle.size() == 0)
      entry_idle_rules();
    settle();
    ready_mode = READY_LOW;
    repeat (2) @(posedge clk);

    // 16 inactivity events a tick from idle rules hit once in between. The
    // wheel probes a slot's rules one at a time, about 16 cycles each, so the
    // next hits wait until the last of them has been probed.
    inactive_before = model.inactive_events;
    for (int step = 0; step < fill_ticks; step++) begin
      for (int index = 0; index < entry_idle.size(); index += 2)
        send(descriptor(entry_idle[index], 1, entry_idle[index + 1], 1, 100, 0));
      wait_sent();
      repeat (40) @(posedge clk);
      tick_pulse(1);
      repeat (320) @(posedge clk);
    end

    // events held in the report queue
    first = model.next_sequence;
    held_accepted = accepted;
    low_before = input_low_edges;
    for (int count = 0; count < pairs; count++) begin
      int rule0;
      int rule1;
      rule0 = entry_take(seconds);
      rule1 = entry_take(seconds);
      send(descriptor(rule0, 1, rule1, 1, 1000, count % 2));
    end
    if (fill_ticks == 0)
      wait_sent();
    else
      repeat (pairs + 2) @(posedge clk);
    taken_low = accepted - held_accepted;
    repeat (40) @(posedge clk);
    if (fill_ticks > 0 && input_low_edges == low_before)
      fail("bench: the report queue never stopped the input");

    // E at the rise, the run, then D and one more like it
    @(posedge clk);
    rise = cycle + 1;
    ready_mode = READY_HIGH;
    low_before = input_low_edges;
    input_low_first = -1;
    send_at(descriptor(entry_take(seconds), 1, 0, 0, 1000, 1), rise - 1);
    for (int count = 0; count < quiet; count++)
      send(descriptor(rule_of(count % BANKS, count % 4, 224 + random_below(32)), 1,
                      rule_of((count + 1) % BANKS, (count + 2) % 4, 224 + random_below(32)), 1, 1000, 0));
    send(descriptor(entry_take(seconds), 1, 0, 0, 1000, 0));
    send(descriptor(entry_take(seconds), 1, 0, 0, 1000, 1));
    wait_sent();
    last_accepted = accepted_at[(first + pairs + quiet + 1) & 16'hffff];
    repeat (30) @(posedge clk);
    low_edges = input_low_edges - low_before;
    low_first = input_low_first - rise;
    if (low_edges == 0)
      fail($sformatf("bench: desc_ready never fell after report_ready rose with %0d queued and %0d without events", pairs, quiet));
    settle();
    $display("entry stop: %0d inactivity events and %0d of %0d descriptors with events taken before R, %0d without events, D taken at R+%0d, desc_ready low at %0d edges from R+%0d",
             model.inactive_events - inactive_before, taken_low, pairs, quiet, last_accepted - rise, low_edges, low_first);
    foreach (seconds[position])
      entry_second.push_back(seconds[position]);
  endtask

  task automatic run_entry_stop(bit fresh = 1);
    if (fresh)
      start_engine();
    else
      drain();

    // the case of 17 and 16, then two drawn, then one behind a report queue
    // filled close to its room by inactivity events
    entry_stop_round(17, 16, 0);
    for (int round = 0; round < 2; round++)
      entry_stop_round(random_range(16, 24), random_range(15, 20), 0);
    entry_stop_round(random_range(20, 24), random_range(15, 20), 14);
  endtask

  // run selection

  initial begin
    int seed;
    foreach (rule_locked[rule])
      rule_locked[rule] = 0;
    foreach (output_busy[slot])
      output_busy[slot] = 0;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_state = random_state ^ (64'(seed) * 64'h1000_0000_01b3);
    void'(random32());
    ring_phase_ns = 0.1 + random_below(9000) / 1000.0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "";
    watchdog_ns = 400000;
    void'($value$plusargs("watchdog_ns=%d", watchdog_ns));
    fork
      begin
        #(watchdog_ns * 1.0);
        $display("ERROR: watchdog after %0d ns", watchdog_ns);
        $display("BENCH FAIL");
        $finish;
      end
    join_none
    #0.01;
    case (test_name)
      "workload": run_workload();
      "hotspot": begin
        run_hotspot();
        run_bubbles(0);
      end
      "banks": run_banks();
      "crossings": run_crossings();
      "wheel": run_wheel();
      "ring": begin
        run_ring();
        run_refusals(0);
      end
      "backpressure": begin
        run_backpressure();
        run_backlog(0);
        run_entry_stop(0);
      end
      "reset_core": run_reset_core();
      "reset_ring": run_reset_ring();
      "buffers": run_buffers();
      "slices": run_slices();
      "event_lane": run_event_lane();
      "bubbles": run_bubbles();
      "refusals": run_refusals();
      "backlog": run_backlog();
      "entry_stop": run_entry_stop();
      "slice_events": begin
        start_engine();
        slice_patterns(event_patterns);
      end
      default: begin
        $display("ERROR: unknown run '%s'", test_name);
        $display("BENCH FAIL");
        $finish;
      end
    endcase
    finish_run();
  end

endmodule
