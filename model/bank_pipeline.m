const
  RULES: 2;
  QUEUE_DEPTH: 1;
  BUFFER_ENTRIES: 2;
  COUNT_MAX: 3;
  PROBED: 0;
  CROSSING: 1;
  PROBES: true;
  DRAIN_SPARES_HEAD: true;
  BITS_AFTER_MERGE: true;

type
  rule_t: 0..RULES-1;
  lane_t: 0..3;
  config_choice_t: 0..4;
  count_t: 0..COUNT_MAX;
  length_t: 1..2;
  depth_t: 0..QUEUE_DEPTH;
  entry_t: 0..BUFFER_ENTRIES-1;
  kind_t: enum { NOTHING, HIT, PROBE, COUNTER_CLEAR, LIMIT_WRITE };
  source_t: enum { FROM_S, FROM_C, FROM_BUFFER, FROM_MACRO };

  word_t: record
    total: count_t;
    threshold_reported: boolean;
    quota_reported: boolean;
    inactivity_reported: boolean;
    armed: boolean;
    -- last-hit tick equal to the tick count, for an inactivity time of one tick
    recent: boolean;
  end;

  operation_t: record
    kind: kind_t;
    index: rule_t;
    length: length_t;
    enable: boolean;
  end;

  result_t: record
    word: word_t;
    threshold_event: boolean;
    quota_event: boolean;
    inactivity_event: boolean;
    rearm: boolean;
    arm: boolean;
  end;

var
  -- bank
  queue: array [0..QUEUE_DEPTH-1] of operation_t;
  queue_count: depth_t;
  probe_waiting: operation_t;
  config_waiting: operation_t;
  issue: operation_t;
  issue_from_s: boolean;
  issue_from_c: boolean;
  issue_from_buffer: boolean;
  stage_a: operation_t;
  stage_a_source: source_t;
  stage_a_read: word_t;
  stage_s: operation_t;
  stage_s_word: word_t;
  stage_s_enable: boolean;
  stage_s_old_total: count_t;
  stage_c: operation_t;
  stage_c_word: word_t;
  buffer_valid: array [entry_t] of boolean;
  buffer_rule: array [entry_t] of rule_t;
  buffer_word: array [entry_t] of word_t;
  counter_macro: array [rule_t] of word_t;
  limit_macro: array [rule_t] of boolean;

  -- outside the bank
  reference: array [rule_t] of word_t;
  wheel_entry: array [rule_t] of boolean;
  probe_out: boolean;
  probe_rule: rule_t;
  config_out: boolean;

-- Only the crossing rule has threshold 2 and quota 3 enabled. A hit of
-- length 2 from a total of 1 crosses both.
function crosses(r: rule_t; total: count_t; limit: count_t): boolean;
begin
  return r = CROSSING & total >= limit;
end;

function add(total: count_t; length: length_t): count_t;
begin
  if total + length > COUNT_MAX then
    return COUNT_MAX;
  else
    return total + length;
  endif;
end;

function counter_op(op: operation_t): boolean;
begin
  return op.kind != NOTHING;
end;

function same_rule(op: operation_t; r: rule_t): boolean;
begin
  return counter_op(op) & op.index = r;
end;

function buffered(r: rule_t): boolean;
begin
  return exists e: entry_t do buffer_valid[e] & buffer_rule[e] = r endexists;
end;

function words_equal(x: word_t; y: word_t): boolean;
begin
  return x.total = y.total
    & x.threshold_reported = y.threshold_reported
    & x.quota_reported = y.quota_reported
    & x.inactivity_reported = y.inactivity_reported
    & x.armed = y.armed
    & x.recent = y.recent;
end;

procedure clear_operation(var op: operation_t);
begin
  op.kind := NOTHING;
  undefine op.index;
  undefine op.length;
  undefine op.enable;
end;

function make_operation(kind: kind_t; r: rule_t; length: length_t; enable: boolean): operation_t;
var op: operation_t;
begin
  op.kind := kind;
  op.index := r;
  if kind = HIT then
    op.length := length;
  else
    undefine op.length;
  endif;
  if kind = LIMIT_WRITE then
    op.enable := enable;
  else
    undefine op.enable;
  endif;
  return op;
end;

