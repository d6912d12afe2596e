-- Tunnel ownership, history swap and write-back as messages between the
-- source, the dispatcher, the engines, the swap unit, the output merger and
-- chip memory. Two engines and three tunnels, so a swap always collides with
-- traffic. A history has two words, so the read-out and the load of one swap
-- can meet on one word. A message that its receiver does not expect in its
-- current state is an error.

const
  ENGINES: 2;
  TUNNELS: 3;
  SLOTS: 2;
  WORDS: 2;
  JOBS: 5;
  BAD_JOBS: 1;
  EXTRA_JOBS: 1;
  AXI_ERRORS: 1;
  RESETS: 1;
  LANE_DEPTH: 2;
  OUT_DEPTH: 2;
  PARK_JOBS: 3;
  PARK_BEATS: 3;
  DIRECT_DEPTH: 2;

  -- Fixes under check. Setting one false brings back its failing case.
  FIX_READOUT_ORDER: true;
  FIX_WB_PENDING: true;
  FIX_RECORD_PARK: true;
  FIX_VICTIM: true;
  FIX_DIRECT_FIRST: true;

type
  engine_t: 0..ENGINES-1;
  tunnel_t: scalarset(TUNNELS);
  slot_t: 0..SLOTS-1;
  word_t: 0..WORDS-1;
  job_count_t: 0..JOBS;
  tag_t: enum {Empty, Latest, Stale};
  word_copy_t: record
    owner: tunnel_t;
    tag: tag_t;
  end;
  status_t: enum {Done, HistoryReset, RejectSequence, RejectRule};
  job_t: record
    tunnel: tunnel_t;
    id: job_count_t;
    rejected: boolean;
    status: status_t;
  end;
  engine_state_t: enum {Free, Loading, Ready};
  where_t: enum {InLane, InPark, Dropped};

var
  -- source
  issued: array [tunnel_t] of job_count_t;
  total_jobs: job_count_t;
  bad_jobs: 0..BAD_JOBS;
  extra_jobs: 0..EXTRA_JOBS;
  open_job: array [tunnel_t] of boolean;
  open_where: array [tunnel_t] of where_t;
  held: record
    valid: boolean;
    tunnel: tunnel_t;
    first: boolean;
    bad: boolean;
    extra: boolean;
  end;

  -- dispatcher: resident table, tunnel state, park
  engine_state: array [engine_t] of engine_state_t;
  resident: array [engine_t] of tunnel_t;
  resident_empty: array [engine_t] of boolean;
  resident_start: array [engine_t] of word_t;
  in_flight: array [engine_t] of 0..LANE_DEPTH+OUT_DEPTH;
  least_recent: engine_t;
  victim: engine_t;
  victim_valid: boolean;
  tunnel_sync: array [tunnel_t] of boolean;
  tunnel_empty: array [tunnel_t] of boolean;
  tunnel_start: array [tunnel_t] of word_t;
  history_reset: array [tunnel_t] of boolean;
  writeback_pending: array [tunnel_t] of boolean;
  park: array [0..PARK_JOBS-1] of job_t;
  park_count: 0..PARK_JOBS;
  park_beats: 0..PARK_BEATS;
  park_beats_of: array [0..PARK_JOBS-1] of 0..2;

  -- engines and output merger
  lane: array [engine_t] of array [0..LANE_DEPTH-1] of job_t;
  lane_count: array [engine_t] of 0..LANE_DEPTH;
  history: array [engine_t] of array [word_t] of word_copy_t;
  out_queue: array [engine_t] of array [0..OUT_DEPTH-1] of job_t;
  out_count: array [engine_t] of 0..OUT_DEPTH;
  direct: array [0..DIRECT_DEPTH-1] of job_t;
  direct_count: 0..DIRECT_DEPTH;

  -- swap unit
  swap_busy: boolean;
  swap: record
    engine: engine_t;
    out_valid: boolean;
    out_tunnel: tunnel_t;
    out_start: word_t;
    in_tunnel: tunnel_t;
    in_empty: boolean;
    in_start: word_t;
    slot: slot_t;
    step: 0..WORDS;
    failed: boolean;
  end;
  slot_busy: array [slot_t] of boolean;
  staging: array [slot_t] of array [word_t] of word_copy_t;

  -- AXI channels and chip memory
  read_address_valid: boolean;
  read_address: tunnel_t;
  read_data: array [0..WORDS-1] of record
    copy: word_copy_t;
    failed: boolean;
  end;
  read_data_count: 0..WORDS;
  write_queue: array [0..SLOTS-1] of record
    tunnel: tunnel_t;
    slot: slot_t;
    data: array [word_t] of word_copy_t;
  end;
  write_count: 0..SLOTS;
  write_response: array [0..SLOTS-1] of record
    slot: slot_t;
    tunnel: tunnel_t;
    failed: boolean;
  end;
  write_response_count: 0..SLOTS;
  memory: array [tunnel_t] of array [word_t] of tag_t;
  axi_errors: 0..AXI_ERRORS;
  resets: 0..RESETS;

  -- checker state
  out_next: array [tunnel_t] of job_count_t;
  truth_empty: array [tunnel_t] of boolean;
  reset_due: array [tunnel_t] of boolean;
  admitted: array [engine_t] of boolean;


