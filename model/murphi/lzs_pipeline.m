-- The dispatcher cycle by cycle: input register and skid, the open-jobs
-- table, the fast path with its sequence check against the resident table,
-- the descriptors of the park, the tunnel-state sequencer with its
-- read-modify-write of the tunnel-state RAM, swap requests, load_done,
-- write-back results and job_left. Each rule is one clock cycle, and its
-- parameters are the cycle's inputs. Registers are read as they were at the
-- start of the cycle, so two units that touch one table entry in a cycle
-- meet as they do in the RTL.

const
  ENGINES: 2;
  TUNNELS: 3;
  JOBS: 3;
  BAD_JOBS: 1;
  EXTRA_JOBS: 1;
  AXI_ERRORS: 1;
  RESETS: 1;
  JOB_DESCRIPTORS: 2;
  RECORD_DESCRIPTORS: 1;
  DESCRIPTORS: 3;
  SLOTS: 2;
  SEQ_MOD: 4;
  SWEEP_CYCLES: 2;

  -- Fixes under check. Setting one false brings back its failing case.
  FIX_ENGINE_CLAIM: true;
  FIX_PARKED_BLOCKS_FAST: true;
  FIX_SETTLE: true;

type
  engine_t: 0..ENGINES-1;
  tunnel_t: 0..TUNNELS-1;
  desc_t: 0..DESCRIPTORS-1;
  slot_t: 0..SLOTS-1;
  seq_t: 0..SEQ_MOD-1;
  job_count_t: 0..JOBS;
  verdict_t: enum {Pass, FailSequence, FailRule};
  status_t: enum {Done, HistoryReset, RejectSequence, RejectRule};
  beat_t: record
    tunnel: tunnel_t;
    seq: seq_t;
    id: job_count_t;
    first: boolean;
    last: boolean;
    extra: boolean;
    verdict: verdict_t;
  end;
  mode_t: enum {Lane, Park, Skip};
  desc_state_t: enum {Check, Wait, Reject, Bound, Direct};
  seq_op_t: enum {Idle, Sweep, ErrorRead, ErrorWrite, CheckRead, CheckWrite,
                  SwapWriteOld, SwapRead, SwapRequest, SwapSettle};
  event_t: enum {None, Ok, Fail};

var
  -- source and its ghost of the tunnel sequence state
  issued: array [tunnel_t] of job_count_t;
  source_seq: array [tunnel_t] of seq_t;
  source_open: array [tunnel_t] of boolean;
  source_open_jobs: 0..TUNNELS;
  total_jobs: job_count_t;
  bad_jobs: 0..BAD_JOBS;
  extra_jobs: 0..EXTRA_JOBS;
  ghost_sync: array [tunnel_t] of boolean;
  ghost_next: array [tunnel_t] of seq_t;
  held_valid: boolean;
  held: beat_t;

  -- cycle 0
  in_ready: boolean;
  input_valid: boolean;
  input: beat_t;
  skid_valid: boolean;
  skid: beat_t;

  -- open-jobs table, one entry per tunnel (a legal source has one open job a tunnel)
  open_valid: array [tunnel_t] of boolean;
  open_mode: array [tunnel_t] of mode_t;
  open_engine: array [tunnel_t] of engine_t;
  open_desc: array [tunnel_t] of desc_t;

  -- resident table
  bound: array [engine_t] of boolean;
  row_tunnel: array [engine_t] of tunnel_t;
  row_loading: array [engine_t] of boolean;
  row_next: array [engine_t] of seq_t;
  row_sync: array [engine_t] of boolean;
  row_empty: array [engine_t] of boolean;
  row_reset: array [engine_t] of boolean;
  lane_open: array [engine_t] of boolean;
  in_flight: array [engine_t] of 0..JOBS;
  least_recent: engine_t;
  reserved_valid: boolean;
  reserved: engine_t;

  -- descriptors in age order (0 oldest); slots 0 and 1 hold jobs, 2 a record
  desc_valid: array [desc_t] of boolean;
  desc_age: array [desc_t] of 0..DESCRIPTORS-1;
  desc_state: array [desc_t] of desc_state_t;
  desc_tunnel: array [desc_t] of tunnel_t;
  desc_seq: array [desc_t] of seq_t;
  desc_id: array [desc_t] of job_count_t;
  desc_verdict: array [desc_t] of verdict_t;
  desc_status: array [desc_t] of status_t;
  desc_open: array [desc_t] of boolean;
  desc_beats: array [desc_t] of 0..2;
  desc_started: array [desc_t] of boolean;
  desc_engine: array [desc_t] of engine_t;
  desc_fresh: array [desc_t] of boolean;

  -- tunnel-state RAM and sequencer
  ram_sync: array [tunnel_t] of boolean;
  ram_next: array [tunnel_t] of seq_t;
  ram_empty: array [tunnel_t] of boolean;
  ram_reset: array [tunnel_t] of boolean;
  seq_op: seq_op_t;
  seq_count: 0..SWEEP_CYCLES;
  seq_desc: desc_t;
  seq_engine: engine_t;
  seq_tunnel: tunnel_t;
  seq_old_valid: boolean;
  seq_old_tunnel: tunnel_t;
  seq_old_empty: boolean;
  error_queue: array [0..SLOTS-1] of tunnel_t;
  error_count: 0..SLOTS;

  -- swap unit, seen from the dispatcher
  swap_busy: boolean;
  swap_engine: engine_t;
  slot_busy: array [slot_t] of boolean;
  slot_tunnel: array [slot_t] of tunnel_t;
  slot_loaded: array [slot_t] of boolean;
  pending_valid: array [slot_t] of boolean;
  pending_soon: array [slot_t] of boolean;
  wb_done_valid: boolean;
  wb_done_slot: slot_t;
  axi_errors: 0..AXI_ERRORS;

  -- engines and output merger
  engine_jobs: array [engine_t] of array [0..JOBS-1] of record
    tunnel: tunnel_t;
    id: job_count_t;
    status: status_t;
    complete: boolean;
  end;
  engine_count: array [engine_t] of 0..JOBS;
  direct_valid: boolean;
  direct: record
    tunnel: tunnel_t;
    id: job_count_t;
    status: status_t;
  end;
  job_left_pulse: array [engine_t] of boolean;

  -- registers as they were at the start of the cycle, for the sequencer
  -- (undefined between cycles)
  snap_idle: array [engine_t] of boolean;
  snap_next: array [engine_t] of seq_t;
  snap_sync: array [engine_t] of boolean;
  snap_empty: array [engine_t] of boolean;
  snap_reset: array [engine_t] of boolean;
  snap_soon: array [slot_t] of boolean;

  -- checker state
  out_next: array [tunnel_t] of job_count_t;
  reset_due: array [tunnel_t] of boolean;
  resets: 0..RESETS;
  finished: boolean;


