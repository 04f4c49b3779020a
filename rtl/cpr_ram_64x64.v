// =============================================================================
// cpr_ram_64x64.v  Wrapper of the 64x64 register file
// =============================================================================

module cpr_ram_64x64 (
    input  wire        clk,
    input  wire        write_enable,
    input  wire [5:0]  write_address,
    input  wire [63:0] write_data,
    input  wire        read_enable,
    input  wire [5:0]  read_address,
    output wire [63:0] read_data
);

fakeregfile_64x64 u_regfile (
    .rdata_out (read_data),
    .wdata_in  (write_data),
    .raddr_in  (read_address),
    .waddr_in  (write_address),
    .wmask_in  ({64{1'b1}}),
    .wen_in    (write_enable),
    .ren_in    (read_enable),
    .wclk      (clk),
    .rclk      (clk)
);

endmodule
