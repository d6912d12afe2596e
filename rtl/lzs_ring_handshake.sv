// Request and acknowledge between the ring and core domains. The ring side holds a request word
// stable while its request bit is up; the core side takes it on one pulse, captures its result word
// a cycle later and raises the acknowledge, and the ring takes the result once the acknowledge is
// synchronized. A full four-phase exchange takes about seven ring cycles.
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
      request_word <= '0;
      result_valid <= 1'b0;
      result <= '0;
    end else begin
      result_valid <= 1'b0;
      if (warm_count != 2'd3) begin
        warm_count <= warm_count + 2'd1;
      end
      if (launch && ready) begin
        request_bit <= 1'b1;
        request_word <= request;
      end
      if (request_bit && acknowledge_ring) begin
        request_bit <= 1'b0;
        result_valid <= 1'b1;
        result <= result_word;
      end
    end
  end

  // Core side
  lzs_sync u_request_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(request_bit),
    .q(request_core)
  );

  assign core_request = request_core && !request_seen;
  assign core_request_data = request_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_seen <= 1'b0;
      acknowledge <= 1'b0;
      result_word <= '0;
    end else begin
      request_seen <= request_core;
      acknowledge <= request_seen;
      if (request_seen && !acknowledge) begin
        result_word <= core_result;
      end
    end
  end

endmodule
