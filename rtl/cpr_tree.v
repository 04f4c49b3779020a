// =============================================================================
// cpr_tree.v  Adder tree over the 32 lane vectors
// =============================================================================

module cpr_tree (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,
    input  wire [3:0]   pair_enable,
    input  wire [3:0]   group_enable,
    input  wire         total_enable,
    input  wire [255:0] vector_x,
    input  wire [255:0] vector_y,
    output reg  [12:0]  cycle_x,
    output reg  [12:0]  cycle_y
);

wire [43:0] group_x;
wire [43:0] group_y;

genvar group;
genvar pair;

// =============================================================================
// Lane groups: pairs, then the group sum
// =============================================================================

generate
    for (group = 0; group < 4; group = group + 1) begin : g_group
        wire       pair_clk;
        wire       sum_clk;
        wire [35:0] pair_x_next;
        wire [35:0] pair_y_next;
        reg  [35:0] pair_x;
        reg  [35:0] pair_y;
        reg  [10:0] sum_x;
        reg  [10:0] sum_y;

        cpr_clock_gate u_pair_gate (
            .clk     (clk),
            .rst     (rst),
            .enable  (pair_enable[group]),
            .scan_en (scan_en),
            .gclk    (pair_clk)
        );

        cpr_clock_gate u_sum_gate (
            .clk     (clk),
            .rst     (rst),
            .enable  (group_enable[group]),
            .scan_en (scan_en),
            .gclk    (sum_clk)
        );

        // First level
        for (pair = 0; pair < 4; pair = pair + 1) begin : g_pair
            wire [7:0] even_x = vector_x[64 * group + 16 * pair +: 8];
            wire [7:0] odd_x  = vector_x[64 * group + 16 * pair + 8 +: 8];
            wire [7:0] even_y = vector_y[64 * group + 16 * pair +: 8];
            wire [7:0] odd_y  = vector_y[64 * group + 16 * pair + 8 +: 8];

            assign pair_x_next[9 * pair +: 9] = {even_x[7], even_x} + {odd_x[7], odd_x};
            assign pair_y_next[9 * pair +: 9] = {even_y[7], even_y} + {odd_y[7], odd_y};
        end

        always @(posedge pair_clk) begin
            if (rst) begin
                pair_x <= 36'd0;
                pair_y <= 36'd0;
            end else begin
                pair_x <= pair_x_next;
                pair_y <= pair_y_next;
            end
        end

        // Second and third levels
        always @(posedge sum_clk) begin
            if (rst) begin
                sum_x <= 11'd0;
                sum_y <= 11'd0;
            end else begin
                sum_x <= {{2{pair_x[8]}}, pair_x[8:0]} + {{2{pair_x[17]}}, pair_x[17:9]}
                       + {{2{pair_x[26]}}, pair_x[26:18]} + {{2{pair_x[35]}}, pair_x[35:27]};
                sum_y <= {{2{pair_y[8]}}, pair_y[8:0]} + {{2{pair_y[17]}}, pair_y[17:9]}
                       + {{2{pair_y[26]}}, pair_y[26:18]} + {{2{pair_y[35]}}, pair_y[35:27]};
            end
        end

        assign group_x[11 * group +: 11] = sum_x;
        assign group_y[11 * group +: 11] = sum_y;
    end
endgenerate

// =============================================================================
// Cycle sum: fourth and fifth levels
// =============================================================================

wire total_clk;

cpr_clock_gate u_total_gate (
    .clk     (clk),
    .rst     (rst),
    .enable  (total_enable),
    .scan_en (scan_en),
    .gclk    (total_clk)
);

always @(posedge total_clk) begin
    if (rst) begin
        cycle_x <= 13'd0;
        cycle_y <= 13'd0;
    end else begin
        cycle_x <= {{2{group_x[10]}}, group_x[10:0]} + {{2{group_x[21]}}, group_x[21:11]}
                 + {{2{group_x[32]}}, group_x[32:22]} + {{2{group_x[43]}}, group_x[43:33]};
        cycle_y <= {{2{group_y[10]}}, group_y[10:0]} + {{2{group_y[21]}}, group_y[21:11]}
                 + {{2{group_y[32]}}, group_y[32:22]} + {{2{group_y[43]}}, group_y[43:33]};
    end
end

endmodule
