-- Messages between ports, bank arbiters, reservations and the BIST lock

const
  -- configuration: data with both false, fairness or lock
  FAIRNESS: false;
  LOCK: false;

  NUM_PORTS: 4;
  BIST: NUM_PORTS;
  NUM_REQUESTERS: NUM_PORTS + 1;
  NUM_BANKS: 2;
  NUM_ADDRS: 2;
  DEPTH: 2;
  PASS_LENGTH: 2;
  LOCK_TIMEOUT: 2;
  -- Three ports can ask for bank 0, so a round is five cycles. The stay-away
  -- covers a round for the waiting ports and one for the access queued behind each,
  -- and the engine then claims within its own round.
  STAY_AWAY: 10;
  CLAIM_LIMIT: 4;
  WAIT_LIMIT: 10;
  WATCHED_PORT: 0;

  -- what each configuration leaves out
  CHECK_WAIT: FAIRNESS;
  CHECK_CLAIMS: LOCK;
  CHECK_HOLDS: LOCK;
  ALL_OPS: !FAIRNESS & !LOCK;
  USE_BIST: !FAIRNESS;
  STREAMS: FAIRNESS | LOCK;
  STREAMS_ANY_BANK: FAIRNESS;
  NO_STREAM: NUM_BANKS;
  PASSES: LOCK ? 2 : 1;

  -- arbitration, issue and lock rules under test
  KILL_SETS_WAITING: false;
  WAITING_FIRST: true;
  HOLD_ONCE: true;
  DEP_OLDER_ONLY: true;
  KILL_ENABLED: true;
  LOCK_ENABLED: true;
  RECLAIM_WHEN_NO_WAITING: false;
  STAY_AWAY_AFTER_RUN: true;

type
  port_t: 0..NUM_PORTS-1;
  requester_t: 0..NUM_REQUESTERS-1;
  bank_t: 0..NUM_BANKS-1;
  stream_t: 0..NUM_BANKS;
  addr_t: 0..NUM_ADDRS-1;
  slot_t: 0..DEPTH-1;
  value_t: 0..2;
  wait_t: 0..WAIT_LIMIT;
  step_t: 0..PASS_LENGTH;
  pass_t: 0..PASSES-1;
  timer_t: 0..LOCK_TIMEOUT;
  away_t: 0..STAY_AWAY-1;
  age_t: 0..CLAIM_LIMIT;

  op_t: enum { LOAD, STORE, LR, SC };
  reply_t: enum { NO_REPLY, GRANT, DENY, KILL };
  bist_state_t: enum { BIST_IDLE, BIST_CLAIM, BIST_LOCKED };
  hold_t: enum { NEVER_HELD, HELD_BY_CLAIM, HELD_BY_EARLIER_CLAIM };

  entry_t: record
    valid: boolean;
    op: op_t;
    addr: addr_t;
    issued: boolean;
    hold: hold_t;
  end;

  -- request register R and the returned grant G of one port
  request_t: record
    valid: boolean;
    slot: slot_t;
    dep: boolean;
  end;

  reply_msg_t: record
    kind: reply_t;
    slot: slot_t;
  end;

  -- payload register P of a bank, one cycle after the grant
  access_t: record
    valid: boolean;
    bist: boolean;
    port: port_t;
    op: op_t;
    addr: addr_t;
    expect_value: value_t;
    expect_success: boolean;
  end;

  response_t: record
    valid: boolean;
    op: op_t;
    value: value_t;
    sc_fail: boolean;
  end;

  reservation_t: record
    valid: boolean;
    addr: addr_t;
  end;

  arbiter_t: record
    pointer: requester_t;
    waiting: array [requester_t] of boolean;
    pointer_held: boolean;
  end;

  bist_t: record
    state: bist_state_t;
    restart: boolean;
    pass: pass_t;
    count: step_t;
    timer: timer_t;
    -- cycles since the last release, until the stay-away ends
    away: away_t;
    -- cycles since the engine could first ask for its claim
    age: age_t;
  end;

