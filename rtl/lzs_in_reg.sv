// Job input register with a one-beat skid beside it.
// The pins feed the head register, which the dispatcher reads directly, and in_ready comes
// from a flop. A beat that arrives while the head is held goes into the skid; in_ready is
// then low until the head has taken the skid's beat. While the input is closed, a skid beat
// of another tunnel may change places with a held head beat, so that a job whose beats have
// all arrived still reaches its engine.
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

  output logic [TUNNEL_W-1:0] skid_tunnel,
  input  logic                skid_pass,

  output logic                empty
);

  localparam int BEAT_W = 64 + TUNNEL_W + SEQ_W + LEN_W;

  logic              pin_valid;
  logic [BEAT_W-1:0] pin_beat;
  logic              head_valid;
  logic [BEAT_W-1:0] head_beat;
  logic              head_load;
  logic              head_fresh;
  logic              skid_valid;
  logic [BEAT_W-1:0] skid_beat;
  logic              skid_valid_next;
  logic              skid_older;
  logic              pass_ready;
  logic              exchange;

  assign pin_valid = in_ready & in_valid;
  assign pin_beat = {in_data, in_tunnel, in_seq, in_len};

  // Exchange of head and skid, decided from flops only. The dispatcher's verdict on the pair is
  // a cycle old, so it is used only while neither beat has moved since. A skid beat that went
  // ahead goes back after one cycle of its own, which restores the order the pins gave.
  assign exchange = skid_valid & ~head_fresh & (skid_older | (~accept & pass_ready));

  // Head register: the skid's beat first, else the pins. The select is a flop, so the
  // dispatcher's late take signal only enables the load.
  assign head_load = ~head_valid | beat_take | exchange;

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

  // Skid, filled from the pins while the head is held, and from the head at an exchange;
  // in_ready is low exactly while it is full, so it never holds a beat that the pins could
  // overwrite. An exchange in a cycle that takes the head beat is an ordinary take.
  assign skid_valid_next = skid_valid ? ~beat_take : (pin_valid & ~head_load);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
      skid_beat <= '0;
      in_ready <= 1'b0;
    end else begin
      skid_valid <= skid_valid_next;
      if (!skid_valid) begin
        skid_beat <= pin_beat;
      end else if (exchange) begin
        skid_beat <= head_beat;
      end
      in_ready <= accept & ~skid_valid_next;
    end
  end

  assign skid_tunnel = skid_beat[SEQ_W+LEN_W +: TUNNEL_W];

  // Exchange state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_fresh <= 1'b0;
      skid_older <= 1'b0;
      pass_ready <= 1'b0;
    end else begin
      head_fresh <= head_load;
      skid_older <= skid_valid_next & (skid_older ^ exchange);
      pass_ready <= skid_valid & skid_pass;
    end
  end

  assign empty = ~skid_valid & ~head_valid;

endmodule
