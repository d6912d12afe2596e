// Scoreboard: tunnel histories, expected output and the memory checks
`timescale 1ns/1ps
package lzs_tb_board_pkg;
  import lzs_tb_pkg::*;
  import lzs_ref_pkg::*;

  class Tunnel;
    int number = 0;
    History history;
    lzs_ref_engine variants[$];
    bit synced = 0;
    int next_seq = 0;
    int source_seq = 0;
    Job expected[$];
    bit open = 0;

    // Load seen on AXI since the tunnel's last job
    bit reloaded = 0;
    bit reload_ambiguous = 0;
    int read_blocks[$];

    // An AXI error emptied the history since the last job
    bit emptied = 0;
    int writes_outstanding = 0;
    int write_bursts = 0;
    longint last_response_cycle = 0;

    function new(int value);
      number = value;
      history = new();
      source_seq = 0;
      reset();
    endfunction

    function void reset();
      history.clear();
      variants.delete();
      synced = 0;
      next_seq = 0;
      expected.delete();
      open = 0;
      reloaded = 0;
      reload_ambiguous = 0;
      read_blocks.delete();
      emptied = 0;
      writes_outstanding = 0;
    endfunction

    // First job in the queue that runs on an engine
    function Job engine_job();
      foreach (expected[i])
        if (expected[i].kind == KIND_NORMAL)
          return expected[i];
      return null;
    endfunction
  endclass

  class Board;
    Tunnel tunnels[TUNNEL_COUNT];
    Decoder decoder = new();
    longint cycle = 0;
    int open_jobs = 0;
    int open_limit = 0;
    logic [11:0] base;

    // Generation advances of all engines since reset, counted from above: loads seen on AXI, jobs
    // that may have loaded an empty tunnel, and failed reads. From the 31st on, a load may be the sweep.
    int advances = 0;

    // Failures end the run
    int error_count = 0;
    string first_error;
    bit verbose = 0;
    longint last_progress = 0;

    // Coverage of the comparison
    int jobs_in = 0;
    int jobs_checked = 0;
    int exact_jobs = 0;
    int two_variant_jobs = 0;
    int swept_jobs = 0;
    int history_match_jobs = 0;
    int records_checked = 0;
    int dropped_jobs = 0;
    int words_out = 0;
    int loads_seen = 0;
    int ambiguous_loads = 0;
    int read_errors = 0;
    int write_errors = 0;
    int failed_swaps = 0;
    int bytes_in = 0;
    int bytes_out = 0;

    function new();
      for (int t = 0; t < TUNNEL_COUNT; t++)
        tunnels[t] = new(t);
      open_jobs = 0;
      open_limit = ENGINE_COUNT;
      base = 12'h000;
      advances = 0;
      error_count = 0;
      first_error = "";
    endfunction

    function void fail(string message);
      error_count++;
      if (error_count == 1)
        first_error = message;
      if (error_count <= 10)
        $display("ERROR at cycle %0d: %s", cycle, message);
    endfunction

    function void note(string message);
      if (verbose)
        $display("cycle %0d: %s", cycle, message);
    endfunction

    // Core reset or the initialization after memory BIST: every tunnel empty and unsynchronized
    function void core_reset();
      foreach (tunnels[t]) begin
        dropped_jobs += tunnels[t].expected.size();
        tunnels[t].reset();
      end
      open_jobs = 0;
      advances = 0;
    endfunction

    function bit idle();
      foreach (tunnels[t])
        if (tunnels[t].expected.size() != 0)
          return 0;
      return 1;
    endfunction

    function int pending();
      int count = 0;
      foreach (tunnels[t])
        count += tunnels[t].expected.size();
      return count;
    endfunction

    // Job input: the first beat of a job was accepted
    function void job_first(Job job);
      Tunnel t = tunnels[job.tunnel];
      job.first_cycle = cycle;
      last_progress = cycle;
      jobs_in++;
      if (job.length == 0 || job.second_open || job.over_limit) begin
        if (job.second_open && !t.open)
          fail($sformatf("bench: second job of tunnel %0d sent with no first job open", job.tunnel));
        if (job.over_limit && open_jobs < open_limit)
          fail($sformatf("bench: job over the limit sent with only %0d jobs open", open_jobs));
        job.kind = KIND_RULE;
      end else begin
        if (t.open)
          fail($sformatf("bench: source opened a second job of tunnel %0d", job.tunnel));
        if (open_jobs >= open_limit)
          fail($sformatf("bench: source opened job %0d over the limit", open_jobs + 1));
        if (t.synced && job.seq != t.next_seq) begin
          job.kind = KIND_SEQUENCE;
        end else begin
          job.kind = KIND_NORMAL;
          t.synced = 1;

          // An empty tunnel may load without a read, which the bench cannot see
          if (t.history.length == 0 || t.emptied)
            advances++;
        end
        t.next_seq = (job.seq + 1) % 65536;
        if (job.beats() > 1) begin
          t.open = 1;
          open_jobs++;
        end
      end
      t.expected.push_back(job);
      note($sformatf("job %0d in: tunnel %0d seq %0d len %0d kind %s", job.id, job.tunnel, job.seq, job.length,
                     job.kind.name()));
    endfunction

    function void job_last(Job job);
      Tunnel t = tunnels[job.tunnel];
      job.last_cycle = cycle;
      bytes_in += job.length;
      if (job.kind != KIND_RULE && job.beats() > 1) begin
        t.open = 0;
        open_jobs--;
      end
    endfunction

    // Output: one accepted word
    function void word(logic [63:0] data, int tunnel, int seq, int bytes, bit last, int status);
      Tunnel t;
      Job job;
      words_out++;
      last_progress = cycle;
      if (tunnel < 0 || tunnel >= TUNNEL_COUNT) begin
        fail($sformatf("output word with unknown tunnel %0d", tunnel));
        return;
      end
      t = tunnels[tunnel];
      if (t.expected.size() == 0) begin
        fail($sformatf("output word for tunnel %0d seq %0d with no job of it waiting", tunnel, seq));
        return;
      end
      job = t.expected[0];
      if (job.seq != seq) begin
        fail($sformatf("tunnel %0d: output word carries seq %0d, next job in order is seq %0d (job %0d)",
                       tunnel, seq, job.seq, job.id));
        return;
      end
      if (job.first_output_cycle < 0)
        job.first_output_cycle = cycle;

      // Rejected job: one empty word
      if (job.kind != KIND_NORMAL) begin
        int expected_status = (job.kind == KIND_SEQUENCE) ? 2 : 3;
        if (status != expected_status || !last || bytes != 0 || data != 0)
          fail($sformatf("tunnel %0d seq %0d: reject record has status %0d last %0d bytes %0d data %h, expected status %0d and an empty last word",
                         tunnel, seq, status, last, bytes, data, expected_status));
        job.status = status;
        job.done_cycle = cycle;
        t.expected.delete(0);
        records_checked++;
        return;
      end

      // Compressed words
      if (job.words == 0) begin
        job.compressed.delete();
        job.status = status;
      end
      if (status != (t.emptied ? 1 : 0))
        fail($sformatf("tunnel %0d seq %0d word %0d: status %0d, expected %0d", tunnel, seq, job.words, status,
                       t.emptied ? 1 : 0));
      if (!last && bytes != 8 * (job.words + 1))
        fail($sformatf("tunnel %0d seq %0d word %0d: out_bytes %0d, expected %0d", tunnel, seq, job.words, bytes,
                       8 * (job.words + 1)));
      if (last && (bytes <= 8 * job.words || bytes > 8 * (job.words + 1)))
        fail($sformatf("tunnel %0d seq %0d last word %0d: out_bytes %0d outside %0d..%0d", tunnel, seq, job.words,
                       bytes, 8 * job.words + 1, 8 * job.words + 8));
      for (int k = 0; k < 8; k++) begin
        if (!last || 8 * job.words + k < bytes)
          job.compressed.push_back(data[8*k +: 8]);
        else if (data[8*k +: 8] != 0)
          fail($sformatf("tunnel %0d seq %0d: unused byte %0d of the last word is %h", tunnel, seq, k,
                         data[8*k +: 8]));
      end
      job.words++;
      if (last) begin
        job.done_cycle = cycle;
        bytes_out += job.compressed.size();
        t.expected.delete(0);
        check_job(t, job);
      end
    endfunction

    // Fresh engine state holding the tunnel's history, after a load (sweep or rebuild)
    function lzs_ref_engine loaded(History history, bit swept);
      lzs_ref_engine engine = new();
      int addresses[$];
      for (int i = 0; i < HISTORY_BYTES; i++)
        engine.history[i] = history.data[i];
      if (swept)
        engine.generation = 5'd31;
      engine.load_start(history.position, history.length);
      ref_load_order(history.position, history.length, addresses);
      foreach (addresses[i])
        engine.load_word(addresses[i], engine.read_word(addresses[i]));
      engine.load_done(1'b0);
      return engine;
    endfunction

    // A complete job against the decoder and the reference model
    function void check_job(Tunnel t, Job job);
      Decoded decoded;
      lzs_ref_engine kept[$];
      ref_word_t words[$];
      string mismatch = "";
      int rebuilt_match = 0;
      jobs_checked++;

      // Engine state the job ran against
      if (t.emptied) begin
        t.history.empty_keep_position();
        t.variants.delete();
        t.variants.push_back(loaded(t.history, 1'b0));
      end else if (t.reloaded) begin
        check_read_blocks(t);
        t.variants.delete();
        t.variants.push_back(loaded(t.history, 1'b0));
        if (t.reload_ambiguous)
          t.variants.push_back(loaded(t.history, 1'b1));
      end else if (t.history.length == 0 || t.variants.size() == 0) begin
        if (t.history.length != 0)
          fail($sformatf("bench: tunnel %0d holds history but no engine state", t.number));
        t.variants.delete();
        t.variants.push_back(loaded(t.history, 1'b0));
      end

      // Independent decode
      job.after_load = t.reloaded;
      decoded = decoder.decode(job.compressed, t.history, job.length);
      job.history_matches = decoded.history_matches;
      if (decoded.error != "") begin
        fail($sformatf("tunnel %0d seq %0d (job %0d, %0d bytes): %s", t.number, job.seq, job.id, job.length,
                       decoded.error));
      end else begin
        foreach (job.data[i])
          if (decoded.data[i] != job.data[i]) begin
            fail($sformatf("tunnel %0d seq %0d (job %0d): decoded byte %0d is %h, input was %h", t.number,
                           job.seq, job.id, i, decoded.data[i], job.data[i]));
            break;
          end
        if (decoded.history_matches > 0)
          history_match_jobs++;
      end

      // Reference model, one variant or both after a load that may have swept
      if (t.variants.size() > 1)
        two_variant_jobs++;
      else
        exact_jobs++;
      foreach (t.variants[v]) begin
        string difference = "";
        words.delete();
        t.variants[v].compress(job.data, 9'(t.number), 16'(job.seq), t.emptied ? 2'd1 : 2'd0, words);
        if (8 * words.size() < job.compressed.size() || words.size() != job.words)
          difference = $sformatf("%0d words, model %0d", job.words, words.size());
        else
          foreach (words[w]) begin
            for (int k = 0; k < 8; k++)
              if (8 * w + k < job.compressed.size() && words[w].data[8*k +: 8] != job.compressed[8 * w + k]) begin
                difference = $sformatf("byte %0d is %h, model %h", 8 * w + k, job.compressed[8 * w + k],
                                       words[w].data[8*k +: 8]);
                break;
              end
            if (difference != "")
              break;
            if (words[w].last && words[w].bytes != job.compressed.size())
              difference = $sformatf("%0d bytes, model %0d", job.compressed.size(), words[w].bytes);
          end
        if (difference == "") begin
          kept.push_back(t.variants[v]);
        end else if (mismatch == "") begin
          mismatch = difference;
        end
      end
      if (t.variants.size() > 1 && kept.size() == 1 && kept[0] == t.variants[1])
        swept_jobs++;
      if (kept.size() == 0) begin
        string placement = t.reloaded ? "after a load" : "resident";
        fail($sformatf("tunnel %0d seq %0d (job %0d, %0d bytes, %s): output differs from the model: %s", t.number,
                       job.seq, job.id, job.length, placement, mismatch));
      end
      t.variants = kept;

      // History after the job
      t.history.append(job.data);
      foreach (t.variants[v])
        if (t.variants[v].position != t.history.position || t.variants[v].length != t.history.length)
          fail($sformatf("bench: model history of tunnel %0d at %0d/%0d, bench at %0d/%0d", t.number,
                         t.variants[v].position, t.variants[v].length, t.history.position, t.history.length));
      t.reloaded = 0;
      t.reload_ambiguous = 0;
      t.read_blocks.delete();
      t.emptied = 0;
      note($sformatf("job %0d checked: tunnel %0d seq %0d, %0d bytes to %0d, %0d matches (%0d into history)",
                     job.id, t.number, job.seq, job.length, job.compressed.size(), decoded.match_count,
                     decoded.history_matches));
    endfunction

    // The blocks of a load cover the valid history, oldest first
    function void check_read_blocks(Tunnel t);
      int addresses[$];
      int blocks[$];
      ref_load_order(t.history.position, t.history.length, addresses);
      foreach (addresses[i])
        if (addresses[i] % 2 == 0)
          blocks.push_back(addresses[i] / 2);
      if (blocks != t.read_blocks)
        fail($sformatf("tunnel %0d load read %0d blocks from %0d, expected %0d blocks from %0d (P %0d, L %0d)",
                       t.number, t.read_blocks.size(), t.read_blocks.size() ? t.read_blocks[0] : -1,
                       blocks.size(), blocks.size() ? blocks[0] : -1, t.history.position, t.history.length));
    endfunction

    // AXI: address inside a tunnel's block at the configured base; returns the tunnel or -1
    function int axi_tunnel(string channel, logic [31:0] address, int length, int size, int burst);
      int offset = int'(address[10:0]);
      if (size != 4 || burst != 1)
        fail($sformatf("%s burst at %h: size %0d burst %0d, expected 16-byte INCR", channel, address, size, burst));
      if (address[31:20] != base) begin
        fail($sformatf("%s burst at %h outside the history base %h", channel, address, base));
        return -1;
      end
      if (offset % 16 != 0)
        fail($sformatf("%s burst at %h not aligned to 16 bytes", channel, address));
      if (offset + 16 * (length + 1) > HISTORY_BYTES)
        fail($sformatf("%s burst at %h of %0d beats leaves the tunnel's 2 KB block", channel, address, length + 1));
      if ((int'(address[11:0]) + 16 * (length + 1)) > 4096)
        fail($sformatf("%s burst at %h of %0d beats crosses 4 KB", channel, address, length + 1));
      return int'(address[19:11]);
    endfunction

    // Only a job that is not in an engine yet may have its tunnel swapped
    function void check_not_held(string what, Tunnel t);
      foreach (t.expected[i])
        if (t.expected[i].kind == KIND_NORMAL && t.expected[i].words > 0)
          fail($sformatf("%s of tunnel %0d while its job seq %0d is still in an engine", what, t.number,
                         t.expected[i].seq));
    endfunction

    function void axi_read_address(int tunnel, int offset, int beats);
      Tunnel t = tunnels[tunnel];
      if (t.writes_outstanding > 0)
        fail($sformatf("read of tunnel %0d while its write-back is outstanding", tunnel));
      if (t.emptied || t.history.length == 0)
        fail($sformatf("read of tunnel %0d whose history is empty", tunnel));
      if (t.engine_job() == null || t.engine_job().words > 0)
        fail($sformatf("read of tunnel %0d with no job waiting for it", tunnel));
      check_not_held("read", t);
      if (!t.reloaded) begin
        advances++;
        t.reloaded = 1;
        t.reload_ambiguous = advances >= 31;
        loads_seen++;
        if (t.reload_ambiguous)
          ambiguous_loads++;
      end
      for (int b = 0; b < beats; b++)
        t.read_blocks.push_back(offset / 16 + b);
    endfunction

    // A read beat served to the design: memory must hold the tunnel's history
    function void axi_read_beat(int tunnel, int block, logic [127:0] data);
      Tunnel t = tunnels[tunnel];
      for (int k = 0; k < 16; k++)
        if (t.history.valid(16 * block + k) && data[8*k +: 8] != t.history.data[16 * block + k]) begin
          fail($sformatf("read of tunnel %0d returns %h at byte %0d, its history holds %h: the write-back had not completed or was wrong",
                         tunnel, data[8*k +: 8], 16 * block + k, t.history.data[16 * block + k]));
          return;
        end
    endfunction

    // A load or write-back that fails counts once, however many of its responses were errors
    function void axi_read_error(int tunnel);
      if (!tunnels[tunnel].emptied)
        failed_swaps++;
      tunnels[tunnel].emptied = 1;
      advances++;
      read_errors++;
    endfunction

    function void axi_write_address(int tunnel);
      Tunnel t = tunnels[tunnel];
      check_not_held("write-back", t);
      t.writes_outstanding++;
      t.write_bursts++;
    endfunction

    function void axi_write_beat(int tunnel, int block, logic [127:0] data, logic [15:0] strobe);
      Tunnel t = tunnels[tunnel];
      int valid_bytes = 0;
      if (strobe != 16'hFFFF)
        fail($sformatf("write-back of tunnel %0d with strobes %h", tunnel, strobe));
      for (int k = 0; k < 16; k++)
        if (t.history.valid(16 * block + k)) begin
          valid_bytes++;
          if (data[8*k +: 8] != t.history.data[16 * block + k]) begin
            fail($sformatf("write-back of tunnel %0d writes %h at byte %0d, its history holds %h", tunnel,
                           data[8*k +: 8], 16 * block + k, t.history.data[16 * block + k]));
            return;
          end
        end
      if (valid_bytes == 0)
        fail($sformatf("write-back of tunnel %0d writes block %0d outside its valid history (P %0d, L %0d)",
                       tunnel, block, t.history.position, t.history.length));
    endfunction

    function void axi_write_response(int tunnel, bit error);
      Tunnel t = tunnels[tunnel];
      t.last_response_cycle = cycle;
      if (t.writes_outstanding > 0)
        t.writes_outstanding--;
      if (error) begin
        if (!t.emptied)
          failed_swaps++;
        t.emptied = 1;
        advances++;
        write_errors++;
      end
    endfunction

    function void report();
      $display("jobs in %0d, checked %0d (exact %0d, against two variants %0d, only the swept one matching %0d), records %0d, dropped by reset %0d",
               jobs_in, jobs_checked, exact_jobs, two_variant_jobs, swept_jobs, records_checked, dropped_jobs);
      $display("loads seen %0d (possibly swept %0d), jobs matching into history %0d, AXI errors read %0d write %0d",
               loads_seen, ambiguous_loads, history_match_jobs, read_errors, write_errors);
      $display("bytes in %0d, out %0d, words %0d", bytes_in, bytes_out, words_out);
    endfunction
  endclass

endpackage
