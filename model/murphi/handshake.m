const
  REQUEST_IDS: 4;
  CORE_EDGES_PER_CFG_CYCLE: 2;       -- lower bound, core_clk against cfg_clk
  TAKE_GUARD: 3;                     -- cfg_clk cycles from done falling to the next take

type
  request_t: scalarset(REQUEST_IDS);
  since_ack_t: 0..2;
  status_t: enum { UNUSED, CURRENT, ABANDONED, COMPLETED };
  cfg_state_t: enum { CFG_IDLE, CFG_REQ, CFG_WAIT };
  core_state_t: enum { CORE_IDLE, CORE_TAKEN, CORE_DONE };
  edge_count_t: 0..CORE_EDGES_PER_CFG_CYCLE;
  guard_t: 0..TAKE_GUARD;

var
  -- MASTER
  cfg_req: boolean;
  master_id: request_t;
  status: array [request_t] of status_t;
  executed: array [request_t] of boolean;

  -- CFG SIDE
  cfg_rst: boolean;                  -- synchronized reset low
  cfg_reset_acted: boolean;          -- a cfg edge has seen it
  cfg_state: cfg_state_t;
  xreq: boolean;
  parity: boolean;                   -- request parity, held with the request
  holding_id: request_t;             -- holding registers, no reset
  ack_flop: boolean;
  ack_copy: boolean;                 -- the ack flop one cycle later
  since_ack: since_ack_t;            -- cfg edges after the one that ended the last ack cycle, up to 2
  ack_id: request_t;                 -- cfg_rdata, no reset
  busy_capture: boolean;
  busy_sync: boolean;
  done_capture: boolean;
  done_sync: boolean;

  -- CORE SIDE
  core_rst: boolean;
  core_reset_acted: boolean;
  core_state: core_state_t;
  busy: boolean;
  done: boolean;
  done_parity: boolean;              -- latched at take, no reset
  taken_id: request_t;
  result_id: request_t;              -- held read data, no reset
  replay_id: request_t;              -- held when the core was reset
  xreq_capture: boolean;
  xreq_sync: boolean;
  parity_capture: boolean;
  parity_sync: boolean;
  guard: guard_t;                    -- counts cfg cycles

  -- CLOCKS
  core_edges: edge_count_t;          -- since the last cfg edge
  busy_changed: boolean;             -- since the last cfg edge
  done_changed: boolean;
  done_parity_changed: boolean;
  result_changed: boolean;
  xreq_changed: boolean;             -- since the last core edge
  parity_changed: boolean;
  holding_changed: boolean;
  released: boolean;                 -- no reset from here on

-- PORT
-- The ack flop is ANDed with the synchronized reset, which falls just after a cfg edge.
function cfg_ack(): boolean;
begin
  return ack_flop & !cfg_rst;
end;

-- REQUEST BOOKKEEPING
function referenced(i: request_t): boolean;
begin
  return (cfg_req & master_id = i)
       | (!isundefined(holding_id) & holding_id = i)
       | (!isundefined(taken_id) & taken_id = i)
       | (!isundefined(result_id) & result_id = i)
       | (!isundefined(ack_id) & ack_id = i)
       | (!isundefined(replay_id) & replay_id = i);
end;

procedure collect();
begin
  for i: request_t do
    if status[i] != CURRENT & !referenced(i) then
      status[i] := UNUSED;
      executed[i] := false;
    endif;
  endfor;
end;

-- A request that the core held when it was reset may run again, even after its ack.
function runnable(i: request_t): boolean;
begin
  return status[i] = CURRENT | status[i] = ABANDONED
       | (!isundefined(replay_id) & replay_id = i);
end;

-- CFG CLOCK EDGE
-- The master samples cfg_ack at the edge that ends the ack cycle.
procedure cfg_edge(late_busy: boolean; late_done: boolean; late_parity: boolean);
var
  seen: boolean;
  parity_read: boolean;
  seen_ack_flop: boolean;
  seen_ack_copy: boolean;
