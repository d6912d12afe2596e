// LZS compression engine: each byte hashes with its successor into the heads RAM, the head read back is
// checked against the generation and the valid history, and the candidate's history words are read through
// port B, one byte a cycle. The compare stage starts greedy matches and extends them from the recent-byte
// register (distance below 16) or from words that port A prefetches, and each token leaves the token register
// the cycle after its last byte. Slots enter only while the token queue has room for all of them, so the
// pipeline never stalls.
module lzs_engine
  import lzs_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // job lane
  input  logic                job_valid,
  input  logic [63:0]         job_data,
  input  logic [3:0]          job_count,
  input  logic                job_first,
  input  logic                job_last,
  input  logic [TUNNEL_W-1:0] job_tunnel,
  input  logic [SEQ_W-1:0]    job_seq,
  input  logic [1:0]          job_status,
  output logic                job_credit,

  // token words
  output logic                tok_valid,
  output logic [63:0]         tok_data,
  output logic                tok_last,
  output logic [BYTES_W-1:0]  tok_bytes,
  output logic [TUNNEL_W-1:0] tok_tunnel,
  output logic [SEQ_W-1:0]    tok_seq,
  output logic [1:0]          tok_status,
  input  logic                tok_credit,

  // history swap, already selected for this engine
  input  logic                swap_start,
  input  logic [POS_W-1:0]    swap_position,
  input  logic [HLEN_W-1:0]   swap_length,
  input  logic                swap_write,
  input  logic [7:0]          swap_write_address,
  input  logic [63:0]         swap_write_data,
  input  logic                swap_read,
  input  logic [7:0]          swap_read_address,
  output logic                swap_read_valid,
  output logic [63:0]         swap_read_data,
  input  logic                swap_done,
  input  logic                swap_error,

  // status
  output logic                busy,
  output logic                job_done,

  // initialization and memory BIST (RAM 0 history even, 1 history odd, 2 heads)
  input  logic                init_request,
  output logic                init_busy,
  input  logic                bist_active,
  input  logic                bist_en,
  input  logic [2:0]          bist_a_en,
  input  logic [2:0]          bist_b_en,
  input  logic                bist_write,
  input  logic [8:0]          bist_address,
  input  logic [31:0]         bist_wdata,
  output logic [95:0]         bist_a_rdata,
  output logic [95:0]         bist_b_rdata
);

  localparam int TOKEN_ROOM = 16;
  localparam logic [1:0] MODE_IDLE = 2'd0;
  localparam logic [1:0] MODE_SKIP = 2'd1;
  localparam logic [1:0] MODE_EXTEND = 2'd2;
  localparam logic [1:0] PENDING_NONE = 2'd0;
  localparam logic [1:0] PENDING_LITERAL = 2'd1;
  localparam logic [1:0] PENDING_END = 2'd2;
  localparam logic [1:0] PENDING_RECORD = 2'd3;
  localparam logic [1:0] TOKEN_LITERAL = 2'd0;
  localparam logic [1:0] TOKEN_MATCH = 2'd1;
  localparam logic [1:0] TOKEN_END = 2'd2;

  // RAM ports
  logic              even_a_en;
  logic              even_a_write;
  logic [7:0]        even_a_address;
  logic [31:0]       even_a_wdata;
  logic [31:0]       even_a_rdata;
  logic              even_b_en;
  logic [7:0]        even_b_address;
  logic [31:0]       even_b_rdata;
  logic              odd_a_en;
  logic              odd_a_write;
  logic [7:0]        odd_a_address;
  logic [31:0]       odd_a_wdata;
  logic [31:0]       odd_a_rdata;
  logic              odd_b_en;
  logic [7:0]        odd_b_address;
  logic [31:0]       odd_b_rdata;
  logic              heads_a_en;
  logic [HASH_W-1:0] heads_a_address;
  logic [15:0]       heads_a_wdata;
  logic [15:0]       heads_a_rdata;
  logic              heads_b_en;
  logic              heads_b_write;
  logic [HASH_W-1:0] heads_b_address;
  logic [15:0]       heads_b_wdata;
  logic [15:0]       heads_b_rdata;

  // RAM output registers, loaded every cycle
  logic [31:0] even_a_data;
  logic [31:0] even_b_data;
  logic [31:0] odd_a_data;
  logic [31:0] odd_b_data;
  logic [15:0] heads_a_data;
  logic [15:0] head_data;

  // Load unit
  logic              position_load;
  logic              available_load;
  logic [POS_W-1:0]  available_value;
  logic [GEN_W-1:0]  generation;
  logic              running;
  logic              sweeping;
  logic              load_heads_active;
  logic              load_heads_a_write;
  logic [HASH_W-1:0] load_heads_a_address;
  logic [15:0]       load_heads_a_wdata;
  logic              load_heads_b_write;
  logic [HASH_W-1:0] load_heads_b_address;
  logic [15:0]       load_heads_b_wdata;
  logic              load_history_write;
  logic [7:0]        load_history_write_address;
  logic [63:0]       load_history_write_data;
  logic              load_history_read;
  logic [7:0]        load_history_read_address;
  logic [15:0]       refill_write;
  logic [127:0]      refill_data;

  // Recent-byte register: the newest 16 stream positions, position p in slot p mod 16
  logic [7:0]   recent [16];
  logic [127:0] recent_flat;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      recent_flat[8*i +: 8] = recent[i];
    end
  end

  // Input buffer and slot issue (cycle 4)
  logic             slot_valid;
  logic             slot_end;
  logic             slot_closes;
  logic             slot_record;
  logic [7:0]       slot_byte;
  logic [7:0]       slot_next;
  logic             slot_head;
  logic             slot_first;
  logic [SEQ_W-1:0] slot_seq;
  logic [1:0]       slot_status;
  logic             slot_take;
  logic             buffer_busy;
  logic             header_room;
  logic [4:0]       reserved;
  logic             absorbed;
  logic             token_pop;
  logic [POS_W-1:0] stream_position;
  logic [TUNNEL_W-1:0] slot_tunnel;
  logic             merge_allowed;

  lzs_engine_input u_input (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .job_valid(job_valid),
    .job_data(job_data),
    .job_count(job_count),
    .job_first(job_first),
    .job_last(job_last),
    .job_tunnel(job_tunnel),
    .job_seq(job_seq),
    .job_status(job_status),
    .job_credit(job_credit),
    .slot_valid(slot_valid),
    .slot_end(slot_end),
    .slot_closes(slot_closes),
    .slot_record(slot_record),
    .slot_byte(slot_byte),
    .slot_next(slot_next),
    .slot_head(slot_head),
    .slot_first(slot_first),
    .slot_tunnel(slot_tunnel),
    .slot_seq(slot_seq),
    .slot_status(slot_status),
    .slot_take(slot_take),
    .merge_allowed(merge_allowed),
    .buffer_busy(buffer_busy)
  );

  assign slot_take = slot_valid && running && reserved < 5'(TOKEN_ROOM) - {4'd0, slot_closes}
                  && (!slot_first || header_room);

  // Each slot holds a token-queue entry from issue until its token leaves the queue, or until the compare
  // stage absorbs it into a match. A slot that also closes the previous job holds a second one for its end
  // marker.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reserved <= '0;
    end else begin
      reserved <= reserved + {4'd0, slot_take} + {4'd0, slot_take && slot_closes} - {4'd0, absorbed}
                - {4'd0, token_pop};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_position <= '0;
    end else if (position_load) begin
      stream_position <= swap_position;
    end else if (slot_take && !slot_end && !slot_record) begin
      stream_position <= stream_position + 11'd1;
    end
  end

  // Hash stage (cycle 5): heads read address
  logic              hash_valid;
  logic              hash_end;
  logic             hash_closes;
  logic              hash_record;
  logic [7:0]        hash_byte;
  logic [7:0]        hash_next;
  logic              hash_head;
  logic [POS_W-1:0]  hash_position;
  logic [HASH_W-1:0] hash_value;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hash_valid <= 1'b0;
      hash_end <= 1'b0;
      hash_closes <= 1'b0;
      hash_record <= 1'b0;
      hash_byte <= '0;
      hash_next <= '0;
      hash_head <= 1'b0;
      hash_position <= '0;
      hash_value <= '0;
    end else begin
      hash_valid <= slot_take;
      hash_end <= slot_end;
      hash_closes <= slot_take && slot_closes;
      hash_record <= slot_record;
      hash_byte <= slot_byte;
      hash_next <= slot_next;
      hash_head <= slot_take && slot_head && !slot_end && !slot_record;
      hash_position <= stream_position;
      hash_value <= lzs_hash(slot_byte, slot_next);
    end
  end

  // Heads read stage (cycle 6): the head written by the slot ahead lands at the same edge as this read,
  // so that read is dropped and the head is forwarded instead
  logic              read_valid;
  logic              read_end;
  logic             read_closes;
  logic              read_record;
  logic [7:0]        read_byte;
  logic [7:0]        read_next;
  logic              read_head;
  logic [POS_W-1:0]  read_position;
  logic [HASH_W-1:0] read_value;
  logic              read_forward;
  logic              forward;

  assign forward = read_head && read_value == hash_value;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_end <= 1'b0;
      read_closes <= 1'b0;
      read_record <= 1'b0;
      read_byte <= '0;
      read_next <= '0;
      read_head <= 1'b0;
      read_position <= '0;
      read_value <= '0;
      read_forward <= 1'b0;
    end else begin
      read_valid <= hash_valid;
      read_end <= hash_end;
      read_closes <= hash_closes;
      read_record <= hash_record;
      read_byte <= hash_byte;
      read_next <= hash_next;
      read_head <= hash_head;
      read_position <= hash_position;
      read_value <= hash_value;
      read_forward <= forward;
    end
  end

  // Head loop stage (cycle 7): generation, forwarding, valid history, history read address
  logic              loop_valid;
  logic              loop_end;
  logic             loop_closes;
  logic              loop_record;
  logic [7:0]        loop_byte;
  logic [7:0]        loop_next;
  logic              loop_head;
  logic [POS_W-1:0]  loop_position;
  logic              loop_forward;
  logic [POS_W-1:0]  available;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loop_valid <= 1'b0;
      loop_end <= 1'b0;
      loop_closes <= 1'b0;
      loop_record <= 1'b0;
      loop_byte <= '0;
      loop_next <= '0;
      loop_head <= 1'b0;
      loop_position <= '0;
      loop_forward <= 1'b0;
    end else begin
      loop_valid <= read_valid;
      loop_end <= read_end;
      loop_closes <= read_closes;
      loop_record <= read_record;
      loop_byte <= read_byte;
      loop_next <= read_next;
      loop_head <= read_head;
      loop_position <= read_position;
      loop_forward <= read_forward;
    end
  end

  logic [GEN_W-1:0] candidate_generation;
  logic [POS_W-1:0] candidate_position;
  logic [POS_W-1:0] distance;
  logic             candidate_ok;
  logic             near;
  logic [8:0]       candidate_word;
  logic [7:0]       even_candidate_address;
  logic             even_candidate_read;
  logic             odd_candidate_read;
  logic             word_write;
  logic [8:0]       word_number;

  assign candidate_generation = loop_forward ? generation : head_data[15:11];
  assign candidate_position = loop_forward ? loop_position - 11'd1 : head_data[10:0];
  assign distance = loop_position - candidate_position;
  assign candidate_ok = loop_head && candidate_generation == generation && distance != 11'd0
                     && distance <= available;
  assign near = distance[10:4] == 7'd0;
  assign candidate_word = candidate_position[10:2];
  assign even_candidate_address = candidate_word[8:1] + {7'd0, candidate_word[0]};

  // Every byte with a head reads its candidate, whether valid or not, so that the RAM enables stay off the
  // distance arithmetic. A read is dropped only on the word port A writes at the same edge, which no
  // candidate at distance 16 or more reaches.
  assign even_candidate_read = loop_head && !(word_write && !word_number[0] && even_candidate_address == word_number[8:1]);
  assign odd_candidate_read = loop_head && !(word_write && word_number[0] && candidate_word[8:1] == word_number[8:1]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      available <= '0;
    end else if (available_load) begin
      available <= available_value;
    end else if (loop_valid && !loop_end && !loop_record && available != 11'd2047) begin
      available <= available + 11'd1;
    end
  end

  // History read stage (cycle 8)
  logic             fetch_valid;
  logic             fetch_end;
  logic             fetch_closes;
  logic             fetch_record;
  logic [7:0]       fetch_byte;
  logic [7:0]       fetch_next;
  logic [POS_W-1:0] fetch_position;
  logic             fetch_candidate;
  logic             fetch_near;
  logic [POS_W-1:0] fetch_distance;
  logic [POS_W-1:0] fetch_source;
  logic [3:0]       fetch_second_index;
  logic             fetch_adjacent;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
      fetch_end <= 1'b0;
      fetch_closes <= 1'b0;
      fetch_record <= 1'b0;
      fetch_byte <= '0;
      fetch_next <= '0;
      fetch_position <= '0;
      fetch_candidate <= 1'b0;
      fetch_near <= 1'b0;
      fetch_distance <= '0;
      fetch_source <= '0;
      fetch_second_index <= '0;
      fetch_adjacent <= 1'b0;
    end else begin
      fetch_valid <= loop_valid;
      fetch_end <= loop_end;
      fetch_closes <= loop_closes;
      fetch_record <= loop_record;
      fetch_byte <= loop_byte;
      fetch_next <= loop_next;
      fetch_position <= loop_position;
      fetch_candidate <= candidate_ok;
      fetch_near <= near;
      fetch_distance <= distance;
      fetch_source <= candidate_position;
      fetch_second_index <= candidate_position[3:0] + 4'd1;
      fetch_adjacent <= distance == 11'd1;
    end
  end

  // Compare stage (cycle 9)
  logic             compare_valid;
  logic             compare_end;
  logic             compare_closes;
  logic             compare_record;
  logic [7:0]       compare_byte;
  logic [7:0]       compare_next;
  logic [POS_W-1:0] compare_position;
  logic             compare_candidate;
  logic             compare_near;
  logic [POS_W-1:0] compare_distance;
  logic [POS_W-1:0] compare_source;
  logic [3:0]       compare_second_index;
  logic             compare_adjacent;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_valid <= 1'b0;
      compare_end <= 1'b0;
      compare_closes <= 1'b0;
      compare_record <= 1'b0;
      compare_byte <= '0;
      compare_next <= '0;
      compare_position <= '0;
      compare_candidate <= 1'b0;
      compare_near <= 1'b0;
      compare_distance <= '0;
      compare_source <= '0;
      compare_second_index <= '0;
      compare_adjacent <= 1'b0;
    end else begin
      compare_valid <= fetch_valid;
      compare_end <= fetch_end;
      compare_closes <= fetch_closes;
      compare_record <= fetch_record;
      compare_byte <= fetch_byte;
      compare_next <= fetch_next;
      compare_position <= fetch_position;
      compare_candidate <= fetch_candidate;
      compare_near <= fetch_near;
      compare_distance <= fetch_distance;
      compare_source <= fetch_source;
      compare_second_index <= fetch_second_index;
      compare_adjacent <= fetch_adjacent;
    end
  end

  // Candidate bytes: eight from the two words read, or the recent-byte register when close
  logic [31:0] first_word;
  logic [31:0] second_word;
  logic [63:0] window;
  logic [2:0]  window_index;
  logic [3:0]  recent_index;
  logic [7:0]  candidate_first;
  logic [7:0]  candidate_second;
  logic        start;

  assign first_word = compare_source[2] ? odd_b_data : even_b_data;
  assign second_word = compare_source[2] ? even_b_data : odd_b_data;
  assign window = {second_word, first_word};
  assign window_index = {1'b0, compare_source[1:0]};
  assign recent_index = compare_source[3:0];

  always_comb begin
    if (compare_near) begin
      candidate_first = recent[recent_index];
      candidate_second = compare_adjacent ? compare_byte : recent[compare_second_index];
    end else begin
      candidate_first = window[8*window_index +: 8];
      candidate_second = window[8*(window_index + 3'd1) +: 8];
    end
  end

  assign start = compare_candidate && candidate_first == compare_byte && candidate_second == compare_next;

  // Match state
  logic [1:0]       mode;
  logic [POS_W-1:0] match_offset;
  logic [LEN_W-1:0] match_length;
  logic             match_long;
  logic [10:0]      match_quotient;
  logic [3:0]       match_remainder;
  logic             match_near;
  logic [POS_W-1:0] source;
  logic [1:0]       pending;
  logic [7:0]       pending_literal;
  logic [7:0]       prefetch_byte;
  logic [7:0]       source_byte;
  logic             source_matches;
  logic             byte_slot;
  logic             continues;
  logic             decides;
  logic             match_ends;
  logic             starts;
  logic             closing;

  assign source_byte = match_near ? recent[source[3:0]] : prefetch_byte;
  assign source_matches = source_byte == compare_byte;
  assign byte_slot = compare_valid && !compare_end && !compare_record;
  assign closing = byte_slot && compare_closes;
  assign continues = byte_slot && !closing && ((mode == MODE_EXTEND && source_matches) || mode == MODE_SKIP);
  assign decides = byte_slot && !continues;
  assign match_ends = mode == MODE_EXTEND
                   && ((byte_slot && (closing || !source_matches)) || (compare_valid && compare_end));
  assign starts = decides && start;
  assign absorbed = continues;

  // Token of the slot before: a match that just ended, else a pending literal, end marker or record
  logic             emit;
  logic             emit_record;
  logic [1:0]       emit_kind;

  always_comb begin
    emit = 1'b0;
    emit_record = 1'b0;
    emit_kind = TOKEN_LITERAL;
    if (match_ends) begin
      emit = 1'b1;
      emit_kind = TOKEN_MATCH;
    end else if (!continues && pending != PENDING_NONE) begin
      emit = pending != PENDING_RECORD;
      emit_record = pending == PENDING_RECORD;
      emit_kind = pending == PENDING_END ? TOKEN_END : TOKEN_LITERAL;
    end
  end

  logic [LEN_W-1:0] length_next;

  assign length_next = match_length + 14'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode <= MODE_IDLE;
      match_offset <= '0;
      match_length <= '0;
      match_long <= 1'b0;
      match_quotient <= '0;
      match_remainder <= '0;
      match_near <= 1'b0;
      source <= '0;
      pending <= PENDING_NONE;
      pending_literal <= '0;
    end else begin
      if (!continues && pending != PENDING_NONE) begin
        pending <= PENDING_NONE;
      end
      if (continues) begin
        if (mode == MODE_SKIP) begin
          mode <= MODE_EXTEND;
        end else begin
          match_length <= length_next;
          source <= source + 11'd1;
          if (!match_long && length_next == 14'd8) begin
            match_long <= 1'b1;
            match_quotient <= '0;
            match_remainder <= '0;
          end else if (match_long && match_remainder == 4'd14) begin
            match_quotient <= match_quotient + 11'd1;
            match_remainder <= '0;
          end else if (match_long) begin
            match_remainder <= match_remainder + 4'd1;
          end
        end
      end
      if (compare_valid && compare_end) begin
        mode <= MODE_IDLE;
        pending <= PENDING_END;
      end
      if (compare_valid && compare_record) begin
        pending <= PENDING_RECORD;
      end
      if (decides && start) begin
        mode <= MODE_SKIP;
        match_offset <= compare_distance;
        match_length <= 14'd2;
        match_long <= 1'b0;
        match_near <= compare_near;
        source <= compare_source + 11'd2;
      end
      if (decides && !start) begin
        mode <= MODE_IDLE;
        pending <= PENDING_LITERAL;
        pending_literal <= compare_byte;
      end
    end
  end

  // Tokens of this cycle in stream order: the emitted one, then the end marker of a job that this slot closes.
  // A second token waits in the skid register, which is empty whenever a closing slot arrives.
  localparam int TOKEN_BITS = 1 + 2 + POS_W + LEN_W + 8 + 1 + 11 + 4;

  logic [TOKEN_BITS-1:0] emitted;
  logic [TOKEN_BITS-1:0] end_marker;
  logic [TOKEN_BITS-1:0] skid;
  logic [TOKEN_BITS-1:0] next_token;
  logic                  skid_valid;
  logic                  next_valid;
  logic                  emitted_valid;

  assign emitted_valid = emit || emit_record;
  assign end_marker = {1'b0, TOKEN_END, {(TOKEN_BITS - 3){1'b0}}};

  always_comb begin
    emitted = '0;
    emitted[TOKEN_BITS-1] = emit_record;
    emitted[TOKEN_BITS-2 -: 2] = emit_kind;
    if (emit && emit_kind == TOKEN_MATCH) begin
      emitted[TOKEN_BITS-4 -: POS_W + LEN_W] = {match_offset, match_length};
      emitted[15:0] = {match_long, match_quotient, match_remainder};
    end
    if (emit && emit_kind == TOKEN_LITERAL) begin
      emitted[TOKEN_BITS-4 -: POS_W + LEN_W + 8] = {11'd0, 14'd1, pending_literal};
    end
  end

  always_comb begin
    next_valid = skid_valid || emitted_valid || closing;
    next_token = skid_valid ? skid : emitted_valid ? emitted : end_marker;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
      skid <= '0;
    end else begin
      skid_valid <= (skid_valid && (emitted_valid || closing)) || (emitted_valid && closing);
      skid <= skid_valid && emitted_valid ? emitted : end_marker;
    end
  end

  // Token register (cycle 11)
  logic              token_valid;
  logic [1:0]        token_kind;
  logic [POS_W-1:0]  token_offset;
  logic [LEN_W-1:0]  token_length;
  logic [7:0]        token_literal;
  logic              token_record;
  logic              token_long;
  logic [10:0]       token_quotient;
  logic [3:0]        token_remainder;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      token_valid <= 1'b0;
      token_record <= 1'b0;
      token_kind <= TOKEN_LITERAL;
      token_offset <= '0;
      token_length <= '0;
      token_literal <= '0;
      token_long <= 1'b0;
      token_quotient <= '0;
      token_remainder <= '0;
    end else begin
      token_valid <= next_valid && !next_token[TOKEN_BITS-1];
      token_record <= next_valid && next_token[TOKEN_BITS-1];
      {token_kind, token_offset, token_length, token_literal, token_long, token_quotient, token_remainder}
        <= next_token[TOKEN_BITS-2:0];
    end
  end

  // A closing slot needs the skid free; the issue stage lets no second one in while one is on its way
  always_ff @(posedge clk) begin
    if (rst_n && !scan_en) begin
      assert (!(closing && skid_valid))
        else $error("%m: end marker found the skid register full");
    end
  end

  // Stream bytes into the recent-byte register, whole 32-bit words into the history
  logic [31:0] word_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_write <= 1'b0;
      word_number <= '0;
    end else begin
      word_write <= byte_slot && compare_position[1:0] == 2'd3;
      word_number <= compare_position[10:2];
    end
  end

  for (genvar i = 0; i < 16; i++) begin : g_recent
    logic streamed;
    logic recent_clk;

    assign streamed = byte_slot && compare_position[3:0] == 4'(i);

    lzs_clock_gate u_gate (
      .clk(clk),
      .enable(streamed || refill_write[i]),
      .test_enable(scan_en),
      .gated_clk(recent_clk)
    );

    logic [7:0] value;

    always_ff @(posedge recent_clk) begin
      value <= streamed ? compare_byte : refill_data[8*i +: 8];
    end

    assign recent[i] = value;
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      word_data[8*i +: 8] = recent[{word_number[1:0], 2'(i)}];
    end
  end

  // Match-extension prefetch
  logic       prefetch_start;
  logic       prefetch_stop;
  logic       prefetch_even;
  logic       prefetch_odd;
  logic [7:0] prefetch_address;

  assign prefetch_start = starts && !compare_near;
  assign prefetch_stop = match_ends || (starts && compare_near);

  lzs_engine_prefetch u_prefetch (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(scan_en),
    .start(prefetch_start),
    .stop(prefetch_stop),
    .start_word(compare_source[10:2]),
    .start_window(window),
    .source_word(source[10:2]),
    .source_select(source[3:0]),
    .source_used(byte_slot && mode == MODE_EXTEND && !match_near),
    .source_byte(prefetch_byte),
    .even_busy(word_write && !word_number[0]),
    .odd_busy(word_write && word_number[0]),
    .even_read(prefetch_even),
    .odd_read(prefetch_odd),
    .read_address(prefetch_address),
    .even_a_data(even_a_data),
    .odd_a_data(odd_a_data)
  );

  // Packer
  logic packer_busy;

  lzs_engine_packer u_packer (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .token_push(token_valid || token_record),
    .token_code(token_record ? 2'd3 : token_kind),
    .token_literal(token_literal),
    .token_offset(token_offset),
    .token_short(token_length[2:0]),
    .token_long(token_long),
    .token_quotient(token_quotient),
    .token_remainder(token_remainder),
    .token_pop(token_pop),
    .header_push(slot_take && slot_first),
    .header_tunnel(slot_tunnel),
    .header_seq(slot_seq),
    .header_status(slot_status),
    .header_room(header_room),
    .tok_valid(tok_valid),
    .tok_data(tok_data),
    .tok_last(tok_last),
    .tok_bytes(tok_bytes),
    .tok_tunnel(tok_tunnel),
    .tok_seq(tok_seq),
    .tok_status(tok_status),
    .tok_credit(tok_credit),
    .job_done(job_done),
    .busy(packer_busy)
  );

  // Swap, rebuild and sweep
  lzs_engine_load u_load (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .swap_start(swap_start),
    .swap_position(swap_position),
    .swap_length(swap_length),
    .swap_write(swap_write),
    .swap_write_address(swap_write_address),
    .swap_write_data(swap_write_data),
    .swap_read(swap_read),
    .swap_read_address(swap_read_address),
    .swap_read_valid(swap_read_valid),
    .swap_read_data(swap_read_data),
    .swap_done(swap_done),
    .swap_error(swap_error),
    .init_request(init_request),
    .stream_position(stream_position),
    .recent(recent_flat),
    .position_load(position_load),
    .available_load(available_load),
    .available_value(available_value),
    .generation(generation),
    .running(running),
    .sweeping(sweeping),
    .heads_active(load_heads_active),
    .heads_a_write(load_heads_a_write),
    .heads_a_address(load_heads_a_address),
    .heads_a_wdata(load_heads_a_wdata),
    .heads_b_write(load_heads_b_write),
    .heads_b_address(load_heads_b_address),
    .heads_b_wdata(load_heads_b_wdata),
    .history_write(load_history_write),
    .history_write_address(load_history_write_address),
    .history_write_data(load_history_write_data),
    .history_read(load_history_read),
    .history_read_address(load_history_read_address),
    .even_b_data(even_b_data),
    .odd_b_data(odd_b_data),
    .recent_write(refill_write),
    .recent_wdata(refill_data)
  );

  assign init_busy = sweeping;
  assign busy = buffer_busy || reserved != 5'd0 || packer_busy || !running;
  assign merge_allowed = !skid_valid && !hash_closes && !read_closes && !loop_closes && !fetch_closes
                      && !compare_closes;

  // Heads RAM: port B reads for the hash stage, port A writes for the heads read stage
  always_comb begin
    if (load_heads_active) begin
      heads_a_en = load_heads_a_write;
      heads_a_address = load_heads_a_address;
      heads_a_wdata = load_heads_a_wdata;
      heads_b_en = load_heads_b_write;
      heads_b_write = 1'b1;
      heads_b_address = load_heads_b_address;
      heads_b_wdata = load_heads_b_wdata;
    end else begin
      heads_a_en = read_head;
      heads_a_address = read_value;
      heads_a_wdata = {generation, read_position};
      heads_b_en = hash_head && !forward;
      heads_b_write = 1'b0;
      heads_b_address = hash_value;
      heads_b_wdata = '0;
    end
    heads_a_en = heads_a_en && !bist_active;
    heads_b_en = heads_b_en && !bist_active;
  end

  // History RAMs: port A for loads, stream words and prefetch, port B for candidates and read-out
  always_comb begin
    if (load_history_write) begin
      even_a_en = 1'b1;
      even_a_write = 1'b1;
      even_a_address = load_history_write_address;
      even_a_wdata = load_history_write_data[31:0];
      odd_a_en = 1'b1;
      odd_a_write = 1'b1;
      odd_a_address = load_history_write_address;
      odd_a_wdata = load_history_write_data[63:32];
    end else begin
      even_a_en = (word_write && !word_number[0]) || prefetch_even;
      even_a_write = word_write && !word_number[0];
      even_a_address = even_a_write ? word_number[8:1] : prefetch_address;
      even_a_wdata = word_data;
      odd_a_en = (word_write && word_number[0]) || prefetch_odd;
      odd_a_write = word_write && word_number[0];
      odd_a_address = odd_a_write ? word_number[8:1] : prefetch_address;
      odd_a_wdata = word_data;
    end
    if (load_history_read) begin
      even_b_en = 1'b1;
      even_b_address = load_history_read_address;
      odd_b_en = 1'b1;
      odd_b_address = load_history_read_address;
    end else begin
      even_b_en = even_candidate_read;
      even_b_address = even_candidate_address;
      odd_b_en = odd_candidate_read;
      odd_b_address = candidate_word[8:1];
    end
    even_a_en = even_a_en && !bist_active;
    odd_a_en = odd_a_en && !bist_active;
    even_b_en = even_b_en && !bist_active;
    odd_b_en = odd_b_en && !bist_active;
  end

  lzs_sram_2p_256x32 u_history_even (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .a_en(even_a_en),
    .a_write(even_a_write),
    .a_address(even_a_address),
    .a_wdata(even_a_wdata),
    .a_rdata(even_a_rdata),
    .b_en(even_b_en),
    .b_write(1'b0),
    .b_address(even_b_address),
    .b_wdata(32'd0),
    .b_rdata(even_b_rdata),
    .bist_en(bist_en),
    .bist_a_en(bist_a_en[0]),
    .bist_a_write(bist_write),
    .bist_a_address(bist_address[7:0]),
    .bist_a_wdata(bist_wdata),
    .bist_b_en(bist_b_en[0]),
    .bist_b_write(bist_write),
    .bist_b_address(bist_address[7:0]),
    .bist_b_wdata(bist_wdata)
  );

  lzs_sram_2p_256x32 u_history_odd (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .a_en(odd_a_en),
    .a_write(odd_a_write),
    .a_address(odd_a_address),
    .a_wdata(odd_a_wdata),
    .a_rdata(odd_a_rdata),
    .b_en(odd_b_en),
    .b_write(1'b0),
    .b_address(odd_b_address),
    .b_wdata(32'd0),
    .b_rdata(odd_b_rdata),
    .bist_en(bist_en),
    .bist_a_en(bist_a_en[1]),
    .bist_a_write(bist_write),
    .bist_a_address(bist_address[7:0]),
    .bist_a_wdata(bist_wdata),
    .bist_b_en(bist_b_en[1]),
    .bist_b_write(bist_write),
    .bist_b_address(bist_address[7:0]),
    .bist_b_wdata(bist_wdata)
  );

  lzs_sram_2p_512x16 u_heads (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .a_en(heads_a_en),
    .a_write(1'b1),
    .a_address(heads_a_address),
    .a_wdata(heads_a_wdata),
    .a_rdata(heads_a_rdata),
    .b_en(heads_b_en),
    .b_write(heads_b_write),
    .b_address(heads_b_address),
    .b_wdata(heads_b_wdata),
    .b_rdata(heads_b_rdata),
    .bist_en(bist_en),
    .bist_a_en(bist_a_en[2]),
    .bist_a_write(bist_write),
    .bist_a_address(bist_address),
    .bist_a_wdata(bist_wdata[15:0]),
    .bist_b_en(bist_b_en[2]),
    .bist_b_write(bist_write),
    .bist_b_address(bist_address),
    .bist_b_wdata(bist_wdata[15:0])
  );

  // RAM output registers, placed at the macros' pins
  always_ff @(posedge clk) begin
    even_a_data <= even_a_rdata;
    even_b_data <= even_b_rdata;
    odd_a_data <= odd_a_rdata;
    odd_b_data <= odd_b_rdata;
    heads_a_data <= heads_a_rdata;
    head_data <= heads_b_rdata;
  end

  assign bist_a_rdata = {16'd0, heads_a_data, odd_a_data, even_a_data};
  assign bist_b_rdata = {16'd0, head_data, odd_b_data, even_b_data};

endmodule
