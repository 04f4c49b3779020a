// =============================================================================
// cpr_ramp.v  Lane phase ramps with lane-group copies
// =============================================================================

module cpr_ramp (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,
    input  wire         eq_valid,
    input  wire [3:0]   in_valid_group,
    input  wire [13:0]  frequency,
    output wire [191:0] lane_ramp
);

// Each lane group keeps its own copies of the frequency word and of the low
// NCO phase bits, so that the only nets between the centre and a group come
// straight from the frequency register, and every add sits beside the lanes
// that use it.

// Canonical signed digits of a lane number, the powers of two to add in the
// low six bits and those to subtract in the high six. No lane number has
// more than three, where its binary form has up to five.
function [11:0] signed_digits;
    input integer number;
    integer       rest;
    integer       position;
    begin
        signed_digits = 12'd0;
        rest          = number;
        for (position = 0; position < 6; position = position + 1) begin
            if (rest % 4 == 1) begin
                signed_digits[position] = 1'b1;
                rest                    = rest - 1;
            end else if (rest % 4 == 3) begin
                signed_digits[6 + position] = 1'b1;
                rest                        = rest + 1;
            end
            rest = rest / 2;
        end
    end
endfunction

genvar lane;
genvar group;

generate
    for (group = 0; group < 4; group = group + 1) begin : g_group

        // =====================================================================
        // Frequency and NCO copies, edge t
        // =====================================================================

        wire frequency_clk;
        wire group_clk;

        cpr_clock_gate u_frequency_gate (
            .clk     (clk),
            .rst     (rst),
            .enable  (eq_valid),
            .scan_en (scan_en),
            .gclk    (frequency_clk)
        );

        cpr_clock_gate u_group_gate (
            .clk     (clk),
            .rst     (rst),
            .enable  (in_valid_group[group]),
            .scan_en (scan_en),
            .gclk    (group_clk)
        );

        // Each half of the group has its own copy of the frequency word, which
        // keeps the fanout of every bit to four lanes. Synthesis would merge
        // the two, so they are kept.
        reg [13:0] low_frequency;
        reg [13:0] high_frequency;

        (* keep *)
        always @(posedge frequency_clk) begin
            if (rst) begin
                low_frequency  <= 14'd0;
                high_frequency <= 14'd0;
            end else begin
                low_frequency  <= frequency;
                high_frequency <= frequency;
            end
        end

        // Bits 17 to 0 of the NCO phase, which are all that the ramps need.
        // The copy advances when the cycle before was valid, and the frequency
        // copy then still holds that cycle's word.
        reg [17:0] group_phase;

        always @(posedge group_clk) begin
            if (rst) begin
                group_phase <= 18'd0;
            end else begin
                group_phase <= group_phase + {low_frequency[12:0], 5'd0};
            end
        end

        // =====================================================================
        // Lane ramps, edge t + 1
        // =====================================================================

        wire [35:0] half_frequency = {{{4{high_frequency[13]}}, high_frequency},
                                      {{4{low_frequency[13]}}, low_frequency}};
        wire [47:0] group_next;
        reg  [47:0] group_ramp;

        for (lane = 0; lane < 8; lane = lane + 1) begin : g_lane
            localparam [11:0] DIGITS = signed_digits(8 * group + lane);
            localparam [17:0] PLUS   = {12'd0, DIGITS[5:0]};
            localparam [17:0] MINUS  = {12'd0, DIGITS[11:6]};

            wire [17:0] frequency_wide = half_frequency[18 * (lane / 4) +: 18];
            wire [17:0] lane_phase     = group_phase + frequency_wide * PLUS - frequency_wide * MINUS;
            assign group_next[6 * lane +: 6] = lane_phase[17:12];
        end

        always @(posedge group_clk) begin
            if (rst) begin
                group_ramp <= 48'd0;
            end else begin
                group_ramp <= group_next;
            end
        end

        assign lane_ramp[48 * group +: 48] = group_ramp;
    end
endgenerate

endmodule
