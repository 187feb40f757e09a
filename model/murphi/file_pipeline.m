const
  VERSIONS: 4;                 -- vector versions, modulo
  DIRTY_LIMIT: 32;             -- cycles from commit to bank

type
  account_t: scalarset(2);
  entry_t: 0..1;
  stage_t: 1..10;
  count_t: 0..VERSIONS - 1;
  word_t: 0..1;
  age_t: 1..11;                -- 11 and above behave alike
  dirty_age_t: 0..DIRTY_LIMIT;

  row_t: record
    count: count_t;            -- accepted orders applied to the vector
    limit: word_t;             -- the word that register writes replace
  end;

  order_t: record
    valid: boolean;
    account: account_t;
    entry: entry_t;
    miss: boolean;
    accept: boolean;
    limit: word_t;             -- reference limit at transfer, until cycle 3
    fill: row_t;               -- bank row read in cycle 1, miss only
    sum: count_t;              -- V' from cycle 5, accept only
  end;

  file_entry_t: record
    valid: boolean;
    account: account_t;
    age: age_t;
    dirty: boolean;
    filled: boolean;
    row: row_t;
    dirty_age: dirty_age_t;
  end;

  control_t: enum { RUN, CORE_RESET, RESETS_RELEASED };
  bank_op_t: enum { BANK_NONE, BANK_WRITE_BACK, BANK_ACCESS_READ, BANK_ACCESS_WRITE };
  access_state_t: enum { ACCESS_IDLE, ACCESS_PENDING, ACCESS_TAKEN, ACCESS_WAIT, ACCESS_READ, ACCESS_MERGE, ACCESS_WRITE, ACCESS_DONE };

var
  -- ORDER SOURCE
  offer: record
    valid: boolean;
    account: account_t;
    accept: boolean;
  end;

  -- ISSUE
  ord_ready: boolean;
  ready_entry: entry_t;        -- registered with ord_ready
  ready_miss: boolean;

  -- PIPELINE, BY CYCLE AFTER TRANSFER
  stage: array [stage_t] of order_t;

  -- IN-FLIGHT FILE
  file: array [entry_t] of file_entry_t;

  -- BANK
  bank: array [account_t] of row_t;
  bank_op: bank_op_t;          -- chosen in the cycle before
  write_back_entry: entry_t;
  access_went_last: boolean;

  -- REGISTER ACCESS
  access_state: access_state_t;
  access_account: account_t;
  access_word: word_t;
  access_row: row_t;           -- holding register of the read-modify-write

  -- REFERENCE
  reference: array [account_t] of row_t;
  released: boolean;           -- no core reset from here on

-- HELPERS
function holds(e: entry_t; a: account_t): boolean;
begin
  return file[e].valid & file[e].account = a;
end;

function busy(e: entry_t): boolean;
begin
  return file[e].valid & file[e].age <= 10;
end;

function allocatable(e: entry_t): boolean;
begin
  return !file[e].valid | (file[e].age >= 11 & !file[e].dirty);
end;

function held(a: account_t; state: access_state_t): boolean;
begin
  return (state = ACCESS_TAKEN | state = ACCESS_WAIT | state = ACCESS_READ
          | state = ACCESS_MERGE | state = ACCESS_WRITE)
         & access_account = a;
end;

-- Accepted orders on account a that have not committed
function pending(a: account_t): count_t;
var
  n: count_t;
begin
  n := 0;
  for k: stage_t do
    if stage[k].valid & stage[k].account = a & stage[k].accept then
      n := (n + 1) % VERSIONS;
    endif;
  endfor;
  return n;
end;

-- The row that the next order on account a must see
function current_count(a: account_t): count_t;
begin
  for i: entry_t do
    if holds(i, a) & file[i].filled then
      return file[i].row.count;
    endif;
  endfor;
  return bank[a].count;
end;

function current_limit(a: account_t): word_t;
begin
  for i: entry_t do
    if holds(i, a) & file[i].filled then
      return file[i].row.limit;
    endif;
  endfor;
  return bank[a].limit;
