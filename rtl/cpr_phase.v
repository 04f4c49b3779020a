// =============================================================================
// cpr_phase.v  Derotation phase of one lane
// =============================================================================

module cpr_phase #(
    parameter LANE       = 0,
    parameter PHASE_BITS = 10
) (
    input  wire                  offset_clk,
    input  wire                  clk,
    input  wire                  rst,
    input  wire [19:0]           base,
    input  wire [13:0]           frequency,
    output reg  [PHASE_BITS-1:0] phase
);

localparam [19:0] LANE_FACTOR = LANE;

// Lane offset, edge t + 40
// The product is registered beside the lane-group copy of the base, so the
// phase stage is a single add after the broadcast.
wire [19:0] frequency_wide = {{6{frequency[13]}}, frequency};

reg [19:0] offset;

always @(posedge offset_clk) begin
    if (rst) begin
        offset <= 20'd0;
    end else begin
        offset <= frequency_wide * LANE_FACTOR;
    end
end

// Lane phase, edge t + 41
wire [19:0] lane_phase = base + offset;

always @(posedge clk) begin
    if (rst) begin
        phase <= {PHASE_BITS{1'b0}};
    end else begin
        phase <= lane_phase[19:20-PHASE_BITS];
    end
end

endmodule
