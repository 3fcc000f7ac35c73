const
  ACCESSES: 2;
  REQUEST_STAGES: 3;
  RESPONSE_STAGES: 3;
  SETTLE: 3;

type
  access_t: 1..ACCESSES;
  start_t: 0..ACCESSES;

  -- held data names the access it came from, and 0 is cleared data
  tag_t: 0..ACCESSES;

  status_t: enum { DONE, REFUSED };
  phase_t: enum { FREE, HEADER_SENT, WAITING };
  served_t: enum { NOT_SERVED, SERVED, WIPED };
  receive_t: enum { RX_GAP, RX_HEADER, RX_DATA };
  core_state_t: enum { CORE_IDLE, CORE_SETTLE, CORE_BUSY };
  settle_t: 0..SETTLE;

  access_record_t: record
    phase: phase_t;
    forwarded: boolean;
    in_core: boolean;
    served: served_t;
  end;

  request_chain_t: array [1..REQUEST_STAGES] of boolean;
  response_chain_t: array [1..RESPONSE_STAGES] of boolean;
  pair_t: array [1..2] of boolean;

var
  access: array [access_t] of access_record_t;
  just_done: boolean;

  -- resets and their synchronizers
  ring_rst_n: boolean;
  ring_reset_sync: pair_t;
  rst_n: boolean;
  core_reset_sync: pair_t;
  core_saw_ring_reset: boolean;
  ring_saw_core_reset: boolean;

  -- ring node
  rx: receive_t;
  rx_tag: tag_t;
  rx_forward: boolean;
  held_header: tag_t;
  held_data: tag_t;
  outstanding: boolean;
  outstanding_tag: tag_t;
  request_toggle: boolean;
  response_sync: response_chain_t;
  response_previous: boolean;
  response_pending: boolean;
  response_settle: settle_t;
  pending_tag: tag_t;
  captured_tag: tag_t;
  captured_status: status_t;
  core_up_sync: pair_t;
  core_up_late: boolean;
  ready_sync: pair_t;

  -- core
  core_state: core_state_t;
  core_settle: settle_t;
  taken_header: tag_t;
  taken_data: tag_t;
  drop: boolean;
  ready: boolean;
  clearing: boolean;
  request_sync: request_chain_t;
  last_served: boolean;
  response_toggle: boolean;
  held_response_tag: tag_t;
  held_response_status: status_t;
  ring_up_sync: pair_t;
  ring_up_late: boolean;

-- first stage of a reset crossing
-- A changed reset level can resolve to its old value once, as a flop that
-- went metastable would, so a toggle that changed after the reset can reach
-- its own first stage at the same edge. A late toggle only helps the reset,
-- so the toggle stages sample without this.
procedure sample(var stage: boolean; input: boolean; var late: boolean; keep_old: boolean);
begin
  if stage != input & keep_old & !late then
    late := true;
  else
    stage := input;
    late := false;
  endif;
end;

-- outcomes seen on the ring
procedure deliver(t: tag_t; status: status_t);
begin
  assert t != 0 "response for cleared data";
  assert access[t].phase = WAITING "response for an access that is not outstanding";
  if status = DONE then
    assert access[t].served != NOT_SERVED "done status for an access not served";
    just_done := true;
  else
    assert access[t].served != SERVED "refused status for a served access";
  endif;
  access[t].phase := FREE;
end;

procedure drop_access(t: tag_t);
begin
  assert access[t].phase = WAITING "drop of an access that is not outstanding";
  access[t].phase := FREE;
end;

procedure clear_ring_handshake();
begin
  request_toggle := false;
  for i: 1..RESPONSE_STAGES do
    response_sync[i] := false;
  endfor;
  response_previous := false;
  ready_sync[1] := false;
  ready_sync[2] := false;
  held_header := 0;
  held_data := 0;
end;

procedure clear_core_handshake();
begin
  for i: 1..REQUEST_STAGES do
    request_sync[i] := false;
  endfor;
  last_served := false;
  response_toggle := false;
end;

procedure clear_held_response();
begin
  held_response_tag := 0;
  held_response_status := DONE;