-- queries on the state at the start of the cycle

function bound_engine(t: tunnel_t; var e: engine_t): boolean;
begin
  for n: engine_t do
    if bound[n] & row_tunnel[n] = t then
      e := n;
      return true;
    endif;
  endfor;
  return false;
end;

function is_bound(t: tunnel_t): boolean;
begin
  return exists n: engine_t do bound[n] & row_tunnel[n] = t endexists;
end;

function has_desc(t: tunnel_t): boolean;
begin
  return exists d: desc_t do desc_valid[d] & desc_tunnel[d] = t endexists;
end;

function open_count(): 0..TUNNELS;
var n: 0..TUNNELS;
begin
  n := 0;
  for t: tunnel_t do
    if open_valid[t] then n := n + 1; endif;
  endfor;
  return n;
end;

function engine_idle(n: engine_t): boolean;
begin
  return in_flight[n] = 0 & !lane_open[n] & !row_loading[n]
    & !exists d: desc_t do desc_valid[d] & desc_state[d] = Bound & desc_engine[d] = n endexists;
end;

function descriptor_count(): 0..DESCRIPTORS;
var n: 0..DESCRIPTORS;
begin
  n := 0;
  for d: desc_t do
    if desc_valid[d] then n := n + 1; endif;
  endfor;
  return n;
end;

function oldest(waiting: boolean; var found: desc_t): boolean;
begin
  for age: 0..DESCRIPTORS-1 do
    for d: desc_t do
      if desc_valid[d] & !desc_fresh[d] & desc_age[d] = age then
        if (waiting & (desc_state[d] = Wait | desc_state[d] = Reject))
           | (!waiting & desc_state[d] = Check) then
          -- an older descriptor of the same tunnel blocks it
          if !exists o: desc_t do desc_valid[o] & desc_tunnel[o] = desc_tunnel[d]
                & desc_age[o] < desc_age[d] endexists then
            found := d;
            return true;
          endif;
        endif;
      endif;
    endfor;
  endfor;
  return false;
end;

function writeback_pending(t: tunnel_t): boolean;
begin
  return exists s: slot_t do pending_valid[s] & slot_tunnel[s] = t endexists;
end;

function error_queued(t: tunnel_t): boolean;
begin
  return exists i: 0..SLOTS-1 do i < error_count & error_queue[i] = t endexists;
end;