-- queries

function open_count(): 0..TUNNELS;
var n: 0..TUNNELS;
begin
  n := 0;
  for t: tunnel_t do
    if open_job[t] then n := n + 1; endif;
  endfor;
  return n;
end;

function resident_on(t: tunnel_t; e: engine_t): boolean;
begin
  return engine_state[e] != Free & resident[e] = t;
end;

function is_resident(t: tunnel_t): boolean;
begin
  return exists e: engine_t do resident_on(t, e) endexists;
end;

function engine_of(t: tunnel_t): engine_t;
begin
  for e: engine_t do
    if resident_on(t, e) then return e; endif;
  endfor;
  error "engine_of: tunnel not resident";
end;

function has_parked(t: tunnel_t): boolean;
begin
  return exists i: 0..PARK_JOBS-1 do i < park_count & park[i].tunnel = t endexists;
end;

function engine_idle(e: engine_t): boolean;
begin
  return engine_state[e] != Loading & in_flight[e] = 0;
end;

function job_closed(j: job_t): boolean;
begin
  return !(open_job[j.tunnel] & issued[j.tunnel] = j.id + 1);
end;

function other_engine(e: engine_t): engine_t;
begin
  return (e + 1) % ENGINES;
end;

-- The head of the park waits for an engine when its tunnel is not resident.
function head_waits(): boolean;
begin
  return park_count > 0 & !park[0].rejected & !is_resident(park[0].tunnel);
end;

-- A new job of a resident tunnel goes straight down its lane only when no
-- earlier job of the tunnel is parked and its engine is not reserved.
function lane_open(t: tunnel_t): boolean;
var e: engine_t;
begin
  if !is_resident(t) then return false; endif;
  e := engine_of(t);
  if engine_state[e] != Ready then return false; endif;
  if has_parked(t) then return false; endif;
  if victim_valid & victim = e then return false; endif;
  return lane_count[e] < LANE_DEPTH;
end;

function record_may_go_direct(t: tunnel_t): boolean;
begin
  if is_resident(t) then return false; endif;
  if FIX_RECORD_PARK then return !has_parked(t); endif;
  return true;
end;

function drained(): boolean;
begin
  return !held.valid & park_count = 0 & direct_count = 0 & !swap_busy
    & write_count = 0 & write_response_count = 0
    & !read_address_valid & read_data_count = 0
    & forall t: tunnel_t do !open_job[t] endforall
    & forall e: engine_t do lane_count[e] = 0 & out_count[e] = 0 endforall;
end;


-- dispatcher steps

-- With the fix the waiting head reserves the least recently used engine at
-- once, and that engine takes no new job of its own tunnel until the head
-- has an engine. The head may still take any other engine that goes idle.
procedure settle_victim();
begin
  if FIX_VICTIM & head_waits() & !victim_valid then
    victim := least_recent;
    victim_valid := true;
  endif;
end;

procedure lane_push(e: engine_t; j: job_t);
begin
  assert lane_count[e] < LANE_DEPTH "lane overflow";
  if engine_state[e] != Ready then
    error "beat sent to an engine before its load ended";
  endif;
  lane[e][lane_count[e]] := j;
  lane_count[e] := lane_count[e] + 1;
  in_flight[e] := in_flight[e] + 1;
  least_recent := other_engine(e);
