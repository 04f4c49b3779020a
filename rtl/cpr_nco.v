// =============================================================================
// cpr_nco.v  Numerically controlled oscillator and its block state
// =============================================================================

module cpr_nco (
    input  wire        clk,
    input  wire        rst,
    input  wire        scan_en,
    input  wire        odd_edge,
    input  wire        in_valid,
    input  wire [13:0] frequency,
    output reg  [13:0] delayed_frequency,
    output reg  [15:0] state_phase,
    output reg  [13:0] state_frequency,
    output reg         state_valid
);

wire even_clk;
wire odd_clk;

cpr_clock_gate u_even_gate (
    .clk     (clk),
    .rst     (rst),
    .enable  (~odd_edge),
    .scan_en (scan_en),
    .gclk    (even_clk)
);

cpr_clock_gate u_odd_gate (
    .clk     (clk),
    .rst     (rst),
    .enable  (odd_edge),
    .scan_en (scan_en),
    .gclk    (odd_clk)
);

// Delayed frequency word
// The frequency register loads at odd edges, so this copy changes at even
// edges and is the word of the cycle before the one in the input flops.
always @(posedge even_clk) begin
    if (rst) begin
        delayed_frequency <= 14'd0;
    end else begin
        delayed_frequency <= frequency;
    end
end

// Phase accumulator
// The hold select is the registered valid, so after edge t the register holds
// the phase of cycle t. The lane groups keep their own copies of the low bits
// for the ramps. The register is left ungated, because the hold mux already
// does the work.
wire [19:0] advance = {delayed_frequency[13], delayed_frequency, 5'd0};

reg [19:0] phase;

always @(posedge clk) begin
    if (rst) begin
        phase <= 20'd0;
    end else begin
        phase <= in_valid ? phase + advance : phase;
    end
end

// Block state for the estimate RAM, edge 2k + 1
always @(posedge odd_clk) begin
    if (rst) begin
        state_phase     <= 16'd0;
        state_frequency <= 14'd0;
        state_valid     <= 1'b0;
    end else begin
        state_phase     <= phase[19:4];
        state_frequency <= delayed_frequency;
        state_valid     <= in_valid;
    end
end

endmodule
