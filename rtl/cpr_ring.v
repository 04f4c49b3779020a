// =============================================================================
// cpr_ring.v  Register ring segment and its clock crossings
// =============================================================================

module cpr_ring (
    input  wire        clk,
    input  wire        rst,
    input  wire        ring_clk,
    input  wire        ring_rst,
    input  wire        scan_en,
    input  wire        even_edge,
    input  wire        ring_si,
    input  wire        ring_shift,
    input  wire        ring_capture,
    input  wire        ring_update,
    output wire        ring_so,
    input  wire [11:0] status_estimate,
    input  wire [13:0] status_frequency,
    output wire [4:0]  window_length,
    output wire [3:0]  gain_p,
    output wire [3:0]  gain_i,
    output wire        loop_hold
);

// Hold, ki 7, kp 3, window 21
localparam [13:0] DEFAULT_CONFIG = {1'b0, 4'd7, 4'd3, 5'd21};

// Main-domain registers seen by the ring
reg        ready;
reg        ack;
reg        st_req;
reg [25:0] st_data;

// =============================================================================
// Ring domain
// =============================================================================

reg [13:0] cfg;
reg [39:0] sr;
reg        req;
reg [13:0] send;
reg        pend;
reg [25:0] shadow;
reg        st_ack;
reg        ready_s3;

wire ack_s2;
wire ready_s2;
wire st_req_s2;

cpr_sync u_ack_sync (
    .clk (ring_clk),
    .d   (ack),
    .q   (ack_s2)
);

cpr_sync u_ready_sync (
    .clk (ring_clk),
    .d   (ready),
    .q   (ready_s2)
);

cpr_sync u_st_req_sync (
    .clk (ring_clk),
    .d   (st_req),
    .q   (st_req_s2)
);

// Window length clamped to 1 to 21
wire [4:0]  window_field   = sr[4:0];
wire [4:0]  window_clamped = (window_field == 5'd0)  ? 5'd1
                           : (window_field > 5'd21)  ? 5'd21
                           : window_field;
wire [13:0] cfg_next       = ring_update ? {sr[13:5], window_clamped} : cfg;

// Send to the main domain
wire idle  = ~req & ~ack_s2;
wire due   = pend | ring_update | (ready_s2 & ~ready_s3);
wire start = idle & due;

// The main side can still load send for two clk edges after the ring reset
// clears req, so send has no reset and changes only when a send starts.
always @(posedge ring_clk) begin
    if (ring_rst) begin
        cfg      <= DEFAULT_CONFIG;
        sr       <= 40'd0;
        req      <= 1'b0;
        pend     <= 1'b1;
        shadow   <= 26'd0;
        st_ack   <= 1'b0;
        ready_s3 <= 1'b0;
    end else begin
        cfg <= cfg_next;
        if (ring_capture) begin
            sr <= {shadow, cfg};
        end else if (ring_shift) begin
            sr <= {ring_si, sr[39:1]};
        end
        if (start) begin
            req <= 1'b1;
        end else if (req & ack_s2) begin
            req <= 1'b0;
        end
        if (start) begin
            send <= cfg_next;
        end
        if (start) begin
            pend <= 1'b0;
        end else if (due) begin
            pend <= 1'b1;
        end
        if (st_req_s2 & ~st_ack) begin
            shadow <= st_data;
        end
        st_ack   <= st_req_s2;
        ready_s3 <= ready_s2;
    end
end

assign ring_so = sr[0];

// =============================================================================
// Main domain
// =============================================================================

reg [13:0] pend_copy;
reg        pend_flag;
reg [13:0] active;

wire req_s2;
wire st_ack_s2;

cpr_sync u_req_sync (
    .clk (clk),
    .d   (req),
    .q   (req_s2)
);

cpr_sync u_st_ack_sync (
    .clk (clk),
    .d   (st_ack),
    .q   (st_ack_s2)
);

wire request_load = req_s2 & ~ack;
wire active_load  = even_edge & pend_flag;
wire status_load  = ~st_req & ~st_ack_s2;

wire copy_clk;
wire active_clk;
wire status_clk;

cpr_clock_gate u_copy_gate (
    .clk     (clk),
    .rst     (rst),
    .enable  (request_load),
    .scan_en (scan_en),
    .gclk    (copy_clk)
);

cpr_clock_gate u_active_gate (
    .clk     (clk),
    .rst     (rst),
    .enable  (active_load),
    .scan_en (scan_en),
    .gclk    (active_clk)
);

cpr_clock_gate u_status_gate (
    .clk     (clk),
    .rst     (rst),
    .enable  (status_load),
    .scan_en (scan_en),
    .gclk    (status_clk)
);

// Handshake state
always @(posedge clk) begin
    if (rst) begin
        ready     <= 1'b0;
        ack       <= 1'b0;
        pend_flag <= 1'b0;
        st_req    <= 1'b0;
    end else begin
        ready <= 1'b1;
        ack   <= req_s2;
        if (request_load) begin
            pend_flag <= 1'b1;
        end else if (even_edge) begin
            pend_flag <= 1'b0;
        end
        if (status_load) begin
            st_req <= 1'b1;
        end else if (st_req & st_ack_s2) begin
            st_req <= 1'b0;
        end
    end
end

// Configuration copies
always @(posedge copy_clk) begin
    if (rst) begin
        pend_copy <= DEFAULT_CONFIG;
    end else begin
        pend_copy <= send;
    end
end

always @(posedge active_clk) begin
    if (rst) begin
        active <= DEFAULT_CONFIG;
    end else begin
        active <= pend_copy;
    end
end

// Status, loaded as the request rises
// The ring can still load its shadow from st_data for two ring edges after
// the main reset clears st_req, so st_data has no reset and holds through one.
always @(posedge status_clk) begin
    if (~rst) begin
        st_data <= {status_estimate, status_frequency};
    end
end

assign window_length = active[4:0];
assign gain_p        = active[8:5];
assign gain_i        = active[12:9];
assign loop_hold     = active[13];

endmodule
