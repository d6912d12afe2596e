// Event counter in the ring domain, fed by core-domain event pulses. The core keeps a 4-bit Gray count
// of its events, which crosses through a synchronizer; the ring adds the difference between two
// samples to a saturating 16-bit count. At most five events fall into one ring cycle, so the
// difference never wraps the 4-bit count.
module lzs_ring_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        event_pulse,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        clear,
  output logic [15:0] count
);

  logic [3:0]  event_binary;
  logic [3:0]  event_binary_next;
  logic [3:0]  event_gray;
  logic [4:0]  alive_count;
  logic        alive;
  logic [3:0]  gray_ring;
  logic [3:0]  gray_delayed;
  logic [3:0]  gray_sample;
  logic        alive_ring;
  logic [2:0]  warm_count;
  logic [3:0]  sample_binary;
  logic [3:0]  seen_binary;
  logic [3:0]  difference;
  logic [16:0] sum;

  // Core side
  // alive rises 32 cycles after the core reset ends. The ring counts only while it sees alive, and it
  // sees alive fall before the Gray count that the reset cleared, so a core reset adds no events.
  assign event_binary_next = event_binary + {3'd0, event_pulse};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_binary <= 4'd0;
      event_gray <= 4'd0;
      alive_count <= 5'd0;
      alive <= 1'b0;
    end else begin
      event_binary <= event_binary_next;
      event_gray <= event_binary_next ^ {1'b0, event_binary_next[3:1]};
      if (alive_count != 5'd31) begin
        alive_count <= alive_count + 5'd1;
      end
      alive <= (alive_count == 5'd31);
    end
  end

  // Crossing
  lzs_sync #(.WIDTH(4)) u_gray_sync (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .d(event_gray),
    .q(gray_ring)
  );

  lzs_sync u_alive_sync (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .d(alive),
    .q(alive_ring)
  );

  // Ring side
  // The Gray sample lags alive by two more stages, and counting starts only once the pipeline holds
  // real samples after a ring reset.
  always_comb begin
    sample_binary[3] = gray_sample[3];
    sample_binary[2] = sample_binary[3] ^ gray_sample[2];
    sample_binary[1] = sample_binary[2] ^ gray_sample[1];
    sample_binary[0] = sample_binary[1] ^ gray_sample[0];
  end

  assign difference = sample_binary - seen_binary;
  assign sum = {1'b0, count} + {13'd0, difference};

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      gray_delayed <= 4'd0;
      gray_sample <= 4'd0;
      warm_count <= 3'd0;
      seen_binary <= 4'd0;
      count <= 16'd0;
    end else begin
      gray_delayed <= gray_ring;
      gray_sample <= gray_delayed;
      seen_binary <= sample_binary;
      if (warm_count != 3'd7) begin
        warm_count <= warm_count + 3'd1;
      end
      if (alive_ring && warm_count == 3'd7) begin
        if (clear) begin
          count <= {12'd0, difference};
        end else begin
          count <= sum[16] ? 16'hffff : sum[15:0];
        end
      end else if (clear) begin
        count <= 16'd0;
      end
    end
  end

endmodule
