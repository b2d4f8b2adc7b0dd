// Top-level testbench: four converters, QSPI master, modem link receiver and logs
`timescale 1ns / 1ps
`default_nettype none
module tb_top;

    parameter VARIANT = 0;
    parameter WFIFO_DEPTH_LOG2 = 9;

    localparam NUSED = 32;
    localparam FRAME_LEN = 2880;
    localparam NSYM = 9;

    // register map
    localparam [15:0] A_ID = 16'h0000;
    localparam [15:0] A_CONTROL = 16'h0004;
    localparam [15:0] A_SOFT_RESET = 16'h0008;
    localparam [15:0] A_STATUS = 16'h000C;
    localparam [15:0] A_STATUS_CLEAR = 16'h0010;
    localparam [15:0] A_CHAIN_MASK = 16'h0014;
    localparam [15:0] A_SYNC_MIN = 16'h0018;
    localparam [15:0] A_SERVE_BEAM = 16'h001C;
    localparam [15:0] A_SITE_ACTIVE = 16'h0020;
    localparam [15:0] A_SITE_OFFSET = 16'h0024;
    localparam [15:0] A_FRAME_COUNT = 16'h0028;
    localparam [15:0] A_CFO = 16'h002C;
    localparam [15:0] A_DESKEW = 16'h0030;
    localparam [15:0] A_PREC_CYCLES = 16'h0034;
    localparam [15:0] A_LINK_FRAMES = 16'h0038;
    localparam [15:0] A_LINK_ABORTS = 16'h0074;
    localparam [15:0] A_LINK_CLOCK_DELAY = 16'h007C;
    localparam [15:0] A_LINK_TRACK = 16'h0124;
    localparam [15:0] A_SNR_ADDRESS = 16'h003C;
    localparam [15:0] A_SNR_DATA = 16'h0040;
    localparam [15:0] A_CAPTURE_CHAIN = 16'h0044;
    localparam [15:0] A_CAPTURE_LENGTH = 16'h0048;
    localparam [15:0] A_CAPTURE_CONTROL = 16'h004C;
    localparam [15:0] A_CAPTURE_STATUS = 16'h0050;
    localparam [15:0] A_CAPTURE_WORDS = 16'h0054;
    localparam [15:0] A_CAPTURE_ADDRESS = 16'h0058;
    localparam [15:0] A_CAPTURE_DATA = 16'h005C;
    localparam [15:0] A_LANE_DELAY = 16'h0080;
    localparam [15:0] A_STROBE_LEAD = 16'h0100;
    localparam [15:0] A_SWEEP_STATUS = 16'h0108;

    localparam [31:0] ID = {16'hB7E1, 8'h01, VARIANT[0], 2'b00, 5'd2};
    localparam [7:0] HUB_SITES = 8'h83;
    localparam [2:0] HUB_OFFSET = 3'd7;

    // board
    reg ref_clk = 1'b0;
    reg rst_n = 1'b0;

    always #5.0 ref_clk = !ref_clk;

    // converters, each with its own phase offset and wander
    reg  [3:0]  conv_stop = 4'd0;
    reg  [3:0]  conv_skip = 4'd0;
    reg  [3:0]  conv_late = 4'd0;
    wire [3:0]  conv_dco;
    wire [3:0]  conv_fco;
    wire [15:0] conv_lane;

    localparam real CONV_START = 5.0;
    localparam real OFFSET_A = 0.00, OFFSET_B = 0.37, OFFSET_C = 0.74, OFFSET_D = 1.21;
    localparam real WANDER_A = 0.20, WANDER_B = 0.30, WANDER_C = 0.25, WANDER_D = 0.15;
    localparam real PERIOD_A = 11000.0, PERIOD_B = 17000.0, PERIOD_C = 7000.0, PERIOD_D = 23000.0;

    tb_top_converter #(.CHAIN(0), .START(CONV_START), .OFFSET(OFFSET_A), .WANDER(WANDER_A),
                       .WANDER_PERIOD(PERIOD_A)) conv_a (
        .stop(conv_stop[0]), .skip_pulse(conv_skip[0]), .late(conv_late[0]),
        .dco(conv_dco[0]), .fco(conv_fco[0]), .lanes(conv_lane[3:0]));
    tb_top_converter #(.CHAIN(1), .START(CONV_START), .OFFSET(OFFSET_B), .WANDER(WANDER_B),
                       .WANDER_PERIOD(PERIOD_B)) conv_b (
        .stop(conv_stop[1]), .skip_pulse(conv_skip[1]), .late(conv_late[1]),
        .dco(conv_dco[1]), .fco(conv_fco[1]), .lanes(conv_lane[7:4]));
    tb_top_converter #(.CHAIN(2), .START(CONV_START), .OFFSET(OFFSET_C), .WANDER(WANDER_C),
                       .WANDER_PERIOD(PERIOD_C)) conv_c (
        .stop(conv_stop[2]), .skip_pulse(conv_skip[2]), .late(conv_late[2]),
        .dco(conv_dco[2]), .fco(conv_fco[2]), .lanes(conv_lane[11:8]));
    tb_top_converter #(.CHAIN(3), .START(CONV_START), .OFFSET(OFFSET_D), .WANDER(WANDER_D),
                       .WANDER_PERIOD(PERIOD_D)) conv_d (
        .stop(conv_stop[3]), .skip_pulse(conv_skip[3]), .late(conv_late[3]),
        .dco(conv_dco[3]), .fco(conv_fco[3]), .lanes(conv_lane[15:12]));

    // host port
    reg        qspi_sck = 1'b0;
    reg        qspi_cs_n = 1'b1;
    reg  [3:0] master_io = 4'd0;
    reg        master_oe = 1'b0;
    wire [3:0] qspi_io;

    assign qspi_io = master_oe ? master_io : 4'bzzzz;

    reg        cap_trig = 1'b0;

    // design
    wire        link_clk;
    wire [3:0]  link_d;
    wire [3:0]  bf_sclk, bf_mosi, bf_cs_n, bf_load;
    wire        irq_n;
    wire [3:0]  status_led;
    wire        conv_spi_sclk, conv_spi_mosi, conv_spi_miso;
    wire [3:0]  conv_spi_cs_n;
    wire        sd_clk, sd_cke, sd_cs_n, sd_ras_n, sd_cas_n, sd_we_n;
    wire [1:0]  sd_ba;
    wire [12:0] sd_a;
    wire [3:0]  sd_dqm;
    wire [31:0] sd_dq;

    bte_top #(
        .VARIANT(VARIANT),
        .NUSED(NUSED),
        .FRAME_LEN(FRAME_LEN),
        .NSYM(NSYM),
        .WFIFO_DEPTH_LOG2(WFIFO_DEPTH_LOG2)
    ) dut (
        .ref_clk(ref_clk),
        .conv_dco(conv_dco),
        .conv_fco(conv_fco),
        .conv_lane(conv_lane),
        .conv_spi_sclk(conv_spi_sclk),
        .conv_spi_mosi(conv_spi_mosi),
        .conv_spi_miso(conv_spi_miso),
        .conv_spi_cs_n(conv_spi_cs_n),
        .link_clk(link_clk),
        .link_d(link_d),
        .bf_sclk(bf_sclk),
        .bf_mosi(bf_mosi),
        .bf_cs_n(bf_cs_n),
        .bf_load(bf_load),
        .bf_miso(4'd0),
        .qspi_sck(qspi_sck),
        .qspi_cs_n(qspi_cs_n),
        .qspi_io(qspi_io),
        .irq_n(irq_n),
        .cap_trig(cap_trig),
        .rst_n(rst_n),
        .status_led(status_led),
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

    // modem
    integer link_words;
    integer link_realigns;

    tb_top_link_rx modem (
        .link_clk(link_clk),
        .link_d(link_d),
        .words(link_words),
        .realigns(link_realigns)
    );

    // converter control ports
    integer conv_frames;

    tb_top_conv_spi converters (
        .sclk(conv_spi_sclk),
        .mosi(conv_spi_mosi),
        .cs_n(conv_spi_cs_n),
        .miso(conv_spi_miso),
        .frames(conv_frames)
    );

    // beamformer ICs
    integer bf_words, bf_strobes, bf_faults;

    tb_top_beamformer beamformers (
        .proc_clk(dut.proc_clk),
        .x_index(dut.u_proc.x_index),
        .sclk(bf_sclk),
        .mosi(bf_mosi),
        .cs_n(bf_cs_n),
        .load(bf_load),
        .words(bf_words),
        .strobes(bf_strobes),
        .faults(bf_faults)
    );

    // SDRAM on the board. The clock and every output reach the part 4.5 ns
    // late and read data comes back 0.8 ns late, as in the unit testbench,
    // because the read capture relies on the clock-to-pad delay.
    localparam real SD_OUT_DELAY = 4.5;
    localparam real SD_IN_DELAY = 0.8;

    wire [23:0] sd_control = {sd_cke, sd_cs_n, sd_ras_n, sd_cas_n, sd_we_n, sd_ba, sd_a, sd_dqm};
    reg  [23:0] sd_control_late;
    reg         sd_clk_late = 1'b0;
    reg  [31:0] sd_dq_late;
    reg         sd_dq_late_enable = 1'b0;
    reg  [31:0] sd_dq_back;
    reg         sd_dq_back_enable = 1'b0;
    wire [31:0] part_dq;

    // The output cells' model can show a zero-width step on a rising edge,
    // which no pad would pass, so the board takes each output once the time
    // step has settled.
    reg [23:0] sd_control_settled;
    reg [31:0] sd_dq_settled;
    reg        sd_drive_settled;

    always @(sd_control or dut.u_sdram.phy.pins[31:0] or dut.u_sdram.phy.drive) begin
        #0.1;
        sd_control_settled = sd_control;
        sd_dq_settled = dut.u_sdram.phy.pins[31:0];
        sd_drive_settled = dut.u_sdram.phy.drive;
    end

    // The simulator reads the right-hand side of a delayed assignment when
    // the delay ends, so the clock, which changes within the delay, is
    // delayed edge by edge with constants.
    always @(posedge sd_clk) sd_clk_late <= #(SD_OUT_DELAY) 1'b1;
    always @(negedge sd_clk) sd_clk_late <= #(SD_OUT_DELAY) 1'b0;
    always @(sd_control_settled) sd_control_late <= #(SD_OUT_DELAY - 0.1) sd_control_settled;
    always @(sd_dq_settled) sd_dq_late <= #(SD_OUT_DELAY - 0.1) sd_dq_settled;
    always @(sd_drive_settled) sd_dq_late_enable <= #(SD_OUT_DELAY - 0.1) sd_drive_settled;
    always @(sdram.dq_value) sd_dq_back <= #(SD_IN_DELAY) sdram.dq_value;
    always @(sdram.dq_enable) sd_dq_back_enable <= #(SD_IN_DELAY) sdram.dq_enable;

    assign part_dq = sd_dq_late_enable ? sd_dq_late : 32'bz;
    assign sd_dq = sd_dq_back_enable ? sd_dq_back : 32'bz;

    sdram_model #(.ROW_BITS(12)) sdram (
        .clk(sd_clk_late), .cke(sd_control_late[23]), .cs_n(sd_control_late[22]),
        .ras_n(sd_control_late[21]), .cas_n(sd_control_late[20]), .we_n(sd_control_late[19]),
        .ba(sd_control_late[18:17]), .a(sd_control_late[16:4]), .dqm(sd_control_late[3:0]), .dq(part_dq)
    );

    // logs
    reg [8*256-1:0] out_directory;
    reg [8*32-1:0]  scenario;
    integer samples_log;
    integer events;
    integer memory_log;
    integer errors = 0;

    initial begin
        if (!$value$plusargs("out=%s", out_directory) || !$value$plusargs("scenario=%s", scenario)) begin
            $display("TB ERROR +out and +scenario are needed");
            $finish;
        end
        samples_log = $fopen($sformatf("%0s/samples.log", out_directory), "w");
        events = $fopen($sformatf("%0s/events.log", out_directory), "w");
        memory_log = $fopen($sformatf("%0s/sdram.log", out_directory), "w");
        $fdisplay(events, "V %0d %0d %0d %0d %0d %0s", VARIANT, NUSED, FRAME_LEN, NSYM, WFIFO_DEPTH_LOG2, scenario);
        $fdisplay(events, "O 0 %f %f %f %f", CONV_START, OFFSET_A, WANDER_A, PERIOD_A);
        $fdisplay(events, "O 1 %f %f %f %f", CONV_START, OFFSET_B, WANDER_B, PERIOD_B);
        $fdisplay(events, "O 2 %f %f %f %f", CONV_START, OFFSET_C, WANDER_C, PERIOD_C);
        $fdisplay(events, "O 3 %f %f %f %f", CONV_START, OFFSET_D, WANDER_D, PERIOD_D);
    end

    reg [8*160-1:0] text;

    // a monitor that keeps firing is reported twenty times
    task fail(input [8*160-1:0] message);
        begin
            errors = errors + 1;
            if (errors <= 20) begin
                $display("TB ERROR at %0d ns: %0s", $time, message);
                $fdisplay(events, "E %0d %0s", $time, message);
            end
        end
    endtask

    task mark(input [8*40-1:0] name);
        begin
            $display("%0d ns: %0s", $time, name);
            $fdisplay(events, "X %0d %0d %0s", $time, dut.u_proc.x_index, name);
        end
    endtask

    // aligned samples entering the front end
    always @(negedge dut.proc_clk)
        if (dut.u_proc.x_valid)
            $fdisplay(samples_log, "%0d %012h %012h %h", dut.u_proc.x_index, dut.u_proc.x_re, dut.u_proc.x_im,
                      dut.u_proc.chain_mask);

    // domain resets
    always @(dut.proc_rst) $fdisplay(events, "R %0d proc %0d", $time, dut.proc_rst);
    always @(dut.prec_rst) $fdisplay(events, "R %0d prec %0d", $time, dut.prec_rst);
    always @(dut.mem_rst) $fdisplay(events, "R %0d mem %0d", $time, dut.mem_rst);
    always @(dut.link_rst) $fdisplay(events, "R %0d link %0d", $time, dut.link_rst);
    always @(dut.reg_rst) $fdisplay(events, "R %0d reg %0d", $time, dut.reg_rst);

    // frame descriptors leaving proc and frames taken by the engine
    realtime last_toggle = 0.0;

    always @(dut.desc_toggle) begin
        last_toggle = $realtime;
        @(negedge dut.proc_clk);
        $fdisplay(events, "D %0d %0d %0d %0d %0d %0d", $time, dut.desc_frame, dut.desc_half, dut.desc_site,
                  dut.u_proc.x_index, dut.proc_rst);
    end

`ifndef NETLIST_BENCH
    // The link word is taken only on the link edge halfway through a mem cycle,
    // never on one that coincides with a mem edge. The hold check leaves the
    // mem to lane_bits paths out on the strength of this check.
    realtime mem_rise = -1.0;

    always @(posedge dut.mem_clk)
        mem_rise = $realtime;

    always @(posedge dut.link_clock) begin : link_load_check
        reg      taking;
        realtime edge_time;
        taking = dut.u_link_phy.load && !dut.u_link_phy.link_rst;
        edge_time = $realtime;
        #0.1;
        if (taking && mem_rise == edge_time)
            fail("the link word was taken on a link edge that coincides with a mem edge");
    end
`endif

    always @(negedge dut.prec_clk) begin
        if (dut.frame_go && dut.prec_engine_enable)
            $fdisplay(events, "G %0d %0d %0d %0d %0d", $time, dut.frame_number, dut.frame_half, dut.frame_site,
                      dut.prec_site_active);
        if (dut.prec_frame_dropped)
            $fdisplay(events, "P %0d", $time);
        if (dut.u_prec.marker_write && dut.u_prec.marker[103:96] != 8'hFE)
            $fdisplay(events, "M %0d %0d %0d", $time, dut.u_prec.marker[15:0], dut.u_prec.marker[103:96] == 8'hFD);
    end

    // channel reads held by a reset of either side of the channel buffer
    always @(dut.hbuf_prec_rst) $fdisplay(events, "H %0d %0d", $time, dut.hbuf_prec_rst);

    // interrupt pin
    always @(irq_n)
        if ($time > 0)
            $fdisplay(events, "I %0d %0d", $time, irq_n);

    // lost chains, in sample index terms
    always @(dut.chain_lost)
        $fdisplay(events, "L %0d %0d %h", $time, dut.u_proc.x_index, dut.chain_lost);

`ifndef NETLIST_BENCH
    // host mask as proc takes it
    always @(dut.proc_host_mask)
        $fdisplay(events, "B %0d %0d %h", $time, dut.u_proc.x_index, dut.proc_host_mask);
`endif

    // first transfer across each crossing after a mid-run release, in cycles
    integer proc_first, prec_first, mem_first, reg_first;

    always @(negedge dut.proc_rst)
        if ($time > 5000) begin
            proc_first = 1;
            @(negedge dut.proc_clk);
            while (!(|(dut.fifo_read & ~dut.fifo_empty)) && proc_first < 100000) begin
                @(negedge dut.proc_clk);
                proc_first = proc_first + 1;
            end
            $fdisplay(events, "F %0d proc sample_fifo_read %0d", $time, proc_first);
        end

    always @(negedge dut.prec_rst)
        if ($time > 5000) begin
            prec_first = 1;
            @(negedge dut.prec_clk);
            while (!dut.frame_go && prec_first < 100000) begin
                @(negedge dut.prec_clk);
                prec_first = prec_first + 1;
            end
            $fdisplay(events, "F %0d prec frame_descriptor %0d", $time, prec_first);
        end

    always @(negedge dut.mem_rst)
        if ($time > 5000) begin
            mem_first = 1;
            @(negedge dut.mem_clk);
            while (!(dut.entry_valid && dut.entry_ready) && mem_first < 100000) begin
                @(negedge dut.mem_clk);
                mem_first = mem_first + 1;
            end
            $fdisplay(events, "F %0d mem weight_fifo_read %0d", $time, mem_first);
        end

    always @(negedge dut.reg_rst)
        if ($time > 5000) begin
            reg_first = 1;
            @(negedge dut.reg_clk);
            while (qspi_cs_n && reg_first < 100000) begin
                @(negedge dut.reg_clk);
                reg_first = reg_first + 1;
            end
            $fdisplay(events, "F %0d reg qspi_access %0d", $time, reg_first);
        end

    // weight FIFO stalls
    integer stall_cycles = 0;

    always @(negedge dut.prec_clk)
        if (dut.weight_valid && !dut.weight_ready && !dut.wfifo_prec_rst)
            stall_cycles = stall_cycles + 1;

    // No port may take a transfer while the logic on either side is in reset.
    always @(negedge dut.g_conv[0].u_conv.conv_clk)
        if (dut.g_conv[0].u_conv.samples.do_write && !dut.g_conv[0].u_conv.samples.write_rst &&
            (dut.proc_rst || dut.fifo_rst[0]))
            fail("sample FIFO 0 written while proc is in reset");
    always @(negedge dut.g_conv[1].u_conv.conv_clk)
        if (dut.g_conv[1].u_conv.samples.do_write && !dut.g_conv[1].u_conv.samples.write_rst &&
            (dut.proc_rst || dut.fifo_rst[1]))
            fail("sample FIFO 1 written while proc is in reset");
    always @(negedge dut.g_conv[2].u_conv.conv_clk)
        if (dut.g_conv[2].u_conv.samples.do_write && !dut.g_conv[2].u_conv.samples.write_rst &&
            (dut.proc_rst || dut.fifo_rst[2]))
            fail("sample FIFO 2 written while proc is in reset");
    always @(negedge dut.g_conv[3].u_conv.conv_clk)
        if (dut.g_conv[3].u_conv.samples.do_write && !dut.g_conv[3].u_conv.samples.write_rst &&
            (dut.proc_rst || dut.fifo_rst[3]))
            fail("sample FIFO 3 written while proc is in reset");

    always @(negedge dut.proc_clk) begin
        if ((dut.fifo_read[0] && !dut.fifo_empty[0] && !dut.g_conv[0].u_conv.samples.read_rst &&
             dut.g_conv[0].u_conv.conv_rst) ||
            (dut.fifo_read[1] && !dut.fifo_empty[1] && !dut.g_conv[1].u_conv.samples.read_rst &&
             dut.g_conv[1].u_conv.conv_rst) ||
            (dut.fifo_read[2] && !dut.fifo_empty[2] && !dut.g_conv[2].u_conv.samples.read_rst &&
             dut.g_conv[2].u_conv.conv_rst) ||
            (dut.fifo_read[3] && !dut.fifo_empty[3] && !dut.g_conv[3].u_conv.samples.read_rst &&
             dut.g_conv[3].u_conv.conv_rst))
            fail("sample FIFO read while its capture is in reset");
        if (dut.h_write_enable && !dut.u_prec_hbuf.proc_rst && (dut.proc_rst || dut.prec_rst))
            fail("channel buffer written while prec is in reset");
    end

    always @(negedge dut.prec_clk) begin
        if (dut.weight_valid && dut.weight_ready && !dut.u_wfifo.prec_rst && (dut.prec_rst || dut.mem_rst))
            fail("weight FIFO written in reset");
        if (dut.frame_go && !dut.u_prec_hbuf.prec_rst && (dut.prec_rst || dut.proc_rst))
            fail("frame descriptor taken in reset");
    end

    always @(negedge dut.mem_clk)
        if (dut.entry_valid && dut.entry_ready && !dut.u_wfifo.mem_rst && (dut.mem_rst || dut.prec_rst))
            fail("weight FIFO read in reset");

    always @(negedge dut.reg_clk)
        if (dut.reg_rst && dut.qspi_io_oe)
            fail("QSPI IO driven while reg is in reset");

    always @(negedge dut.reg_clk)
        if (master_oe && dut.qspi_io_oe)
            fail("QSPI IO driven by both ends");

    // QSPI master, mode 0 at 12.5 MHz
    localparam real HALF = 40.0;

    // time and sample index of the last rising SCK edge, where a write commits
    realtime sck_rise_time = 0.0;
    integer  sck_rise_index = 0;

    task qspi_nibble(input [3:0] nibble);
        begin
            master_io = nibble;
            #(HALF) qspi_sck = 1'b1;
            sck_rise_time = $realtime;
            sck_rise_index = dut.u_proc.x_index;
            #(HALF) qspi_sck = 1'b0;
        end
    endtask

    task qspi_command(input [7:0] command, input [15:0] address);
        begin
            qspi_cs_n = 1'b0;
            master_oe = 1'b1;
            qspi_nibble(command[7:4]);
            qspi_nibble(command[3:0]);
            qspi_nibble(address[15:12]);
            qspi_nibble(address[11:8]);
            qspi_nibble(address[7:4]);
            qspi_nibble(address[3:0]);
        end
    endtask

    task qspi_end;
        begin
            #(HALF) qspi_cs_n = 1'b1;
            master_oe = 1'b0;
            #(2.0 * HALF);
        end
    endtask

    task qspi_write(input [15:0] address, input [31:0] value);
        integer n;
        begin
            qspi_command(8'h02, address);
            for (n = 7; n >= 0; n = n - 1)
                qspi_nibble(value[4*n +: 4]);
            qspi_end;
            $fdisplay(events, "W %0d %04h %08h %0d %0d %0d", $time, address, value, dut.u_proc.x_index,
                      $rtoi(sck_rise_time), sck_rise_index);
        end
    endtask

    // a write or read whose CS_N rises after the given number of data nibbles
    task qspi_cut_write(input [15:0] address, input [31:0] value, input integer nibbles);
        integer n;
        begin
            qspi_command(8'h02, address);
            for (n = 7; n > 7 - nibbles; n = n - 1)
                qspi_nibble(value[4*n +: 4]);
            qspi_end;
            $fdisplay(events, "w %0d %04h %08h %0d", $time, address, value, nibbles);
        end
    endtask

    task qspi_cut_read(input [15:0] address, input integer nibbles);
        integer n;
        begin
            qspi_command(8'h0B, address);
            master_oe = 1'b0;
            repeat (2 + nibbles) begin
                #(HALF) qspi_sck = 1'b1;
                #(HALF) qspi_sck = 1'b0;
            end
            qspi_end;
            $fdisplay(events, "q %0d %04h %0d", $time, address, nibbles);
        end
    endtask

    // a read that a reg reset cuts short is left to the reset monitor
    reg read_cut = 1'b0;

    task qspi_read(input [15:0] address, output [31:0] value);
        integer n;
        reg bad;
        begin
            bad = 1'b0;
            qspi_command(8'h0B, address);
            master_oe = 1'b0;
            repeat (2) begin
                #(HALF) qspi_sck = 1'b1;
                #(HALF) qspi_sck = 1'b0;
            end
            for (n = 7; n >= 0; n = n - 1) begin
                #(HALF) qspi_sck = 1'b1;
                value[4*n +: 4] = qspi_io;
                if (!dut.qspi_io_oe && !read_cut)
                    bad = 1'b1;
                #(HALF) qspi_sck = 1'b0;
            end
            qspi_end;
            $fdisplay(events, "Q %0d %04h %08h %0d", $time, address, value, dut.u_proc.x_index);
            if (bad) begin
                $sformat(text, "read of %04h: IO not driven during the data phase", address);
                fail(text);
            end
        end
    endtask

    task expect_read(input [15:0] address, input [31:0] expected, input [31:0] mask);
        reg [31:0] value;
        begin
            qspi_read(address, value);
            if ((value & mask) !== (expected & mask)) begin
                $sformat(text, "read of %04h gave %08h, expected %08h under mask %08h",
                         address, value, expected, mask);
                fail(text);
            end
        end
    endtask

    // scenario helpers
    task wait_lock;
        integer waited;
        begin
            waited = 0;
            while (!dut.locked && waited < 100000) begin
                #100;
                waited = waited + 100;
            end
            if (!dut.locked) begin
                fail("no lock within 100 us");
                finish_run;
            end
        end
    endtask

    // The modem's tracking: one probe of a few taps on each data lane after
    // every wait, so a training block runs between the frames of every run.
    reg [2:0] probe_turn = 3'd0;

    task ask_probe;
        begin
            probe_turn = probe_turn + 3'd1;
            qspi_write(A_LINK_TRACK, probe_turn[0] ? 32'h7C04_FD03 : 32'h0305_7CFE);
        end
    endtask

    task wait_frames(input integer count);
        begin
            repeat (count) @(posedge dut.frame_strobe);
            ask_probe;
        end
    endtask

    // a point in the middle of a frame's weight records on the link
    task wait_records;
        begin
            @(posedge dut.frame_go);
            #1500;
        end
    endtask

    task configure;
        begin
            qspi_write(A_SYNC_MIN, 32'h00001000);
            if (VARIANT == 1) begin
                qspi_write(A_SITE_ACTIVE, {24'd0, HUB_SITES});
                qspi_write(A_SITE_OFFSET, {29'd0, HUB_OFFSET});
            end
            qspi_write(A_CONTROL, 32'h00000007);
            expect_read(A_CONTROL, 32'h00000007, 32'hFFFFFFFF);
            qspi_write(A_LINK_CLOCK_DELAY, 32'h00000228);
            ask_probe;
        end
    endtask

    // Force a domain's reset synchronizer. Its flops are regs, so on release
    // they keep the forced ones and shift out on the domain's own clock.
    task domain_reset(input integer domain, input integer assert_it);
        begin
            if (assert_it) begin
                case (domain)
                    0: force dut.u_clocks.proc_reset.stages = 2'b11;
                    1: force dut.u_clocks.prec_reset.stages = 2'b11;
                    2: begin
                        force dut.u_clocks.mem_reset.stages = 2'b11;
                        force dut.u_clocks.link_reset.stages = 2'b11;
                    end
                    default: force dut.u_clocks.reg_reset.stages = 2'b11;
                endcase
            end else begin
                case (domain)
                    0: release dut.u_clocks.proc_reset.stages;
                    1: release dut.u_clocks.prec_reset.stages;
                    2: begin
                        release dut.u_clocks.mem_reset.stages;
                        release dut.u_clocks.link_reset.stages;
                    end
                    default: release dut.u_clocks.reg_reset.stages;
                endcase
            end
        end
    endtask

    task clock_event(input integer chain, input [8*8-1:0] what);
        begin
            $fdisplay(events, "C %0d %0d %0d %0s", $time, dut.u_proc.x_index, chain, what);
        end
    endtask

    // scenario groups
    `include "tb_top_sweep.vh"
    `include "tb_top_capture.vh"
    `include "tb_top_registers.vh"
    `include "tb_top_control.vh"
    `include "tb_top_preamble.vh"
    `include "tb_top_arrival.vh"
    `include "tb_top_resets.vh"
    `include "tb_top_collisions.vh"
    `include "tb_top_coverage.vh"
    `include "tb_top_unaligned.vh"
    `include "tb_top_serve.vh"
    `include "tb_top_relock.vh"
    `include "tb_top_lane_stop.vh"
    `include "tb_top_lead_masked.vh"
    `include "tb_top_sweep_rules.vh"

    // scenario
    reg [31:0] value;
    reg [31:0] earlier;
    reg [31:0] lock_mask;
    integer chain;
    integer end_frames;

    initial begin
        end_frames = 5;
        #200 rst_n = 1'b1;
        #2000;

        // The register walk goes first, once every chain has come up, with
        // the other domains held in reset from before the first preamble.
        if (scenario == "registers") begin
            #10000;
            register_walk;
            #10000;
        end

        // reset values
        expect_read(A_ID, ID, 32'hFFFFFFFF);
        expect_read(A_CONTROL, 32'h0, 32'hFFFFFFFF);
        expect_read(A_SOFT_RESET, 32'h0, 32'hFFFFFFFF);
        expect_read(A_SYNC_MIN, 32'h00001000, 32'hFFFFFFFF);
        expect_read(A_SITE_ACTIVE, 32'h00000001, 32'hFFFFFFFF);
        // The bring-up at boot may leave LANE_ERROR set, which the host
        // clears. After the register walk the engine may have locked already.
        qspi_read(A_STATUS, value);
        if (value[7:4] != 4'h0)
            fail("chains still masked 10 us after reset");
        lock_mask = (scenario == "registers") ? 32'hFFFFFFFE : 32'hFFFFFFFF;
        expect_read(A_STATUS, 32'h00700000, 32'hFFFFF0FF & lock_mask);
        qspi_write(A_STATUS_CLEAR, 32'h0001FF00);
        expect_read(A_STATUS, 32'h00700000, lock_mask);
        expect_read(A_DESKEW, 32'h00008888, 32'hFFFFFFFF);
        if (scenario == "sweep" || scenario == "relock_window" || scenario == "relock_sweep" ||
            scenario == "relock_strobe" || scenario == "sweep_loss" || scenario == "sweep_gate" || scenario == "sweep_off" ||
            scenario == "serve_change") begin
            qspi_write(A_SERVE_BEAM, serve_word);
            expect_read(A_SERVE_BEAM, serve_word, 32'hFFFFFFFF);
        end
        configure;
        mark("configured");

        wait_lock;
        mark("locked");
        wait_frames(2);

        if (scenario == "clean") begin
            end_frames = 3;
        end else if (scenario == "reset_proc") begin
            // mid-frame, and a DESKEW read latched as proc leaves reset
            #8000;
            mark("excuse_begin");
            qspi_read(A_DESKEW, earlier);
            domain_reset(0, 1);
            #1500;
            fork
                qspi_read(A_DESKEW, value);
                begin
                    #560;
                    domain_reset(0, 0);
                end
            join
            if (value !== earlier && value !== 32'h00008888 && value !== 32'h0) begin
                $sformat(text, "DESKEW read %08h at the proc reset release", value);
                fail(text);
            end
            wait_lock;
            wait_frames(1);
            mark("excuse_end");
            end_frames = 3;
        end else if (scenario == "reset_prec") begin
            // In the middle of the records, and released 5 ns before the next
            // descriptor is due, so that it reaches prec with the release.
            wait_records;
            mark("excuse_begin");
            domain_reset(1, 1);
            #(last_toggle + FRAME_LEN * 10.0 - 5.0 - $realtime);
            domain_reset(1, 0);
            wait_frames(1);
            mark("excuse_end");
            end_frames = 3;
        end else if (scenario == "reset_mem") begin
            // released while the engine holds a record for the FIFO
            wait_records;
            mark("excuse_begin");
            domain_reset(2, 1);
            #1200;
            wait (dut.weight_valid);
            @(posedge dut.mem_clk);
            domain_reset(2, 0);
            wait_frames(1);
            mark("excuse_end");
            end_frames = 3;
        end else if (scenario == "reset_reg") begin
            // in the data phase of a read, then a read whose CS_N falls at the release
            wait_records;
            mark("excuse_begin");
            read_cut = 1'b1;
            fork
                qspi_read(A_FRAME_COUNT, value);
                begin
                    #900;
                    domain_reset(3, 1);
                end
            join
            read_cut = 1'b0;
            #800;
            @(posedge dut.reg_clk);
            domain_reset(3, 0);
            @(negedge dut.reg_rst);
            expect_read(A_ID, ID, 32'hFFFFFFFF);
            expect_read(A_CONTROL, 32'h0, 32'hFFFFFFFF);
            expect_read(A_SITE_ACTIVE, 32'h00000001, 32'hFFFFFFFF);
            configure;
            wait_frames(2);
            mark("excuse_end");
            end_frames = 3;
        end else if (scenario == "reset_conv") begin
            // each converter domain alone, through SOFT_RESET
            for (chain = 0; chain < 4; chain = chain + 1) begin
                #7000;
                clock_event(chain, "reset");
                qspi_write(A_SOFT_RESET, 32'h10 << chain);
                expect_read(A_SOFT_RESET, 32'h10 << chain, 32'hFFFFFFFF);
                #1500;
                qspi_write(A_SOFT_RESET, 32'h0);
                clock_event(chain, "start");
                expect_read(A_STATUS, 32'h00700000 | (32'h10 << chain), 32'h00700000 | (32'h10 << chain));
                wait_frames(2);
                expect_read(A_STATUS, 32'h00700001, 32'h007000F1);
            end
            end_frames = 2;
        end else if (scenario == "drop_stop" || scenario == "drop_pulse") begin
            // chain 2 in the middle of symbol 2
            chain = 2;
            @(posedge dut.frame_strobe);
            #3000;
            if (scenario == "drop_stop") begin
                conv_stop[chain] = 1'b1;
                clock_event(chain, "stop");
                #4000;
                expect_read(A_STATUS, 32'h00700441, 32'h007204F1);

                // it comes back one sample later than it left
                conv_late[chain] = 1'b1;
                conv_stop[chain] = 1'b0;
                clock_event(chain, "start");
            end else begin
                clock_event(chain, "skip");
                conv_skip[chain] = 1'b1;
                #20 conv_skip[chain] = 1'b0;
                #2000;
                // The chain is released at the first prefix point after its
                // restore, which can come before this read ends, so its
                // ACTIVE_MASK bit is left to the checker's sample log.
                expect_read(A_STATUS, 32'h00700401, 32'h007004B1);
            end
            wait_frames(3);

            // only the late converter is moved by the running deskew, which sets REJOIN_MOVED
            if (scenario == "drop_stop") begin
                expect_read(A_STATUS, 32'h00720401, 32'h007204F1);
                expect_read(A_IRQ_STATUS, 32'h00080000, 32'h00080000);
            end else begin
                expect_read(A_STATUS, 32'h00700401, 32'h007204F1);
                expect_read(A_IRQ_STATUS, 32'h00000000, 32'h00080000);
            end
            end_frames = 2;
        end else if (scenario == "drop_reference") begin
            // the reference chain, back shortly before the next preamble
            chain = 0;
            @(posedge dut.frame_strobe);
            #18000;
            conv_stop[chain] = 1'b1;
            clock_event(chain, "stop");
            #4000;
            expect_read(A_STATUS, 32'h00700111, 32'h007001F1);
            conv_stop[chain] = 1'b0;
            clock_event(chain, "start");
            wait_frames(3);
            expect_read(A_STATUS, 32'h00700101, 32'h007001F1);
            end_frames = 2;
        end else if (scenario == "conv_access") begin
            // converter registers while the lane clock is stopped, then other domains
            chain = 1;
            #5000;
            conv_stop[chain] = 1'b1;
            clock_event(chain, "stop");
            #2000;
            qspi_write(A_LANE_DELAY + 16'h20 * chain + 16'h8, 32'd9);
            expect_read(A_LANE_DELAY + 16'h20 * chain + 16'h8, 32'd9, 32'hFFFFFFFF);
            expect_read(A_STATUS, 32'h00700221, 32'h007002F1);
            qspi_read(A_FRAME_COUNT, earlier);
            expect_read(A_PREC_CYCLES, 32'h0, 32'h0);
            expect_read(A_LINK_FRAMES, 32'h0, 32'h0);
            qspi_write(A_LANE_DELAY + 16'h20 * chain + 16'h8, 32'd0);
            expect_read(A_LANE_DELAY + 16'h20 * chain + 16'h8, 32'd0, 32'hFFFFFFFF);
            wait_frames(1);
            qspi_read(A_FRAME_COUNT, value);
            if (value[15:0] == earlier[15:0])
                fail("FRAME_COUNT did not move while a lane clock was stopped");
            conv_stop[chain] = 1'b0;
            clock_event(chain, "start");
            wait_frames(2);
            end_frames = 2;
        end else if (scenario == "reset_proc_read") begin
            // while the engine reads the frame's channel words
            @(posedge dut.frame_go);
            #3000;
            mark("excuse_begin");
            domain_reset(0, 1);
            #1500;
            domain_reset(0, 0);
            wait_lock;
            wait_frames(1);
            mark("excuse_end");
            end_frames = 3;
        end else if (scenario == "reset_proc_pending") begin
            run_proc_reset_pending;
            end_frames = 3;
        end else if (scenario == "sweep") begin
            run_sweep;
            end_frames = 1;
        end else if (scenario == "capture") begin
            run_capture;
            end_frames = 2;
        end else if (scenario == "registers") begin
            run_cut_transfers;
            end_frames = 1;
        end else if (scenario == "conv_spi") begin
            run_converter_spi;
            end_frames = 1;
        end else if (scenario == "preamble") begin
            run_preamble_status;
            end_frames = 1;
        end else if (scenario == "arrival") begin
            run_arrival;
            end_frames = 1;
        end else if (scenario == "interrupt") begin
            run_interrupts;
            end_frames = 1;
        end else if (scenario == "collide_capture") begin
            run_capture_collisions;
            end_frames = 1;
        end else if (scenario == "collide_sweep") begin
            run_sweep_collisions;
            end_frames = 1;
        end else if (scenario == "engine_hold") begin
            run_engine_hold;
            end_frames = 1;
        end else if (scenario == "host_edges") begin
            run_host_edges;
            end_frames = 1;
        end else if (scenario == "unaligned") begin
            run_unaligned;
            end_frames = 1;
        end else if (scenario == "relock_window" || scenario == "relock_sweep") begin
            run_relock;
            end_frames = 1;
        end else if (scenario == "relock_strobe") begin
            run_relock_strobe;
            end_frames = 1;
        end else if (scenario == "lane_stop") begin
            run_lane_stop;
            end_frames = 1;
        end else if (scenario == "mask_fill") begin
            run_mask_fill;
            end_frames = 1;
        end else if (scenario == "lead_masked") begin
            run_lead_masked;
            end_frames = 1;
        end else if (scenario == "sweep_loss") begin
            run_sweep_loss;
            end_frames = 1;
        end else if (scenario == "sweep_gate") begin
            run_sweep_gate;
            end_frames = 1;
        end else if (scenario == "sweep_off") begin
            run_sweep_off;
            end_frames = 0;
        end else if (scenario == "serve_change") begin
            run_serve_change;
            end_frames = 1;
        end else begin
            fail("unknown scenario");
        end

        // closing reads
        wait_frames(end_frames);
        #20000;
        expect_read(A_STATUS, 32'h00700001, 32'h00700001);
        qspi_read(A_FRAME_COUNT, value);
        qspi_read(A_CFO, value);
        qspi_read(A_DESKEW, value);
        qspi_read(A_PREC_CYCLES, value);
        qspi_read(A_LINK_FRAMES, value);
        qspi_read(A_LINK_ABORTS, value);
        mark("end");
        finish_run;
    end

    task finish_run;
        begin
            $fdisplay(events, "Y %0d %0d %0d %0d %0d", sdram.violations, sdram.refreshes, bf_words, bf_strobes,
                      bf_faults);
            $fdisplay(events, "S %0d %0d %0d", stall_cycles, link_words, link_realigns);
            $display("TB DONE errors %0d stalls %0d words %0d realigns %0d", errors, stall_cycles, link_words,
                     link_realigns);
            $fclose(samples_log);
            $fclose(memory_log);
            $fclose(events);
            $finish;
        end
    endtask

    // watchdog
    initial begin
        #1000000;
        fail("time-out");
        finish_run;
    end

endmodule
`default_nettype wire
