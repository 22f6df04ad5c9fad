// Power top: runs the top-level testbench unchanged and ends it at the close of a power window
module dmap_power_top;

  timeunit 1ns;
  timeprecision 1ps;

  dmap_tb bench ();

  // The simulator records activity from the window's start, which its command line sets,
  // and the run is cut at the window's end, so the file holds the window alone.
  longint window_end_ps = 0;

  initial begin
    void'($value$plusargs("power_to_ps=%d", window_end_ps));
    if (window_end_ps > 0) begin
      #(window_end_ps / 1000.0 - $realtime);
      $display("POWER window_end_ns %0.1f", $realtime);
      $finish;
    end
  end

  final begin
    $display("POWER end_ns %0.1f", $realtime);
  end

endmodule