-- the interface's rules for one operation, applied to the rule's true state
function apply(op: operation_t; before: word_t; enable: boolean; hit_recent: boolean): result_t;
var result: result_t;
begin
  result.word := before;
  result.threshold_event := false;
  result.quota_event := false;
  result.inactivity_event := false;
  result.rearm := false;
  result.arm := false;
  switch op.kind
  case HIT:
    result.word.total := add(before.total, op.length);
    result.word.recent := hit_recent;
    result.word.inactivity_reported := false;
    if !before.threshold_reported & crosses(op.index, result.word.total, 2) then
      result.threshold_event := true;
      result.word.threshold_reported := true;
    endif;
    if !before.quota_reported & crosses(op.index, result.word.total, 3) then
      result.quota_event := true;
      result.word.quota_reported := true;
    endif;
  case PROBE:
    if !enable then
      result.word.armed := false;
    else
      if !before.recent & !before.inactivity_reported then
        result.inactivity_event := true;
        result.word.inactivity_reported := true;
      endif;
      result.rearm := true;
    endif;
  case COUNTER_CLEAR:
    result.word.total := 0;
    result.word.threshold_reported := false;
    result.word.quota_reported := false;
  case LIMIT_WRITE:
    if enable & !before.armed then
      result.word.armed := true;
      result.arm := true;
    endif;
  endswitch;
  return result;
end;

-- lane values: none, a hit on the probed rule, a hit of length 1 or 2 on
-- the crossing rule
function arriving(lane: lane_t): operation_t;
begin
  if lane = 1 then
    return make_operation(HIT, PROBED, 1, false);
  else
    return make_operation(HIT, CROSSING, lane - 1, false);
  endif;
end;

procedure cycle(lane0: lane_t; lane1: lane_t; drain_choice: entry_t);
var
  arrivals: array [0..1] of operation_t;
  arrival_count: 0..2;
  head: operation_t;
  from_queue: boolean;
  next_issue: operation_t;
  next_from_s: boolean;
  next_from_c: boolean;
  next_from_buffer: boolean;
  read: boolean;
  protected_head: boolean;
  drain: boolean;
  drained: entry_t;
  source_word: word_t;
  next_a_read: word_t;
  next_s_word: word_t;
  next_c_word: word_t;
  found: boolean;
  free_entry: entry_t;
  merged: boolean;
  expected: result_t;
  threshold_event: boolean;
  quota_event: boolean;
  inactivity_event: boolean;
  rearm: boolean;
  arm: boolean;
  r: rule_t;
