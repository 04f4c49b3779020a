// =============================================================================
// cpr_tb.sv  Self-checking testbench for outwash_cpr
// =============================================================================

`timescale 1ns/1ps

module cpr_tb;

  // ===========================================================================
  // Limits
  // ===========================================================================

  localparam int MAX_EDGES        = 131072;
  localparam int MAX_RING_EDGES   = 16384;
  localparam int LANES            = 32;
  localparam int LATENCY_BOUND    = 44;
  localparam int PERIOD_PS        = 889;
  localparam int RING_PERIOD_PS   = 10000;
  localparam int RESET_MIN_PS     = 30000;
  localparam int QUIET_EDGES      = 3;
  localparam int REPORT_LIMIT     = 12;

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
  // Case data
  // ===========================================================================

  string        test_name;
  string        case_dir;
  int           clk_edges;
  int           ring_edges;
  logic [31:0]  len_lines  [0:1];
  logic [259:0] clk_lines  [0:MAX_EDGES-1];
  logic [387:0] out_lines  [0:MAX_EDGES-1];
  logic [7:0]   ring_lines [0:MAX_RING_EDGES-1];
  logic [3:0]   so_lines   [0:MAX_RING_EDGES-1];

  // ===========================================================================
  // Bench state
  // ===========================================================================

  int           errors;
  bit           setup_ok;

  // main reset as driven by the case
  bit           main_in_reset;
  bit           main_reset_seen;
  int           main_reset_start;
  int           main_release_edge;

  // ring reset as driven by the case
  bit           ring_in_reset;
  bit           ring_reset_seen;
  int           ring_reset_start;
  int           ring_release_edge;

  // words in flight, by input edge
  int           flight [0:MAX_EDGES-1];
  int           flight_head;
  int           flight_tail;

  // latency and throughput
  int           latency_min;
  int           latency_max;
  int           words_out;
  int           segment_first;
  int           segment_last;
  int           busy_cycles;
  logic [383:0] last_data;

  // ===========================================================================
  // Reporting
  // ===========================================================================

  function automatic void report_error(string message);
    errors++;
    if (errors <= REPORT_LIMIT)
      $display("ERROR: %s: %s", test_name, message);
    else if (errors == REPORT_LIMIT + 1)
      $display("ERROR: %s: further errors are counted but not printed", test_name);
  endfunction

  function automatic string lane_text(logic [11:0] lane);
    return $sformatf("(%0d,%0d)", $signed(lane[5:0]), $signed(lane[11:6]));
  endfunction

  function automatic string lane_differences(logic [383:0] expected, logic [383:0] actual);
    string text;
    int    shown;
    text  = "";
    shown = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (expected[12*lane +: 12] !== actual[12*lane +: 12]) begin
        if (shown < 4)
          text = {text, $sformatf(" lane %0d (I,Q) expected %s got %s;", lane,
                                  lane_text(expected[12*lane +: 12]),
                                  lane_text(actual[12*lane +: 12]))};
        shown++;
      end
    end
    return $sformatf("%0d lanes differ:%s", shown, text);
  endfunction

  // ===========================================================================
  // Case loading
  // ===========================================================================

  // Every line must hold exactly the stated number of hex digits, because
  // $readmemh would silently drop or pad a line of the wrong width. A line
  // comment ends the scan of its line.
  function automatic int count_lines(string path, int digits);
    int    file;
    int    count;
    int    width;
    string line;
    byte   symbol;

    file = $fopen(path, "r");
    if (file == 0) begin
      report_error($sformatf("cannot open %s", path));
      return -1;
    end

    count = 0;
    while (!$feof(file)) begin
      line = "";
      if ($fgets(line, file) == 0)
        break;
      width = 0;
      for (int i = 0; i < line.len(); i++) begin
        symbol = line[i];
        if (symbol == "/")
          break;
        if ((symbol >= "0" && symbol <= "9") || (symbol >= "a" && symbol <= "f") ||
            (symbol >= "A" && symbol <= "F"))
          width++;
        else if (symbol != " " && symbol != "\t" && symbol != "\n" && symbol != "\r") begin
          width = -1;
          break;
        end
      end
      if (width == 0)
        continue;
      count++;
      if (width != digits) begin
        report_error($sformatf("%s line %0d is not %0d hex digits", path, count, digits));
        $fclose(file);
        return -1;
      end
    end
    $fclose(file);
    return count;
  endfunction

  function automatic bit check_length(string path, int digits, int expected);
    int found;
    found = count_lines(path, digits);
    if (found < 0)
      return 0;
    if (found != expected) begin
      report_error($sformatf("%s has %0d lines, expected %0d", path, found, expected));
      return 0;
    end
    return 1;
  endfunction

  task automatic load_case();
    string base;
    real   period_ns;
    int    period_ps;

    setup_ok = 0;

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "(none)";
      report_error("no +test=NAME given");
      return;
    end
    if (!$value$plusargs("cases=%s", case_dir))
      case_dir = "tests/cases";

    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      report_error("no +period_ns given");
      return;
    end
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    if (period_ps != PERIOD_PS) begin
      report_error($sformatf("+period_ns=%f is %0d ps, the cases need %0d ps",
                             period_ns, period_ps, PERIOD_PS));
      return;
    end

    base = {case_dir, "/", test_name};
    if (!check_length({base, ".len"}, 8, 2))
      return;
    $readmemh({base, ".len"}, len_lines, 0, 1);
    clk_edges  = len_lines[0];
    ring_edges = len_lines[1];
    if (clk_edges < 1 || clk_edges > MAX_EDGES) begin
      report_error($sformatf("%s.len gives %0d clock edges, not 1 to %0d", base, clk_edges, MAX_EDGES));
      return;
    end
    if (ring_edges < 1 || ring_edges > MAX_RING_EDGES) begin
      report_error($sformatf("%s.len gives %0d ring edges, not 1 to %0d", base, ring_edges, MAX_RING_EDGES));
      return;
    end

    if (!check_length({base, ".clk.hex"}, 65, clk_edges))
      return;
    if (!check_length({base, ".out.hex"}, 97, clk_edges))
      return;
    if (!check_length({base, ".ring.hex"}, 2, ring_edges))
      return;
    if (!check_length({base, ".so.hex"}, 1, ring_edges))
      return;
    $readmemh({base, ".clk.hex"}, clk_lines, 0, clk_edges - 1);
    $readmemh({base, ".out.hex"}, out_lines, 0, clk_edges - 1);
    $readmemh({base, ".ring.hex"}, ring_lines, 0, ring_edges - 1);
    $readmemh({base, ".so.hex"}, so_lines, 0, ring_edges - 1);

    setup_ok = 1;
  endtask

  // ===========================================================================
  // Main clock domain
  // ===========================================================================

  function automatic void drive_clock_line(int edge_index);
    rst_n    = clk_lines[edge_index][256];
    eq_valid = clk_lines[edge_index][257];
    eq_data  = clk_lines[edge_index][255:0];
  endfunction

  // Reset and input bookkeeping for the edge just taken. A word is counted as
  // accepted only from the fourth edge after rst_n rises.
  function automatic void track_inputs(int edge_index);
    bit reset_pin;
    bit valid_pin;
    reset_pin = clk_lines[edge_index][256];
    valid_pin = clk_lines[edge_index][257];

    if (!reset_pin && !main_in_reset) begin
      main_in_reset    = 1;
      main_reset_start = edge_index;
    end

    if (reset_pin && main_in_reset) begin
      if ((edge_index - main_reset_start) * PERIOD_PS < RESET_MIN_PS)
        report_error($sformatf("case error: rst_n low for %0d edges from edge %0d, below 30 ns",
                               edge_index - main_reset_start, main_reset_start));
      main_in_reset     = 0;
      main_reset_seen   = 1;
      main_release_edge = edge_index;
      flight_head       = 0;
      flight_tail       = 0;
      if (segment_first >= 0)
        busy_cycles += segment_last - segment_first + 1;
      segment_first = -1;
      segment_last  = -1;
    end

    if (!reset_pin || !main_reset_seen || !valid_pin)
      return;
    if (edge_index < main_release_edge + QUIET_EDGES) begin
      report_error($sformatf("case error: eq_valid 1 at edge %0d, %0d edges after rst_n rose at edge %0d",
                             edge_index, edge_index - main_release_edge + 1, main_release_edge));
      return;
    end
    flight[flight_tail] = edge_index;
    flight_tail++;
  endfunction

  function automatic void check_vectors(int edge_index);
    logic [3:0]   control;
    logic [383:0] expected;
    control  = out_lines[edge_index][387:384];
    expected = out_lines[edge_index][383:0];

    if (control[1] && fec_valid !== control[0])
      report_error($sformatf("edge %0d: fec_valid expected %b got %b",
                             edge_index, control[0], fec_valid));
    if (control[2] && fec_data !== expected)
      report_error($sformatf("edge %0d: fec_data mismatch, %s expected %h got %h", edge_index,
                             lane_differences(expected, fec_data), expected, fec_data));
  endfunction

  // own checks, from the first reset release
  function automatic void check_outputs(int edge_index);
    int latency;

    if (!main_reset_seen)
      return;

    if ($isunknown(fec_valid) || $isunknown(fec_data)) begin
      report_error($sformatf("edge %0d: fec_valid or fec_data unknown after reset", edge_index));
      last_data = fec_data;
      return;
    end

    if (edge_index == main_release_edge && (fec_valid || fec_data != '0))
      report_error($sformatf("edge %0d: fec_valid and fec_data not 0 at reset release", edge_index));

    // A reset may clear fec_data while fec_valid is low, but never to another value.
    if (!fec_valid && edge_index != main_release_edge && fec_data != last_data &&
        !(main_in_reset && fec_data == '0))
      report_error($sformatf("edge %0d: fec_data changed with fec_valid 0", edge_index));
    last_data = fec_data;

    // A word still queued at 44 cycles without an output is reported lost and
    // dropped before matching, so one lost word does not shift the latency of
    // every later one.
    while (!main_in_reset && flight_head != flight_tail) begin
      latency = edge_index - flight[flight_head];
      if (latency < LATENCY_BOUND || (latency == LATENCY_BOUND && fec_valid))
        break;
      report_error($sformatf("edge %0d: word accepted at edge %0d not delivered within %0d cycles",
                             edge_index, flight[flight_head], LATENCY_BOUND));
      flight_head++;
    end

    if (fec_valid) begin
      if (flight_head == flight_tail) begin
        report_error($sformatf("edge %0d: fec_valid with no word in flight", edge_index));
      end else begin
        latency = edge_index - flight[flight_head];
        flight_head++;
        if (latency_max < 0) begin
          latency_min = latency;
          latency_max = latency;
        end
        if (latency != latency_min || latency != latency_max)
          report_error($sformatf("edge %0d: latency %0d cycles, earlier words took %0d",
                                 edge_index, latency, latency_max));
        if (latency > latency_max)
          latency_max = latency;
        if (latency < latency_min)
          latency_min = latency;
      end
      words_out++;
      if (segment_first < 0)
        segment_first = edge_index;
      segment_last = edge_index;
    end
  endfunction

  // drive at the falling edge, check at the next
  task automatic run_clock();
    #0.555;
    for (int edge_index = 0; edge_index < clk_edges; edge_index++) begin
      drive_clock_line(edge_index);
      #0.445;
      clk = 1'b1;
      #0.444;
      track_inputs(edge_index);
      check_vectors(edge_index);
      check_outputs(edge_index);
      clk = 1'b0;
    end
  endtask

  // ===========================================================================
  // Ring clock domain
  // ===========================================================================

  function automatic void drive_ring_line(int edge_index);
    ring_rst_n   = ring_lines[edge_index][0];
    ring_si      = ring_lines[edge_index][1];
    ring_shift   = ring_lines[edge_index][2];
    ring_capture = ring_lines[edge_index][3];
    ring_update  = ring_lines[edge_index][4];
  endfunction

  function automatic void check_ring(int edge_index);
    bit reset_pin;
    reset_pin = ring_lines[edge_index][0];

    if (!reset_pin && !ring_in_reset) begin
      ring_in_reset    = 1;
      ring_reset_start = edge_index;
    end
    if (reset_pin && ring_in_reset) begin
      if ((edge_index - ring_reset_start) * RING_PERIOD_PS < RESET_MIN_PS)
        report_error($sformatf("case error: ring_rst_n low for %0d ring edges from ring edge %0d, below 30 ns",
                               edge_index - ring_reset_start, ring_reset_start));
      ring_in_reset     = 0;
      ring_reset_seen   = 1;
      ring_release_edge = edge_index;
    end
    if (ring_reset_seen && reset_pin && edge_index < ring_release_edge + QUIET_EDGES &&
        ring_lines[edge_index][4:2] != 3'b000)
      report_error($sformatf("case error: ring control 1 at ring edge %0d, %0d edges after ring_rst_n rose",
                             edge_index, edge_index - ring_release_edge + 1));

    if (ring_reset_seen && $isunknown(ring_so))
      report_error($sformatf("ring edge %0d: ring_so unknown after reset", edge_index));
    if (so_lines[edge_index][1] && ring_so !== so_lines[edge_index][0])
      report_error($sformatf("ring edge %0d: ring_so expected %b got %b",
                             edge_index, so_lines[edge_index][0], ring_so));
  endfunction

  // Line 0 is driven at time zero, because its nominal time 5 ns before the
  // first ring edge falls before the start of the run.
  task automatic run_ring();
    for (int edge_index = 0; edge_index < ring_edges; edge_index++) begin
      drive_ring_line(edge_index);
      if (edge_index == 0)
        #3.1;
      else
        #5.0;
      ring_clk = 1'b1;
      #5.0;
      check_ring(edge_index);
      ring_clk = 1'b0;
    end
  endtask

  // ===========================================================================
  // Run
  // ===========================================================================

  initial begin
    real watchdog_ns;
    real throughput;

    // pins at rest
    clk          = 1'b0;
    ring_clk     = 1'b0;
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

    // bench state
    errors            = 0;
    clk_edges         = 0;
    ring_edges        = 0;
    main_in_reset     = 0;
    main_reset_seen   = 0;
    main_reset_start  = 0;
    main_release_edge = 0;
    ring_in_reset     = 0;
    ring_reset_seen   = 0;
    ring_reset_start  = 0;
    ring_release_edge = 0;
    flight_head       = 0;
    flight_tail       = 0;
    latency_min       = -1;
    latency_max       = -1;
    words_out         = 0;
    segment_first     = -1;
    segment_last      = -1;
    busy_cycles       = 0;
    last_data         = '0;

    load_case();

    if (setup_ok) begin
      $display("cpr_tb: test %s, %0d clock edges, %0d ring edges", test_name, clk_edges, ring_edges);
      drive_clock_line(0);
      drive_ring_line(0);

      // watchdog, 1 us past the last edge
      watchdog_ns = 1.0 + 0.889 * clk_edges;
      if (3.1 + 10.0 * ring_edges > watchdog_ns)
        watchdog_ns = 3.1 + 10.0 * ring_edges;
      watchdog_ns = watchdog_ns + 1000.0;

      fork
        begin
          fork
            run_clock();
            run_ring();
          join
        end
        begin
          #(watchdog_ns);
          report_error($sformatf("watchdog expired at %0t", $realtime));
        end
      join_any

      // results
      if (!main_reset_seen)
        report_error("the case never releases rst_n after holding it low");
      if (latency_max < 0) begin
        report_error("no word reached the output, so latency was not measured");
      end else begin
        $display("cpr_tb: %0d words out, latency %0d to %0d cycles", words_out, latency_min, latency_max);
        $display("FIGURE latency_cycles %0d", latency_max);
      end

      if (test_name == "workload") begin
        if (segment_first >= 0)
          busy_cycles += segment_last - segment_first + 1;
        if (busy_cycles == 0) begin
          report_error("no output traffic, so throughput was not measured");
        end else begin
          throughput = real'(LANES) * words_out / busy_cycles;
          $display("cpr_tb: %0d valid cycles over %0d cycles of traffic", words_out, busy_cycles);
          $display("FIGURE symbols_per_cycle %.2f", throughput);
        end
      end
    end

    $display("cpr_tb: %0d errors", errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
