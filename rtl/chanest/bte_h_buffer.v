// Ping-pong channel buffer from proc to prec, with the frame descriptor crossing.
// The channel estimate's descriptor toggle is forwarded by our own hand-over
// toggle, which skips the flip of any frame that had a write refused by a
// reset, so the precoder never runs on a half that mixes two frames. The
// hand-over toggle passes a two-flop synchronizer, the held descriptor is
// captured on its edge, and while prec is in reset the receiver keeps loading
// the synchronized toggle, so a reset never invents a frame.
`default_nettype none
module bte_h_buffer (
    input  wire         proc_clk,
    input  wire         proc_rst,
    input  wire         h_write_enable,
    input  wire [10:0]  h_write_address,
    input  wire [127:0] h_write_data,
    input  wire         desc_toggle,
    input  wire [15:0]  desc_frame,
    input  wire         desc_half,
    input  wire [2:0]   desc_site,
    input  wire [3:0]   desc_zero,
    input  wire         prec_clk,
    // prec_rst also acts as a synchronous load of toggle_seen, on purpose
    /* verilator lint_off SYNCASYNCNET */
    input  wire         prec_rst,
    /* verilator lint_on SYNCASYNCNET */
    input  wire         h_read_enable,
    input  wire [10:0]  h_read_address,
    output wire [127:0] h_read_data,
    output reg          frame_go,
    output reg  [15:0]  frame_number,
    output reg          frame_half,
    output reg  [2:0]   frame_site,
    output reg  [3:0]   frame_zero
);

    // channel RAM
    bte_ram_sdp #(.WIDTH(128), .DEPTH_LOG2(11)) channel_ram (
        .write_clk(proc_clk),
        .write_enable(h_write_enable && !proc_rst),
        .write_address(h_write_address),
        .write_data(h_write_data),
        .read_clk(prec_clk),
        .read_enable(h_read_enable && !prec_rst),
        .read_address(h_read_address),
        .read_data(h_read_data));

    // hand-over on proc
    // None of these flops is reset, because the writer is not reset with us
    // and a frame written in full must still be handed over when its flip
    // comes in the first cycles after a proc reset. They start at 0 from
    // configuration. A flip that a proc reset makes on desc_toggle is passed
    // on too, and the reset pair absorbs it on the prec side as before.
    reg  desc_seen;
    reg  writes_refused;
    reg  handover_toggle;
    wire desc_flipped = desc_toggle != desc_seen;

    initial begin
        writes_refused = 1'b0;
        handover_toggle = 1'b0;
    end

    always @(posedge proc_clk) begin
        desc_seen <= desc_toggle;
        if (desc_flipped) begin
            writes_refused <= 1'b0;
            if (!writes_refused)
                handover_toggle <= !handover_toggle;
        end else if (h_write_enable && proc_rst)
            writes_refused <= 1'b1;
    end

    // descriptor toggle into prec
    // The synchronizer has no reset, so that its output is already the true
    // toggle value when the receiver leaves reset.
    wire toggle_synced;
    reg  toggle_seen;

    bte_sync_bit toggle_sync (
        .clk(prec_clk),
        .rst(1'b0),
        .d(handover_toggle),
        .q(toggle_synced));

    always @(posedge prec_clk)
        if (prec_rst || toggle_synced != toggle_seen)
            toggle_seen <= toggle_synced;

    // descriptor capture
    always @(posedge prec_clk or posedge prec_rst)
        if (prec_rst) begin
            frame_go <= 1'b0;
            frame_number <= 16'd0;
            frame_half <= 1'b0;
            frame_site <= 3'd0;
            frame_zero <= 4'd0;
        end else begin
            frame_go <= toggle_synced != toggle_seen;
            if (toggle_synced != toggle_seen) begin
                frame_number <= desc_frame;
                frame_half <= desc_half;
                frame_site <= desc_site;
                frame_zero <= desc_zero;
            end
        end

endmodule
`default_nettype wire
