// =============================================================================
// cpr_subtract.v  Parallel-prefix subtract for a late minuend
// =============================================================================

// difference = minuend - subtrahend, modulo 2^WIDTH, as a Kogge-Stone
// prefix adder of minuend, the inverted subtrahend and a carry-in of 1.
// The minuend is the late operand (a register file read). Synthesis maps
// for delay as though every input came at the clock edge, so it would turn
// a plain subtract here into a ripple of carries. Each prefix level is
// therefore kept, which holds the depth to log2(WIDTH) carry levels.

module cpr_subtract #(
    parameter WIDTH = 19
) (
    input  wire [WIDTH-1:0] minuend,
    input  wire [WIDTH-1:0] subtrahend,
    output wire [WIDTH-1:0] difference
);

localparam LEVELS = $clog2(WIDTH);

wire [WIDTH-1:0] addend = ~subtrahend;

// Bit generate and propagate. The carry-in of 1 folds into bit 0, whose
// carry out is then minuend[0] | addend[0].
(* keep *) wire [WIDTH-1:0] half_sum = minuend ^ addend;
(* keep *) wire [WIDTH-1:0] level0_generate;
(* keep *) wire [WIDTH-1:0] level0_propagate;

assign level0_generate[0]  = minuend[0] | addend[0];
assign level0_propagate[0] = 1'b0;

genvar position;
genvar level;

generate
    for (position = 1; position < WIDTH; position = position + 1) begin : g_bit
        assign level0_generate[position]  = minuend[position] & addend[position];
        assign level0_propagate[position] = half_sum[position];
    end

    for (level = 0; level < LEVELS; level = level + 1) begin : g_level
        localparam SPAN = 1 << level;

        (* keep *) wire [WIDTH-1:0] group_generate;
        (* keep *) wire [WIDTH-1:0] group_propagate;

        wire [WIDTH-1:0] previous_generate;
        wire [WIDTH-1:0] previous_propagate;

        if (level == 0) begin : g_first
            assign previous_generate  = level0_generate;
            assign previous_propagate = level0_propagate;
        end else begin : g_next
            assign previous_generate  = g_level[level - 1].group_generate;
            assign previous_propagate = g_level[level - 1].group_propagate;
        end

        for (position = 0; position < WIDTH; position = position + 1) begin : g_node
            if (position < SPAN) begin : g_pass
                assign group_generate[position]  = previous_generate[position];
                assign group_propagate[position] = previous_propagate[position];
            end else begin : g_combine
                assign group_generate[position]  = previous_generate[position]
                                                 | (previous_propagate[position] & previous_generate[position - SPAN]);
                assign group_propagate[position] = previous_propagate[position] & previous_propagate[position - SPAN];
            end
        end
    end
endgenerate

// The carry into bit i is the group generate of bits i-1 to 0, and the
// carry into bit 0 is the carry-in.
wire [WIDTH-1:0] carry = {g_level[LEVELS - 1].group_generate[WIDTH-2:0], 1'b1};

assign difference = half_sum ^ carry;

endmodule
