// Records the activity of the bench's design in one window of a run.
module dre_power_tb;

  timeunit 1ns;
  timeprecision 1ps;

  dre_tb bench ();

  real   start_ns;
  real   end_ns;
  string file;

  // The run stops at the end of the window, so the dump covers exactly that window.
  initial
    if ($value$plusargs("window_start_ns=%f", start_ns)) begin
      if (!$value$plusargs("window_end_ns=%f", end_ns) || !$value$plusargs("window_file=%s", file)) begin
        $display("POWER WINDOW FAIL window_end_ns or window_file missing");
        $finish;
      end
      #(start_ns);
      $dumpfile(file);
      $dumpvars(0, bench.dut);
      #(end_ns - start_ns);
      $dumpflush;
      $display("POWER WINDOW DONE %0.3f to %0.3f ns", start_ns, end_ns);
      $finish;
    end

endmodule
