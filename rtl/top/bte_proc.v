// Processing region on proc: receive front, four FFTs and the channel estimate
`default_nettype none
module bte_proc #(
    parameter NUSED = 192,
    parameter FRAME_LEN = 10000,
    parameter NSYM = 34,
    parameter SITES = 1
) (
    input  wire         clk,
    input  wire         rst,

    // sample FIFO read sides
    input  wire [3:0]   fifo_empty,
    input  wire [19:0]  fifo_level,
    input  wire [95:0]  fifo_data,
    output wire [3:0]   fifo_read,
    input  wire [3:0]   chain_lost,

    // configuration, static levels
    input  wire [3:0]   host_mask,
    input  wire [17:0]  sync_min,
    input  wire         sweep_enable,
    input  wire         strobed_sweep,
    input  wire [5:0]   strobed_beam,
    input  wire         switch_valid,
    input  wire [15:0]  switch_first,
    input  wire [2:0]   site_offset,

    // channel buffer write side
    output wire         h_write_enable,
    output wire [10:0]  h_write_address,
    output wire [127:0] h_write_data,
    output wire         desc_toggle,
    output wire [15:0]  desc_frame,
    output wire         desc_half,
    output wire [2:0]   desc_site,
    output wire [3:0]   desc_zero,

    // SNR table reads
    input  wire         snr_read_request,
    input  wire [14:0]  snr_read_address,
    output wire         snr_read_valid,
    output wire [17:0]  snr_read_data,

    // status
    output wire         locked,
    output wire [15:0]  frame_count,
    output wire [23:0]  fcw,
    output wire [15:0]  chain_delay,
    output wire [3:0]   chain_mask,
    output wire         frame_strobe,
    output wire         frame_missed,
    output wire [5:0]   sweep_beam,

    // per-chain preamble detection of the last frame, with frame_strobe
    output wire [3:0]   sync_detected,
    output wire [1:0]   sync_lead,
    output wire [3:0]   sync_timing,
    output wire [79:0]  sync_peak,
    output wire [31:0]  sync_offset,
    output wire         rejoin_moved,
    output wire [3:0]   unaligned,
    output wire         unaligned_raised,

    // aligned samples, also logged by the testbench
    output wire         x_valid,
    output wire [31:0]  x_index,
    output wire [47:0]  x_re,
    output wire [47:0]  x_im
);

    wire        window_valid;
    wire        window_start;
    wire [47:0] window_re;
    wire [47:0] window_im;
    wire [23:0] window_tag;
    wire [2:0]  pilot_site_base;

    bte_proc_front #(
        .FRAME_LEN(FRAME_LEN),
        .NSYM(NSYM),
        .NUSED(NUSED),
        .SITES(SITES)
    ) u_front (
        .clk(clk),
        .rst(rst),
        .fifo_empty(fifo_empty),
        .fifo_level(fifo_level),
        .fifo_data(fifo_data),
        .fifo_read(fifo_read),
        .chain_lost(chain_lost),
        .host_mask(host_mask),
        .sync_min(sync_min),
        .sweep_enable(sweep_enable),
        .strobed_sweep(strobed_sweep),
        .strobed_beam(strobed_beam),
        .switch_valid(switch_valid),
        .switch_first(switch_first),
        .out_valid(window_valid),
        .out_start(window_start),
        .out_re(window_re),
        .out_im(window_im),
        .out_tag(window_tag),
        .locked(locked),
        .frame_count(frame_count),
        .pilot_site_base(pilot_site_base),
        .fcw(fcw),
        .chain_delay(chain_delay),
        .chain_mask(chain_mask),
        .x_valid(x_valid),
        .x_index(x_index),
        .x_re(x_re),
        .x_im(x_im),
        .frame_strobe(frame_strobe),
        .frame_missed(frame_missed),
        .sweep_beam(sweep_beam),
        .sync_detected(sync_detected),
        .sync_lead(sync_lead),
        .sync_timing(sync_timing),
        .sync_peak(sync_peak),
        .sync_offset(sync_offset),
        .rejoin_moved(rejoin_moved),
        .unaligned(unaligned),
        .unaligned_raised(unaligned_raised)
    );

    // four FFTs in lockstep, so the control outputs of the first stand for all
    /* verilator lint_off UNUSEDSIGNAL */
    wire [3:0]  fft_valid;
    wire [3:0]  fft_start;
    wire [31:0] fft_pos;
    wire [95:0] fft_tag;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [79:0] fft_re;
    wire [79:0] fft_im;

    genvar chain;
    generate
        for (chain = 0; chain < 4; chain = chain + 1) begin : g_fft
            bte_fft256 #(
                .TAG_WIDTH(24),
                .STICKY_TAG(24'h080000)
            ) u_fft (
                .clk(clk),
                .rst(rst),
                .in_valid(window_valid),
                .in_start(window_start),
                .in_re(window_re[12*chain +: 12]),
                .in_im(window_im[12*chain +: 12]),
                .in_tag(window_tag),
                .out_valid(fft_valid[chain]),
                .out_start(fft_start[chain]),
                .out_pos(fft_pos[8*chain +: 8]),
                .out_re(fft_re[20*chain +: 20]),
                .out_im(fft_im[20*chain +: 20]),
                .out_tag(fft_tag[24*chain +: 24])
            );
        end
    endgenerate

    bte_chan_est #(
        .NUSED(NUSED),
        .NSYM(NSYM),
        .SITES(SITES)
    ) u_chan_est (
        .clk(clk),
        .rst(rst),
        .fft_valid(fft_valid[0]),
        .fft_start(fft_start[0]),
        .fft_pos(fft_pos[7:0]),
        .fft_re(fft_re),
        .fft_im(fft_im),
        .fft_tag(fft_tag[23:0]),
        .frame_count(frame_count),
        .pilot_site(pilot_site_base + site_offset),
        .h_write_enable(h_write_enable),
        .h_write_address(h_write_address),
        .h_write_data(h_write_data),
        .desc_toggle(desc_toggle),
        .desc_frame(desc_frame),
        .desc_half(desc_half),
        .desc_site(desc_site),
        .desc_zero(desc_zero),
        .snr_read_request(snr_read_request),
        .snr_read_address(snr_read_address),
        .snr_read_valid(snr_read_valid),
        .snr_read_data(snr_read_data)
    );

endmodule
`default_nettype wire
