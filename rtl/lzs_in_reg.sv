// Job input register with a two-beat skid behind it.
// The pins feed the input register directly, and in_ready comes from a flop. A beat
// the dispatcher cannot take moves into the skid, and in_ready stays low until the skid
// is empty again, so a beat accepted in the cycle after a stall is never lost.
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
  logic [1:0]        skid_count;
  logic [BEAT_W-1:0] skid_beat [2];
  logic [BEAT_W-1:0] head;
  logic              skid_pop;
  logic              skid_push;
  logic [1:0]        skid_count_next;

  // Pin register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_valid <= 1'b0;
    end else begin
      pin_valid <= in_valid & in_ready;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_beat <= '0;
    end else if (in_ready) begin
      pin_beat <= {in_data, in_tunnel, in_seq, in_len};
    end
  end

  // Head of the queue
  assign head = (skid_count != 2'd0) ? skid_beat[0] : pin_beat;
  assign beat_valid = (skid_count != 2'd0) | pin_valid;
  assign {beat_data, beat_tunnel, beat_seq, beat_len} = head;

  // Skid
  assign skid_pop = beat_take & (skid_count != 2'd0);
  assign skid_push = pin_valid & ~(beat_take & (skid_count == 2'd0));
  assign skid_count_next = skid_count + {1'b0, skid_push} - {1'b0, skid_pop};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_count <= 2'd0;
    end else begin
      skid_count <= skid_count_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_beat[0] <= '0;
      skid_beat[1] <= '0;
    end else begin
      if (skid_pop) begin
        skid_beat[0] <= skid_beat[1];
      end
      if (skid_push) begin
        if (skid_count_next == 2'd1) begin
          skid_beat[0] <= pin_beat;
        end else begin
          skid_beat[1] <= pin_beat;
        end
      end
    end
  end

  // Ready only with an empty skid, so at most two beats wait behind a stall
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= accept & (skid_count_next == 2'd0);
    end
  end

  assign empty = ~pin_valid & (skid_count == 2'd0);

`ifndef SYNTHESIS
  skid_never_overflows: assert property (@(posedge clk) disable iff (!rst_n) !(skid_count == 2'd2 && skid_push && !skid_pop));
`endif

endmodule