var
  queue: array [port_t] of array [slot_t] of entry_t;
  request: array [port_t] of request_t;
  reply: array [port_t] of reply_msg_t;
  response: array [port_t] of response_t;
  wait_cycles: array [port_t] of wait_t;
  prev_denied: array [port_t] of boolean;

  arbiter: array [bank_t] of arbiter_t;
  payload: array [bank_t] of access_t;
  bist: array [bank_t] of bist_t;

  memory: array [addr_t] of value_t;
  reservation: array [port_t] of reservation_t;

  -- reference state at grant time
  granted_value: array [addr_t] of value_t;
  granted_reservation: array [port_t] of reservation_t;

-- helpers

function bank_of(a: addr_t): bank_t;
begin
  return a % NUM_BANKS;
end;

function program_port(p: port_t): boolean;
begin
  return p % 2 = 0;
end;

function store_value(p: port_t): value_t;
begin
  if !ALL_OPS then
    return 0;
  endif;
  return p / 2 + 1;
end;

function writes(op: op_t): boolean;
begin
  return op = STORE | op = SC;
end;

-- issue order: loads pass only older accesses to other banks
function ordered(older: entry_t; younger: entry_t): boolean;
begin
  return younger.op != LOAD | bank_of(older.addr) = bank_of(younger.addr);
end;

-- the ordering rule itself, kept apart from the issue logic
function must_keep_order(older: entry_t; younger: entry_t): boolean;
begin
  return younger.op != LOAD | older.addr = younger.addr;
end;

function any_port_waiting(b: bank_t): boolean;
begin
  for p: port_t do
    if arbiter[b].waiting[p] then
      return true;
    endif;
  endfor;
  return false;
end;

procedure clear_reservations(var resv: array [port_t] of reservation_t; a: addr_t);
begin
  for p: port_t do
    if resv[p].valid & resv[p].addr = a then
      undefine resv[p];
      resv[p].valid := false;
    endif;
  endfor;
end;

-- round-robin choice over the present requesters
function choose(b: bank_t; present: array [requester_t] of boolean): requester_t;
var
  i: requester_t;
begin
  if present[arbiter[b].pointer] then
    return arbiter[b].pointer;
  endif;

  if WAITING_FIRST then
    for k: 1..NUM_REQUESTERS-1 do
      i := (arbiter[b].pointer + k) % NUM_REQUESTERS;
      if present[i] & arbiter[b].waiting[i] then
        return i;
      endif;
    endfor;
  endif;

  for k: 1..NUM_REQUESTERS-1 do
    i := (arbiter[b].pointer + k) % NUM_REQUESTERS;
    if present[i] then
      return i;
    endif;
  endfor;

  error "no requester present";
end;

procedure move_pointer(b: bank_t; winner: requester_t; absent: boolean);
var
  i: requester_t;
begin
  if absent & !(HOLD_ONCE & arbiter[b].pointer_held) then
    arbiter[b].pointer_held := HOLD_ONCE;
    return;
  endif;
  arbiter[b].pointer_held := false;

  for k: 1..NUM_REQUESTERS do
    i := (winner + k) % NUM_REQUESTERS;
    if arbiter[b].waiting[i] then
      arbiter[b].pointer := i;
      return;
    endif;
  endfor;

  arbiter[b].pointer := (winner + 1) % NUM_REQUESTERS;
end;

-- order check at the grant of one entry
procedure check_order(p: port_t; s: slot_t);
begin
  for older: slot_t do
    if older < s & queue[p][older].valid
       & !(reply[p].kind = GRANT & reply[p].slot = older) then
      assert !must_keep_order(queue[p][older], queue[p][s])
        "store, LR, SC or same-address access passed an older access";
    endif;
  endfor;
end;

-- bank stage: the SRAM access and the reservations
procedure bank_stage(b: bank_t);
var
  access: access_t;
