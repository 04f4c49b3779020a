// =============================================================================
// cpr_unwrap.v  Bias removal, quarter turn and unwrap
// =============================================================================

module cpr_unwrap (
    input  wire        clk,
    input  wire        rst,
    input  wire        scan_en,
    input  wire        odd_edge,
    input  wire [13:0] angle,
    input  wire [5:0]  flags_in,
    output reg  [11:0] estimate,
    output reg  [11:0] previous_estimate,
    output wire [11:0] estimate_next,
    output wire [3:0]  centre_offset,
    output wire        window_hold
);

wire odd_clk;
wire even_clk;

cpr_clock_gate u_odd_gate (
    .clk     (clk),
    .rst     (rst),
    .enable  (odd_edge),
    .scan_en (scan_en),
    .gclk    (odd_clk)
);

cpr_clock_gate u_even_gate (
    .clk     (clk),
    .rst     (rst),
    .enable  (~odd_edge),
    .scan_en (scan_en),
    .gclk    (even_clk)
);

// =============================================================================
// Bias removal, edge 2b + 15
// =============================================================================

// Half a sector is added back (1/32 turn of the fourfold angle, 512) with 8
// for rounding to 10 bits.
wire [13:0] biased = angle + 14'd520;

reg [9:0] fourfold;
reg [5:0] flags;

always @(posedge odd_clk) begin
    if (rst) begin
        fourfold <= 10'd0;
        flags    <= 6'd0;
    end else begin
        fourfold <= biased[13:4];
        flags    <= flags_in;
    end
end

assign centre_offset = flags[3:0];
assign window_hold   = flags[5];

// =============================================================================
// Unwrap, edge 2b + 16
// =============================================================================

// The quarter turn is the one that lands nearest the previous estimate.
wire [11:0] distance  = estimate - {2'b00, fourfold} + 12'd512;
wire [11:0] unwrapped = {distance[11:10], fourfold};

// An empty window holds the estimate.
assign estimate_next = flags[4] ? unwrapped : estimate;

always @(posedge even_clk) begin
    if (rst) begin
        estimate          <= 12'd0;
        previous_estimate <= 12'd0;
    end else begin
        estimate          <= estimate_next;
        previous_estimate <= estimate;
    end
end

endmodule