end;

procedure park_push(j: job_t; beats: 0..2);
begin
  assert park_count < PARK_JOBS "park overflow";
  park[park_count] := j;
  park_beats_of[park_count] := beats;
  park_count := park_count + 1;
  park_beats := park_beats + beats;
end;

procedure park_pop();
begin
  park_beats := park_beats - park_beats_of[0];
  for i: 0..PARK_JOBS-2 do
    if i + 1 < park_count then
      park[i] := park[i+1];
    else
      undefine park[i];
    endif;
    park_beats_of[i] := park_beats_of[i+1];
  endfor;
  undefine park[PARK_JOBS-1];
  park_beats_of[PARK_JOBS-1] := 0;
  park_count := park_count - 1;
  victim_valid := false;
  undefine victim;
  for e: engine_t do admitted[e] := false; endfor;
end;

procedure direct_push(j: job_t);
begin
  direct[direct_count] := j;
  direct_count := direct_count + 1;
end;

-- The first beat of a job: sequence check, then lane, park or direct record.
-- taken stays false when the beat cannot be accepted this cycle.
procedure offer_first(t: tunnel_t; bad: boolean; extra: boolean; var taken: boolean);
var
  j: job_t;
  e: engine_t;
begin
  j.tunnel := t;
  j.id := issued[t];
  j.status := Done;
  j.rejected := false;
  taken := false;
  if extra then
    j.rejected := true;
    j.status := RejectRule;
  elsif tunnel_sync[t] & bad then
    j.rejected := true;
    j.status := RejectSequence;
  endif;

  if j.rejected then
    if lane_open(t) then
      lane_push(engine_of(t), j);
      taken := true;
    elsif record_may_go_direct(t) then
      if direct_count < DIRECT_DEPTH then
        direct_push(j);
        taken := true;
      endif;
    elsif park_count < PARK_JOBS then
      park_push(j, 0);
      taken := true;
    endif;
  else
    if lane_open(t) then
      e := engine_of(t);
      if history_reset[t] then
        j.status := HistoryReset;
        history_reset[t] := false;
      endif;
      lane_push(e, j);
      if head_waits() then admitted[e] := true; endif;
      taken := true;
    elsif park_count < PARK_JOBS & park_beats < PARK_BEATS then
      park_push(j, 1);
      taken := true;
    endif;
  endif;

  if taken then
    tunnel_sync[t] := true;
    issued[t] := issued[t] + 1;
    total_jobs := total_jobs + 1;
    if !extra then
      open_job[t] := true;
      if j.rejected then
        open_where[t] := Dropped;
      elsif has_parked(t) & park[park_count-1].tunnel = t & park[park_count-1].id = j.id then
        open_where[t] := InPark;
      else
        open_where[t] := InLane;
      endif;
    endif;
    settle_victim();
  endif;
end;

procedure offer_last(t: tunnel_t; var taken: boolean);
begin
  taken := false;
  if open_where[t] = InPark then
    if park_beats < PARK_BEATS then
      for i: 0..PARK_JOBS-1 do
        if i < park_count & park[i].tunnel = t & park[i].id + 1 = issued[t] then
          park_beats_of[i] := park_beats_of[i] + 1;
        endif;
      endfor;
      park_beats := park_beats + 1;
      taken := true;
    endif;
  else
    taken := true;
  endif;
  if taken then
    open_job[t] := false;
    undefine open_where[t];
  endif;
end;

procedure clear_held();
begin
  held.valid := false;
  undefine held.tunnel;
  undefine held.first;
  undefine held.bad;
  undefine held.extra;
end;

procedure load_done(e: engine_t; failed: boolean);
var t: tunnel_t;
begin
  if engine_state[e] != Loading then
    error "load_done for an engine that is not loading";
  endif;
  t := resident[e];
  engine_state[e] := Ready;
  if failed then
    resident_empty[e] := true;
    history_reset[t] := true;
    truth_empty[t] := true;
    reset_due[t] := true;
  endif;
  if resident_empty[e] then
    undefine resident_start[e];
    for w: word_t do
      history[e][w].owner := t;
      history[e][w].tag := Empty;
    endfor;
  else
    resident_start[e] := tunnel_start[t];
  endif;
  settle_victim();
