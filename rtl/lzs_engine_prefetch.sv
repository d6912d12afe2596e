// Source bytes for a match extension at distance 16 or more. Four 32-bit slots, indexed by word number, hold
// the history around the match source: the cycle after a match start two of them take the candidate's words,
// and port A then fetches each following word in a cycle when that RAM writes nothing, while the source is at
// most two words behind it. A fetched word reaches its slot three cycles after the read is issued.
module lzs_engine_prefetch (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  // from the compare stage
  input  logic        start,
  input  logic        stop,
  input  logic [8:0]  start_word,
  input  logic [63:0] start_window,
  input  logic [8:0]  source_word,
  input  logic [3:0]  source_select,
  input  logic        source_used,
  output logic [7:0]  source_byte,

  // port A of the history RAMs
  input  logic        even_busy,
  input  logic        odd_busy,
  output logic        even_read,
  output logic        odd_read,
  output logic [7:0]  read_address,
  input  logic [31:0] even_a_data,
  input  logic [31:0] odd_a_data
);

  logic [31:0] slot [4];
  logic        active;
  logic [8:0]  next_word;
  logic [8:0]  lead;
  logic        issue;

  // Fetch while the source is at most two words behind
  assign lead = next_word - source_word;
  assign issue = active && lead <= 9'd2 && !(next_word[0] ? odd_busy : even_busy);
  assign even_read = issue && !next_word[0];
  assign odd_read = issue && next_word[0];
  assign read_address = next_word[8:1];

  // Reads in flight: RAM access, then the RAM output register
  logic       flight_1;
  logic       flight_2;
  logic [1:0] flight_1_slot;
  logic [1:0] flight_2_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      next_word <= '0;
      flight_1 <= 1'b0;
      flight_2 <= 1'b0;
      flight_1_slot <= '0;
      flight_2_slot <= '0;
    end else begin
      flight_1 <= issue && !start && !stop;
      flight_1_slot <= next_word[1:0];
      flight_2 <= flight_1 && !start && !stop;
      flight_2_slot <= flight_1_slot;
      if (issue) begin
        next_word <= next_word + 9'd1;
      end
      if (stop) begin
        active <= 1'b0;
      end
      if (start) begin
        active <= 1'b1;
        next_word <= start_word + 9'd2;
      end
    end
  end

  // Candidate words, kept one cycle so that the slots fill from a register
  logic        fill;
  logic [1:0]  fill_slot;
  logic [63:0] fill_window;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill <= 1'b0;
      fill_slot <= '0;
      fill_window <= '0;
    end else begin
      fill <= start;
      fill_slot <= start_word[1:0];
      fill_window <= start_window;
    end
  end

  // Slots
  for (genvar i = 0; i < 4; i++) begin : g_slot
    logic        first;
    logic        second;
    logic        returned;
    logic        slot_clk;

    assign first = fill && fill_slot == 2'(i);
    assign second = fill && fill_slot + 2'd1 == 2'(i);
    assign returned = flight_2 && flight_2_slot == 2'(i);

    lzs_clock_gate u_gate (
      .clk(clk),
      .enable(first || second || returned),
      .test_enable(test_enable),
      .gated_clk(slot_clk)
    );

    logic [31:0] word;

    always_ff @(posedge slot_clk) begin
      if (first) begin
        word <= fill_window[31:0];
      end else if (second) begin
        word <= fill_window[63:32];
      end else begin
        word <= flight_2_slot[0] ? odd_a_data : even_a_data;
      end
    end

    assign slot[i] = word;
  end

  assign source_byte = slot[source_select[3:2]][8*source_select[1:0] +: 8];

  // A source byte in use comes from a word that was fetched and has landed in its slot
  always_ff @(posedge clk) begin
    if (rst_n && !test_enable) begin
      assert (!source_used || (lead >= 9'd1 && lead <= 9'd3))
        else $error("%m: match source word not fetched");
      assert (!source_used || !((flight_1 && flight_1_slot == source_word[1:0])
                                || (flight_2 && flight_2_slot == source_word[1:0])))
        else $error("%m: match source word still in flight");
    end
  end

endmodule
