// Engine side of a history swap, with the heads rebuild and the heads sweep. A load advances the generation
// and takes the tunnel's position and valid length. Each loaded word goes into both history RAMs through
// port A, and two cycles later its positions 8w and 8w+4 write their heads through the two heads ports. On
// the load where the generation wraps, and after reset or MBIST, a sweep clears the heads instead.
module lzs_engine_load
  import lzs_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // swap port, already selected for this engine
  input  logic              swap_start,
  input  logic [POS_W-1:0]  swap_position,
  input  logic [HLEN_W-1:0] swap_length,
  input  logic              swap_write,
  input  logic [7:0]        swap_write_address,
  input  logic [63:0]       swap_write_data,
  input  logic              swap_read,
  input  logic [7:0]        swap_read_address,
  output logic              swap_read_valid,
  output logic [63:0]       swap_read_data,
  input  logic              swap_done,
  input  logic              swap_error,
  input  logic              init_request,

  // stream state
  input  logic [POS_W-1:0]  stream_position,
  input  logic [127:0]      recent,
  output logic              position_load,
  output logic              available_load,
  output logic [POS_W-1:0]  available_value,
  output logic [GEN_W-1:0]  generation,
  output logic              running,
  output logic              sweeping,

  // heads RAM, both ports write while a rebuild or sweep owns it
  output logic              heads_active,
  output logic              heads_a_write,
  output logic [HASH_W-1:0] heads_a_address,
  output logic [15:0]       heads_a_wdata,
  output logic              heads_b_write,
  output logic [HASH_W-1:0] heads_b_address,
  output logic [15:0]       heads_b_wdata,

  // history RAMs
  output logic              history_write,
  output logic [7:0]        history_write_address,
  output logic [63:0]       history_write_data,
  output logic              history_read,
  output logic [7:0]        history_read_address,
  input  logic [31:0]       even_b_data,
  input  logic [31:0]       odd_b_data,

  // recent-byte refill
  output logic [15:0]       recent_write,
  output logic [127:0]      recent_wdata
);

  logic              loading;
  logic              rebuild;
  logic [POS_W-1:0]  load_position;
  logic [HLEN_W-1:0] load_length;
  logic [7:0]        sweep_count;
  logic              sweep_begin;
  logic [GEN_W-1:0]  advanced;
  logic              wraps;

  assign wraps = generation == 5'd31;
  assign advanced = wraps ? 5'd1 : generation + 5'd1;
  assign sweep_begin = init_request || (swap_start && wraps) || (swap_done && swap_error && wraps);

  // Generation, load and sweep state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      generation <= 5'd1;
      loading <= 1'b0;
      rebuild <= 1'b0;
      sweeping <= 1'b1;
      sweep_count <= '0;
      load_position <= '0;
      load_length <= '0;
    end else begin
      if (swap_start) begin
        generation <= advanced;
        loading <= 1'b1;
        rebuild <= !wraps;
        load_position <= swap_position;
        load_length <= swap_length;
      end
      if (swap_done) begin
        loading <= 1'b0;
        rebuild <= 1'b0;
        if (swap_error) begin
          generation <= advanced;
        end
      end
      if (sweeping) begin
        sweep_count <= sweep_count + 8'd1;
        if (sweep_count == 8'd255) begin
          sweeping <= 1'b0;
        end
      end
      if (sweep_begin) begin
        sweeping <= 1'b1;
        sweep_count <= '0;
      end
      if (init_request) begin
        generation <= 5'd1;
        loading <= 1'b0;
        rebuild <= 1'b0;
      end
    end
  end

  // Stream position and valid length for the pipeline
  assign position_load = swap_start;
  assign available_load = swap_start || (swap_done && swap_error);
  assign available_value = swap_start && !swap_length[HLEN_W-1] ? swap_length[POS_W-1:0]
                         : swap_start ? 11'd2047
                         : 11'd0;

  // History words straight from the swap port
  assign history_write = swap_write;
  assign history_write_address = swap_write_address;
  assign history_write_data = swap_write_data;
  assign history_read = swap_read;
  assign history_read_address = swap_read_address;

  // Loaded word, one cycle later for heads and refill
  logic        loaded_valid;
  logic [7:0]  loaded_address;
  logic [63:0] loaded_data;

  logic        loaded_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loaded_valid <= 1'b0;
    end else begin
      loaded_valid <= swap_write;
    end
  end

  lzs_clock_gate u_loaded_gate (
    .clk(clk),
    .enable(swap_write),
    .test_enable(scan_en),
    .gated_clk(loaded_clk)
  );

  always_ff @(posedge loaded_clk) begin
    loaded_address <= swap_write_address;
    loaded_data <= swap_write_data;
  end

  // Age of each loaded byte behind the newest valid position
  logic [POS_W-1:0] age [8];
  logic [3:0]       in_history;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      age[i] = load_position - 11'd1 - {loaded_address, 3'b000} - 11'(i);
    end
    in_history[0] = {1'b0, age[0]} < load_length;
    in_history[1] = {1'b0, age[1]} < load_length;
    in_history[2] = {1'b0, age[4]} < load_length;
    in_history[3] = {1'b0, age[5]} < load_length;
  end

  // Rebuild: positions 8w (port A) and 8w+4 (port B), the older one gives way on one address.
  // The newest byte pairs with the oldest across the ring seam when L is 2048, so it gets no head.
  logic              low_write;
  logic              high_write;
  logic [HASH_W-1:0] low_hash;
  logic [HASH_W-1:0] high_hash;

  assign low_hash = lzs_hash(loaded_data[7:0], loaded_data[15:8]);
  assign high_hash = lzs_hash(loaded_data[39:32], loaded_data[47:40]);
  assign high_write = loaded_valid && rebuild && in_history[2] && in_history[3] && age[4] != '0;
  assign low_write = loaded_valid && rebuild && in_history[0] && in_history[1] && age[0] != '0
                  && !(high_write && low_hash == high_hash);

  // Rebuild writes leave from registers, because the age compares are too deep to drive the RAM pins
  logic              rebuild_valid;
  logic              rebuild_low;
  logic              rebuild_high;
  logic [HASH_W-1:0] rebuild_low_hash;
  logic [HASH_W-1:0] rebuild_high_hash;
  logic [7:0]        rebuild_address;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rebuild_valid <= 1'b0;
      rebuild_low <= 1'b0;
      rebuild_high <= 1'b0;
      rebuild_low_hash <= '0;
      rebuild_high_hash <= '0;
      rebuild_address <= '0;
    end else begin
      rebuild_valid <= loaded_valid;
      rebuild_low <= low_write;
      rebuild_high <= high_write;
      rebuild_low_hash <= low_hash;
      rebuild_high_hash <= high_hash;
      rebuild_address <= loaded_address;
    end
  end

  always_comb begin
    heads_active = sweeping || rebuild_valid;
    if (sweeping) begin
      heads_a_write = 1'b1;
      heads_a_address = {sweep_count, 1'b0};
      heads_a_wdata = '0;
      heads_b_write = 1'b1;
      heads_b_address = {sweep_count, 1'b1};
      heads_b_wdata = '0;
    end else begin
      heads_a_write = rebuild_low;
      heads_a_address = rebuild_low_hash;
      heads_a_wdata = {generation, rebuild_address, 3'b000};
      heads_b_write = rebuild_high;
      heads_b_address = rebuild_high_hash;
      heads_b_wdata = {generation, rebuild_address, 3'b100};
    end
  end

  // Refill of the newest 16 positions
  always_comb begin
    recent_write = '0;
    recent_wdata = '0;
    for (int i = 0; i < 8; i++) begin
      if (loaded_valid && age[i] < 11'd16) begin
        recent_write[{loaded_address[0], 3'(i)}] = 1'b1;
      end
      recent_wdata[8*i +: 8] = loaded_data[8*i +: 8];
      recent_wdata[64 + 8*i +: 8] = loaded_data[8*i +: 8];
    end
  end

  // Open word of the outgoing tunnel: bytes before its position in the last 32-bit word are only in
  // the recent-byte register, because the engine writes whole words, so the read-out takes them from here.
  // A load refills that register, so the load keeps its own copy from swap_start.
  logic [POS_W-1:0] saved_position;
  logic [31:0]      saved_word;
  logic [POS_W-1:0] open_position;
  logic [31:0]      open_word;
  logic [31:0]      live_word;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      live_word[8*i +: 8] = recent[8*{stream_position[3:2], 2'(i)} +: 8];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      saved_position <= '0;
      saved_word <= '0;
    end else if (swap_start) begin
      saved_position <= stream_position;
      saved_word <= live_word;
    end
  end

  assign open_position = loading ? saved_position : stream_position;
  assign open_word = loading ? saved_word : live_word;

  // Read-out: RAM, then its output register, then this merge
  logic       read_1;
  logic       read_2;
  logic [7:0] read_1_address;
  logic [7:0] read_2_address;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_1 <= 1'b0;
      read_2 <= 1'b0;
      read_1_address <= '0;
      read_2_address <= '0;
    end else begin
      read_1 <= swap_read;
      read_2 <= read_1;
      read_1_address <= swap_read_address;
      read_2_address <= read_1_address;
    end
  end

  always_comb begin
    swap_read_valid = read_2;
    swap_read_data = {odd_b_data, even_b_data};
    for (int i = 0; i < 3; i++) begin
      if (read_2_address == open_position[10:3] && 2'(i) < open_position[1:0]) begin
        if (open_position[2]) begin
          swap_read_data[32 + 8*i +: 8] = open_word[8*i +: 8];
        end else begin
          swap_read_data[8*i +: 8] = open_word[8*i +: 8];
        end
      end
    end
  end

  assign running = !loading && !sweeping && !loaded_valid && !rebuild_valid;

  // A rebuild would meet the sweep on both heads ports
  always_ff @(posedge clk) begin
    if (rst_n && !scan_en) begin
      assert (!(swap_start && sweeping))
        else $error("%m: load started while the heads sweep runs");
    end
  end

endmodule