end;

procedure writeback_done(t: tunnel_t; failed: boolean);
begin
  if !writeback_pending[t] then
    error "write-back result for a tunnel with no write-back pending";
  endif;
  writeback_pending[t] := false;
  if failed then
    tunnel_empty[t] := true;
    undefine tunnel_start[t];
    history_reset[t] := true;
    truth_empty[t] := true;
    reset_due[t] := true;
  endif;
end;

procedure job_left(e: engine_t);
begin
  if in_flight[e] = 0 then
    error "job_left for an engine with no job";
  endif;
  in_flight[e] := in_flight[e] - 1;
  settle_victim();
end;

procedure clear_core();
begin
  for e: engine_t do
    engine_state[e] := Free;
    undefine resident[e];
    resident_empty[e] := true;
    undefine resident_start[e];
    in_flight[e] := 0;
    lane_count[e] := 0;
    undefine lane[e];
    out_count[e] := 0;
    undefine out_queue[e];
    undefine history[e];
    admitted[e] := false;
  endfor;
  least_recent := 0;
  victim_valid := false;
  undefine victim;
  for t: tunnel_t do
    tunnel_sync[t] := false;
    tunnel_empty[t] := true;
    undefine tunnel_start[t];
    history_reset[t] := false;
    writeback_pending[t] := false;
  endfor;
  park_count := 0;
  park_beats := 0;
  undefine park;
  for i: 0..PARK_JOBS-1 do park_beats_of[i] := 0; endfor;
  direct_count := 0;
  undefine direct;
  swap_busy := false;
  undefine swap;
  for s: slot_t do slot_busy[s] := false; endfor;
  undefine staging;
  read_address_valid := false;
  undefine read_address;
  read_data_count := 0;
  undefine read_data;
  write_count := 0;
  undefine write_queue;
  write_response_count := 0;
  undefine write_response;
end;

startstate
begin
  clear_core();
  for t: tunnel_t do
    issued[t] := 0;
    open_job[t] := false;
    undefine open_where[t];
    out_next[t] := 0;
    truth_empty[t] := true;
    reset_due[t] := false;
    for w: word_t do memory[t][w] := Stale; endfor;
  endfor;
  total_jobs := 0;
  bad_jobs := 0;
  extra_jobs := 0;
  clear_held();
  axi_errors := 0;
  resets := 0;
end;


-- source: a beat is taken in the cycle it is offered, or held until taken

ruleset t: tunnel_t; bad: boolean do
  rule "source sends a first beat"
    !held.valid & !open_job[t] & total_jobs < JOBS & open_count() < ENGINES
    & (!bad | bad_jobs < BAD_JOBS)
  ==>
  var taken: boolean;
  begin
    if bad then bad_jobs := bad_jobs + 1; endif;
    offer_first(t, bad, false, taken);
    if !taken then
      held.valid := true;
      held.tunnel := t;
      held.first := true;
      held.bad := bad;
      held.extra := false;
    endif;
  end;
endruleset;

-- A one-beat job beyond the open-job limit, which the top must reject.
ruleset t: tunnel_t do
  rule "source sends a job beyond the open-job limit"
    !held.valid & !open_job[t] & total_jobs < JOBS & open_count() = ENGINES
    & extra_jobs < EXTRA_JOBS
  ==>
  var taken: boolean;
  begin
    extra_jobs := extra_jobs + 1;
    offer_first(t, false, true, taken);
    if !taken then
      held.valid := true;
      held.tunnel := t;
      held.first := true;
      held.bad := false;
      held.extra := true;
    endif;
  end;
endruleset;

ruleset t: tunnel_t do
  rule "source sends a last beat"
    !held.valid & open_job[t]
  ==>
  var taken: boolean;
  begin
    offer_last(t, taken);
    if !taken then
      held.valid := true;
      held.tunnel := t;
      held.first := false;
      held.bad := false;
      held.extra := false;
    endif;
  end;
endruleset;

rule "dispatcher takes the held beat"
  held.valid
==>
var taken: boolean;
begin
  if held.first then
    offer_first(held.tunnel, held.bad, held.extra, taken);
  else
    offer_last(held.tunnel, taken);
  endif;
  if taken then clear_held(); endif;
end;


-- dispatcher: serves the head of the park

