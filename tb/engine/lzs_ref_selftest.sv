// Reference model against token streams typed in from the compression rules
module lzs_ref_selftest;
  import lzs_ref_pkg::*;

  int failures = 0;
  int checks = 0;

  function automatic void text_bytes(input string text, ref logic [7:0] bytes[$]);
    bytes.delete();
    for (int i = 0; i < text.len(); i++) begin
      bytes.push_back(text[i]);
    end
  endfunction

  // Bit string with spaces, padded with zeros to a byte
  function automatic void bits_to_bytes(input string text, ref logic [7:0] bytes[$]);
    bit bits[$];
    bytes.delete();
    for (int i = 0; i < text.len(); i++) begin
      if (text[i] == "0") bits.push_back(1'b0);
      if (text[i] == "1") bits.push_back(1'b1);
    end
    while (bits.size() % 8 != 0) bits.push_back(1'b0);
    for (int i = 0; i < bits.size(); i += 8) begin
      logic [7:0] value;
      for (int b = 0; b < 8; b++) value[7 - b] = bits[i + b];
      bytes.push_back(value);
    end
  endfunction

  function automatic string literal_bits(input logic [7:0] value);
    return $sformatf("0 %08b ", value);
  endfunction

  function automatic void report(input string name, input string fault);
    checks++;
    if (fault == "") begin
      $display("PASS %s", name);
    end else begin
      failures++;
      $display("FAIL %s: %s", name, fault);
    end
  endfunction

  // Words against expected stream bytes, out_bytes and last, then a decode back to the input
  function automatic string compare_words(ref ref_word_t words[$], ref logic [7:0] expected[$],
                                          input logic [7:0] data[$], input logic [7:0] prior[$]);
    int word_count;
    logic [63:0] payload[$];
    logic [7:0] decoded[$];
    string fault;

    word_count = (expected.size() + 7) / 8;
    if (words.size() != word_count) begin
      return $sformatf("%0d words, expected %0d", words.size(), word_count);
    end
    for (int w = 0; w < word_count; w++) begin
      logic [63:0] want;
      int bytes_so_far;
      want = '0;
      for (int k = 0; k < 8; k++) begin
        if (8 * w + k < expected.size()) want[8 * k +: 8] = expected[8 * w + k];
      end
      bytes_so_far = (w == word_count - 1) ? expected.size() : 8 * (w + 1);
      if (words[w].data !== want) begin
        return $sformatf("word %0d is %016h, expected %016h", w, words[w].data, want);
      end
      if (words[w].bytes !== 16'(bytes_so_far)) begin
        return $sformatf("word %0d out_bytes %0d, expected %0d", w, words[w].bytes, bytes_so_far);
      end
      if (words[w].last !== (w == word_count - 1)) begin
        return $sformatf("word %0d last %0b", w, words[w].last);
      end
      payload.push_back(words[w].data);
    end

    fault = ref_decode(payload, expected.size(), prior, decoded);
    if (fault != "") return {"decode: ", fault};
    if (decoded.size() != data.size()) begin
      return $sformatf("decoded %0d bytes, expected %0d", decoded.size(), data.size());
    end
    foreach (data[i]) begin
      if (decoded[i] !== data[i]) return $sformatf("decoded byte %0d differs", i);
    end
    return "";
  endfunction

  // One job on an engine against a hand-typed bit string
  function automatic void check_job(input string name, lzs_ref_engine engine, input logic [7:0] data[$],
                                    input string expected_bits);
    logic [7:0] expected[$];
    logic [7:0] prior[$];
    ref_word_t words[$];

    engine.valid_history(prior);
    engine.compress(data, 9'd5, 16'd77, REF_STATUS_DONE, words);
    bits_to_bytes(expected_bits, expected);
    report(name, compare_words(words, expected, data, prior));
  endfunction

  function automatic void repeat_pair(input int count, ref logic [7:0] data[$]);
    data.delete();
    for (int i = 0; i < count; i++) data.push_back(i % 2 == 0 ? "A" : "B");
  endfunction

  function automatic string match_bits(input int offset, input string length_code);
    if (offset < 128) return $sformatf("1 1 %07b %s ", offset, length_code);
    return $sformatf("1 0 %011b %s ", offset, length_code);
  endfunction

  localparam string END_MARKER = "110000000";
  localparam string LITERAL_A = "0 01000001 ";
  localparam string LITERAL_B = "0 01000010 ";

  initial begin
    lzs_ref_engine engine;
    lzs_ref_tunnels tunnels;
    logic [7:0] data[$];
    logic [7:0] expected[$];
    ref_word_t words[$];
    ref_word_t words_swept[$];
    string expected_bits;
    logic [1:0] status;
    logic [7:0] empty[$];

    // Packing typed to the byte
    engine = new();
    text_bytes("AB", data);
    engine.compress(data, 9'd3, 16'd9, REF_STATUS_DONE, words);
    expected = '{8'h20, 8'h90, 8'hB0, 8'h00};
    report("bytes of two literals", compare_words(words, expected, data, empty));
    report("word fields", (words[0].tunnel == 9'd3 && words[0].seq == 16'd9 && words[0].status == 2'd0)
           ? "" : "tunnel, seq or status");

    engine = new();
    text_bytes("ABAB", data);
    words.delete();
    engine.compress(data, 9'd3, 16'd9, REF_STATUS_DONE, words);
    expected = '{8'h20, 8'h90, 8'hB0, 8'h46, 8'h00};
    report("bytes of a 2-byte match", compare_words(words, expected, data, empty));

    // Literals only
    engine = new();
    text_bytes("AB", data);
    check_job("literals only", engine, data, {LITERAL_A, LITERAL_B, END_MARKER});

    // Match lengths on a repeat of period 2
    engine = new();
    repeat_pair(4, data);
    check_job("length 2", engine, data, {LITERAL_A, LITERAL_B, match_bits(2, "00"), END_MARKER});

    engine = new();
    repeat_pair(5, data);
    check_job("length 3", engine, data, {LITERAL_A, LITERAL_B, match_bits(2, "01"), END_MARKER});

    engine = new();
    repeat_pair(7, data);
    check_job("length 5", engine, data, {LITERAL_A, LITERAL_B, match_bits(2, "1100"), END_MARKER});

    engine = new();
    repeat_pair(9, data);
    check_job("length 7", engine, data, {LITERAL_A, LITERAL_B, match_bits(2, "1110"), END_MARKER});

    engine = new();
    repeat_pair(10, data);
    check_job("length 8", engine, data, {LITERAL_A, LITERAL_B, match_bits(2, "1111 0000"), END_MARKER});

    engine = new();
    repeat_pair(24, data);
    check_job("length 22", engine, data, {LITERAL_A, LITERAL_B, match_bits(2, "1111 1110"), END_MARKER});

    engine = new();
    repeat_pair(25, data);
    check_job("length 23", engine, data, {LITERAL_A, LITERAL_B, match_bits(2, "1111 1111 0000"), END_MARKER});

    engine = new();
    repeat_pair(39, data);
    check_job("length 37", engine, data, {LITERAL_A, LITERAL_B, match_bits(2, "1111 1111 1110"), END_MARKER});

    engine = new();
    repeat_pair(40, data);
    check_job("length 38", engine, data,
              {LITERAL_A, LITERAL_B, match_bits(2, "1111 1111 1111 0000"), END_MARKER});

    // A run of one byte: offset 1 from the second byte on
    engine = new();
    data.delete();
    repeat (6) data.push_back("z");
    check_job("run of one byte", engine, data, {literal_bits("z"), match_bits(1, "1100"), END_MARKER});

    // Offsets 127 and 128: bytes 0 to 126 (or 127) have distinct pairs, then bytes 0 and 1 again
    engine = new();
    data.delete();
    expected_bits = "";
    for (int i = 0; i < 127; i++) begin
      data.push_back(8'(i));
      expected_bits = {expected_bits, literal_bits(8'(i))};
    end
    data.push_back(8'd0);
    data.push_back(8'd1);
    check_job("offset 127", engine, data, {expected_bits, match_bits(127, "00"), END_MARKER});

    engine = new();
    data.delete();
    expected_bits = "";
    for (int i = 0; i < 128; i++) begin
      data.push_back(8'(i));
      expected_bits = {expected_bits, literal_bits(8'(i))};
    end
    data.push_back(8'd0);
    data.push_back(8'd1);
    check_job("offset 128", engine, data, {expected_bits, match_bits(128, "00"), END_MARKER});

    // Heads rebuilt at 8w and 8w+4 only: EFGH matches, BCDE does not
    engine = new();
    text_bytes("ABCDEFGHIJKLMNOP", data);
    engine.load_start(16, 16);
    engine.load_word(0, {data[7], data[6], data[5], data[4], data[3], data[2], data[1], data[0]});
    engine.load_word(1, {data[15], data[14], data[13], data[12], data[11], data[10], data[9], data[8]});
    engine.load_done(1'b0);
    report("rebuild writes", engine.rebuild_writes == 4 ? "" : $sformatf("%0d writes", engine.rebuild_writes));
    text_bytes("EFGHX", data);
    check_job("match into loaded history", engine, data, {match_bits(12, "10"), literal_bits("X"), END_MARKER});
    text_bytes("BCDE", data);
    check_job("no head at 8w+1", engine, data,
              {literal_bits("B"), literal_bits("C"), literal_bits("D"), literal_bits("E"), END_MARKER});

    // Only part of a word valid: positions 8 to 15 of 16 loaded words
    engine = new();
    text_bytes("ABCDEFGHIJKLMNOP", data);
    engine.load_start(16, 8);
    engine.load_word(0, {data[7], data[6], data[5], data[4], data[3], data[2], data[1], data[0]});
    engine.load_word(1, {data[15], data[14], data[13], data[12], data[11], data[10], data[9], data[8]});
    engine.load_done(1'b0);
    text_bytes("EFMNO", data);
    check_job("no head outside valid history", engine, data,
              {literal_bits("E"), literal_bits("F"), match_bits(6, "01"), END_MARKER});

    // Both positions of a word on one head: the write of 8w+4 wins
    engine = new();
    text_bytes("ABCDABCD", data);
    engine.load_start(8, 8);
    engine.load_word(0, {data[7], data[6], data[5], data[4], data[3], data[2], data[1], data[0]});
    engine.load_done(1'b0);
    report("rebuild suppression", engine.rebuild_suppressed == 1 ? "" : "no suppressed write");
    text_bytes("ABZ", data);
    check_job("head of 8w+4 kept", engine, data, {match_bits(4, "00"), literal_bits("Z"), END_MARKER});

    // Full history: the newest byte (P-1 = 8) gets no head, although P is valid too
    engine = new();
    engine.load_start(9, 2048);
    for (int w = 0; w < 256; w++) engine.load_word(w, w == 1 ? 64'h5858 : 64'h0);
    engine.load_done(1'b0);
    text_bytes("XXX", data);
    check_job("no head for the newest byte", engine, data, {literal_bits("X"), match_bits(1, "00"), END_MARKER});

    // Load order: every covering block once, from the oldest byte's block
    begin
      int addresses[$];
      ref_load_order(9, 2048, addresses);
      report("load order, full history", (addresses.size() == 256 && addresses[0] == 0 && addresses[255] == 255)
             ? "" : $sformatf("%0d words from %0d", addresses.size(), addresses[0]));
      ref_load_order(4, 2040, addresses);
      report("load order, one shared block", (addresses.size() == 256 && addresses[0] == 0) ? "" : "wrong");
      ref_load_order(100, 200, addresses);
      report("load order, wrapping", (addresses.size() == 28 && addresses[0] == 242 && addresses[27] == 13)
             ? "" : $sformatf("%0d words from %0d to %0d", addresses.size(), addresses[0], addresses[$]));
    end

    // Generation 31: the load sweeps and skips the rebuild
    engine = new();
    for (int i = 0; i < 30; i++) begin
      engine.load_start(0, 0);
      engine.load_done(1'b0);
    end
    report("generation after 30 loads", engine.generation == 5'd31 ? "" : $sformatf("%0d", engine.generation));
    text_bytes("ABCDEFGHIJKLMNOP", data);
    engine.load_start(16, 16);
    engine.load_word(0, {data[7], data[6], data[5], data[4], data[3], data[2], data[1], data[0]});
    engine.load_word(1, {data[15], data[14], data[13], data[12], data[11], data[10], data[9], data[8]});
    engine.load_done(1'b0);
    report("sweep load", (engine.generation == 5'd1 && engine.rebuild_writes == 0) ? "" : "rebuilt");
    text_bytes("EFGHX", data);
    check_job("no match after a sweep load", engine, data,
              {literal_bits("E"), literal_bits("F"), literal_bits("G"), literal_bits("H"), literal_bits("X"),
               END_MARKER});

    // A failed load empties the history
    engine = new();
    engine.load_start(16, 16);
    engine.load_word(0, 64'h4847464544434241);
    engine.load_done(1'b1);
    report("failed load", (engine.length == 0 && engine.generation == 5'd3) ? "" : "length or generation");
    text_bytes("ABCDAB", data);
    check_job("job after a failed load", engine, data,
              {literal_bits("A"), literal_bits("B"), literal_bits("C"), literal_bits("D"), match_bits(4, "00"),
               END_MARKER});

    // Second job of a tunnel matches into the first
    engine = new();
    text_bytes("HELLO", data);
    check_job("first job", engine, data,
              {literal_bits("H"), literal_bits("E"), literal_bits("L"), literal_bits("L"), literal_bits("O"),
               END_MARKER});
    text_bytes("HELLO", data);
    check_job("second job", engine, data, {match_bits(5, "1100"), END_MARKER});
    report("position and length", (engine.position == 10 && engine.length == 10) ? "" : "wrong");

    // Head written exactly 2048 positions back: offset 0 is never a candidate
    engine = new();
    data.delete();
    data.push_back(8'h01);
    data.push_back(8'h00);
    for (int i = 2; i < 2048; i++) data.push_back(8'(i));
    data.push_back(8'h01);
    data.push_back(8'h00);
    words.delete();
    engine.compress(data, 9'd1, 16'd1, REF_STATUS_DONE, words);
    begin
      logic [63:0] payload[$];
      logic [7:0] decoded[$];
      string fault;
      int size;
      foreach (words[i]) payload.push_back(words[i].data);
      fault = ref_decode(payload, int'(words[words.size() - 1].bytes), empty, decoded);
      if (fault == "" && decoded != data) fault = "decoded bytes differ";
      size = engine.tokens.size();
      if (fault == "" && !(engine.tokens[size - 3].kind == REF_TOKEN_LITERAL && engine.tokens[size - 3].last_byte == 2048
                           && engine.tokens[size - 2].kind == REF_TOKEN_LITERAL)) begin
        fault = "byte 2048 is not a literal";
      end
      report("no offset 0 at 2048 positions", fault);
    end

    // Zero-length record
    words.delete();
    engine.record(9'd4, 16'd12, REF_STATUS_REJECT_SEQUENCE, words);
    report("record word", (words.size() == 1 && words[0].data == 0 && words[0].bytes == 0 && words[0].last
                           && words[0].status == 2'd2) ? "" : "fields");

    // Sequence and history-reset rules
    tunnels = new();
    status = tunnels.admit(7, 16'd100, 10);
    report("first job synchronizes", status == REF_STATUS_DONE ? "" : $sformatf("status %0d", status));
    status = tunnels.admit(7, 16'd101, 10);
    report("next in sequence", status == REF_STATUS_DONE ? "" : $sformatf("status %0d", status));
    status = tunnels.admit(7, 16'd103, 10);
    report("gap rejected", status == REF_STATUS_REJECT_SEQUENCE ? "" : $sformatf("status %0d", status));
    status = tunnels.admit(7, 16'd104, 10);
    report("resynchronized", status == REF_STATUS_DONE ? "" : $sformatf("status %0d", status));
    status = tunnels.admit(7, 16'd105, 0);
    report("zero length rejected", status == REF_STATUS_REJECT_RULE ? "" : $sformatf("status %0d", status));
    status = tunnels.admit(7, 16'd105, 10);
    report("accepted after a rule reject", status == REF_STATUS_DONE ? "" : $sformatf("status %0d", status));
    tunnels.history_reset(7);
    status = tunnels.take_status(7);
    report("history reset status", status == REF_STATUS_HISTORY_RESET ? "" : $sformatf("status %0d", status));
    status = tunnels.take_status(7);
    report("history reset once", status == REF_STATUS_DONE ? "" : $sformatf("status %0d", status));

    // Reload: rebuilt and swept variants differ until the output settles them
    text_bytes("ABCDEFGHIJKLMNOP", data);
    tunnels.compress(9, 16'd1, REF_STATUS_DONE, data, words, words_swept);
    report("resident job", words_swept.size() == 0 ? "" : "ambiguous");
    tunnels.load(9);
    report("reload ambiguous", tunnels.ambiguous(9) ? "" : "settled");
    text_bytes("EFGHX", data);
    tunnels.compress(9, 16'd2, REF_STATUS_DONE, data, words, words_swept);
    bits_to_bytes({match_bits(12, "10"), literal_bits("X"), END_MARKER}, expected);
    report("rebuilt variant", compare_words(words, expected, data, '{"A", "B", "C", "D", "E", "F", "G", "H", "I",
                                                                    "J", "K", "L", "M", "N", "O", "P"}));
    report("variants differ", words[0].data != words_swept[0].data ? "" : "same");
    tunnels.settle(9, 1'b0);
    report("settled", (!tunnels.ambiguous(9) && tunnels.length(9) == 21) ? "" : "still ambiguous");

    // Write-back beats against the tunnel's history
    begin
      string fault;
      logic [127:0] beat;
      fault = tunnels.write_beat(9 * 2048, 128'h504f4e4d4c4b4a494847464544434241);
      report("write-back beat", fault);
      beat = tunnels.read_beat(9 * 2048);
      report("memory read", beat[7:0] == 8'h41 ? "" : "wrong byte");
      fault = tunnels.write_beat(9 * 2048 + 32, 128'h0);
      report("write-back outside valid history", fault);
      fault = tunnels.write_beat(9 * 2048, 128'h504f4e4d4c4b4a4948474645444342ff);
      report("wrong write-back byte seen", fault != "" ? "" : "not seen");
    end

    $display("FIGURE selftest_checks %0d", checks);
    if (failures != 0) begin
      $display("BENCH FAIL %0d of %0d checks", failures, checks);
      $fatal(1, "reference model self-test failed");
    end
    $display("BENCH PASS %0d checks", checks);
    $finish;
  end

endmodule