end;

procedure serve();
begin
  assert taken_header != 0 & taken_header = taken_data "served from data not received whole";
  assert access[taken_header].forwarded "served a frame that was not handed over";
  assert access[taken_header].served = NOT_SERVED "access served twice";
  access[taken_header].served := SERVED;
  access[taken_header].in_core := false;
end;

procedure leave_core();
begin
  if core_state != CORE_IDLE & taken_header != 0 then
    access[taken_header].in_core := false;
  endif;
  core_state := CORE_IDLE;
  core_settle := 0;
  undefine taken_header;
  undefine taken_data;
  drop := false;
end;

-- Once the core copies clear, only a toggle that the ring node raised after
-- its own clear can still be taken, and the core sees it after the release.
procedure forget_untaken();
begin
  for t: access_t do
    if !(core_state != CORE_IDLE & taken_header = t)
       & !(outstanding & request_toggle & outstanding_tag = t) then
      access[t].in_core := false;
    endif;
  endfor;
end;

-- forget the history of accesses that can no longer act
procedure tidy();
begin
  for a: access_t do
    if access[a].phase = FREE & !access[a].in_core then
      access[a].forwarded := false;
      access[a].served := NOT_SERVED;
    endif;
  endfor;
end;

procedure ring_step(start: start_t; keep_core_up: boolean);
var
  beat_valid: boolean;
  beat_header: boolean;
  beat_tag: tag_t;
  node_idle: boolean;
  core_up: boolean;
  able: boolean;
begin
  -- beat on ring_in this cycle
  beat_valid := false;
  beat_header := false;
  beat_tag := 0;
  for a: access_t do
    if access[a].phase = HEADER_SENT then
      beat_valid := true;
      beat_tag := a;
    endif;
  endfor;
  if !beat_valid & start != 0 then
    beat_valid := true;
    beat_header := true;
    beat_tag := start;
  endif;

  if !ring_reset_sync[2] then
    -- ring node in reset
    if outstanding then
      drop_access(outstanding_tag);
    endif;
    if response_pending then
      drop_access(pending_tag);
    endif;
    outstanding := false;
    undefine outstanding_tag;
    response_pending := false;
    response_settle := 0;
    undefine pending_tag;
    undefine captured_tag;
    undefine captured_status;
    rx := RX_GAP;
    undefine rx_tag;
    rx_forward := false;
    clear_ring_handshake();
    core_up_sync[1] := false;
    core_up_sync[2] := false;
    core_up_late := false;
    ring_saw_core_reset := true;
    if beat_valid & beat_header then
      access[beat_tag].phase := HEADER_SENT;
    elsif beat_valid then
      access[beat_tag].phase := FREE;
    endif;
  else
    node_idle := !outstanding & !response_pending;
    core_up := core_up_sync[2];

    -- captured response, sent once it has settled
    if response_pending then
      if !core_up then
        captured_status := REFUSED;
        response_settle := 0;
      endif;
      if response_settle != 0 then
        response_settle := response_settle - 1;
      elsif core_up | captured_status = REFUSED then
        if captured_status = DONE then
          assert captured_tag = pending_tag "response carries another access";
        endif;
        deliver(pending_tag, captured_status);
        response_pending := false;
        undefine pending_tag;
        undefine captured_tag;
        undefine captured_status;
      endif;
    endif;

    -- response toggle
    if !core_up then
      if outstanding then
        deliver(outstanding_tag, REFUSED);
        outstanding := false;
        undefine outstanding_tag;
      endif;
      clear_ring_handshake();
      ring_saw_core_reset := true;
    else
      if response_sync[RESPONSE_STAGES] != response_previous then
        response_previous := response_sync[RESPONSE_STAGES];
        assert outstanding "response toggle with no access outstanding";
        response_pending := true;
        response_settle := SETTLE;
        pending_tag := outstanding_tag;
        captured_tag := held_response_tag;
        captured_status := held_response_status;
        outstanding := false;
        undefine outstanding_tag;
      endif;
      for i := RESPONSE_STAGES to 2 by -1 do
        response_sync[i] := response_sync[i - 1];
      endfor;
      response_sync[1] := response_toggle;
      ready_sync[2] := ready_sync[1];
      ready_sync[1] := ready;
    endif;

    -- receive path
    able := node_idle & core_up & ready_sync[2];
    switch rx
    case RX_GAP:
      if beat_valid & beat_header then
        access[beat_tag].phase := HEADER_SENT;
      elsif beat_valid then
        access[beat_tag].phase := FREE;
      else
        rx := RX_HEADER;
      endif;
    case RX_HEADER:
      if beat_valid then
        assert beat_header "data beat taken as a header";
        access[beat_tag].phase := HEADER_SENT;
        rx := RX_DATA;
        rx_tag := beat_tag;
        rx_forward := able;
        if able then
          held_header := beat_tag;
        endif;
      endif;
    case RX_DATA:
      assert beat_valid & !beat_header & beat_tag = rx_tag "frame broken";
      access[beat_tag].phase := WAITING;
      if rx_forward & core_up then
        held_data := beat_tag;
      endif;
      if rx_forward & able then
        request_toggle := !request_toggle;
        outstanding := true;
        outstanding_tag := beat_tag;
        access[beat_tag].forwarded := true;
        access[beat_tag].in_core := true;
      else
        deliver(beat_tag, REFUSED);
      endif;
      rx := RX_HEADER;
      undefine rx_tag;
      rx_forward := false;
    endswitch;

    core_up_sync[2] := core_up_sync[1];
    sample(core_up_sync[1], core_reset_sync[2], core_up_late, keep_core_up);
  endif;

  ring_reset_sync[2] := ring_reset_sync[1];
  ring_reset_sync[1] := ring_rst_n;