end;

-- A register write ordered before every order still to come
function writing(a: account_t): boolean;
begin
  return (access_state = ACCESS_WAIT | access_state = ACCESS_READ | access_state = ACCESS_MERGE | access_state = ACCESS_WRITE)
         & access_account = a;
end;

function younger(a: account_t; last: stage_t): count_t;
var
  n: count_t;
begin
  n := 0;
  for k: stage_t do
    if k < last & stage[k].valid & stage[k].account = a & stage[k].accept then
      n := (n + 1) % VERSIONS;
    endif;
  endfor;
  return n;
end;

procedure clear_entry(e: entry_t);
begin
  undefine file[e];
  file[e].valid := false;
end;

procedure clear_stage(k: stage_t);
begin
  undefine stage[k];
  stage[k].valid := false;
end;

-- ONE CORE CYCLE
procedure cycle();
var
  transfer: boolean;
  incoming: order_t;
  old_access: access_state_t;
  written: array [entry_t] of boolean;
  commit: array [entry_t] of boolean;
  ready_next: boolean;
  next_entry: entry_t;
  next_miss: boolean;
  found: boolean;
  access_clear: boolean;
  access_frees: boolean;
  free_entry: entry_t;
  want_write_back: boolean;
  want_access: boolean;
  candidate: entry_t;
  a: account_t;
  e: entry_t;
  expected: count_t;
