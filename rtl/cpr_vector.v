// =============================================================================
// cpr_vector.v  Ramp subtraction and fourth-power vector of one lane
// =============================================================================

module cpr_vector (
    input  wire       clk,
    input  wire       rst,
    input  wire [5:0] sector,
    input  wire [5:0] ramp,
    output wire [7:0] vector_x,
    output wire [7:0] vector_y
);

// Corrected fourth-power angle
// Only the low six ramp bits are kept, because the top two cancel modulo a
// turn once the sector is multiplied by four.
reg [5:0] angle;

always @(posedge clk) begin
    if (rst) begin
        angle <= 6'd0;
    end else begin
        angle <= {sector[3:0], 2'b00} - ramp;
    end
end

// Quarter-wave cosine, 127 cos(2 pi j / 64) for j = 16 down to 0
localparam [135:0] COSINE = {
    8'd0,   8'd12,  8'd25,  8'd37,  8'd49,  8'd60,  8'd71,  8'd81,  8'd90,
    8'd98,  8'd106, 8'd112, 8'd117, 8'd122, 8'd125, 8'd126, 8'd127
};

// The table is a net array, not a part-select of the constant, so that
// synthesis builds logic rather than a ROM that swallows the angle register.
wire [7:0] cosine_table [0:16];

genvar step;

generate
    for (step = 0; step < 17; step = step + 1) begin : g_step
        assign cosine_table[step] = COSINE[8 * step +: 8];
    end
endgenerate

// Vector at one of 64 angles
wire [1:0] quadrant   = angle[5:4];
wire [4:0] near       = {1'b0, angle[3:0]};
wire [4:0] far        = 5'd16 - near;
wire [7:0] near_level = cosine_table[near];
wire [7:0] far_level  = cosine_table[far];

wire [7:0] x_magnitude = quadrant[0] ? far_level : near_level;
wire [7:0] y_magnitude = quadrant[0] ? near_level : far_level;
wire       x_negative  = quadrant[1] ^ quadrant[0];
wire       y_negative  = quadrant[1];

assign vector_x = x_negative ? 8'd0 - x_magnitude : x_magnitude;
assign vector_y = y_negative ? 8'd0 - y_magnitude : y_magnitude;

endmodule
