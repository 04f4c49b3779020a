// =============================================================================
// outwash_cpr.v  Carrier and frequency recovery macro
// =============================================================================

module outwash_cpr #(
    parameter PHASE_BITS = 8
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         ring_clk,
    input  wire         ring_rst_n,
    input  wire         eq_valid,
    input  wire [255:0] eq_data,
    output wire         fec_valid,
    output wire [383:0] fec_data,
    input  wire         ring_si,
    input  wire         ring_shift,
    input  wire         ring_capture,
    input  wire         ring_update,
    output wire         ring_so,
    input  wire         test_mode,
    input  wire         scan_en,
    input  wire [16:0]  scan_in,
    output wire [16:0]  scan_out
);

genvar group;
genvar lane;

// Chains are stitched after synthesis.
assign scan_out = 17'd0;

// =============================================================================
// Resets and counters
// =============================================================================

wire rst;
wire ring_rst;

cpr_reset_sync u_main_reset (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst       (rst)
);

cpr_reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_n     (ring_rst_n),
    .test_mode (test_mode),
    .rst       (ring_rst)
);

// cycle is the number of the next edge, so its low bit tells an odd edge
// from a block boundary. age is the same count saturated at 63.
reg [5:0] cycle;
reg [5:0] age;

always @(posedge clk) begin
    if (rst) begin
        cycle <= 6'd0;
        age   <= 6'd0;
    end else begin
        cycle <= cycle + 6'd1;
        if (age != 6'd63) begin
            age <= age + 6'd1;
        end
    end
end

wire odd_edge = cycle[0];

// =============================================================================
// Input flops and valid pipeline
// =============================================================================

wire input_clk;

cpr_clock_gate u_input_gate (
    .clk     (clk),
    .rst     (rst),
    .enable  (eq_valid),
    .scan_en (scan_en),
    .gclk    (input_clk)
);

reg [255:0] in_data;

always @(posedge input_clk) begin
    if (rst) begin
        in_data <= 256'd0;
    end else begin
        in_data <= eq_data;
    end
end

// valid_pipe[k] holds the valid bit of the cycle captured k edges earlier.
// The lane groups take their gate enables from their own copies.
// Flat synthesis merges flops that share their input, which would leave one
// flop driving the enables of every group. The copies are kept, and so is the
// central pipeline, which would otherwise be merged into one of them.
reg        in_valid;
reg [44:1] valid_pipe;

(* keep *)
always @(posedge clk) begin
    if (rst) begin
        in_valid   <= 1'b0;
        valid_pipe <= 44'd0;
    end else begin
        in_valid   <= eq_valid;
        valid_pipe <= {valid_pipe[43:1], in_valid};
    end
end

wire [3:0] in_valid_group;
wire [3:0] west_valid_1;
wire [3:0] west_valid_2;
wire [3:0] west_valid_3;
wire [3:0] east_valid_39;
wire [3:0] east_valid_40;
wire [3:0] east_valid_41;
wire [3:0] east_valid_42;
wire [3:0] east_valid_43;

generate
    for (group = 0; group < 4; group = group + 1) begin : g_valid
        reg valid_0;
        reg valid_1;
        reg valid_2;
        reg valid_3;
        reg valid_39;
        reg valid_40;
        reg valid_41;
        reg valid_42;
        reg valid_43;

        (* keep *)
        always @(posedge clk) begin
            if (rst) begin
                valid_0  <= 1'b0;
                valid_1  <= 1'b0;
                valid_2  <= 1'b0;
                valid_3  <= 1'b0;
                valid_39 <= 1'b0;
                valid_40 <= 1'b0;
                valid_41 <= 1'b0;
                valid_42 <= 1'b0;
                valid_43 <= 1'b0;
            end else begin
                valid_0  <= eq_valid;
                valid_1  <= valid_0;
                valid_2  <= valid_1;
                valid_3  <= valid_2;
                valid_39 <= valid_pipe[38];
                valid_40 <= valid_39;
                valid_41 <= valid_40;
                valid_42 <= valid_41;
                valid_43 <= valid_42;
            end
        end

        assign in_valid_group[group] = valid_0;
        assign west_valid_1[group]   = valid_1;
        assign west_valid_2[group]   = valid_2;
        assign west_valid_3[group]   = valid_3;
        assign east_valid_39[group]  = valid_39;
        assign east_valid_40[group]  = valid_40;
        assign east_valid_41[group]  = valid_41;
        assign east_valid_42[group]  = valid_42;
        assign east_valid_43[group]  = valid_43;
    end
endgenerate

assign fec_valid = valid_pipe[44];

// =============================================================================
// Lane-group clock gates
// =============================================================================

wire [3:0] sector_clk;
wire [3:0] angle_clk;
wire [3:0] broadcast_clk;
wire [3:0] phase_clk;
wire [3:0] sincos_clk;
wire [3:0] product_clk;
wire [3:0] output_clk;

generate
    for (group = 0; group < 4; group = group + 1) begin : g_gate
        cpr_clock_gate u_sector_gate (
            .clk     (clk),
            .rst     (rst),
            .enable  (in_valid_group[group]),
            .scan_en (scan_en),
            .gclk    (sector_clk[group])
        );

        cpr_clock_gate u_angle_gate (
            .clk     (clk),
            .rst     (rst),
            .enable  (west_valid_1[group]),
            .scan_en (scan_en),
            .gclk    (angle_clk[group])
        );

        cpr_clock_gate u_broadcast_gate (
            .clk     (clk),
            .rst     (rst),
            .enable  (east_valid_39[group]),
            .scan_en (scan_en),
            .gclk    (broadcast_clk[group])
        );

        cpr_clock_gate u_phase_gate (
            .clk     (clk),
            .rst     (rst),
            .enable  (east_valid_40[group]),
            .scan_en (scan_en),
            .gclk    (phase_clk[group])
        );

        cpr_clock_gate u_sincos_gate (
            .clk     (clk),
            .rst     (rst),
            .enable  (east_valid_41[group]),
            .scan_en (scan_en),
            .gclk    (sincos_clk[group])
        );

        cpr_clock_gate u_product_gate (
            .clk     (clk),
            .rst     (rst),
            .enable  (east_valid_42[group]),
            .scan_en (scan_en),
            .gclk    (product_clk[group])
        );

        cpr_clock_gate u_output_gate (
            .clk     (clk),
            .rst     (rst),
            .enable  (east_valid_43[group]),
            .scan_en (scan_en),
            .gclk    (output_clk[group])
        );
    end
endgenerate

// =============================================================================
// Frequency loop: NCO and lane ramps
// =============================================================================

wire [13:0]  frequency;
wire [13:0]  delayed_frequency;
wire [15:0]  state_phase;
wire [13:0]  state_frequency;
wire         state_valid;
wire [191:0] lane_ramp;

cpr_nco u_nco (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .odd_edge          (odd_edge),
    .in_valid          (in_valid),
    .frequency         (frequency),
    .delayed_frequency (delayed_frequency),
    .state_phase       (state_phase),
    .state_frequency   (state_frequency),
    .state_valid       (state_valid)
);

cpr_ramp u_ramp (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .eq_valid          (eq_valid),
    .in_valid_group    (in_valid_group),
    .frequency         (frequency),
    .lane_ramp         (lane_ramp)
);

// =============================================================================
// Sector decode and lane vectors
// =============================================================================

wire [255:0] vector_x;
wire [255:0] vector_y;

generate
    for (lane = 0; lane < 32; lane = lane + 1) begin : g_estimate_lane
        wire [5:0] sector;

        cpr_sector u_sector (
            .clk    (sector_clk[lane / 8]),
            .rst    (rst),
            .code   (in_data[8 * lane +: 8]),
            .sector (sector)
        );

        cpr_vector u_vector (
            .clk      (angle_clk[lane / 8]),
            .rst      (rst),
            .sector   (sector),
            .ramp     (lane_ramp[6 * lane +: 6]),
            .vector_x (vector_x[8 * lane +: 8]),
            .vector_y (vector_y[8 * lane +: 8])
        );
    end
endgenerate

// =============================================================================
// Phase estimator
// =============================================================================

wire [12:0] cycle_x;
wire [12:0] cycle_y;
wire [18:0] window_x;
wire [18:0] window_y;
wire        window_x_sign;
wire        window_y_sign;
wire        window_valid;
wire        window_change_hold;
wire [3:0]  window_centre;
wire [13:0] cordic_angle;
wire [5:0]  cordic_flags;
wire [11:0] estimate;
wire [11:0] previous_estimate;
wire [11:0] estimate_next;
wire [3:0]  centre_offset;
wire        window_hold;
wire [4:0]  window_length;
wire [3:0]  gain_p;
wire [3:0]  gain_i;
wire        loop_hold;

cpr_tree u_tree (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .pair_enable  (west_valid_2),
    .group_enable (west_valid_3),
    .total_enable (valid_pipe[4]),
    .vector_x     (vector_x),
    .vector_y     (vector_y),
    .cycle_x      (cycle_x),
    .cycle_y      (cycle_y)
);

cpr_window u_window (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .cycle         (cycle),
    .age           (age),
    .cycle_x       (cycle_x),
    .cycle_y       (cycle_y),
    .cycle_valid   (valid_pipe[5]),
    .window_length (window_length),
    .window_x      (window_x),
    .window_y      (window_y),
    .window_x_sign (window_x_sign),
    .window_y_sign (window_y_sign),
    .window_valid  (window_valid),
    .window_hold   (window_change_hold),
    .centre_offset (window_centre)
);

cpr_cordic #(
    .FLAG_BITS (6)
) u_cordic (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .odd_edge      (odd_edge),
    .window_x      (window_x),
    .window_y      (window_y),
    .window_x_sign (window_x_sign),
    .window_y_sign (window_y_sign),
    .flags_in      ({window_change_hold, window_valid, window_centre}),
    .angle         (cordic_angle),
    .flags_out     (cordic_flags)
);