begin
  transfer := ord_ready;
  old_access := access_state;
  for i: entry_t do
    written[i] := false;
    commit[i] := false;
  endfor;
  undefine next_entry;
  undefine free_entry;
  undefine candidate;

  -- BANK PORT
  if stage[1].valid & stage[1].miss then
    assert bank_op = BANK_NONE "issue read meets another bank operation";
    stage[1].fill := bank[stage[1].account];
  endif;

  switch bank_op
  case BANK_WRITE_BACK:
    e := write_back_entry;
    assert file[e].valid & file[e].dirty "write-back of a clean entry";
    bank[file[e].account] := file[e].row;
    written[e] := true;
  case BANK_ACCESS_READ:
    assert access_state = ACCESS_READ "register read out of turn";
    access_row := bank[access_account];
    access_state := ACCESS_MERGE;
  case BANK_ACCESS_WRITE:
    assert access_state = ACCESS_WRITE "register write out of turn";
    bank[access_account].count := access_row.count;
    bank[access_account].limit := access_word;
    undefine access_row;
    access_state := ACCESS_DONE;
  endswitch;

  -- LIMIT, CYCLE 3
  if stage[3].valid then
    e := stage[3].entry;
    if stage[3].miss then
      assert stage[3].fill.limit = stage[3].limit "order sees a stale limit";
    else
      assert file[e].filled & file[e].row.limit = stage[3].limit "order sees a stale limit";
    endif;
    undefine stage[3].limit;
  endif;

  -- ADD, CYCLE 5
  if stage[5].valid then
    e := stage[5].entry;
    a := stage[5].account;
    expected := (reference[a].count + 2 * VERSIONS - younger(a, 5) - (stage[5].accept ? 1 : 0)) % VERSIONS;
    assert file[e].filled & file[e].row.count = expected "add reads a stale vector";
    if stage[5].accept then
      stage[5].sum := (file[e].row.count + 1) % VERSIONS;
    endif;
  endif;

  -- CHECK FOR THE NEXT CYCLE
  ready_next := false;
  next_miss := false;
  if !transfer & offer.valid then
    a := offer.account;
    found := false;
    for i: entry_t do
      if !found & holds(i, a) then
        found := true;
        next_entry := i;
      endif;
    endfor;
    if found then
      ready_next := file[next_entry].age >= 5;
    else
      next_miss := true;
      for i: entry_t do
        if !found & allocatable(i) then
          found := true;
          next_entry := i;
        endif;
      endfor;
      ready_next := found;
    endif;
    ready_next := ready_next & !held(a, old_access);
    cover "order on one account six cycles after the last" ready_next & !next_miss & file[next_entry].age = 5;
  endif;

  -- REGISTER ACCESS WAIT
  access_clear := false;
  access_frees := false;
  if old_access = ACCESS_TAKEN | old_access = ACCESS_WAIT then
    access_clear := !(transfer & offer.account = access_account);
    for i: entry_t do
      if holds(i, access_account) then
        if busy(i) | file[i].dirty then
          access_clear := false;
        else
          access_frees := true;
          free_entry := i;
        endif;
      endif;
    endfor;
  endif;

  -- FILL, CYCLE 3
  if stage[3].valid & stage[3].miss then
    e := stage[3].entry;
    file[e].row := stage[3].fill;
    file[e].filled := true;
  endif;
  if stage[3].valid then
    undefine stage[3].fill;
    undefine stage[3].miss;
  endif;

  -- COMMIT, CYCLE 10
  if stage[10].valid & stage[10].accept then
    e := stage[10].entry;
    file[e].row.count := stage[10].sum;
    commit[e] := true;
  endif;

  -- DIRTY FLAGS
  for i: entry_t do
    if commit[i] then
      if !file[i].dirty | written[i] then
        file[i].dirty_age := 0;
      else
        assert file[i].dirty_age < DIRTY_LIMIT "commit not written back in time";
        file[i].dirty_age := file[i].dirty_age + 1;
      endif;
      file[i].dirty := true;
    elsif file[i].valid & file[i].dirty then
      if written[i] then
        file[i].dirty := false;
        undefine file[i].dirty_age;
      else
        assert file[i].dirty_age < DIRTY_LIMIT "commit not written back in time";
        file[i].dirty_age := file[i].dirty_age + 1;
      endif;
    endif;
  endfor;

  -- AGES
  for i: entry_t do
    if file[i].valid & file[i].age < 11 then
      file[i].age := file[i].age + 1;
    endif;
  endfor;

  -- REGISTER ACCESS FREES ITS ENTRY
  -- The free lands before the transfer below, so an order that allocates the same entry in this cycle keeps it.
  cover "register access waits for the file" old_access = ACCESS_WAIT & !access_clear;
  cover "order transferred in the cycle after a take" old_access = ACCESS_TAKEN & transfer & offer.account = access_account;
  cover "register access frees the entry that a transfer allocates" access_clear & access_frees & transfer & ready_miss & ready_entry = free_entry;
  if access_clear & access_frees then
    cover "register access frees a clean entry" true;
    clear_entry(free_entry);
  endif;

  -- TRANSFER, CYCLE 0
  clear_stage(10);
  for k := 9 to 1 by -1 do
    stage[k + 1] := stage[k];
  endfor;
  clear_stage(1);

  if transfer then
    assert offer.valid "ord_ready without ord_valid";
    a := offer.account;
    e := ready_entry;
    incoming.valid := true;
    incoming.account := a;
    incoming.entry := e;
    incoming.miss := ready_miss;
    incoming.accept := offer.accept;
    incoming.limit := reference[a].limit;
    undefine incoming.fill;
    undefine incoming.sum;
    stage[1] := incoming;

    if ready_miss then
      cover "order evicts an idle entry" file[e].valid;
      undefine file[e];
      file[e].valid := true;
      file[e].account := a;
      file[e].dirty := false;
      file[e].filled := false;
    else
      assert holds(e, a) "hit entry lost before transfer";
    endif;
    file[e].age := 1;

    if offer.accept then
      reference[a].count := (reference[a].count + 1) % VERSIONS;
    endif;
    undefine offer;
    offer.valid := false;
  endif;

  -- REGISTER ACCESS ORDER POINT
  -- Orders transferred up to the cycle after the take go before the access.
  if old_access = ACCESS_TAKEN then
    reference[access_account].limit := access_word;
  endif;

  if old_access = ACCESS_TAKEN | old_access = ACCESS_WAIT then
    if access_clear then
      access_state := ACCESS_READ;
    else
      access_state := ACCESS_WAIT;
    endif;
  elsif old_access = ACCESS_MERGE then
    access_state := ACCESS_WRITE;
  endif;

  -- BANK SCHEDULE FOR THE NEXT CYCLE
  bank_op := BANK_NONE;
  undefine write_back_entry;
  if !(transfer & ready_miss) then
    want_write_back := false;
    for i: entry_t do
      if !want_write_back & file[i].valid & file[i].dirty then
        want_write_back := true;
        candidate := i;
      endif;
    endfor;
    want_access := access_state = ACCESS_READ | access_state = ACCESS_WRITE;
    cover "write-back and register operation both wait" want_write_back & want_access;
    if want_write_back & (!want_access | access_went_last) then
      bank_op := BANK_WRITE_BACK;
      write_back_entry := candidate;
      access_went_last := false;
    elsif want_access then
      if access_state = ACCESS_READ then
        bank_op := BANK_ACCESS_READ;
      else
        bank_op := BANK_ACCESS_WRITE;
      endif;
      access_went_last := true;
    endif;
  endif;

  -- ORD_READY
  ord_ready := ready_next;
  if ready_next then
    ready_entry := next_entry;
    ready_miss := next_miss;
  else
    undefine ready_entry;
    undefine ready_miss;
  endif;
