// =============================================================================
// cpr_sync.v  Two-flop synchroniser
// =============================================================================

module cpr_sync (
    input  wire clk,
    input  wire d,
    output wire q
);

// No reset, so that a reset of the receiving domain alone does not make a
// level of the other domain look like a new edge.
reg stage_1;
reg stage_2;

always @(posedge clk) begin
    stage_1 <= d;
    stage_2 <= stage_1;
end

assign q = stage_2;

endmodule