begin
  access := payload[b];
  if !access.valid then
    return;
  endif;

  if access.bist then
    for a: addr_t do
      if bank_of(a) = b then
        memory[a] := 0;
        clear_reservations(reservation, a);
      endif;
    endfor;
    return;
  endif;

  assert program_port(access.port) "bank access from a port without a program";
  assert !response[access.port].valid "two responses to one port in a cycle";

  switch access.op
  case LOAD:
    assert memory[access.addr] = access.expect_value "load did not return the last granted write";
    response[access.port].valid := true;
    response[access.port].op := LOAD;
    response[access.port].value := memory[access.addr];
  case LR:
    assert memory[access.addr] = access.expect_value "LR did not return the last granted write";
    response[access.port].valid := true;
    response[access.port].op := LR;
    response[access.port].value := memory[access.addr];
    reservation[access.port].valid := true;
    reservation[access.port].addr := access.addr;
  case STORE:
    memory[access.addr] := store_value(access.port);
    clear_reservations(reservation, access.addr);
  case SC:
    response[access.port].valid := true;
    response[access.port].op := SC;
    if reservation[access.port].valid & reservation[access.port].addr = access.addr then
      response[access.port].sc_fail := false;
      memory[access.addr] := store_value(access.port);
      clear_reservations(reservation, access.addr);
    else
      response[access.port].sc_fail := true;
    endif;
    undefine reservation[access.port];
    reservation[access.port].valid := false;
    assert response[access.port].sc_fail = !access.expect_success
      "SC outcome differs from the reservation at its grant";
  endswitch;
end;

-- spine: kill, lock and arbitration of the requests in R
procedure spine_stage(streams: array [port_t] of bank_t;
                      stream_valid: array [port_t] of boolean;
                      var new_reply: array [port_t] of reply_msg_t);
var
  present: array [requester_t] of boolean;
  held: array [bank_t] of boolean;
  killed: array [port_t] of boolean;
  target: array [port_t] of bank_t;
  winner: requester_t;
  absent: boolean;
  s: slot_t;
  a: addr_t;
  e: entry_t;