ruleset e: engine_t do
  rule "park head goes down its lane"
    park_count > 0 & resident_on(park[0].tunnel, e)
    & engine_state[e] = Ready & lane_count[e] < LANE_DEPTH
  ==>
  var
    j: job_t;
    t: tunnel_t;
  begin
    j := park[0];
    t := j.tunnel;
    if !j.rejected then
      if history_reset[t] then
        j.status := HistoryReset;
        history_reset[t] := false;
      endif;
      if open_job[t] & issued[t] = j.id + 1 then
        open_where[t] := InLane;
      endif;
    endif;
    lane_push(e, j);
    park_pop();
    settle_victim();
  end;
endruleset;

rule "park head record leaves directly"
  park_count > 0 & park[0].rejected & !is_resident(park[0].tunnel)
  & direct_count < DIRECT_DEPTH
==>
begin
  direct_push(park[0]);
  park_pop();
  settle_victim();
end;

-- The request and the swap unit's acceptance are one handshake.
ruleset e: engine_t do
  rule "dispatcher starts a swap for the park head"
    head_waits() & engine_idle(e) & !swap_busy
    & (FIX_WB_PENDING -> !writeback_pending[park[0].tunnel])
    & (engine_state[e] = Free | resident_empty[e] | exists s: slot_t do !slot_busy[s] endexists)
  ==>
  var
    t: tunnel_t;
    a: tunnel_t;
    chosen: slot_t;
  begin
    t := park[0].tunnel;
    if swap_busy then
      error "swap request while a swap runs";
    endif;
    swap_busy := true;
    swap.engine := e;
    swap.step := 0;
    swap.failed := false;
    swap.in_tunnel := t;
    swap.in_empty := tunnel_empty[t];
    if !tunnel_empty[t] then
      swap.in_start := tunnel_start[t];
      read_address_valid := true;
      read_address := t;
    endif;

    -- outgoing tunnel back to the tunnel state, its history to a free slot
    swap.out_valid := false;
    if engine_state[e] = Ready then
      a := resident[e];
      tunnel_empty[a] := resident_empty[e];
      if resident_empty[e] then
        undefine tunnel_start[a];
      else
        tunnel_start[a] := resident_start[e];
        writeback_pending[a] := true;
        swap.out_valid := true;
        swap.out_tunnel := a;
        swap.out_start := resident_start[e];
        chosen := 0;
        for s: slot_t do
          if !slot_busy[s] then chosen := s; endif;
        endfor;
        if slot_busy[chosen] then
          error "swap request with no free staging slot";
        endif;
        swap.slot := chosen;
        slot_busy[chosen] := true;
      endif;
    endif;

    engine_state[e] := Loading;
    resident[e] := t;
    resident_empty[e] := tunnel_empty[t];
    undefine resident_start[e];
    victim_valid := false;
    undefine victim;
    for x: engine_t do admitted[x] := false; endfor;
  end;
endruleset;


-- engine: runs the head of its lane once the job's last beat is in

ruleset e: engine_t do
  rule "engine runs a job"
    lane_count[e] > 0 & job_closed(lane[e][0]) & out_count[e] < OUT_DEPTH
  ==>
  var
    j: job_t;
    t: tunnel_t;
  begin
    j := lane[e][0];
    t := j.tunnel;
    if engine_state[e] != Ready | resident[e] != t then
      error "engine got a job of a tunnel it does not hold";
    endif;

    if !j.rejected then
      -- data: the latest copy, or an empty history after an error or reset
      if truth_empty[t] then
        assert resident_empty[e] "history not empty after it was discarded";
      else
        assert !resident_empty[e] "history lost";
        for w: word_t do
          assert history[e][w].owner = t & history[e][w].tag = Latest "engine runs on a stale history";
        endfor;
      endif;
      if reset_due[t] then
        assert j.status = HistoryReset "job after an AXI error lacks the history-reset status";
      else
        assert j.status = Done "history-reset status without an AXI error";
      endif;
      reset_due[t] := false;
      truth_empty[t] := false;

      -- the engine now holds the only current copy
      for w: word_t do
        history[e][w].owner := t;
        history[e][w].tag := Latest;
      endfor;
      for s: slot_t do
        for w: word_t do
          if slot_busy[s] & !isundefined(staging[s][w].owner) & staging[s][w].owner = t then
            staging[s][w].tag := Stale;
          endif;
        endfor;
      endfor;
      for w: word_t do memory[t][w] := Stale; endfor;
      for i: 0..SLOTS-1 do
        if i < write_count & write_queue[i].tunnel = t then
          for w: word_t do write_queue[i].data[w].tag := Stale; endfor;
        endif;
      endfor;
      for i: 0..WORDS-1 do
        if i < read_data_count & read_data[i].copy.owner = t then
          read_data[i].copy.tag := Stale;
        endif;
      endfor;

      -- the oldest word moves on after every job
      if resident_empty[e] then
        resident_start[e] := 0;
      else
        resident_start[e] := (resident_start[e] + 1) % WORDS;
      endif;
      resident_empty[e] := false;
    endif;

    for i: 0..LANE_DEPTH-2 do
      if i + 1 < lane_count[e] then
        lane[e][i] := lane[e][i+1];
      else
        undefine lane[e][i];
      endif;
    endfor;
    undefine lane[e][LANE_DEPTH-1];
    lane_count[e] := lane_count[e] - 1;
    out_queue[e][out_count[e]] := j;
    out_count[e] := out_count[e] + 1;
  end;
