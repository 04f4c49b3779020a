// =============================================================================
// cpr_activity.sv  Bench run with a switching activity dump
// =============================================================================

`timescale 1ns/1ps

module cpr_activity;

  cpr_tb bench ();

  // The whole run is dumped from time zero, because a dump started later
  // misses the first changes. The power script cuts its window out.
  initial begin
    string path;
    if ($value$plusargs("vcd=%s", path)) begin
      $dumpfile(path);
      $dumpvars(0, bench.dut);
    end
  end

endmodule
