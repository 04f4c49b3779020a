// =============================================================================
// cpr_ramp.v  Lane phase ramps with lane-group copies
// =============================================================================

module cpr_ramp (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,
    input  wire         eq_valid,
    input  wire [3:0]   in_valid_group,
    input  wire [19:0]  phase,
    input  wire [13:0]  frequency,
    output wire [191:0] lane_ramp
);

// =============================================================================
// Central frequency copy, edge t
// =============================================================================

// After edge t the NCO register holds the phase of cycle t and this copy its
// frequency, so each lane group forms its own ramps in the next cycle and no
// add sits between the NCO and the broadcast.
wire central_clk;

cpr_clock_gate u_central_gate (
    .clk     (clk),
    .rst     (rst),
    .enable  (eq_valid),
    .scan_en (scan_en),
    .gclk    (central_clk)
);

reg [13:0] central_frequency;

always @(posedge central_clk) begin
    if (rst) begin
        central_frequency <= 14'd0;
    end else begin
        central_frequency <= frequency;
    end
end

// =============================================================================
// Lane-group ramps, edge t + 1
// =============================================================================

// Only bits 17 to 12 of each lane phase are kept, the low six bits of the
// 8-bit ramp, which are all that the corrected angle uses.
wire [17:0] frequency_wide = {{4{central_frequency[13]}}, central_frequency};

genvar lane;
genvar group;

generate
    for (group = 0; group < 4; group = group + 1) begin : g_group
        wire       group_clk;
        wire [47:0] group_next;
        reg  [47:0] group_ramp;

        cpr_clock_gate u_group_gate (
            .clk     (clk),
            .rst     (rst),
            .enable  (in_valid_group[group]),
            .scan_en (scan_en),
            .gclk    (group_clk)
        );

        for (lane = 0; lane < 8; lane = lane + 1) begin : g_lane
            localparam [17:0] LANE_FACTOR = 8 * group + lane;
            wire [17:0] lane_phase = phase[17:0] + frequency_wide * LANE_FACTOR;
            assign group_next[6 * lane +: 6] = lane_phase[17:12];
        end

        always @(posedge group_clk) begin
            if (rst) begin
                group_ramp <= 48'd0;
            end else begin
                group_ramp <= group_next;
            end
        end

        assign lane_ramp[48 * group +: 48] = group_ramp;
    end
endgenerate

endmodule