endruleset;


-- output merger: any engine may win, which covers round robin and out_ready.
-- A direct record goes ahead of every engine word, because a later job of its
-- tunnel may already be on an engine.

procedure check_output(j: job_t);
begin
  if j.id != out_next[j.tunnel] then
    error "job left out of its tunnel's order";
  endif;
  out_next[j.tunnel] := out_next[j.tunnel] + 1;
end;

ruleset e: engine_t do
  rule "output accepts an engine's last word"
    out_count[e] > 0 & (FIX_DIRECT_FIRST -> direct_count = 0)
  ==>
  begin
    check_output(out_queue[e][0]);
    for i: 0..OUT_DEPTH-2 do
      if i + 1 < out_count[e] then
        out_queue[e][i] := out_queue[e][i+1];
      else
        undefine out_queue[e][i];
      endif;
    endfor;
    undefine out_queue[e][OUT_DEPTH-1];
    out_count[e] := out_count[e] - 1;
    job_left(e);
  end;
endruleset;

rule "output accepts a direct record"
  direct_count > 0
==>
begin
  check_output(direct[0]);
  for i: 0..DIRECT_DEPTH-2 do
    if i + 1 < direct_count then
      direct[i] := direct[i+1];
    else
      undefine direct[i];
    endif;
  endfor;
  undefine direct[DIRECT_DEPTH-1];
  direct_count := direct_count - 1;
end;


-- swap unit

-- Step k reads one word of the outgoing history and then writes word k of
-- the incoming one in its oldest-first order. With the fix the read-out
-- follows the load's word order, so no word is written before it is read.
function readout_word(k: word_t): word_t;
begin
  if FIX_READOUT_ORDER & !swap.in_empty then
    return (swap.in_start + k) % WORDS;
  else
    return (swap.out_start + k) % WORDS;
  endif;
end;

rule "swap unit moves one word"
  swap_busy & swap.step < WORDS & (swap.in_empty | read_data_count > 0)
==>
var
  k: word_t;
  w: word_t;
  e: engine_t;
begin
  k := swap.step;
  e := swap.engine;
  if swap.out_valid then
    w := readout_word(k);
    staging[swap.slot][w] := history[e][w];
  endif;
  if !swap.in_empty then
    w := (swap.in_start + k) % WORDS;
    history[e][w] := read_data[0].copy;
    if read_data[0].failed then swap.failed := true; endif;
    for i: 0..WORDS-2 do
      if i + 1 < read_data_count then
        read_data[i] := read_data[i+1];
      else
        undefine read_data[i];
      endif;
    endfor;
    undefine read_data[WORDS-1];
    read_data_count := read_data_count - 1;
  endif;
  swap.step := swap.step + 1;
end;

rule "swap unit ends the load"
  swap_busy & swap.step = WORDS & (!swap.out_valid | write_count < SLOTS)
==>
var
  e: engine_t;
  failed: boolean;
