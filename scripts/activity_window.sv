// Window marks and the VCD of the power check's gate-level runs
`timescale 1ns/1ps
module slc_activity_window;
  real begin_ns;
  real end_ns;
  string file_name;

  always @(slc_tb_pkg::timer_auto)
    $display("MARK timer_auto %0d %0.1f", slc_tb_pkg::timer_auto, $realtime);

  // The run ends with the window, so a dump run is no bench verdict.
  initial begin
    if ($value$plusargs("activity_vcd=%s", file_name)) begin
      void'($value$plusargs("activity_begin_ns=%f", begin_ns));
      void'($value$plusargs("activity_end_ns=%f", end_ns));
      #(begin_ns);
      $dumpfile(file_name);
      $dumpvars(0, slc_tb.dut);
      #(end_ns - begin_ns);
      $dumpflush;
      $display("ACTIVITY WINDOW %0.1f %0.1f", begin_ns, $realtime);
      $finish;
    end
  end
endmodule
