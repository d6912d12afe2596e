// Job input register with a one-beat skid beside it.
// The pins feed the head register, which the dispatcher reads directly, and in_ready comes
// from a flop. A beat that arrives while the head is held goes into the skid; in_ready is
// then low until the head has taken the skid's beat.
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
  logic              head_valid;
  logic [BEAT_W-1:0] head_beat;
  logic              head_load;
  logic              skid_valid;
  logic [BEAT_W-1:0] skid_beat;
  logic              skid_valid_next;

  assign pin_valid = in_ready & in_valid;
  assign pin_beat = {in_data, in_tunnel, in_seq, in_len};

  // Head register: the skid's beat first, else the pins. The select is a flop, so the
  // dispatcher's late take signal only enables the load.
  assign head_load = ~head_valid | beat_take;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      head_beat <= '0;
    end else if (head_load) begin
      head_valid <= skid_valid | pin_valid;
      head_beat <= skid_valid ? skid_beat : pin_beat;
    end
  end

  assign beat_valid = head_valid;
  assign {beat_data, beat_tunnel, beat_seq, beat_len} = head_beat;

  // Skid, filled from the pins while the head is held; in_ready is low exactly while it is
  // full, so it never holds a beat that the pins could overwrite.
  assign skid_valid_next = skid_valid ? ~head_load : (pin_valid & ~head_load);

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

  assign empty = ~skid_valid & ~head_valid;

endmodule