begin
  seen := cfg_ack();
  if seen then
    cover "ack seen while the core is in reset" core_rst;
    assert cfg_req "ack without a request";
    assert !isundefined(ack_id) & ack_id = master_id "stale ack";
    assert executed[master_id] "ack before execution";
    status[master_id] := COMPLETED;
  endif;

  if cfg_rst then
    cfg_reset_acted := true;
    cfg_state := CFG_WAIT;
    if xreq then
      xreq_changed := true;
    endif;
    xreq := false;
    if parity then
      parity_changed := true;
    endif;
    parity := false;
    ack_flop := false;
    ack_copy := false;
    busy_capture := true;
    busy_sync := true;
    done_capture := false;
    done_sync := false;
  else
    seen_ack_flop := ack_flop;
    seen_ack_copy := ack_copy;
    ack_copy := ack_flop;
    ack_flop := false;
    switch cfg_state
    case CFG_IDLE:
      if cfg_req & !busy_sync then
        assert since_ack = 2 "request edge before the end of cycle A + 3";
        if isundefined(holding_id) | holding_id != master_id then
          holding_changed := true;
        endif;
        holding_id := master_id;
        xreq := true;
        xreq_changed := true;
        parity := !parity;
        parity_changed := true;
        cfg_state := CFG_REQ;
      endif;
    case CFG_REQ:
      -- qualified read of a level that may have changed in this cycle
      if done_sync then
        parity_read := done_parity;
        if late_parity then
          parity_read := !done_parity;
        endif;
      endif;
      if done_sync & parity_read = parity then
        cover "ack on a done that falls" !done_capture;
        assert !result_changed "read data changes while the cfg side captures it";
        ack_flop := true;
        if isundefined(result_id) then
          undefine ack_id;
        else
          ack_id := result_id;
        endif;
        xreq := false;
        xreq_changed := true;
        cfg_state := CFG_WAIT;
      endif;
      if done_sync & parity_read != parity then
        cover "done of another request ignored" true;
      endif;
    case CFG_WAIT:
      -- WAIT lasts through the cycle after the ack cycle, whatever busy reads
      if !busy_sync & !seen_ack_flop & !seen_ack_copy then
        cfg_state := CFG_IDLE;
      endif;
    endswitch;

    busy_sync := busy_capture;
    if !late_busy then
      busy_capture := busy;
    endif;
    done_sync := done_capture;
    if !late_done then
      done_capture := done;
    endif;
  endif;

  busy_changed := false;
  done_changed := false;
  done_parity_changed := false;
  result_changed := false;
  core_edges := 0;
  if guard > 0 then
    guard := guard - 1;
  endif;

  if seen then
    cfg_req := false;
    undefine master_id;
    since_ack := 0;
  elsif since_ack < 2 then
    since_ack := since_ack + 1;
  endif;
end;

-- A flop that samples a level changed in the same cycle can resolve to the old value, once.
ruleset late_busy: boolean; late_done: boolean; late_parity: boolean do
  rule "cfg edge"
    core_edges = CORE_EDGES_PER_CFG_CYCLE
    & (late_busy -> busy_changed) & (late_done -> done_changed) & (late_parity -> done_parity_changed)
  ==>
  begin
    cfg_edge(late_busy, late_done, late_parity);
    collect();
  end;

  ruleset n: request_t do
    rule "cfg edge, master raises a request"
      core_edges = CORE_EDGES_PER_CFG_CYCLE
      & (late_busy -> busy_changed) & (late_done -> done_changed) & (late_parity -> done_parity_changed)
      & (!cfg_req | cfg_ack()) & status[n] = UNUSED
    ==>
    begin
      cfg_edge(late_busy, late_done, late_parity);
      cfg_req := true;
      master_id := n;
      status[n] := CURRENT;
      executed[n] := false;
      collect();
    end;
  endruleset;
endruleset;

-- The synchronized reset falls just after an edge. The master either gives up its request or holds it.
ruleset abandon: boolean do
  rule "cfg reset"
    !cfg_rst & !released & (abandon -> cfg_req)
  ==>
  begin
    cfg_rst := true;
    cfg_reset_acted := false;
    if abandon then
      status[master_id] := ABANDONED;
      cfg_req := false;
      undefine master_id;
    endif;
    collect();
  end;
endruleset;

rule "cfg reset release"
  cfg_rst & cfg_reset_acted
==>
begin
  cfg_rst := false;
end;

-- CORE CLOCK EDGE
procedure take(late_parity: boolean);
begin
  assert !holding_changed "request changes while the core takes it";
  assert runnable(holding_id) "core took a completed request";
  if !isundefined(replay_id) & replay_id != holding_id then
    undefine replay_id;
  endif;
  taken_id := holding_id;

  -- The read data register is loaded at take.
  if isundefined(done_parity) | done_parity != (parity != late_parity) then
    done_parity_changed := true;
  endif;
  done_parity := parity != late_parity;
  undefine result_id;
  result_changed := true;
  if !busy then
    busy_changed := true;
  endif;
  busy := true;
  core_state := CORE_TAKEN;
