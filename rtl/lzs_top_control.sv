// The top's ring node (hop 0) with its registers. Configuration lives in core-domain registers; the
// ring keeps a copy for reads and exchanges it with the core continuously through one handshake,
// which carries the bytes written since the last exchange and an MBIST start request, and returns
// the core's configuration, status and MBIST flags. Error counters live in the ring domain.
module lzs_top_control (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_frame,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_frame,
  output logic        enable,
  output logic [11:0] history_base,
  output logic        mbist_start,
  input  logic        idle,
  input  logic        event_sequence,
  input  logic        event_rule,
  input  logic        event_axi,
  input  logic        mbist_done,
  input  logic [27:0] mbist_fail
);

  // Register addresses
  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_CONTROL = 8'h01;
  localparam logic [7:0] ADDRESS_BASE_LOW = 8'h02;
  localparam logic [7:0] ADDRESS_BASE_HIGH = 8'h03;
  localparam logic [7:0] ADDRESS_STATUS = 8'h04;
  localparam logic [7:0] ADDRESS_MBIST_START = 8'h05;
  localparam logic [7:0] ADDRESS_MBIST_FAIL0 = 8'h08;
  localparam logic [7:0] ADDRESS_MBIST_FAIL1 = 8'h09;
  localparam logic [7:0] ADDRESS_MBIST_FAIL2 = 8'h0a;
  localparam logic [7:0] ADDRESS_MBIST_FAIL3 = 8'h0b;
  localparam logic [7:0] ADDRESS_SEQUENCE_LOW = 8'h10;
  localparam logic [7:0] ADDRESS_SEQUENCE_HIGH = 8'h11;
  localparam logic [7:0] ADDRESS_RULE_LOW = 8'h12;
  localparam logic [7:0] ADDRESS_RULE_HIGH = 8'h13;
  localparam logic [7:0] ADDRESS_AXI_LOW = 8'h14;
  localparam logic [7:0] ADDRESS_AXI_HIGH = 8'h15;
  localparam logic [7:0] ADDRESS_SCRATCH = 8'h1f;
  localparam logic [7:0] NODE_ID = 8'h54;

  localparam int REQUEST_W = 17;
  localparam int RESULT_W = 46;

  logic                 reg_write;
  logic                 reg_read;
  logic [7:0]           reg_address;
  logic [7:0]           reg_wdata;
  logic [7:0]           reg_rdata;
  logic                 reg_error;
  logic                 reg_retry;
  logic                 refreshed;

  logic                 exchange_ready;
  logic [REQUEST_W-1:0] exchange_request;
  logic                 exchange_done;
  logic [RESULT_W-1:0]  exchange_result;
  logic                 core_request;
  logic [REQUEST_W-1:0] core_request_data;
  logic [RESULT_W-1:0]  core_result;

  logic [15:0]          sequence_count;
  logic [15:0]          rule_count;
  logic [15:0]          axi_count;
  logic                 sequence_clear;
  logic                 rule_clear;
  logic                 axi_clear;

  logic                 ring_enable;
  logic [11:0]          ring_base;
  logic [2:0]           pending;
  logic                 start_pending;
  logic                 start_refused_sticky;
  logic                 status_idle;
  logic                 status_enabled;
  logic                 status_running;
  logic                 status_done;
  logic [27:0]          status_fail;
  logic [7:0]           scratch;
  logic [7:0]           count_high;

  logic                 enable_config;
  logic                 mbist_running;
  logic                 done_low_seen;
  logic                 start_accepted;
  logic                 start_refused;
  logic [2:0]           request_mask;
  logic                 request_enable;
  logic [11:0]          request_base;
  logic                 request_start;
  logic                 start_allowed;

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
    .reg_retry(reg_retry)
  );

  // Exchange with the core
  assign exchange_request = {pending, ring_enable, ring_base, start_pending};

  lzs_ring_handshake #(
    .REQUEST_W(REQUEST_W),
    .RESULT_W(RESULT_W)
  ) u_exchange (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .launch(1'b1),
    .ready(exchange_ready),
    .request(exchange_request),
    .result_valid(exchange_done),
    .result(exchange_result),
    .clk(clk),
    .rst_n(rst_n),
    .core_request(core_request),
    .core_request_data(core_request_data),
    .core_result(core_result)
  );

  // Error counters
  lzs_ring_counter u_sequence_counter (
    .clk(clk),
    .rst_n(rst_n),
    .event_pulse(event_sequence),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .clear(sequence_clear),
    .count(sequence_count)
  );

  lzs_ring_counter u_rule_counter (
    .clk(clk),
    .rst_n(rst_n),
    .event_pulse(event_rule),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .clear(rule_clear),
    .count(rule_count)
  );

  lzs_ring_counter u_axi_counter (
    .clk(clk),
    .rst_n(rst_n),
    .event_pulse(event_axi),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .clear(axi_clear),
    .count(axi_count)
  );

  assign sequence_clear = reg_write && (reg_address == ADDRESS_SEQUENCE_LOW || reg_address == ADDRESS_SEQUENCE_HIGH);
  assign rule_clear = reg_write && (reg_address == ADDRESS_RULE_LOW || reg_address == ADDRESS_RULE_HIGH);
  assign axi_clear = reg_write && (reg_address == ADDRESS_AXI_LOW || reg_address == ADDRESS_AXI_HIGH);

  // After a ring reset the copies of core values are stale until the first exchange returns
  assign reg_retry = reg_read && !refreshed && (reg_address == ADDRESS_CONTROL || reg_address == ADDRESS_BASE_LOW ||
                                                reg_address == ADDRESS_BASE_HIGH || reg_address == ADDRESS_STATUS ||
                                                (reg_address >= ADDRESS_MBIST_FAIL0 && reg_address <= ADDRESS_MBIST_FAIL3));

  // Register reads
  always_comb begin
    reg_rdata = 8'h00;
    reg_error = 1'b0;
    case (reg_address)
      ADDRESS_ID: begin
        reg_rdata = NODE_ID;
        reg_error = reg_write;
      end
      ADDRESS_CONTROL: reg_rdata = {7'd0, ring_enable};
      ADDRESS_BASE_LOW: reg_rdata = ring_base[7:0];
      ADDRESS_BASE_HIGH: reg_rdata = {4'd0, ring_base[11:8]};
      ADDRESS_STATUS: reg_rdata = {2'd0, |status_fail, start_refused_sticky, status_done, status_running, status_enabled, status_idle};
      ADDRESS_MBIST_START: reg_rdata = 8'h00;
      ADDRESS_MBIST_FAIL0: begin
        reg_rdata = status_fail[7:0];
        reg_error = reg_write;
      end
      ADDRESS_MBIST_FAIL1: begin
        reg_rdata = status_fail[15:8];
        reg_error = reg_write;
      end
      ADDRESS_MBIST_FAIL2: begin
        reg_rdata = status_fail[23:16];
        reg_error = reg_write;
      end
      ADDRESS_MBIST_FAIL3: begin
        reg_rdata = {4'd0, status_fail[27:24]};
        reg_error = reg_write;
      end
      ADDRESS_SEQUENCE_LOW: reg_rdata = sequence_count[7:0];
      ADDRESS_RULE_LOW: reg_rdata = rule_count[7:0];
      ADDRESS_AXI_LOW: reg_rdata = axi_count[7:0];
      ADDRESS_SEQUENCE_HIGH: reg_rdata = count_high;
      ADDRESS_RULE_HIGH: reg_rdata = count_high;
      ADDRESS_AXI_HIGH: reg_rdata = count_high;
      ADDRESS_SCRATCH: reg_rdata = scratch;
      default: reg_error = 1'b1;
    endcase
  end

  // Ring registers
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_enable <= 1'b0;
      ring_base <= 12'd0;
      pending <= 3'd0;
      start_pending <= 1'b0;
      start_refused_sticky <= 1'b0;
      status_idle <= 1'b0;
      status_enabled <= 1'b0;
      status_running <= 1'b0;
      status_done <= 1'b0;
      status_fail <= 28'd0;
      scratch <= 8'd0;
      count_high <= 8'd0;
      refreshed <= 1'b0;
    end else begin
      if (exchange_ready) begin
        pending <= 3'd0;
        start_pending <= 1'b0;
      end

      // Core values, except bytes written since the exchange started
      if (exchange_done) begin
        refreshed <= 1'b1;
        if (!pending[0]) begin
          ring_enable <= exchange_result[43];
        end
        if (!pending[1]) begin
          ring_base[7:0] <= exchange_result[38:31];
        end
        if (!pending[2]) begin
          ring_base[11:8] <= exchange_result[42:39];
        end
        status_idle <= exchange_result[30];
        status_running <= exchange_result[29];
        status_done <= exchange_result[28];
        status_fail <= exchange_result[27:0];
        status_enabled <= exchange_result[43];
        if (exchange_result[45]) begin
          start_refused_sticky <= 1'b0;
        end
        if (exchange_result[44]) begin
          start_refused_sticky <= 1'b1;
        end
      end

      if (reg_write) begin
        case (reg_address)
          ADDRESS_CONTROL: begin
            ring_enable <= reg_wdata[0];
            pending[0] <= 1'b1;
          end
          ADDRESS_BASE_LOW: begin
            ring_base[7:0] <= reg_wdata;
            pending[1] <= 1'b1;
          end
          ADDRESS_BASE_HIGH: begin
            ring_base[11:8] <= reg_wdata[3:0];
            pending[2] <= 1'b1;
          end
          ADDRESS_STATUS: begin
            if (reg_wdata[4]) begin
              start_refused_sticky <= 1'b0;
            end
          end
          ADDRESS_MBIST_START: begin
            if (reg_wdata[0]) begin
              start_pending <= 1'b1;
            end
          end
          ADDRESS_SCRATCH: scratch <= reg_wdata;
          default: begin
          end
        endcase
      end

      // A counter's high byte is taken when its low byte is read
      if (reg_read) begin
        case (reg_address)
          ADDRESS_SEQUENCE_LOW: count_high <= sequence_count[15:8];
          ADDRESS_RULE_LOW: count_high <= rule_count[15:8];
          ADDRESS_AXI_LOW: count_high <= axi_count[15:8];
          default: begin
          end
        endcase
      end
    end
  end

  // Core side of the exchange
  assign request_mask = core_request_data[16:14];
  assign request_enable = core_request_data[13];
  assign request_base = core_request_data[12:1];
  assign request_start = core_request_data[0];
  assign start_allowed = !(request_mask[0] ? request_enable : enable_config) && idle && !mbist_running;

  assign core_result = {start_accepted, start_refused, enable_config, history_base, idle, mbist_running, mbist_done, mbist_fail};

  // Traffic stays off while MBIST runs, even if the ring sets the enable meanwhile
  assign enable = enable_config && !mbist_running;

  // Core registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_config <= 1'b0;
      history_base <= 12'd0;
      mbist_start <= 1'b0;
      mbist_running <= 1'b0;
      done_low_seen <= 1'b0;
      start_accepted <= 1'b0;
      start_refused <= 1'b0;
    end else begin
      mbist_start <= 1'b0;

      // Done is still high from the last run for a few cycles after a start
      if (mbist_running && !mbist_done) begin
        done_low_seen <= 1'b1;
      end
      if (mbist_running && mbist_done && done_low_seen) begin
        mbist_running <= 1'b0;
      end

      if (core_request) begin
        if (request_mask[0]) begin
          enable_config <= request_enable;
        end
        if (request_mask[1]) begin
          history_base[7:0] <= request_base[7:0];
        end
        if (request_mask[2]) begin
          history_base[11:8] <= request_base[11:8];
        end
        start_accepted <= request_start && start_allowed;
        start_refused <= request_start && !start_allowed;
        if (request_start && start_allowed) begin
          mbist_start <= 1'b1;
          mbist_running <= 1'b1;
          done_low_seen <= 1'b0;
        end
      end
    end
  end

endmodule
