// Token packer: tokens wait in a queue behind the token register, each is coded into a piece of up to 32 bits
// (a long match length takes further pieces of eight 1111 nibbles), and pieces fill a 96-bit accumulator.
// A word leaves once 64 bits are ready and a credit is held. The end marker pads the job to a byte, and the
// job's last word leaves before the next job's first piece goes in.
module lzs_engine_packer
  import lzs_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // from the token register
  input  logic                token_push,
  input  logic [1:0]          token_code,
  input  logic [7:0]          token_literal,
  input  logic [10:0]         token_offset,
  input  logic [2:0]          token_short,
  input  logic                token_long,
  input  logic [10:0]         token_quotient,
  input  logic [3:0]          token_remainder,
  output logic                token_pop,

  // job headers, one per job in flight
  input  logic                header_push,
  input  logic [TUNNEL_W-1:0] header_tunnel,
  input  logic [SEQ_W-1:0]    header_seq,
  input  logic [1:0]          header_status,
  output logic                header_room,

  // words
  output logic                tok_valid,
  output logic [63:0]         tok_data,
  output logic                tok_last,
  output logic [BYTES_W-1:0]  tok_bytes,
  output logic [TUNNEL_W-1:0] tok_tunnel,
  output logic [SEQ_W-1:0]    tok_seq,
  output logic [1:0]          tok_status,
  input  logic                tok_credit,

  output logic                job_done,
  output logic                busy
);

  localparam logic [1:0] CODE_LITERAL = 2'd0;
  localparam logic [1:0] CODE_MATCH = 2'd1;
  localparam logic [1:0] CODE_END = 2'd2;
  localparam logic [1:0] CODE_RECORD = 2'd3;
  localparam int TOKEN_W = 2 + 1 + 11 + 11 + 4;
  localparam int HEADER_W = TUNNEL_W + SEQ_W + 2;

  // Token queue
  logic [TOKEN_W-1:0] token_entry;
  logic [TOKEN_W-1:0] token_head;
  logic               token_ready;
  logic [1:0]         head_code;
  logic               head_long;
  logic [10:0]        head_a;
  logic [10:0]        head_b;
  logic [3:0]         head_remainder;

  always_comb begin
    token_entry = '0;
    token_entry[TOKEN_W-1 -: 2] = token_code;
    token_entry[TOKEN_W-3] = token_long;
    if (token_code == CODE_LITERAL) begin
      token_entry[25:15] = {3'd0, token_literal};
    end else begin
      token_entry[25:15] = token_offset;
    end
    token_entry[14:4] = token_long ? token_quotient : {8'd0, token_short};
    token_entry[3:0] = token_remainder;
  end

  lzs_engine_fifo #(
    .WIDTH(TOKEN_W),
    .DEPTH(16)
  ) u_tokens (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(scan_en),
    .push(token_push),
    .push_data(token_entry),
    .pop(token_pop),
    .head(token_head),
    .not_empty(token_ready),
    .count()
  );

  assign head_code = token_head[TOKEN_W-1 -: 2];
  assign head_long = token_head[TOKEN_W-3];
  assign head_a = token_head[25:15];
  assign head_b = token_head[14:4];
  assign head_remainder = token_head[3:0];

  // Job headers
  logic [HEADER_W-1:0] header_head;
  logic                header_ready;
  logic [2:0]          header_count;
  logic                header_pop;

  lzs_engine_fifo #(
    .WIDTH(HEADER_W),
    .DEPTH(4)
  ) u_headers (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(scan_en),
    .push(header_push),
    .push_data({header_tunnel, header_seq, header_status}),
    .pop(header_pop),
    .head(header_head),
    .not_empty(header_ready),
    .count(header_count)
  );

  assign header_room = header_count != 3'd4;
  assign {tok_tunnel, tok_seq, tok_status} = header_head;

  // Piece register
  logic        held_valid;
  logic        held_record;
  logic        held_ends;
  logic [31:0] held_piece;
  logic [5:0]  held_bits;

  // Accumulator state
  logic [95:0]        accumulator;
  logic [6:0]         fill;
  logic               flush;
  logic [BYTES_W-4:0] words_sent;
  logic [BYTES_W-4:0] words_after;
  logic [2:0]         credits;
  logic               rest_active;
  logic [10:0]        rest_ones;
  logic [3:0]         rest_remainder;

  // Word out
  logic send_data;
  logic send_record;
  logic data_last;

  assign data_last = flush && (!fill[6] || fill == 7'd64);
  assign send_data = credits != 3'd0 && (fill[6] || (flush && fill != 7'd0));
  assign send_record = credits != 3'd0 && held_valid && held_record && fill == 7'd0 && !flush;

  assign tok_valid = send_data || send_record;
  assign tok_last = send_record || data_last;
  assign header_pop = tok_valid && tok_last;
  assign job_done = header_pop;

  always_comb begin
    tok_data = '0;
    tok_bytes = '0;
    if (!send_record) begin
      for (int k = 0; k < 8; k++) begin
        tok_data[8*k +: 8] = accumulator[95 - 8*k -: 8];
      end
      // A short last word adds its bytes to a multiple of eight, so they only fill in the low bits
      tok_bytes = data_last && fill != 7'd64 ? {words_sent, fill[5:3]} : {words_after, 3'd0};
    end
  end

  // Room after this cycle's word
  logic [6:0]  fill_after;
  logic [95:0] kept;
  logic        flush_after;

  assign fill_after = !send_data ? fill : fill > 7'd64 ? fill - 7'd64 : 7'd0;
  assign kept = send_data ? {accumulator[31:0], 64'd0} : accumulator;
  assign flush_after = flush && !(send_data && data_last);

  // Next piece, left-aligned in 32 bits
  logic [31:0] piece;
  logic [5:0]  piece_bits;
  logic        piece_valid;
  logic        piece_ends;
  logic        piece_record;
  logic [12:0] offset_field;
  logic [3:0]  offset_bits;
  logic [15:0] length_field;
  logic [4:0]  length_bits;
  logic [3:0]  rest_nibbles;

  always_comb begin
    if (head_a < 11'd128) begin
      offset_field = {2'b11, head_a[6:0], 4'd0};
      offset_bits = 4'd9;
    end else begin
      offset_field = {2'b10, head_a};
      offset_bits = 4'd13;
    end
    if (!head_long) begin
      if (head_b[2:0] < 3'd5) begin
        length_field = {2'(head_b[2:0] - 3'd2), 14'd0};
        length_bits = 5'd2;
      end else begin
        length_field = {2'b11, 2'(head_b[2:0] - 3'd5), 12'd0};
        length_bits = 5'd4;
      end
    end else if (head_b == 11'd0) begin
      length_field = {4'hF, head_remainder, 8'd0};
      length_bits = 5'd8;
    end else if (head_b == 11'd1) begin
      length_field = {8'hFF, head_remainder, 4'd0};
      length_bits = 5'd12;
    end else if (head_b == 11'd2) begin
      length_field = {12'hFFF, head_remainder};
      length_bits = 5'd16;
    end else begin
      length_field = 16'hFFFF;
      length_bits = 5'd16;
    end
  end

  assign rest_nibbles = rest_ones >= 11'd8 ? 4'd8 : 4'(rest_ones);

  always_comb begin
    piece = '0;
    piece_bits = '0;
    piece_valid = 1'b0;
    piece_ends = 1'b0;
    piece_record = 1'b0;
    if (rest_active) begin
      piece_valid = 1'b1;
      if (rest_ones >= 11'd8) begin
        piece = 32'hFFFF_FFFF;
        piece_bits = 6'd32;
      end else begin
        piece = ~(32'hFFFF_FFFF >> {rest_nibbles, 2'b00}) | ({rest_remainder, 28'd0} >> {rest_nibbles, 2'b00});
        piece_bits = {rest_nibbles, 2'b00} + 6'd4;
      end
    end else if (token_ready) begin
      piece_valid = 1'b1;
      case (head_code)
        CODE_LITERAL: begin
          piece = {1'b0, head_a[7:0], 23'd0};
          piece_bits = 6'd9;
        end
        CODE_MATCH: begin
          piece = {offset_field, 19'd0} | ({length_field, 16'd0} >> offset_bits);
          piece_bits = {2'd0, offset_bits} + {1'b0, length_bits};
        end
        CODE_END: begin
          piece = {9'b110000000, 23'd0};
          piece_bits = 6'd9;
          piece_ends = 1'b1;
        end
        CODE_RECORD: begin
          piece_record = 1'b1;
        end
      endcase
    end
  end

  // Append the held piece, and code the next one behind it
  logic        append;
  logic        load;
  logic [6:0]  fill_sum;

  // No piece goes in while a job's last word is pending, so a piece always lands at fill mod 64
  assign append = held_valid && !held_record && !flush && (!fill[6] || send_data);
  assign load = piece_valid && (!held_valid || append || send_record);
  assign token_pop = load && !rest_active;
  assign fill_sum = {1'b0, fill[5:0]} + {1'b0, held_bits};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
      rest_active <= 1'b0;
      rest_ones <= '0;
      rest_remainder <= '0;
    end else begin
      if (append || send_record) begin
        held_valid <= 1'b0;
      end
      if (load) begin
        held_valid <= 1'b1;
        if (rest_active) begin
          rest_active <= rest_ones >= 11'd8;
          rest_ones <= rest_ones - 11'd8;
        end else if (head_code == CODE_MATCH && head_long && head_b >= 11'd3) begin
          rest_active <= 1'b1;
          rest_ones <= head_b - 11'd3;
          rest_remainder <= head_remainder;
        end
      end
    end
  end

  logic held_clk;

  lzs_clock_gate u_held_gate (
    .clk(clk),
    .enable(load),
    .test_enable(scan_en),
    .gated_clk(held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_record <= piece_record;
    held_ends <= piece_ends;
    held_piece <= piece;
    held_bits <= piece_bits;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulator <= '0;
      fill <= '0;
      flush <= 1'b0;
      words_sent <= '0;
      words_after <= 13'd1;
      credits <= 3'(OUT_CREDITS);
    end else begin
      accumulator <= append ? kept | ({held_piece, 64'd0} >> fill[5:0]) : kept;
      fill <= fill_after;
      flush <= flush_after;
      credits <= credits + {2'd0, tok_credit} - {2'd0, tok_valid};
      if (send_data && data_last) begin
        words_sent <= '0;
        words_after <= 13'd1;
      end else if (send_data) begin
        words_sent <= words_after;
        words_after <= words_after + 13'd1;
      end
      if (append) begin
        fill <= held_ends ? {fill_sum[6:3] + {3'd0, fill_sum[2:0] != 3'd0}, 3'd0} : fill_sum;
        flush <= held_ends;
      end
    end
  end

  assign busy = fill != 7'd0 || flush || held_valid || rest_active || token_ready || header_ready;

endmodule