begin
  if swap.out_valid then
    write_queue[write_count].tunnel := swap.out_tunnel;
    write_queue[write_count].slot := swap.slot;
    for w: word_t do
      write_queue[write_count].data[w] := staging[swap.slot][w];
    endfor;
    write_count := write_count + 1;
  endif;
  e := swap.engine;
  failed := swap.failed;
  swap_busy := false;
  undefine swap;
  load_done(e, failed);
end;

rule "swap unit takes a write response"
  write_response_count > 0
==>
var
  s: slot_t;
  t: tunnel_t;
  failed: boolean;
begin
  s := write_response[0].slot;
  t := write_response[0].tunnel;
  failed := write_response[0].failed;
  if !slot_busy[s] then
    error "write response for a free staging slot";
  endif;
  slot_busy[s] := false;
  undefine staging[s];
  for i: 0..SLOTS-2 do
    if i + 1 < write_response_count then
      write_response[i] := write_response[i+1];
    else
      undefine write_response[i];
    endif;
  endfor;
  undefine write_response[SLOTS-1];
  write_response_count := write_response_count - 1;
  writeback_done(t, failed);
end;


-- chip memory: reads and writes of one tunnel are not ordered

ruleset failed: boolean do
  rule "memory answers a read burst"
    read_address_valid & read_data_count = 0 & (!failed | axi_errors < AXI_ERRORS)
  ==>
  var t: tunnel_t;
  begin
    t := read_address;
    if !swap_busy | swap.in_tunnel != t then
      error "read burst with no load waiting for it";
    endif;
    for k: 0..WORDS-1 do
      read_data[k].copy.owner := t;
      if failed then
        read_data[k].copy.tag := Stale;
      else
        read_data[k].copy.tag := memory[t][(swap.in_start + k) % WORDS];
      endif;
      read_data[k].failed := failed;
    endfor;
    read_data_count := WORDS;
    if failed then axi_errors := axi_errors + 1; endif;
    read_address_valid := false;
    undefine read_address;
  end;
endruleset;

ruleset failed: boolean do
  rule "memory takes a write burst"
    write_count > 0 & write_response_count < SLOTS & (!failed | axi_errors < AXI_ERRORS)
  ==>
  var t: tunnel_t;
  begin
    t := write_queue[0].tunnel;
    for w: word_t do
      if write_queue[0].data[w].owner = t & !failed then
        memory[t][w] := write_queue[0].data[w].tag;
      else
        memory[t][w] := Stale;
      endif;
    endfor;
    write_response[write_response_count].slot := write_queue[0].slot;
    write_response[write_response_count].tunnel := t;
    write_response[write_response_count].failed := failed;
    write_response_count := write_response_count + 1;
    if failed then axi_errors := axi_errors + 1; endif;
    for i: 0..SLOTS-2 do
      if i + 1 < write_count then
        write_queue[i] := write_queue[i+1];
      else
        undefine write_queue[i];
      endif;
    endfor;
    undefine write_queue[SLOTS-1];
    write_count := write_count - 1;
  end;
endruleset;


-- Core reset: the core domain and the AXI slave start again, every history
-- is empty, and the source resumes at a job boundary.

rule "core reset"
  resets < RESETS
==>
begin
  clear_core();
  for t: tunnel_t do
    open_job[t] := false;
    undefine open_where[t];
    out_next[t] := issued[t];
    truth_empty[t] := true;
    reset_due[t] := false;
    for w: word_t do memory[t][w] := Stale; endfor;
  endfor;
  clear_held();
  resets := resets + 1;
end;


-- The job budget may be spent, so a drained state is an end, not a deadlock.
rule "all work drained"
  drained()
==>
begin
end;


-- properties

invariant "a tunnel is resident in at most one engine"
  forall e: engine_t do forall f: engine_t do
    (e != f & engine_state[e] != Free & engine_state[f] != Free) -> resident[e] != resident[f]
  endforall endforall;

invariant "a resident tunnel has no write-back pending"
  forall e: engine_t do
    engine_state[e] != Free -> !writeback_pending[resident[e]]
  endforall;

invariant "a waiting job never has every engine taking new jobs"
  !(forall e: engine_t do admitted[e] endforall);

invariant "the swap unit serves only a loading engine"
  swap_busy -> engine_state[swap.engine] = Loading;

liveness "all work can drain"
  drained();
