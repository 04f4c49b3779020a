// =============================================================================
// cpr_sincos.v  Cosine and sine from a quarter-wave table
// =============================================================================

module cpr_sincos #(
    parameter PHASE_BITS = 10
) (
    input  wire                  clk,
    input  wire                  rst,
    input  wire [PHASE_BITS-1:0] phase,
    output reg  [7:0]            cos_magnitude,
    output reg  [7:0]            sin_magnitude,
    output wire                  cos_negative,
    output wire                  sin_negative
);

localparam INDEX_BITS = PHASE_BITS - 2;
localparam QUARTER    = 1 << INDEX_BITS;

// pi at 2^-30
localparam [63:0] PI_SCALED = 64'd3373259426;

// =============================================================================
// Table
// =============================================================================

// Entry i is round(255 sin(2 pi (i + 1/2) / 2^PHASE_BITS)), half up, from a
// Taylor series at 2^-30. The nearest entry to a rounding tie is 6e-5 from it
// for 8 to 12 bits, far above the error of the series.
function [7:0] sine_entry;
    input integer index;
    reg   [63:0]  angle;
    reg   [63:0]  square;
    reg   [63:0]  term;
    reg   [63:0]  total;
    reg   [63:0]  scaled;
    integer       order;
    begin
        angle  = (PI_SCALED * (2 * index + 1)) >> PHASE_BITS;
        square = (angle * angle) >> 30;
        term   = angle;
        total  = angle;
        for (order = 1; order <= 8; order = order + 1) begin
            term = ((term * square) >> 30) / ((2 * order) * (2 * order + 1));
            if (order % 2 == 1) begin
                total = total - term;
            end else begin
                total = total + term;
            end
        end
        scaled     = (255 * total + (64'd1 << 29)) >> 30;
        sine_entry = scaled[7:0];
    end
endfunction

wire [7:0] sine_table [0:QUARTER-1];

genvar entry;

generate
    for (entry = 0; entry < QUARTER; entry = entry + 1) begin : g_entry
        localparam [7:0] VALUE = sine_entry(entry);

        assign sine_table[entry] = VALUE;
    end
endgenerate

// =============================================================================
// Lookup, edge t + 42
// =============================================================================

// The cosine reads the table backwards in quadrants 0 and 2, and the sine
// reads it the other way round.
wire [1:0]            quadrant  = phase[PHASE_BITS-1:PHASE_BITS-2];
wire [INDEX_BITS-1:0] index     = phase[INDEX_BITS-1:0];
wire [INDEX_BITS-1:0] cos_index = quadrant[0] ? index : ~index;
wire [INDEX_BITS-1:0] sin_index = ~cos_index;

// The signs leave unregistered, because the rotator registers them already
// folded into its codes at this edge.
assign cos_negative = quadrant[1] ^ quadrant[0];
assign sin_negative = quadrant[1];

always @(posedge clk) begin
    if (rst) begin
        cos_magnitude <= 8'd0;
        sin_magnitude <= 8'd0;
    end else begin
        cos_magnitude <= sine_table[cos_index];
        sin_magnitude <= sine_table[sin_index];
    end
end

endmodule
