// Memory BIST controller for the SRAMs of one level. It runs March C- through the wrappers' BIST ports
// twice: once through port A with an all-zero background, then through port B (port A again for a
// one-port RAM) with an alternating-bit background. Functional enables are held off by bist_active, and
// no RAM is enabled in the cycle before, at or after a bist_en edge, as the macro's datasheet asks.
// After the test it requests the level's core-reset initialization and reports done when that ends.
module lzs_mbist #(
  parameter int                 RAMS = 6,
  parameter logic [RAMS-1:0]    TWO_PORT = '1,
  parameter logic [RAMS-1:0]    DEEP = '0,
  parameter logic [RAMS*64-1:0] DATA_MASK = '1
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               start,
  input  logic               init_busy,
  output logic               bist_active,
  output logic               init_request,
  output logic               running,
  output logic               done,
  output logic [RAMS-1:0]    fail,
  output logic               bist_en,
  output logic [RAMS-1:0]    bist_a_en,
  output logic [RAMS-1:0]    bist_b_en,
  output logic               bist_write,
  output logic [8:0]         bist_address,
  output logic [63:0]        bist_wdata,
  input  logic [RAMS*64-1:0] rdata_a,
  input  logic [RAMS*64-1:0] rdata_b
);

  localparam logic [8:0] LAST_ADDRESS = (|DEEP) ? 9'd511 : 9'd255;
  localparam logic [63:0] BACKGROUND_ALTERNATING = 64'h5555_5555_5555_5555;

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_ENTER,
    STATE_MARCH,
    STATE_EXIT,
    STATE_INIT,
    STATE_DONE
  } state_t;

  state_t     state;
  logic [1:0] wait_count;
  logic       pass;
  logic [2:0] element;
  logic [8:0] address;
  logic       phase;

  logic [63:0]     background;
  logic            operation_write;
  logic [63:0]     operation_data;
  logic            element_descending;
  logic            element_two_operations;
  logic            element_last_operation;
  logic            address_last;
  logic [RAMS-1:0] ram_present;

  logic [RAMS-1:0] check_first;
  logic [RAMS-1:0] check_second;
  logic            port_b_first;
  logic            port_b_second;
  logic [63:0]     expect_first;
  logic [63:0]     expect_second;

  // March C-: element 0 up w0; 1 up r0,w1; 2 up r1,w0; 3 down r0,w1; 4 down r1,w0; 5 up r0
  assign background = pass ? BACKGROUND_ALTERNATING : 64'd0;
  assign element_descending = (element == 3'd3) || (element == 3'd4);
  assign element_two_operations = (element != 3'd0) && (element != 3'd5);
  assign operation_write = element_two_operations ? phase : (element == 3'd0);

  always_comb begin
    case (element)
      3'd1: operation_data = phase ? ~background : background;
      3'd2: operation_data = phase ? background : ~background;
      3'd3: operation_data = phase ? ~background : background;
      3'd4: operation_data = phase ? background : ~background;
      default: operation_data = background;
    endcase
  end

  assign address_last = element_descending ? (address == 9'd0) : (address == LAST_ADDRESS);
  assign element_last_operation = address_last && (!element_two_operations || phase);

  // A 256-word RAM sits out the upper half of the addresses
  for (genvar r = 0; r < RAMS; r++) begin : g_present
    assign ram_present[r] = DEEP[r] || !address[8];
  end

  // Sequencer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      wait_count <= 2'd0;
      pass <= 1'b0;
      element <= 3'd0;
      address <= 9'd0;
      phase <= 1'b0;
      bist_active <= 1'b0;
      bist_en <= 1'b0;
      init_request <= 1'b0;
      running <= 1'b0;
      done <= 1'b0;
    end else begin
      init_request <= 1'b0;
      case (state)
        STATE_IDLE, STATE_DONE: begin
          if (start) begin
            state <= STATE_ENTER;
            wait_count <= 2'd0;
            bist_active <= 1'b1;
            running <= 1'b1;
            done <= 1'b0;
          end
        end

        // Two cycles for the owners' enables to fall, bist_en, then one quiet cycle
        STATE_ENTER: begin
          wait_count <= wait_count + 2'd1;
          if (wait_count == 2'd1) begin
            bist_en <= 1'b1;
          end
          if (wait_count == 2'd2) begin
            state <= STATE_MARCH;
            pass <= 1'b0;
            element <= 3'd0;
            address <= 9'd0;
            phase <= 1'b0;
          end
        end

        STATE_MARCH: begin
          if (element_two_operations) begin
            phase <= !phase;
          end
          if (element_last_operation) begin
            phase <= 1'b0;
            if (element == 3'd5) begin
              if (pass) begin
                state <= STATE_EXIT;
                wait_count <= 2'd0;
              end else begin
                pass <= 1'b1;
                element <= 3'd0;
                address <= 9'd0;
              end
            end else begin
              element <= element + 3'd1;
              address <= (element == 3'd2 || element == 3'd3) ? LAST_ADDRESS : 9'd0;
            end
          end else if (!element_two_operations || phase) begin
            address <= element_descending ? address - 9'd1 : address + 9'd1;
          end
        end

        // One quiet cycle, bist_en falls, one more, then the owners may use their RAMs again
        STATE_EXIT: begin
          wait_count <= wait_count + 2'd1;
          if (wait_count == 2'd1) begin
            bist_en <= 1'b0;
          end
          if (wait_count == 2'd2) begin
            bist_active <= 1'b0;
            init_request <= 1'b1;
            state <= STATE_INIT;
            wait_count <= 2'd0;
          end
        end

        STATE_INIT: begin
          if (wait_count != 2'd3) begin
            wait_count <= wait_count + 2'd1;
          end else if (!init_busy) begin
            state <= STATE_DONE;
            running <= 1'b0;
            done <= 1'b1;
          end
        end

        default: state <= STATE_IDLE;
      endcase
    end
  end

  // BIST bus registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_a_en <= '0;
      bist_b_en <= '0;
      bist_write <= 1'b0;
      bist_address <= 9'd0;
      bist_wdata <= 64'd0;
    end else begin
      bist_write <= operation_write;
      bist_address <= address;
      bist_wdata <= operation_data;
      if (state == STATE_MARCH) begin
        bist_a_en <= ram_present & (pass ? ~TWO_PORT : '1);
        bist_b_en <= ram_present & (pass ? TWO_PORT : '0);
      end else begin
        bist_a_en <= '0;
        bist_b_en <= '0;
      end
    end
  end

  // Compare pipeline
  // The RAM reads at the edge after the bus register and the owner registers its data one edge
  // later, so the expected value waits two stages.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_first <= '0;
      check_second <= '0;
      port_b_first <= 1'b0;
      port_b_second <= 1'b0;
      expect_first <= 64'd0;
      expect_second <= 64'd0;
    end else begin
      check_first <= (bist_a_en | bist_b_en) & {RAMS{!bist_write}};
      check_second <= check_first;
      port_b_first <= |bist_b_en;
      port_b_second <= port_b_first;
      expect_first <= bist_wdata;
      expect_second <= expect_first;
    end
  end

  for (genvar r = 0; r < RAMS; r++) begin : g_compare
    logic [63:0] read_data;
    logic        mismatch;

    assign read_data = (port_b_second && TWO_PORT[r]) ? rdata_b[64*r +: 64] : rdata_a[64*r +: 64];
    assign mismatch = |((read_data ^ expect_second) & DATA_MASK[64*r +: 64]);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        fail[r] <= 1'b0;
      end else if (start && (state == STATE_IDLE || state == STATE_DONE)) begin
        fail[r] <= 1'b0;
      end else begin
        fail[r] <= fail[r] | (check_second[r] & mismatch);
      end
    end
  end

endmodule
