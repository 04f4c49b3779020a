// =============================================================================
// cpr_cordic.v  Vectoring CORDIC, two iterations a stage
// =============================================================================

module cpr_cordic #(
    parameter FLAG_BITS = 6
) (
    input  wire                 clk,
    input  wire                 rst,
    input  wire                 scan_en,
    input  wire                 odd_edge,
    input  wire [18:0]          window_x,
    input  wire [18:0]          window_y,
    input  wire [FLAG_BITS-1:0] flags_in,
    output wire [13:0]          angle,
    output wire [FLAG_BITS-1:0] flags_out
);

// =============================================================================
// Micro-rotations
// =============================================================================

// Elementary angles, 2^14 atan(2^-i) / 2 pi
function [13:0] step_angle;
    input integer iteration;
    begin
        case (iteration)
            0:       step_angle = 14'd2048;
            1:       step_angle = 14'd1209;
            2:       step_angle = 14'd639;
            3:       step_angle = 14'd324;
            4:       step_angle = 14'd163;
            5:       step_angle = 14'd81;
            6:       step_angle = 14'd41;
            7:       step_angle = 14'd20;
            8:       step_angle = 14'd10;
            9:       step_angle = 14'd5;
            10:      step_angle = 14'd3;
            default: step_angle = 14'd1;
        endcase
    end
endfunction

// Each rotation is one conditional add or subtract, so that it maps onto a
// single parallel-prefix adder with an inverted operand and a carry in.
function [20:0] rotate_x;
    input [20:0]  x;
    input [20:0]  y;
    input integer shift;
    reg   [20:0]  y_shifted;
    begin
        y_shifted = $signed(y) >>> shift;
        rotate_x  = y[20] ? x - y_shifted : x + y_shifted;
    end
endfunction

function [20:0] rotate_y;
    input [20:0]  x;
    input [20:0]  y;
    input integer shift;
    reg   [20:0]  x_shifted;
    begin
        x_shifted = $signed(x) >>> shift;
        rotate_y  = y[20] ? y + x_shifted : y - x_shifted;
    end
endfunction

function [13:0] rotate_z;
    input [13:0]  z;
    input         up;
    input integer iteration;
    begin
        rotate_z = up ? z + step_angle(iteration) : z - step_angle(iteration);
    end
endfunction

wire odd_clk;
wire even_clk;

cpr_clock_gate u_odd_gate (
    .clk     (clk),
    .rst     (rst),
    .enable  (odd_edge),
    .scan_en (scan_en),
    .gclk    (odd_clk)
);

cpr_clock_gate u_even_gate (
    .clk     (clk),
    .rst     (rst),
    .enable  (~odd_edge),
    .scan_en (scan_en),
    .gclk    (even_clk)
);

// Results of the first iteration of each stage
wire [21*5-1:0] first_x;
wire [21*6-1:0] first_y;
wire [14*6-1:0] first_z;

// Stage registers, with the flags entering at index 0 and leaving at 6
wire [21*5-1:0]        stage_x;
wire [21*5-1:0]        stage_y;
wire [14*6-1:0]        stage_z;
wire [FLAG_BITS*7-1:0] flag_pipe;

assign flag_pipe[FLAG_BITS-1:0] = flags_in;

// =============================================================================
// Stage 0 first iteration: pre-rotation and iteration 0
// =============================================================================

// The negated window sum is turned into the right half plane. Negation and
// iteration 0 only select operands, and their two's complement carries go
// into one three-operand add, so the stage holds two adds in depth, not three.
wire [20:0] wide_x = {{2{window_x[18]}}, window_x};
wire [20:0] wide_y = {{2{window_y[18]}}, window_y};

wire keep_sign = ~window_x[18] & (|window_x[17:0]);
wire y_zero    = ~(|window_y);
wire first_up  = keep_sign ? ~window_y[18] : (window_y[18] | y_zero);
wire same_sign = keep_sign ~^ first_up;

wire [20:0] x_term_x = keep_sign ? wide_x : ~wide_x;
wire [20:0] x_term_y = same_sign ? wide_y : ~wide_y;
wire [1:0]  x_carry  = {1'b0, ~keep_sign} + {1'b0, ~same_sign};

wire [20:0] y_term_y = keep_sign ? wide_y : ~wide_y;
wire [20:0] y_term_x = same_sign ? ~wide_x : wide_x;
wire [1:0]  y_carry  = {1'b0, ~keep_sign} + {1'b0, same_sign};

assign first_x[20:0] = x_term_x + x_term_y + {19'd0, x_carry};
assign first_y[20:0] = y_term_y + y_term_x + {19'd0, y_carry};
assign first_z[13:0] = rotate_z(keep_sign ? 14'd8192 : 14'd0, first_up, 0);

// =============================================================================
// Stages 1 to 5 first iteration: iterations 2, 4, 6, 8 and 10
// =============================================================================

genvar stage;

generate
    for (stage = 1; stage < 6; stage = stage + 1) begin : g_first
        wire [20:0] x  = stage_x[21 * (stage - 1) +: 21];
        wire [20:0] y  = stage_y[21 * (stage - 1) +: 21];
        wire [13:0] z  = stage_z[14 * (stage - 1) +: 14];

        assign first_y[21 * stage +: 21] = rotate_y(x, y, 2 * stage);
        assign first_z[14 * stage +: 14] = rotate_z(z, ~y[20], 2 * stage);

        if (stage < 5) begin : g_x
            assign first_x[21 * stage +: 21] = rotate_x(x, y, 2 * stage);
        end
    end
endgenerate

// =============================================================================
// Second iteration and stage registers
// =============================================================================

// Stage s registers at edge 2b + 9 + s, so even stages load on odd edges.
// The last stage only keeps the angle.
generate
    for (stage = 0; stage < 6; stage = stage + 1) begin : g_stage
        localparam SHIFT = 2 * stage + 1;

        wire [20:0] y_first = first_y[21 * stage +: 21];
        wire [13:0] z_next  = rotate_z(first_z[14 * stage +: 14], ~y_first[20], SHIFT);

        wire stage_clk;

        if (stage % 2 == 1) begin : g_even
            assign stage_clk = even_clk;
        end else begin : g_odd
            assign stage_clk = odd_clk;
        end

        reg [13:0]          z;
        reg [FLAG_BITS-1:0] flags;

        if (stage < 5) begin : g_vector
            wire [20:0] x_first = first_x[21 * stage +: 21];

            reg [20:0] x;
            reg [20:0] y;

            always @(posedge stage_clk) begin
                if (rst) begin
                    x <= 21'd0;
                    y <= 21'd0;
                end else begin
                    x <= rotate_x(x_first, y_first, SHIFT);
                    y <= rotate_y(x_first, y_first, SHIFT);
                end
            end

            assign stage_x[21 * stage +: 21] = x;
            assign stage_y[21 * stage +: 21] = y;
        end

        always @(posedge stage_clk) begin
            if (rst) begin
                z     <= 14'd0;
                flags <= {FLAG_BITS{1'b0}};
            end else begin
                z     <= z_next;
                flags <= flag_pipe[FLAG_BITS * stage +: FLAG_BITS];
            end
        end

        assign stage_z[14 * stage +: 14]                       = z;
        assign flag_pipe[FLAG_BITS * (stage + 1) +: FLAG_BITS] = flags;
    end
endgenerate

assign angle     = stage_z[14 * 5 +: 14];
assign flags_out = flag_pipe[FLAG_BITS * 6 +: FLAG_BITS];

endmodule
