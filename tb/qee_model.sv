package qee_model_pkg;

  localparam int BANKS = 3;
  localparam int RULES = BANKS * 1024;

  // per-rule arrays cover every 13-bit rule number. verilator 5.046 corrupts
  // an unpacked array of queues whose size is not a power of two.
  localparam int RULE_SPACE = 8192;

  // the tick count inside the engine may follow the tick pin by a few cycles,
  // so a hit's stored tick is judged from TICK_LAG cycles before acceptance.
  localparam int TICK_LAG = 12;

  // a hit has reached its counter word this many cycles after acceptance
  localparam int APPLY_MAX = 16;

  // a slot's probes finish within one tick interval of 1,024 cycles
  localparam int PROBE_WINDOW = 1024 + 64;

  // longest wait of a ring response, from the last beat of its request to its
  // header, and of a probe on a bank that traffic keeps busy
  localparam int RESPONSE_BOUND = 500;
  localparam int PROBE_BOUND = PROBE_WINDOW;

  localparam longint TOTAL_MAX = (64'd1 << 48) - 1;
  localparam longint UPLINK_MAX = (64'd1 << 39) - 1;
  localparam longint PACKETS_MAX = (64'd1 << 28) - 1;
  localparam longint RANGE_MAX = (64'd1 << 32) - 1;

  localparam int OP_NONE = 0;
  localparam int OP_LIMIT_WRITE = 1;
  localparam int OP_CLEAR = 2;
  localparam int OP_RACING_CLEAR = 3;

  typedef struct {
    longint at;
    longint hit_at;
    int     tick_lo;
    int     tick_exact;
    longint total;
    longint uplink;
    longint packets;
    bit     threshold_reported;
    bit     quota_reported;
    int     epoch;
    bit     is_clear;
    int     length;
    bit     uplink_hit;
  } state_t;

  typedef struct {
    int       sequence_number;
    longint   accepted;
    int       rule;
    bit       lane;
    bit [2:0] kind;
    longint   total;
    int       tick_lo;
    int       epoch;
  } hit_event_t;

  class qee_model;

    state_t     history [RULE_SPACE][$];
    bit [127:0] limit_word [RULE_SPACE];
    bit         armed [RULE_SPACE];
    bit         armed_known [RULE_SPACE];
    int         arm_hi [RULE_SPACE];
    int         disarm_tick [RULE_SPACE];
    int         matched_epoch [RULE_SPACE];
    longint     matched_cycle [RULE_SPACE];
    int         last_inactive_tick [RULE_SPACE];
    bit         watched [RULE_SPACE];
    int         watch_list [$];
    int         pending_op [RULE_SPACE];
    bit [127:0] pending_word [RULE_SPACE];

    longint     tick_edges [$];
    hit_event_t expected [$];
    int         next_sequence;
    longint     range_errors;
    bit         range_known;
    int         inactive_rules;

    longint     now;
    longint     ready_low_last;
    longint     previous_out;
    bit         strict;
    longint     strict_from;
    int         probe_window;
    int         wheel_late;

    int         errors;
    int         hit_events;
    int         inactive_events;
    int         latency_max;
    int         latency_exact;
    int         this_sequence;
    int         previous_sequence;

    function new();
      errors = 0;
      now = 0;
      reset();
    endfunction

    function void fail(string message);
      errors++;
      $display("ERROR cycle %0d: %s", now, message);
    endfunction

    // core reset: every word, the wheel and the flight are gone
    function void reset();
      state_t start;
      start.at = -1;
      start.hit_at = -1;
      start.tick_lo = 0;
      start.tick_exact = 0;
      start.total = 0;
      start.uplink = 0;
      start.packets = 0;
      start.threshold_reported = 0;
      start.quota_reported = 0;
      start.epoch = 0;
      start.is_clear = 0;
      start.length = 0;
      start.uplink_hit = 0;
      for (int rule = 0; rule < RULES; rule++) begin
        history[rule].delete();
        history[rule].push_back(start);
        limit_word[rule] = '0;
        armed[rule] = 0;
        armed_known[rule] = 1;
        arm_hi[rule] = -1000;
        disarm_tick[rule] = -1;
        matched_epoch[rule] = -1;
        matched_cycle[rule] = 0;
        last_inactive_tick[rule] = -1;
        watched[rule] = 0;
        pending_op[rule] = OP_NONE;
      end
      watch_list.delete();
      tick_edges.delete();
      expected.delete();
      next_sequence = 0;
      range_errors = 0;
      range_known = 0;
      inactive_rules = 0;
      ready_low_last = now;
      previous_out = -1000;
      strict = 0;
      strict_from = 0;
      probe_window = PROBE_WINDOW;
      wheel_late = 0;
      latency_exact = -1;
      this_sequence = -1;
      previous_sequence = -1;
    endfunction

    function int threshold_enable(int rule);
      return limit_word[rule][104];
    endfunction

    function int quota_enable(int rule);
      return limit_word[rule][105];
    endfunction

    function int inactive_enable(int rule);
      return limit_word[rule][106];
    endfunction

    function int inactive_time(int rule);
      return limit_word[rule][103:96];
    endfunction

    // tick history

    function void tick_edge(longint cycle);
      tick_edges.push_back(cycle);
    endfunction

    function int tick_count();
      return tick_edges.size();
    endfunction

    function int tick_at(longint cycle);
      int low;
      int high;
      int middle;
      low = 0;
      high = tick_edges.size();
      while (low < high) begin
        middle = (low + high) / 2;
        if (tick_edges[middle] <= cycle)
          low = middle + 1;
        else
          high = middle;
      end
      return low;
    endfunction

    function longint tick_cycle(int count);
      if (count <= 0)
        return 0;
      if (count > tick_edges.size())
        return -1;
      return tick_edges[count - 1];
    endfunction

    function int unwrap(int field, int latest);
      return latest - ((latest - field) & 511);
    endfunction

    function int in_window(int field, int low, int high);
      return ((field - low) & 511) <= (high - low);
    endfunction

    function int state_lo(state_t state);
      if (state.tick_exact >= 0)
        return state.tick_exact;
      return state.tick_lo;
    endfunction

    function int state_hi(state_t state);
      if (state.tick_exact >= 0)
        return state.tick_exact;
      if (state.hit_at < 0)
        return state.tick_lo;
      return tick_at((now < state.hit_at + APPLY_MAX) ? now : state.hit_at + APPLY_MAX);
    endfunction

    function longint saturate(longint value, longint limit);
      return (value > limit) ? limit : value;
    endfunction

    function void watch(int rule);
      if (!watched[rule]) begin
        watched[rule] = 1;
        watch_list.push_back(rule);
      end
    endfunction

    function void prune(int rule);
      int count;
      count = tick_count();
      while (history[rule].size() > 1 && history[rule][1].at < now - 8192) begin
        if (watched[rule] && history[rule][0].epoch > matched_epoch[rule]
            && state_hi(history[rule][1]) >= count - 256)
          break;
        void'(history[rule].pop_front());
      end
    endfunction

    // descriptors

    function void accept(longint cycle, bit [63:0] descriptor);
      int sequence_number;
      sequence_number = next_sequence;
      next_sequence = (next_sequence + 1) & 16'hffff;
      for (int lane = 0; lane < 2; lane++) begin
        int rule;
        bit enable;
        rule = (lane == 0) ? descriptor[12:0] : descriptor[28:16];
        enable = (lane == 0) ? descriptor[13] : descriptor[29];
        if (!enable)
          continue;
        if (rule >= RULES) begin
          range_errors = saturate(range_errors + 1, RANGE_MAX);
          continue;
        end
        hit(rule, lane, sequence_number, cycle, descriptor[47:32], descriptor[48]);
      end
    endfunction

    function state_t apply(state_t previous, int length, bit uplink_hit);
      state_t after;
      after = previous;
      after.total = saturate(previous.total + length, TOTAL_MAX);
      if (uplink_hit)
        after.uplink = saturate(previous.uplink + length, UPLINK_MAX);
      after.packets = saturate(previous.packets + 1, PACKETS_MAX);
      return after;
    endfunction

    function void hit(int rule, int lane, int sequence_number, longint cycle, int length, bit uplink_hit);
      state_t previous;
      state_t after;
      bit threshold_raised;
      bit quota_raised;
      hit_event_t event_item;
      if (pending_op[rule] == OP_LIMIT_WRITE)
        fail($sformatf("bench: rule %0d hit while its limit write is outstanding", rule));
      if (pending_op[rule] == OP_CLEAR && (threshold_enable(rule) || quota_enable(rule)))
        fail($sformatf("bench: rule %0d with limits hit while its clear is outstanding", rule));
      previous = history[rule][$];
      after = apply(previous, length, uplink_hit);
      after.at = cycle;
      after.hit_at = cycle;
      after.tick_lo = tick_at(cycle - TICK_LAG);
      after.tick_exact = -1;
      after.epoch = previous.epoch + 1;
      after.is_clear = 0;
      after.length = length;
      after.uplink_hit = uplink_hit;
      threshold_raised = threshold_enable(rule) && !previous.threshold_reported
                         && after.total >= longint'(limit_word[rule][47:0]);
      quota_raised = quota_enable(rule) && !previous.quota_reported
                     && after.total >= longint'(limit_word[rule][95:48]);
      after.threshold_reported = previous.threshold_reported | threshold_raised;
      after.quota_reported = previous.quota_reported | quota_raised;
      history[rule].push_back(after);
      prune(rule);
      if (threshold_raised || quota_raised) begin
        event_item.sequence_number = sequence_number;
        event_item.accepted = cycle;
        event_item.rule = rule;
        event_item.lane = lane;
        event_item.kind = {1'b0, quota_raised, threshold_raised};
        event_item.total = after.total;
        event_item.tick_lo = after.tick_lo;
        event_item.epoch = after.epoch;
        expected.push_back(event_item);
      end
    endfunction

    // report events

    function void ready_low(longint cycle);
      ready_low_last = cycle;
    endfunction

    function void report(longint cycle, bit [95:0] data);
      if (data[79:74] != 0)
        fail($sformatf("event %h has nonzero bits 79:74", data));
      if (data[64])
        inactive_report(cycle, data);
      else
        hit_report(cycle, data);
      previous_out = cycle;
    endfunction

    function void hit_report(longint cycle, bit [95:0] data);
      hit_event_t item;
      int field;
      int high;
      int latency;
      longint bound;
      if (expected.size() == 0) begin
        fail($sformatf("hit event %h with none expected (rule %0d sequence %0d)",
                       data, data[60:48], data[95:80]));
        return;
      end
      item = expected.pop_front();
      hit_events++;
      previous_sequence = this_sequence;
      this_sequence = item.sequence_number;
      if (data[95:80] != item.sequence_number[15:0] || data[60:48] != item.rule[12:0]
          || data[61] != item.lane || data[64:62] != item.kind || data[47:0] != item.total[47:0]) begin
        fail($sformatf("hit event seen rule %0d lane %0d kind %0d total %0d sequence %0d, expected rule %0d lane %0d kind %0d total %0d sequence %0d",
                       data[60:48], data[61], data[64:62], data[47:0], data[95:80],
                       item.rule, item.lane, item.kind, item.total, item.sequence_number));
        return;
      end
      field = data[73:65];
      high = tick_at(cycle);
      if (!in_window(field, item.tick_lo, high))
        fail($sformatf("hit event of rule %0d sequence %0d has tick %0d outside %0d to %0d",
                       item.rule, item.sequence_number, field, item.tick_lo & 511, high & 511));
      else
        fix_tick(item.rule, item.epoch, item.tick_lo + ((field - item.tick_lo) & 511));

      // an event is taken no sooner than the edge after it is loaded
      if (cycle - item.accepted < 9)
        fail($sformatf("hit event of sequence %0d taken %0d edges after acceptance",
                       item.sequence_number, cycle - item.accepted));

      // with report_ready high throughout, it was loaded one edge before it was taken
      if (ready_low_last < item.accepted) begin
        latency = cycle - item.accepted - 1;
        if (latency > latency_max)
          latency_max = latency;
        if (latency_exact >= 0 && latency != latency_exact + (item.sequence_number == previous_sequence))
          fail($sformatf("latency: sequence %0d loaded %0d edges after acceptance, expected exactly %0d",
                         item.sequence_number, latency, latency_exact + (item.sequence_number == previous_sequence)));
      end

      // t_out <= max(t_acc + 13, t_prev + 1, t_low + 4). a low report_ready
      // before acceptance leaves t_low + 4 below t_acc + 13.
      bound = item.accepted + 13;
      if (previous_out + 1 > bound)
        bound = previous_out + 1;
      if (ready_low_last + 4 > bound)
        bound = ready_low_last + 4;
      if (cycle > bound)
        fail($sformatf("latency: sequence %0d lane %0d accepted at %0d taken at %0d, %0d edges past max(t_acc + 13, t_prev + 1, t_low + 4) with the previous event taken at %0d and report_ready last low at %0d",
                       item.sequence_number, item.lane, item.accepted, cycle, cycle - bound, previous_out, ready_low_last));
    endfunction

    function void fix_tick(int rule, int epoch, int tick);
      for (int index = history[rule].size() - 1; index >= 0; index--) begin
        if (history[rule][index].epoch == epoch)
          history[rule][index].tick_exact = tick;
        if (history[rule][index].epoch < epoch)
          break;
      end
    endfunction

    function void inactive_report(longint cycle, bit [95:0] data);
      int rule;
      int tick;
      int period;
      int chosen;
      longint total;
      inactive_events++;
      rule = data[60:48];
      total = data[47:0];
      if (data[64:62] != 3'b100 || data[61] != 0 || data[95:80] != 0) begin
        fail($sformatf("inactivity event %h: kind, lane or sequence_number wrong", data));
        return;
      end
      if (rule >= RULES) begin
        fail($sformatf("inactivity event for rule %0d", rule));
        return;
      end
      tick = unwrap(data[73:65], tick_count());
      period = inactive_time(rule);
      if (pending_op[rule] == OP_LIMIT_WRITE && pending_word[rule][106])
        period = pending_word[rule][103:96];
      else if (!inactive_enable(rule)) begin
        if (disarm_tick[rule] < 0 || tick > disarm_tick[rule]) begin
          fail($sformatf("inactivity event for rule %0d at tick %0d without an inactivity enable", rule, tick));
          return;
        end
      end
      if (last_inactive_tick[rule] >= 0 && tick <= last_inactive_tick[rule]) begin
        fail($sformatf("inactivity event for rule %0d at tick %0d repeats one at tick %0d",
                       rule, tick, last_inactive_tick[rule]));
        return;
      end
      chosen = -1;
      for (int index = history[rule].size() - 1; index >= 0; index--) begin
        state_t state;
        state = history[rule][index];
        if (state.epoch <= matched_epoch[rule])
          break;
        if (state.hit_at >= 0 && state.tick_lo > tick)
          continue;
        if (index + 1 < history[rule].size()) begin
          state_t next;
          int next_hi;
          next = history[rule][index + 1];
          if (next.is_clear)
            next_hi = tick_at(next.at);
          else
            next_hi = tick_at((cycle < next.hit_at + APPLY_MAX) ? cycle : next.hit_at + APPLY_MAX);
          if (next_hi < tick)
            continue;
        end
        if (tick - state_lo(state) < period)
          continue;
        if (state.total != total)
          continue;
        chosen = index;
        break;
      end
      if (chosen < 0) begin
        state_t last;
        last = history[rule][$];
        fail($sformatf("inactivity event for rule %0d at tick %0d total %0d matches no idle period (last hit tick %0d to %0d, total %0d, inactivity time %0d)",
                       rule, tick, total, state_lo(last), state_hi(last), last.total, period));
        return;
      end
      matched_epoch[rule] = history[rule][chosen].epoch;
      matched_cycle[rule] = cycle;
      last_inactive_tick[rule] = tick;
    endfunction

    // a rule that has stayed idle must be reported. strict mode expects the
    // event within one tick interval of its slot, otherwise by the end.
    function void check_due(longint cycle, bit final_check);
      int count;
      count = tick_count();
      foreach (watch_list[position]) begin
        int rule;
        state_t last;
        int due;
        int period;
        longint edge_cycle;
        rule = watch_list[position];
        if (!inactive_enable(rule) || !armed[rule] || pending_op[rule] == OP_LIMIT_WRITE)
          continue;
        last = history[rule][$];
        if (last.epoch <= matched_epoch[rule])
          continue;
        period = inactive_time(rule);
        due = state_hi(last);
        if (arm_hi[rule] > due)
          due = arm_hi[rule];
        due = due + period;
        if (due - state_lo(last) >= 512)
          due = due + 256;
        due = due + wheel_late;
        if (count < due)
          continue;
        if (final_check) begin
          fail($sformatf("rule %0d idle since tick %0d (inactivity time %0d) was never reported, tick count %0d",
                         rule, state_hi(last), period, count));
          matched_epoch[rule] = last.epoch;
          continue;
        end
        if (!strict)
          continue;
        edge_cycle = tick_cycle(due);
        if (edge_cycle < strict_from)
          continue;
        if (cycle > edge_cycle + probe_window) begin
          fail($sformatf("rule %0d idle since tick %0d (inactivity time %0d) not reported %0d cycles after tick %0d",
                         rule, state_hi(last), period, cycle - edge_cycle, due));
          matched_epoch[rule] = last.epoch;
        end
      end
    endfunction

    function void final_checks(longint cycle);
      if (expected.size() != 0)
        fail($sformatf("%0d hit events never arrived, first: rule %0d sequence %0d accepted at %0d",
                       expected.size(), expected[0].rule, expected[0].sequence_number, expected[0].accepted));
      check_due(cycle, 1);
    endfunction

    // configuration ring

    function bit [127:0] counter_word(state_t state, int tick, bit inactive_reported, bit armed_bit);
      bit [127:0] word;
      word = '0;
      word[47:0] = state.total[47:0];
      word[86:48] = state.uplink[38:0];
      word[114:87] = state.packets[27:0];
      word[123:115] = tick[8:0];
      word[124] = state.threshold_reported;
      word[125] = state.quota_reported;
      word[126] = inactive_reported;
      word[127] = armed_bit;
      return word;
    endfunction

    function void begin_op(int rule, int op);
      pending_op[rule] = op;
    endfunction

    // a write's inactivity enable may act before its response arrives
    function void begin_write(int rule, bit [127:0] word);
      begin_op(rule, OP_LIMIT_WRITE);
      pending_word[rule] = word;
    endfunction

    function void end_op(int rule);
      pending_op[rule] = OP_NONE;
    endfunction

    // index of the state that the word shows, among those that the access could see
    function int find_state(int rule, bit [127:0] word, longint sent, longint answered, bit report);
      int last_index;
      string seen;
      for (int index = history[rule].size() - 1; index >= 0; index--) begin
        state_t state;
        state = history[rule][index];
        if (state.at <= answered && word_matches(rule, state, word, answered, sent))
          return index;
        if (state.at < sent - APPLY_MAX)
          break;
      end
      if (report) begin
        state_t last;
        last = history[rule][$];
        fail($sformatf("counter word of rule %0d: total %0d uplink %0d packets %0d tick %0d bits %b; expected total %0d uplink %0d packets %0d tick %0d to %0d reported %b%b",
                       rule, word[47:0], word[86:48], word[114:87], word[123:115], word[127:124],
                       last.total, last.uplink, last.packets, state_lo(last) & 511, state_hi(last) & 511,
                       last.quota_reported, last.threshold_reported));
      end
      return -1;
    endfunction

    function bit word_matches(int rule, state_t state, bit [127:0] word, longint answered, longint sent);
      int high;
      if (word[47:0] != state.total[47:0] || word[86:48] != state.uplink[38:0]
          || word[114:87] != state.packets[27:0] || word[124] != state.threshold_reported
          || word[125] != state.quota_reported)
        return 0;
      if (state.tick_exact >= 0)
        high = state.tick_exact;
      else if (state.hit_at < 0)
        high = state.tick_lo;
      else
        high = tick_at((answered < state.hit_at + APPLY_MAX) ? answered : state.hit_at + APPLY_MAX);
      if (!in_window(word[123:115], state_lo(state), high))
        return 0;
      if (armed_known[rule] && word[127] != armed[rule])
        return 0;
      if (state.epoch == matched_epoch[rule] && matched_cycle[rule] < sent && word[126] != 1)
        return 0;
      if (state.epoch > matched_epoch[rule] && tick_at(answered) < state_lo(state) + inactive_time(rule)
          && word[126] != 0)
        return 0;
      if (!inactive_enable(rule) && !watched[rule] && word[126] != 0)
        return 0;
      return 1;
    endfunction

    function void counter_read(int rule, bit [127:0] word, longint sent, longint answered);
      void'(find_state(rule, word, sent, answered, 1));
    endfunction

    function void counter_cleared(int rule, bit [127:0] word, longint sent, longint answered);
      int index;
      state_t marker;
      index = find_state(rule, word, sent, answered, 1);
      if (index < 0)
        index = history[rule].size() - 1;
      marker = history[rule][index];
      marker.at = answered;
      marker.is_clear = 1;
      marker.total = 0;
      marker.uplink = 0;
      marker.packets = 0;
      marker.threshold_reported = 0;
      marker.quota_reported = 0;
      history[rule].insert(index + 1, marker);
      for (int later = index + 2; later < history[rule].size(); later++) begin
        state_t state;
        state = apply(history[rule][later - 1], history[rule][later].length, history[rule][later].uplink_hit);
        if (threshold_enable(rule) || quota_enable(rule))
          fail($sformatf("bench: rule %0d with limits was hit during its clear", rule));
        history[rule][later].total = state.total;
        history[rule][later].uplink = state.uplink;
        history[rule][later].packets = state.packets;
        history[rule][later].threshold_reported = 0;
        history[rule][later].quota_reported = 0;
      end
    endfunction

    // counter word as the bench finds it after an access of unknown outcome
    function void force_counter(int rule, bit [127:0] word, longint cycle);
      state_t state;
      state = history[rule][$];
      state.at = cycle;
      state.is_clear = 1;
      state.total = word[47:0];
      state.uplink = word[86:48];
      state.packets = word[114:87];
      state.threshold_reported = word[124];
      state.quota_reported = word[125];
      history[rule].push_back(state);
    endfunction

    function void limit_written(int rule, bit [127:0] word, longint answered);
      bit was_enabled;
      was_enabled = limit_word[rule][106];
      limit_word[rule] = word;
      if (word[106] && !was_enabled)
        inactive_rules++;
      if (!word[106] && was_enabled)
        inactive_rules--;
      if (word[106]) begin
        watch(rule);
        if (!armed[rule]) begin
          armed[rule] = 1;
          armed_known[rule] = 1;
          arm_hi[rule] = tick_at(answered);
        end
      end
      if (!word[106] && was_enabled) begin
        disarm_tick[rule] = tick_at(answered);
        armed_known[rule] = 0;
      end
    endfunction

    // the probe after a disable has surely run
    function void disarmed(int rule);
      armed[rule] = 0;
      armed_known[rule] = 1;
    endfunction

    function void limit_read(int rule, bit [127:0] word);
      if (word != limit_word[rule])
        fail($sformatf("limit word of rule %0d reads %h, expected %h", rule, word, limit_word[rule]));
    endfunction


    function int idle_pending(int rule);
      return history[rule][$].epoch > matched_epoch[rule];
    endfunction

  endclass

endpackage
