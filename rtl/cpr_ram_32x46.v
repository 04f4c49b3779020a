// =============================================================================
// cpr_ram_32x46.v  Wrapper of the 32x46 register file
// =============================================================================

module cpr_ram_32x46 (
    input  wire        clk,
    input  wire        write_enable,
    input  wire [4:0]  write_address,
    input  wire [45:0] write_data,
    input  wire [45:0] write_mask,
    input  wire        read_enable,
    input  wire [4:0]  read_address,
    output wire [45:0] read_data
);

fakeregfile_32x46 u_regfile (
    .rdata_out (read_data),
    .wdata_in  (write_data),
    .raddr_in  (read_address),
    .waddr_in  (write_address),
    .wmask_in  (write_mask),
    .wen_in    (write_enable),
    .ren_in    (read_enable),
    .wclk      (clk),
    .rclk      (clk)
);

endmodule
