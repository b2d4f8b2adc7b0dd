// Beam-training engine top level for both images. The shell (clocking,
// capture, host port, weight link, SDRAM and beamformer pins) is the same in
// both; VARIANT selects the precoder schedule in the processing region.
// Every crossing gets a reset pair, so both of its ends leave reset together.
`default_nettype none
module bte_top #(
    parameter VARIANT = 0,
    parameter NUSED = 192,
    parameter FRAME_LEN = 10000,
    parameter NSYM = 34,
    parameter WFIFO_DEPTH_LOG2 = 9
) (
    input  wire        ref_clk,
    input  wire [3:0]  conv_dco,
    input  wire [3:0]  conv_fco,
    input  wire [15:0] conv_lane,
    output wire        conv_spi_sclk,
    output wire        conv_spi_mosi,
    input  wire        conv_spi_miso,
    output wire [3:0]  conv_spi_cs_n,
    output wire        link_clk,
    output wire [3:0]  link_d,
    output wire [3:0]  bf_sclk,
    output wire [3:0]  bf_mosi,
    output wire [3:0]  bf_cs_n,
    output wire [3:0]  bf_load,
    input  wire [3:0]  bf_miso,
    input  wire        qspi_sck,
    input  wire        qspi_cs_n,
    inout  wire [3:0]  qspi_io,
    output wire        irq_n,
    input  wire        cap_trig,
    input  wire        rst_n,
    output wire [3:0]  status_led,
    output wire        sd_clk,
    output wire        sd_cke,
    output wire        sd_cs_n,
    output wire        sd_ras_n,
    output wire        sd_cas_n,
    output wire        sd_we_n,
    output wire [1:0]  sd_ba,
    output wire [12:0] sd_a,
    output wire [3:0]  sd_dqm,
    inout  wire [31:0] sd_dq
);

    // clocks and domain resets
    wire proc_clk, reg_clk, prec_clk, mem_clk, link_clock, mem_lead_clk;
    wire proc_rst, reg_rst, prec_rst, mem_rst, link_rst;
    wire [2:0] pll_locked;

    wire       soft_reset_proc, soft_reset_prec, soft_reset_mem;
    wire [3:0] soft_reset_conv;

    bte_clocks u_clocks (
        .ref_clk(ref_clk),
        .rst_n(rst_n),
        .soft_reset_proc(soft_reset_proc),
        .soft_reset_prec(soft_reset_prec),
        .soft_reset_mem(soft_reset_mem),
        .proc_clk(proc_clk),
        .reg_clk(reg_clk),
        .prec_clk(prec_clk),
        .mem_clk(mem_clk),
        .link_clk(link_clock),
        .mem_lead_clk(mem_lead_clk),
        .proc_rst(proc_rst),
        .reg_rst(reg_rst),
        .prec_rst(prec_rst),
        .mem_rst(mem_rst),
        .link_rst(link_rst),
        .pll_locked(pll_locked)
    );

    // crossing resets
    wire hbuf_proc_rst, hbuf_prec_rst;
    wire wfifo_prec_rst, wfifo_mem_rst;
    wire phy_mem_rst, phy_link_rst;

    bte_reset_pair u_prec_hbuf_resets (
        .clk_a(proc_clk), .rst_a(proc_rst),
        .clk_b(prec_clk), .rst_b(prec_rst),
        .rst_a_out(hbuf_proc_rst), .rst_b_out(hbuf_prec_rst)
    );

    bte_reset_pair u_wfifo_resets (
        .clk_a(prec_clk), .rst_a(prec_rst),
        .clk_b(mem_clk), .rst_b(mem_rst),
        .rst_a_out(wfifo_prec_rst), .rst_b_out(wfifo_mem_rst)
    );

    bte_reset_pair u_link_resets (
        .clk_a(mem_clk), .rst_a(wfifo_mem_rst),
        .clk_b(link_clock), .rst_b(link_rst),
        .rst_a_out(phy_mem_rst), .rst_b_out(phy_link_rst)
    );

    // host port and registers
    wire [3:0]   qspi_io_out;
    wire         qspi_io_oe;
    wire         engine_enable, sweep_enable, link_enable;
    wire [3:0]   host_mask;
    wire [17:0]  sync_min;
    wire [23:0]  serve_beam;
    wire [7:0]   site_active;
    wire [2:0]   site_offset;
    wire [139:0] lane_delay;

    wire         locked;
    wire [15:0]  frame_count;
    wire [23:0]  fcw;
    wire [15:0]  chain_delay;
    wire [3:0]   chain_mask;
    wire [3:0]   chain_lost;
    wire [3:0]   lane_error_seen;

    // A chain lost after it has run once counts as a lane error, so a clock
    // that stopped and came back leaves a sticky trace. Bring-up does not.
    reg  [3:0]   chain_lost_before;
    reg  [3:0]   chain_has_run;
    wire [3:0]   lane_lost_event = chain_lost & ~chain_lost_before & chain_has_run;

    always @(posedge proc_clk or posedge proc_rst)
        if (proc_rst) begin
            chain_lost_before <= 4'b1111;
            chain_has_run <= 4'b0000;
        end else begin
            chain_lost_before <= chain_lost;
            chain_has_run <= chain_has_run | ~chain_lost;
        end
    wire [3:0]   fifo_underflow, fifo_error;
    wire [15:0]  prec_cycles;
    wire [31:0]  link_frames;
    wire [15:0]  link_aborts;
    wire         link_order_error;

    wire         snr_request;
    wire [14:0]  snr_address;
    wire         snr_response;
    wire [17:0]  snr_data;

    wire         config_toggle;
    wire [1:0]   capture_chain;
    wire [23:0]  capture_length;
    wire         capture_trigger;
    wire         capture_busy;
    wire [15:0]  triggers_ignored;
    wire         capture_overflow;
    wire         memory_ready;
    wire [23:0]  words_captured;
    wire         capture_read_request;
    wire [22:0]  capture_read_address;
    wire         capture_read_response;
    wire [31:0]  capture_read_data;

    wire [6:0]   strobe_lead;
    wire         codebook_write_enable;
    wire [11:0]  codebook_write_address;
    wire [11:0]  codebook_write_data;
    wire         codebook_load_toggle;
    wire         codebook_loaded;
    wire         codebook_busy;
    wire         sweep_timed;

    wire         conv_spi_start;
    wire [25:0]  conv_spi_command;
    wire         conv_spi_busy;
    wire         conv_spi_done;
    wire [7:0]   conv_spi_read_data;
    wire         conv_spi_read_valid;
    wire         conv_spi_rejected;
    wire         weight_stall;

    // per-chain preamble detection, for the host
    wire         frame_missed;
    wire [3:0]   sync_detected;
    wire [1:0]   sync_lead;
    wire [3:0]   sync_timing;
    wire [79:0]  sync_peak;
    wire [31:0]  sync_offset;
    wire         rejoin_moved;
    wire [3:0]   unaligned;
    wire         unaligned_raised;

    assign qspi_io = qspi_io_oe ? qspi_io_out : 4'bzzzz;

    // The clock lane's reset delay, a quarter of the 4 ns link period over the
    // nominal output delay tap. The routed-image check derives it from here too.
    localparam integer LINK_TAP_PS = 25;
    localparam integer LINK_CLOCK_DELAY = (1000 + LINK_TAP_PS / 2) / LINK_TAP_PS;
    localparam [6:0] LINK_CLOCK_TAPS = LINK_CLOCK_DELAY[6:0];

    wire [27:0] link_delay, mem_link_delay, link_lane_counts;
    wire [6:0]  link_clock_delay, mem_link_clock_delay, link_clock_count;
    wire        link_train, mem_link_train, mem_link_loaded, link_delays_ready;
    wire [3:0]  link_writes, mem_link_writes;
    wire        link_track, mem_link_track, link_track_request, link_track_grant;
    wire [27:0] link_probe, mem_link_probe;
    wire [3:0]  link_probe_count, mem_link_probe_count, link_probe_served;

    bte_host #(
        .VARIANT(VARIANT),
        .NUSED(NUSED),
        .LINK_CLOCK_TAPS(LINK_CLOCK_TAPS)
    ) u_host (
        .clk(reg_clk),
        .rst(reg_rst),
        .sck(qspi_sck),
        .cs_n(qspi_cs_n),
        .io_in(qspi_io),
        .io_out(qspi_io_out),
        .io_oe(qspi_io_oe),
        .engine_enable(engine_enable),
        .sweep_enable(sweep_enable),
        .link_enable(link_enable),
        .soft_reset_proc(soft_reset_proc),
        .soft_reset_prec(soft_reset_prec),
        .soft_reset_mem(soft_reset_mem),
        .soft_reset_conv(soft_reset_conv),
        .chain_mask(host_mask),
        .sync_min(sync_min),
        .serve_beam(serve_beam),
        .site_active(site_active),
        .site_offset(site_offset),
        .lane_delay(lane_delay),
        .config_toggle(config_toggle),
        .capture_chain(capture_chain),
        .capture_length(capture_length),
        .capture_trigger(capture_trigger),
        .strobe_lead(strobe_lead),
        .link_delay(link_delay),
        .link_clock_delay(link_clock_delay),
        .link_train(link_train),
        .link_writes(link_writes),
        .link_track(link_track),
        .link_probe(link_probe),
        .link_probe_count(link_probe_count),
        .codebook_write_enable(codebook_write_enable),
        .codebook_write_address(codebook_write_address),
        .codebook_write_data(codebook_write_data),
        .codebook_load_toggle(codebook_load_toggle),
        .conv_spi_start(conv_spi_start),
        .conv_spi_command(conv_spi_command),
        .conv_spi_busy(conv_spi_busy),
        .conv_spi_done(conv_spi_done),
        .conv_spi_read_data(conv_spi_read_data),
        .conv_spi_read_valid(conv_spi_read_valid),
        .conv_spi_rejected(conv_spi_rejected),
        .irq_n(irq_n),
        .proc_clk(proc_clk),
        .proc_rst(proc_rst),
        .proc_lock(locked),
        .proc_chain_mask(chain_mask),
        .proc_lane_error(lane_error_seen | lane_lost_event),
        .proc_fifo_error(fifo_error),
        .proc_frame_count(frame_count),
        .proc_fcw(fcw),
        .proc_deskew(chain_delay),
        .proc_capture_busy(capture_busy),
        .proc_triggers_ignored(triggers_ignored),
        .proc_capture_overflow(capture_overflow),
        .proc_codebook_loaded(codebook_loaded),
        .proc_codebook_busy(codebook_busy),
        .proc_timed(sweep_timed),
        .proc_lane_lost(lane_lost_event),
        .proc_frame_missed(frame_missed),
        .proc_sync_detected(sync_detected),
        .proc_sync_lead(sync_lead),
        .proc_sync_timing(sync_timing),
        .proc_sync_peak(sync_peak),
        .proc_sync_offset(sync_offset),
        .proc_rejoin_moved(rejoin_moved),
        .proc_unaligned(unaligned),
        .proc_unaligned_raised(unaligned_raised),
        .prec_clk(prec_clk),
        .prec_rst(prec_rst),
        .prec_cycles(prec_cycles),
        .prec_weight_stall(weight_stall),
        .mem_clk(mem_clk),
        .mem_rst(mem_rst),
        .mem_link_frames(link_frames),
        .mem_link_aborts(link_aborts),
        .mem_link_error(link_order_error),
        .mem_memory_ready(memory_ready),
        .mem_words_captured(words_captured),
        .mem_link_counts({link_clock_count, link_lane_counts}),
        .mem_link_writes(mem_link_writes),
        .mem_link_probe_served(link_probe_served),
        .pll_lock(pll_locked),
        .snr_request(snr_request),
        .snr_address(snr_address),
        .snr_response(snr_response),
        .snr_data(snr_data),
        .capture_read_request(capture_read_request),
        .capture_read_address(capture_read_address),
        .capture_read_response(capture_read_response),
        .capture_read_data(capture_read_data)
    );

    // configuration into proc, prec and mem
    wire [3:0]  proc_host_mask;
    wire [17:0] proc_sync_min;
    wire        proc_sweep_enable;
    wire [2:0]  proc_site_offset;
    wire [1:0]  proc_capture_chain;
    wire [23:0] proc_serve_beam;
    wire [6:0]  proc_strobe_lead;
    wire        prec_engine_enable;
    wire [7:0]  prec_site_active;
    wire        mem_link_enable;

    // the bridges carry no events here
    /* verilator lint_off UNUSEDSIGNAL */
    wire        proc_config_event, prec_config_event, mem_config_event;
    /* verilator lint_on UNUSEDSIGNAL */

    // STROBE_LEAD leaves proc reset at its register reset value, so the first
    // slots after a proc reset are timed right even before a snapshot arrives.
    bte_host_bridge #(
        .LEVELS(59),
        .EVENTS(1),
        .LEVEL_RESET({7'h20, 52'd0})
    ) u_host_config_proc (
        .source_clk(reg_clk),
        .source_rst(reg_rst),
        .levels({strobe_lead, capture_chain, host_mask, sync_min, sweep_enable, site_offset, serve_beam}),
        .events(1'b0),
        .clk(proc_clk),
        .rst(proc_rst),
        .level_out({proc_strobe_lead, proc_capture_chain, proc_host_mask, proc_sync_min, proc_sweep_enable,
                    proc_site_offset, proc_serve_beam}),
        .event_out(proc_config_event)
    );

    bte_host_bridge #(
        .LEVELS(9),
        .EVENTS(1)
    ) u_host_config_prec (
        .source_clk(reg_clk),
        .source_rst(reg_rst),
        .levels({engine_enable, site_active}),
        .events(1'b0),
        .clk(prec_clk),
        .rst(prec_rst),
        .level_out({prec_engine_enable, prec_site_active}),
        .event_out(prec_config_event)
    );

    // The top level bit is one in every snapshot and zero at reset, and a reg
    // reset clears it too, so it tells the delay controller that the targets
    // and the probe count of the present reg have arrived.
    bte_host_bridge #(
        .LEVELS(75),
        .EVENTS(1),
        .LEVEL_RESET({1'b0, 4'd0, 28'd0, 1'b0, 4'd0, 1'b0, LINK_CLOCK_TAPS, 28'd0, 1'b0}),
        .SOURCE_RESET_CLEARS({1'b1, 74'd0})
    ) u_host_config_mem (
        .source_clk(reg_clk),
        .source_rst(reg_rst),
        .levels({1'b1, link_probe_count, link_probe, link_track, link_writes, link_train, link_clock_delay,
                 link_delay, link_enable}),
        .events(1'b0),
        .clk(mem_clk),
        .rst(mem_rst),
        .level_out({mem_link_loaded, mem_link_probe_count, mem_link_probe, mem_link_track, mem_link_writes,
                    mem_link_train, mem_link_clock_delay, mem_link_delay, mem_link_enable}),
        .event_out(mem_config_event)
    );

    // SNR table reads, request into proc and response back to reg
    wire        proc_snr_request;
    wire [14:0] proc_snr_address;
    wire        proc_snr_valid;
    wire [17:0] proc_snr_data;

    bte_snr_responder u_proc_snr (
        .clk(proc_clk),
        .rst(proc_rst),
        .host_request(snr_request),
        .host_address(snr_address),
        .host_response(snr_response),
        .host_data(snr_data),
        .table_request(proc_snr_request),
        .table_address(proc_snr_address),
        .table_valid(proc_snr_valid),
        .table_data(proc_snr_data)
    );

    // converter capture
    wire [3:0]  eclk_stop, cdiv_rst, capture_rst, fifo_rst;
    wire [3:0]  fifo_read, fifo_empty;
    wire [19:0] fifo_level;
    wire [95:0] fifo_data;
    wire [15:0] heartbeat;
    wire [3:0]  aligned, lane_error;

    genvar chain;
    generate
        for (chain = 0; chain < 4; chain = chain + 1) begin : g_conv
            bte_conv_chain #(
                .CHAIN(chain)
            ) u_conv (
                .dco(conv_dco[chain]),
                .fco(conv_fco[chain]),
                .lanes(conv_lane[4*chain +: 4]),
                .lane_delay(lane_delay[35*chain +: 35]),
                .proc_clk(proc_clk),
                .eclk_stop(eclk_stop[chain]),
                .cdiv_rst(cdiv_rst[chain]),
                .capture_rst(capture_rst[chain]),
                .fifo_rst(fifo_rst[chain]),
                .fifo_read(fifo_read[chain]),
                .fifo_data(fifo_data[24*chain +: 24]),
                .fifo_empty(fifo_empty[chain]),
                .fifo_level(fifo_level[5*chain +: 5]),
                .heartbeat(heartbeat[4*chain +: 4]),
                .aligned(aligned[chain]),
                .lane_error(lane_error[chain]),
                /* verilator lint_off PINCONNECTEMPTY */
                .conv_clk()
                /* verilator lint_on PINCONNECTEMPTY */
            );
        end
    endgenerate

    // FIFO faults
    // A chain that is not lost starts with eight samples and is read no faster
    // than it is written, so an empty FIFO means that its writes stopped. A lost
    // chain's FIFO is held in reset and reads as empty, which chain_lost masks.
    // A chain that the heartbeat found stopped while it was read has delivered
    // fewer samples than it was read for, even if it was lost before its FIFO
    // ran dry, so that loss counts as a FIFO fault as well. The flags are
    // registered because they leave the converter regions for the recovery
    // controller and the host bridge across the die.
    reg [3:0] fifo_underflow_held, fifo_overflow_held, fifo_short_held;
    wire [3:0] stall_lost;

    always @(posedge proc_clk or posedge proc_rst)
        if (proc_rst) begin
            fifo_underflow_held <= 4'b0000;
            fifo_overflow_held <= 4'b0000;
            fifo_short_held <= 4'b0000;
        end else begin
            fifo_underflow_held <= fifo_empty & ~chain_lost;
            fifo_overflow_held <= {fifo_level[19], fifo_level[14], fifo_level[9], fifo_level[4]} & ~chain_lost;
            fifo_short_held <= stall_lost & ~proc_host_mask;
        end

    assign fifo_underflow = fifo_underflow_held;
    assign fifo_error = fifo_underflow_held | fifo_overflow_held | fifo_short_held;

    bte_conv_recovery #(
        .CHAINS(4)
    ) u_conv_recovery (
        .proc_clk(proc_clk),
        .proc_rst(proc_rst),
        .heartbeat(heartbeat),
        .aligned(aligned),
        .lane_error(lane_error),
        .soft_reset(soft_reset_conv),
        .fifo_level(fifo_level),
        .fifo_underflow(fifo_underflow),
        .eclk_stop(eclk_stop),
        .cdiv_rst(cdiv_rst),
        .capture_rst(capture_rst),
        .fifo_rst(fifo_rst),
        .chain_lost(chain_lost),
        .stall_lost(stall_lost),
        .lane_error_seen(lane_error_seen)
    );

    // processing region on proc
    wire         h_write_enable;
    wire [10:0]  h_write_address;
    wire [127:0] h_write_data;
    wire         desc_toggle;
    wire [15:0]  desc_frame;
    wire         desc_half;
    wire [2:0]   desc_site;
    wire [3:0]   desc_zero;
    wire         frame_strobe;
    wire [5:0]   sweep_beam;
    wire         strobed_sweep;
    wire [5:0]   strobed_beam;
    wire         switch_valid;
    wire [15:0]  switch_first;
    wire         x_valid;
    // The sweep times its slots from the low 16 bits, and the full index is
    // kept for the testbench logs.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [31:0]  x_index;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [47:0]  x_re, x_im;

    bte_proc #(
        .NUSED(NUSED),
        .FRAME_LEN(FRAME_LEN),
        .NSYM(NSYM),
        .SITES(VARIANT ? 8 : 1)
    ) u_proc (
        .clk(proc_clk),
        .rst(proc_rst),
        .fifo_empty(fifo_empty),
        .fifo_level(fifo_level),
        .fifo_data(fifo_data),
        .fifo_read(fifo_read),
        .chain_lost(chain_lost),
        .host_mask(proc_host_mask),
        .sync_min(proc_sync_min),
        .sweep_enable(proc_sweep_enable),
        .strobed_sweep(strobed_sweep),
        .strobed_beam(strobed_beam),
        .switch_valid(switch_valid),
        .switch_first(switch_first),
        .site_offset(proc_site_offset),
        .h_write_enable(h_write_enable),
        .h_write_address(h_write_address),
        .h_write_data(h_write_data),
        .desc_toggle(desc_toggle),
        .desc_frame(desc_frame),
        .desc_half(desc_half),
        .desc_site(desc_site),
        .desc_zero(desc_zero),
        .snr_read_request(proc_snr_request),
        .snr_read_address(proc_snr_address),
        .snr_read_valid(proc_snr_valid),
        .snr_read_data(proc_snr_data),
        .locked(locked),
        .frame_count(frame_count),
        .fcw(fcw),
        .chain_delay(chain_delay),
        .chain_mask(chain_mask),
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
        .unaligned_raised(unaligned_raised),
        .x_valid(x_valid),
        .x_index(x_index),
        .x_re(x_re),
        .x_im(x_im)
    );

    // channel buffer and precoder on prec
    wire         h_read_enable;
    wire [10:0]  h_read_address;
    wire [127:0] h_read_data;
    wire         frame_go;
    wire [15:0]  frame_number;
    wire         frame_half;
    wire [2:0]   frame_site;
    wire [3:0]   frame_zero;

    bte_h_buffer u_prec_hbuf (
        .proc_clk(proc_clk),
        .proc_rst(hbuf_proc_rst),
        .h_write_enable(h_write_enable),
        .h_write_address(h_write_address),
        .h_write_data(h_write_data),
        .desc_toggle(desc_toggle),
        .desc_frame(desc_frame),
        .desc_half(desc_half),
        .desc_site(desc_site),
        .desc_zero(desc_zero),
        .prec_clk(prec_clk),
        .prec_rst(hbuf_prec_rst),
        .h_read_enable(h_read_enable),
        .h_read_address(h_read_address),
        .h_read_data(h_read_data),
        .frame_go(frame_go),
        .frame_number(frame_number),
        .frame_half(frame_half),
        .frame_site(frame_site),
        .frame_zero(frame_zero)
    );

    wire         weight_valid;
    wire         weight_ready;
    wire [107:0] weight_data;
    wire         prec_busy;
    /* verilator lint_off UNUSEDSIGNAL */
    wire         prec_frame_dropped;
    /* verilator lint_on UNUSEDSIGNAL */

    bte_precoder #(
        .VARIANT(VARIANT),
        .NUSED(NUSED)
    ) u_prec (
        .clk(prec_clk),
        .rst(prec_rst),
        .frame_go(frame_go && prec_engine_enable),
        .frame_number(frame_number),
        .frame_half(frame_half),
        .frame_site(frame_site),
        .frame_zero(frame_zero),
        .site_active(prec_site_active),
        .h_held(hbuf_prec_rst),
        .h_read_enable(h_read_enable),
        .h_read_address(h_read_address),
        .h_read_data(h_read_data),
        .out_valid(weight_valid),
        .out_ready(weight_ready),
        .out_data(weight_data),
        .busy(prec_busy),
        .last_frame_cycles(prec_cycles),
        .frame_dropped(prec_frame_dropped)
    );

    // weight FIFO and link
    wire         entry_valid;
    wire         entry_ready;
    wire [107:0] entry;
    wire [15:0]  link_word;

    bte_weight_fifo #(
        .DEPTH_LOG2(WFIFO_DEPTH_LOG2)
    ) u_wfifo (
        .prec_clk(prec_clk),
        .prec_rst(wfifo_prec_rst),
        .write_valid(weight_valid),
        .write_ready(weight_ready),
        .write_data(weight_data),
        .mem_clk(mem_clk),
        .mem_rst(wfifo_mem_rst),
        .read_valid(entry_valid),
        .read_ready(entry_ready),
        .read_data(entry)
    );

    bte_link_tx #(
        .VARIANT(VARIANT),
        .NUSED(NUSED)
    ) u_link_tx (
        .clk(mem_clk),
        .rst(wfifo_mem_rst),
        .link_enable(mem_link_enable),
        .train(mem_link_train),
        .delays_ready(link_delays_ready),
        .track_request(link_track_request),
        .track_grant(link_track_grant),
        .entry_valid(entry_valid),
        .entry_ready(entry_ready),
        .entry(entry),
        .word(link_word),
        .frames_sent(link_frames),
        .frames_aborted(link_aborts),
        .order_error(link_order_error)
    );

    bte_link_phy #(
        .CLOCK_TAPS(LINK_CLOCK_TAPS)
    ) u_link_phy (
        .mem_clk(mem_clk),
        .mem_rst(phy_mem_rst),
        .word(link_word),
        .train(mem_link_train),
        .delay_rst(mem_rst),
        .delay_loaded(mem_link_loaded),
        .lane_delay(mem_link_delay),
        .clock_delay(mem_link_clock_delay),
        .lane_count(link_lane_counts),
        .clock_count(link_clock_count),
        .delays_ready(link_delays_ready),
        .track(mem_link_track),
        .probe(mem_link_probe),
        .probe_count(mem_link_probe_count),
        .probe_served(link_probe_served),
        .track_grant(link_track_grant),
        .track_request(link_track_request),
        .link_clk(link_clock),
        .link_rst(phy_link_rst),
        .link_d(link_d),
        .link_clk_out(link_clk)
    );

    // SDRAM capture of one chain's aligned samples
    // The chain is held while a capture runs, so one capture never mixes
    // two chains.
    reg  [1:0]  capture_chain_held;
    reg         capture_valid;
    reg  [23:0] capture_sample;

    always @(posedge proc_clk or posedge proc_rst)
        if (proc_rst) begin
            capture_chain_held <= 2'd0;
            capture_valid <= 1'b0;
        end else begin
            if (!capture_busy)
                capture_chain_held <= proc_capture_chain;
            capture_valid <= x_valid;
        end

    always @(posedge proc_clk)
        capture_sample <= {x_re[12*capture_chain_held +: 12], x_im[12*capture_chain_held +: 12]};

    bte_sdram u_sdram (
        .mem_clk(mem_clk),
        .mem_lead_clk(mem_lead_clk),
        .mem_rst(mem_rst),
        .proc_clk(proc_clk),
        .proc_rst(proc_rst),
        .reg_clk(reg_clk),
        .reg_rst(reg_rst),
        .sample_valid(capture_valid),
        .sample(capture_sample),
        .cap_trig(cap_trig),
        .config_toggle(config_toggle),
        .capture_length(capture_length),
        .trigger_toggle(capture_trigger),
        .capture_busy(capture_busy),
        .triggers_ignored(triggers_ignored),
        .capture_overflow(capture_overflow),
        .memory_ready(memory_ready),
        .words_captured(words_captured),
        .read_request(capture_read_request),
        .read_address(capture_read_address),
        .read_response(capture_read_response),
        .read_data(capture_read_data),
        .sd_clk(sd_clk),
        .sd_cke(sd_cke),
        .sd_cs_n(sd_cs_n),
        .sd_ras_n(sd_ras_n),
        .sd_cas_n(sd_cas_n),
        .sd_we_n(sd_we_n),
        .sd_ba(sd_ba),
        .sd_a(sd_a),
        .sd_dqm(sd_dqm),
        .sd_dq(sd_dq)
    );

    // sweep sequencer and beamformer SPI
    bte_sweep #(
        .FRAME_LEN(FRAME_LEN),
        .NSYM(NSYM)
    ) u_sweep (
        .clk(proc_clk),
        .rst(proc_rst),
        .x_index(x_index[15:0]),
        .frame_strobe(frame_strobe),
        .locked(locked),
        .sweep_beam(sweep_beam),
        .sweep_enable(proc_sweep_enable),
        .serve_beam(proc_serve_beam),
        .strobe_lead(proc_strobe_lead),
        .reg_clk(reg_clk),
        .reg_rst(reg_rst),
        .codebook_write_enable(codebook_write_enable),
        .codebook_write_address(codebook_write_address),
        .codebook_write_data(codebook_write_data),
        .codebook_load_toggle(codebook_load_toggle),
        .codebook_loaded(codebook_loaded),
        .codebook_busy(codebook_busy),
        .timed(sweep_timed),
        .strobed_sweep(strobed_sweep),
        .strobed_beam(strobed_beam),
        .switch_valid(switch_valid),
        .switch_first(switch_first),
        .bf_sclk(bf_sclk),
        .bf_mosi(bf_mosi),
        .bf_cs_n(bf_cs_n),
        .bf_load(bf_load),
        .bf_miso(bf_miso)
    );

    // converter control SPI, on reg alone
    bte_conv_spi u_host_conv_spi (
        .clk(reg_clk),
        .rst(reg_rst),
        .start(conv_spi_start),
        .command(conv_spi_command),
        .busy(conv_spi_busy),
        .done(conv_spi_done),
        .read_data(conv_spi_read_data),
        .read_valid(conv_spi_read_valid),
        .rejected(conv_spi_rejected),
        .sclk(conv_spi_sclk),
        .mosi(conv_spi_mosi),
        .cs_n(conv_spi_cs_n),
        .miso(conv_spi_miso)
    );

    // The weight FIFO stops the precoder when it is full, and the host sees
    // each such cycle as an event.
    assign weight_stall = weight_valid && !weight_ready;

    // status pins
    assign status_led = {&pll_locked, locked, |chain_lost, prec_busy};

endmodule
`default_nettype wire
