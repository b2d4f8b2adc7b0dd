// Unit testbench for bte_precoder, checked against the bit-exact model's records
`timescale 1ns / 1ps
`default_nettype none
module tb_precoder;

    parameter VARIANT = 0;
    parameter NUSED = 192;
    parameter SLOTS = 208;
    parameter MAX_FRAMES = 16;
    parameter MAX_RECORDS = 16384;
    parameter FRAME_TIMEOUT = 200000;
    parameter MAX_REPORTS = 10;

    // 90 MHz prec clock
    reg clk = 1'b0;
    always #5.5555 clk = ~clk;

    reg          rst = 1'b1;
    reg          frame_go = 1'b0;
    reg  [15:0]  frame_number = 16'd0;
    reg          frame_half = 1'b0;
    reg  [2:0]   frame_site = 3'd0;
    reg  [3:0]   frame_zero = 4'd0;
    reg  [7:0]   site_active = 8'd0;
    wire         h_read_enable;
    wire [10:0]  h_read_address;
    reg  [127:0] h_read_data;
    wire         out_valid;
    reg          out_ready = 1'b0;
    wire [107:0] out_data;
    wire         busy;
    wire [15:0]  last_frame_cycles;
    wire         frame_dropped;

    bte_precoder #(.VARIANT(VARIANT), .NUSED(NUSED)) dut (
        .clk(clk), .rst(rst),
        .frame_go(frame_go), .frame_number(frame_number), .frame_half(frame_half),
        .frame_site(frame_site), .frame_zero(frame_zero), .site_active(site_active), .h_held(1'b0),
        .h_read_enable(h_read_enable), .h_read_address(h_read_address), .h_read_data(h_read_data),
        .out_valid(out_valid), .out_ready(out_ready), .out_data(out_data),
        .busy(busy), .last_frame_cycles(last_frame_cycles), .frame_dropped(frame_dropped));

    // Case files
    reg [127:0] h_words [0:MAX_FRAMES*4*SLOTS-1];
    reg [63:0]  descriptors [0:MAX_FRAMES-1];
    reg [107:0] expected [0:MAX_RECORDS-1];

    // Channel buffer, registered read port
    reg [127:0] channel_ram [0:2047];
    always @(posedge clk)
        if (h_read_enable)
            h_read_data <= channel_ram[h_read_address];

    // Run state
    integer cycle = 0;
    integer errors = 0;
    integer frames = 0;
    integer stall = 0;
    integer stall_seed = 1;
    integer stall_left = 0;
    integer go_phase = -1;
    integer frame_index = -1;
    integer frame_start_cycle = 0;
    integer frame_cycles = 0;
    integer max_cycles = 0;
    integer total_records = 0;
    integer received = 0;
    integer in_frame = 0;
    integer frame_done = 0;
    integer lookup [0:2047];
    reg     seen [0:2047];
    reg [63:0] descriptor;

    always @(posedge clk)
        cycle <= cycle + 1;

    task report_error;
        input [8*64-1:0] message;
        begin
            errors = errors + 1;
            if (errors <= MAX_REPORTS)
                $display("ERROR cycle %0d frame %0d: %0s", cycle, frame_index, message);
        end
    endtask

    // Output stall pattern
    always @(negedge clk) begin
        if (stall == 0) begin
            out_ready <= 1'b1;
        end else if (stall_left > 0) begin
            stall_left = stall_left - 1;
            out_ready <= 1'b0;
        end else begin
            // Mostly single-cycle gaps, now and then a long run of full FIFO
            if (($random(stall_seed) & 63) == 0)
                stall_left = 20 + ($random(stall_seed) & 63);
            out_ready <= (($random(stall_seed) & 3) != 0);
        end
    end

    // Output collector and scoreboard
    reg [107:0] entry;
    reg [10:0]  key;
    integer     index;
    always @(posedge clk) begin
        if (!rst) begin
            if (^{out_valid, busy, frame_dropped, h_read_enable} === 1'bx)
                report_error("unknown control output");
            if (frame_dropped === 1'b1)
                report_error("frame_dropped asserted");
            if (h_read_enable === 1'b1 && (^h_read_address === 1'bx || h_read_address[10] !== descriptor[44]))
                report_error("channel read outside the frame's half");
        end
        if (!rst && out_valid === 1'b1 && out_ready) begin
            entry = out_data;
            if (^entry === 1'bx) begin
                report_error("unknown bits in out_data");
            end else if (entry[103:96] == 8'hFE) begin
                if (in_frame)
                    report_error("frame-start marker inside a frame");
                if (entry[15:0] !== descriptor[63:48])
                    report_error("frame-start marker carries the wrong frame number");
                in_frame = 1;
                received = 0;
            end else if (entry[103:96] == 8'hFF) begin
                if (!in_frame)
                    report_error("frame-end marker without a frame-start marker");
                if (entry[15:0] !== descriptor[63:48])
                    report_error("frame-end marker carries the wrong frame number");
                if (received != descriptor[15:0]) begin
                    report_error("record count differs");
                    $display("       received %0d records, expected %0d", received, descriptor[15:0]);
                end
                in_frame = 0;
                frame_cycles = cycle - frame_start_cycle;
                frame_done = 1;
            end else begin
                key = {entry[106:104], entry[103:96]};
                index = lookup[key];
                if (!in_frame) begin
                    report_error("record outside a frame");
                end else if (entry[103:96] >= NUSED || index < 0) begin
                    report_error("record that the model does not send");
                    $display("       site %0d subcarrier %0d", entry[106:104], entry[103:96]);
                end else if (seen[key]) begin
                    report_error("record sent twice");
                    $display("       site %0d subcarrier %0d", entry[106:104], entry[103:96]);
                end else begin
                    seen[key] = 1'b1;
                    if (entry[107] !== expected[index][107] || entry[95:0] !== expected[index][95:0]) begin
                        report_error("record differs from the model");
                        if (errors <= MAX_REPORTS)
                            $display("       site %0d subcarrier %0d got %027h expected %027h",
                                     entry[106:104], entry[103:96], entry, expected[index]);
                    end
                end
                received = received + 1;
                total_records = total_records + 1;
            end
        end
    end

    // Stimulus
    integer port;
    integer subcarrier;
    integer slot;
    integer wait_cycles;
    reg [8*256-1:0] h_file;
    reg [8*256-1:0] frame_file;
    reg [8*256-1:0] record_file;

    // Chains whose words of the frame are all zero, as the channel estimate
    // flags them in the descriptor
    reg [3:0] chains_written;

    task find_zero_chains;
        input integer frame;
        begin
            chains_written = 4'd0;
            for (port = 0; port < 4; port = port + 1)
                for (subcarrier = 0; subcarrier < NUSED; subcarrier = subcarrier + 1)
                    for (slot = 0; slot < 4; slot = slot + 1)
                        if (h_words[(frame * 4 + port) * SLOTS + subcarrier][32*slot +: 32] != 32'd0)
                            chains_written[slot] = 1'b1;
            frame_zero = ~chains_written;
        end
    endtask

    task load_channel;
        input integer frame;
        reg [63:0] loaded;
        begin
            loaded = descriptors[frame];
            for (port = 0; port < 4; port = port + 1)
                for (subcarrier = 0; subcarrier < NUSED; subcarrier = subcarrier + 1)
                    channel_ram[{loaded[44], port[1:0], subcarrier[7:0]}] =
                        h_words[(frame * 4 + port) * SLOTS + subcarrier];
        end
    endtask

    initial begin
        if (!$value$plusargs("h=%s", h_file) || !$value$plusargs("frames_file=%s", frame_file) ||
            !$value$plusargs("records=%s", record_file) || !$value$plusargs("frames=%d", frames)) begin
            $display("FAIL VARIANT=%0d NUSED=%0d: missing plusargs", VARIANT, NUSED);
            $finish;
        end
        if (!$value$plusargs("stall=%d", stall))
            stall = 0;
        if (!$value$plusargs("seed=%d", stall_seed))
            stall_seed = 1;
        // go_phase 0 to 3 has frame_go sampled in that issue phase, 4 moves
        // each frame on by one phase, and no value leaves the phase free
        if (!$value$plusargs("go_phase=%d", go_phase))
            go_phase = -1;
        if (go_phase > 4) begin
            $display("FAIL VARIANT=%0d NUSED=%0d: bad frame phase %0d", VARIANT, NUSED, go_phase);
            $finish;
        end
        if (frames < 1 || frames > MAX_FRAMES) begin
            $display("FAIL VARIANT=%0d NUSED=%0d: bad frame count %0d", VARIANT, NUSED, frames);
            $finish;
        end

        // Unwritten slots hold a pattern that never looks like a channel
        for (slot = 0; slot < 2048; slot = slot + 1)
            channel_ram[slot] = {4{16'h8000, slot[15:0]}};
        for (slot = 0; slot < MAX_RECORDS; slot = slot + 1)
            expected[slot] = {108{1'bx}};
        $readmemh(h_file, h_words);
        $readmemh(frame_file, descriptors);
        $readmemh(record_file, expected);
        descriptor = descriptors[0];

        // Reset, released on a clock edge
        repeat (8) @(posedge clk);
        rst <= 1'b0;
        repeat (4) @(posedge clk);

        load_channel(0);
        for (frame_index = 0; frame_index < frames; frame_index = frame_index + 1) begin
            descriptor = descriptors[frame_index];
            if (^descriptor === 1'bx) begin
                report_error("frame descriptor missing from the case file");
                frame_index = frames;
            end else begin
                for (slot = 0; slot < 2048; slot = slot + 1) begin
                    lookup[slot] = -1;
                    seen[slot] = 1'b0;
                end
                for (slot = descriptor[31:16]; slot < descriptor[31:16] + descriptor[15:0]; slot = slot + 1)
                    lookup[{expected[slot][106:104], expected[slot][103:96]}] = slot;

                @(negedge clk);
                if (go_phase >= 0)
                    while (dut.phase != (go_phase == 4 ? frame_index % 4 : go_phase))
                        @(negedge clk);
                find_zero_chains(frame_index);
                frame_number = descriptor[63:48];
                frame_half = descriptor[44];
                frame_site = descriptor[42:40];
                site_active = descriptor[39:32];
                frame_go = 1'b1;
                frame_done = 0;
                @(posedge clk);
                frame_start_cycle = cycle;
                @(negedge clk);
                frame_go = 1'b0;

                // Next frame's channel goes into the other half while this one runs
                if (frame_index + 1 < frames && descriptors[frame_index + 1][44] != descriptor[44])
                    load_channel(frame_index + 1);

                wait_cycles = 0;
                while (!frame_done && wait_cycles < FRAME_TIMEOUT) begin
                    @(posedge clk);
                    wait_cycles = wait_cycles + 1;
                end
                if (!frame_done) begin
                    report_error("no frame-end marker before the time-out");
                    frame_index = frames;
                end else begin
                    $display("frame %0d number %04h zero %h records %0d cycles %0d", frame_index,
                             descriptor[63:48], frame_zero, received, frame_cycles);
                    if (frame_cycles > max_cycles)
                        max_cycles = frame_cycles;
                    wait_cycles = 0;
                    while (busy !== 1'b0 && wait_cycles < FRAME_TIMEOUT) begin
                        @(posedge clk);
                        wait_cycles = wait_cycles + 1;
                    end
                    if (busy !== 1'b0) begin
                        report_error("busy stays asserted after the frame-end marker");
                        frame_index = frames;
                    end
                    repeat (16) @(posedge clk);
                    if (frame_index + 1 < frames && descriptors[frame_index + 1][44] == descriptor[44])
                        load_channel(frame_index + 1);
                end
            end
        end

        if (errors == 0)
            $display("PASS VARIANT=%0d NUSED=%0d stall=%0d frames=%0d records=%0d max_cycles=%0d last_frame_cycles=%0d",
                     VARIANT, NUSED, stall, frames, total_records, max_cycles, last_frame_cycles);
        else
            $display("FAIL VARIANT=%0d NUSED=%0d stall=%0d frames=%0d records=%0d max_cycles=%0d errors=%0d",
                     VARIANT, NUSED, stall, frames, total_records, max_cycles, errors);
        $finish;
    end

endmodule
`default_nettype wire