cpr_unwrap u_unwrap (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .odd_edge          (odd_edge),
    .angle             (cordic_angle),
    .flags_in          (cordic_flags),
    .estimate          (estimate),
    .previous_estimate (previous_estimate),
    .estimate_next     (estimate_next),
    .centre_offset     (centre_offset),
    .window_hold       (window_hold)
);

cpr_loop u_loop (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .odd_edge          (odd_edge),
    .estimate          (estimate),
    .previous_estimate (previous_estimate),
    .window_hold       (window_hold),
    .gain_p            (gain_p),
    .gain_i            (gain_i),
    .loop_hold         (loop_hold),
    .frequency         (frequency)
);

// =============================================================================
// Estimate RAM
// =============================================================================

// Odd edges write the NCO state of block k at 2k + 3. Even edges write the
// estimate of the centre block at 2j + 16 and read block k at 2k + 38.
localparam [45:0] STATE_MASK    = {2'b11, 1'b1, 1'b1, 12'h000, 14'h3fff, 16'hffff};
localparam [45:0] ESTIMATE_MASK = {2'b00, 1'b1, 1'b0, 12'hfff, 14'h0000, 16'h0000};

// The port select is a copy of the low cycle bit, toggled on its own, so
// that its 100 or so loads stay off the counter net that spans the block.
reg port_odd;

