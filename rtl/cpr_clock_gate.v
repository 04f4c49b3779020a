// =============================================================================
// cpr_clock_gate.v  Kit clock gate with reset and scan enable
// =============================================================================

module cpr_clock_gate (
    input  wire clk,
    input  wire rst,
    input  wire enable,
    input  wire scan_en,
    output wire gclk
);

// The reset opens the gate, so that it reaches flops whose stage is idle.
wire gate_enable = enable | rst;

ICGx1_ASAP7_75t_L u_icg (
    .GCLK (gclk),
    .ENA  (gate_enable),
    .SE   (scan_en),
    .CLK  (clk)
);

endmodule
