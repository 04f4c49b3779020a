// =============================================================================
// cpr_delay_line.v  Symbol delay line in four register files
// =============================================================================

module cpr_delay_line (
    input  wire         clk,
    input  wire         rst,
    input  wire         write_enable,
    input  wire [255:0] write_data,
    input  wire [3:0]   read_enable,
    output wire [255:0] read_symbol
);

// Cycle t is written at edge t + 1 and read at edge t + 41, 40 entries
// behind the write. Both addresses are counters of their own, so that the
// macro pins are driven from flops. After edge e they hold e and e - 40, and
// their reset values stand for edge -1. The read data is registered in
// each lane of the derotator, not here.
reg  [5:0]   write_address;
reg  [5:0]   read_address;

always @(posedge clk) begin
    if (rst) begin
        write_address <= 6'd63;
        read_address  <= 6'd23;
    end else begin
        write_address <= write_address + 6'd1;
        read_address  <= read_address + 6'd1;
    end
end

// =============================================================================
// Symbol RAMs, one a lane group
// =============================================================================

cpr_ram_64x64 u_sym_ram0 (
    .clk           (clk),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data[63:0]),
    .read_enable   (read_enable[0]),
    .read_address  (read_address),
    .read_data     (read_symbol[63:0])
);

cpr_ram_64x64 u_sym_ram1 (
    .clk           (clk),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data[127:64]),
    .read_enable   (read_enable[1]),
    .read_address  (read_address),
    .read_data     (read_symbol[127:64])
);

cpr_ram_64x64 u_sym_ram2 (
    .clk           (clk),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data[191:128]),
    .read_enable   (read_enable[2]),
    .read_address  (read_address),
    .read_data     (read_symbol[191:128])
);

cpr_ram_64x64 u_sym_ram3 (
    .clk           (clk),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data[255:192]),
    .read_enable   (read_enable[3]),
    .read_address  (read_address),
    .read_data     (read_symbol[255:192])
);

endmodule
