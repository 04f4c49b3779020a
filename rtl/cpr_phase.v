// =============================================================================
// cpr_phase.v  Derotation phase of one lane
// =============================================================================

module cpr_phase #(
    parameter LANE       = 0,
    parameter PHASE_BITS = 10
) (
    input  wire                  clk,
    input  wire                  rst,
    input  wire [19:0]           base,
    input  wire [13:0]           frequency,
    output reg  [PHASE_BITS-1:0] phase
);

localparam [19:0] LANE_FACTOR = LANE;

wire [19:0] frequency_wide = {{6{frequency[13]}}, frequency};
wire [19:0] lane_phase     = base + frequency_wide * LANE_FACTOR;

always @(posedge clk) begin
    if (rst) begin
        phase <= {PHASE_BITS{1'b0}};
    end else begin
        phase <= lane_phase[19:20-PHASE_BITS];
    end
end

endmodule
