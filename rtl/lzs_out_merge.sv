// Output merger: token words of all engines, and the dispatcher's error records, onto out_*.
// Each engine owns an OUT_CREDITS-word buffer that its partition fills only with a credit, and every word
// leaving a buffer returns one. The record register goes first, the buffers follow in round robin, and the
// output register loads whenever it is empty or being accepted, so out_* carries a word in every cycle that
// out_ready allows. Per-tunnel order across engines is kept by the dispatcher's idle rule.
module lzs_out_merge
  import lzs_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // token lanes, engine n in slice n
  input  logic [NUM_ENGINES-1:0]          tok_valid,
  input  logic [64*NUM_ENGINES-1:0]       tok_data,
  input  logic [NUM_ENGINES-1:0]          tok_last,
  input  logic [BYTES_W*NUM_ENGINES-1:0]  tok_bytes,
  input  logic [TUNNEL_W*NUM_ENGINES-1:0] tok_tunnel,
  input  logic [SEQ_W*NUM_ENGINES-1:0]    tok_seq,
  input  logic [2*NUM_ENGINES-1:0]        tok_status,
  output logic [NUM_ENGINES-1:0]          tok_credit,

  // error records from the dispatcher
  input  logic                direct_valid,
  output logic                direct_ready,
  input  logic [TUNNEL_W-1:0] direct_tunnel,
  input  logic [SEQ_W-1:0]    direct_seq,
  input  logic [1:0]          direct_status,

  output logic [NUM_ENGINES-1:0] job_left,
  output logic                   idle,

  // In test the partitions' outputs carry scan data, so the checks below stand down
  input  logic                   scan_mode,

  // output port
  output logic                out_valid,
  input  logic                out_ready,
  output logic [63:0]         out_data,
  output logic [TUNNEL_W-1:0] out_tunnel,
  output logic [SEQ_W-1:0]    out_seq,
  output logic [BYTES_W-1:0]  out_bytes,
  output logic                out_last,
  output logic [1:0]          out_status
);

  localparam int WORD_W = 64 + 1 + BYTES_W + TUNNEL_W + SEQ_W + 2;
  localparam int SOURCES = NUM_ENGINES + 1;
  localparam int SOURCE_W = $clog2(SOURCES);
  localparam int SLOT_W = (OUT_CREDITS > 1) ? $clog2(OUT_CREDITS) : 1;
  localparam int COUNT_W = $clog2(OUT_CREDITS + 1);

  // Output register and the advance condition
  logic                advance;
  logic [SOURCES-1:0]  request;
  logic [SOURCES-1:0]  grant;
  logic [SOURCE_W-1:0] grant_index;
  logic [SOURCE_W-1:0] out_source;
  logic [WORD_W-1:0]   word [SOURCES];
  logic [WORD_W-1:0]   chosen;

  assign advance = (|request) && (!out_valid || out_ready);

  function automatic logic [SLOT_W-1:0] next_slot(input logic [SLOT_W-1:0] slot);
    next_slot = (slot == SLOT_W'(OUT_CREDITS - 1)) ? '0 : slot + SLOT_W'(1);
  endfunction

  // Engine buffers. An engine takes a new tunnel only once its last word has left here, so
  // the words in one buffer share a tunnel, which is kept once per engine.
  localparam int ENTRY_W = WORD_W - TUNNEL_W;

  logic [ENTRY_W-1:0]  buffer [NUM_ENGINES][OUT_CREDITS];
  logic [TUNNEL_W-1:0] buffer_tunnel [NUM_ENGINES];
  logic [ENTRY_W-1:0]  head_entry [NUM_ENGINES];
  // The slot pointers are packed. As unpacked arrays of single bits, the sign-off's RTL reader numbered
  // them from the other end than synthesis, and its register pairing failed on the whole merger.
  logic [NUM_ENGINES-1:0][SLOT_W-1:0] write_slot;
  logic [NUM_ENGINES-1:0][SLOT_W-1:0] read_slot;
  logic [COUNT_W-1:0] fill [NUM_ENGINES];

  for (genvar n = 0; n < NUM_ENGINES; n++) begin : g_buffer
    logic take;
    logic pop;

    assign take = tok_valid[n];
    assign pop = advance && grant[n];
    assign request[n] = fill[n] != '0;
    assign head_entry[n] = buffer[n][(OUT_CREDITS > 1) ? read_slot[n] : '0];
    assign word[n] = {head_entry[n][ENTRY_W-1:SEQ_W+2], buffer_tunnel[n], head_entry[n][SEQ_W+1:0]};

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        write_slot[n] <= '0;
        read_slot[n] <= '0;
        fill[n] <= '0;
        tok_credit[n] <= 1'b0;
      end else begin
        if (take) begin
          write_slot[n] <= next_slot(write_slot[n]);
        end
        if (pop) begin
          read_slot[n] <= next_slot(read_slot[n]);
        end
        fill[n] <= fill[n] + COUNT_W'(take) - COUNT_W'(pop);
        tok_credit[n] <= pop;
      end
    end

    always_ff @(posedge clk) begin
      if (take) begin
        buffer[n][(OUT_CREDITS > 1) ? write_slot[n] : '0] <= {tok_data[64*n +: 64], tok_last[n], tok_bytes[BYTES_W*n +: BYTES_W],
                                     tok_seq[SEQ_W*n +: SEQ_W], tok_status[2*n +: 2]};
        buffer_tunnel[n] <= tok_tunnel[TUNNEL_W*n +: TUNNEL_W];
      end
    end

    // A partition sends only with a credit
    property no_overflow;
      @(posedge clk) disable iff (!rst_n || scan_mode) take |-> fill[n] != COUNT_W'(OUT_CREDITS) || pop;
    endproperty
    assert property (no_overflow);

    property one_tunnel;
      @(posedge clk) disable iff (!rst_n || scan_mode) take && fill[n] != '0 && !(pop && fill[n] == COUNT_W'(1))
        |-> tok_tunnel[TUNNEL_W*n +: TUNNEL_W] == buffer_tunnel[n];
    endproperty
    assert property (one_tunnel);
  end

  // Record register for the dispatcher
  logic                record_valid;
  logic [TUNNEL_W-1:0] record_tunnel;
  logic [SEQ_W-1:0]    record_seq;
  logic [1:0]          record_status;

  assign direct_ready = !record_valid;
  assign request[NUM_ENGINES] = record_valid;
  assign word[NUM_ENGINES] = {64'd0, 1'b1, {BYTES_W{1'b0}}, record_tunnel, record_seq, record_status};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_valid <= 1'b0;
      record_tunnel <= '0;
      record_seq <= '0;
      record_status <= '0;
    end else begin
      if (direct_valid && direct_ready) begin
        record_valid <= 1'b1;
        record_tunnel <= direct_tunnel;
        record_seq <= direct_seq;
        record_status <= direct_status;
      end else if (advance && grant[NUM_ENGINES]) begin
        record_valid <= 1'b0;
      end
    end
  end

  // A held record goes first. The dispatcher frees its tunnel once the record is here, so the tunnel's
  // next job may already be queued in an engine buffer behind it.
  // Engines in round robin: the lowest requester above the last grant, else the lowest of all.
  logic [NUM_ENGINES-1:0] above;
  logic [NUM_ENGINES-1:0] masked;
  logic [NUM_ENGINES-1:0] pick_from;
  logic [NUM_ENGINES-1:0] engine_grant;

  assign masked = request[NUM_ENGINES-1:0] & above;
  assign pick_from = (masked != '0) ? masked : request[NUM_ENGINES-1:0];
  assign engine_grant = pick_from & (~pick_from + NUM_ENGINES'(1));
  assign grant = record_valid ? {1'b1, {NUM_ENGINES{1'b0}}} : {1'b0, engine_grant};

  always_comb begin
    grant_index = '0;
    for (int i = 0; i < SOURCES; i++) begin
      if (grant[i]) begin
        grant_index = SOURCE_W'(i);
      end
    end
  end

  always_comb begin
    chosen = '0;
    for (int i = 0; i < SOURCES; i++) begin
      chosen = chosen | (word[i] & {WORD_W{grant[i]}});
    end
  end

  // Output port registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_last <= 1'b0;
      out_data <= '0;
      out_bytes <= '0;
      out_tunnel <= '0;
      out_seq <= '0;
      out_status <= '0;
      out_source <= '0;
      above <= '0;
    end else begin
      if (advance) begin
        out_valid <= 1'b1;
        {out_data, out_last, out_bytes, out_tunnel, out_seq, out_status} <= chosen;
        out_source <= grant_index;
        if (!record_valid) begin
          above <= ~((engine_grant << 1) - NUM_ENGINES'(1));
        end
      end else if (out_ready) begin
        out_valid <= 1'b0;
      end
    end
  end

  // Job completion, the cycle after its last word is accepted
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      job_left <= '0;
      idle <= 1'b1;
    end else begin
      for (int n = 0; n < NUM_ENGINES; n++) begin
        job_left[n] <= out_valid && out_ready && out_last && out_source == SOURCE_W'(n);
      end
      idle <= request == '0 && !out_valid;
    end
  end

endmodule
