// Tunnel-state sequencer: the only user of the tunnel-state RAM, one operation at a time.
// It sweeps the RAM after a reset, empties the history of a tunnel whose write-back failed,
// checks the sequence number of each parked job, and serves the oldest unblocked descriptor:
// bind it to the engine that holds its tunnel, send its record to the output merger, or
// evict the least recently used idle engine and request the swap. A tunnel's state lives in
// the resident table while it is bound to an engine and in the RAM otherwise, and every
// move between the two happens inside one of these operations.
module lzs_tunnel_state
  import lzs_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,
  input  logic                                 initialize,
  input  logic                                 bist_active,
  output logic                                 sweeping,
  output logic                                 quiet,

  // Sequence check
  input  logic                                 check_valid,
  input  logic [3:0]                           check_index,
  input  logic [TUNNEL_W-1:0]                  check_tunnel,
  input  logic [SEQ_W-1:0]                     check_seq,
  input  logic                                 check_alone,
  output logic                                 check_done,
  output logic [3:0]                           check_done_index,
  output logic                                 check_pass,

  // Descriptor service
  input  logic                                 service_valid,
  input  logic [3:0]                           service_index,
  input  logic [TUNNEL_W-1:0]                  service_tunnel,
  input  logic [SEQ_W-1:0]                     service_seq,
  input  logic                                 service_record,
  input  logic [1:0]                           service_status,
  output logic                                 service_bind,
  output logic [3:0]                           service_bind_index,
  output logic [2:0]                           service_engine,
  output logic                                 service_direct,
  output logic [3:0]                           service_direct_index,

  // Engine table
  input  logic [NUM_ENGINES-1:0]               engine_bound,
  input  logic [NUM_ENGINES-1:0][TUNNEL_W-1:0] engine_tunnel,
  input  logic [NUM_ENGINES-1:0]               engine_loading,
  input  logic [NUM_ENGINES-1:0][SEQ_W-1:0]    engine_next_seq,
  input  logic [NUM_ENGINES-1:0]               engine_synced,
  input  logic [NUM_ENGINES-1:0][POS_W-1:0]    engine_position,
  input  logic [NUM_ENGINES-1:0][HLEN_W-1:0]   engine_length,
  input  logic [NUM_ENGINES-1:0]               engine_hreset,
  input  logic [NUM_ENGINES-1:0]               engine_idle,
  input  logic [NUM_ENGINES-1:0]               engine_claim,
  output logic                                 bind_valid,
  output logic [2:0]                           bind_engine,
  output logic [TUNNEL_W-1:0]                  bind_tunnel,
  output logic                                 state_write,
  output logic [2:0]                           state_engine,
  output logic [SEQ_W-1:0]                     state_next_seq,
  output logic                                 state_synced,
  output logic [POS_W-1:0]                     state_position,
  output logic [HLEN_W-1:0]                    state_length,
  output logic                                 state_hreset,
  output logic                                 seq_write,
  output logic [2:0]                           seq_engine,
  output logic [SEQ_W-1:0]                     seq_next,
  output logic [NUM_ENGINES-1:0]               reserved,
  output logic [NUM_ENGINES-1:0]               lru_mask,
  input  logic [NUM_ENGINES-1:0]               lru_pick,

  // Swap unit
  output logic                                 req_valid,
  input  logic                                 req_ready,
  output logic [2:0]                           req_engine,
  output logic                                 req_out_valid,
  output logic [TUNNEL_W-1:0]                  req_out_tunnel,
  output logic [POS_W-1:0]                     req_out_position,
  output logic [HLEN_W-1:0]                    req_out_length,
  output logic [TUNNEL_W-1:0]                  req_in_tunnel,
  output logic [POS_W-1:0]                     req_in_position,
  output logic [HLEN_W-1:0]                    req_in_length,
  input  logic                                 wb_done,
  input  logic [TUNNEL_W-1:0]                  wb_tunnel,
  input  logic                                 wb_error,
  input  logic [1:0]                           wb_pending_valid,
  input  logic [2*TUNNEL_W-1:0]                wb_pending_tunnel,

  // Direct records to the output merger
  output logic                                 direct_valid,
  input  logic                                 direct_ready,
  output logic [TUNNEL_W-1:0]                  direct_tunnel,
  output logic [SEQ_W-1:0]                     direct_seq,
  output logic [1:0]                           direct_status,

  output logic                                 seq_error,

  // Memory BIST
  input  logic                                 bist_en,
  input  logic                                 bist_mem_en,
  input  logic                                 bist_write,
  input  logic [8:0]                           bist_address,
  input  logic [63:0]                          bist_wdata,
  output logic [63:0]                          bist_rdata
);

  localparam int N = NUM_ENGINES;

  typedef enum logic [3:0] {
    SWEEP,
    IDLE,
    CHECK_READ,
    CHECK_WAIT,
    CHECK_WRITE,
    ASSIGN_READ,
    ASSIGN_WAIT,
    ASSIGN_FILL,
    REQUEST,
    SETTLE,
    ERROR_READ,
    ERROR_WAIT,
    ERROR_WRITE
  } step_t;

  step_t               step;
  logic [8:0]          sweep_address;

  // Operation registers
  logic [TUNNEL_W-1:0] op_tunnel;
  logic [SEQ_W-1:0]    op_seq;
  logic [3:0]          op_index;
  logic [2:0]          op_engine;
  logic                out_valid;
  logic [TUNNEL_W-1:0] out_tunnel;
  logic [63:0]         out_word;
  logic                held_valid;
  logic [POS_W-1:0]    held_in_position;
  logic [HLEN_W-1:0]   held_in_length;

  // Failed write-backs waiting for their RAM update
  logic [1:0]          error_count;
  logic [TUNNEL_W-1:0] error_tunnel [2];

  // RAM port and output register
  logic                ram_en;
  logic                ram_write;
  logic [8:0]          ram_address;
  logic [63:0]         ram_wdata;
  logic [63:0]         ram_rdata;
  logic [63:0]         rdata_q;

  // Fields of the registered RAM word
  logic [SEQ_W-1:0]    read_next_seq;
  logic                read_synced;
  logic [POS_W-1:0]    read_position;
  logic [HLEN_W-1:0]   read_length;
  logic                read_hreset;
  logic                read_pass;

  // Choices in IDLE
  logic [N-1:0]        check_match;
  logic [N-1:0]        service_match;
  logic [2:0]          check_engine;
  logic [2:0]          service_bound_engine;
  logic                check_bound;
  logic                service_bound;
  logic                service_blocked;
  logic [N-1:0]        pick;
  logic [N-1:0]        pick_free;
  logic                any_idle;
  logic                served;
  logic [2:0]          pick_engine;
  logic                fast_check;
  logic                start_error;
  logic                start_check;
  logic                start_bind;
  logic                start_direct;
  logic                start_assign;
  logic                start_fused;
  logic                fused;
  logic                fused_fill;
  logic                check_blocked;
  logic                want_reserve;

  // Tunnel-state word
  function automatic logic [63:0] state_word(input logic [SEQ_W-1:0] next_number, input logic synchronized,
                                             input logic [POS_W-1:0] history_position,
                                             input logic [HLEN_W-1:0] history_length,
                                             input logic history_reset);
    state_word = '0;
    state_word[15:0] = next_number;
    state_word[16] = synchronized;
    state_word[27:17] = history_position;
    state_word[39:28] = history_length;
    state_word[40] = history_reset;
  endfunction

  assign read_next_seq = rdata_q[15:0];
  assign read_synced = rdata_q[16];
  assign read_position = rdata_q[27:17];
  assign read_length = rdata_q[39:28];
  assign read_hreset = rdata_q[40];
  assign read_pass = ~read_synced | (read_next_seq == op_seq);

  // Engine lookups
  always_comb begin
    check_engine = '0;
    service_bound_engine = '0;
    pick_engine = '0;
    for (int n = 0; n < N; n++) begin
      check_match[n] = engine_bound[n] & (engine_tunnel[n] == check_tunnel);
      service_match[n] = engine_bound[n] & (engine_tunnel[n] == service_tunnel);
      if (check_match[n]) begin
        check_engine = check_engine | n[2:0];
      end
      if (service_match[n]) begin
        service_bound_engine = service_bound_engine | n[2:0];
      end
      if (pick[n]) begin
        pick_engine = pick_engine | n[2:0];
      end
    end
  end

  assign check_bound = |check_match;
  assign service_bound = |service_match;
  // The least recently used idle engine, or without one the least recently used engine that
  // is not loading, is picked a cycle ahead from registers. It is taken only if it is still
  // idle and the dispatcher's head beat does not claim it in that cycle.
  assign lru_mask = (|engine_idle) ? engine_idle : ~engine_loading;
  assign pick_free = pick & engine_idle & ~engine_claim;
  assign any_idle = |pick_free;

  // A tunnel is not loaded while its write-back or its error update is outstanding
  assign service_blocked = (wb_pending_valid[0] & (wb_pending_tunnel[TUNNEL_W-1:0] == service_tunnel))
                           | (wb_pending_valid[1] & (wb_pending_tunnel[2*TUNNEL_W-1:TUNNEL_W] == service_tunnel))
                           | ((error_count != 2'd0) & (error_tunnel[0] == service_tunnel))
                           | ((error_count == 2'd2) & (error_tunnel[1] == service_tunnel));
  assign check_blocked = (wb_pending_valid[0] & (wb_pending_tunnel[TUNNEL_W-1:0] == check_tunnel))
                         | (wb_pending_valid[1] & (wb_pending_tunnel[2*TUNNEL_W-1:TUNNEL_W] == check_tunnel))
                         | ((error_count != 2'd0) & (error_tunnel[0] == check_tunnel))
                         | ((error_count == 2'd2) & (error_tunnel[1] == check_tunnel));

  // Operation choice, in priority order
  assign start_error = (step == IDLE) & (error_count != 2'd0);
  assign fast_check = (step == IDLE) & ~start_error & check_valid & check_bound;
  assign start_check = (step == IDLE) & ~start_error & check_valid & ~check_bound & ~start_fused;

  // A job of a tunnel that is not resident, with nothing older of its tunnel and no job
  // waiting for service, is checked and swapped in by one operation: the incoming word is
  // read once, the request goes out with it, and the check's outcome only decides whether
  // the bound descriptor carries the job or its record.
  assign start_fused = (step == IDLE) & ~start_error & check_valid & ~check_bound & check_alone & ~service_valid
                       & ~check_blocked & any_idle;
  assign fused_fill = (step == ASSIGN_FILL) & fused;
  assign start_bind = (step == IDLE) & ~start_error & ~check_valid & service_valid & service_bound
                      & ~reserved[service_bound_engine];
  assign start_direct = (step == IDLE) & ~start_error & ~check_valid & service_valid & ~service_bound
                        & service_record & ~direct_valid;
  assign start_assign = (step == IDLE) & ~start_error & ~check_valid & service_valid & ~service_bound
                        & ~service_record & ~service_blocked & any_idle;
  assign want_reserve = service_valid & ~service_bound & ~service_record;

  // Sequence check results
  always_comb begin
    check_done = 1'b0;
    check_done_index = op_index;
    check_pass = read_pass;
    seq_write = 1'b0;
    seq_engine = check_engine;
    seq_next = check_seq + 1'b1;
    if (fast_check) begin
      check_done = 1'b1;
      check_done_index = check_index;
      check_pass = ~engine_synced[check_engine] | (engine_next_seq[check_engine] == check_seq);
      seq_write = 1'b1;
    end
    if (step == CHECK_WRITE || fused_fill) begin
      check_done = 1'b1;
    end
  end

  assign seq_error = check_done & ~check_pass;

  // Descriptor service
  assign service_bind = start_bind | start_assign | fused_fill;
  assign service_bind_index = fused_fill ? op_index : service_index;
  assign service_engine = fused_fill ? op_engine : (start_bind ? service_bound_engine : pick_engine);
  assign service_direct = start_direct;
  assign service_direct_index = service_index;
  assign bind_valid = start_assign | start_fused;
  assign bind_engine = pick_engine;
  assign bind_tunnel = start_fused ? check_tunnel : service_tunnel;

  // Loaded state into the resident table
  assign state_write = (step == ASSIGN_FILL);
  assign state_engine = op_engine;
  assign state_next_seq = fused ? op_seq + 1'b1 : read_next_seq;
  assign state_synced = fused | read_synced;
  assign state_position = read_position;
  assign state_length = read_length;
  assign state_hreset = read_hreset;

  // Sequencer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= SWEEP;
      sweep_address <= '0;
      op_tunnel <= '0;
      op_seq <= '0;
      op_index <= '0;
      op_engine <= '0;
      fused <= 1'b0;
      out_valid <= 1'b0;
      out_tunnel <= '0;
      out_word <= '0;
      reserved <= '0;
      held_valid <= 1'b0;
      held_in_position <= '0;
      held_in_length <= '0;
    end else begin
      case (step)
        SWEEP: begin
          sweep_address <= sweep_address + 1'b1;
          if (sweep_address == 9'd511) begin
            step <= IDLE;
          end
        end
        IDLE: begin
          if (start_error) begin
            op_tunnel <= error_tunnel[0];
            step <= ERROR_READ;
          end else if (start_check) begin
            op_tunnel <= check_tunnel;
            op_seq <= check_seq;
            op_index <= check_index;
            step <= CHECK_READ;
          end else if (start_assign || start_fused) begin
            fused <= start_fused;
            op_tunnel <= start_fused ? check_tunnel : service_tunnel;
            op_seq <= check_seq;
            op_index <= check_index;
            op_engine <= pick_engine;
            out_valid <= engine_bound[pick_engine];
            out_tunnel <= engine_tunnel[pick_engine];
            out_word <= state_word(engine_next_seq[pick_engine], engine_synced[pick_engine],
                                   engine_position[pick_engine], engine_length[pick_engine],
                                   engine_hreset[pick_engine]);
            reserved <= '0;
            step <= ASSIGN_READ;
          end else if (want_reserve && reserved == '0) begin
            reserved <= pick;
          end else if (!want_reserve && !served) begin
            reserved <= '0;
          end
        end
        CHECK_READ: begin
          step <= CHECK_WAIT;
        end
        CHECK_WAIT: begin
          step <= CHECK_WRITE;
        end
        CHECK_WRITE: begin
          step <= IDLE;
        end
        ASSIGN_READ: begin
          step <= ASSIGN_WAIT;
        end
        ASSIGN_WAIT: begin
          step <= ASSIGN_FILL;
        end
        ASSIGN_FILL: begin
          held_valid <= ~req_ready;
          held_in_position <= read_position;
          held_in_length <= read_length;
          step <= req_ready ? SETTLE : REQUEST;
        end
        REQUEST: begin
          if (req_ready) begin
            held_valid <= 1'b0;
            step <= SETTLE;
          end
        end
        SETTLE: begin
          step <= IDLE;
        end
        ERROR_READ: begin
          step <= ERROR_WAIT;
        end
        ERROR_WAIT: begin
          step <= ERROR_WRITE;
        end
        ERROR_WRITE: begin
          step <= IDLE;
        end
        default: begin
          step <= IDLE;
        end
      endcase

      if (initialize) begin
        step <= SWEEP;
        sweep_address <= '0;
        reserved <= '0;
        held_valid <= 1'b0;
      end
    end
  end

  // Swap request: offered in the cycle the incoming tunnel's word leaves the RAM's output
  // register, and held from there while the swap unit is busy. The outgoing row and the
  // operation's registers stay put until the request is taken.
  assign req_valid = (step == ASSIGN_FILL) | held_valid;
  assign req_engine = op_engine;
  assign req_out_valid = out_valid;
  assign req_out_tunnel = out_tunnel;
  assign req_out_position = out_word[27:17];
  assign req_out_length = out_word[39:28];
  assign req_in_tunnel = op_tunnel;
  assign req_in_position = held_valid ? held_in_position : read_position;
  assign req_in_length = held_valid ? held_in_length : read_length;

  // Engine pick, and the cycle after a service in which the park offers no descriptor
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pick <= '0;
      served <= 1'b0;
    end else begin
      pick <= lru_pick;
      served <= service_bind | service_direct;
    end
  end

  // Failed write-backs
  logic       error_pop;
  logic       error_push;
  logic [1:0] error_kept;

  assign error_pop = (step == ERROR_WRITE);
  assign error_push = wb_done & wb_error;
  assign error_kept = error_count - 2'(error_pop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_count <= '0;
      error_tunnel[0] <= '0;
      error_tunnel[1] <= '0;
    end else begin
      if (error_pop) begin
        error_tunnel[0] <= error_tunnel[1];
      end
      if (error_push) begin
        error_tunnel[error_kept[0]] <= wb_tunnel;
      end
      error_count <= error_kept + 2'(error_push);
      if (initialize) begin
        error_count <= '0;
      end
    end
  end

  // Direct record register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      direct_valid <= 1'b0;
      direct_tunnel <= '0;
      direct_seq <= '0;
      direct_status <= '0;
    end else begin
      if (direct_valid && direct_ready) begin
        direct_valid <= 1'b0;
      end
      if (start_direct) begin
        direct_valid <= 1'b1;
        direct_tunnel <= service_tunnel;
        direct_seq <= service_seq;
        direct_status <= service_status;
      end
      if (initialize) begin
        direct_valid <= 1'b0;
      end
    end
  end

  // RAM port, driven from the operation registers
  always_comb begin
    ram_en = 1'b0;
    ram_write = 1'b0;
    ram_address = op_tunnel;
    ram_wdata = '0;
    case (step)
      SWEEP: begin
        ram_en = 1'b1;
        ram_write = 1'b1;
        ram_address = sweep_address;
      end
      CHECK_READ, ASSIGN_READ, ERROR_READ: begin
        ram_en = 1'b1;
      end
      ASSIGN_WAIT: begin
        ram_en = out_valid;
        ram_write = 1'b1;
        ram_address = out_tunnel;
        ram_wdata = out_word;
      end
      CHECK_WRITE: begin
        ram_en = 1'b1;
        ram_write = 1'b1;
        ram_wdata = state_word(op_seq + 1'b1, 1'b1, read_position, read_length, read_hreset);
      end
      ERROR_WRITE: begin
        ram_en = 1'b1;
        ram_write = 1'b1;
        ram_wdata = state_word(read_next_seq, read_synced, read_position, '0, 1'b1);
      end
      default: begin
      end
    endcase
  end

  lzs_sram_1p_512x64 u_ram (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .en(ram_en & ~bist_active),
    .write(ram_write),
    .address(ram_address),
    .wdata(ram_wdata),
    .rdata(ram_rdata),
    .bist_en(bist_en),
    .bist_mem_en(bist_mem_en),
    .bist_write(bist_write),
    .bist_address(bist_address),
    .bist_wdata(bist_wdata)
  );

  assign bist_rdata = rdata_q;

  // RAM output register, with nothing between it and the macro pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rdata_q <= '0;
    end else begin
      rdata_q <= ram_rdata;
    end
  end

  assign sweeping = (step == SWEEP);
  assign quiet = (step == IDLE) & ~held_valid & ~direct_valid & (error_count == 2'd0);

`ifndef SYNTHESIS
  error_queue_bounded: assert property (@(posedge clk) disable iff (!rst_n)
    !(wb_done && wb_error && error_count == 2'd2 && step != ERROR_WRITE));
`endif

endmodule
