// =============================================================================
// cpr_reset_tb.sv  Four-state check of control outputs after reset
// =============================================================================

`timescale 1ns/1ps

module cpr_reset_tb;

  // ===========================================================================
  // Timing
  // ===========================================================================

  localparam int RING_RESET_PS   = 30000;
  localparam int MAIN_RESET_PS   = 40000;
  localparam int CHECK_EDGES     = 450;
  localparam int RING_FIRST_PS   = 3100;
  localparam int RING_HALF_PS    = 5000;
  localparam int STAGGER_PS      = 100000;

  // ===========================================================================
  // Ports
  // ===========================================================================

  logic         clk;
  logic         rst_n;
  logic         ring_clk;
  logic         ring_rst_n;
  logic         eq_valid;
  logic [255:0] eq_data;
  logic         fec_valid;
  logic [383:0] fec_data;
  logic         ring_si;
  logic         ring_shift;
  logic         ring_capture;
  logic         ring_update;
  logic         ring_so;
  logic         test_mode;
  logic         scan_en;
  logic [16:0]  scan_in;
  logic [16:0]  scan_out;

  outwash_cpr dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .ring_clk     (ring_clk),
    .ring_rst_n   (ring_rst_n),
    .eq_valid     (eq_valid),
    .eq_data      (eq_data),
    .fec_valid    (fec_valid),
    .fec_data     (fec_data),
    .ring_si      (ring_si),
    .ring_shift   (ring_shift),
    .ring_capture (ring_capture),
    .ring_update  (ring_update),
    .ring_so      (ring_so),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // ===========================================================================
  // Clocks
  // ===========================================================================

  // clk at 889 ps, ring_clk at 10 ns, both running through the reset
  initial begin
    clk = 1'b0;
    forever begin
      #0.445 clk = 1'b1;
      #0.444 clk = 1'b0;
    end
  end

  initial begin
    ring_clk = 1'b0;
    #(RING_FIRST_PS / 1000.0);
    forever begin
      ring_clk = 1'b1;
      #(RING_HALF_PS / 1000.0) ring_clk = 1'b0;
      #(RING_HALF_PS / 1000.0);
    end
  end

  // ===========================================================================
  // Checks
  // ===========================================================================

  int  main_samples;
  int  ring_samples;
  int  valid_unknown;
  int  valid_high;
  int  data_unknown;
  int  data_nonzero;
  int  so_unknown;
  int  scan_unknown [0:16];
  bit  checking;

  // Outputs are sampled half a period after each edge of their own clock.
  always @(negedge clk) begin
    if (checking) begin
      main_samples++;
      if ($isunknown(fec_valid))
        valid_unknown++;
      else if (fec_valid)
        valid_high++;
      if ($isunknown(fec_data))
        data_unknown++;
      else if (fec_data != '0)
        data_nonzero++;
      for (int chain = 0; chain < 16; chain++)
        if ($isunknown(scan_out[chain]))
          scan_unknown[chain]++;
    end
  end

  always @(negedge ring_clk) begin
    if (checking) begin
      ring_samples++;
      if ($isunknown(ring_so))
        so_unknown++;
      if ($isunknown(scan_out[16]))
        scan_unknown[16]++;
    end
  end

  // ===========================================================================
  // Run
  // ===========================================================================

  function automatic void row(string name, string clock, int samples, int misses, string what);
    $display("reset_sim: %-14s %-9s %6d %8d  %s", name, clock, samples, misses, what);
  endfunction

  initial begin
    int    failures;
    string order;

    // both resets from time zero
    rst_n        = 1'b0;
    ring_rst_n   = 1'b0;
    eq_valid     = 1'b0;
    eq_data      = '0;
    ring_si      = 1'b0;
    ring_shift   = 1'b0;
    ring_capture = 1'b0;
    ring_update  = 1'b0;
    test_mode    = 1'b0;
    scan_en      = 1'b0;
    scan_in      = '0;
    checking     = 1'b0;
    main_samples = 0;
    ring_samples = 0;
    valid_unknown = 0;
    valid_high    = 0;
    data_unknown  = 0;
    data_nonzero  = 0;
    so_unknown    = 0;
    foreach (scan_unknown[chain])
      scan_unknown[chain] = 0;

    // Each reset is held for its minimum length with the other also
    // asserted: 30 ns for ring_rst_n and 40 ns for rst_n. +order=both
    // releases each at that length; main_first and ring_first release one
    // at its length and hold the other low for another STAGGER_PS. The
    // checks run from the first release, so that each domain's outputs are
    // seen while the other is still in reset.
    if (!$value$plusargs("order=%s", order))
      order = "both";
    if (order != "both" && order != "main_first" && order != "ring_first") begin
      $display("reset_sim: unknown order %s", order);
      $display("RESET FAIL");
      $finish;
    end

    if (order == "main_first") begin
      #(MAIN_RESET_PS / 1000.0);
      rst_n    = 1'b1;
      checking = 1'b1;
      $display("reset_sim: main reset released at %0t after %0d ps low", $realtime, MAIN_RESET_PS);
      #(STAGGER_PS / 1000.0);
      ring_rst_n = 1'b1;
      $display("reset_sim: ring reset released at %0t", $realtime);
    end else begin
      #(RING_RESET_PS / 1000.0);
      ring_rst_n = 1'b1;
      checking   = 1'b1;
      $display("reset_sim: ring reset released at %0t after %0d ps low", $realtime, RING_RESET_PS);
      if (order == "both")
        #((MAIN_RESET_PS - RING_RESET_PS) / 1000.0);
      else
        #(STAGGER_PS / 1000.0);
      rst_n = 1'b1;
      $display("reset_sim: main reset released at %0t", $realtime);
    end

    repeat (CHECK_EDGES) @(posedge clk);
    @(negedge clk);
    checking = 1'b0;

    // results
    $display("reset_sim: %-14s %-9s %6s %8s  %s", "output", "clock", "samples", "misses", "miss means");
    row("fec_valid", "clk", main_samples, valid_unknown, "X or Z");
    row("fec_valid", "clk", main_samples, valid_high, "1 with eq_valid low");
    row("fec_data", "clk", main_samples, data_unknown, "X or Z in any bit");
    row("fec_data", "clk", main_samples, data_nonzero, "not 0 with eq_valid low");
    row("ring_so", "ring_clk", ring_samples, so_unknown, "X or Z");
    for (int chain = 0; chain < 17; chain++)
      row($sformatf("scan_out[%0d]", chain), chain < 16 ? "clk" : "ring_clk",
          chain < 16 ? main_samples : ring_samples, scan_unknown[chain], "X or Z");

    failures = valid_unknown + valid_high + data_unknown + data_nonzero + so_unknown;
    foreach (scan_unknown[chain])
      failures += scan_unknown[chain];
    if (main_samples == 0 || ring_samples == 0)
      failures++;
    $display("reset_sim: %0d clk and %0d ring_clk samples, %0d misses", main_samples, ring_samples, failures);
    if (failures == 0)
      $display("RESET PASS");
    else
      $display("RESET FAIL");
    $finish;
  end

endmodule