function drained(): boolean;
begin
  return !held_valid & !input_valid & !skid_valid & !direct_valid & !swap_busy & error_count = 0
    & seq_op = Idle & !wb_done_valid
    & forall t: tunnel_t do !open_valid[t] & !source_open[t] endforall
    & forall d: desc_t do !desc_valid[d] endforall
    & forall s: slot_t do !slot_busy[s] & !pending_valid[s] endforall
    & forall n: engine_t do engine_count[n] = 0 & in_flight[n] = 0 & !job_left_pulse[n] endforall;
end;


-- state changes

procedure desc_free(d: desc_t);
begin
  for o: desc_t do
    if desc_valid[o] & desc_age[o] > desc_age[d] then desc_age[o] := desc_age[o] - 1; endif;
  endfor;
  desc_valid[d] := false;
  undefine desc_age[d];
  undefine desc_state[d];
  undefine desc_tunnel[d];
  undefine desc_seq[d];
  undefine desc_id[d];
  undefine desc_verdict[d];
  undefine desc_status[d];
  desc_open[d] := false;
  desc_beats[d] := 0;
  desc_started[d] := false;
  undefine desc_engine[d];
  desc_fresh[d] := false;
end;

procedure desc_new(d: desc_t; b: beat_t; state: desc_state_t; status: status_t; beats: 0..2);
begin
  desc_age[d] := descriptor_count();
  desc_valid[d] := true;
  desc_state[d] := state;
  desc_tunnel[d] := b.tunnel;
  desc_seq[d] := b.seq;
  desc_id[d] := b.id;
  desc_verdict[d] := b.verdict;
  desc_status[d] := status;
  desc_open[d] := !b.last & !b.extra;
  desc_beats[d] := beats;
  desc_started[d] := false;
  desc_fresh[d] := true;
end;

procedure engine_take(n: engine_t; t: tunnel_t; id: job_count_t; status: status_t; complete: boolean);
begin
  if !bound[n] | row_tunnel[n] != t then
    error "beat sent to an engine that does not hold its tunnel";
  endif;
  if row_loading[n] then
    error "beat sent to an engine before its load ended";
  endif;
  engine_jobs[n][engine_count[n]].tunnel := t;
  engine_jobs[n][engine_count[n]].id := id;
  engine_jobs[n][engine_count[n]].status := status;
  engine_jobs[n][engine_count[n]].complete := complete;
  engine_count[n] := engine_count[n] + 1;
  in_flight[n] := in_flight[n] + 1;
  least_recent := (n + 1) % ENGINES;
end;

procedure engine_complete(n: engine_t; t: tunnel_t);
begin
  for i: 0..JOBS-1 do
    if i < engine_count[n] & engine_jobs[n][i].tunnel = t & !engine_jobs[n][i].complete then
      engine_jobs[n][i].complete := true;
    endif;
  endfor;
end;

procedure check_output(t: tunnel_t; id: job_count_t; status: status_t);
begin
  if id != out_next[t] then
    error "job left out of its tunnel's order";
  endif;
  out_next[t] := out_next[t] + 1;
  if status = Done | status = HistoryReset then
    if reset_due[t] then
      assert status = HistoryReset "job after an AXI error lacks the history-reset status";
    else
      assert status = Done "history-reset status without an AXI error";
    endif;
    reset_due[t] := false;
  endif;
end;

procedure clear_core();
begin
  in_ready := false;
  input_valid := false;
  undefine input;
  skid_valid := false;
  undefine skid;
  for t: tunnel_t do
    open_valid[t] := false;
    undefine open_mode[t];
    undefine open_engine[t];
    undefine open_desc[t];
    ram_sync[t] := false;
    ram_next[t] := 0;
    ram_empty[t] := true;
    ram_reset[t] := false;
  endfor;
  for n: engine_t do
    bound[n] := false;
    undefine row_tunnel[n];
    row_loading[n] := false;
    undefine row_next[n];
    undefine row_sync[n];
    undefine row_empty[n];
    undefine row_reset[n];
    lane_open[n] := false;
    in_flight[n] := 0;
    engine_count[n] := 0;
    undefine engine_jobs[n];
    job_left_pulse[n] := false;
  endfor;
  least_recent := 0;
  reserved_valid := false;
  undefine reserved;
  for d: desc_t do
    desc_valid[d] := false;
    undefine desc_age[d];
    undefine desc_state[d];
    undefine desc_tunnel[d];
    undefine desc_seq[d];
    undefine desc_id[d];
    undefine desc_verdict[d];
    undefine desc_status[d];
    desc_open[d] := false;
    desc_beats[d] := 0;
    desc_started[d] := false;
    undefine desc_engine[d];
    desc_fresh[d] := false;
  endfor;
  seq_op := Sweep;
  seq_count := 0;
  undefine seq_desc;
  undefine seq_engine;
  undefine seq_tunnel;
  seq_old_valid := false;
  undefine seq_old_tunnel;
  undefine seq_old_empty;
  undefine error_queue;
  error_count := 0;
  swap_busy := false;
  undefine swap_engine;
  for s: slot_t do
    slot_busy[s] := false;
    undefine slot_tunnel[s];
    slot_loaded[s] := false;
    pending_valid[s] := false;
    pending_soon[s] := false;
  endfor;
  wb_done_valid := false;
  undefine wb_done_slot;
  direct_valid := false;
  undefine direct;
  undefine snap_idle;
  undefine snap_next;
  undefine snap_sync;
  undefine snap_empty;
  undefine snap_reset;
  undefine snap_soon;
