// Control ring node: serves the frames whose hop count reaches zero here and passes every frame on.
// A frame is four bytes, with the frame marker on the header only: header (hop count [3:0], write [4]),
// address, data and status. Every node decrements the hop count, so the node that sees zero is the
// target. It performs the access, puts read data into the data byte and sets the status byte's
// acknowledge, error and retry bits, so the ring master sees the answer when the frame comes back.
module lzs_ring_node (
  input  logic       ring_clk,
  input  logic       ring_rst_n,
  input  logic [7:0] ring_in_data,
  input  logic       ring_in_frame,
  output logic [7:0] ring_out_data,
  output logic       ring_out_frame,
  output logic       reg_write,
  output logic       reg_read,
  output logic [7:0] reg_address,
  output logic [7:0] reg_wdata,
  input  logic [7:0] reg_rdata,
  input  logic       reg_error,
  input  logic       reg_retry
);

  typedef enum logic [2:0] {
    POSITION_HEADER,
    POSITION_ADDRESS,
    POSITION_DATA,
    POSITION_STATUS,
    POSITION_IDLE
  } position_t;

  logic [7:0] in_data;
  logic       in_frame;
  position_t  position;
  position_t  last_position;
  logic       target;
  logic       write_operation;
  logic [7:0] address;
  logic       access_error;
  logic       access_retry;
  logic [7:0] out_next;

  // Input register
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      in_data <= 8'd0;
      in_frame <= 1'b0;
    end else begin
      in_data <= ring_in_data;
      in_frame <= ring_in_frame;
    end
  end

  // Byte position within the frame
  always_comb begin
    if (in_frame) begin
      position = POSITION_HEADER;
    end else begin
      case (last_position)
        POSITION_HEADER: position = POSITION_ADDRESS;
        POSITION_ADDRESS: position = POSITION_DATA;
        POSITION_DATA: position = POSITION_STATUS;
        default: position = POSITION_IDLE;
      endcase
    end
  end

  // Frame state
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      last_position <= POSITION_IDLE;
      target <= 1'b0;
      write_operation <= 1'b0;
      address <= 8'd0;
      access_error <= 1'b0;
      access_retry <= 1'b0;
    end else begin
      last_position <= position;
      if (position == POSITION_HEADER) begin
        target <= (in_data[3:0] == 4'd0);
        write_operation <= in_data[4];
      end
      if (position == POSITION_ADDRESS) begin
        address <= in_data;
      end
      if (position == POSITION_DATA) begin
        access_error <= reg_error;
        access_retry <= reg_retry;
      end
    end
  end

  // Register access
  assign reg_address = address;
  assign reg_wdata = in_data;
  assign reg_write = (position == POSITION_DATA) && target && write_operation;
  assign reg_read = (position == POSITION_DATA) && target && !write_operation;

  // Outgoing byte
  always_comb begin
    out_next = in_data;
    case (position)
      POSITION_HEADER: out_next[3:0] = in_data[3:0] - 4'd1;
      POSITION_DATA: begin
        if (reg_read) begin
          out_next = reg_rdata;
        end
      end
      POSITION_STATUS: begin
        if (target) begin
          out_next[0] = 1'b1;
          out_next[1] = in_data[1] | access_error;
          out_next[2] = in_data[2] | access_retry;
        end
      end
      default: out_next = in_data;
    endcase
  end

  // Output register
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_out_data <= 8'd0;
      ring_out_frame <= 1'b0;
    end else begin
      ring_out_data <= out_next;
      ring_out_frame <= in_frame;
    end
  end

endmodule
