// =============================================================================
// cpr_rotate.v  Complex rotation, rounding and saturation of one lane
// =============================================================================

module cpr_rotate (
    input  wire        code_clk,
    input  wire        product_clk,
    input  wire        output_clk,
    input  wire        rst,
    input  wire [7:0]  read_symbol,
    input  wire        cos_negative,
    input  wire        sin_negative,
    input  wire [7:0]  cos_magnitude,
    input  wire [7:0]  sin_magnitude,
    output reg  [11:0] result
);

// =============================================================================
// Signed codes, edge t + 42
// =============================================================================

// A negated level 2c + 1 is the level of ~c, so the signs of the cosine and
// sine are taken into the codes and the table values stay unsigned. The
// symbol comes straight from the register file output, so the wire from the
// macro is crossed in the read cycle and the products see only local nets.
reg [3:0] code_i_cos;
reg [3:0] code_q_sin;
reg [3:0] code_q_cos;
reg [3:0] code_i_sin;

always @(posedge code_clk) begin
    if (rst) begin
        code_i_cos <= 4'd0;
        code_q_sin <= 4'd0;
        code_q_cos <= 4'd0;
        code_i_sin <= 4'd0;
    end else begin
        code_i_cos <= read_symbol[3:0] ^ {4{cos_negative}};
        code_q_sin <= read_symbol[7:4] ^ {4{sin_negative}};
        code_q_cos <= read_symbol[7:4] ^ {4{cos_negative}};
        code_i_sin <= read_symbol[3:0] ^ {4{~sin_negative}};
    end
end

// =============================================================================
// Products, edge t + 43
// =============================================================================

// With a code c taken as a signed number, (2c + 1) M is M plus 2M, 4M and 8M
// under bits 0 to 2 of c, less 16M under the sign bit. The two products of
// a sum are written as one list of such rows modulo 2^14, which maps to a
// smaller adder tree than two signed multipliers.
function [13:0] rotated_sum;
    input [3:0] cos_code;
    input [3:0] sin_code;
    input [7:0] cosine;
    input [7:0] sine;
    begin
        rotated_sum = {6'd0, cosine}
                    + {5'd0, cosine & {8{cos_code[0]}}, 1'd0}
                    + {4'd0, cosine & {8{cos_code[1]}}, 2'd0}
                    + {3'd0, cosine & {8{cos_code[2]}}, 3'd0}
                    - {2'd0, cosine & {8{cos_code[3]}}, 4'd0}
                    + {6'd0, sine}
                    + {5'd0, sine & {8{sin_code[0]}}, 1'd0}
                    + {4'd0, sine & {8{sin_code[1]}}, 2'd0}
                    + {3'd0, sine & {8{sin_code[2]}}, 3'd0}
                    - {2'd0, sine & {8{sin_code[3]}}, 4'd0};
    end
endfunction

wire [13:0] in_phase_next   = rotated_sum(code_i_cos, code_q_sin, cos_magnitude, sin_magnitude);
wire [13:0] quadrature_next = rotated_sum(code_q_cos, code_i_sin, cos_magnitude, sin_magnitude);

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
