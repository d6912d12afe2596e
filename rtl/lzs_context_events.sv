// Error events to the ring counters, one pulse a cycle per counter
module lzs_context_events (
  input  logic clk,
  input  logic rst_n,
  input  logic sequence_a,
  input  logic sequence_b,
  input  logic rule,
  input  logic axi_a,
  input  logic axi_b,
  output logic event_sequence,
  output logic event_rule,
  output logic event_axi
);

  logic       sequence_a_q;
  logic       sequence_b_q;
  logic       axi_a_q;
  logic       axi_b_q;
  logic [3:0] sequence_backlog;
  logic [3:0] axi_backlog;
  logic [4:0] sequence_total;
  logic [4:0] axi_total;

  // Pulses are registered first, since the sequencer's check result arrives late in the cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sequence_a_q <= 1'b0;
      sequence_b_q <= 1'b0;
      axi_a_q <= 1'b0;
      axi_b_q <= 1'b0;
    end else begin
      sequence_a_q <= sequence_a;
      sequence_b_q <= sequence_b;
      axi_a_q <= axi_a;
      axi_b_q <= axi_b;
    end
  end

  // Two sources may fire in one cycle, so the second pulse waits in a backlog
  assign sequence_total = {1'b0, sequence_backlog} + 5'(sequence_a_q) + 5'(sequence_b_q);
  assign axi_total = {1'b0, axi_backlog} + 5'(axi_a_q) + 5'(axi_b_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sequence_backlog <= '0;
      axi_backlog <= '0;
      event_sequence <= 1'b0;
      event_rule <= 1'b0;
      event_axi <= 1'b0;
    end else begin
      event_sequence <= (sequence_total != '0);
      event_rule <= rule;
      event_axi <= (axi_total != '0);
      if (sequence_total != '0) begin
        sequence_backlog <= (sequence_total > 5'd16) ? 4'd15 : 4'(sequence_total - 5'd1);
      end
      if (axi_total != '0) begin
        axi_backlog <= (axi_total > 5'd16) ? 4'd15 : 4'(axi_total - 5'd1);
      end
    end
  end

endmodule