end;

startstate
begin
  clear_core();
  for t: tunnel_t do
    issued[t] := 0;
    source_seq[t] := 0;
    source_open[t] := false;
    ghost_sync[t] := false;
    ghost_next[t] := 0;
    out_next[t] := 0;
    reset_due[t] := false;
  endfor;
  total_jobs := 0;
  source_open_jobs := 0;
  bad_jobs := 0;
  extra_jobs := 0;
  held_valid := false;
  undefine held;
  axi_errors := 0;
  resets := 0;
  finished := false;
end;


-- cycle 1: the dispatcher takes the beat at the head of the input, or not

procedure dispatch(b: beat_t; var taken: boolean; var fast_engine_valid: boolean; var fast_engine: engine_t);
var
  t: tunnel_t;
  n: engine_t;
  fast: boolean;
  pass: boolean;
  status: status_t;
  d: desc_t;
  found: boolean;
begin
  t := b.tunnel;
  taken := false;
  fast := bound_engine(t, n);
  if fast then
    fast := !row_loading[n] & !(reserved_valid & reserved = n);
    if FIX_PARKED_BLOCKS_FAST then fast := fast & !has_desc(t); endif;
  endif;

  if b.extra then
    -- input rule: a record, placed like a job of its tunnel
    if fast & !lane_open[n] then
      engine_take(n, t, b.id, RejectRule, true);
      fast_engine_valid := true;
      fast_engine := n;
      taken := true;
    else
      found := false;
      for r: desc_t do
        if r >= JOB_DESCRIPTORS & !desc_valid[r] & !found then
          d := r;
          found := true;
        endif;
      endfor;
      if found then
        desc_new(d, b, Reject, RejectRule, 0);
        taken := true;
      endif;
    endif;
    if taken then assert b.verdict = FailRule "input rule verdict differs"; endif;

  elsif b.first then
    if fast then
      pass := !row_sync[n] | row_next[n] = b.seq;
      row_next[n] := (b.seq + 1) % SEQ_MOD;
      row_sync[n] := true;
      if pass then
        assert b.verdict = Pass "fast path passed a job the sequence rule rejects";
        status := Done;
        if row_reset[n] then
          status := HistoryReset;
          row_reset[n] := false;
        endif;
        engine_take(n, t, b.id, status, b.last);
        row_empty[n] := false;
        lane_open[n] := !b.last;
        if !b.last then
          open_valid[t] := true;
          open_mode[t] := Lane;
          open_engine[t] := n;
        endif;
      else
        assert b.verdict = FailSequence "fast path rejected a job the sequence rule passes";
        engine_take(n, t, b.id, RejectSequence, true);
        if !b.last then
          open_valid[t] := true;
          open_mode[t] := Skip;
        endif;
      endif;
      fast_engine_valid := true;
      fast_engine := n;
      taken := true;
    else
      found := false;
      for r: desc_t do
        if r < JOB_DESCRIPTORS & !desc_valid[r] & !found then
          d := r;
          found := true;
        endif;
      endfor;
      if found then
        desc_new(d, b, Check, Done, 1);
        if !b.last then
          open_valid[t] := true;
          open_mode[t] := Park;
          open_desc[t] := d;
        endif;
        taken := true;
      endif;
    endif;

  else
    -- a later beat of an open job
    if !open_valid[t] then
      error "beat of a job that is not open";
    endif;
    switch open_mode[t]
    case Lane:
      n := open_engine[t];
      engine_complete(n, t);
      if b.last then lane_open[n] := false; endif;
    case Park:
      d := open_desc[t];
      if desc_state[d] != Reject & desc_state[d] != Direct
         & !(desc_status[d] = RejectSequence | desc_status[d] = RejectRule) then
        desc_beats[d] := desc_beats[d] + 1;
      endif;
      if b.last then desc_open[d] := false; endif;
    case Skip:
    endswitch;
    if b.last then
      open_valid[t] := false;
      undefine open_mode[t];
      undefine open_engine[t];
      undefine open_desc[t];
    endif;
    taken := true;
  endif;
