// =============================================================================
// cpr_scan_tb.sv  Scan shift through every chain of the netlist
// =============================================================================

`timescale 1ns/1ps

module cpr_scan_tb;

  // ===========================================================================
  // Limits
  // ===========================================================================

  localparam int CHAINS     = 17;
  localparam int MAX_LENGTH = 2000;
  localparam int MAX_CYCLES = 5 * MAX_LENGTH;
  localparam int REPORTS    = 4;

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
  // Chains and streams
  // ===========================================================================

  // One line a chain from the netlist trace: bit 16 is set where the chain
  // inverts from scan_in to scan_out, bits 15:0 give its number of flops.
  logic [16:0] chain_lines [0:CHAINS-1];
  int          length [0:CHAINS-1];
  bit          invert [0:CHAINS-1];
  bit          stream [0:CHAINS-1][0:MAX_CYCLES-1];
  int          checked [0:CHAINS-1];
  int          mismatches [0:CHAINS-1];
  int          unknowns [0:CHAINS-1];
  int          fill;
  int          cycles;

  // Galois LFSR, x^16 + x^14 + x^13 + x^11 + 1
  function automatic logic [15:0] lfsr_next(logic [15:0] state);
    return state[0] ? (state >> 1) ^ 16'hb400 : state >> 1;
  endfunction

  // Flush with 0 then 1, each long enough to fill the longest chain, then a
  // pseudo-random pattern of two chain lengths, then 0 until it is out. Each
  // chain has its own seed, so chains that trade places differ.
  task automatic build_streams();
    logic [15:0] state;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 16'h1 + 16'(chain) * 16'h9e3;
      for (int cycle = 0; cycle < cycles; cycle++) begin
        if (cycle < fill)
          stream[chain][cycle] = 1'b0;
        else if (cycle < 2 * fill)
          stream[chain][cycle] = 1'b1;
        else if (cycle < 4 * fill) begin
          stream[chain][cycle] = state[0];
          state = lfsr_next(state);
        end else
          stream[chain][cycle] = 1'b0;
      end
    end
  endtask

  // ===========================================================================
  // Checking
  // ===========================================================================

  // After edge number cycle, chain c shows the bit driven length[c] - 1
  // edges earlier, inverted where the chain inverts.
  task automatic check_outputs(int cycle);
    int  source;
    bit  expected;
    for (int chain = 0; chain < CHAINS; chain++) begin
      source = cycle - length[chain] + 1;
      if (source < 0)
        continue;
      expected = stream[chain][source] ^ invert[chain];
      checked[chain]++;
      if ($isunknown(scan_out[chain])) begin
        unknowns[chain]++;
        if (unknowns[chain] + mismatches[chain] <= REPORTS)
          $display("scan_sim: chain %0d after edge %0d: scan_out unknown", chain, cycle);
      end else if (scan_out[chain] !== expected) begin
        mismatches[chain]++;
        if (unknowns[chain] + mismatches[chain] <= REPORTS)
          $display("scan_sim: chain %0d after edge %0d: scan_out %b, expected %b", chain, cycle,
                   scan_out[chain], expected);
      end
    end
  endtask

  // ===========================================================================
  // Run
  // ===========================================================================

  initial begin
    string path;
    int    failures;
    int    flops;
    bit    setup_ok;

    clk          = 1'b0;
    ring_clk     = 1'b0;
    rst_n        = 1'b1;
    ring_rst_n   = 1'b1;
    eq_valid     = 1'b0;
    eq_data      = '0;
    ring_si      = 1'b0;
    ring_shift   = 1'b0;
    ring_capture = 1'b0;
    ring_update  = 1'b0;
    test_mode    = 1'b1;
    scan_en      = 1'b1;
    scan_in      = '0;

    // chain table
    setup_ok = 1'b1;
    fill     = 0;
    if (!$value$plusargs("chains=%s", path)) begin
      $display("scan_sim: no +chains=FILE given");
      setup_ok = 1'b0;
    end else begin
      for (int chain = 0; chain < CHAINS; chain++)
        chain_lines[chain] = 'x;
      $readmemh(path, chain_lines);
      for (int chain = 0; chain < CHAINS; chain++) begin
        length[chain]     = int'(chain_lines[chain][15:0]);
        invert[chain]     = chain_lines[chain][16];
        checked[chain]    = 0;
        mismatches[chain] = 0;
        unknowns[chain]   = 0;
        if ($isunknown(chain_lines[chain]) || length[chain] < 1 || length[chain] > MAX_LENGTH) begin
          $display("scan_sim: %s gives no length of 1 to %0d for chain %0d", path, MAX_LENGTH, chain);
          setup_ok = 1'b0;
        end else if (length[chain] > fill)
          fill = length[chain];
      end
    end
    cycles = 5 * fill;

    failures = 0;
    if (setup_ok) begin
      build_streams();

      // Inputs change at the falling edge, and the outputs of the edge
      // before are sampled just ahead of them.
      for (int cycle = 0; cycle <= cycles; cycle++) begin
        #5.0;
        clk      = 1'b0;
        ring_clk = 1'b0;
        if (cycle > 0)
          check_outputs(cycle - 1);
        if (cycle == cycles)
          break;
        for (int chain = 0; chain < CHAINS; chain++)
          scan_in[chain] = stream[chain][cycle];
        #5.0;
        clk      = 1'b1;
        ring_clk = 1'b1;
      end

      // results
      flops = 0;
      $display("scan_sim: %-6s %6s %9s %8s %10s %8s", "chain", "flops", "polarity", "checked",
               "mismatches", "unknown");
      for (int chain = 0; chain < CHAINS; chain++) begin
        $display("scan_sim: %-6d %6d %9s %8d %10d %8d", chain, length[chain],
                 invert[chain] ? "inverted" : "true", checked[chain], mismatches[chain], unknowns[chain]);
        flops += length[chain];
        failures += mismatches[chain] + unknowns[chain];
        if (checked[chain] == 0)
          failures++;
      end
      $display("scan_sim: %0d chains, %0d flops, %0d shift cycles, %0d failures", CHAINS, flops, cycles, failures);
    end

    if (setup_ok && failures == 0)
      $display("SCAN PASS");
    else
      $display("SCAN FAIL");
    $finish;
  end

endmodule
