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

// =============================================================================
// Lane factor in signed digits
// =============================================================================

// The lane number is recoded in canonical signed digits, LANE = PLUS - MINUS,
// so the product below sums at most three shifted copies of the frequency
// instead of five. The result holds the minus digits above the plus digits.
function [11:0] signed_digits;
    input integer value;
    integer       rest;
    integer       position;
    begin
        signed_digits = 12'd0;
        rest          = value;
        for (position = 0; position < 6; position = position + 1) begin
            if (rest % 4 == 1) begin
                signed_digits[position] = 1'b1;
                rest                    = rest - 1;
            end else if (rest % 4 == 3) begin
                signed_digits[position + 6] = 1'b1;
                rest                        = rest + 1;
            end
            rest = rest / 2;
        end
    end
endfunction

localparam [11:0] LANE_DIGITS  = signed_digits(LANE);
localparam [19:0] PLUS_FACTOR  = {14'd0, LANE_DIGITS[5:0]};
localparam [19:0] MINUS_FACTOR = {14'd0, LANE_DIGITS[11:6]};

// =============================================================================
// Lane offset, edge t + 40
// =============================================================================

// The product is registered beside the lane-group copy of the base, so the
// phase stage is a single add after the broadcast. The frequency comes from
// the lane group's own copy.
wire [19:0] frequency_wide = {{6{frequency[13]}}, frequency};

reg [19:0] offset;

always @(posedge offset_clk) begin
    if (rst) begin
        offset <= 20'd0;
    end else begin
        offset <= frequency_wide * PLUS_FACTOR - frequency_wide * MINUS_FACTOR;
    end
end

// =============================================================================
// Lane phase, edge t + 41
// =============================================================================

wire [19:0] lane_phase = base + offset;

always @(posedge clk) begin
    if (rst) begin
        phase <= {PHASE_BITS{1'b0}};
    end else begin
        phase <= lane_phase[19:20-PHASE_BITS];
    end
end

endmodule
