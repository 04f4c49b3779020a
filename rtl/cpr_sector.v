// =============================================================================
// cpr_sector.v  Angle sector decoder for one lane
// =============================================================================

module cpr_sector (
    input  wire       clk,
    input  wire       rst,
    input  wire [7:0] code,
    output reg  [5:0] sector
);

// Magnitudes of the odd levels
wire       i_negative  = code[3];
wire       q_negative  = code[7];
wire [2:0] i_magnitude = code[2:0] ^ {3{i_negative}};
wire [2:0] q_magnitude = code[6:4] ^ {3{q_negative}};
wire [3:0] i_level     = {i_magnitude, 1'b1};
wire [3:0] q_level     = {q_magnitude, 1'b1};

// Quarter turn into the first quadrant
wire       swap     = i_negative ^ q_negative;
wire [1:0] quadrant = {q_negative, swap};
wire [3:0] x        = swap ? q_level : i_level;
wire [3:0] y        = swap ? i_level : q_level;

// Threshold comparisons
wire       y_below = y < x;
wire [3:0] low     = y_below ? y : x;
wire [3:0] high    = y_below ? x : y;
wire [9:0] low_32  = {1'b0, low, 5'd0};
wire [9:0] high_10 = {6'd0, high};

wire above_1 = low_32 >= high_10 * 10'd3;
wire above_2 = low_32 >= high_10 * 10'd6;
wire above_3 = low_32 >= high_10 * 10'd10;
wire above_4 = low_32 >= high_10 * 10'd13;
wire above_5 = low_32 >= high_10 * 10'd17;
wire above_6 = low_32 >= high_10 * 10'd21;
wire above_7 = low_32 >= high_10 * 10'd27;

wire [2:0] count = {2'd0, above_1} + {2'd0, above_2} + {2'd0, above_3} + {2'd0, above_4}
                 + {2'd0, above_5} + {2'd0, above_6} + {2'd0, above_7};

// Points on or above the diagonal count down from the top of the quadrant
wire [3:0] offset = y_below ? {1'b0, count} : 4'd15 - {1'b0, count};

always @(posedge clk) begin
    if (rst) begin
        sector <= 6'd0;
    end else begin
        sector <= {quadrant, offset};
    end
end

endmodule
