// =============================================================================
// loop_latency_tb.v  Frequency loop latency by NCO perturbation
// =============================================================================

`timescale 1ns/1ps

module loop_latency_tb;

// =============================================================================
// Settings
// =============================================================================

localparam FIRST_LOAD = 120;
localparam LOADS      = 4;
localparam LAST_EDGE  = FIRST_LOAD + LOADS + 60;
localparam LIMIT      = 24;

// A quarter turn of the fourth-power angle, 16 steps of the 8-bit ramp.
// A half turn would leave the window angle unchanged.
localparam [19:0] DELTA = 20'h10000;

// =============================================================================
// Clocks, resets and stimulus
// =============================================================================

reg         clk;
reg         ring_clk;
reg         rst_n;
reg         ring_rst_n;
reg         eq_valid;
reg [255:0] eq_data;

initial begin
    clk = 1'b0;
    forever begin
        #0.444 clk = 1'b1;
        #0.445 clk = 1'b0;
    end
end

initial begin
    ring_clk = 1'b0;
    forever begin
        #5 ring_clk = 1'b1;
        #5 ring_clk = 1'b0;
    end
end

initial begin
    rst_n      = 1'b0;
    ring_rst_n = 1'b0;
    #40;
    rst_n      = 1'b1;
    ring_rst_n = 1'b1;
end

// QPSK codes 3 and -4 (levels 7 and -7) in every lane, at full load. Every
// point has the same fourth power, so the loop rests at a zero frequency.
integer seed;
integer lane;

initial begin
    seed     = 1;
    eq_valid = 1'b1;
    eq_data  = 256'd0;
end

always @(negedge clk) begin
    for (lane = 0; lane < 64; lane = lane + 1) begin
        eq_data[4 * lane +: 4] <= ($random(seed) & 1) ? 4'h3 : 4'hc;
    end
end

// =============================================================================
// Reference instance and edge count
// =============================================================================

wire         reference_fec_valid;
wire [383:0] reference_fec_data;
wire         reference_ring_so;
wire [16:0]  reference_scan_out;

outwash_cpr reference (
    .clk          (clk),
    .rst_n        (rst_n),
    .ring_clk     (ring_clk),
    .ring_rst_n   (ring_rst_n),
    .eq_valid     (eq_valid),
    .eq_data      (eq_data),
    .fec_valid    (reference_fec_valid),
    .fec_data     (reference_fec_data),
    .ring_si      (1'b0),
    .ring_shift   (1'b0),
    .ring_capture (1'b0),
    .ring_update  (1'b0),
    .ring_so      (reference_ring_so),
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      (17'd0),
    .scan_out     (reference_scan_out)
);

// Edge 0 is the first edge after the internal main reset is released. The
// count is read at the falling edge, half a cycle after the edge it names.
integer edge_number;
integer errors;

initial begin
    edge_number = -1;
    errors      = 0;
end

always @(posedge clk) begin
    if (!reference.rst) begin
        edge_number <= edge_number + 1;
    end
end

always @(negedge clk) begin
    if (edge_number >= 0 && reference.cycle != (edge_number + 1) % 64) begin
        $display("ERROR: edge %0d, but the block counter holds %0d", edge_number, reference.cycle);
        errors = errors + 1;
    end
end

// =============================================================================
// Perturbed instances
// =============================================================================

// Each copy runs the same stimulus, and its NCO register is moved by DELTA
// just after one edge. The first edge whose NCO load differs by more than
// DELTA closes the loop.
integer ramp_edge      [0:LOADS-1];
integer frequency_edge [0:LOADS-1];
integer word_edge      [0:LOADS-1];
integer load_edge      [0:LOADS-1];

genvar copy;

generate
    for (copy = 0; copy < LOADS; copy = copy + 1) begin : g_copy
        localparam LOAD = FIRST_LOAD + copy;

        wire         fec_valid;
        wire [383:0] fec_data;
        wire         ring_so;
        wire [16:0]  scan_out;

        outwash_cpr dut (
            .clk          (clk),
            .rst_n        (rst_n),
            .ring_clk     (ring_clk),
            .ring_rst_n   (ring_rst_n),
            .eq_valid     (eq_valid),
            .eq_data      (eq_data),
            .fec_valid    (fec_valid),
            .fec_data     (fec_data),
            .ring_si      (1'b0),
            .ring_shift   (1'b0),
            .ring_capture (1'b0),
            .ring_update  (1'b0),
            .ring_so      (ring_so),
            .test_mode    (1'b0),
            .scan_en      (1'b0),
            .scan_in      (17'd0),
            .scan_out     (scan_out)
        );

        initial begin
            ramp_edge[copy]      = -1;
            frequency_edge[copy] = -1;
            word_edge[copy]      = -1;
            load_edge[copy]      = -1;
        end

        wire [19:0] phase_offset = dut.u_nco.phase - reference.u_nco.phase;

        always @(negedge clk) begin
            if (edge_number >= 0 && edge_number < LOAD && phase_offset != 20'd0) begin
                $display("ERROR: copy %0d differs from the reference at edge %0d, before its perturbation", copy, edge_number);
                errors = errors + 1;
            end

            // The lane groups keep their own copies of the NCO phase bits
            // that the ramps use, so each copy moves with the register.
            if (edge_number == LOAD) begin
                dut.u_nco.phase                    = dut.u_nco.phase + DELTA;
                dut.u_ramp.g_group[0].group_phase = dut.u_ramp.g_group[0].group_phase + DELTA[17:0];
                dut.u_ramp.g_group[1].group_phase = dut.u_ramp.g_group[1].group_phase + DELTA[17:0];
                dut.u_ramp.g_group[2].group_phase = dut.u_ramp.g_group[2].group_phase + DELTA[17:0];
                dut.u_ramp.g_group[3].group_phase = dut.u_ramp.g_group[3].group_phase + DELTA[17:0];
            end

            if (edge_number > LOAD) begin
                if (ramp_edge[copy] < 0 && dut.u_ramp.lane_ramp != reference.u_ramp.lane_ramp) begin
                    ramp_edge[copy] = edge_number;
                end
                if (frequency_edge[copy] < 0 && dut.u_loop.frequency != reference.u_loop.frequency) begin
                    frequency_edge[copy] = edge_number;
                end
                if (word_edge[copy] < 0 && dut.u_nco.delayed_frequency != reference.u_nco.delayed_frequency) begin
                    word_edge[copy] = edge_number;
                end
                if (load_edge[copy] < 0 && phase_offset != DELTA) begin
                    load_edge[copy] = edge_number;
                end
            end
        end
    end
endgenerate

// =============================================================================
// Report
// =============================================================================

// The ramp of cycle t is registered at edge t + 1, so the first changed
// ramp names the first cycle that the perturbed load reaches.
integer index;
integer load;
integer ramp_cycle;
integer latency;
integer loop_edges;
integer misses;

initial begin
    wait (edge_number == LAST_EDGE);
    @(negedge clk);

    loop_edges = -1;
    $display("%-22s %-22s %-20s %-10s %-14s %s", "Perturbed NCO load", "Cycle of first ramp",
             "Frequency register", "Add word", "Changed load", "Loop");
    for (index = 0; index < LOADS; index = index + 1) begin
        load       = FIRST_LOAD + index;
        ramp_cycle = ramp_edge[index] - 1;
        latency    = load_edge[index] - load;
        $display("edge %-17d %-5d %-16s %-20d %-10d %-14d %0d", load, ramp_cycle,
                 ramp_cycle % 2 ? "(second)" : "(first)", frequency_edge[index],
                 word_edge[index], load_edge[index], latency);
        if (ramp_edge[index] < 0 || load_edge[index] < 0) begin
            $display("ERROR: the perturbation at edge %0d never reached the NCO load", load);
            errors = errors + 1;
        end else if (ramp_cycle % 2 == 0 && latency > loop_edges) begin
            loop_edges = latency;
        end
    end

    if (loop_edges < 0) begin
        $display("ERROR: no perturbed load entered the ramp of a block's first cycle");
        errors = errors + 1;
    end
    $display("%-22s %-10d %-14s %s", "loop_latency_edges", loop_edges, $sformatf("limit %0d", LIMIT),
             loop_edges >= 0 && loop_edges <= LIMIT ? "ok" : "MISS");

    misses = errors;
    if (loop_edges > LIMIT) begin
        misses = misses + 1;
        $display("loop_latency: %0d misses (loop_latency_edges)", misses);
    end else begin
        $display("loop_latency: %0d misses", misses);
    end
    if (misses > 0) begin
        $fatal(1, "loop latency check failed");
    end
    $finish;
end

endmodule