end;


-- the sequencer: one operation at a time, on the registers of the cycle start

procedure sequencer(claim_valid: boolean; claim: engine_t);
var
  d: desc_t;
  n: engine_t;
  t: tunnel_t;
  found: boolean;
  pass: boolean;
  chosen: boolean;
begin
  switch seq_op
  case Sweep:
    if seq_count + 1 = SWEEP_CYCLES then
      seq_op := Idle;
      seq_count := 0;
    else
      seq_count := seq_count + 1;
    endif;

  case ErrorRead:
    seq_op := ErrorWrite;

  case ErrorWrite:
    t := error_queue[0];
    if is_bound(t) then
      error "write-back error for a tunnel that is resident";
    endif;
    ram_empty[t] := true;
    ram_reset[t] := true;
    for i: 0..SLOTS-2 do
      if i + 1 < error_count then error_queue[i] := error_queue[i+1]; else undefine error_queue[i]; endif;
    endfor;
    undefine error_queue[SLOTS-1];
    error_count := error_count - 1;
    seq_op := Idle;

  case CheckRead:
    seq_op := CheckWrite;

  case CheckWrite:
    d := seq_desc;
    t := desc_tunnel[d];
    if is_bound(t) then
      error "tunnel state read from the RAM while the tunnel is resident";
    endif;
    pass := !ram_sync[t] | ram_next[t] = desc_seq[d];
    ram_next[t] := (desc_seq[d] + 1) % SEQ_MOD;
    ram_sync[t] := true;
    if pass then
      assert desc_verdict[d] = Pass "sequencer passed a job the sequence rule rejects";
      desc_state[d] := Wait;
    else
      assert desc_verdict[d] = FailSequence "sequencer rejected a job the sequence rule passes";
      desc_state[d] := Reject;
      desc_status[d] := RejectSequence;
      desc_beats[d] := 0;
    endif;
    undefine seq_desc;
    seq_op := Idle;

  case SwapWriteOld:
    -- the old tunnel's row goes back to the RAM
    if seq_old_valid then
      ram_next[seq_old_tunnel] := snap_next[seq_engine];
      ram_sync[seq_old_tunnel] := snap_sync[seq_engine];
      ram_empty[seq_old_tunnel] := snap_empty[seq_engine];
      ram_reset[seq_old_tunnel] := snap_reset[seq_engine];
    endif;
    seq_op := SwapRead;

  case SwapRead:
    t := seq_tunnel;
    n := seq_engine;
    row_next[n] := ram_next[t];
    row_sync[n] := ram_sync[t];
    row_empty[n] := ram_empty[t];
    row_reset[n] := ram_reset[t];
    seq_op := SwapRequest;

  case SwapRequest:
    -- the request handshake; the swap unit takes it when a slot is free or the old history is empty
    if !swap_busy & (!seq_old_valid | seq_old_empty | exists s: slot_t do !slot_busy[s] endexists) then
      swap_busy := true;
      swap_engine := seq_engine;
      if seq_old_valid & !seq_old_empty then
        chosen := false;
        for s: slot_t do
          if !slot_busy[s] & !chosen then
            slot_busy[s] := true;
            slot_tunnel[s] := seq_old_tunnel;
            slot_loaded[s] := false;
            pending_soon[s] := true;
            chosen := true;
          endif;
        endfor;
      endif;
      if FIX_SETTLE then
        seq_op := SwapSettle;
      else
        seq_op := Idle;
        seq_old_valid := false;
        undefine seq_old_tunnel;
        undefine seq_old_empty;
        undefine seq_engine;
        undefine seq_tunnel;
      endif;
    endif;

  case SwapSettle:
    seq_op := Idle;
    seq_old_valid := false;
    undefine seq_old_tunnel;
    undefine seq_old_empty;
    undefine seq_engine;
    undefine seq_tunnel;

  case Idle:
    if error_count > 0 then
      seq_op := ErrorRead;
    elsif oldest(false, d) then
      t := desc_tunnel[d];
      if bound_engine(t, n) then
        -- check against the resident row, one cycle
        pass := !snap_sync[n] | snap_next[n] = desc_seq[d];
        row_next[n] := (desc_seq[d] + 1) % SEQ_MOD;
        row_sync[n] := true;
        if pass then
          assert desc_verdict[d] = Pass "sequencer passed a job the sequence rule rejects";
          desc_state[d] := Wait;
        else
          assert desc_verdict[d] = FailSequence "sequencer rejected a job the sequence rule passes";
          desc_state[d] := Reject;
          desc_status[d] := RejectSequence;
          desc_beats[d] := 0;
        endif;
      else
        seq_desc := d;
        seq_op := CheckRead;
      endif;
    elsif oldest(true, d) then
      t := desc_tunnel[d];
      if bound_engine(t, n) then
        if !(reserved_valid & reserved = n) | desc_state[d] = Reject then
          desc_state[d] := Bound;
          desc_engine[d] := n;
        endif;
      elsif desc_state[d] = Reject then
        if !direct_valid then
          desc_state[d] := Direct;
          direct_valid := true;
          direct.tunnel := t;
          direct.id := desc_id[d];
          direct.status := desc_status[d];
        endif;
      else
        found := false;
        if !writeback_pending(t) & !error_queued(t) then
          for e: engine_t do
            if snap_idle[e] & !(FIX_ENGINE_CLAIM & claim_valid & claim = e) & !found then
              n := e;
              found := true;
            endif;
          endfor;
          if found & least_recent != n & snap_idle[least_recent]
             & !(FIX_ENGINE_CLAIM & claim_valid & claim = least_recent) then
            n := least_recent;
          endif;
        endif;
        if found then
          seq_old_valid := bound[n];
          if bound[n] then
            seq_old_tunnel := row_tunnel[n];
            seq_old_empty := snap_empty[n];
          endif;
          bound[n] := true;
          row_tunnel[n] := t;
          row_loading[n] := true;
          desc_state[d] := Bound;
          desc_engine[d] := n;
          seq_engine := n;
          seq_tunnel := t;
          seq_op := SwapWriteOld;
          reserved_valid := false;
          undefine reserved;
        elsif !reserved_valid then
          -- reserve the least recently used engine that is not loading
          if !row_loading[least_recent] then
            reserved := least_recent;
            reserved_valid := true;
          else
            for e: engine_t do
              if !row_loading[e] & !reserved_valid then
                reserved := e;
                reserved_valid := true;
              endif;
            endfor;
          endif;
        endif;
      endif;
    endif;
  endswitch;
