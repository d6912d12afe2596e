// Testbench types, random numbers and the token decoder
`timescale 1ns/1ps
package lzs_tb_pkg;

  localparam int HISTORY_BYTES = 2048;
  localparam int ENGINE_COUNT = 8;
  localparam int TUNNEL_COUNT = 512;

  // Bench-local generator, so every simulator draws the same stimulus for a seed
  class Random;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0)
        state = 1;
      void'(next());
      void'(next());
    endfunction

    function longint unsigned next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state;
    endfunction

    function int unsigned word();
      longint unsigned value = next();
      return int'(value[47:16]);
    endfunction

    // Uniform in low..high, both included
    function int range(int low, int high);
      if (high <= low)
        return low;
      return low + int'(word() % (high - low + 1));
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction

    function logic [7:0] octet();
      return 8'(word());
    endfunction
  endclass

  typedef logic [7:0] bytes_t[$];

  // History of one tunnel as the bench knows it from the job input
  class History;
    logic [7:0] data[HISTORY_BYTES];
    int position = 0;
    int length = 0;

    function new();
      clear();
    endfunction

    function void clear();
      position = 0;
      length = 0;
      foreach (data[i])
        data[i] = 0;
    endfunction

    function void empty_keep_position();
      length = 0;
    endfunction

    function void append(const ref bytes_t job);
      foreach (job[i]) begin
        data[position] = job[i];
        position = (position + 1) % HISTORY_BYTES;
      end
      length = (length + job.size() > HISTORY_BYTES) ? HISTORY_BYTES : length + job.size();
    endfunction

    // True when byte offset (0..2047) of the tunnel's block holds valid history
    function bit valid(int offset);
      int age = (position - 1 - offset + 2 * HISTORY_BYTES) % HISTORY_BYTES;
      return age < length;
    endfunction

    function History copy();
      History other = new();
      other.data = data;
      other.position = position;
      other.length = length;
      return other;
    endfunction
  endclass

  // Result of decoding one job's token stream
  class Decoded;
    string error;
    bytes_t data;
    int literal_count = 0;
    int match_count = 0;
    int history_matches = 0;
    int longest = 0;
    int bits = 0;
  endclass

  // Independent LZS decoder; reads the stream MSB first, bit 7 of each byte first
  class Decoder;
    bytes_t stream;
    int bit_index = 0;

    function int remaining();
      return stream.size() * 8 - bit_index;
    endfunction

    function int take(int count);
      int value = 0;
      for (int i = 0; i < count; i++) begin
        int byte_index = bit_index / 8;
        int shift = 7 - (bit_index % 8);
        value = (value << 1) | ((stream[byte_index] >> shift) & 1);
        bit_index++;
      end
      return value;
    endfunction

    // Decode one job against the tunnel's history before it
    function Decoded decode(bytes_t bytes, History prior, int expected_length);
      Decoded result = new();
      int limit;
      stream = bytes;
      bit_index = 0;
      result.error = "";
      forever begin
        int distance;
        int length;
        int chunk;
        int produced = result.data.size();
        if (remaining() < 1) begin
          result.error = $sformatf("stream of %0d bytes ends before the end marker", stream.size());
          return result;
        end
        if (take(1) == 0) begin
          if (remaining() < 8) begin
            result.error = "stream ends inside a literal";
            return result;
          end
          result.data.push_back(8'(take(8)));
          result.literal_count++;
          continue;
        end
        if (remaining() < 1) begin
          result.error = "stream ends inside a match";
          return result;
        end
        if (take(1) == 1) begin
          if (remaining() < 7) begin
            result.error = "stream ends inside a short offset";
            return result;
          end
          distance = take(7);
          if (distance == 0)
            break;
        end else begin
          if (remaining() < 11) begin
            result.error = "stream ends inside a long offset";
            return result;
          end
          distance = take(11);
          if (distance == 0) begin
            result.error = $sformatf("long offset 0 at output byte %0d", produced);
            return result;
          end
          if (distance < 128) begin
            result.error = $sformatf("offset %0d sent in the long form at output byte %0d", distance, produced);
            return result;
          end
        end

        // Length code
        if (remaining() < 2) begin
          result.error = "stream ends inside a length";
          return result;
        end
        chunk = take(2);
        if (chunk < 3) begin
          length = 2 + chunk;
        end else begin
          if (remaining() < 2) begin
            result.error = "stream ends inside a length";
            return result;
          end
          chunk = take(2);
          if (chunk < 3) begin
            length = 5 + chunk;
          end else begin
            length = 8;
            do begin
              if (remaining() < 4) begin
                result.error = "stream ends inside a long length";
                return result;
              end
              chunk = take(4);
              length += chunk;
            end while (chunk == 15);
          end
        end

        // Copy from history or from this job
        limit = prior.length + produced;
        if (limit > HISTORY_BYTES - 1)
          limit = HISTORY_BYTES - 1;
        if (distance > limit) begin
          result.error = $sformatf("offset %0d at job byte %0d reaches outside the valid history (%0d bytes)",
                                   distance, produced, limit);
          return result;
        end
        if (produced + length > expected_length) begin
          result.error = $sformatf("match of %0d at job byte %0d runs past the job's %0d bytes",
                                   length, produced, expected_length);
          return result;
        end
        if (distance > produced)
          result.history_matches++;
        for (int k = 0; k < length; k++) begin
          int source = result.data.size() - distance;
          if (source >= 0)
            result.data.push_back(result.data[source]);
          else
            result.data.push_back(prior.data[(prior.position + source + 2 * HISTORY_BYTES) % HISTORY_BYTES]);
        end
        result.match_count++;
        if (length > result.longest)
          result.longest = length;
      end

      // End marker, padding and size
      result.bits = bit_index;
      while (bit_index % 8 != 0) begin
        if (take(1) != 0) begin
          result.error = "padding after the end marker is not zero";
          return result;
        end
      end
      if (remaining() != 0) begin
        result.error = $sformatf("%0d bytes follow the end marker", remaining() / 8);
        return result;
      end
      if (result.data.size() != expected_length)
        result.error = $sformatf("decodes to %0d bytes, job has %0d", result.data.size(), expected_length);
      return result;
    endfunction
  endclass

  // One job from the source's side and what the output must show for it
  typedef enum int {
    KIND_NORMAL,
    KIND_SEQUENCE,
    KIND_RULE
  } job_kind_t;

  class Job;
    int id = 0;
    int tunnel = 0;
    int seq = 0;
    int length = 0;
    bytes_t data;

    // Deliberate input-rule breaks, which the source then sends on purpose
    bit second_open = 0;
    bit over_limit = 0;

    // Set by a test to keep the last beat back until it clears the flag
    bit hold_last = 0;

    // Filled when the first beat is accepted
    job_kind_t kind;
    longint first_cycle = 0;
    longint last_cycle = 0;
    int beats_sent = 0;

    // Output as received
    bytes_t compressed;
    int words = 0;
    int status = 0;
    longint first_output_cycle = 0;
    longint done_cycle = 0;
    bit after_load = 0;
    int history_matches = 0;

    function new(int id_value, int tunnel_value, int seq_value, const ref bytes_t bytes);
      id = id_value;
      tunnel = tunnel_value;
      seq = seq_value;
      data = bytes;
      length = bytes.size();
      kind = KIND_NORMAL;
      first_output_cycle = -1;
    endfunction

    function int beats();
      return (length == 0) ? 1 : (length + 7) / 8;
    endfunction

    function logic [63:0] beat(int index);
      logic [63:0] value = '0;
      for (int k = 0; k < 8; k++)
        if (index * 8 + k < length)
          value[8*k +: 8] = data[index * 8 + k];
      return value;
    endfunction
  endclass

endpackage
