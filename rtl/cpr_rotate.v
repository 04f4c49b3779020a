// =============================================================================
// cpr_rotate.v  Complex rotation, rounding and saturation of one lane
// =============================================================================

module cpr_rotate (
    input  wire        product_clk,
    input  wire        output_clk,
    input  wire        rst,
    input  wire [7:0]  symbol,
    input  wire [7:0]  cos_magnitude,
    input  wire [7:0]  sin_magnitude,
    input  wire        cos_negative,
    input  wire        sin_negative,
    output reg  [11:0] result
);

// =============================================================================
// Products, edge t + 43
// =============================================================================

// A negated level 2c + 1 is the level of ~c, so the signs of the cosine and
// sine are taken into the codes and the table values stay unsigned.
wire signed [4:0] level_i_cos = {symbol[3:0] ^ {4{cos_negative}}, 1'b1};
wire signed [4:0] level_q_sin = {symbol[7:4] ^ {4{sin_negative}}, 1'b1};
wire signed [4:0] level_q_cos = {symbol[7:4] ^ {4{cos_negative}}, 1'b1};
wire signed [4:0] level_i_sin = {symbol[3:0] ^ {4{~sin_negative}}, 1'b1};
wire signed [8:0] cos_value   = {1'b0, cos_magnitude};
wire signed [8:0] sin_value   = {1'b0, sin_magnitude};

wire signed [13:0] in_phase_next   = level_i_cos * cos_value + level_q_sin * sin_value;
wire signed [13:0] quadrature_next = level_q_cos * cos_value + level_i_sin * sin_value;

reg [13:0] in_phase;
reg [13:0] quadrature;

always @(posedge product_clk) begin
    if (rst) begin
        in_phase   <= 14'd0;
        quadrature <= 14'd0;
    end else begin
        in_phase   <= in_phase_next;
        quadrature <= quadrature_next;
    end
end

// =============================================================================
// Rounding and saturation, edge t + 44
// =============================================================================

// Division by 128 rounds to nearest with ties away from zero: 64 is added,
// less one for a negative sum.
wire [13:0] in_phase_rounded   = in_phase + 14'd64 - {13'd0, in_phase[13]};
wire [13:0] quadrature_rounded = quadrature + 14'd64 - {13'd0, quadrature[13]};
wire [6:0]  in_phase_level     = in_phase_rounded[13:7];
wire [6:0]  quadrature_level   = quadrature_rounded[13:7];

wire        in_phase_over   = in_phase_level[6] ^ in_phase_level[5];
wire        quadrature_over = quadrature_level[6] ^ quadrature_level[5];
wire [5:0]  in_phase_out    = in_phase_over ? {in_phase_level[6], {5{~in_phase_level[6]}}}
                                            : in_phase_level[5:0];
wire [5:0]  quadrature_out  = quadrature_over ? {quadrature_level[6], {5{~quadrature_level[6]}}}
                                              : quadrature_level[5:0];

always @(posedge output_clk) begin
    if (rst) begin
        result <= 12'd0;
    end else begin
        result <= {quadrature_out, in_phase_out};
    end
end

endmodule