end;


-- one clock cycle

procedure cycle(source_kind: 0..4; source_tunnel: tunnel_t; out_ready: boolean;
                out_pick: engine_t; load_event: event_t; wb_event: event_t; wb_pick: slot_t);
var
  b: beat_t;
  head: beat_t;
  head_valid: boolean;
  from_skid: boolean;
  taken: boolean;
  fast_valid: boolean;
  fast_engine: engine_t;
  new_skid_valid: boolean;
  new_skid: beat_t;
  new_input_valid: boolean;
  new_input: beat_t;
  accept: boolean;
  t: tunnel_t;
  n: engine_t;
begin
  -- source: a new beat offered on in_*
  if !held_valid & source_kind != 0 then
    t := source_tunnel;
    b.tunnel := t;
    b.first := true;
    b.extra := false;
    if source_kind = 4 then
      -- later beat of the open job
      b.seq := (source_seq[t] + SEQ_MOD - 1) % SEQ_MOD;
      b.id := issued[t] - 1;
      b.first := false;
      b.last := true;
      b.verdict := Pass;
      source_open[t] := false;
      source_open_jobs := source_open_jobs - 1;
    else
      b.id := issued[t];
      issued[t] := issued[t] + 1;
      total_jobs := total_jobs + 1;
      b.seq := source_seq[t];
      b.last := source_kind != 2;
      if source_kind = 3 then
        -- a dropped sequence number, or a job beyond the open-job limit
        if source_open_jobs = ENGINES then
          b.extra := true;
          b.last := true;
          extra_jobs := extra_jobs + 1;
        else
          b.seq := (source_seq[t] + 1) % SEQ_MOD;
          bad_jobs := bad_jobs + 1;
        endif;
      endif;
      if b.extra then
        b.verdict := FailRule;
      elsif !ghost_sync[t] | ghost_next[t] = b.seq then
        b.verdict := Pass;
      else
        b.verdict := FailSequence;
      endif;
      if !b.extra then
        ghost_sync[t] := true;
        ghost_next[t] := (b.seq + 1) % SEQ_MOD;
        source_seq[t] := (b.seq + 1) % SEQ_MOD;
        source_open[t] := !b.last;
        if !b.last then source_open_jobs := source_open_jobs + 1; endif;
      endif;
    endif;
    held_valid := true;
    held := b;
  endif;

  -- start-of-cycle registers for the sequencer
  for e: engine_t do
    snap_idle[e] := engine_idle(e);
    if !isundefined(row_next[e]) then snap_next[e] := row_next[e]; endif;
    if !isundefined(row_sync[e]) then snap_sync[e] := row_sync[e]; endif;
    if !isundefined(row_empty[e]) then snap_empty[e] := row_empty[e]; endif;
    if !isundefined(row_reset[e]) then snap_reset[e] := row_reset[e]; endif;
  endfor;

  for x: slot_t do snap_soon[x] := pending_soon[x]; endfor;

  -- pulses and results registered in the last cycle
  for e: engine_t do
    if job_left_pulse[e] then
      if in_flight[e] = 0 then
        error "job_left for an engine with no job";
      endif;
      in_flight[e] := in_flight[e] - 1;
      job_left_pulse[e] := false;
    endif;
  endfor;
  for x: slot_t do
    if wb_done_valid & wb_done_slot = x then
      pending_valid[x] := false;
      slot_busy[x] := false;
      undefine slot_tunnel[x];
      slot_loaded[x] := false;
      wb_done_valid := false;
      undefine wb_done_slot;
    endif;
  endfor;

  -- output merger: a held direct record goes first
  if out_ready then
    if direct_valid then
      check_output(direct.tunnel, direct.id, direct.status);
      for d: desc_t do
        if desc_valid[d] & desc_state[d] = Direct & desc_tunnel[d] = direct.tunnel then
          desc_started[d] := true;
        endif;
      endfor;
      direct_valid := false;
      undefine direct;
    elsif engine_count[out_pick] > 0 & engine_jobs[out_pick][0].complete then
      check_output(engine_jobs[out_pick][0].tunnel, engine_jobs[out_pick][0].id,
                   engine_jobs[out_pick][0].status);
      for i: 0..JOBS-2 do
        if i + 1 < engine_count[out_pick] then
          engine_jobs[out_pick][i] := engine_jobs[out_pick][i+1];
        else
          undefine engine_jobs[out_pick][i];
        endif;
      endfor;
      undefine engine_jobs[out_pick][JOBS-1];
      engine_count[out_pick] := engine_count[out_pick] - 1;
      job_left_pulse[out_pick] := true;
    endif;
  endif;

  -- cycle 1: dispatcher on the skid, else the input register
  head_valid := skid_valid | input_valid;
  from_skid := skid_valid;
  if skid_valid then head := skid; elsif input_valid then head := input; endif;
  fast_valid := false;
  taken := false;
  if head_valid then
    dispatch(head, taken, fast_valid, fast_engine);
  endif;

  -- drain: a bound descriptor sends its parked beats, or its record, down the lane
  for d: desc_t do
    if desc_valid[d] & desc_state[d] = Bound then
      n := desc_engine[d];
      t := desc_tunnel[d];
      if !row_loading[n] & !(fast_valid & fast_engine = n) then
        if desc_status[d] = RejectSequence | desc_status[d] = RejectRule then
          if !desc_started[d] then
            engine_take(n, t, desc_id[d], desc_status[d], true);
            desc_started[d] := true;
          endif;
        elsif desc_beats[d] > 0 then
          if !desc_started[d] then
            if row_reset[n] then
              desc_status[d] := HistoryReset;
              row_reset[n] := false;
            endif;
            engine_take(n, t, desc_id[d], desc_status[d], false);
            row_empty[n] := false;
            desc_started[d] := true;
          endif;
          desc_beats[d] := desc_beats[d] - 1;
          if desc_beats[d] = 0 & !desc_open[d] then
            engine_complete(n, t);
          endif;
        endif;
      endif;
    endif;
  endfor;

  -- sequencer, with the engine that the fast path used this cycle excluded
  sequencer(fast_valid, fast_engine);

  -- swap unit results, seen by the dispatcher at the next edge
  if swap_busy & load_event != None then
    n := swap_engine;
    if !row_loading[n] then
      error "load_done for an engine that is not loading";
    endif;
    row_loading[n] := false;
    if load_event = Fail then
      row_empty[n] := true;
      row_reset[n] := true;
      reset_due[row_tunnel[n]] := true;
      axi_errors := axi_errors + 1;
    endif;
    for x: slot_t do
      if slot_busy[x] & !slot_loaded[x] then
        slot_loaded[x] := true;
      endif;
    endfor;
    swap_busy := false;
    undefine swap_engine;
  endif;
  if wb_event != None & !wb_done_valid & pending_valid[wb_pick] & slot_loaded[wb_pick] then
    t := slot_tunnel[wb_pick];
    if !pending_valid[wb_pick] then
      error "write-back result for a slot with no write-back pending";
    endif;
    wb_done_valid := true;
    wb_done_slot := wb_pick;
    if wb_event = Fail then
      error_queue[error_count] := t;
      error_count := error_count + 1;
      reset_due[t] := true;
      axi_errors := axi_errors + 1;
    endif;
  endif;

  -- cycle 0: skid and input register, then in_ready for the next cycle
  new_skid_valid := skid_valid;
  new_skid := skid;
  new_input_valid := input_valid;
  new_input := input;
  if head_valid then
    if from_skid then
      if taken then
        new_skid_valid := false;
        undefine new_skid;
      endif;
    else
      new_input_valid := false;
      undefine new_input;
      if !taken then
        new_skid_valid := true;
        new_skid := head;
      endif;
    endif;
  endif;
  accept := in_ready & held_valid & !new_input_valid;
  if accept then
    new_input_valid := true;
    new_input := held;
    held_valid := false;
    undefine held;
  endif;
  skid_valid := new_skid_valid;
  skid := new_skid;
  input_valid := new_input_valid;
  input := new_input;
  in_ready := !skid_valid & seq_op != Sweep;

  -- a descriptor is freed once its job is closed and all of it has left
  for d: desc_t do
    if desc_valid[d] & desc_started[d] & desc_beats[d] = 0 & !desc_open[d]
       & (desc_state[d] = Bound | desc_state[d] = Direct) then
      desc_free(d);
    endif;
  endfor;
  for d: desc_t do desc_fresh[d] := false; endfor;

  -- the write-back flag of a slot is set the cycle after the request handshake
  for x: slot_t do
    if snap_soon[x] then
      pending_valid[x] := true;
      pending_soon[x] := false;
    endif;
  endfor;
  undefine snap_soon;
  undefine snap_idle;
  undefine snap_next;
  undefine snap_sync;
  undefine snap_empty;
  undefine snap_reset;
