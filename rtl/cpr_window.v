// =============================================================================
// cpr_window.v  Block sums, cumulative sums and window sum
// =============================================================================

module cpr_window (
    input  wire        clk,
    input  wire        rst,
    input  wire        scan_en,
    input  wire [5:0]  cycle,
    input  wire [5:0]  age,
    input  wire [12:0] cycle_x,
    input  wire [12:0] cycle_y,
    input  wire        cycle_valid,
    input  wire [4:0]  window_length,
    output reg  [18:0] window_x,
    output reg  [18:0] window_y,
    output reg         window_x_sign,
    output reg         window_y_sign,
    output reg         window_valid,
    output reg         window_hold,
    output reg  [3:0]  centre_offset
);

wire       odd_edge    = cycle[0];
wire [4:0] block_index = cycle[5:1];

wire even_clk;
wire odd_clk;

cpr_clock_gate u_even_gate (
    .clk     (clk),
    .rst     (rst),
    .enable  (~odd_edge),
    .scan_en (scan_en),
    .gclk    (even_clk)
);

cpr_clock_gate u_odd_gate (
    .clk     (clk),
    .rst     (rst),
    .enable  (odd_edge),
    .scan_en (scan_en),
    .gclk    (odd_clk)
);

// =============================================================================
// First cycle of each block
// =============================================================================

// The tree stages hold their last value while idle, so an idle cycle's sum is
// removed here.
wire [12:0] masked_x = cycle_valid ? cycle_x : 13'd0;
wire [12:0] masked_y = cycle_valid ? cycle_y : 13'd0;

reg [12:0] first_x;
reg [12:0] first_y;
reg        first_valid;
reg [18:0] total_x;
reg [18:0] total_y;
reg [7:0]  total_count;

// First cycle, edge 2b + 6
always @(posedge even_clk) begin
    if (rst) begin
        first_x     <= 13'd0;
        first_y     <= 13'd0;
        first_valid <= 1'b0;
    end else begin
        first_x     <= masked_x;
        first_y     <= masked_y;
        first_valid <= cycle_valid;
    end
end

// =============================================================================
// Cumulative sums and the sum RAM
// =============================================================================

// The cumulative sums take both cycles of block b at edge 2b + 7, one edge
// ahead of the sum RAM read's use, so that the window subtract has only the
// read as its late operand. They wrap at 19 and 8 bits.
wire [18:0] first_x_wide  = {{6{first_x[12]}}, first_x};
wire [18:0] first_y_wide  = {{6{first_y[12]}}, first_y};
wire [18:0] masked_x_wide = {{6{masked_x[12]}}, masked_x};
wire [18:0] masked_y_wide = {{6{masked_y[12]}}, masked_y};

// Both cycles, edge 2b + 7
always @(posedge odd_clk) begin
    if (rst) begin
        total_x     <= 19'd0;
        total_y     <= 19'd0;
        total_count <= 8'd0;
    end else begin
        total_x     <= total_x + first_x_wide + masked_x_wide;
        total_y     <= total_y + first_y_wide + masked_y_wide;
        total_count <= total_count + {7'd0, first_valid} + {7'd0, cycle_valid};
    end
end

// Written at edge 2b + 8, read for block b - W at edge 2b + 7
wire [4:0]  write_address = block_index - 5'd4;
wire [4:0]  read_address  = block_index - 5'd3 - window_length;
wire [45:0] stored;

cpr_ram_32x46 u_sum_ram (
    .clk           (clk),
    .write_enable  (~odd_edge & ~rst),
    .write_address (write_address),
    .write_data    ({total_count, total_y, total_x}),
    .write_mask    ({46{1'b1}}),
    .read_enable   (odd_edge & ~rst),
    .read_address  (read_address),
    .read_data     (stored)
);

// =============================================================================
// Negated window sum, edge 2b + 8
// =============================================================================

// Entries older than block 0 read as zero, whatever the RAM holds.
wire [5:0]  window_end   = {window_length, 1'b0} + 6'd8;
wire        before_start = age < window_end;
wire [18:0] oldest_x     = before_start ? 19'd0 : stored[18:0];
wire [18:0] oldest_y     = before_start ? 19'd0 : stored[37:19];
wire [7:0]  oldest_count = before_start ? 8'd0 : stored[45:38];

// The window count, modulo 2^8, is zero exactly when the two counts agree.
wire        window_empty = total_count == oldest_count;

// The register takes the oldest sum less the newest, the negated window sum
// that the CORDIC starts from. A window sum is at most 21 x 64 x 127 in size,
// so its negation always fits the 19 bits.
wire [18:0] negated_x;
wire [18:0] negated_y;

cpr_subtract #(
    .WIDTH (19)
) u_subtract_x (
    .minuend    (oldest_x),
    .subtrahend (total_x),
    .difference (negated_x)
);

cpr_subtract #(
    .WIDTH (19)
) u_subtract_y (
    .minuend    (oldest_y),
    .subtrahend (total_y),
    .difference (negated_y)
);

// Each sign bit has a copy, so that the CORDIC selects of its x and its y
// operands hang on different flops. Synthesis would merge them back.
(* keep *)
always @(posedge even_clk) begin
    if (rst) begin
        window_x      <= 19'd0;
        window_y      <= 19'd0;
        window_x_sign <= 1'b0;
        window_y_sign <= 1'b0;
    end else begin
        window_x      <= negated_x;
        window_y      <= negated_y;
        window_x_sign <= negated_x[18];
        window_y_sign <= negated_y[18];
    end
end

// Window change hold, counted from block 0
reg  [4:0] hold_count;
reg  [4:0] previous_length;

wire       started        = age >= 6'd8;
wire       length_changed = window_length != previous_length;
wire [4:0] hold_remaining = (hold_count == 5'd0) ? 5'd0 : hold_count - 5'd1;
wire [4:0] hold_next      = length_changed ? window_length : hold_remaining;

// Centre of the window, (W - 1) / 2 blocks back
wire [4:0] length_less_one = window_length - 5'd1;

always @(posedge even_clk) begin
    if (rst) begin
        window_valid     <= 1'b0;
        window_hold      <= 1'b0;
        centre_offset    <= 4'd0;
        hold_count       <= 5'd0;
        previous_length  <= 5'd21;
    end else begin
        window_valid     <= ~window_empty;
        window_hold      <= started & (hold_next != 5'd0);
        centre_offset    <= length_less_one[4:1];
        if (started) begin
            hold_count      <= hold_next;
            previous_length <= window_length;
        end
    end
end

endmodule
