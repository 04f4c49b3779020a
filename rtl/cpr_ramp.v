// =============================================================================
// cpr_ramp.v  Lane phase ramps with lane-group copies
// =============================================================================

module cpr_ramp (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,
    input  wire         eq_valid,
    input  wire         in_valid,
    input  wire [3:0]   in_valid_group,
    input  wire [19:0]  phase,
    input  wire [13:0]  delayed_frequency,
    input  wire [13:0]  frequency,
    output wire [191:0] lane_ramp
);

// =============================================================================
// Central ramps, edge t
// =============================================================================

// Only bits 17 to 12 of each lane phase are kept, the low six bits of the
// 8-bit ramp, which are all that the corrected angle uses.
wire        central_clk;
wire [17:0] advance        = in_valid ? {delayed_frequency[12:0], 5'd0} : 18'd0;
wire [17:0] frequency_wide = {{4{frequency[13]}}, frequency};
wire [191:0] central_next;

cpr_clock_gate u_central_gate (
    .clk     (clk),
    .rst     (rst),
    .enable  (eq_valid),
    .scan_en (scan_en),
    .gclk    (central_clk)
);

genvar lane;
genvar group;

generate
    for (lane = 0; lane < 32; lane = lane + 1) begin : g_lane
        localparam [17:0] LANE_FACTOR = lane;

        wire [17:0] lane_phase = phase[17:0] + advance + frequency_wide * LANE_FACTOR;

        assign central_next[6 * lane +: 6] = lane_phase[17:12];
    end
endgenerate

reg [191:0] central_ramp;

always @(posedge central_clk) begin
    if (rst) begin
        central_ramp <= 192'd0;
    end else begin
        central_ramp <= central_next;
    end
end

// =============================================================================
// Lane-group copies, edge t + 1
// =============================================================================

generate
    for (group = 0; group < 4; group = group + 1) begin : g_group
        wire       group_clk;
        reg [47:0] group_ramp;

        cpr_clock_gate u_group_gate (
            .clk     (clk),
            .rst     (rst),
            .enable  (in_valid_group[group]),
            .scan_en (scan_en),
            .gclk    (group_clk)
        );

        always @(posedge group_clk) begin
            if (rst) begin
                group_ramp <= 48'd0;
            end else begin
                group_ramp <= central_ramp[48 * group +: 48];
            end
        end

        assign lane_ramp[48 * group +: 48] = group_ramp;
    end
endgenerate

endmodule