begin
  -- arrivals from the slice input register, lane 0 first
  arrival_count := 0;
  if lane0 != 0 then
    arrivals[arrival_count] := arriving(lane0);
    arrival_count := arrival_count + 1;
  endif;
  if lane1 != 0 then
    arrivals[arrival_count] := arriving(lane1);
    arrival_count := arrival_count + 1;
  endif;

  -- issue choice
  from_queue := queue_count > 0;
  if from_queue then
    head := queue[0];
  elsif arrival_count > 0 then
    head := arrivals[0];
  else
    clear_operation(head);
  endif;
  if head.kind = HIT then
    next_issue := head;
  elsif probe_waiting.kind = PROBE then
    next_issue := probe_waiting;
    clear_operation(probe_waiting);
  elsif config_waiting.kind != NOTHING then
    next_issue := config_waiting;
    clear_operation(config_waiting);
  else
    clear_operation(next_issue);
  endif;

  -- early compares for the operation entering I
  -- They see the buffer as it is before this cycle's drain.
  if counter_op(next_issue) then
    r := next_issue.index;
    next_from_s := same_rule(issue, r);
    next_from_c := same_rule(stage_a, r);
    next_from_buffer := same_rule(stage_s, r) | same_rule(stage_c, r) | buffered(r);
  else
    next_from_s := false;
    next_from_c := false;
    next_from_buffer := false;
  endif;

  -- macro port of this cycle: read for I, or drain
  read := counter_op(issue) & !(issue_from_s | issue_from_c | issue_from_buffer);
  if read then
    next_a_read := counter_macro[issue.index];
  else
    undefine next_a_read;
  endif;
  drain := false;
  drained := 0;
  if !read then
    for e: entry_t do
      protected_head := DRAIN_SPARES_HEAD & buffer_valid[e] & same_rule(next_issue, buffer_rule[e]);
      if buffer_valid[e]
         & !(counter_op(issue) & issue.index = buffer_rule[e]
             & !issue_from_s & !issue_from_c & issue_from_buffer)
         & !protected_head
         & (!drain | e = drain_choice) then
        drain := true;
        drained := e;
      endif;
    endfor;
  endif;

  -- S to C: reported and armed bits, compare
  if counter_op(stage_s) then
    r := stage_s.index;
    next_c_word := stage_s_word;
    if same_rule(stage_c, r) then
      next_c_word.threshold_reported := stage_c_word.threshold_reported;
      next_c_word.quota_reported := stage_c_word.quota_reported;
      next_c_word.inactivity_reported := stage_c_word.inactivity_reported;
      next_c_word.armed := stage_c_word.armed;
    endif;
    if BITS_AFTER_MERGE & stage_s.kind = HIT then
      next_c_word.inactivity_reported := false;
    endif;
    if BITS_AFTER_MERGE & stage_s.kind = COUNTER_CLEAR then
      next_c_word.threshold_reported := false;
      next_c_word.quota_reported := false;
    endif;
    threshold_event := false;
    quota_event := false;
    inactivity_event := false;
    rearm := false;
    arm := false;
    switch stage_s.kind
    case HIT:
      if !next_c_word.threshold_reported & crosses(r, next_c_word.total, 2) then
        threshold_event := true;
        next_c_word.threshold_reported := true;
      endif;
      if !next_c_word.quota_reported & crosses(r, next_c_word.total, 3) then
        quota_event := true;
        next_c_word.quota_reported := true;
      endif;
    case PROBE:
      if !stage_s_enable then
        next_c_word.armed := false;
      else
        if !next_c_word.recent & !next_c_word.inactivity_reported then
          inactivity_event := true;
          next_c_word.inactivity_reported := true;
        endif;
        rearm := true;
      endif;
    case LIMIT_WRITE:
      if stage_s_enable & !next_c_word.armed then
        next_c_word.armed := true;
        arm := true;
      endif;
    endswitch;

    -- against the rule's true state
    if stage_s.kind = PROBE | stage_s.kind = LIMIT_WRITE then
      expected := apply(stage_s, reference[r], stage_s_enable, false);
    else
      expected := apply(stage_s, reference[r], false, stage_s_word.recent);
    endif;
    if stage_s.kind = COUNTER_CLEAR then
      assert stage_s_old_total = reference[r].total "clear returns a stale word";
    endif;
    assert words_equal(next_c_word, expected.word) "counter word differs from the rule's true state";
    assert threshold_event = expected.threshold_event & quota_event = expected.quota_event
      "crossing reported wrongly";
    assert inactivity_event = expected.inactivity_event "inactivity reported wrongly";
    assert rearm = expected.rearm & arm = expected.arm "wheel result wrong";
    reference[r] := expected.word;

    -- wheel and configuration results
    if stage_s.kind = PROBE then
      assert probe_out & probe_rule = r "probe result without a probe";
      probe_out := false;
      undefine probe_rule;
      wheel_entry[r] := rearm;
    endif;
    if arm then
      assert !wheel_entry[r] "second wheel entry";
      wheel_entry[r] := true;
    endif;
    if stage_s.kind = COUNTER_CLEAR | stage_s.kind = LIMIT_WRITE then
      config_out := false;
    endif;
  else
    undefine next_c_word;
  endif;

  -- A to S: forward select and add
  if counter_op(stage_a) then
    r := stage_a.index;
    switch stage_a_source
    case FROM_S:
      assert same_rule(stage_s, r) "forward from S of another rule";
      source_word := stage_s_word;
    case FROM_C:
      assert same_rule(stage_c, r) "forward from C of another rule";
      source_word := stage_c_word;
    case FROM_BUFFER:
      found := false;
      for e: entry_t do
        if buffer_valid[e] & buffer_rule[e] = r then
          source_word := buffer_word[e];
          found := true;
        endif;
      endfor;
      assert found "forward from the write buffer finds no entry";
    case FROM_MACRO:
      source_word := stage_a_read;
    endswitch;
    next_s_word := source_word;
    if stage_a.kind = COUNTER_CLEAR then
      stage_s_old_total := source_word.total;
      next_s_word.total := 0;
      if !BITS_AFTER_MERGE then
        next_s_word.threshold_reported := false;
        next_s_word.quota_reported := false;
      endif;
    else
      undefine stage_s_old_total;
    endif;
    if stage_a.kind = HIT then
      next_s_word.total := add(source_word.total, stage_a.length);
      if r = PROBED then
        next_s_word.recent := true;
      endif;
      if !BITS_AFTER_MERGE then
        next_s_word.inactivity_reported := false;
      endif;
    endif;
    if stage_a.kind = LIMIT_WRITE then
      limit_macro[r] := stage_a.enable;
      stage_s_enable := stage_a.enable;
    elsif stage_a.kind = PROBE then
      stage_s_enable := limit_macro[r];
    else
      undefine stage_s_enable;
    endif;
  else
    undefine next_s_word;
    undefine stage_s_old_total;
    undefine stage_s_enable;
  endif;

  -- write buffer: C merges, one entry drains
  -- A merge into the entry that drains in the same cycle keeps the entry.
  -- The macro word of a buffered rule is stale, so it is undefined and a
  -- read of it fails.
  if drain then
    counter_macro[buffer_rule[drained]] := buffer_word[drained];
  endif;
  if counter_op(stage_c) then
    merged := false;
    for e: entry_t do
      if buffer_valid[e] & buffer_rule[e] = stage_c.index then
        buffer_word[e] := stage_c_word;
        merged := true;
        if drain & drained = e then
          drain := false;
        endif;
      endif;
    endfor;
    if !merged then
      found := false;
      for e: entry_t do
        if !found & (!buffer_valid[e] | (drain & drained = e)) then
          free_entry := e;
          found := true;
        endif;
      endfor;
      assert found "write buffer overflow";
      if drain & drained = free_entry then
        drain := false;
      endif;
      buffer_valid[free_entry] := true;
      buffer_rule[free_entry] := stage_c.index;
      buffer_word[free_entry] := stage_c_word;
      undefine counter_macro[stage_c.index];
    endif;
  endif;
  if drain then
    buffer_valid[drained] := false;
    undefine buffer_rule[drained];
    undefine buffer_word[drained];
  endif;

  -- I to A
  stage_a_read := next_a_read;
  if counter_op(issue) then
    if issue_from_s then
      stage_a_source := FROM_S;
    elsif issue_from_c then
      stage_a_source := FROM_C;
    elsif issue_from_buffer then
      stage_a_source := FROM_BUFFER;
    else
      stage_a_source := FROM_MACRO;
    endif;
  else
    undefine stage_a_source;
  endif;

  issue_from_s := next_from_s;
  issue_from_c := next_from_c;
  issue_from_buffer := next_from_buffer;
  stage_c := stage_s;
  stage_c_word := next_c_word;
  stage_s := stage_a;
  stage_s_word := next_s_word;
  stage_a := issue;
  issue := next_issue;

  -- queue, with lane 0 gone straight to I when the queue was empty
  if from_queue then
    for i: 0..QUEUE_DEPTH-1 do
      if i + 1 < queue_count then
        queue[i] := queue[i + 1];
      endif;
    endfor;
    queue_count := queue_count - 1;
    clear_operation(queue[queue_count]);
  endif;
  for i: 0..1 do
    if i < arrival_count & (from_queue | i > 0) then
      queue[queue_count] := arrivals[i];
      queue_count := queue_count + 1;
    endif;
  endfor;
