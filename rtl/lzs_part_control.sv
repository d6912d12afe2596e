// A partition's ring node with its registers. The node takes the hop count that reaches zero here, so
// the four partitions need no strapping. Engine status and the MBIST flags come over from the core as
// one snapshot through a handshake that repeats continuously; job counters live in the ring domain.
module lzs_part_control (
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 ring_clk,
  input  logic                                 ring_rst_n,
  input  logic [7:0]                           ring_in_data,
  input  logic                                 ring_in_frame,
  output logic [7:0]                           ring_out_data,
  output logic                                 ring_out_frame,
  input  logic [lzs_pkg::ENGINES_PER_PART-1:0] engine_busy,
  input  logic [lzs_pkg::ENGINES_PER_PART-1:0] job_done,
  input  logic                                 mbist_running,
  input  logic                                 mbist_done,
  input  logic [5:0]                           mbist_fail
);

  localparam int ENGINES = lzs_pkg::ENGINES_PER_PART;

  // Register addresses
  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_STATUS = 8'h04;
  localparam logic [7:0] ADDRESS_MBIST_FAIL = 8'h08;
  localparam logic [7:0] ADDRESS_JOBS0_LOW = 8'h10;
  localparam logic [7:0] ADDRESS_JOBS0_HIGH = 8'h11;
  localparam logic [7:0] ADDRESS_JOBS1_LOW = 8'h12;
  localparam logic [7:0] ADDRESS_JOBS1_HIGH = 8'h13;
  localparam logic [7:0] ADDRESS_SCRATCH = 8'h1f;
  localparam logic [7:0] NODE_ID = 8'h50;

  localparam int RESULT_W = 10;

  logic                reg_write;
  logic                reg_read;
  logic [7:0]          reg_address;
  logic [7:0]          reg_wdata;
  logic [7:0]          reg_rdata;
  logic                reg_error;

  logic                snapshot_done;
  logic [RESULT_W-1:0] snapshot_result;
  logic [RESULT_W-1:0] core_result;
  logic [1:0]          busy_core;

  logic [1:0]          status_busy;
  logic                status_running;
  logic                status_done;
  logic [5:0]          status_fail;
  logic [7:0]          scratch;
  logic [7:0]          count_high;
  logic [15:0]         jobs [2];
  logic [1:0]          jobs_clear;

  // Ring transport
  lzs_ring_node u_node (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_data(ring_in_data),
    .ring_in_frame(ring_in_frame),
    .ring_out_data(ring_out_data),
    .ring_out_frame(ring_out_frame),
    .reg_write(reg_write),
    .reg_read(reg_read),
    .reg_address(reg_address),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata),
    .reg_error(reg_error),
    .reg_retry(1'b0)
  );

  // Status snapshot
  always_comb begin
    busy_core = 2'd0;
    busy_core[ENGINES-1:0] = engine_busy;
  end

  assign core_result = {busy_core, mbist_running, mbist_done, mbist_fail};

  lzs_ring_handshake #(
    .REQUEST_W(1),
    .RESULT_W(RESULT_W)
  ) u_snapshot (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .launch(1'b1),
    .ready(),
    .request(1'b0),
    .result_valid(snapshot_done),
    .result(snapshot_result),
    .clk(clk),
    .rst_n(rst_n),
    .core_request(),
    .core_request_data(),
    .core_result(core_result)
  );

  // Job counters
  assign jobs_clear[0] = reg_write && (reg_address == ADDRESS_JOBS0_LOW || reg_address == ADDRESS_JOBS0_HIGH);
  assign jobs_clear[1] = reg_write && (reg_address == ADDRESS_JOBS1_LOW || reg_address == ADDRESS_JOBS1_HIGH);

  for (genvar e = 0; e < 2; e++) begin : g_jobs
    if (e < ENGINES) begin : g_counter
      lzs_ring_counter u_counter (
        .clk(clk),
        .rst_n(rst_n),
        .event_pulse(job_done[e]),
        .ring_clk(ring_clk),
        .ring_rst_n(ring_rst_n),
        .clear(jobs_clear[e]),
        .count(jobs[e])
      );
    end else begin : g_absent
      assign jobs[e] = 16'd0;
    end
  end

  // Register reads
  always_comb begin
    reg_rdata = 8'h00;
    reg_error = 1'b0;
    case (reg_address)
      ADDRESS_ID: begin
        reg_rdata = NODE_ID;
        reg_error = reg_write;
      end
      ADDRESS_STATUS: begin
        reg_rdata = {3'd0, |status_fail, status_done, status_running, status_busy};
        reg_error = reg_write;
      end
      ADDRESS_MBIST_FAIL: begin
        reg_rdata = {2'd0, status_fail};
        reg_error = reg_write;
      end
      ADDRESS_JOBS0_LOW: reg_rdata = jobs[0][7:0];
      ADDRESS_JOBS1_LOW: reg_rdata = jobs[1][7:0];
      ADDRESS_JOBS0_HIGH: reg_rdata = count_high;
      ADDRESS_JOBS1_HIGH: reg_rdata = count_high;
      ADDRESS_SCRATCH: reg_rdata = scratch;
      default: reg_error = 1'b1;
    endcase
  end

  // Ring registers
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      status_busy <= 2'd0;
      status_running <= 1'b0;
      status_done <= 1'b0;
      status_fail <= 6'd0;
      scratch <= 8'd0;
      count_high <= 8'd0;
    end else begin
      if (snapshot_done) begin
        status_busy <= snapshot_result[9:8];
        status_running <= snapshot_result[7];
        status_done <= snapshot_result[6];
        status_fail <= snapshot_result[5:0];
      end
      if (reg_write && reg_address == ADDRESS_SCRATCH) begin
        scratch <= reg_wdata;
      end

      // A counter's high byte is taken when its low byte is read
      if (reg_read && reg_address == ADDRESS_JOBS0_LOW) begin
        count_high <= jobs[0][15:8];
      end
      if (reg_read && reg_address == ADDRESS_JOBS1_LOW) begin
        count_high <= jobs[1][15:8];
      end
    end
  end

endmodule
