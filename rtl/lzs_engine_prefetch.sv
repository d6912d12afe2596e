// Source bytes for a match extension at distance 16 or more.
// Four 32-bit slots hold the history around the match source, indexed by word number. A match start fills
// two of them from the candidate read, and port A of the history RAMs fetches each following word in a
// cycle when that RAM writes nothing, while the source is still two words behind it. A fetched word comes
// back three cycles after its read is issued.
module lzs_engine_prefetch (
  input  logic        clk,
  input  logic        rst_n,

  // from the compare stage
  input  logic        start,
  input  logic        stop,
  input  logic [8:0]  start_word,
  input  logic [31:0] start_first,
  input  logic [31:0] start_second,
  input  logic [8:0]  source_word,
  input  logic [3:0]  source_select,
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
  logic        wanted;
  logic        issue;

  // Fetch while the source is at most two words behind
  assign lead = next_word - source_word;
  assign wanted = active && lead <= 9'd2;
  assign issue = wanted && !(next_word[0] ? odd_busy : even_busy);
  assign even_read = issue && !next_word[0];
  assign odd_read = issue && next_word[0];
  assign read_address = next_word[8:1];

  // Reads in flight: RAM access, then the RAM output register
  logic       flight_1;
  logic       flight_2;
  logic [1:0] flight_1_word;
  logic [1:0] flight_2_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      next_word <= '0;
      flight_1 <= 1'b0;
      flight_2 <= 1'b0;
      flight_1_word <= '0;
      flight_2_word <= '0;
    end else begin
      flight_1 <= issue && !start && !stop;
      flight_1_word <= next_word[1:0];
      flight_2 <= flight_1 && !start && !stop;
      flight_2_word <= flight_1_word;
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

  // Slots
  always_ff @(posedge clk) begin
    if (start) begin
      slot[start_word[1:0]] <= start_first;
      slot[start_word[1:0] + 2'd1] <= start_second;
    end else if (flight_2 && !stop) begin
      slot[flight_2_word] <= flight_2_word[0] ? odd_a_data : even_a_data;
    end
  end

  assign source_byte = slot[source_select[3:2]][8*source_select[1:0] +: 8];

endmodule