end;

-- CORE RESET
-- Flops clear at the end of the reset cycle. Banks keep their rows, so the reference restarts from them.
procedure core_reset();
begin
  cover "core reset drops a commit" exists i: entry_t do file[i].valid & file[i].dirty endexists;
  cover "core reset during a register write"
    access_state = ACCESS_TAKEN | access_state = ACCESS_WAIT | access_state = ACCESS_READ
    | access_state = ACCESS_MERGE | access_state = ACCESS_WRITE;
  cover "core reset after a register write landed" access_state = ACCESS_DONE;
  ord_ready := false;
  undefine ready_entry;
  undefine ready_miss;
  for k: stage_t do
    clear_stage(k);
  endfor;
  for i: entry_t do
    clear_entry(i);
  endfor;
  bank_op := BANK_NONE;
  undefine write_back_entry;
  access_went_last := false;
  if access_state != ACCESS_IDLE then
    access_state := ACCESS_PENDING;
    undefine access_row;
  endif;
  for a: account_t do
    reference[a] := bank[a];
  endfor;
end;

-- REFERENCE SHIFT
-- Every value of an account is kept relative to its reference row, so the reference itself is always zero.
procedure shift_to_reference();
var
  count: count_t;
  limit: word_t;
begin
  for a: account_t do
    count := reference[a].count;
    limit := reference[a].limit;
    bank[a].count := (bank[a].count + VERSIONS - count) % VERSIONS;
    bank[a].limit := bank[a].limit = limit ? 0 : 1;
    for i: entry_t do
      if holds(i, a) & file[i].filled then
        file[i].row.count := (file[i].row.count + VERSIONS - count) % VERSIONS;
        file[i].row.limit := file[i].row.limit = limit ? 0 : 1;
      endif;
    endfor;
    for k: stage_t do
      if stage[k].valid & stage[k].account = a then
        if !isundefined(stage[k].fill.count) then
          stage[k].fill.count := (stage[k].fill.count + VERSIONS - count) % VERSIONS;
          stage[k].fill.limit := stage[k].fill.limit = limit ? 0 : 1;
        endif;
        if !isundefined(stage[k].sum) then
          stage[k].sum := (stage[k].sum + VERSIONS - count) % VERSIONS;
        endif;
        if !isundefined(stage[k].limit) then
          stage[k].limit := stage[k].limit = limit ? 0 : 1;
        endif;
      endif;
    endfor;
    if access_state != ACCESS_IDLE & access_account = a then
      access_word := access_word = limit ? 0 : 1;
      if !isundefined(access_row.count) then
        access_row.count := (access_row.count + VERSIONS - count) % VERSIONS;
        access_row.limit := access_row.limit = limit ? 0 : 1;
      endif;
    endif;
    reference[a].count := 0;
    reference[a].limit := 0;
  endfor;