end;

procedure perform();
begin
  assert runnable(taken_id) "core executed a completed request";
  cover "abandoned request executed" status[taken_id] = ABANDONED;
  cover "request executed twice before its ack" executed[taken_id] & status[taken_id] = CURRENT;
  cover "request executed again after its ack" status[taken_id] = COMPLETED;
  executed[taken_id] := true;
  result_id := taken_id;
  result_changed := true;
  done := true;
  done_changed := true;
  core_state := CORE_DONE;
end;

procedure core_edge(late_xreq: boolean; late_parity: boolean; late_take: boolean; perform_now: boolean);
begin
  if core_rst then
    core_reset_acted := true;
    if !isundefined(taken_id) then
      replay_id := taken_id;
    endif;
    if busy then
      busy_changed := true;
    endif;
    if done then
      done_changed := true;
      guard := TAKE_GUARD;
    endif;
    core_state := CORE_IDLE;
    busy := false;
    done := false;
    undefine taken_id;
    xreq_capture := false;
    xreq_sync := false;
    parity_capture := false;
    parity_sync := false;
  else
    switch core_state
    case CORE_IDLE:
      if xreq_sync & guard = 0 then
        take(late_take);
        if perform_now then
          perform();
        endif;
      endif;
    case CORE_TAKEN:
      if perform_now then
        perform();
      endif;
    case CORE_DONE:
      if !xreq_sync | parity_sync != done_parity then
        cover "core leaves done on a newer parity" xreq_sync;
        guard := TAKE_GUARD;
        busy := false;
        done := false;
        busy_changed := true;
        done_changed := true;
        undefine taken_id;
        undefine replay_id;
        core_state := CORE_IDLE;
      endif;
    endswitch;

    xreq_sync := xreq_capture;
    if !late_xreq then
      xreq_capture := xreq;
    endif;
    parity_sync := parity_capture;
    if !late_parity then
      parity_capture := parity;
    endif;
  endif;

  xreq_changed := false;
  parity_changed := false;
  holding_changed := false;
  if core_edges < CORE_EDGES_PER_CFG_CYCLE then
    core_edges := core_edges + 1;
  endif;
end;

ruleset late_xreq: boolean; late_parity: boolean; late_take: boolean; perform_now: boolean do
  rule "core edge"
    (late_xreq -> xreq_changed) & (late_parity -> parity_changed) & (late_take -> parity_changed)
    & (perform_now -> (core_state != CORE_DONE & !core_rst))
  ==>
  begin
    core_edge(late_xreq, late_parity, late_take, perform_now);
    collect();
  end;
endruleset;

rule "core reset"
  !core_rst & !released
==>
begin
  core_rst := true;
  core_reset_acted := false;
end;

rule "core reset release"
  core_rst & core_reset_acted
==>
begin
  core_rst := false;
end;

rule "resets released for good"
  !released & !cfg_rst & !core_rst
==>
begin
  released := true;
end;

-- POWER-UP, BOTH RESETS ASSERTED
startstate
begin
  cfg_req := false;
  undefine master_id;
  for i: request_t do
    status[i] := UNUSED;
    executed[i] := false;
  endfor;

  cfg_rst := true;
  cfg_reset_acted := false;
  cfg_state := CFG_WAIT;
  xreq := false;
  parity := false;
  undefine holding_id;
  ack_flop := false;
  ack_copy := false;
  since_ack := 2;
  undefine ack_id;
  busy_capture := true;
  busy_sync := true;
  done_capture := false;
  done_sync := false;

  core_rst := true;
  core_reset_acted := false;
  core_state := CORE_IDLE;
  busy := false;
  done := false;
  undefine done_parity;
  undefine taken_id;
  undefine result_id;
  undefine replay_id;
  xreq_capture := false;
  xreq_sync := false;
  parity_capture := false;
  parity_sync := false;
  guard := 0;

  core_edges := 0;
  busy_changed := false;
  done_changed := false;
  done_parity_changed := false;
  result_changed := false;
  xreq_changed := false;
  parity_changed := false;
  holding_changed := false;
  released := false;
end;

-- PROPERTIES
invariant "cfg_ack low in cfg reset"
  cfg_rst -> !cfg_ack();

liveness "request completes"
  released & !cfg_req;
