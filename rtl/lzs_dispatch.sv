// Dispatcher: cycle 1 of the job pipeline, the open-jobs table and the resident table.
// Each head beat is matched against the open jobs by tunnel and sequence number. A first
// beat of a resident tunnel with nothing parked is checked against the resident table and
// goes straight to its engine's lane register; any other first beat opens a descriptor in
// the park, and the tunnel-state sequencer checks it later. The engine table also counts
// jobs in flight, lane credits and the engines' use order for the LRU choice.
module lzs_dispatch
  import lzs_pkg::*;
#(
  parameter int OPEN_JOBS = NUM_ENGINES + 4,
  parameter int DESCRIPTORS = 8
) (
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 initialize,

  // Head beat
  input  logic                                 beat_valid,
  input  logic [63:0]                          beat_data,
  input  logic [TUNNEL_W-1:0]                  beat_tunnel,
  input  logic [SEQ_W-1:0]                     beat_seq,
  input  logic [LEN_W-1:0]                     beat_len,
  output logic                                 beat_take,

  // Skid beat behind the head
  input  logic [TUNNEL_W-1:0]                  skid_tunnel,
  output logic                                 skid_pass,

  // Descriptors
  input  logic                                 desc_hit,
  input  logic                                 desc_free,
  input  logic [2:0]                           desc_free_index,
  input  logic                                 record_free,
  input  logic [DESCRIPTORS-1:0]               desc_rejected,
  input  logic [DESCRIPTORS-1:0]               desc_region_full,
  input  logic [NUM_ENGINES-1:0]               engine_desc_bound,
  input  logic [DESCRIPTORS-1:0]               desc_pass_ready,
  input  logic [DESCRIPTORS-1:0][2:0]          desc_engine,
  input  logic                                 drain_wanted,
  output logic                                 desc_alloc,
  output logic                                 desc_alloc_open,
  output logic                                 record_alloc,
  output logic                                 park_write,
  output logic [2:0]                           park_desc,
  output logic [63:0]                          park_data,
  output logic                                 park_pass,
  output logic                                 desc_close,
  output logic [2:0]                           desc_close_index,

  // Drain issue and drained beats
  input  logic                                 drain_issue,
  input  logic [2:0]                           drain_issue_engine,
  input  logic                                 drain_issue_first,
  input  logic                                 drain_issue_record,
  input  logic [LEN_W-1:0]                     drain_issue_len,
  input  logic                                 drain_valid,
  input  logic [2:0]                           drain_engine,
  input  logic [63:0]                          drain_data,
  input  logic [3:0]                           drain_count,
  input  logic                                 drain_first,
  input  logic                                 drain_last,
  input  logic [TUNNEL_W-1:0]                  drain_tunnel,
  input  logic [SEQ_W-1:0]                     drain_seq,
  input  logic [1:0]                           drain_status,

  // Sequencer commands
  input  logic                                 bind_valid,
  input  logic [2:0]                           bind_engine,
  input  logic [TUNNEL_W-1:0]                  bind_tunnel,
  input  logic                                 state_write,
  input  logic [2:0]                           state_engine,
  input  logic [SEQ_W-1:0]                     state_next_seq,
  input  logic                                 state_synced,
  input  logic [POS_W-1:0]                     state_position,
  input  logic [HLEN_W-1:0]                    state_length,
  input  logic                                 state_hreset,
  input  logic                                 seq_write,
  input  logic [2:0]                           seq_engine,
  input  logic [SEQ_W-1:0]                     seq_next,
  input  logic [NUM_ENGINES-1:0]               reserved,
  input  logic [NUM_ENGINES-1:0]               lru_mask,
  output logic [NUM_ENGINES-1:0]               lru_pick,

  // Swap results and output merger
  input  logic                                 load_done,
  input  logic [2:0]                           load_engine,
  input  logic                                 load_error,
  input  logic [NUM_ENGINES-1:0]               job_left,

  // Engine table
  output logic [NUM_ENGINES-1:0]               engine_bound,
  output logic [NUM_ENGINES-1:0][TUNNEL_W-1:0] engine_tunnel,
  output logic [NUM_ENGINES-1:0]               engine_loading,
  output logic [NUM_ENGINES-1:0][SEQ_W-1:0]    engine_next_seq,
  output logic [NUM_ENGINES-1:0]               engine_synced,
  output logic [NUM_ENGINES-1:0][POS_W-1:0]    engine_position,
  output logic [NUM_ENGINES-1:0][HLEN_W-1:0]   engine_length,
  output logic [NUM_ENGINES-1:0]               engine_hreset,
  output logic [NUM_ENGINES-1:0]               engine_lane_open,
  output logic [NUM_ENGINES-1:0]               engine_credit,
  output logic [NUM_ENGINES-1:0]               engine_hungry,
  output logic [NUM_ENGINES-1:0]               engine_idle,
  output logic [NUM_ENGINES-1:0]               engine_claim,

  // Events
  output logic                                 seq_error,
  output logic                                 rule_error,
  output logic                                 no_open_job,

  // Lanes
  output logic [NUM_ENGINES-1:0]               job_valid,
  output logic [NUM_ENGINES-1:0][63:0]         job_data,
  output logic [NUM_ENGINES-1:0][3:0]          job_count,
  output logic [NUM_ENGINES-1:0]               job_first,
  output logic [NUM_ENGINES-1:0]               job_last,
  output logic [NUM_ENGINES-1:0][TUNNEL_W-1:0] job_tunnel,
  output logic [NUM_ENGINES-1:0][SEQ_W-1:0]    job_seq,
  output logic [NUM_ENGINES-1:0][1:0]          job_status,
  input  logic [NUM_ENGINES-1:0]               job_credit,

  // In test the partitions' outputs carry scan data, so the checks on credits and finished jobs stand down
  input  logic                                 scan_mode
);

  localparam int N = NUM_ENGINES;
  localparam int J = OPEN_JOBS;
  localparam int DROP_ENTRIES = OPEN_JOBS - NUM_ENGINES;
  localparam int CREDIT_W = $clog2(IN_BUFFER_BEATS + 1);
  localparam int FLIGHT_W = 6;
  localparam int COUNT_W = $clog2(OPEN_JOBS + 1);

  // A job dropped for a sequence error still counts as open; one rejected by a rule does not
  localparam logic [1:0] MODE_LANE = 2'd0;
  localparam logic [1:0] MODE_PARK = 2'd1;
  localparam logic [1:0] MODE_DROP = 2'd2;
  localparam logic [1:0] MODE_SKIP = 2'd3;

  // Open-jobs table
  logic [J-1:0]               open_valid;
  logic [TUNNEL_W-1:0]        open_tunnel [J];
  logic [SEQ_W-1:0]           open_seq [J];
  logic [LEN_W-1:0]           open_remaining [J];
  logic [1:0]                 open_mode [J];
  logic [2:0]                 open_target [J];

  // Engine table
  logic [N-1:0]               bound;
  logic [TUNNEL_W-1:0]        tunnel [N];
  logic [N-1:0]               loading;
  logic [SEQ_W-1:0]           next_seq [N];
  logic [N-1:0]               synced;
  logic [POS_W-1:0]           position [N];
  logic [HLEN_W-1:0]          length [N];
  logic [N-1:0]               hreset;
  logic [N-1:0]               lane_open;
  logic [FLIGHT_W-1:0]        flight [N];
  logic [CREDIT_W-1:0]        credit [N];
  logic [N-1:0][N-1:0]        older;

  // Lookup results
  logic [J-1:0]               tunnel_match;
  logic [J-1:0]               job_match;
  logic                       hit;
  logic                       tunnel_busy;
  logic [2:0]                 hit_target;
  logic [J-1:0]               free_entry;
  logic [$clog2(J)-1:0]       free_index;
  logic                       entry_free;
  logic [COUNT_W-1:0]         live_count;
  logic [COUNT_W-1:0]         drop_count;
  logic [N-1:0]               engine_match;
  logic [2:0]                 engine_index;

  // Beat decision
  logic [3:0]                 count;
  logic                       last;
  logic                       first;
  logic                       len_zero;
  logic                       rule_reject;
  logic                       fast_ok;
  logic                       seq_ok;
  logic                       fast_job;
  logic                       fast_record;
  logic                       new_desc;
  logic                       park_beat;
  logic                       pass_beat;
  logic                       to_lane;
  logic                       stall;
  logic                       need_entry;
  logic                       drop_entry_ok;
  logic [1:0]                 entry_mode;
  logic [2:0]                 entry_target;
  logic [1:0]                 record_status;
  logic [POS_W-1:0]           job_position;
  logic [HLEN_W-1:0]          job_length;
  logic [LEN_W:0]             length_sum;
  logic [POS_W-1:0]           drain_position;
  logic [HLEN_W-1:0]          drain_length;
  logic [LEN_W:0]             drain_sum;

  // Per-entry and per-engine conditions, from registers only. The beat's own matches then
  // select them one-hot, which keeps the stall decision a few gates behind the compares.
  logic [N-1:0]               credit_ok;
  logic [N-1:0]               hungry;
  logic [N-1:0]               engine_ready;
  logic [N-1:0]               seq_match;
  logic [J-1:0]               entry_lane;
  logic [J-1:0]               entry_parked;
  logic [J-1:0]               entry_park;
  logic [J-1:0]               entry_credit;
  logic [J-1:0]               entry_full;
  logic [J-1:0]               entry_pass;
  logic [J-1:0]               entry_last;
  logic [3:0]                 entry_count [J];
  logic [J-1:0][N-1:0]        entry_engine;
  logic [N-1:0]               lane_hot;
  logic [N-1:0]               lane_close;
  logic                       fast_credit;
  logic                       lane_stall;
  logic                       region_stall;
  logic                       park_hold;
  logic [3:0]                 hit_count;
  logic                       hit_last;

  always_comb begin
    for (int j = 0; j < J; j++) begin
      entry_lane[j] = (open_mode[j] == MODE_LANE);
      entry_parked[j] = (open_mode[j] == MODE_PARK);
      entry_park[j] = entry_parked[j] & ~desc_rejected[open_target[j]];
      entry_credit[j] = credit_ok[open_target[j]];
      entry_full[j] = desc_region_full[open_target[j]];
      entry_pass[j] = desc_pass_ready[open_target[j]] & credit_ok[desc_engine[open_target[j]]];
      entry_last[j] = (open_remaining[j] <= LEN_W'(8));
      entry_count[j] = entry_last[j] ? open_remaining[j][3:0] : 4'd8;
      for (int n = 0; n < N; n++) begin
        entry_engine[j][n] = (entry_lane[j] & (open_target[j] == n[2:0]))
                             | (entry_park[j] & entry_pass[j] & (desc_engine[open_target[j]] == n[2:0]));
      end
    end
    for (int n = 0; n < N; n++) begin
      engine_ready[n] = ~loading[n] & ~reserved[n] & ~engine_desc_bound[n] & ~lane_open[n];
    end
  end

  // Open-jobs lookup
  always_comb begin
    hit_target = '0;
    hit_count = '0;
    live_count = '0;
    drop_count = '0;
    for (int j = 0; j < J; j++) begin
      tunnel_match[j] = open_valid[j] & (open_tunnel[j] == beat_tunnel);
      job_match[j] = tunnel_match[j] & (open_seq[j] == beat_seq);
      if (job_match[j]) begin
        hit_target = hit_target | open_target[j];
        hit_count = hit_count | entry_count[j];
      end
      if (open_valid[j] && open_mode[j] != MODE_DROP) begin
        live_count = live_count + 1'b1;
      end
      if (open_valid[j] && open_mode[j] == MODE_DROP) begin
        drop_count = drop_count + 1'b1;
      end
    end
  end

  assign hit = |job_match;
  assign tunnel_busy = |tunnel_match;
  assign hit_last = |(job_match & entry_last);

  // The skid's beat may go ahead of the head beat if it is of another tunnel and no beat's admission
  // depends on their order. The pins' order stands where the skid's beat may be a first beat (no job of
  // its tunnel open) and the head beat closes one of eight open jobs or is a first beat with seven or more
  // open, since each then reads the eight-job count that the other can change. It also stands behind a
  // rejected first beat, which a job closed by the skid's beat could let in, and whose drop entry a
  // rejected skid beat could take. A beat of a dropped job is never held, so it never moves.
  logic skid_busy;

  always_comb begin
    skid_busy = 1'b0;
    for (int j = 0; j < J; j++) begin
      skid_busy = skid_busy | (open_valid[j] & (open_tunnel[j] == skid_tunnel));
    end
  end

  assign skid_pass = (skid_tunnel != beat_tunnel)
                     & ~(~skid_busy & hit_last & (live_count >= COUNT_W'(N)))
                     & ~(~skid_busy & first & (live_count >= COUNT_W'(N - 1)))
                     & ~rule_reject;

  // Lowest free entry
  always_comb begin
    free_entry = '0;
    free_index = '0;
    entry_free = 1'b0;
    for (int j = J - 1; j >= 0; j--) begin
      if (!open_valid[j]) begin
        free_index = j[$clog2(J)-1:0];
        entry_free = 1'b1;
      end
    end
    free_entry[free_index] = entry_free;
  end

  // Resident lookup
  always_comb begin
    engine_index = '0;
    for (int n = 0; n < N; n++) begin
      engine_match[n] = bound[n] & (tunnel[n] == beat_tunnel);
      seq_match[n] = ~synced[n] | (beat_seq == next_seq[n]);
      if (engine_match[n]) begin
        engine_index = engine_index | n[2:0];
      end
    end
  end

  // Byte count of this beat
  assign first = ~hit;
  assign count = hit ? hit_count : ((beat_len >= LEN_W'(8)) ? 4'd8 : beat_len[3:0]);
  assign last = hit ? hit_last : (beat_len <= LEN_W'(8));
  assign len_zero = (beat_len == '0);

  // Input rules and the fast path; a tunnel is bound to one engine at most
  assign rule_reject = first & (len_zero | tunnel_busy | (live_count >= COUNT_W'(N)));
  assign fast_ok = (|(engine_match & engine_ready)) & ~desc_hit;
  assign seq_ok = |(engine_match & seq_match);
  assign fast_credit = |(engine_match & credit_ok);

  // An engine whose tunnel's first beat may take the fast path this cycle is not free for a
  // swap in the same cycle. Other beats claim nothing, so a stalled beat cannot hold an engine.
  assign engine_claim = engine_match & engine_ready & {N{beat_valid & first & ~desc_hit}};

  assign fast_job = first & fast_ok & ~rule_reject & seq_ok;
  assign fast_record = first & fast_ok & (rule_reject | ~seq_ok);
  assign new_desc = first & ~fast_ok;
  assign park_beat = |(job_match & entry_park);

  // A parked job that has caught up sends its beat to the lane when the engine has a credit;
  // without one the beat is parked as before, so passing never stalls the input.
  assign pass_beat = |(job_match & entry_park & entry_pass);

  // Engine that takes the beat into its lane register
  always_comb begin
    for (int n = 0; n < N; n++) begin
      lane_hot[n] = first & fast_ok & engine_match[n];
      lane_close[n] = 1'b0;
      for (int j = 0; j < J; j++) begin
        lane_hot[n] = lane_hot[n] | (job_match[j] & entry_engine[j][n]);
        lane_close[n] = lane_close[n] | (job_match[j] & entry_lane[j] & entry_last[j] & (open_target[j] == n[2:0]));
      end
    end
  end

  assign to_lane = |lane_hot;
  assign record_status = rule_reject ? STATUS_REJECT_RULE : STATUS_REJECT_SEQUENCE;

  // A beat waits for a lane credit, a free job descriptor or room in its park region, and a
  // beat to be parked also waits while a drain wants the RAM port. A record finds no record
  // descriptor only when four records already wait, and is then counted but not sent, so
  // that a stream of rejected jobs never stalls the input.
  assign lane_stall = |(job_match & entry_lane & ~entry_credit);
  assign region_stall = |(job_match & entry_park & entry_full);
  assign park_hold = |(job_match & entry_park & ~entry_pass);
  assign stall = (first & fast_ok & ~fast_credit)
                 | lane_stall
                 | (new_desc & ~rule_reject & ~desc_free)
                 | region_stall
                 | (drain_wanted & ((new_desc & ~rule_reject) | park_hold));
  assign beat_take = beat_valid & ~stall;

  // New open-jobs entry
  assign drop_entry_ok = (drop_count < COUNT_W'(DROP_ENTRIES));
  always_comb begin
    entry_mode = MODE_DROP;
    entry_target = '0;
    if (fast_job) begin
      entry_mode = MODE_LANE;
      entry_target = engine_index;
    end else if (fast_record && !rule_reject) begin
      entry_mode = MODE_SKIP;
    end else if (new_desc && !rule_reject) begin
      entry_mode = MODE_PARK;
      entry_target = desc_free_index;
    end
  end
  assign need_entry = beat_take & first & ~last & ((entry_mode != MODE_DROP) | drop_entry_ok);

  // Descriptor requests
  assign desc_alloc = beat_take & new_desc & ~rule_reject;
  assign desc_alloc_open = ~last;
  assign record_alloc = beat_take & new_desc & rule_reject & record_free;
  assign park_write = beat_take & ((new_desc & ~rule_reject) | (park_beat & ~pass_beat));
  assign park_pass = beat_take & pass_beat;
  assign park_desc = hit ? hit_target : desc_free_index;
  assign park_data = beat_data;
  assign desc_close = beat_take & last & (|(job_match & entry_parked));
  assign desc_close_index = hit_target;

  // Events
  assign seq_error = beat_take & fast_record & ~rule_reject;
  assign rule_error = beat_take & first & rule_reject;
  assign no_open_job = ~|open_valid;

  // Open-jobs table update
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open_valid <= '0;
      for (int j = 0; j < J; j++) begin
        open_tunnel[j] <= '0;
        open_seq[j] <= '0;
        open_remaining[j] <= '0;
        open_mode[j] <= '0;
        open_target[j] <= '0;
      end
    end else begin
      for (int j = 0; j < J; j++) begin
        if (beat_take && job_match[j]) begin
          open_remaining[j] <= open_remaining[j] - LEN_W'(entry_count[j]);
          if (last) begin
            open_valid[j] <= 1'b0;
          end
        end
        if (need_entry && free_entry[j]) begin
          open_valid[j] <= 1'b1;
          open_tunnel[j] <= beat_tunnel;
          open_seq[j] <= beat_seq;
          open_remaining[j] <= beat_len - LEN_W'(count);
          open_mode[j] <= entry_mode;
          open_target[j] <= entry_target;
        end
      end
    end
  end

  // History position and length after a job
  assign length_sum = {1'b0, LEN_W'(length[engine_index])} + {1'b0, beat_len};
  assign job_position = position[engine_index] + beat_len[POS_W-1:0];
  assign job_length = (length_sum >= (LEN_W+1)'(2048)) ? HLEN_W'(2048) : length_sum[HLEN_W-1:0];

  // A drained job's history moves a cycle after its first beat issues. Nothing reads the row
  // of an engine with a bound descriptor, so the later update is never seen early.
  logic                drain_start;
  logic [2:0]          drain_start_engine;
  logic [LEN_W-1:0]    drain_start_len;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_start <= 1'b0;
      drain_start_engine <= '0;
      drain_start_len <= '0;
    end else begin
      drain_start <= drain_issue & drain_issue_first & ~drain_issue_record;
      drain_start_engine <= drain_issue_engine;
      drain_start_len <= drain_issue_len;
    end
  end

  assign drain_sum = {1'b0, LEN_W'(length[drain_start_engine])} + {1'b0, drain_start_len};
  assign drain_position = position[drain_start_engine] + drain_start_len[POS_W-1:0];
  assign drain_length = (drain_sum >= (LEN_W+1)'(2048)) ? HLEN_W'(2048) : drain_sum[HLEN_W-1:0];

  // Engine table update
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bound <= '0;
      loading <= '0;
      synced <= '0;
      hreset <= '0;
      lane_open <= '0;
      for (int n = 0; n < N; n++) begin
        tunnel[n] <= '0;
        next_seq[n] <= '0;
        position[n] <= '0;
        length[n] <= '0;
        flight[n] <= '0;
      end
    end else begin
      for (int n = 0; n < N; n++) begin
        // Fast path
        if (beat_take && fast_ok && first && engine_match[n]) begin
          if (!rule_reject) begin
            next_seq[n] <= beat_seq + 1'b1;
            synced[n] <= 1'b1;
          end
          if (fast_job) begin
            position[n] <= job_position;
            length[n] <= job_length;
            hreset[n] <= 1'b0;
            lane_open[n] <= ~last;
          end
        end
        if (beat_take && lane_close[n]) begin
          lane_open[n] <= 1'b0;
        end

        // First beat of a drained job
        if (drain_start && drain_start_engine == n[2:0]) begin
          position[n] <= drain_position;
          length[n] <= drain_length;
          hreset[n] <= 1'b0;
        end

        // Jobs in flight
        flight[n] <= flight[n]
                     + FLIGHT_W'(beat_take && first && fast_ok && engine_match[n])
                     + FLIGHT_W'(drain_issue && drain_issue_first && drain_issue_engine == n[2:0])
                     - FLIGHT_W'(job_left[n]);

        // Sequencer writes
        if (bind_valid && bind_engine == n[2:0]) begin
          bound[n] <= 1'b1;
          tunnel[n] <= bind_tunnel;
          loading[n] <= 1'b1;
        end
        if (state_write && state_engine == n[2:0]) begin
          next_seq[n] <= state_next_seq;
          synced[n] <= state_synced;
          position[n] <= state_position;
          length[n] <= state_length;
          hreset[n] <= state_hreset;
        end
        if (seq_write && seq_engine == n[2:0]) begin
          next_seq[n] <= seq_next;
          synced[n] <= 1'b1;
        end

        // A failed load leaves an empty history
        if (load_done && load_engine == n[2:0]) begin
          loading[n] <= 1'b0;
          if (load_error) begin
            length[n] <= '0;
            hreset[n] <= 1'b1;
          end
        end

        if (initialize) begin
          bound[n] <= 1'b0;
          loading[n] <= 1'b0;
        end
      end
    end
  end

  // Lane credits, with registered flags for any credit left and for an engine that has at
  // most two beats queued or on the way
  logic [CREDIT_W-1:0] credit_next [N];

  always_comb begin
    for (int n = 0; n < N; n++) begin
      credit_next[n] = credit[n]
                       + CREDIT_W'(job_credit[n])
                       - CREDIT_W'(beat_take && lane_hot[n])
                       - CREDIT_W'(drain_issue && drain_issue_engine == n[2:0]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit_ok <= '1;
      hungry <= '1;
      for (int n = 0; n < N; n++) begin
        credit[n] <= CREDIT_W'(IN_BUFFER_BEATS);
      end
    end else begin
      for (int n = 0; n < N; n++) begin
        credit[n] <= credit_next[n];
        credit_ok[n] <= (credit_next[n] != '0);
        hungry[n] <= (credit_next[n] >= CREDIT_W'(IN_BUFFER_BEATS - 2));
      end
    end
  end

  // Use order: older[i][j] is set while engine i was used less recently than engine j
  logic [N-1:0] touch;
  always_comb begin
    touch = '0;
    for (int n = 0; n < N; n++) begin
      touch[n] = (beat_take && first && fast_ok && engine_match[n])
                 || (drain_issue && drain_issue_first && drain_issue_engine == n[2:0])
                 || (bind_valid && bind_engine == n[2:0]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < N; i++) begin
        for (int j = 0; j < N; j++) begin
          older[i][j] <= (i < j);
        end
      end
    end else begin
      for (int i = 0; i < N; i++) begin
        for (int j = 0; j < N; j++) begin
          if (touch[i] && !touch[j]) begin
            older[i][j] <= 1'b0;
          end else if (touch[j] && !touch[i]) begin
            older[i][j] <= (i != j);
          end
        end
      end
    end
  end

  // Least recently used engine in the mask
  always_comb begin
    for (int i = 0; i < N; i++) begin
      lru_pick[i] = lru_mask[i];
      for (int j = 0; j < N; j++) begin
        if (j != i && lru_mask[j] && !older[i][j]) begin
          lru_pick[i] = 1'b0;
        end
      end
    end
  end

  // Lane registers: one for the fast path and the park's output register for drained beats.
  // At most one beat of each leaves per cycle, so every lane takes its fields from one of the
  // two and only the valid bits are per engine.
  logic [N-1:0]        fast_hot;
  logic [63:0]         fast_data;
  logic [3:0]          fast_count;
  logic                fast_first;
  logic                fast_last;
  logic [TUNNEL_W-1:0] fast_tunnel;
  logic [SEQ_W-1:0]    fast_seq;
  logic [1:0]          fast_status;
  logic [N-1:0]        drain_hot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fast_hot <= '0;
      fast_data <= '0;
      fast_count <= '0;
      fast_first <= 1'b0;
      fast_last <= 1'b0;
      fast_tunnel <= '0;
      fast_seq <= '0;
      fast_status <= '0;
    end else begin
      for (int n = 0; n < N; n++) begin
        fast_hot[n] <= beat_take & lane_hot[n];
      end
      if (beat_take && to_lane) begin
        fast_data <= beat_data;
        fast_count <= fast_record ? 4'd0 : count;
        fast_first <= first;
        fast_last <= fast_record | last;
        fast_tunnel <= beat_tunnel;
        fast_seq <= beat_seq;
        fast_status <= fast_record ? record_status : ((|(lane_hot & hreset)) ? STATUS_HISTORY_RESET : STATUS_DONE);
      end
    end
  end

  always_comb begin
    for (int n = 0; n < N; n++) begin
      drain_hot[n] = drain_valid & (drain_engine == n[2:0]);
      job_valid[n] = fast_hot[n] | drain_hot[n];
      job_data[n] = drain_hot[n] ? drain_data : fast_data;
      job_count[n] = drain_hot[n] ? drain_count : fast_count;
      job_first[n] = drain_hot[n] ? drain_first : fast_first;
      job_last[n] = drain_hot[n] ? drain_last : fast_last;
      job_tunnel[n] = drain_hot[n] ? drain_tunnel : fast_tunnel;
      job_seq[n] = drain_hot[n] ? drain_seq : fast_seq;
      job_status[n] = drain_hot[n] ? drain_status : fast_status;
    end
  end

  // Engine table views
  always_comb begin
    for (int n = 0; n < N; n++) begin
      engine_tunnel[n] = tunnel[n];
      engine_next_seq[n] = next_seq[n];
      engine_position[n] = position[n];
      engine_length[n] = length[n];
      engine_credit[n] = credit_ok[n];
      engine_hungry[n] = hungry[n];
      engine_idle[n] = (flight[n] == '0) & ~lane_open[n] & ~engine_desc_bound[n] & ~loading[n];
    end
  end

  assign engine_bound = bound;
  assign engine_loading = loading;
  assign engine_synced = synced;
  assign engine_hreset = hreset;
  assign engine_lane_open = lane_open;

`ifndef SYNTHESIS
  lane_sources_apart: assert property (@(posedge clk) disable iff (!rst_n)
    (fast_hot & drain_hot) == '0);
  live_entry_available: assert property (@(posedge clk) disable iff (!rst_n)
    !(need_entry && !entry_free));
  credit_never_negative: assert property (@(posedge clk) disable iff (!rst_n || scan_mode)
    !(drain_issue && credit[drain_issue_engine] == '0));
`endif

`ifndef SYNTHESIS
  for (genvar n = 0; n < N; n++) begin : g_flight_check
    flight_never_negative: assert property (@(posedge clk) disable iff (!rst_n || scan_mode)
      !(job_left[n] && flight[n] == '0));
  end
`endif

endmodule