end;

-- INPUTS
procedure offer_order(a: account_t; accept: boolean);
begin
  offer.valid := true;
  offer.account := a;
  offer.accept := accept;
end;

procedure request_access(a: account_t; word: word_t);
begin
  access_state := ACCESS_PENDING;
  access_account := a;
  access_word := word;
end;

-- The request has crossed into the core, or the cfg side has seen done and lowered it.
procedure access_event();
begin
  if access_state = ACCESS_PENDING then
    access_state := ACCESS_TAKEN;
  else
    access_state := ACCESS_IDLE;
    undefine access_account;
    undefine access_word;
  endif;
end;

procedure finish(control: control_t);
begin
  if control = CORE_RESET then
    core_reset();
  elsif control = RESETS_RELEASED then
    released := true;
  endif;
  shift_to_reference();
end;

ruleset control: control_t do
  rule "core cycle"
    control = RUN | !released
  ==>
  begin
    cycle();
    finish(control);
  end;

  rule "core cycle, register event"
    (control = RUN | !released) & (access_state = ACCESS_PENDING | access_state = ACCESS_DONE)
  ==>
  begin
    cycle();
    access_event();
    finish(control);
  end;

  ruleset access_choice: account_t; word: word_t do
    rule "core cycle, register request"
      (control = RUN | !released) & access_state = ACCESS_IDLE
    ==>
    begin
      cycle();
      request_access(access_choice, word);
      finish(control);
    end;
  endruleset;

  ruleset order_choice: account_t; accept: boolean do
    rule "core cycle, order offered"
      (control = RUN | !released) & (!offer.valid | ord_ready)
    ==>
    begin
      cycle();
      offer_order(order_choice, accept);
      finish(control);
    end;

    rule "core cycle, order offered, register event"
      (control = RUN | !released) & (!offer.valid | ord_ready)
      & (access_state = ACCESS_PENDING | access_state = ACCESS_DONE)
    ==>
    begin
      cycle();
      offer_order(order_choice, accept);
      access_event();
      finish(control);
    end;

    ruleset access_choice: account_t; word: word_t do
      rule "core cycle, order offered, register request"
        (control = RUN | !released) & (!offer.valid | ord_ready) & access_state = ACCESS_IDLE
      ==>
      begin
        cycle();
        offer_order(order_choice, accept);
        request_access(access_choice, word);
        finish(control);
      end;
    endruleset;
  endruleset;
endruleset;

startstate
begin
  undefine offer;
  offer.valid := false;
  ord_ready := false;
  undefine ready_entry;
  undefine ready_miss;
  for k: stage_t do
    clear_stage(k);
  endfor;
  for i: entry_t do
    clear_entry(i);
  endfor;
  for a: account_t do
    bank[a].count := 0;
    bank[a].limit := 0;
    reference[a] := bank[a];
  endfor;
  bank_op := BANK_NONE;
  undefine write_back_entry;
  access_went_last := false;
  access_state := ACCESS_IDLE;
  undefine access_account;
  undefine access_word;
  undefine access_row;
  released := false;
end;

-- OWNERSHIP
invariant "one entry per account"
  forall a: account_t do
    !(holds(0, a) & holds(1, a))
  endforall;

invariant "order owns its entry"
  forall k: stage_t do
    stage[k].valid -> holds(stage[k].entry, stage[k].account)
  endforall;

-- DATA
invariant "vector matches the reference"
  forall a: account_t do
    reference[a].count = (current_count(a) + pending(a)) % VERSIONS
  endforall;

invariant "limit matches the reference"
  forall a: account_t do
    reference[a].limit = (writing(a) ? access_word : current_limit(a))
  endforall;

invariant "clean entry matches its bank row"
  forall i: entry_t do
    file[i].valid & file[i].filled & !file[i].dirty -> file[i].row = bank[file[i].account]
  endforall;

-- DEADLOCK
liveness "orders and register accesses complete"
  released & !offer.valid & access_state = ACCESS_IDLE;
