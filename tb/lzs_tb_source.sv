// Job source: opens jobs under the input rules and interleaves their beats
`timescale 1ns/1ps
module lzs_tb_source (
  input  logic        clk,
  input  logic        rst_n,
  output logic        in_valid,
  input  logic        in_ready,
  output logic [63:0] in_data,
  output logic [8:0]  in_tunnel,
  output logic [15:0] in_seq,
  output logic [13:0] in_len
);
  import lzs_tb_pkg::*;
  import lzs_tb_board_pkg::*;

  Board board;
  Random random;

  // Settings from the test
  int gap_percent = 0;
  bit round_robin = 0;
  int open_limit = ENGINE_COUNT;
  bit hold = 0;
  bit after_output = 0;
  bit in_order = 0;

  Job waiting[$];
  Job open_jobs[$];
  Job current;
  int current_beat = 0;
  int turn = 0;
  int next_id = 1;
  longint accepted_beats = 0;
  longint accepted_bytes = 0;
  longint tunnel_bytes[int];
  longint last_accept_cycle = -1;
  longint stalled_cycles = 0;
  longint idle_cycles = 0;

  // Queue a job with the tunnel's next number, or a given one; a rule-breaking job leaves the numbering
  function automatic Job add(int tunnel, bytes_t data, int seq = -1, bit advance = 1);
    Tunnel t = board.tunnels[tunnel];
    Job job;
    if (seq < 0)
      seq = t.source_seq;
    if (advance)
      t.source_seq = (seq + 1) % 65536;
    job = new(next_id, tunnel, seq, data);
    next_id++;
    waiting.push_back(job);
    board.last_progress = board.cycle;
    return job;
  endfunction

  function automatic bit tunnel_open(int tunnel);
    foreach (open_jobs[i])
      if (open_jobs[i].tunnel == tunnel)
        return 1;
    return 0;
  endfunction

  function automatic bit busy();
    return waiting.size() != 0 || open_jobs.size() != 0 || current != null;
  endfunction

  // Open the oldest jobs whose tunnels are free, in strict order if asked, and if asked only once the
  // tunnel's last job has left on the output; a rule-breaking job goes when its turn comes
  function automatic void open_more();
    bit blocked[int];
    int index = 0;
    while (index < waiting.size() && index < 64) begin
      Job job = waiting[index];
      if (job.over_limit || job.second_open) begin
        if (index != 0)
          break;
        if (job.over_limit && open_jobs.size() < open_limit)
          break;
        if (job.second_open && !tunnel_open(job.tunnel))
          break;
        open_jobs.push_back(job);
        waiting.delete(index);
        continue;
      end
      if (open_jobs.size() >= open_limit)
        break;
      if (!blocked.exists(job.tunnel) && !tunnel_open(job.tunnel)
          && !(after_output && board.tunnels[job.tunnel].expected.size() != 0)) begin
        open_jobs.push_back(job);
        waiting.delete(index);
        continue;
      end
      if (in_order)
        break;
      blocked[job.tunnel] = 1;
      index++;
    end
  endfunction

  function automatic void choose();
    int index = -1;
    int normal[$];
    if (open_jobs.size() == 0 || hold || random.chance(gap_percent)) begin
      current = null;
      return;
    end

    // A rule-breaking job starts once every other ordinary open job has started; its later beats then
    // interleave like any other
    foreach (open_jobs[i])
      if (open_jobs[i].hold_last && open_jobs[i].beats_sent == open_jobs[i].beats() - 1)
        continue;
      else if ((open_jobs[i].over_limit || open_jobs[i].second_open) && open_jobs[i].beats_sent == 0) begin
        bit started = 1;
        foreach (open_jobs[j])
          if (j != i && open_jobs[j].beats_sent == 0 && !open_jobs[j].over_limit && !open_jobs[j].second_open)
            started = 0;
        if (started && index < 0)
          index = i;
      end else begin
        normal.push_back(i);
      end
    if (index < 0) begin
      if (normal.size() == 0) begin
        current = null;
        return;
      end
      if (round_robin) begin
        turn = (turn + 1) % normal.size();
        index = normal[turn];
      end else begin
        index = normal[random.range(0, normal.size() - 1)];
      end
    end
    current = open_jobs[index];
    current_beat = current.beats_sent;
  endfunction

  // Drop every open job, as a core reset does
  function automatic void abandon();
    open_jobs.delete();
    current = null;
  endfunction

  int bytes = 0;

  always @(posedge clk) begin
    if (board != null) begin

      if (in_valid && !in_ready)
        stalled_cycles++;
      if (!in_valid && busy())
        idle_cycles++;

      // Accepted beat
      if (in_valid && in_ready && current != null) begin
        bytes = (current.length - 8 * current_beat > 8) ? 8 : current.length - 8 * current_beat;
        accepted_beats++;
        accepted_bytes += bytes;
        if (!tunnel_bytes.exists(current.tunnel))
          tunnel_bytes[current.tunnel] = 0;
        tunnel_bytes[current.tunnel] += bytes;
        last_accept_cycle = board.cycle;
        board.last_progress = board.cycle;
        if (current_beat == 0)
          board.job_first(current);
        current.beats_sent++;
        if (current.beats_sent == current.beats()) begin
          board.job_last(current);
          foreach (open_jobs[i])
            if (open_jobs[i] == current) begin
              open_jobs.delete(i);
              break;
            end
        end
        current = null;
      end

      // Next beat, held until accepted
      open_more();
      if (current == null)
        choose();
      if (current != null) begin
        in_valid <= 1'b1;
        in_data <= current.beat(current_beat);
        in_tunnel <= 9'(current.tunnel);
        in_seq <= 16'(current.seq);
        in_len <= 14'(current.length);
      end else begin
        in_valid <= 1'b0;
        in_data <= '0;
        in_tunnel <= '0;
        in_seq <= '0;
        in_len <= '0;
      end
    end
  end

  initial begin
    in_valid = 1'b0;
    in_data = '0;
    in_tunnel = '0;
    in_seq = '0;
    in_len = '0;
  end

endmodule
