// Job input register with a one-beat skid behind it.
// The pins feed the input register directly, and in_ready comes from a flop. A beat the
// dispatcher cannot take moves into the skid while the pins load the next one; in_ready is
// then low, so the input register holds its beat until the skid has been taken.
module lzs_in_reg
  import lzs_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                accept,

  input  logic                in_valid,
  output logic                in_ready,
  input  logic [63:0]         in_data,
  input  logic [TUNNEL_W-1:0] in_tunnel,
  input  logic [SEQ_W-1:0]    in_seq,
  input  logic [LEN_W-1:0]    in_len,

  output logic                beat_valid,
  output logic [63:0]         beat_data,
  output logic [TUNNEL_W-1:0] beat_tunnel,
  output logic [SEQ_W-1:0]    beat_seq,
  output logic [LEN_W-1:0]    beat_len,
  input  logic                beat_take,

  output logic                empty
);

  localparam int BEAT_W = 64 + TUNNEL_W + SEQ_W + LEN_W;

  logic              pin_valid;
  logic [BEAT_W-1:0] pin_beat;
  logic              skid_valid;
  logic [BEAT_W-1:0] skid_beat;
  logic              skid_valid_next;

  // Input register, loaded from the pins while in_ready is high. With in_ready low and the
  // skid empty its beat is the head, which leaves this cycle, taken or into the skid.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_valid <= 1'b0;
      pin_beat <= '0;
    end else if (in_ready) begin
      pin_valid <= in_valid;
      pin_beat <= {in_data, in_tunnel, in_seq, in_len};
    end else if (!skid_valid) begin
      pin_valid <= 1'b0;
    end
  end

  // The skid comes first
  assign beat_valid = skid_valid | pin_valid;
  assign {beat_data, beat_tunnel, beat_seq, beat_len} = skid_valid ? skid_beat : pin_beat;

  // In_ready is high exactly while the skid is empty, so the input register only moves on
  // when its beat is taken or goes into the skid.
  assign skid_valid_next = skid_valid ? ~beat_take : (pin_valid & ~beat_take);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
      skid_beat <= '0;
      in_ready <= 1'b0;
    end else begin
      skid_valid <= skid_valid_next;
      if (!skid_valid) begin
        skid_beat <= pin_beat;
      end
      in_ready <= accept & ~skid_valid_next;
    end
  end

  assign empty = ~skid_valid & ~pin_valid;

endmodule