always @(posedge clk) begin
    if (rst) begin
        port_odd <= 1'b0;
    end else begin
        port_odd <= ~port_odd;
    end
end

wire [4:0]  block_index      = cycle[5:1];
wire [4:0]  state_address    = block_index - 5'd1;
wire [4:0]  estimate_address = block_index - 5'd8 - {1'b0, centre_offset};
wire [4:0]  read_address     = block_index + 5'd13;
wire [45:0] state_word       = {2'b00, 1'b0, state_valid, 12'd0, state_frequency, state_phase};
wire [45:0] estimate_word    = {2'b00, 1'b1, 1'b0, estimate_next, 30'd0};
wire [45:0] stored;

cpr_ram_32x46 u_est_ram (
    .clk           (clk),
    .write_enable  (~rst),
    .write_address (port_odd ? state_address : estimate_address),
    .write_data    (port_odd ? state_word : estimate_word),
    .write_mask    (port_odd ? STATE_MASK : ESTIMATE_MASK),
    .read_enable   (~port_odd & ~rst),
    .read_address  (read_address),
    .read_data     (stored)
);

// =============================================================================
// Derotator: estimate of the block
// =============================================================================

wire [15:0] stored_phase     = stored[15:0];
wire [13:0] stored_frequency = stored[29:16];
wire [11:0] stored_estimate  = stored[41:30];
wire        stored_valid     = stored[42];
wire        stored_tag       = stored[43];

// A clear tag means that no window centred on the block; the estimate of
// the previous block is used again.
reg  [11:0] previous_used;
wire [11:0] chosen_estimate = stored_tag ? stored_estimate : previous_used;

wire previous_clk;

// Words of blocks before block 0 were never written and are skipped.
cpr_clock_gate u_previous_gate (
    .clk     (clk),
    .rst     (rst),
    .enable  (odd_edge & (age >= 6'd39)),
    .scan_en (scan_en),
    .gclk    (previous_clk)
);

always @(posedge previous_clk) begin
    if (rst) begin
        previous_used <= 12'd0;
    end else begin
        previous_used <= chosen_estimate;
    end
end

// =============================================================================
// Derotator: lane-group copies and block phase
// =============================================================================

wire base_clk;

cpr_clock_gate u_base_gate (
    .clk     (clk),
    .rst     (rst),
    .enable  (valid_pipe[38]),
    .scan_en (scan_en),
    .gclk    (base_clk)
);

// Edge t + 39 is even for the second cycle of a block.
wire second_cycle = ~port_odd;

wire [79:0] group_base;
wire [55:0] group_frequency;

generate
    for (group = 0; group < 4; group = group + 1) begin : g_broadcast
        reg [15:0] copy_phase;
        reg [11:0] copy_estimate;
        reg [13:0] copy_frequency;
        reg        copy_advance;
        reg [19:0] block_base;

        // Word copies, edge t + 39
        // Only the tag select lies between the macro and these flops, and the
        // adds wait for the next stage. Synthesis times the macro output as
        // if it arrived at the clock edge, so an add placed here was mapped
        // as a slow ripple adder. The keep attribute sits on the process,
        // because synthesis merges the four equal copies when it is given on
        // the registers alone.
        (* keep *)
        always @(posedge base_clk) begin
            if (rst) begin
                copy_phase     <= 16'd0;
                copy_estimate  <= 12'd0;
                copy_frequency <= 14'd0;
                copy_advance   <= 1'b0;
            end else begin
                copy_phase     <= stored_phase;
                copy_estimate  <= chosen_estimate;
                copy_frequency <= stored_frequency;
                copy_advance   <= second_cycle & stored_valid;
            end
        end

        // Block phase, edge t + 40
        wire [19:0] cycle_advance = copy_advance ? {copy_frequency[13], copy_frequency, 5'd0} : 20'd0;
        wire [19:0] base_next     = {copy_phase, 4'd0} + {copy_estimate, 8'd0} + cycle_advance;

        always @(posedge broadcast_clk[group]) begin
            if (rst) begin
                block_base <= 20'd0;
            end else begin
                block_base <= base_next;
            end
        end

        assign group_base[20 * group +: 20]      = block_base;
        assign group_frequency[14 * group +: 14] = copy_frequency;
    end
endgenerate

// =============================================================================
// Delay line
// =============================================================================

wire [255:0] read_symbol;

cpr_delay_line u_delay_line (
    .clk          (clk),
    .rst          (rst),
    .write_enable (in_valid),
    .write_data   (in_data),
    .read_enable  (east_valid_40),
    .read_symbol  (read_symbol)
);

// =============================================================================
// Derotator lanes
// =============================================================================

generate
    for (lane = 0; lane < 32; lane = lane + 1) begin : g_rotate_lane
        wire [PHASE_BITS-1:0] phase;
        wire [7:0]            cos_magnitude;
        wire [7:0]            sin_magnitude;
        wire                  cos_negative;
        wire                  sin_negative;

        cpr_phase #(
            .LANE       (lane),
            .PHASE_BITS (PHASE_BITS)
        ) u_phase (
            .offset_clk (broadcast_clk[lane / 8]),
            .clk        (phase_clk[lane / 8]),
            .rst        (rst),
            .base       (group_base[20 * (lane / 8) +: 20]),
            .frequency  (group_frequency[14 * (lane / 8) +: 14]),
            .phase      (phase)
        );

        cpr_sincos #(
            .PHASE_BITS (PHASE_BITS)
        ) u_sincos (
            .clk           (sincos_clk[lane / 8]),
            .rst           (rst),
            .phase         (phase),
            .cos_magnitude (cos_magnitude),
            .sin_magnitude (sin_magnitude),
            .cos_negative  (cos_negative),
            .sin_negative  (sin_negative)
        );

        cpr_rotate u_rotate (
            .code_clk      (sincos_clk[lane / 8]),
            .product_clk   (product_clk[lane / 8]),
            .output_clk    (output_clk[lane / 8]),
            .rst           (rst),
            .read_symbol   (read_symbol[8 * lane +: 8]),
            .cos_negative  (cos_negative),
            .sin_negative  (sin_negative),
            .cos_magnitude (cos_magnitude),
            .sin_magnitude (sin_magnitude),
            .result        (fec_data[12 * lane +: 12])
        );
    end
endgenerate

// =============================================================================
// Register ring
// =============================================================================

cpr_ring u_ring (
    .clk              (clk),
    .rst              (rst),
    .ring_clk         (ring_clk),
    .ring_rst         (ring_rst),
    .scan_en          (scan_en),
    .even_edge        (~odd_edge),
    .ring_si          (ring_si),
    .ring_shift       (ring_shift),
    .ring_capture     (ring_capture),
    .ring_update      (ring_update),
    .ring_so          (ring_so),
    .status_estimate  (estimate),
    .status_frequency (frequency),
    .window_length    (window_length),
    .gain_p           (gain_p),
    .gain_i           (gain_i),
    .loop_hold        (loop_hold)
);

endmodule
