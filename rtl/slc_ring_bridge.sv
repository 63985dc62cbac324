// Bridge between the byte-wide register ring on ring_clk and the register chain on clk.
// The ring side gathers a seven-byte frame into held flops and raises a request, which reaches clk
// through a two-flop synchronizer. The core side sends the access once around the register chain,
// holds what comes back and raises an acknowledge, and the ring side then sends the five-byte response.
module slc_ring_bridge
  import slc_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       chain_hold,
  output reg_chain_t chain_out,
  // The returning write flag and address are left unread, since the launch flops still hold them.
  /* verilator lint_off UNUSEDSIGNAL */
  input  reg_chain_t chain_return,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic       ring_clk,
  input  logic       ring_rst_n,
  input  logic       scan_mode,
  input  logic       ring_in_valid,
  output logic       ring_in_ready,
  input  logic [7:0] ring_in_data,
  output logic       ring_out_valid,
  input  logic       ring_out_ready,
  output logic [7:0] ring_out_data
);

  // ring reset
  logic ring_reset_n;

  slc_reset_sync u_ring_reset_sync (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (ring_reset_n)
  );

  // handshake
  logic request;
  logic request_core;
  logic acknowledge;
  logic acknowledge_ring;
  logic active;
  logic active_ring;

  slc_sync u_request_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (request),
    .data_out (request_core)
  );

  slc_sync u_acknowledge_sync (
    .clk      (ring_clk),
    .rst_n    (ring_reset_n),
    .data_in  (acknowledge),
    .data_out (acknowledge_ring)
  );

  slc_sync u_active_sync (
    .clk      (ring_clk),
    .rst_n    (ring_reset_n),
    .data_in  (active),
    .data_out (active_ring)
  );

  // ring side control
  typedef enum logic [1:0] {
    RECEIVE,
    LAUNCH,
    REQUEST,
    RESPOND
  } ring_state_t;

  ring_state_t ring_state;
  logic [2:0]  byte_count;
  logic        in_ready;
  logic        out_valid;
  logic        in_take;
  logic        out_take;
  logic        response_arrives;

  assign in_take = ring_in_valid & in_ready;
  assign out_take = out_valid & ring_out_ready;
  assign response_arrives = (ring_state == REQUEST) & acknowledge_ring;

  // A ring reset can cut a request that the core side has already caught. That access still
  // completes from the held frame, so LAUNCH waits until the core side is idle, not only until
  // the acknowledge is low, to avoid taking the old response for the next frame.
  always_ff @(posedge ring_clk or negedge ring_reset_n) begin
    if (!ring_reset_n) begin
      ring_state <= RECEIVE;
      byte_count <= 3'd0;
      in_ready <= 1'b0;
      out_valid <= 1'b0;
      request <= 1'b0;
    end else begin
      case (ring_state)
        RECEIVE: begin
          in_ready <= 1'b1;
          if (in_take && byte_count == 3'd6) begin
            in_ready <= 1'b0;
            byte_count <= 3'd0;
            ring_state <= LAUNCH;
          end else if (in_take) begin
            byte_count <= byte_count + 3'd1;
          end
        end
        LAUNCH: begin
          if (!active_ring) begin
            request <= 1'b1;
            ring_state <= REQUEST;
          end
        end
        REQUEST: begin
          if (acknowledge_ring) begin
            request <= 1'b0;
            out_valid <= 1'b1;
            ring_state <= RESPOND;
          end
        end
        RESPOND: begin
          if (out_take && byte_count == 3'd4) begin
            out_valid <= 1'b0;
            in_ready <= 1'b1;
            byte_count <= 3'd0;
            ring_state <= RECEIVE;
          end else if (out_take) begin
            byte_count <= byte_count + 3'd1;
          end
        end
      endcase
    end
  end

  assign ring_in_ready = in_ready;
  assign ring_out_valid = out_valid;

  // held frame and response copy
  // These flops have no reset, so a ring reset leaves the frame that the core side may still be reading.
  logic        frame_write;
  logic [47:0] frame_fields;
  logic [1:0]  response_status;
  logic [31:0] response_shift;
  logic        held_answered;
  logic        held_write;
  logic [31:0] held_data;

  always_ff @(posedge ring_clk) begin
    if (in_take && byte_count == 3'd0) begin
      frame_write <= ring_in_data[0];
    end
    if (in_take && byte_count != 3'd0) begin
      frame_fields <= {frame_fields[39:0], ring_in_data};
    end
    if (response_arrives) begin
      response_status <= {held_write, held_answered};
      response_shift <= held_data;
    end else if (out_take && byte_count != 3'd0) begin
      response_shift <= {response_shift[23:0], 8'h00};
    end
  end

  assign ring_out_data = (byte_count == 3'd0) ? {6'd0, response_status} : response_shift[31:24];

  // core side control
  // active is high from the start of an access until its acknowledge falls.
  logic core_busy;
  logic access_start;
  logic access_end;
  logic launch_valid;

  assign core_busy = active & ~acknowledge;
  assign access_start = request_core & ~active & ~chain_hold;
  assign access_end = core_busy & chain_return.valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      acknowledge <= 1'b0;
      launch_valid <= 1'b0;
    end else begin
      launch_valid <= access_start;
      if (access_start) begin
        active <= 1'b1;
      end
      if (access_end) begin
        acknowledge <= 1'b1;
      end
      if (acknowledge && !request_core) begin
        active <= 1'b0;
        acknowledge <= 1'b0;
      end
    end
  end

  // chain access and held response
  logic        launch_write;
  logic [15:0] launch_addr;
  logic [31:0] launch_data;

  always_ff @(posedge clk) begin
    if (access_start) begin
      launch_write <= frame_write;
      launch_addr <= frame_fields[47:32];
      launch_data <= frame_fields[31:0];
    end
    if (access_end) begin
      held_answered <= chain_return.ack;
      held_write <= launch_write;
      held_data <= (chain_return.ack && !launch_write) ? chain_return.data : 32'd0;
    end
  end

  assign chain_out = '{valid: launch_valid, write: launch_write, addr: launch_addr, data: launch_data, ack: 1'b0};

endmodule
