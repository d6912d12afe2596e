// Reference model of the compression engine and the tunnel rules
package lzs_ref_pkg;

  localparam int REF_HISTORY = 2048;
  localparam int REF_HEADS = 512;
  localparam int REF_TUNNELS = 512;

  localparam int REF_TOKEN_LITERAL = 0;
  localparam int REF_TOKEN_MATCH = 1;
  localparam int REF_TOKEN_END = 2;

  localparam logic [1:0] REF_STATUS_DONE = 2'd0;
  localparam logic [1:0] REF_STATUS_HISTORY_RESET = 2'd1;
  localparam logic [1:0] REF_STATUS_REJECT_SEQUENCE = 2'd2;
  localparam logic [1:0] REF_STATUS_REJECT_RULE = 2'd3;

  typedef logic [7:0] ref_bytes_t[$];

  // One output word, as on tok_* and out_*
  typedef struct {
    logic [63:0] data;
    logic [15:0] bytes;
    logic        last;
    logic [8:0]  tunnel;
    logic [15:0] seq;
    logic [1:0]  status;
  } ref_word_t;

  typedef ref_word_t ref_words_t[$];

  // One token, with the job byte that ends it (-1 for the end marker)
  typedef struct {
    int          kind;
    int          offset;
    int          length;
    logic [7:0]  literal;
    int          last_byte;
  } ref_token_t;

  typedef ref_token_t ref_tokens_t[$];

  // Written independently of the shared package so that a fault there shows
  function automatic logic [8:0] ref_hash(input logic [7:0] first, input logic [7:0] second);
    return {first, 1'b0} ^ {1'b0, second} ^ {second[3:0], 5'b0};
  endfunction

  // Token bits, most significant first
  function automatic void ref_put_bits(ref bit stream[$], input int value, input int width);
    for (int i = width - 1; i >= 0; i--) begin
      stream.push_back(bit'((value >> i) & 1));
    end
  endfunction

  function automatic void ref_put_length(ref bit stream[$], input int length);
    int rest;
    case (length)
      2: ref_put_bits(stream, 'b00, 2);
      3: ref_put_bits(stream, 'b01, 2);
      4: ref_put_bits(stream, 'b10, 2);
      5: ref_put_bits(stream, 'b1100, 4);
      6: ref_put_bits(stream, 'b1101, 4);
      7: ref_put_bits(stream, 'b1110, 4);
      default: begin
        ref_put_bits(stream, 'b1111, 4);
        rest = length - 8;
        while (rest >= 15) begin
          ref_put_bits(stream, 'b1111, 4);
          rest -= 15;
        end
        ref_put_bits(stream, rest, 4);
      end
    endcase
  endfunction

  function automatic void ref_put_token(ref bit stream[$], input ref_token_t token);
    case (token.kind)
      REF_TOKEN_LITERAL: begin
        ref_put_bits(stream, 0, 1);
        ref_put_bits(stream, int'(token.literal), 8);
      end
      REF_TOKEN_MATCH: begin
        ref_put_bits(stream, 1, 1);
        if (token.offset < 128) begin
          ref_put_bits(stream, 1, 1);
          ref_put_bits(stream, token.offset, 7);
        end else begin
          ref_put_bits(stream, 0, 1);
          ref_put_bits(stream, token.offset, 11);
        end
        ref_put_length(stream, token.length);
      end
      default: begin
        ref_put_bits(stream, 'b110000000, 9);
      end
    endcase
  endfunction

  // Pad to a byte and cut into output words
  function automatic void ref_pack_words(ref bit stream[$], input logic [8:0] tunnel, input logic [15:0] seq,
                                         input logic [1:0] status, ref ref_word_t words[$]);
    logic [7:0] stream_bytes[$];
    ref_word_t word;
    int word_count;

    while (stream.size() % 8 != 0) begin
      stream.push_back(1'b0);
    end
    for (int i = 0; i < stream.size(); i += 8) begin
      logic [7:0] value;
      for (int b = 0; b < 8; b++) begin
        value[7 - b] = stream[i + b];
      end
      stream_bytes.push_back(value);
    end

    word_count = (stream_bytes.size() + 7) / 8;
    for (int w = 0; w < word_count; w++) begin
      word.data = '0;
      for (int k = 0; k < 8; k++) begin
        if (8 * w + k < stream_bytes.size()) begin
          word.data[8 * k +: 8] = stream_bytes[8 * w + k];
        end
      end
      word.last = (w == word_count - 1);
      word.bytes = word.last ? 16'(stream_bytes.size()) : 16'(8 * (w + 1));
      word.tunnel = tunnel;
      word.seq = seq;
      word.status = status;
      words.push_back(word);
    end
  endfunction

  // A rejected job, or a zero-length record, is one empty word
  function automatic ref_word_t ref_record_word(input logic [8:0] tunnel, input logic [15:0] seq,
                                                input logic [1:0] status);
    ref_word_t word;
    word.data = '0;
    word.bytes = '0;
    word.last = 1'b1;
    word.tunnel = tunnel;
    word.seq = seq;
    word.status = status;
    return word;
  endfunction

  // Decoder for self-checks: prior holds the stream bytes ahead of the job, oldest first
  function automatic string ref_decode(input logic [63:0] data[$], input int byte_count,
                                       input logic [7:0] prior[$], ref logic [7:0] decoded[$]);
    bit bits[$];
    int at;
    int value;
    int offset;
    int length;
    int chunk;
    logic [7:0] stream_bytes[$];

    for (int i = 0; i < byte_count; i++) begin
      stream_bytes.push_back(data[i / 8][8 * (i % 8) +: 8]);
    end
    foreach (stream_bytes[i]) begin
      for (int b = 7; b >= 0; b--) begin
        bits.push_back(stream_bytes[i][b]);
      end
    end

    decoded.delete();
    at = 0;
    forever begin
      if (at + 9 > bits.size()) begin
        return "stream ends without an end marker";
      end
      if (bits[at] == 1'b0) begin
        value = 0;
        for (int b = 1; b <= 8; b++) value = (value << 1) | int'(bits[at + b]);
        decoded.push_back(8'(value));
        at += 9;
        continue;
      end
      if (bits[at + 1] == 1'b1) begin
        offset = 0;
        for (int b = 2; b <= 8; b++) offset = (offset << 1) | int'(bits[at + b]);
        at += 9;
        if (offset == 0) begin
          break;
        end
      end else begin
        if (at + 13 > bits.size()) return "stream ends inside an offset";
        offset = 0;
        for (int b = 2; b <= 12; b++) offset = (offset << 1) | int'(bits[at + b]);
        at += 13;
        if (offset < 128) return $sformatf("long offset %0d below 128", offset);
      end

      if (at + 2 > bits.size()) return "stream ends inside a length";
      value = 2 * bits[at] + bits[at + 1];
      at += 2;
      if (value < 3) begin
        length = 2 + value;
      end else begin
        if (at + 2 > bits.size()) return "stream ends inside a length";
        value = 2 * bits[at] + bits[at + 1];
        at += 2;
        if (value < 3) begin
          length = 5 + value;
        end else begin
          length = 8;
          forever begin
            if (at + 4 > bits.size()) return "stream ends inside a length";
            chunk = 0;
            for (int b = 0; b < 4; b++) chunk = (chunk << 1) | int'(bits[at + b]);
            at += 4;
            length += chunk;
            if (chunk != 15) break;
          end
        end
      end

      if (offset > prior.size() + decoded.size()) begin
        return $sformatf("offset %0d reaches before the history", offset);
      end
      for (int i = 0; i < length; i++) begin
        int source = decoded.size() - offset;
        decoded.push_back(source >= 0 ? decoded[source] : prior[prior.size() + source]);
      end
    end

    if (at > bits.size() || (bits.size() - at) >= 8) begin
      return "bytes after the end marker";
    end
    for (int i = at; i < bits.size(); i++) begin
      if (bits[i] != 1'b0) return "padding not zero";
    end
    return "";
  endfunction

  // Engine: generation, heads and history of the tunnel it holds
  class lzs_ref_engine;
    logic [4:0]  generation;
    logic [15:0] heads[REF_HEADS];
    logic [7:0]  history[REF_HISTORY];
    int          position;
    int          length;
    bit          rebuild;
    int          loads;
    int          sweeps;
    int          rebuild_writes;
    int          rebuild_suppressed;
    ref_token_t  tokens[$];

    // Event counts, to show what a case exercised
    longint      stream_bytes;
    longint      written_at[REF_HEADS];
    int          candidates;
    int          aliased_candidates;
    int          false_candidates;
    int          match_count;
    int          long_offsets;
    int          long_lengths;

    function new();
      reset();
    endfunction

    function void sweep();
      foreach (heads[i]) heads[i] = 16'h0000;
      foreach (written_at[i]) written_at[i] = -1;
      sweeps++;
    endfunction

    // Core reset: sweep, generation 1, empty history
    function void reset();
      sweep();
      generation = 5'd1;
      position = 0;
      length = 0;
      rebuild = 1'b0;
      foreach (history[i]) history[i] = 8'h00;
      tokens.delete();
    endfunction

    function void advance_generation();
      if (generation == 5'd31) begin
        sweep();
        generation = 5'd1;
        rebuild = 1'b0;
      end else begin
        generation = generation + 5'd1;
        rebuild = 1'b1;
      end
    endfunction

    // swap_start: the engine takes a new tunnel's position and valid length
    function void load_start(input int new_position, input int new_length);
      loads++;
      advance_generation();
      position = new_position % REF_HISTORY;
      length = new_length;
    endfunction

    // Age of a position: 1 for the newest byte, up to 2048 for P itself
    function int age(input int q);
      int value;
      value = (position - q + 2 * REF_HISTORY) % REF_HISTORY;
      return value == 0 ? REF_HISTORY : value;
    endfunction

    function bit in_valid_history(input int q);
      return age(q) <= length;
    endfunction

    // A rebuilt head needs its pair inside the history, so the newest byte gets none (as the last byte of a job)
    function bit rebuilds(input int q);
      return age(q) >= 2 && age(q) <= length;
    endfunction

    // swap_write: one history word, with the heads of positions 8w and 8w+4
    function void load_word(input int address, input logic [63:0] data);
      int q;
      logic [8:0] hash_low;
      logic [8:0] hash_high;
      bit write_low;
      bit write_high;

      for (int k = 0; k < 8; k++) begin
        history[8 * address + k] = data[8 * k +: 8];
      end
      if (!rebuild) return;

      q = 8 * address;
      write_low = rebuilds(q);
      write_high = rebuilds(q + 4);
      hash_low = ref_hash(history[q], history[q + 1]);
      hash_high = ref_hash(history[q + 4], history[q + 5]);

      // One heads address takes one write a cycle, so the older position gives way
      if (write_low && write_high && hash_low == hash_high) begin
        write_low = 1'b0;
        rebuild_suppressed++;
      end
      if (write_low) begin
        heads[hash_low] = {generation, 11'(q)};
        written_at[hash_low] = -1;
        rebuild_writes++;
      end
      if (write_high) begin
        heads[hash_high] = {generation, 11'(q + 4)};
        written_at[hash_high] = -1;
        rebuild_writes++;
      end
    endfunction

    // swap_done, with swap_error for a failed read
    function void load_done(input bit error);
      if (error) begin
        length = 0;
        advance_generation();
      end
      rebuild = 1'b0;
    endfunction

    // swap_read: one history word
    function logic [63:0] read_word(input int address);
      logic [63:0] data;
      for (int k = 0; k < 8; k++) begin
        data[8 * k +: 8] = history[8 * address + k];
      end
      return data;
    endfunction

    // Source byte d positions before job byte k, from this job or the history at its start
    function logic [7:0] source(ref logic [7:0] data[$], input int start, input int k, input int distance);
      int index;
      index = k - distance;
      if (index >= 0) return data[index];
      return history[(start + index + REF_HISTORY) % REF_HISTORY];
    endfunction

    // One job of at least one byte
    function void compress(input logic [7:0] data[$], input logic [8:0] tunnel, input logic [15:0] seq,
                           input logic [1:0] status, ref ref_word_t words[$]);
      int count;
      int start;
      int start_length;
      int distance[];
      int j;
      int match_length;
      bit stream[$];
      ref_token_t token;

      count = data.size();
      start = position;
      start_length = length;
      distance = new[count];
      tokens.delete();

      // Candidates, heads written at every position but the last
      for (int i = 0; i < count; i++) begin
        distance[i] = 0;
      end
      for (int i = 0; i + 1 < count; i++) begin
        logic [8:0] hash;
        logic [15:0] entry;
        int here;
        int offset;
        int limit;

        hash = ref_hash(data[i], data[i + 1]);
        entry = heads[hash];
        here = (start + i) % REF_HISTORY;
        if (entry[15:11] == generation) begin
          offset = (here - int'(entry[10:0]) + REF_HISTORY) % REF_HISTORY;
          limit = (start_length + i < REF_HISTORY - 1) ? start_length + i : REF_HISTORY - 1;
          if (offset >= 1 && offset <= limit) begin
            distance[i] = offset;
            candidates++;
            if (written_at[hash] >= 0 && stream_bytes + i - written_at[hash] >= REF_HISTORY) aliased_candidates++;
          end
        end
        heads[hash] = {generation, 11'(here)};
        written_at[hash] = stream_bytes + i;
      end

      // Greedy tokens
      j = 0;
      while (j < count) begin
        if (j + 1 < count && distance[j] != 0
            && source(data, start, j, distance[j]) == data[j]
            && source(data, start, j + 1, distance[j]) == data[j + 1]) begin
          match_length = 2;
          while (j + match_length < count
                 && source(data, start, j + match_length, distance[j]) == data[j + match_length]) begin
            match_length++;
          end
          match_count++;
          if (distance[j] >= 128) long_offsets++;
          if (match_length >= 23) long_lengths++;
          token.kind = REF_TOKEN_MATCH;
          token.offset = distance[j];
          token.length = match_length;
          token.literal = 8'h00;
          token.last_byte = j + match_length - 1;
          j += match_length;
        end else begin
          if (j + 1 < count && distance[j] != 0) false_candidates++;
          token.kind = REF_TOKEN_LITERAL;
          token.offset = 0;
          token.length = 1;
          token.literal = data[j];
          token.last_byte = j;
          j += 1;
        end
        tokens.push_back(token);
      end
      token.kind = REF_TOKEN_END;
      token.offset = 0;
      token.length = 0;
      token.literal = 8'h00;
      token.last_byte = -1;
      tokens.push_back(token);

      foreach (tokens[i]) begin
        ref_put_token(stream, tokens[i]);
      end
      ref_pack_words(stream, tunnel, seq, status, words);

      stream_bytes += count;

      // History after the job
      for (int i = 0; i < count; i++) begin
        history[(start + i) % REF_HISTORY] = data[i];
      end
      position = (start + count) % REF_HISTORY;
      length = (start_length + count < REF_HISTORY) ? start_length + count : REF_HISTORY;
    endfunction

    // Zero-length record down the lane (rejections): no tokens, state unchanged
    function void record(input logic [8:0] tunnel, input logic [15:0] seq, input logic [1:0] status,
                         ref ref_word_t words[$]);
      tokens.delete();
      words.push_back(ref_record_word(tunnel, seq, status));
    endfunction

    // Valid history, oldest byte first
    function void valid_history(ref logic [7:0] bytes[$]);
      bytes.delete();
      for (int i = length; i > 0; i--) begin
        bytes.push_back(history[(position - i + REF_HISTORY) % REF_HISTORY]);
      end
    endfunction
  endclass

  // Word addresses of a load, as the swap unit writes them: the 16-byte blocks that cover the valid
  // history, each once, from the block of the oldest byte upwards with wrap
  function automatic void ref_load_order(input int position, input int length, ref int addresses[$]);
    int oldest;
    int first_block;
    int blocks;

    addresses.delete();
    if (length == 0) return;
    oldest = (position - length + REF_HISTORY) % REF_HISTORY;
    first_block = oldest / 16;
    blocks = (oldest + length - 1) / 16 - first_block + 1;
    if (blocks > REF_HISTORY / 16) blocks = REF_HISTORY / 16;
    for (int i = 0; i < blocks; i++) begin
      addresses.push_back(2 * ((first_block + i) % (REF_HISTORY / 16)));
      addresses.push_back(2 * ((first_block + i) % (REF_HISTORY / 16)) + 1);
    end
  endfunction

  // Tunnel state as the top keeps it: history, sequence, reset status, and the heads of the
  // tunnel's current placement in two variants (rebuilt or swept) until the output tells them apart
  class lzs_ref_tunnels;
    lzs_ref_engine rebuilt[REF_TUNNELS];
    lzs_ref_engine swept[REF_TUNNELS];
    bit            synchronized[REF_TUNNELS];
    logic [15:0]   next_seq[REF_TUNNELS];
    bit            reset_pending[REF_TUNNELS];
    logic [7:0]    memory[REF_TUNNELS * REF_HISTORY];
    int            history_resets;
    int            sequence_errors;
    int            rule_errors;

    function new();
      core_reset();
    endfunction

    function void core_reset();
      for (int t = 0; t < REF_TUNNELS; t++) begin
        rebuilt[t] = new();
        swept[t] = null;
        synchronized[t] = 1'b0;
        next_seq[t] = 16'h0000;
        reset_pending[t] = 1'b0;
      end
    endfunction

    function int position(input int tunnel);
      return rebuilt[tunnel].position;
    endfunction

    function int length(input int tunnel);
      return rebuilt[tunnel].length;
    endfunction

    function logic [7:0] history_byte(input int tunnel, input int address);
      return rebuilt[tunnel].history[address % REF_HISTORY];
    endfunction

    function bit history_valid(input int tunnel, input int address);
      return rebuilt[tunnel].in_valid_history(address % REF_HISTORY);
    endfunction

    function bit ambiguous(input int tunnel);
      return swept[tunnel] != null;
    endfunction

    // Sequence and input rules, at the first beat: done (accepted) or a rejection
    function logic [1:0] admit(input int tunnel, input logic [15:0] seq, input int job_length);
      if (job_length == 0) begin
        rule_errors++;
        return REF_STATUS_REJECT_RULE;
      end
      if (synchronized[tunnel] && seq != next_seq[tunnel]) begin
        sequence_errors++;
        next_seq[tunnel] = seq + 16'd1;
        return REF_STATUS_REJECT_SEQUENCE;
      end
      synchronized[tunnel] = 1'b1;
      next_seq[tunnel] = seq + 16'd1;
      return REF_STATUS_DONE;
    endfunction

    // Status of an accepted job, taken when it is compressed: the first job compressed after the history was
    // emptied carries the reset, which after a failed load is the job the load was for
    function logic [1:0] take_status(input int tunnel);
      logic [1:0] status;
      status = reset_pending[tunnel] ? REF_STATUS_HISTORY_RESET : REF_STATUS_DONE;
      reset_pending[tunnel] = 1'b0;
      return status;
    endfunction

    // Input rule violation seen by the bench (second open job of a tunnel, too many open jobs)
    function void reject_rule();
      rule_errors++;
    endfunction

    function void copy_history(input lzs_ref_engine from, input lzs_ref_engine to);
      to.history = from.history;
      to.position = from.position;
      to.length = from.length;
    endfunction

    // A load whose blocks the bench does not follow: canonical order
    function void load(input int tunnel);
      int addresses[$];
      load_begin(tunnel);
      ref_load_order(rebuilt[tunnel].position, rebuilt[tunnel].length, addresses);
      foreach (addresses[i]) begin
        load_word(tunnel, addresses[i]);
      end
      load_end(tunnel, 1'b0);
    endfunction

    // A load followed word by word (an AXI read beat is words 2b and 2b+1)
    function void load_begin(input int tunnel);
      lzs_ref_engine fresh;
      fresh = new();
      copy_history(rebuilt[tunnel], fresh);
      rebuilt[tunnel] = fresh;
      rebuilt[tunnel].load_start(fresh.position, fresh.length);
      swept[tunnel] = new();
      copy_history(rebuilt[tunnel], swept[tunnel]);
      swept[tunnel].generation = 5'd31;
      swept[tunnel].load_start(rebuilt[tunnel].position, rebuilt[tunnel].length);
    endfunction

    function void load_word(input int tunnel, input int address);
      logic [63:0] data;
      data = rebuilt[tunnel].read_word(address);
      rebuilt[tunnel].load_word(address, data);
      swept[tunnel].load_word(address, data);
    endfunction

    function void load_end(input int tunnel, input bit error);
      if (error) begin
        history_reset(tunnel);
        return;
      end
      rebuilt[tunnel].load_done(1'b0);
      swept[tunnel].load_done(1'b0);
      if (rebuilt[tunnel].length == 0) begin
        swept[tunnel] = null;
      end
    endfunction

    // Any non-OKAY response on the tunnel's read or write-back
    function void history_reset(input int tunnel);
      lzs_ref_engine fresh;
      fresh = new();
      fresh.position = rebuilt[tunnel].position;
      fresh.history = rebuilt[tunnel].history;
      fresh.length = 0;
      rebuilt[tunnel] = fresh;
      swept[tunnel] = null;
      reset_pending[tunnel] = 1'b1;
      history_resets++;
    endfunction

    // An accepted job; variant 1 is the swept placement, empty when the variants are settled
    function void compress(input int tunnel, input logic [15:0] seq, input logic [1:0] status,
                           input logic [7:0] data[$], ref ref_word_t words[$], ref ref_word_t words_swept[$]);
      words.delete();
      words_swept.delete();
      rebuilt[tunnel].compress(data, 9'(tunnel), seq, status, words);
      if (swept[tunnel] != null) begin
        swept[tunnel].compress(data, 9'(tunnel), seq, status, words_swept);
      end
    endfunction

    // Chip memory as written back: offset from the history base, 16-byte beats
    function string write_beat(input int offset, input logic [127:0] data);
      int tunnel;
      int address;
      string fault;
      fault = "";
      tunnel = (offset / REF_HISTORY) % REF_TUNNELS;
      address = offset % REF_HISTORY;
      for (int k = 0; k < 16; k++) begin
        memory[tunnel * REF_HISTORY + address + k] = data[8 * k +: 8];
        if (history_valid(tunnel, address + k) && data[8 * k +: 8] !== history_byte(tunnel, address + k)
            && fault == "") begin
          fault = $sformatf("tunnel %0d byte %0d written back as %02h, history holds %02h", tunnel, address + k,
                            data[8 * k +: 8], history_byte(tunnel, address + k));
        end
      end
      return fault;
    endfunction

    function logic [127:0] read_beat(input int offset);
      logic [127:0] data;
      for (int k = 0; k < 16; k++) begin
        data[8 * k +: 8] = memory[(offset % (REF_TUNNELS * REF_HISTORY)) + k];
      end
      return data;
    endfunction

    // The bench saw which variant the design produced
    function void settle(input int tunnel, input bit was_swept);
      if (swept[tunnel] == null) return;
      if (was_swept) begin
        rebuilt[tunnel] = swept[tunnel];
      end
      swept[tunnel] = null;
    endfunction
  endclass

endpackage
