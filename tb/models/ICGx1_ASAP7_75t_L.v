// =============================================================================
// ICGx1_ASAP7_75t_L.v  Behavioural model of the kit clock gate
// =============================================================================

module ICGx1_ASAP7_75t_L (
    output wire GCLK,
    input  wire ENA,
    input  wire SE,
    input  wire CLK
);

// Enable latch, open while the clock is low
reg enable_latch;

always @(CLK or ENA or SE) begin
    if (!CLK) begin
        enable_latch = ENA | SE;
    end
end

assign GCLK = CLK & enable_latch;

endmodule
