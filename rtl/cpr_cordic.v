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

// One row of full adders, which turns three addends into a sum and a carry
// word of the same total. The carry word moves up a bit, and the bit freed
// at its bottom takes one more single-bit addend.
function [41:0] compress;
    input [20:0] first;
    input [20:0] second;
    input [20:0] third;
    input        bit_in;
    reg   [20:0] majority;
    begin
        majority      = (first & second) | (first & third) | (second & third);
        compress      = {majority[19:0], bit_in, first ^ second ^ third};
    end
endfunction

// Four words and a count of up to four units, added with one carry-propagate
// adder behind three rows of full adders
function [20:0] add_four;
    input [20:0] first;
    input [20:0] second;
    input [20:0] third;
    input [20:0] fourth;
    input [2:0]  units;
    reg   [41:0] row_one;
    reg   [41:0] row_two;
    reg   [41:0] row_three;
    begin
        row_one   = compress(first, second, third, units > 3'd0);
        row_two   = compress(row_one[20:0], row_one[41:21], fourth, units > 3'd1);
        row_three = compress(row_two[20:0], row_two[41:21], {20'd0, units > 3'd3}, units > 3'd2);
        add_four  = row_three[20:0] + row_three[41:21];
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

assign first_y[20:0] = (rotate & y_zero) ? wide_x : y_sum;

// A second copy of the sign of y1, formed from the copies of the two sign
// bits, selects x and z in the second iteration, so that each copy of the
// late sign drives about half of the stage's selects. Synthesis cannot
// merge the two, since their inputs are different flops.
wire [20:0] wide_x_copy   = {{3{window_x_sign}}, window_x[17:0]};
wire [20:0] wide_y_copy   = {{3{window_y_sign}}, window_y[17:0]};
wire        y_zero_copy   = ~(|{window_y_sign, window_y[17:0]});
wire [20:0] y_term_y_copy = x_rotate ? ~wide_y_copy : wide_y_copy;
wire [20:0] y_term_x_copy = x_y_sign ? wide_x_copy : ~wide_x_copy;
wire [1:0]  y_carry_copy  = {1'b0, x_rotate} + {1'b0, ~x_y_sign};
wire [20:0] y_sum_copy    = y_term_y_copy + y_term_x_copy + {19'd0, y_carry_copy};
wire        first_sign    = (x_rotate & y_zero_copy) ? window_x_sign : y_sum_copy[20];

// Iteration 1 follows in the same adds. Its operand (x1 >>> 1 or y1 >>> 1)
// is taken as the shifted terms of iteration 0 plus the carry out of their
// low bits, so each outcome is four words and at most four units. The units
// go in as single bits at the free bottom of each carry word.
wire [2:0] x_low  = {2'd0, x_term_x[0]} + {2'd0, x_term_y[0]} + {1'b0, x_carry};
wire [2:0] y_low  = {2'd0, y_term_y[0]} + {2'd0, y_term_x[0]} + {1'b0, y_carry};
wire [1:0] x_half = x_low[2:1];
wire [1:0] y_half = y_low[2:1];

wire [2:0] x_up_units   = {1'b0, x_carry} + {1'b0, y_half};
wire [2:0] x_down_units = 3'd2 + {1'b0, x_carry} - {1'b0, y_half};
wire [2:0] y_down_units = {1'b0, y_carry} + {1'b0, x_half};
wire [2:0] y_up_units   = 3'd2 + {1'b0, y_carry} - {1'b0, x_half};

wire [20:0] x_term_x_half = $signed(x_term_x) >>> 1;
wire [20:0] x_term_y_half = $signed(x_term_y) >>> 1;
wire [20:0] y_term_y_half = $signed(y_term_y) >>> 1;
wire [20:0] y_term_x_half = $signed(y_term_x) >>> 1;

wire [20:0] pre_x_up   = add_four(x_term_x, x_term_y, y_term_y_half, y_term_x_half, x_up_units);
wire [20:0] pre_x_down = add_four(x_term_x, x_term_y, ~y_term_y_half, ~y_term_x_half, x_down_units);
wire [20:0] pre_y_down = add_four(y_term_y, y_term_x, x_term_x_half, x_term_y_half, y_down_units);
wire [20:0] pre_y_up   = add_four(y_term_y, y_term_x, ~x_term_x_half, ~x_term_y_half, y_up_units);

// For y0 = 0 after a rotation, iteration 0 leaves (-x0, x0) and iteration 1
// turns down, giving these two words.
wire [20:0] wide_x_half = $signed(wide_x) >>> 1;
wire [20:0] axis_x      = ~wide_x + ~wide_x_half + 21'd2;
wire [20:0] axis_y      = wide_x + ~wide_x_half + {20'd0, ~wide_x[0]};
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
        wire [20:0] x_down_select;

        if (stage == 0) begin : g_sign_copy
            assign x_down_select = {21{first_sign}};
        end else begin : g_sign_shared
            assign x_down_select = down;
        end

        wire [13:0] z_up;
        wire [13:0] z_down;
        wire [13:0] z_next = (z_down & x_down_select[13:0]) | (z_up & ~x_down_select[13:0]);

        if (stage == 0 || stage == 5) begin : g_z_split
            assign z_up   = z_first + step_angle(SHIFT);
            assign z_down = z_first - step_angle(SHIFT);
        end else begin : g_z_fused
            wire        z_turn      = z_direction[stage - 1];
            wire [13:0] first_step  = step_angle(2 * stage);
            wire [13:0] second_step = step_angle(SHIFT);
            wire [13:0] up_step     = z_turn ? second_step - first_step : first_step + second_step;
            wire [13:0] down_step   = z_turn ? 14'd0 - first_step - second_step : first_step - second_step;

            assign z_up   = stage_z[14 * (stage - 1) +: 14] + up_step;
            assign z_down = stage_z[14 * (stage - 1) +: 14] + down_step;
        end

        wire stage_clk;

        if (stage % 2 == 1) begin : g_even
            assign stage_clk = even_clk;
        end else begin : g_odd
            assign stage_clk = odd_clk;
        end

        reg [13:0]          z;
        reg [FLAG_BITS-1:0] flags;

        if (stage < 5) begin : g_vector
            wire [20:0] x_up;
            wire [20:0] x_down;
            wire [20:0] y_up;
            wire [20:0] y_down;

            if (stage == 0) begin : g_first_stage
                wire axis = rotate & y_zero;

                assign x_up   = pre_x_up;
                assign x_down = axis ? axis_x : pre_x_down;
                assign y_up   = pre_y_up;
                assign y_down = axis ? axis_y : pre_y_down;
            end else begin : g_fused
                localparam FIRST = 2 * stage;

                wire [20:0] x_previous = stage_x[21 * (stage - 1) +: 21];
                wire [20:0] y_previous = stage_y[21 * (stage - 1) +: 21];
                wire        turn       = x_direction[stage - 1];

                // First rotation: x1 = x + x_term + turn, y1 = y + y_term + ~turn
                wire [20:0] x_term = turn ? ~($signed(y_previous) >>> FIRST) : $signed(y_previous) >>> FIRST;
                wire [20:0] y_term = turn ? $signed(x_previous) >>> FIRST : ~($signed(x_previous) >>> FIRST);

                // Carries out of the bits that the second shift drops
                wire [SHIFT:0] x_low = {1'b0, x_previous[SHIFT-1:0]} + {1'b0, x_term[SHIFT-1:0]} + {{SHIFT{1'b0}}, turn};
                wire [SHIFT:0] y_low = {1'b0, y_previous[SHIFT-1:0]} + {1'b0, y_term[SHIFT-1:0]} + {{SHIFT{1'b0}}, ~turn};
                wire           x_carry = x_low[SHIFT];
                wire           y_carry = y_low[SHIFT];

                // x1 >>> SHIFT and y1 >>> SHIFT, each as two words and a carry
                wire [20:0] x_second = $signed(x_previous) >>> SHIFT;
                wire [20:0] y_second = $signed(y_previous) >>> SHIFT;
                wire [20:0] x_cross  = turn ? ~($signed(y_previous) >>> (FIRST + SHIFT)) : $signed(y_previous) >>> (FIRST + SHIFT);
                wire [20:0] y_cross  = turn ? $signed(x_previous) >>> (FIRST + SHIFT) : ~($signed(x_previous) >>> (FIRST + SHIFT));

                // Both outcomes of the second rotation as four words and
                // three single bits, reduced by two rows of full adders
                wire [41:0] x_up_row   = compress(x_previous, x_term, y_second, turn);
                wire [41:0] x_up_sum   = compress(x_up_row[20:0], x_up_row[41:21], y_cross, y_carry);
                wire [41:0] x_down_row = compress(x_previous, x_term, ~y_second, turn);
                wire [41:0] x_down_sum = compress(x_down_row[20:0], x_down_row[41:21], ~y_cross, ~y_carry);
                wire [41:0] y_down_row = compress(y_previous, y_term, x_second, ~turn);
                wire [41:0] y_down_sum = compress(y_down_row[20:0], y_down_row[41:21], x_cross, x_carry);
                wire [41:0] y_up_row   = compress(y_previous, y_term, ~x_second, ~turn);
                wire [41:0] y_up_sum   = compress(y_up_row[20:0], y_up_row[41:21], ~x_cross, ~x_carry);

                assign x_up   = x_up_sum[20:0] + x_up_sum[41:21];
                assign x_down = x_down_sum[20:0] + x_down_sum[41:21] + 21'd1;
                assign y_down = y_down_sum[20:0] + y_down_sum[41:21];
                assign y_up   = y_up_sum[20:0] + y_up_sum[41:21] + 21'd1;
            end

            wire [20:0] x_next = (x_down & x_down_select) | (x_up & ~x_down_select);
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
