// Register ring master: sends request frames, collects response frames and checks the ring rules
module slc_ring_driver (
  input  logic       ring_clk,
  input  logic       ring_rst_n,
  output logic       ring_in_valid,
  input  logic       ring_in_ready,
  output logic [7:0] ring_in_data,
  input  logic       ring_out_valid,
  output logic       ring_out_ready,
  input  logic [7:0] ring_out_data
);
  timeunit 1ns;
  timeprecision 1ps;

  import slc_pkg::*;
  import slc_tb_pkg::*;
  import slc_ref_model::*;

  ring_frame sending;
  int send_index;
  ring_frame waiting[$];
  bit [7:0] received[5];
  int receive_count;
  bit released_edge;
  bit reset_acted;
  bit out_stalled;
  logic [7:0] out_held;
  bit present_next;
  bit ready_next;
  int frames_answered;
  int frames_aborted;
  longint in_reset_since;

  initial begin
    ring_in_valid = 0;
    ring_in_data = '0;
    ring_out_ready = 0;
    sending = null;
    send_index = 0;
    receive_count = 0;
    released_edge = 0;
    reset_acted = 0;
    out_stalled = 0;
    frames_answered = 0;
    frames_aborted = 0;
  end

  function automatic bit [7:0] frame_byte(ring_frame frame, int index);
    case (index)
      0: return {7'd0, frame.write};
      1: return frame.addr[15:8];
      2: return frame.addr[7:0];
      3: return frame.data[31:24];
      4: return frame.data[23:16];
      5: return frame.data[15:8];
      default: return frame.data[7:0];
    endcase
  endfunction

  function automatic void drop_frames();
    if (sending != null && send_index > 0) begin
      sending.aborted = 1;
      sending.done = 1;
      frames_aborted++;
      sending = null;
    end
    foreach (waiting[i]) begin
      waiting[i].aborted = 1;
      waiting[i].done = 1;
      frames_aborted++;
    end
    waiting.delete();
    send_index = sending == null ? 0 : send_index;
    receive_count = 0;
    out_stalled = 0;
  endfunction

  always @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      // A simulator clears an asynchronously reset flop only on a falling reset edge. From a
      // random start the ring reset synchronizer may already read 0, so the bridge's outputs
      // clear only at the first ring_clk edge, which this block samples before the update.
      if (checking && reset_acted && ring_in_ready !== 1'b0) fail($sformatf("ring_in_ready is %b while ring_rst_n is asserted", ring_in_ready));
      if (checking && reset_acted && ring_out_valid !== 1'b0) fail($sformatf("ring_out_valid is %b while ring_rst_n is asserted", ring_out_valid));
      reset_acted = 1;
      drop_frames();
      released_edge = 1;
    end else if (checking) begin
      if ($isunknown(ring_in_ready) || $isunknown(ring_out_valid))
        fail($sformatf("ring control output unknown: ring_in_ready %b ring_out_valid %b", ring_in_ready, ring_out_valid));
      if (released_edge && ring_in_ready === 1'b1) fail("ring_in_ready high at the first ring_clk edge after ring_rst_n release");
      released_edge = 0;

      // one frame at a time
      if (waiting.size() > 0 && ring_in_ready === 1'b1)
        fail($sformatf("ring_in_ready high while frame %s %03h waits for its response", waiting[0].write ? "write" : "read",
                       waiting[0].addr));

      // request bytes
      if (ring_in_valid && ring_in_ready === 1'b1) begin
        if (send_index == 0) sending.first_byte = cycle;
        send_index++;
        if (send_index == 7) begin
          sending.last_byte = cycle;
          waiting.push_back(sending);
          sending = null;
          send_index = 0;
        end
      end

      // response bytes
      if (out_stalled && (ring_out_valid !== 1'b1 || ring_out_data !== out_held))
        fail($sformatf("ring_out byte %02h changed or fell before ring_out_ready", out_held));
      out_stalled = 0;
      if (ring_out_valid === 1'b1) begin
        if (ring_out_ready) begin
          received[receive_count] = ring_out_data;
          receive_count++;
          if (receive_count == 5) begin
            receive_count = 0;
            if (waiting.size() == 0) begin
              fail($sformatf("ring response %02h %02h%02h%02h%02h with no frame waiting", received[0], received[1],
                             received[2], received[3], received[4]));
            end else begin
              automatic ring_frame frame = waiting.pop_front();
              frame.status = received[0];
              frame.rdata = {received[1], received[2], received[3], received[4]};
              frame.answered = cycle;
              check_response(frame);
              frame.done = 1;
              frames_answered++;
            end
          end
        end else begin
          out_stalled = 1;
          out_held = ring_out_data;
        end
      end
    end

    // next byte
    if (sending == null && ring_queue.size() > 0) begin
      sending = ring_queue.pop_front();
      send_index = 0;
    end
    present_next = sending != null && (send_index > 0 ? !chance(ring_gap_percent) : 1'b1);
    ready_next = chance(ring_out_ready_percent);

    #(skew_ns * 2);
    ring_in_valid = present_next;
    ring_in_data = present_next ? frame_byte(sending, send_index) : 8'h00;
    ring_out_ready = ready_next;
  end

  function automatic void check_response(ring_frame frame);
    bit answered = register_exists(frame.addr);
    if (frame.status[7:2] != 0 || frame.status[1] != frame.write || frame.status[0] != answered)
      fail($sformatf("ring %s of %03h answered with status %02h, expected %02h", frame.write ? "write" : "read", frame.addr,
                     frame.status, {6'd0, frame.write, answered}));
    if ((frame.write || !answered) && frame.rdata != 0)
      fail($sformatf("ring %s of %03h answered with data %08h, expected 0", frame.write ? "write" : "read", frame.addr, frame.rdata));
  endfunction

  function automatic bit idle();
    return sending == null && waiting.size() == 0 && ring_queue.size() == 0;
  endfunction

endmodule
