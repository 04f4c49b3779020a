// =============================================================================
// cpr_loop.v  Proportional-integral frequency loop filter
// =============================================================================

module cpr_loop (
    input  wire        clk,
    input  wire        rst,
    input  wire        scan_en,
    input  wire        odd_edge,
    input  wire [11:0] estimate,
    input  wire [11:0] previous_estimate,
    input  wire        window_hold,
    input  wire [3:0]  gain_p,
    input  wire [3:0]  gain_i,
    input  wire        loop_hold,
    output reg  [13:0] frequency
);

// =============================================================================
// Phase difference, edge 2b + 17
// =============================================================================

// The gains and hold bit only change at even edges, so the values seen here
// are those in force after edge 2b + 17.
wire difference_clk;

cpr_clock_gate u_difference_gate (
    .clk     (clk),
    .rst     (rst),
    .enable  (odd_edge),
    .scan_en (scan_en),
    .gclk    (difference_clk)
);

reg [11:0] difference;
reg [3:0]  shift_p;
reg [3:0]  shift_i;
reg        update;

always @(posedge difference_clk) begin
    if (rst) begin
        difference <= 12'd0;
        shift_p    <= 4'd0;
        shift_i    <= 4'd0;
        update     <= 1'b0;
    end else begin
        difference <= estimate - previous_estimate;
        shift_p    <= gain_p;
        shift_i    <= gain_i;
        update     <= ~loop_hold & ~window_hold;
    end
end

wire [23:0] scaled            = {difference, 12'd0};
wire [23:0] integral_step     = $signed(scaled) >>> shift_i;
wire [23:0] proportional_step = $signed(scaled) >>> shift_p;

// =============================================================================
// Integrator, edge 2b + 18
// =============================================================================

wire integrator_clk;

cpr_clock_gate u_integrator_gate (
    .clk     (clk),
    .rst     (rst),
    .enable  (~odd_edge & update),
    .scan_en (scan_en),
    .gclk    (integrator_clk)
);

reg [23:0] integrator;

wire [24:0] integral_sum = {integrator[23], integrator} + {integral_step[23], integral_step};
wire        integral_over = integral_sum[24] ^ integral_sum[23];
wire [23:0] integral_next = integral_over ? {integral_sum[24], {23{~integral_sum[24]}}}
                                          : integral_sum[23:0];

always @(posedge integrator_clk) begin
    if (rst) begin
        integrator <= 24'd0;
    end else begin
        integrator <= integral_next;
    end
end

// =============================================================================
// Frequency register, edge 2b + 19
// =============================================================================

wire frequency_clk;

cpr_clock_gate u_frequency_gate (
    .clk     (clk),
    .rst     (rst),
    .enable  (odd_edge & update),
    .scan_en (scan_en),
    .gclk    (frequency_clk)
);

wire [24:0] frequency_sum  = {integrator[23], integrator} + {proportional_step[23], proportional_step};
wire [14:0] frequency_wide = frequency_sum[24:10];
wire        frequency_over = frequency_wide[14] ^ frequency_wide[13];
wire [13:0] frequency_next = frequency_over ? {frequency_wide[14], {13{~frequency_wide[14]}}}
                                            : frequency_wide[13:0];

always @(posedge frequency_clk) begin
    if (rst) begin
        frequency <= 14'd0;
    end else begin
        frequency <= frequency_next;
    end
end

endmodule
