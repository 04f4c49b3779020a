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
    input  wire                 window_x_sign,
    input  wire                 window_y_sign,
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
// single parallel-prefix adder with an inverted operand and a carry in. The
// direction is the sign of y, passed in from one of its copies.
function [20:0] rotate_x;
    input [20:0]  x;
    input [20:0]  y;
    input         down;
    input integer shift;
    reg   [20:0]  y_shifted;
    begin
        y_shifted = $signed(y) >>> shift;
        rotate_x  = down ? x - y_shifted : x + y_shifted;
    end
endfunction

function [20:0] rotate_y;
    input [20:0]  x;
    input [20:0]  y;
    input         down;
    input integer shift;
    reg   [20:0]  x_shifted;
    begin
        x_shifted = $signed(x) >>> shift;
        rotate_y  = down ? y + x_shifted : y - x_shifted;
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

// Copies of the sign of each stage's y, one for the x operand select of the
// next stage and one for its z select
wire [3:0] x_direction;
wire [4:0] z_direction;

assign flag_pipe[FLAG_BITS-1:0] = flags_in;

// =============================================================================
// Stage 0 first iteration: pre-rotation and iteration 0
// =============================================================================

// The window register holds the negated window sum (x0, y0), which is turned
// into the right half plane here. Negation and iteration 0 only select
// operands, and their two's complement carries go into one three-operand add,
// so the stage holds two adds in depth, not three. Every select comes from a
// sign bit, so that no zero test sits in front of the adds.
wire [20:0] wide_x = {{2{window_x[18]}}, window_x};
wire [20:0] wide_y = {{2{window_y[18]}}, window_y};

wire rotate   = window_x[18];
wire y_sign   = window_y[18];
wire y_zero   = ~(|window_y);
wire first_up = rotate ? (y_sign | y_zero) : ~y_sign;

// The x operands take their selects from the copies of the two sign bits.
wire x_rotate = window_x_sign;
wire x_y_sign = window_y_sign;

// Iteration 0 gives x = |x0| + |y0| and y = r y0 - sign(y0) x0, where r is -1
// after a rotation. The second form fails only for y0 = 0 after a rotation,
// where y is x0 and is selected after the add.
wire [20:0] x_term_x = x_rotate ? ~wide_x : wide_x;
wire [20:0] x_term_y = x_y_sign ? ~wide_y : wide_y;
wire [1:0]  x_carry  = {1'b0, x_rotate} + {1'b0, x_y_sign};

wire [20:0] y_term_y = rotate ? ~wide_y : wide_y;
wire [20:0] y_term_x = y_sign ? wide_x : ~wide_x;
wire [1:0]  y_carry  = {1'b0, rotate} + {1'b0, ~y_sign};
wire [20:0] y_sum    = y_term_y + y_term_x + {19'd0, y_carry};

assign first_x[20:0] = x_term_x + x_term_y + {19'd0, x_carry};
assign first_y[20:0] = (rotate & y_zero) ? wide_x : y_sum;
assign first_z[13:0] = rotate_z(rotate ? 14'd8192 : 14'd0, first_up, 0);

// =============================================================================
// Stages 1 to 5 first iteration: iterations 2, 4, 6, 8 and 10
// =============================================================================

genvar stage;

generate
    for (stage = 1; stage < 6; stage = stage + 1) begin : g_first
        wire [20:0] x  = stage_x[21 * (stage - 1) +: 21];
        wire [20:0] y  = stage_y[21 * (stage - 1) +: 21];
        wire [13:0] z  = stage_z[14 * (stage - 1) +: 14];

        assign first_y[21 * stage +: 21] = rotate_y(x, y, y[20], 2 * stage);
        assign first_z[14 * stage +: 14] = rotate_z(z, ~z_direction[stage - 1], 2 * stage);

        if (stage < 5) begin : g_x
            assign first_x[21 * stage +: 21] = rotate_x(x, y, x_direction[stage - 1], 2 * stage);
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

        // The direction of the second iteration is the sign of y_first, the
        // last bit of the stage to settle, so both outcomes are added and the
        // sign only selects. The select is an AND-OR, because synthesis turns
        // a ?: between an add and a subtract back into one adder whose
        // operand the late sign inverts.
        wire [20:0] y_first = first_y[21 * stage +: 21];
        wire [13:0] z_first = first_z[14 * stage +: 14];
        wire [20:0] down    = {21{y_first[20]}};

        wire [13:0] z_up   = z_first + step_angle(SHIFT);
        wire [13:0] z_down = z_first - step_angle(SHIFT);
        wire [13:0] z_next = (z_down & down[13:0]) | (z_up & ~down[13:0]);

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
            wire [20:0] x_shift = $signed(x_first) >>> SHIFT;
            wire [20:0] y_shift = $signed(y_first) >>> SHIFT;

            wire [20:0] x_up   = x_first + y_shift;
            wire [20:0] x_down = x_first - y_shift;
            wire [20:0] y_up   = y_first - x_shift;
            wire [20:0] y_down = y_first + x_shift;
            wire [20:0] x_next = (x_down & down) | (x_up & ~down);
            wire [20:0] y_next = (y_down & down) | (y_up & ~down);

            reg [20:0] x;
            reg [20:0] y;
            reg        z_copy;

            always @(posedge stage_clk) begin
                if (rst) begin
                    x <= 21'd0;
                end else begin
                    x <= x_next;
                end
            end

            // The sign of y drives the selects of a whole stage, so it has
            // copies that synthesis would otherwise merge back into it.
            (* keep *)
            always @(posedge stage_clk) begin
                if (rst) begin
                    y      <= 21'd0;
                    z_copy <= 1'b0;
                end else begin
                    y      <= y_next;
                    z_copy <= y_next[20];
                end
            end

            if (stage < 4) begin : g_copy
                reg x_copy;

                (* keep *)
                always @(posedge stage_clk) begin
                    if (rst) begin
                        x_copy <= 1'b0;
                    end else begin
                        x_copy <= y_next[20];
                    end
                end

                assign x_direction[stage] = x_copy;
            end

            assign stage_x[21 * stage +: 21] = x;
            assign stage_y[21 * stage +: 21] = y;
            assign z_direction[stage]        = z_copy;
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