end;

-- One cycle's inputs: a source beat, and at most one of out_ready (with the
-- engine the merger picks), a load result and a write-back result.
ruleset kind: 0..4; t: tunnel_t; env: 0..8 do
  rule "clock"
    -- source: 0 nothing, 1 one-beat job, 2 two-beat job, 3 bad job (dropped
    -- number, or beyond the open-job limit), 4 last beat of an open job
    (kind != 0 | t = 0)
    & (kind = 0 | !held_valid)
    & (env < 3 | env > 4 | swap_busy)
    & (env != 4 & env != 6 & env != 8 | axi_errors < AXI_ERRORS)
    & (env < 5 | (!wb_done_valid & pending_valid[(env - 5) / 2] & slot_loaded[(env - 5) / 2]))
    & (kind = 0 | kind = 4 | (!source_open[t] & total_jobs < JOBS))
    & (kind != 1 & kind != 2 | source_open_jobs < ENGINES)
    & (kind != 3 | (source_open_jobs < ENGINES & bad_jobs < BAD_JOBS)
                 | (source_open_jobs = ENGINES & extra_jobs < EXTRA_JOBS))
    & (kind != 4 | source_open[t])
  ==>
  var
    load_event: event_t;
    wb_event: event_t;
  begin
    load_event := None;
    wb_event := None;
    if env = 3 then load_event := Ok; endif;
    if env = 4 then load_event := Fail; endif;
    if env = 5 | env = 7 then wb_event := Ok; endif;
    if env = 6 | env = 8 then wb_event := Fail; endif;
    cycle(kind, t, env = 1 | env = 2, (env = 2 ? 1 : 0), load_event, wb_event, (env >= 5 ? (env - 5) / 2 : 0));
  end;