begin
  for p: port_t do
    undefine new_reply[p];
    new_reply[p].kind := NO_REPLY;
    killed[p] := false;
    undefine target[p];
    if program_port(p) then
      if request[p].valid then
        target[p] := bank_of(queue[p][request[p].slot].addr);
        new_reply[p].slot := request[p].slot;
        killed[p] := KILL_ENABLED & request[p].dep & prev_denied[p];
        if killed[p] then
          new_reply[p].kind := KILL;
        endif;
      endif;
    elsif stream_valid[p] then
      target[p] := streams[p];
    endif;
  endfor;

  for b: bank_t do
    undefine payload[b];
    payload[b].valid := false;

    for p: port_t do
      present[p] := !isundefined(target[p]) & !killed[p];
      if present[p] then
        present[p] := target[p] = b;
      endif;
      if killed[p] & KILL_SETS_WAITING then
        if target[p] = b then
          arbiter[b].waiting[p] := true;
        endif;
      endif;
    endfor;
    present[BIST] := USE_BIST & bist[b].state = BIST_CLAIM;
    if present[BIST] then
      if RECLAIM_WHEN_NO_WAITING & bist[b].restart then
        present[BIST] := !any_port_waiting(b);
      else
        present[BIST] := isundefined(bist[b].away);
      endif;
    endif;

    absent := arbiter[b].waiting[arbiter[b].pointer] & !present[arbiter[b].pointer];
    held[b] := bist[b].state = BIST_LOCKED & LOCK_ENABLED;
    if held[b] then
      arbiter[b].pointer_held := HOLD_ONCE & absent;
      -- lock held: ports denied, engine owns the bank
      for p: port_t do
        if present[p] then
          arbiter[b].waiting[p] := true;
          if program_port(p) then
            new_reply[p].kind := DENY;
          endif;
        endif;
      endfor;
      payload[b].valid := true;
      payload[b].bist := true;
      for x: addr_t do
        if bank_of(x) = b then
          granted_value[x] := 0;
          clear_reservations(granted_reservation, x);
        endif;
      endfor;

    else
      winner := NUM_REQUESTERS - 1;
      for r: requester_t do
        if present[r] then
          winner := choose(b, present);
        endif;
      endfor;

      for r: requester_t do
        if present[r] then
          arbiter[b].waiting[r] := r != winner;
          if r < NUM_PORTS then
            if program_port(r) then
              if r = winner then
                new_reply[r].kind := GRANT;
              else
                new_reply[r].kind := DENY;
              endif;
            endif;
          endif;
        endif;
      endfor;

      if !present[winner] then
        arbiter[b].pointer_held := HOLD_ONCE & absent;
      else
        move_pointer(b, winner, absent);

        if winner = BIST then
          -- claim: lock the bank and drop its reservations
          held[b] := true;
          if CHECK_HOLDS then
            for q: port_t do
              for i: slot_t do
                if queue[q][i].valid & bank_of(queue[q][i].addr) = b
                   & queue[q][i].hold = HELD_BY_CLAIM then
                  queue[q][i].hold := HELD_BY_EARLIER_CLAIM;
                endif;
              endfor;
            endfor;
          endif;
          bist[b].state := BIST_LOCKED;
          bist[b].count := 0;
          bist[b].timer := 0;
          bist[b].restart := false;
          undefine bist[b].age;
          for x: addr_t do
            if bank_of(x) = b then
              clear_reservations(reservation, x);
              clear_reservations(granted_reservation, x);
            endif;
          endfor;

        elsif program_port(winner) then
          s := request[winner].slot;
          e := queue[winner][s];
          a := e.addr;
          check_order(winner, s);
          payload[b].valid := true;
          payload[b].bist := false;
          payload[b].port := winner;
          payload[b].op := e.op;
          payload[b].addr := a;
          switch e.op
          case LOAD, LR:
            payload[b].expect_value := granted_value[a];
            if e.op = LR then
              granted_reservation[winner].valid := true;
              granted_reservation[winner].addr := a;
            endif;
          case STORE:
            granted_value[a] := store_value(winner);
            clear_reservations(granted_reservation, a);
          case SC:
            payload[b].expect_success := granted_reservation[winner].valid
                                         & granted_reservation[winner].addr = a;
            if payload[b].expect_success then
              granted_value[a] := store_value(winner);
              clear_reservations(granted_reservation, a);
            endif;
            undefine granted_reservation[winner];
            granted_reservation[winner].valid := false;
          endswitch;
        endif;
      endif;
    endif;
  endfor;

  -- accesses held off by a claim, killed ones included
  if CHECK_HOLDS then
    for p: port_t do
      if program_port(p) & request[p].valid & new_reply[p].kind != GRANT then
        if held[target[p]] then
          s := request[p].slot;
          assert queue[p][s].hold != HELD_BY_EARLIER_CLAIM "port access held off by two claims";
          queue[p][s].hold := HELD_BY_CLAIM;
        endif;
      endif;
    endfor;
  endif;

  for p: port_t do
    prev_denied[p] := false;
    if program_port(p) then
      prev_denied[p] := request[p].valid & new_reply[p].kind != GRANT;
    endif;
  endfor;
end;

