// Shared sizes, codes and the hash
package lzs_pkg;

  // Sizing: engines per partition (accepted 1 to 2)
  localparam int ENGINES_PER_PART = 2;
  localparam int PARTITIONS = 4;
  localparam int NUM_ENGINES = PARTITIONS * ENGINES_PER_PART;

  // Flow control depths
  localparam int IN_BUFFER_BEATS = 8;
  localparam int OUT_CREDITS = 2;

  // Field widths
  localparam int TUNNEL_W = 9;
  localparam int SEQ_W = 16;
  localparam int LEN_W = 14;
  localparam int BYTES_W = 16;
  localparam int POS_W = 11;
  localparam int HLEN_W = 12;
  localparam int GEN_W = 5;
  localparam int HASH_W = 9;

  // Job and word status
  localparam logic [1:0] STATUS_DONE = 2'd0;
  localparam logic [1:0] STATUS_HISTORY_RESET = 2'd1;
  localparam logic [1:0] STATUS_REJECT_SEQUENCE = 2'd2;
  localparam logic [1:0] STATUS_REJECT_RULE = 2'd3;

  // Heads hash of bytes i and i+1
  function automatic logic [HASH_W-1:0] lzs_hash(input logic [7:0] first, input logic [7:0] second);
    lzs_hash = {first, 1'b0} ^ {1'b0, second} ^ {second[3:0], 5'b0};
  endfunction

endpackage
