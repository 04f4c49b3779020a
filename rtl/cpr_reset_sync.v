// =============================================================================
// cpr_reset_sync.v  Reset synchroniser with test bypass
// =============================================================================

module cpr_reset_sync (
    input  wire clk,
    input  wire rst_n,
    input  wire test_mode,
    output wire rst
);

// The pin passes through both flops as data, so that assertion and release
// are both synchronous.
reg stage_1;
reg stage_2;

always @(posedge clk) begin
    stage_1 <= rst_n;
    stage_2 <= stage_1;
end

// In test mode the pin acts directly.
assign rst = test_mode ? ~rst_n : ~stage_2;

endmodule