end;

procedure core_step(keep_ring_up: boolean; finish: boolean; sweep_done: boolean);
var
  ring_up: boolean;
  request_edge: boolean;
begin
  if !core_reset_sync[2] then
    -- core in reset
    leave_core();
    ready := false;
    clearing := true;
    clear_core_handshake();
    clear_held_response();
    ring_up_sync[1] := false;
    ring_up_sync[2] := false;
    ring_up_late := false;
    core_saw_ring_reset := true;
    forget_untaken();
  else
    ring_up := ring_up_sync[2];
    request_edge := request_sync[REQUEST_STAGES] != last_served;

    -- ring reset crossing
    if !ring_up then
      clear_core_handshake();
      if core_state = CORE_IDLE then
        clear_held_response();
      endif;
      if core_state = CORE_SETTLE then
        leave_core();
      endif;
      if core_state = CORE_BUSY then
        drop := true;
      endif;
      core_saw_ring_reset := true;
      forget_untaken();
    endif;

    -- settle, serve or take
    switch core_state
    case CORE_SETTLE:
      core_settle := core_settle - 1;
      if core_settle = 0 then
        core_state := CORE_BUSY;
      endif;
    case CORE_BUSY:
      assert !(ring_up & request_edge & !drop) "request while serving";
      if finish then
        serve();
        if !drop & ring_up then
          held_response_tag := taken_header;
          held_response_status := DONE;
          response_toggle := !response_toggle;
        endif;
        leave_core();
      endif;
    case CORE_IDLE:
      if ring_up & request_edge then
        last_served := request_sync[REQUEST_STAGES];
        if ready then
          taken_header := held_header;
          taken_data := held_data;
          if SETTLE = 0 then
            core_state := CORE_BUSY;
          else
            core_state := CORE_SETTLE;
            core_settle := SETTLE;
          endif;
          drop := false;
        else
          held_response_tag := held_header;
          held_response_status := REFUSED;
          response_toggle := !response_toggle;
          if held_header != 0 then
            access[held_header].in_core := false;
          endif;
        endif;
      endif;
    endswitch;

    if ring_up then
      for i := REQUEST_STAGES to 2 by -1 do
        request_sync[i] := request_sync[i - 1];
      endfor;
      request_sync[1] := request_toggle;
    endif;

    if clearing & sweep_done then
      clearing := false;
      ready := true;
    endif;

    ring_up_sync[2] := ring_up_sync[1];
    sample(ring_up_sync[1], ring_reset_sync[2], ring_up_late, keep_ring_up);
  endif;

  core_reset_sync[2] := core_reset_sync[1];
  core_reset_sync[1] := rst_n;
