// Receive front of the processing domain. It starts and deskews the sample
// stream, removes DC, derotates, finds the preamble timing, frequency and
// every chain's own peak, and cuts the FFT windows. The frame counter, lock
// flag, strobe and per-chain status change when the aligned stream reaches
// the body of symbol 1, a fixed point on the sample index.
`default_nettype none
module bte_proc_front #(
    parameter FRAME_LEN = 10000,
    parameter NSYM = 34,
    parameter NUSED = 208,
    parameter SITES = 1
) (
    input  wire        clk,
    input  wire        rst,

    input  wire [3:0]  fifo_empty,
    input  wire [19:0] fifo_level,
    input  wire [95:0] fifo_data,
    output wire [3:0]  fifo_read,

    input  wire [3:0]  chain_lost,
    input  wire [3:0]  host_mask,
    input  wire [17:0] sync_min,
    input  wire        sweep_enable,
    input  wire        strobed_sweep,
    input  wire [5:0]  strobed_beam,
    input  wire        switch_valid,
    input  wire [15:0] switch_first,

    output wire        out_valid,
    output wire        out_start,
    output wire [47:0] out_re,
    output wire [47:0] out_im,
    output wire [23:0] out_tag,

    output reg         locked,
    output reg  [15:0] frame_count,
    output wire [2:0]  pilot_site_base,
    output wire [23:0] fcw,
    output wire [15:0] chain_delay,
    output wire [3:0]  chain_mask,

    output wire        x_valid,
    output wire [31:0] x_index,
    output wire [47:0] x_re,
    output wire [47:0] x_im,

    output reg         frame_strobe,
    output reg         frame_missed,
    output wire [5:0]  sweep_beam,

    output reg  [3:0]  sync_detected,
    output reg  [1:0]  sync_lead,
    output reg  [3:0]  sync_timing,
    output reg  [79:0] sync_peak,
    output reg  [31:0] sync_offset,
    output wire        rejoin_moved,
    output wire [3:0]  unaligned,
    output wire        unaligned_raised
);

    // The index match is registered, so it is made two samples early and the
    // strobe still coincides with x_index = b0 + 288. The stream never pauses
    // once started, so the sample after the match is always b0 + 287.
    localparam [15:0] STROBE_OFFSET = 16'd286;

    wire        frame_valid, deskew_frame_valid, frame_confirmed, frame_lost;
    wire [15:0] frame_b0;
    wire        own_valid, own_valid_copy;
    wire [3:0]  own_detected, own_detected_copy, own_sharp, own_timing;
    wire [1:0]  own_lead;
    wire [31:0] own_offset;
    wire [79:0] own_peak;
    wire [3:0]  aligned;

    // Deskew
    bte_deskew #(.FRAME_LEN(FRAME_LEN), .NSYM(NSYM), .NUSED(NUSED), .SITES(SITES)) u_deskew (
        .clk(clk),
        .rst(rst),
        .fifo_empty(fifo_empty),
        .fifo_level(fifo_level),
        .fifo_data(fifo_data),
        .fifo_read(fifo_read),
        .lost(chain_lost),
        .host_mask(host_mask),
        .locked(locked),
        .frame_valid(deskew_frame_valid),
        .frame_confirmed(frame_confirmed),
        .frame_b0(frame_b0),
        .own_valid(own_valid),
        .own_detected(own_detected),
        .own_sharp(own_sharp),
        .x_valid(x_valid),
        .x_index(x_index),
        .x_re(x_re),
        .x_im(x_im),
        .x_mask(chain_mask),
        .x_delay(chain_delay),
        .rejoin_moved(rejoin_moved),
        .aligned(aligned)
    );

    // Chains not confirmed at their skew
    bte_align_status u_align_status (
        .clk(clk),
        .rst(rst),
        .frame_valid(frame_valid),
        .frame_confirmed(frame_confirmed),
        .frame_b0(frame_b0),
        .x_valid(x_valid),
        .x_index(x_index[15:0]),
        .x_mask(chain_mask),
        .aligned(aligned),
        .unaligned(unaligned),
        .raised(unaligned_raised)
    );

    // Front end
    wire        y_valid;
    wire [15:0] y_index;
    wire [47:0] y_re, y_im;
    wire [3:0]  y_mask;
    wire        fcw_load;
    wire [23:0] fcw_value;
    wire [15:0] fcw_apply;

    bte_front_end u_front_end (
        .clk(clk),
        .rst(rst),
        .x_valid(x_valid),
        .x_index(x_index[15:0]),
        .x_re(x_re),
        .x_im(x_im),
        .x_mask(chain_mask),
        .fcw_load(fcw_load),
        .fcw_value(fcw_value),
        .fcw_apply(fcw_apply),
        .fcw(fcw),
        .y_valid(y_valid),
        .y_index(y_index),
        .y_re(y_re),
        .y_im(y_im),
        .y_mask(y_mask)
    );

    // Lost or host-masked flags on the deskew's raw stage
    // These follow the deskew's three flag registers, so the flags of sample
    // n are here in the cycle before x_index = n.
    reg  [3:0] gone_in, gone_late, gone;

    always @(posedge clk or posedge rst)
        if (rst) begin
            gone_in <= 4'h0;
            gone_late <= 4'h0;
            gone <= 4'h0;
        end else begin
            gone_in <= chain_lost | host_mask;
            gone_late <= gone_in;
            gone <= gone_late;
        end

    // Timing, frequency estimate and own peaks
    bte_sync #(.FRAME_LEN(FRAME_LEN)) u_sync (
        .clk(clk),
        .rst(rst),
        .y_valid(y_valid),
        .y_index(y_index),
        .y_re(y_re),
        .y_im(y_im),
        .y_mask(y_mask),
        .sync_min(sync_min),
        .frame_valid(frame_valid),
        .deskew_frame_valid(deskew_frame_valid),
        .frame_b0(frame_b0),
        .frame_confirmed(frame_confirmed),
        .frame_lost(frame_lost),
        .fcw(fcw),
        .fcw_load(fcw_load),
        .fcw_value(fcw_value),
        .fcw_apply(fcw_apply),
        .own_valid(own_valid),
        .own_valid_copy(own_valid_copy),
        .own_detected(own_detected),
        .own_detected_copy(own_detected_copy),
        .own_offset(own_offset),
        .own_peak(own_peak),
        .own_sharp(own_sharp),
        .own_lead(own_lead),
        .own_timing(own_timing),
        .gone(gone)
    );

    // FFT windows
    bte_window #(.NSYM(NSYM)) u_window (
        .clk(clk),
        .rst(rst),
        .y_valid(y_valid),
        .y_index(y_index),
        .y_re(y_re),
        .y_im(y_im),
        .y_mask(y_mask),
        .frame_valid(frame_valid),
        .frame_b0(frame_b0),
        .sweep_enable(sweep_enable),
        .strobed_sweep(strobed_sweep),
        .strobed_beam(strobed_beam),
        .switch_valid(switch_valid),
        .switch_first(switch_first),
        .out_valid(out_valid),
        .out_start(out_start),
        .out_re(out_re),
        .out_im(out_im),
        .out_tag(out_tag),
        .sweep_beam(sweep_beam)
    );

    // Frame state
    reg         strobe_pending;
    reg  [15:0] strobe_index;
    reg         strobe_lost;
    reg         strobe_missed;
    reg         strobe_due;
    reg         first_frame;
    reg  [3:0]  held_detected, held_timing;
    reg  [1:0]  held_lead;
    reg  [79:0] held_peak;
    reg  [31:0] held_offset;

    // own results of a frame arrive eight samples before its strobe
    always @(posedge clk or posedge rst)
        if (rst) begin
            held_detected <= 4'd0;
            held_lead <= 2'd0;
            held_timing <= 4'd0;
            held_peak <= 80'd0;
            held_offset <= 32'd0;
        end else if (own_valid_copy) begin
            held_detected <= own_detected_copy;
            held_lead <= own_lead;
            held_timing <= own_timing;
            held_peak <= own_peak;
            held_offset <= own_offset;
        end

    always @(posedge clk or posedge rst)
        if (rst) begin
            strobe_pending <= 1'b0;
            strobe_index <= 16'd0;
            strobe_lost <= 1'b0;
            strobe_missed <= 1'b0;
            strobe_due <= 1'b0;
            first_frame <= 1'b1;
            frame_strobe <= 1'b0;
            frame_missed <= 1'b0;
            frame_count <= 16'd0;
            locked <= 1'b0;
            sync_detected <= 4'd0;
            sync_lead <= 2'd0;
            sync_timing <= 4'd0;
            sync_peak <= 80'd0;
            sync_offset <= 32'd0;
        end else begin
            frame_strobe <= 1'b0;
            frame_missed <= 1'b0;
            strobe_due <= 1'b0;
            if (strobe_due) begin
                strobe_pending <= 1'b0;
                frame_strobe <= 1'b1;
                frame_missed <= strobe_missed;
                first_frame <= 1'b0;
                locked <= !strobe_lost;
                sync_detected <= held_detected;
                sync_lead <= held_lead;
                sync_timing <= held_timing;
                sync_peak <= held_peak;
                sync_offset <= held_offset;
                if (!first_frame)
                    frame_count <= frame_count + 1'b1;
            end else begin
                // The match is not gated by a decision in its cycle, which
                // keeps the decision's wide net off this path. A strobe is
                // pending for under 20 samples after its decision.
                strobe_due <= strobe_pending && x_valid && x_index[15:0] == strobe_index;
            end

            if (frame_valid) begin
                strobe_pending <= 1'b1;
                strobe_index <= frame_b0 + STROBE_OFFSET;
                strobe_lost <= frame_lost;
                strobe_missed <= !frame_confirmed;
            end
        end

    assign pilot_site_base = frame_count[2:0];

endmodule
`default_nettype wire
