// Partition timer: window ticks, cycles left and the partition that runs next
module slc_timer_driver (
  input  logic        clk,
  input  logic        rst_n,
  output logic        tmr_tick,
  output logic [23:0] tmr_cycles_left,
  output logic [1:0]  tmr_next_part
);
  timeunit 1ns;
  timeprecision 1ps;

  import slc_pkg::*;
  import slc_tb_pkg::*;
  import slc_ref_model::*;

  int left;
  bit tick_next;
  bit change_next;

  initial begin
    tmr_tick = 0;
    tmr_cycles_left = '0;
    tmr_next_part = '0;
    left = 0;
    change_next = 0;
  end

  // The partition announced with a tick starts, and the following one is announced a cycle later.
  always @(posedge clk) begin
    if (!rst_n) partition_known = 0;
    if (tmr_tick) begin
      running_part = tmr_next_part;
      partition_known = rst_n;
      ticks_seen++;
      last_tick_cycle = cycle;
      change_next = 1;
    end
    cycles_left_now = tmr_cycles_left;

    tick_next = (tick_at == cycle + 1) || (timer_auto && left == 0 && !tmr_tick);

    #(skew_ns);
    if (tick_next) begin
      tmr_tick = 1;
      left = window_cycles - 1;
      tmr_next_part = announced_part;
    end else begin
      tmr_tick = 0;
      if (change_next) begin
        announced_part = following_part;
        if (timer_auto) following_part = following_part + 2'd1;
        change_next = 0;
      end
      tmr_next_part = announced_part;
      if (left > 0) left--;
    end
    tmr_cycles_left = left[23:0];
  end

endmodule
