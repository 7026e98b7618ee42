// Bench wrapper that writes activity and stops the run at a given time
`timescale 1ns/1ps

module power_ratio_top;
  fsb_link_tb bench ();

  string saif_file;
  longint stop_ns;

  // The simulator counts activity from time 0 whatever scope is named, so a
  // window is the difference of two runs stopped at its two ends.
  initial begin
    if ($value$plusargs("power_saif=%s", saif_file)) begin
      $dumpfile(saif_file);
      $dumpvars(0, bench.dut);
    end
    if ($value$plusargs("power_stop_ns=%d", stop_ns)) begin
      #(stop_ns * 1.0);
      $display("power_ratio: stopped at %0t", $realtime);
      $finish;
    end
  end
endmodule