-- BIST engine: test progress, release at the end and timeout
procedure bist_stage(b: bank_t);
begin
  -- stay-away after a release
  if !isundefined(bist[b].away) then
    if bist[b].away + 1 = STAY_AWAY then
      undefine bist[b].away;
    else
      bist[b].away := bist[b].away + 1;
    endif;
  endif;

  -- wait for the claim
  if bist[b].state = BIST_CLAIM then
    if CHECK_CLAIMS & isundefined(bist[b].away) then
      if isundefined(bist[b].age) then
        bist[b].age := 0;
      else
        assert bist[b].age < CLAIM_LIMIT "BIST engine kept from its bank";
        bist[b].age := bist[b].age + 1;
      endif;
    endif;
    return;
  endif;

  if bist[b].state != BIST_LOCKED then
    return;
  endif;

  bist[b].count := bist[b].count + 1;
  if bist[b].count = PASS_LENGTH then
    if bist[b].pass = PASSES-1 then
      undefine bist[b];
      bist[b].state := BIST_IDLE;
      -- The data run leaves this stay-away out. It only delays the next claim,
      -- which a later start does as well.
      if CHECK_CLAIMS & STAY_AWAY_AFTER_RUN then
        bist[b].away := 0;
      endif;
      return;
    endif;
    bist[b].pass := bist[b].pass + 1;
    bist[b].count := 0;
  endif;

  if bist[b].timer < LOCK_TIMEOUT then
    bist[b].timer := bist[b].timer + 1;
  endif;
  if bist[b].timer = LOCK_TIMEOUT & any_port_waiting(b) then
    -- taken back: the cut pass starts over at the next claim
    undefine bist[b].count;
    undefine bist[b].timer;
    bist[b].state := BIST_CLAIM;
    bist[b].restart := true;
    bist[b].away := 0;
  endif;
end;

-- port: take the reply to the previous request, then pick the next one
procedure port_stage(p: port_t; next_reply: reply_msg_t);
var
  s: slot_t;
  current: request_t;
  progress: boolean;
  busy: boolean;
  expect_response: boolean;
  pick: request_t;
  ok: boolean;
begin
  current := request[p];
  progress := false;
  expect_response := false;

  if reply[p].kind != NO_REPLY then
    s := reply[p].slot;
    if !queue[p][s].valid | !queue[p][s].issued then
      error "reply for an entry that is not in flight";
    endif;
    if current.valid & current.slot = s then
      error "reply for the entry still in R";
    endif;

    if reply[p].kind = GRANT then
      progress := true;
      expect_response := queue[p][s].op != STORE;
      for i: slot_t do
        if i >= s & i < DEPTH-1 then
          queue[p][i] := queue[p][i+1];
        endif;
      endfor;
      undefine queue[p][DEPTH-1];
      queue[p][DEPTH-1].valid := false;
      if current.valid & current.slot > s then
        current.slot := current.slot - 1;
      endif;
    else
      queue[p][s].issued := false;
    endif;
  endif;

  -- the grant seen now belongs to the access that the bank just made
  if expect_response != response[p].valid then
    error "unexpected response";
  endif;
  undefine response[p];
  response[p].valid := false;

  if (next_reply.kind = NO_REPLY) = current.valid then
    error "request without a reply";
  endif;

  -- next reply refers to the request now in R
  reply[p] := next_reply;
  if current.valid then
    reply[p].slot := current.slot;
  endif;

  -- oldest eligible entry, assuming the request in R is granted
  undefine pick;
  pick.valid := false;
  for i: slot_t do
    if !pick.valid & queue[p][i].valid & !queue[p][i].issued then
      ok := true;
      for j: slot_t do
        if j < i & queue[p][j].valid then
          if ordered(queue[p][j], queue[p][i]) & !(current.valid & current.slot = j) then
            ok := false;
          endif;
        endif;
      endfor;
      if ok then
        pick.valid := true;
        pick.slot := i;
        pick.dep := false;
        if current.valid then
          if DEP_OLDER_ONLY then
            pick.dep := current.slot < i & ordered(queue[p][current.slot], queue[p][i]);
          else
            pick.dep := queue[p][i].op != LOAD | queue[p][current.slot].addr = queue[p][i].addr;
          endif;
        endif;
      endif;
    endif;
  endfor;

  if pick.valid then
    queue[p][pick.slot].issued := true;
  endif;
  request[p] := pick;

  -- bounded wait of the oldest work
  busy := queue[p][0].valid;
  if progress | !busy | !CHECK_WAIT | p != WATCHED_PORT then
    wait_cycles[p] := 0;
  else
    assert wait_cycles[p] < WAIT_LIMIT "port starved";
    wait_cycles[p] := wait_cycles[p] + 1;
  endif;