end;

function drain_candidates(): 0..BUFFER_ENTRIES;
var n: 0..BUFFER_ENTRIES;
begin
  n := 0;
  for e: entry_t do
    if buffer_valid[e] then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function arrivals_of(lane0: lane_t; lane1: lane_t): 0..2;
var n: 0..2;
begin
  n := 0;
  if lane0 != 0 then n := n + 1; endif;
  if lane1 != 0 then n := n + 1; endif;
  return n;
end;

procedure age(var word: word_t);
begin
  if !isundefined(word.recent) then
    word.recent := false;
  endif;
end;

startstate
begin
  for i: 0..QUEUE_DEPTH-1 do
    clear_operation(queue[i]);
  endfor;
  queue_count := 0;
  clear_operation(probe_waiting);
  clear_operation(config_waiting);
  clear_operation(issue);
  issue_from_s := false;
  issue_from_c := false;
  issue_from_buffer := false;
  clear_operation(stage_a);
  undefine stage_a_source;
  undefine stage_a_read;
  clear_operation(stage_s);
  undefine stage_s_word;
  undefine stage_s_enable;
  undefine stage_s_old_total;
  clear_operation(stage_c);
  undefine stage_c_word;
  for e: entry_t do
    buffer_valid[e] := false;
    undefine buffer_rule[e];
    undefine buffer_word[e];
  endfor;
  for r: rule_t do
    counter_macro[r].total := 0;
    counter_macro[r].threshold_reported := false;
    counter_macro[r].quota_reported := false;
    counter_macro[r].inactivity_reported := false;
    counter_macro[r].armed := false;
    counter_macro[r].recent := false;
    reference[r] := counter_macro[r];
    limit_macro[r] := false;
    wheel_entry[r] := false;
  endfor;
  probe_out := false;
  undefine probe_rule;
  config_out := false;
