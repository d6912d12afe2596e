// Park for beats of jobs that wait for an engine, with their descriptors.
// Each of the eight job descriptors owns a 32-beat region of the descriptor RAM, used as a
// ring, and records the job's tunnel, sequence number, length and state. A descriptor is
// checked by the sequencer, then bound to an engine, and its parked beats drain into that
// engine's lane through the RAM and its output register; once none is left, the job's later
// beats pass straight to the lane. A job that fails its check keeps its descriptor as a
// zero-length record until the record has left and the job is closed.
// Records of jobs rejected on arrival take one of four record descriptors, which hold no
// region, so that a record waiting behind an open job never keeps a job out of the park.
module lzs_park
  import lzs_pkg::*;
#(
  parameter int DESCRIPTORS = 8,
  parameter int RECORDS = 4
) (
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,
  input  logic                                 initialize,
  input  logic                                 bist_active,

  // Dispatcher side
  input  logic [TUNNEL_W-1:0]                  lookup_tunnel,
  input  logic [SEQ_W-1:0]                     lookup_seq,
  input  logic [LEN_W-1:0]                     lookup_len,
  output logic                                 desc_hit,
  output logic                                 desc_free,
  output logic [2:0]                           desc_free_index,
  output logic [DESCRIPTORS-1:0]               desc_rejected,
  output logic [DESCRIPTORS-1:0]               desc_region_full,
  output logic [NUM_ENGINES-1:0]               engine_desc_bound,
  output logic [DESCRIPTORS-1:0]               desc_pass_ready,
  output logic [DESCRIPTORS-1:0][2:0]          desc_engine,
  output logic                                 drain_wanted,
  output logic                                 record_free,
  input  logic                                 desc_alloc,
  input  logic                                 desc_alloc_open,
  input  logic                                 record_alloc,
  input  logic                                 park_write,
  input  logic [2:0]                           park_desc,
  input  logic [63:0]                          park_data,
  input  logic                                 park_pass,
  input  logic                                 desc_close,
  input  logic [2:0]                           desc_close_index,

  // Sequence check
  output logic                                 check_valid,
  output logic [3:0]                           check_index,
  output logic [TUNNEL_W-1:0]                  check_tunnel,
  output logic [SEQ_W-1:0]                     check_seq,
  output logic                                 check_alone,
  input  logic                                 check_done,
  input  logic [3:0]                           check_done_index,
  input  logic                                 check_pass,

  // Service of the oldest unblocked descriptor
  output logic                                 service_valid,
  output logic [3:0]                           service_index,
  output logic [TUNNEL_W-1:0]                  service_tunnel,
  output logic [SEQ_W-1:0]                     service_seq,
  output logic                                 service_record,
  output logic [1:0]                           service_status,
  input  logic                                 service_bind,
  input  logic [3:0]                           service_bind_index,
  input  logic [2:0]                           service_engine,
  input  logic                                 service_direct,
  input  logic [3:0]                           service_direct_index,
  input  logic                                 direct_busy,

  // Engines
  input  logic [NUM_ENGINES-1:0]               engine_loading,
  input  logic                                 load_done,
  input  logic [2:0]                           load_engine,
  input  logic                                 load_error,
  input  logic [NUM_ENGINES-1:0]               engine_lane_open,
  input  logic [NUM_ENGINES-1:0]               engine_credit,
  input  logic [NUM_ENGINES-1:0]               engine_hungry,
  input  logic [NUM_ENGINES-1:0]               engine_hreset,

  // Drain issue
  output logic                                 drain_issue,
  output logic [2:0]                           drain_issue_engine,
  output logic                                 drain_issue_first,
  output logic                                 drain_issue_record,
  output logic [LEN_W-1:0]                     drain_issue_len,

  // Drained beats
  output logic                                 drain_valid,
  output logic [2:0]                           drain_engine,
  output logic [63:0]                          drain_data,
  output logic [3:0]                           drain_count,
  output logic                                 drain_first,
  output logic                                 drain_last,
  output logic [TUNNEL_W-1:0]                  drain_tunnel,
  output logic [SEQ_W-1:0]                     drain_seq,
  output logic [1:0]                           drain_status,

  // Memory BIST
  input  logic                                 bist_en,
  input  logic                                 bist_mem_en,
  input  logic                                 bist_write,
  input  logic [7:0]                           bist_address,
  input  logic [63:0]                          bist_wdata,
  output logic [63:0]                          bist_rdata,

  output logic                                 empty
);

  localparam int D = DESCRIPTORS;
  localparam int A = DESCRIPTORS + RECORDS;
  localparam int REGION = 256 / DESCRIPTORS;
  localparam int PTR_W = $clog2(REGION);

  localparam logic [2:0] STATE_FREE = 3'd0;
  localparam logic [2:0] STATE_CHECK = 3'd1;
  localparam logic [2:0] STATE_WAIT = 3'd2;
  localparam logic [2:0] STATE_REJECT = 3'd3;
  localparam logic [2:0] STATE_BOUND = 3'd4;
  localparam logic [2:0] STATE_DONE = 3'd5;

  // Descriptor fields
  logic [2:0]          state [A];
  logic [TUNNEL_W-1:0] tunnel [A];
  logic [SEQ_W-1:0]    seq [A];
  logic [1:0]          status [A];
  logic [A-1:0]        record;
  logic [A-1:0]        open;
  logic [2:0]          engine [A];
  logic [A-1:0]        started;
  logic [A-1:0]        blockers [A];
  logic [A-1:0][A-1:0] older;
  logic [PTR_W-1:0]    write_ptr [D];
  logic [PTR_W-1:0]    read_ptr [D];
  logic [PTR_W:0]      parked [D];
  logic [LEN_W-1:0]    remaining [D];
  logic [D-1:0]        pass_ready;
  logic                drain_ready_q;

  logic [A-1:0]        valid;
  logic [A-1:0]        tunnel_match;
  logic [A-1:0]        alloc_hot;
  logic [A-1:0]        retire;
  logic [A-1:0]        check_set;
  logic [A-1:0]        service_set;
  logic [A-1:0]        check_hot;
  logic [A-1:0]        service_hot;
  logic [A-1:0]        ready;
  logic [A-1:0]        issue_hot;
  logic [3:0]          issue_index;
  logic [A-1:0]        issue_pick;
  logic [2:0]          issue_engine;
  logic                issue_started;
  logic                issue_record;
  logic [TUNNEL_W-1:0] issue_tunnel;
  logic [SEQ_W-1:0]    issue_seq;
  logic [1:0]          issue_status;
  logic [2:0]          issue_job;
  logic [3:0]          record_free_index;
  logic [A-1:0]        drained;

  // Write register in front of the RAM port
  logic                write_valid;
  logic [7:0]          write_address;
  logic [63:0]         write_data;

  // Drain pipe: RAM access stage and output-register stage
  logic                pipe1_valid;
  logic [3:0]          pipe1_desc;
  logic [2:0]          pipe1_engine;
  logic [3:0]          pipe1_count;
  logic                pipe1_first;
  logic                pipe1_last;
  logic [TUNNEL_W-1:0] pipe1_tunnel;
  logic [SEQ_W-1:0]    pipe1_seq;
  logic [1:0]          pipe1_status;
  logic                pipe2_valid;
  logic [3:0]          pipe2_desc;
  logic [63:0]         ram_rdata;
  logic [63:0]         rdata_q;

  logic                ram_en;
  logic                ram_write;
  logic [7:0]          ram_address;

  always_comb begin
    for (int d = 0; d < A; d++) begin
      valid[d] = (state[d] != STATE_FREE);
      tunnel_match[d] = valid[d] & (tunnel[d] == lookup_tunnel);
    end
    for (int d = 0; d < D; d++) begin
      desc_rejected[d] = record[d];
      desc_region_full[d] = (parked[d] == (PTR_W+1)'(REGION));
      drained[d] = (parked[d] == '0);
    end
    for (int d = D; d < A; d++) begin
      drained[d] = 1'b1;
    end
  end

  assign desc_hit = |tunnel_match;

  // Lowest free job descriptor and lowest free record descriptor
  always_comb begin
    desc_free_index = '0;
    desc_free = 1'b0;
    for (int d = D - 1; d >= 0; d--) begin
      if (!valid[d]) begin
        desc_free_index = d[2:0];
        desc_free = 1'b1;
      end
    end
    record_free_index = '0;
    record_free = 1'b0;
    for (int d = A - 1; d >= D; d--) begin
      if (!valid[d]) begin
        record_free_index = d[3:0];
        record_free = 1'b1;
      end
    end
  end

  always_comb begin
    for (int d = 0; d < A; d++) begin
      alloc_hot[d] = (desc_alloc & (d < D) & (desc_free_index == d[2:0]))
                     | (record_alloc & (record_free_index == d[3:0]));
    end
  end

  // Oldest checkable and oldest serviceable descriptors
  always_comb begin
    for (int d = 0; d < A; d++) begin
      check_set[d] = (state[d] == STATE_CHECK);
      service_set[d] = ((state[d] == STATE_WAIT) | (state[d] == STATE_REJECT)) & (blockers[d] == '0);
    end
  end

  always_comb begin
    for (int i = 0; i < A; i++) begin
      check_hot[i] = check_set[i];
      service_hot[i] = service_set[i];
      for (int j = 0; j < A; j++) begin
        if (j != i && check_set[j] && older[j][i]) begin
          check_hot[i] = 1'b0;
        end
        if (j != i && service_set[j] && older[j][i]) begin
          service_hot[i] = 1'b0;
        end
      end
    end
  end

  // Fields of the chosen descriptors, selected one-hot so that no index passes the tables
  logic [3:0]          check_index_next;
  logic [TUNNEL_W-1:0] check_tunnel_next;
  logic [SEQ_W-1:0]    check_seq_next;
  logic [3:0]          service_index_next;
  logic [TUNNEL_W-1:0] service_tunnel_next;
  logic [SEQ_W-1:0]    service_seq_next;
  logic                service_record_next;
  logic [1:0]          service_status_next;

  always_comb begin
    check_index_next = '0;
    check_tunnel_next = '0;
    check_seq_next = '0;
    service_index_next = '0;
    service_tunnel_next = '0;
    service_seq_next = '0;
    service_record_next = 1'b0;
    service_status_next = '0;
    for (int d = 0; d < A; d++) begin
      if (check_hot[d]) begin
        check_index_next = check_index_next | d[3:0];
        check_tunnel_next = check_tunnel_next | tunnel[d];
        check_seq_next = check_seq_next | seq[d];
      end
      if (service_hot[d]) begin
        service_index_next = service_index_next | d[3:0];
        service_tunnel_next = service_tunnel_next | tunnel[d];
        service_seq_next = service_seq_next | seq[d];
        service_record_next = service_record_next | record[d];
        service_status_next = service_status_next | status[d];
      end
    end
  end

  // The chosen descriptors go to the sequencer from registers, which keeps the age choice
  // out of its one-cycle check. A descriptor that the sequencer acts on is withdrawn for
  // the next cycle, since its state changes only then; it never stays chosen otherwise.
  // With nothing to choose from, a newly opened job goes straight in as the next check, and
  // a job whose check ends with nothing older of its tunnel as the next service.
  logic                checked_free;
  logic                check_alone_next;
  logic [TUNNEL_W-1:0] checked_tunnel;
  logic [SEQ_W-1:0]    checked_seq;
  logic                checked_record;
  logic [1:0]          checked_status;

  always_comb begin
    check_alone_next = 1'b1;
    for (int d = 0; d < A; d++) begin
      if (check_hot[d] && blockers[d] != '0) begin
        check_alone_next = 1'b0;
      end
    end
  end

  always_comb begin
    checked_free = 1'b0;
    checked_tunnel = '0;
    checked_seq = '0;
    checked_record = 1'b0;
    checked_status = '0;
    for (int d = 0; d < A; d++) begin
      if (check_done_index == d[3:0]) begin
        checked_free = check_done & ~service_bind & (blockers[d] == '0);
        checked_tunnel = tunnel[d];
        checked_seq = seq[d];
        checked_record = record[d];
        checked_status = status[d];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_valid <= 1'b0;
      check_alone <= 1'b0;
      check_index <= '0;
      check_tunnel <= '0;
      check_seq <= '0;
      service_valid <= 1'b0;
      service_index <= '0;
      service_tunnel <= '0;
      service_seq <= '0;
      service_record <= 1'b0;
      service_status <= '0;
    end else begin
      check_valid <= ((|check_set) ? ~check_done : desc_alloc) & ~initialize;
      check_index <= check_index_next;
      check_tunnel <= check_tunnel_next;
      check_seq <= check_seq_next;
      check_alone <= check_alone_next;
      if (check_set == '0) begin
        check_alone <= ~(|tunnel_match);
        check_index <= {1'b0, desc_free_index};
        check_tunnel <= lookup_tunnel;
        check_seq <= lookup_seq;
      end
      service_valid <= ((|service_set) ? (~service_bind & ~service_direct) : checked_free) & ~initialize;
      service_index <= service_index_next;
      service_tunnel <= service_tunnel_next;
      service_seq <= service_seq_next;
      service_record <= service_record_next;
      service_status <= service_status_next;
      if (service_set == '0) begin
        service_index <= check_done_index;
        service_tunnel <= checked_tunnel;
        service_seq <= checked_seq;
        service_record <= checked_record | ~check_pass;
        service_status <= check_pass ? checked_status : STATUS_REJECT_SEQUENCE;
      end
    end
  end

  // Engines with a bound descriptor
  always_comb begin
    engine_desc_bound = '0;
    for (int d = 0; d < A; d++) begin
      if (state[d] == STATE_BOUND) begin
        engine_desc_bound[engine[d]] = 1'b1;
      end
    end
  end

  // Drain choice: lowest ready descriptor, in cycles the write register leaves free. A drain
  // may issue in the cycle of its engine's load_done, since the beat reaches the engine three
  // cycles later, after the partition has seen swap_done.
  always_comb begin
    for (int d = 0; d < A; d++) begin
      ready[d] = (state[d] == STATE_BOUND)
                 & (~engine_loading[engine[d]] | (load_done & (load_engine == engine[d])))
                 & ~engine_lane_open[engine[d]]
                 & engine_credit[engine[d]]
                 & (record[d] ? ~started[d] : ~drained[d]);
    end
  end

  always_comb begin
    issue_pick = '0;
    issue_index = '0;
    for (int d = A - 1; d >= 0; d--) begin
      if (ready[d]) begin
        issue_pick = '0;
        issue_pick[d] = 1'b1;
        issue_index = d[3:0];
      end
    end
    issue_hot = issue_pick & {A{~write_valid}};
  end

  always_comb begin
    issue_engine = '0;
    issue_started = 1'b0;
    issue_record = 1'b0;
    issue_tunnel = '0;
    issue_seq = '0;
    issue_status = '0;
    for (int d = 0; d < A; d++) begin
      if (issue_pick[d]) begin
        issue_engine = issue_engine | engine[d];
        issue_started = issue_started | started[d];
        issue_record = issue_record | record[d];
        issue_tunnel = issue_tunnel | tunnel[d];
        issue_seq = issue_seq | seq[d];
        issue_status = issue_status | status[d];
      end
    end
  end

  assign issue_job = issue_index[2:0];
  assign drain_issue = |issue_hot;
  assign drain_issue_engine = issue_engine;
  assign drain_issue_first = ~issue_started;
  assign drain_issue_record = issue_record;

  // A job's first beat issues before any of its bytes have drained, so what remains is its length
  assign drain_issue_len = remaining[issue_job];

  // Retire once closed, drained and clear of the pipe. A direct record must have reached
  // the output merger first, so that no later job of its tunnel can overtake it.
  always_comb begin
    for (int d = 0; d < A; d++) begin
      retire[d] = ~open[d]
                  & ~(pipe1_valid & (pipe1_desc == d[3:0]))
                  & ~(pipe2_valid & (pipe2_desc == d[3:0]))
                  & (((state[d] == STATE_BOUND) & (record[d] ? started[d] : drained[d]))
                     | ((state[d] == STATE_DONE) & ~direct_busy));
    end
  end

  // Descriptor update
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record <= '0;
      open <= '0;
      started <= '0;
      for (int d = 0; d < A; d++) begin
        state[d] <= STATE_FREE;
        tunnel[d] <= '0;
        seq[d] <= '0;
        status[d] <= '0;
        engine[d] <= '0;
        blockers[d] <= '0;
      end
    end else begin
      for (int d = 0; d < A; d++) begin
        // Allocation by the dispatcher
        if (alloc_hot[d]) begin
          state[d] <= record_alloc ? STATE_REJECT : STATE_CHECK;
          tunnel[d] <= lookup_tunnel;
          seq[d] <= lookup_seq;
          status[d] <= STATUS_REJECT_RULE;
          record[d] <= record_alloc;
          open[d] <= desc_alloc & desc_alloc_open;
          started[d] <= 1'b0;
          blockers[d] <= tunnel_match;
        end

        if (issue_hot[d]) begin
          started[d] <= 1'b1;
        end
        if (desc_close && desc_close_index == d[2:0] && d < D) begin
          open[d] <= 1'b0;
        end

        // Sequence check result
        if (check_done && check_done_index == d[3:0]) begin
          if (check_pass) begin
            state[d] <= STATE_WAIT;
          end else begin
            state[d] <= STATE_REJECT;
            status[d] <= STATUS_REJECT_SEQUENCE;
            record[d] <= 1'b1;
          end
        end

        // Service
        if (service_bind && service_bind_index == d[3:0]) begin
          state[d] <= STATE_BOUND;
          engine[d] <= service_engine;
        end
        if (service_direct && service_direct_index == d[3:0]) begin
          state[d] <= STATE_DONE;
        end

        if (retire[d]) begin
          state[d] <= STATE_FREE;
        end
        for (int j = 0; j < A; j++) begin
          if (retire[j]) begin
            blockers[d][j] <= 1'b0;
          end
        end

        if (initialize) begin
          state[d] <= STATE_FREE;
        end
      end
    end
  end

  // Regions of the job descriptors; a job that fails its check drops what it parked
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int d = 0; d < D; d++) begin
        write_ptr[d] <= '0;
        read_ptr[d] <= '0;
        parked[d] <= '0;
        remaining[d] <= '0;
      end
    end else begin
      for (int d = 0; d < D; d++) begin
        if (desc_alloc && desc_free_index == d[2:0]) begin
          remaining[d] <= lookup_len;
        end
        if (park_write && park_desc == d[2:0]) begin
          write_ptr[d] <= write_ptr[d] + 1'b1;
        end
        if (issue_hot[d] && !record[d]) begin
          read_ptr[d] <= read_ptr[d] + 1'b1;
          remaining[d] <= remaining[d] - LEN_W'(drain_beat_count(remaining[d]));
        end
        if (park_pass && park_desc == d[2:0]) begin
          remaining[d] <= remaining[d] - LEN_W'(drain_beat_count(remaining[d]));
        end
        parked[d] <= parked[d]
                     + (PTR_W+1)'(park_write && park_desc == d[2:0])
                     - (PTR_W+1)'(issue_hot[d] && !record[d]);
        if (check_done && check_done_index == {1'b0, d[2:0]} && !check_pass) begin
          parked[d] <= '0;
          read_ptr[d] <= write_ptr[d] + PTR_W'(park_write && park_desc == d[2:0]);
        end
        if (initialize) begin
          parked[d] <= '0;
          read_ptr[d] <= write_ptr[d];
        end
      end
    end
  end

  // Pass-through. Once a bound job has drained every parked beat, its later beats go
  // straight to the lane and skip the RAM, so a tunnel that waited for its swap costs no
  // RAM cycles once it has caught up. The flag is registered, and it is set only when no
  // beat of the job is parked, being written or in the drain pipe's first stage, so the
  // passed beat reaches the lane after every drained one.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_ready <= '0;
    end else begin
      for (int d = 0; d < D; d++) begin
        pass_ready[d] <= (state[d] == STATE_BOUND)
                         & ~record[d]
                         & ~retire[d]
                         & ~initialize
                         & drained[d]
                         & ~(park_write & (park_desc == d[2:0]))
                         & ~issue_hot[d]
                         & ~engine_loading[engine[d]]
                         & ~engine_lane_open[engine[d]];
      end
    end
  end

  // A bound job with parked beats whose engine is about to run dry asks the dispatcher to
  // hold back parked beats for a cycle, so that feeding that engine wins the RAM port over
  // parking more input. Other drains take the cycles that writes leave free.
  logic [A-1:0] starving;

  always_comb begin
    for (int d = 0; d < A; d++) begin
      starving[d] = ready[d] & engine_hungry[engine[d]];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_ready_q <= 1'b0;
    end else begin
      drain_ready_q <= |starving;
    end
  end

  assign drain_wanted = drain_ready_q;

  always_comb begin
    for (int d = 0; d < D; d++) begin
      desc_pass_ready[d] = pass_ready[d];
      desc_engine[d] = engine[d];
    end
  end

  // Age order: older[i][j] is set while descriptor i was opened before descriptor j
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      older <= '0;
    end else begin
      for (int i = 0; i < A; i++) begin
        for (int j = 0; j < A; j++) begin
          if (alloc_hot[j] && i != j) begin
            older[i][j] <= valid[i];
          end
          if (alloc_hot[i]) begin
            older[i][j] <= 1'b0;
          end
        end
      end
    end
  end

  // Park write register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      write_address <= '0;
      write_data <= '0;
    end else begin
      write_valid <= park_write;
      write_address <= {park_desc, write_ptr[park_desc]};
      write_data <= park_data;
    end
  end

  // RAM port: parked writes first, drain reads in the free cycles
  assign ram_en = (write_valid | (drain_issue & ~issue_record)) & ~bist_active;
  assign ram_write = write_valid;
  assign ram_address = write_valid ? write_address : {issue_job, read_ptr[issue_job]};

  lzs_sram_1p_256x64 u_ram (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .en(ram_en),
    .write(ram_write),
    .address(ram_address),
    .wdata(write_data),
    .rdata(ram_rdata),
    .bist_en(bist_en),
    .bist_mem_en(bist_mem_en),
    .bist_write(bist_write),
    .bist_address(bist_address),
    .bist_wdata(bist_wdata)
  );

  assign bist_rdata = rdata_q;

  // RAM output register, with nothing between it and the macro pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rdata_q <= '0;
    end else begin
      rdata_q <= ram_rdata;
    end
  end

  // Drain pipe tags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pipe1_valid <= 1'b0;
      pipe1_desc <= '0;
      pipe1_engine <= '0;
      pipe1_count <= '0;
      pipe1_first <= 1'b0;
      pipe1_last <= 1'b0;
      pipe1_tunnel <= '0;
      pipe1_seq <= '0;
      pipe1_status <= '0;
      pipe2_valid <= 1'b0;
      pipe2_desc <= '0;
      drain_engine <= '0;
      drain_count <= '0;
      drain_first <= 1'b0;
      drain_last <= 1'b0;
      drain_tunnel <= '0;
      drain_seq <= '0;
      drain_status <= '0;
    end else begin
      pipe1_valid <= drain_issue;
      pipe1_desc <= issue_index;
      pipe1_engine <= issue_engine;
      pipe1_count <= issue_record ? 4'd0 : drain_beat_count(remaining[issue_job]);
      pipe1_first <= ~issue_started;
      pipe1_last <= issue_record | (remaining[issue_job] <= LEN_W'(8));
      pipe1_tunnel <= issue_tunnel;
      pipe1_seq <= issue_seq;
      if (issue_record) begin
        pipe1_status <= issue_status;
      end else begin
        pipe1_status <= (engine_hreset[issue_engine] | (load_done & load_error & (load_engine == issue_engine)))
                        ? STATUS_HISTORY_RESET : STATUS_DONE;
      end
      pipe2_valid <= pipe1_valid;
      pipe2_desc <= pipe1_desc;
      drain_engine <= pipe1_engine;
      drain_count <= pipe1_count;
      drain_first <= pipe1_first;
      drain_last <= pipe1_last;
      drain_tunnel <= pipe1_tunnel;
      drain_seq <= pipe1_seq;
      drain_status <= pipe1_status;
    end
  end

  assign drain_valid = pipe2_valid;
  assign drain_data = rdata_q;

  assign empty = (valid == '0) & ~write_valid & ~pipe1_valid & ~pipe2_valid;

  function automatic logic [3:0] drain_beat_count(input logic [LEN_W-1:0] bytes);
    drain_beat_count = (bytes >= LEN_W'(8)) ? 4'd8 : bytes[3:0];
  endfunction

`ifndef SYNTHESIS
  park_never_overflows: assert property (@(posedge clk) disable iff (!rst_n)
    !(park_write && desc_region_full[park_desc]));
  pass_only_when_drained: assert property (@(posedge clk) disable iff (!rst_n)
    !(park_pass && (park_write || !drained[{1'b0, park_desc}] || state[{1'b0, park_desc}] != STATE_BOUND)));
  alloc_only_when_free: assert property (@(posedge clk) disable iff (!rst_n)
    !(desc_alloc && !desc_free) && !(record_alloc && !record_free));
`endif

endmodule