end;

startstate
begin
  for a: access_t do
    access[a].phase := FREE;
    access[a].forwarded := false;
    access[a].in_core := false;
    access[a].served := NOT_SERVED;
  endfor;
  just_done := false;

  ring_rst_n := false;
  ring_reset_sync[1] := false;
  ring_reset_sync[2] := false;
  rst_n := false;
  core_reset_sync[1] := false;
  core_reset_sync[2] := false;
  core_saw_ring_reset := false;
  ring_saw_core_reset := false;

  rx := RX_GAP;
  undefine rx_tag;
  rx_forward := false;
  outstanding := false;
  undefine outstanding_tag;
  response_pending := false;
  response_settle := 0;
  undefine pending_tag;
  undefine captured_tag;
  undefine captured_status;
  core_up_sync[1] := false;
  core_up_sync[2] := false;
  core_up_late := false;
  clear_ring_handshake();

  core_state := CORE_IDLE;
  core_settle := 0;
  undefine taken_header;
  undefine taken_data;
  drop := false;
  ready := false;
  clearing := true;
  ring_up_sync[1] := false;
  ring_up_sync[2] := false;
  ring_up_late := false;
  clear_core_handshake();
  clear_held_response();
end;

-- resets
rule "ring reset asserted"
  ring_rst_n
==>
begin
  just_done := false;
  ring_rst_n := false;
  ring_reset_sync[1] := false;
  ring_reset_sync[2] := false;
  core_saw_ring_reset := false;
end;

-- the minimum length lets the core act on the crossing copy
rule "ring reset released"
  !ring_rst_n & core_saw_ring_reset
==>
begin
  just_done := false;
  ring_rst_n := true;
end;

rule "core reset asserted"
  rst_n
==>
begin
  just_done := false;
  rst_n := false;
  core_reset_sync[1] := false;
  core_reset_sync[2] := false;
  ring_saw_core_reset := false;
  for a: access_t do
    if access[a].served = SERVED then
      access[a].served := WIPED;
    endif;
  endfor;
end;

rule "core reset released"
  !rst_n & ring_saw_core_reset
==>
begin
  just_done := false;
  rst_n := true;
end;

-- A ring step is one ring_clk edge and a core step one clk edge. Steps
-- interleave freely, so nothing here rests on the ratio of the two clocks.
ruleset start: start_t; keep_core_up: boolean do
  rule "ring edge"
    start = 0
    | ((forall a: access_t do access[a].phase != HEADER_SENT endforall)
       & access[start].phase = FREE
       & !access[start].in_core)
  ==>
  begin
    just_done := false;
    ring_step(start, keep_core_up);
    tidy();
  end;
end;

ruleset keep_ring_up: boolean; finish: boolean; sweep_done: boolean do
  rule "core edge"
    (finish -> core_state = CORE_BUSY) & (sweep_done -> clearing)
  ==>
  begin
    just_done := false;
    core_step(keep_ring_up, finish, sweep_done);
    tidy();
  end;
end;

invariant "one access outstanding"
  outstanding -> access[outstanding_tag].phase = WAITING;

-- no deadlock: from any state an access can complete with nothing left waiting
liveness "an access completes and every access settles"
  just_done & forall a: access_t do access[a].phase = FREE endforall;

cover "served access dropped by ring reset"
  core_state = CORE_BUSY & drop;

cover "second access while one is outstanding"
  outstanding & exists a: access_t do access[a].phase = HEADER_SENT endexists;

cover "served access wiped by core reset"
  exists a: access_t do access[a].phase = WAITING & access[a].served = WIPED endexists;

cover "copied request cleared under the core"
  core_state = CORE_SETTLE & taken_data = 0;

cover "captured response cleared under the ring"
  response_pending & captured_tag = 0;
