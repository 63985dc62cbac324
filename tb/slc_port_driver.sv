// Request port driver and response monitor of one core or DMA port
module slc_port_driver #(
  parameter int PORT = 0,
  parameter int DATA_BITS = 32
) (
  input  logic                 clk,
  input  logic                 rst_n,
  output logic                 req_valid,
  input  logic                 req_ready,
  output logic                 req_write,
  output logic [31:0]          req_addr,
  output logic [DATA_BITS-1:0] req_wdata,
  input  logic                 rsp_valid,
  output logic                 rsp_ready,
  input  logic [127:0]         rsp_data,
  input  logic                 rsp_error
);
  timeunit 1ns;
  timeprecision 1ps;

  import slc_pkg::*;
  import slc_tb_pkg::*;
  import slc_ref_model::*;

  slc_request current;
  int idle_cycles;
  bit waiting;
  logic [127:0] held_data;
  logic held_error;
  longint first_valid;
  bit opened;
  longint open_cycle;
  longint last_accept;
  int accepted_count;
  int transfer_this_cycle;
  bit ready_next;

  initial begin
    req_valid = 0;
    req_write = 0;
    req_addr = '0;
    req_wdata = '0;
    rsp_ready = 0;
    current = null;
    idle_cycles = 0;
    waiting = 0;
    first_valid = -1;
    opened = 0;
    open_cycle = -1;
    last_accept = -1;
    accepted_count = 0;
    transfer_this_cycle = 0;
  end

  always @(posedge clk) begin
    transfer_this_cycle = 0;

    // port closed in reset
    if (!rst_n) begin
      if (checking && req_ready !== 1'b0) fail($sformatf("port %0d req_ready is %b while rst_n is asserted", PORT, req_ready));
      if (checking && rsp_valid !== 1'b0) fail($sformatf("port %0d rsp_valid is %b while rst_n is asserted", PORT, rsp_valid));
      waiting = 0;
      first_valid = -1;
      opened = 0;
    end else if (checking) begin
      if ($isunknown(req_ready) || $isunknown(rsp_valid))
        fail($sformatf("port %0d control output unknown: req_ready %b rsp_valid %b", PORT, req_ready, rsp_valid));

      // first opening after reset
      if (req_ready === 1'b1 && !opened) begin
        opened = 1;
        open_cycle = cycle;
        if (cycle - release_cycle < 256)
          fail($sformatf("port %0d req_ready rose %0d cycles after rst_n release, before a 256-word tag sweep could end",
                         PORT, cycle - release_cycle));
      end

      // request handshake
      if (req_valid && req_ready === 1'b1) begin
        current.accepted = cycle;
        last_accept = cycle;
        accepted_count++;
        sb.accept(current);
        current = null;
        idle_cycles = 0;
      end

      // response handshake
      if (rsp_valid === 1'b1) begin
        if (waiting && (rsp_data !== held_data || rsp_error !== held_error))
          fail($sformatf("port %0d response changed while rsp_ready was low: %h/%b became %h/%b", PORT, held_data,
                         held_error, rsp_data, rsp_error));
        if (first_valid < 0) first_valid = cycle;
        if (rsp_ready) begin
          sb.respond(PORT, rsp_data, rsp_error, first_valid);
          transfer_this_cycle = 1;
          first_valid = -1;
          waiting = 0;
        end else begin
          waiting = 1;
          held_data = rsp_data;
          held_error = rsp_error;
        end
      end else if (waiting) begin
        fail($sformatf("port %0d rsp_valid fell before its response transferred", PORT));
        waiting = 0;
        first_valid = -1;
      end
    end

    // next request
    if (current == null && port_queue[PORT].size() > 0) begin
      automatic slc_request head = port_queue[PORT].at(0);
      if (idle_cycles >= head.gap && cycle + 1 >= head.not_before) begin
        current = port_queue[PORT].pop();
      end
    end
    if (current == null) idle_cycles++;
    ready_next = ready_percent[PORT] >= 100 ? 1'b1 : chance(ready_percent[PORT]);

    #(skew_ns);
    req_valid = current != null;
    if (current != null) begin
      req_write = current.write;
      req_addr = current.addr;
      req_wdata = current.wdata[DATA_BITS-1:0];
    end
    rsp_ready = ready_next;
  end

  function automatic bit idle();
    return current == null && port_queue[PORT].size() == 0 && sb.outstanding[PORT].size() == 0;
  endfunction

endmodule