end;

startstate
  for p: port_t do
    for s: slot_t do
      undefine queue[p][s];
      queue[p][s].valid := false;
    endfor;
    undefine request[p];
    request[p].valid := false;
    undefine reply[p];
    reply[p].kind := NO_REPLY;
    undefine response[p];
    response[p].valid := false;
    wait_cycles[p] := 0;
    prev_denied[p] := false;
    undefine reservation[p];
    reservation[p].valid := false;
    undefine granted_reservation[p];
    granted_reservation[p].valid := false;
  endfor;
  for b: bank_t do
    arbiter[b].pointer := 0;
    arbiter[b].pointer_held := false;
    for r: requester_t do
      arbiter[b].waiting[r] := false;
    endfor;
    undefine payload[b];
    payload[b].valid := false;
    undefine bist[b];
    bist[b].state := BIST_IDLE;
  endfor;
  for a: addr_t do
    memory[a] := 0;
    granted_value[a] := 0;
  endfor;
endstartstate;

-- DSP pushes a new access into a free queue slot.
-- Port 2 holds one access at a time in the data configuration, to keep that run under five minutes.
ruleset p: port_t; op: op_t; a: addr_t do
  rule "push"
    program_port(p) & !queue[p][DEPTH-1].valid
    & (p = 0 | FAIRNESS | !queue[p][0].valid)
    & (ALL_OPS | op = LOAD | op = STORE)
  ==>
  var
    done: boolean;
  begin
    done := false;
    for s: slot_t do
      if !done & !queue[p][s].valid then
        queue[p][s].valid := true;
        queue[p][s].op := op;
        queue[p][s].addr := a;
        queue[p][s].issued := false;
        if CHECK_HOLDS then
          queue[p][s].hold := NEVER_HELD;
        endif;
        done := true;
      endif;
    endfor;
  endrule;
endruleset;

-- tester starts a test of bank 0, the only bank under test in the model
ruleset b: bank_t do
  rule "bist start"
    USE_BIST & b = 0 & bist[b].state = BIST_IDLE
  ==>
  begin
    bist[b].state := BIST_CLAIM;
    bist[b].restart := false;
    bist[b].pass := 0;
  endrule;
endruleset;

-- one clock cycle, with ports 1 and 3 free to ask a bank
ruleset ask1: stream_t; ask3: stream_t do
  rule "cycle"
    (STREAMS | (ask1 = NO_STREAM & ask3 = NO_STREAM))
    & (ask1 = 0 | ask1 = NO_STREAM) & (STREAMS_ANY_BANK | ask3 = 1 | ask3 = NO_STREAM)
  ==>
  var
    streams: array [port_t] of bank_t;
    stream_valid: array [port_t] of boolean;
    new_reply: array [port_t] of reply_msg_t;
  begin
    for p: port_t do
      undefine streams[p];
      stream_valid[p] := false;
    endfor;
    stream_valid[1] := ask1 != NO_STREAM;
    if stream_valid[1] then
      streams[1] := ask1;
    endif;
    stream_valid[3] := ask3 != NO_STREAM;
    if stream_valid[3] then
      streams[3] := ask3;
    endif;

    for b: bank_t do
      bank_stage(b);
    endfor;
    for b: bank_t do
      bist_stage(b);
    endfor;
    spine_stage(streams, stream_valid, new_reply);
    for p: port_t do
      if program_port(p) then
        port_stage(p, new_reply[p]);
      endif;
    endfor;
  endrule;
endruleset;

invariant "lock excludes port accesses"
  forall b: bank_t do
    payload[b].valid & bist[b].state = BIST_LOCKED -> payload[b].bist
  endforall;
