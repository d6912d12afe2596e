// Request and acknowledge between the ring and core domains. The ring side holds a request word
// stable while its request bit is up; the core side takes it on one pulse, captures its result word
// a cycle later and raises the acknowledge, and the ring takes the result once the acknowledge is
// synchronized. A full four-phase exchange takes about seven ring cycles. Neither word has a reset, so a
// reset of the sending side never changes a word that the other side may still take.
module lzs_ring_handshake #(
  parameter int REQUEST_W = 1,
  parameter int RESULT_W = 1
) (
  input  logic                 ring_clk,
  input  logic                 ring_rst_n,
  input  logic                 launch,
  output logic                 ready,
  input  logic [REQUEST_W-1:0] request,
  output logic                 result_valid,
  output logic [RESULT_W-1:0]  result,
  input  logic                 clk,
  input  logic                 rst_n,
  output logic                 core_request,
  output logic [REQUEST_W-1:0] core_request_data,
  input  logic [RESULT_W-1:0]  core_result
);

  logic                 request_bit;
  logic [REQUEST_W-1:0] request_word;
  logic                 acknowledge_ring;
  logic [1:0]           warm_count;
  logic                 request_core;
  logic [3:0]           core_warm_count;
  logic                 core_warm;
  logic                 request_seen;
  logic                 acknowledge;
  logic [RESULT_W-1:0]  result_word;

  // Ring side
  // The ring waits a few cycles after its reset, so an acknowledge still up from before the reset
  // is seen before a new request goes out.
  lzs_sync u_acknowledge_sync (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .d(acknowledge),
    .q(acknowledge_ring)
  );

  assign ready = (warm_count == 2'd3) && !request_bit && !acknowledge_ring;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      warm_count <= 2'd0;
      request_bit <= 1'b0;
      result_valid <= 1'b0;
      result <= '0;
    end else begin
      result_valid <= 1'b0;
      if (warm_count != 2'd3) begin
        warm_count <= warm_count + 2'd1;
      end
      if (launch && ready) begin
        request_bit <= 1'b1;
      end
      if (request_bit && acknowledge_ring) begin
        request_bit <= 1'b0;
        result_valid <= 1'b1;
        result <= result_word;
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    if (launch && ready) begin
      request_word <= request;
    end
  end

  // Core side
  lzs_sync u_request_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(request_bit),
    .q(request_core)
  );

  // After a core reset the ring can still take the old result for two ring cycles (80 ns), until its
  // acknowledge synchronizer has cleared. The core answers no request for 15 cycles, so the result word
  // reloads at least 128 ns after the reset and that take always reads a whole word.
  assign core_warm = (core_warm_count == 4'd15);
  assign core_request = core_warm && request_core && !request_seen;
  assign core_request_data = request_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_warm_count <= 4'd0;
      request_seen <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      if (!core_warm) begin
        core_warm_count <= core_warm_count + 4'd1;
      end
      request_seen <= request_core && core_warm;
      acknowledge <= request_seen;
    end
  end

  always_ff @(posedge clk) begin
    if (request_seen && !acknowledge) begin
      result_word <= core_result;
    end
  end

`ifndef SYNTHESIS
  // Checks are armed once both resets have been seen asserted and then released
  logic core_reset_seen = 1'b0;
  logic ring_reset_seen = 1'b0;
  logic armed = 1'b0;

  always @(posedge clk) begin
    if (rst_n === 1'b0)
      core_reset_seen <= 1'b1;
    if (ring_rst_n === 1'b0)
      ring_reset_seen <= 1'b1;
    if (core_reset_seen && ring_reset_seen && rst_n === 1'b1 && ring_rst_n === 1'b1)
      armed <= 1'b1;
  end

  // Request word seen from the core
  // The word is open from the first core edge that sees the request bit rise until the core takes it, or
  // until neither the bit nor a synchronizer stage holds the request, whichever reset comes between.
  logic                 request_before = 1'b0;
  logic                 request_open = 1'b0;
  logic [REQUEST_W-1:0] request_sent;

  always @(posedge clk) begin
    if (armed && request_open && request_word !== request_sent)
      $error("request word changed from %h to %h before the core took it", request_sent, request_word);
    if (request_bit === 1'b1 && request_before !== 1'b1) begin
      request_open <= 1'b1;
      request_sent <= request_word;
    end else if (core_request === 1'b1 ||
                 (request_bit !== 1'b1 && u_request_sync.first !== 1'b1 && request_core !== 1'b1)) begin
      request_open <= 1'b0;
    end
    request_before <= request_bit;
  end

  // Result word seen from the ring
  logic                acknowledge_before = 1'b0;
  logic                result_open = 1'b0;
  logic [RESULT_W-1:0] result_sent;

  always @(posedge ring_clk) begin
    if (armed && result_open && result_word !== result_sent)
      $error("result word changed from %h to %h before the ring took it", result_sent, result_word);
    if (acknowledge === 1'b1 && acknowledge_before !== 1'b1) begin
      result_open <= 1'b1;
      result_sent <= result_word;
    end else if ((ring_rst_n === 1'b1 && request_bit === 1'b1 && acknowledge_ring === 1'b1) ||
                 (acknowledge !== 1'b1 && u_acknowledge_sync.first !== 1'b1 && acknowledge_ring !== 1'b1)) begin
      result_open <= 1'b0;
    end
    acknowledge_before <= acknowledge;
  end
`endif

endmodule