end;

-- One firing is one clk cycle, in which every register takes its next value
-- from the cycle before. Arrivals never overflow the queue, as admission
-- keeps it short, and the drain choice matters only with both entries in use.
ruleset lane0: lane_t; lane1: lane_t; drain_choice: entry_t do
  rule "clk"
    (lane1 != 0 -> lane0 != 0)
    & (PROBES -> lane0 <= 1 & lane1 <= 1)
    & queue_count + arrivals_of(lane0, lane1) <= QUEUE_DEPTH + 1
    & (drain_choice != 0 -> drain_candidates() = BUFFER_ENTRIES)
  ==>
  begin
    cycle(lane0, lane1, drain_choice);
  end;
end;

-- Inputs that only load a waiting register are taken between edges, which
-- is the same as loading them at the edge before.
rule "wheel sends a probe"
  PROBES & !probe_out & wheel_entry[PROBED]
==>
begin
  probe_waiting := make_operation(PROBE, PROBED, 1, false);
  wheel_entry[PROBED] := false;
  probe_out := true;
  probe_rule := PROBED;
end;

ruleset choice: config_choice_t do
  rule "configuration access"
    choice != 0 & !config_out & (PROBES = (choice != 2))
  ==>
  begin
    switch choice
    case 1:
      config_waiting := make_operation(COUNTER_CLEAR, PROBED, 1, false);
    case 2:
      config_waiting := make_operation(COUNTER_CLEAR, CROSSING, 1, false);
    case 3:
      config_waiting := make_operation(LIMIT_WRITE, PROBED, 1, false);
    case 4:
      config_waiting := make_operation(LIMIT_WRITE, PROBED, 1, true);
    endswitch;
    config_out := true;
  end;
end;

-- A tick makes every stored last-hit tick older than the tick count.
rule "tick"
  PROBES
==>
begin
  age(stage_a_read);
  age(stage_s_word);
  age(stage_c_word);
  for e: entry_t do
    age(buffer_word[e]);
  endfor;
  for r: rule_t do
    age(counter_macro[r]);
    age(reference[r]);
  endfor;
end;

-- the newest copy of every rule is its true state
invariant "macro and write buffer"
  forall r: rule_t do
    same_rule(stage_c, r) & words_equal(stage_c_word, reference[r])
    | !same_rule(stage_c, r) & buffered(r)
      & (exists e: entry_t do
           buffer_valid[e] & buffer_rule[e] = r & words_equal(buffer_word[e], reference[r])
         endexists)
    | !same_rule(stage_c, r) & !buffered(r) & words_equal(counter_macro[r], reference[r])
  endforall;

invariant "one wheel entry while armed"
  forall r: rule_t do
    reference[r].armed = (wheel_entry[r] | probe_out & probe_rule = r)
    & !(wheel_entry[r] & probe_out & probe_rule = r)
  endforall;

-- no deadlock: the bank can always empty and drain
liveness "bank drains"
  queue_count = 0 & issue.kind = NOTHING & stage_a.kind = NOTHING
  & stage_s.kind = NOTHING & stage_c.kind = NOTHING
  & probe_waiting.kind = NOTHING & config_waiting.kind = NOTHING
  & forall e: entry_t do !buffer_valid[e] endforall;

cover "hit forwarded from S"
  stage_a.kind = HIT & stage_a_source = FROM_S;

cover "hit forwarded from C"
  stage_a.kind = HIT & stage_a_source = FROM_C;

cover "hit forwarded from the write buffer"
  stage_a.kind = HIT & stage_a_source = FROM_BUFFER;

cover "probe right behind a hit"
  !PROBES | stage_s.kind = PROBE & stage_c.kind = HIT & stage_s.index = stage_c.index;

cover "hit right behind a probe"
  !PROBES | stage_s.kind = HIT & stage_c.kind = PROBE & stage_s.index = stage_c.index;

cover "clear right behind a hit"
  stage_s.kind = COUNTER_CLEAR & stage_c.kind = HIT & stage_s.index = stage_c.index;

cover "limit write right behind a probe"
  !PROBES | stage_s.kind = LIMIT_WRITE & stage_c.kind = PROBE & stage_s.index = stage_c.index;

cover "both crossings in one hit"
  PROBES | stage_s.kind = HIT & stage_s.index = CROSSING & stage_s.length = 2
  & stage_s_word.total = 3 & !stage_s_word.threshold_reported;