endruleset;

-- Core reset: every table is cleared and the RAM swept; the source resumes at
-- a job boundary and nothing issued before the reset may leave after it.
rule "core reset"
  resets < RESETS
==>
begin
  clear_core();
  for t: tunnel_t do
    source_open[t] := false;
    ghost_sync[t] := false;
    ghost_next[t] := 0;
    out_next[t] := issued[t];
    reset_due[t] := false;
  endfor;
  held_valid := false;
  undefine held;
  source_open_jobs := 0;
  resets := resets + 1;
end;


-- A drained state flips this bit, so that the checker's search for states
-- that only step to themselves finds the states stuck with work left.
rule "all work drained"
  drained()
==>
begin
  finished := !finished;
end;


-- properties

invariant "a tunnel is resident in at most one engine"
  forall e: engine_t do forall f: engine_t do
    (e != f & bound[e] & bound[f]) -> row_tunnel[e] != row_tunnel[f]
  endforall endforall;

invariant "a resident tunnel has no write-back pending"
  forall e: engine_t do
    bound[e] -> !writeback_pending(row_tunnel[e])
  endforall;

invariant "an engine holds jobs of its own tunnel only"
  forall e: engine_t do forall i: 0..JOBS-1 do
    i < engine_count[e] -> (bound[e] & engine_jobs[e][i].tunnel = row_tunnel[e])
  endforall endforall;


