// Full-size top-level run, 10,000-sample frames
`timescale 1ns / 1ps
`default_nettype none
module tb_fullsize;

    parameter VARIANT = 0;
    parameter NUSED = 208;
    parameter WFIFO_DEPTH_LOG2 = 9;

    localparam FRAME_LEN = 10000;
    localparam NSYM = 34;
    localparam MAX_SAMPLES = 200000;

    // run plan, in frames counted by the engine after lock
    localparam CAPTURE_CHAIN = 1;
    localparam CAPTURE_WORDS = 15000;
    localparam PIN_CHAIN = 3;
    localparam PIN_WORDS = 2000;
    localparam DROP_CHAIN = 2;
    localparam DROP_FRAME = 6;
    localparam RESET_FRAME = 10;
    localparam END_FRAME = 15;
    localparam SNR_READS = 10;

    // register map
    localparam [15:0] A_ID = 16'h0000;
    localparam [15:0] A_CONTROL = 16'h0004;
    localparam [15:0] A_STATUS = 16'h000C;
    localparam [15:0] A_STATUS_CLEAR = 16'h0010;
    localparam [15:0] A_SYNC_MIN = 16'h0018;
    localparam [15:0] A_SERVE_BEAM = 16'h001C;
    localparam [15:0] A_SITE_ACTIVE = 16'h0020;
    localparam [15:0] A_SITE_OFFSET = 16'h0024;
    localparam [15:0] A_FRAME_COUNT = 16'h0028;
    localparam [15:0] A_CFO = 16'h002C;
    localparam [15:0] A_DESKEW = 16'h0030;
    localparam [15:0] A_PREC_CYCLES = 16'h0034;
    localparam [15:0] A_LINK_FRAMES = 16'h0038;
    localparam [15:0] A_SNR_ADDRESS = 16'h003C;
    localparam [15:0] A_SNR_DATA = 16'h0040;
    localparam [15:0] A_CAPTURE_CHAIN = 16'h0044;
    localparam [15:0] A_CAPTURE_LENGTH = 16'h0048;
    localparam [15:0] A_CAPTURE_CONTROL = 16'h004C;
    localparam [15:0] A_CAPTURE_STATUS = 16'h0050;
    localparam [15:0] A_CAPTURE_WORDS = 16'h0054;
    localparam [15:0] A_CAPTURE_ADDRESS = 16'h0058;
    localparam [15:0] A_CAPTURE_DATA = 16'h005C;
    localparam [15:0] A_SWEEP_STATUS = 16'h0108;

    localparam [4:0] BLOCKS = NUSED / 16;
    localparam [31:0] ID = {16'hB7E1, 8'h01, VARIANT[0], 2'b00, BLOCKS};
    localparam [7:0] HUB_SITES = 8'hFF;
    localparam [2:0] HUB_OFFSET = 3'd7;

    // board
    reg ref_clk = 1'b0;
    reg rst_n = 1'b0;

    always #5.0 ref_clk = !ref_clk;

    // converters, the phases and wander of the short-frame testbench
    reg  [3:0]  conv_stop = 4'd0;
    reg  [3:0]  conv_late = 4'd0;
    wire [3:0]  conv_dco;
    wire [3:0]  conv_fco;
    wire [15:0] conv_lane;

    localparam real CONV_START = 5.0;
    localparam real OFFSET_A = 0.00, OFFSET_B = 0.37, OFFSET_C = 0.74, OFFSET_D = 1.21;
    localparam real WANDER_A = 0.20, WANDER_B = 0.30, WANDER_C = 0.25, WANDER_D = 0.15;
    localparam real PERIOD_A = 11000.0, PERIOD_B = 17000.0, PERIOD_C = 7000.0, PERIOD_D = 23000.0;

    tb_top_converter #(.CHAIN(0), .START(CONV_START), .OFFSET(OFFSET_A), .WANDER(WANDER_A),
                       .WANDER_PERIOD(PERIOD_A), .MAX_SAMPLES(MAX_SAMPLES)) conv_a (
        .stop(conv_stop[0]), .skip_pulse(1'b0), .late(conv_late[0]),
        .dco(conv_dco[0]), .fco(conv_fco[0]), .lanes(conv_lane[3:0]));
    tb_top_converter #(.CHAIN(1), .START(CONV_START), .OFFSET(OFFSET_B), .WANDER(WANDER_B),
                       .WANDER_PERIOD(PERIOD_B), .MAX_SAMPLES(MAX_SAMPLES)) conv_b (
        .stop(conv_stop[1]), .skip_pulse(1'b0), .late(conv_late[1]),
        .dco(conv_dco[1]), .fco(conv_fco[1]), .lanes(conv_lane[7:4]));
    tb_top_converter #(.CHAIN(2), .START(CONV_START), .OFFSET(OFFSET_C), .WANDER(WANDER_C),
                       .WANDER_PERIOD(PERIOD_C), .MAX_SAMPLES(MAX_SAMPLES)) conv_c (
        .stop(conv_stop[2]), .skip_pulse(1'b0), .late(conv_late[2]),
        .dco(conv_dco[2]), .fco(conv_fco[2]), .lanes(conv_lane[11:8]));
    tb_top_converter #(.CHAIN(3), .START(CONV_START), .OFFSET(OFFSET_D), .WANDER(WANDER_D),
                       .WANDER_PERIOD(PERIOD_D), .MAX_SAMPLES(MAX_SAMPLES)) conv_d (
        .stop(conv_stop[3]), .skip_pulse(1'b0), .late(conv_late[3]),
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
    wire        conv_spi_sclk, conv_spi_mosi;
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
        .conv_spi_miso(1'b0),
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

    // SDRAM on the board, with the pin delays of the short-frame testbench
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

    // Under Verilator the right-hand side of a delayed assignment is read
    // when the delay ends. The clock changes within its 4.5 ns delay, so it is delayed
    // edge by edge with constants. The output cells' model also shows a
    // zero-width step on every rising edge, and a delayed copy started by it
    // would pick up the value of the next falling edge 0.5 ns late, so the
    // outputs are taken once the time step has settled.
    reg [23:0] sd_control_settled;
    reg [31:0] sd_dq_settled;
    reg        sd_drive_settled;

    always @(sd_control or dut.u_sdram.phy.pins[31:0] or dut.u_sdram.phy.drive) begin
        #0.1;
        sd_control_settled = sd_control;
        sd_dq_settled = dut.u_sdram.phy.pins[31:0];
        sd_drive_settled = dut.u_sdram.phy.drive;
    end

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
    integer samples_log;
    integer events;
    integer memory_log;
    integer errors = 0;

    initial begin
        if (!$value$plusargs("out=%s", out_directory)) begin
            $display("TB ERROR +out is needed");
            $finish;
        end
        samples_log = $fopen($sformatf("%0s/samples.log", out_directory), "w");
        events = $fopen($sformatf("%0s/events.log", out_directory), "w");
        memory_log = $fopen($sformatf("%0s/sdram.log", out_directory), "w");
        $fdisplay(events, "V %0d %0d %0d %0d %0d fullsize", VARIANT, NUSED, FRAME_LEN, NSYM, WFIFO_DEPTH_LOG2);
        $fdisplay(events, "O 0 %f %f %f %f", CONV_START, OFFSET_A, WANDER_A, PERIOD_A);
        $fdisplay(events, "O 1 %f %f %f %f", CONV_START, OFFSET_B, WANDER_B, PERIOD_B);
        $fdisplay(events, "O 2 %f %f %f %f", CONV_START, OFFSET_C, WANDER_C, PERIOD_C);
        $fdisplay(events, "O 3 %f %f %f %f", CONV_START, OFFSET_D, WANDER_D, PERIOD_D);
    end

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

    // frame descriptors, with the chains whose rows of H were written
    reg [3:0] h_rows = 4'd0;
    integer c;

    always @(negedge dut.proc_clk)
        if (dut.h_write_enable)
            for (c = 0; c < 4; c = c + 1)
                if (dut.h_write_data[32 * c +: 32] != 32'd0)
                    h_rows[c] = 1'b1;

    always @(dut.desc_toggle) begin
        @(negedge dut.proc_clk);
        $fdisplay(events, "D %0d %0d %0d %0d %0d %0d", $time, dut.desc_frame, dut.desc_half, dut.desc_site,
                  dut.u_proc.x_index, dut.proc_rst);
        $fdisplay(events, "rows %0d %0d %0d %h", $time, dut.u_proc.x_index, dut.desc_frame, h_rows);
        h_rows = 4'd0;
    end

    // frames taken by the engine and its cycle count
    always @(negedge dut.prec_clk) begin
        if (dut.frame_go && dut.prec_engine_enable)
            $fdisplay(events, "G %0d %0d %0d %0d %0d", $time, dut.frame_number, dut.frame_half, dut.frame_site,
                      dut.prec_site_active);
        if (dut.prec_frame_dropped)
            $fdisplay(events, "P %0d", $time);
    end

    always @(dut.prec_cycles)
        $fdisplay(events, "cycles %0d %0d", $time, dut.prec_cycles);

    // frame timing, delays and lost chains, in sample index terms
    realtime last_strobe = 0.0;

    always @(posedge dut.proc_clk)
        if (dut.frame_strobe) begin
            last_strobe = $realtime;
            $fdisplay(events, "strobe %0d %0d %0d %0d", $time, dut.u_proc.x_index, dut.frame_count, dut.locked);
        end

    always @(dut.chain_delay)
        $fdisplay(events, "delay %0d %0d %h", $time, dut.u_proc.x_index, dut.chain_delay);

    always @(dut.chain_lost)
        $fdisplay(events, "L %0d %0d %h", $time, dut.u_proc.x_index, dut.chain_lost);

    // SDRAM write bursts, seen as runs of cycles in which the part takes a word
    integer burst_words = 0;
    integer words_before = 0;
    realtime burst_start = 0.0;

    always @(negedge sd_clk_late) begin
        if (sdram.words_written != words_before) begin
            if (burst_words == 0)
                burst_start = $realtime;
            burst_words = burst_words + sdram.words_written - words_before;
        end else if (burst_words > 0) begin
            $fdisplay(events, "burst %0d %0d %0d", $rtoi(burst_start), $rtoi($realtime), burst_words);
            burst_words = 0;
        end
        words_before = sdram.words_written;
    end

    // weight FIFO stalls
    integer stall_cycles = 0;

    always @(negedge dut.prec_clk)
        if (dut.weight_valid && !dut.weight_ready && !dut.wfifo_prec_rst)
            stall_cycles = stall_cycles + 1;

    // first descriptor taken after a mid-run prec release, in prec cycles
    integer prec_first;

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

    // no transfer into a domain in reset
    always @(negedge dut.proc_clk)
        if (dut.h_write_enable && !dut.u_prec_hbuf.proc_rst && (dut.proc_rst || dut.prec_rst))
            fail("channel buffer written while prec is in reset");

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
        if (master_oe && dut.qspi_io_oe)
            fail("QSPI IO driven by both ends");

    // QSPI master, mode 0 at 12.5 MHz
    localparam real HALF = 40.0;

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
                if (!dut.qspi_io_oe)
                    bad = 1'b1;
                #(HALF) qspi_sck = 1'b0;
            end
            qspi_end;
            $fdisplay(events, "Q %0d %04h %08h %0d", $time, address, value, dut.u_proc.x_index);
            if (bad)
                fail("a read found IO not driven during the data phase");
        end
    endtask

    reg [8*160-1:0] text;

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

    task wait_frames(input integer count);
        begin
            repeat (count) @(posedge dut.frame_strobe);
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

    `include "tb_top_capture.vh"

    // status of one frame, read once its strobe has passed
    task frame_reads;
        reg [31:0] value;
        begin
            qspi_read(A_FRAME_COUNT, value);
            qspi_read(A_PREC_CYCLES, value);
            qspi_read(A_LINK_FRAMES, value);
        end
    endtask

    // one SNR table entry, read until READY is set
    task snr_read(input [14:0] address);
        integer tries;
        reg [31:0] entry;
        begin
            qspi_write(A_SNR_ADDRESS, {17'd0, address});
            tries = 0;
            entry = 32'd0;
            while (!entry[31] && tries < 4) begin
                qspi_read(A_SNR_DATA, entry);
                tries = tries + 1;
            end
            if (!entry[31]) begin
                $sformat(text, "SNR_DATA not ready after four reads of address %04h", address);
                fail(text);
            end
        end
    endtask

    // Pilot site of the last descriptor, which at a frame strobe is the
    // site whose tables took the previous frame's sweep, and the site that
    // last swept each beam.
    reg [2:0] last_site = 3'd0;
    reg [2:0] beam_site [0:63];
    reg [5:0] sweep_next = 6'd0;
    reg       sweeping = 1'b0;
    reg [5:0] b;

    always @(dut.desc_toggle) last_site = dut.desc_site;

    always @(posedge dut.frame_strobe)
        if (dut.locked) begin
            if (sweeping)
                for (b = sweep_next; b != dut.sweep_beam; b = b + 6'd1)
                    beam_site[b] = last_site;
            sweep_next = dut.sweep_beam;
            sweeping = 1'b1;
        end

    // The remote is seen on beams 32 to 45 only, and the other entries
    // mostly round to zero at full size. Each frame reads six of those
    // beams on every chain, one beam of the previous frame, a noise entry,
    // a block that is never written in another site, and the first beam of
    // this frame's sweep, which is written while the reads go on.
    task snr_reads;
        integer j, beam, block;
        reg [2:0] site;
        reg [5:0] next;
        begin
            next = dut.sweep_beam;
            for (j = 0; j < SNR_READS; j = j + 1) begin
                beam = 32 + (5 * j + 3 * dut.frame_count) % 14;
                block = (3 * j + dut.frame_count) % (NUSED / 16);
                site = (VARIANT == 1) ? beam_site[beam] : j[2:0];
                case (j)
                    6: begin
                        beam = (next + 63 - dut.frame_count % 16) % 64;
                        if (VARIANT == 1)
                            site = last_site;
                    end
                    7: block = 15;
                    8: begin
                        block = 13;
                        site = site + 3'd3;
                    end
                    9: begin
                        beam = next;
                        block = 2;
                        if (VARIANT == 1)
                            site = last_site + 3'd1;
                    end
                    default: ;
                endcase
                snr_read({site, j[1:0], beam[5:0], block[3:0]});
            end
        end
    endtask

    task frame_work;
        begin
            wait_frames(1);
            frame_reads;
            snr_reads;
        end
    endtask

    // scenario
    reg [31:0] serve_word;
    reg [31:0] value;
    integer n;

    initial begin
        if (!$value$plusargs("serve=%h", serve_word))
            serve_word = 32'h27262726;
        #200 rst_n = 1'b1;
        #2000;

        // reset values and configuration
        expect_read(A_ID, ID, 32'hFFFFFFFF);
        expect_read(A_CONTROL, 32'h0, 32'hFFFFFFFF);
        qspi_write(A_STATUS_CLEAR, 32'h0001FF00);
        expect_read(A_STATUS, 32'h00700000, 32'hFFFFFFFF);
        qspi_write(A_SERVE_BEAM, serve_word);
        qspi_write(A_SYNC_MIN, 32'h00001000);
        if (VARIANT == 1) begin
            qspi_write(A_SITE_ACTIVE, {24'd0, HUB_SITES});
            qspi_write(A_SITE_OFFSET, {29'd0, HUB_OFFSET});
        end
        qspi_write(A_CONTROL, 32'h00000007);
        expect_read(A_CONTROL, 32'h00000007, 32'hFFFFFFFF);
        mark("configured");

        wait_lock;
        mark("locked");
        wait_frames(1);
        expect_read(A_SWEEP_STATUS, 32'h00000004, 32'h00000004);

        // capture of one chain from the register, once the part has
        // finished its power-up wait, then one from the cap_trig pin
        capture_setup(CAPTURE_CHAIN, CAPTURE_WORDS);
        wait_memory_ready;
        mark("memory_ready");
        register_trigger(1, CAPTURE_CHAIN, CAPTURE_WORDS);
        wait_capture(1);
        dump_memory(1, "post", CAPTURE_WORDS + 8);
        for (n = 0; n < 3; n = n + 1)
            read_word(1, n);
        read_word(1, CAPTURE_WORDS - 1);
        expect_read(A_CAPTURE_STATUS, 32'h00000002, 32'h00000007);

        capture_setup(PIN_CHAIN, PIN_WORDS);
        dump_memory(2, "pre", PIN_WORDS + 8);
        pin_trigger(2, PIN_CHAIN, PIN_WORDS);
        wait_capture(2);
        dump_memory(2, "post", PIN_WORDS + 8);
        read_word(2, 0);
        read_word(2, PIN_WORDS - 1);
        read_word(2, PIN_WORDS);
        mark("capture_done");

        // Lane clock of one chain stopped at a frame strobe and back one
        // sample late, so it is measured on a pilot symbol of the same frame.
        while (dut.frame_count < DROP_FRAME)
            frame_work;
        wait_frames(1);
        conv_stop[DROP_CHAIN] = 1'b1;
        clock_event(DROP_CHAIN, "stop");
        #1000;
        expect_read(A_STATUS, 32'h00700001 | (32'h110 << DROP_CHAIN), 32'h007000F1 | (32'h100 << DROP_CHAIN));
        conv_late[DROP_CHAIN] = 1'b1;
        conv_stop[DROP_CHAIN] = 1'b0;
        clock_event(DROP_CHAIN, "start");
        frame_reads;

        // prec reset 20 us into a frame's records, while the link is busy
        while (dut.frame_count < RESET_FRAME)
            frame_work;
        @(posedge dut.frame_go);
        #20000;
        mark("excuse_begin");
        domain_reset(1, 1);
        #2000;
        domain_reset(1, 0);
        wait_frames(1);
        mark("excuse_end");
        frame_reads;
        snr_reads;

        while (dut.frame_count < END_FRAME)
            frame_work;
        expect_read(A_STATUS, 32'h00700001 | (32'h100 << DROP_CHAIN), 32'h007000F1 | (32'h100 << DROP_CHAIN));

        // The run ends after the last frame's weights have left, which in
        // the hub is about 110 us after its strobe, and before the next
        // frame's descriptor at about 114.5 us. The sample log then holds
        // every window of the last frame and no frame is taken after it.
        #(last_strobe + 90000.0 - $realtime);
        expect_read(A_STATUS, 32'h00700001, 32'h00700001);
        qspi_read(A_FRAME_COUNT, value);
        qspi_read(A_CFO, value);
        qspi_read(A_DESKEW, value);
        qspi_read(A_PREC_CYCLES, value);
        qspi_read(A_LINK_FRAMES, value);
        #(last_strobe + 112000.0 - $realtime);
        mark("end");
        finish_run;
    end

    task finish_run;
        begin
            $fdisplay(events, "Y %0d %0d %0d %0d %0d", sdram.violations, sdram.refreshes, bf_words, bf_strobes,
                      bf_faults);
            $fdisplay(events, "S %0d %0d %0d", stall_cycles, link_words, link_realigns);
            $fdisplay(events, "part %0d %0d %0d %0d %0d", sdram.activates, sdram.writes, sdram.words_written,
                      sdram.reads, sdram.words_read);
            $display("TB DONE errors %0d stalls %0d words %0d realigns %0d", errors, stall_cycles, link_words,
                     link_realigns);
            $fclose(samples_log);
            $fclose(memory_log);
            $fclose(events);
            $finish;
        end
    endtask

    // watchdog, a little beyond the 17 frames of the stream
    initial begin
        #1800000;
        fail("time-out");
        finish_run;
    end

endmodule
`default_nettype wire
