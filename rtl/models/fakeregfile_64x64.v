// =============================================================================
// fakeregfile_64x64.v  Behavioural model of the 64x64 register file
// =============================================================================

module fakeregfile_64x64 (
    output reg  [63:0] rdata_out,
    input  wire [63:0] wdata_in,
    input  wire [5:0]  raddr_in,
    input  wire [5:0]  waddr_in,
    input  wire [63:0] wmask_in,
    input  wire        wen_in,
    input  wire        ren_in,
    input  wire        wclk,
    input  wire        rclk
);

reg [63:0] memory [0:63];

// Write, bit by bit under the mask
always @(posedge wclk) begin
    if (wen_in) begin
        memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
end

// Synchronous read, holding while disabled
always @(posedge rclk) begin
    if (ren_in) begin
        rdata_out <= memory[raddr_in];
    end
end

endmodule
