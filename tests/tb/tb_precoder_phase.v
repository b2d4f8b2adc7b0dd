// bte_precoder frame cycles with frame_go on each phase of the issue counter
`timescale 1ns / 1ps
`default_nettype none
module tb_precoder_phase;

    parameter VARIANT = 1;
    parameter NUSED = 208;
    parameter FRAME_TIMEOUT = 30000;
    parameter MAX_REPORTS = 10;

    localparam integer RECORDS = (VARIANT ? 8 : 2) * NUSED;

    // 90 MHz prec clock
    reg clk = 1'b0;
    always #5.5555 clk = ~clk;

    reg          rst = 1'b1;
    reg          frame_go = 1'b0;
    reg  [15:0]  frame_number = 16'd0;
    reg          frame_half = 1'b0;
    reg  [2:0]   frame_site = 3'd0;
    reg  [7:0]   site_active = 8'hFF;
    reg  [3:0]   frame_zero = 4'd0;
    wire         h_read_enable;
    wire [10:0]  h_read_address;
    reg  [127:0] h_read_data;
    wire         out_valid;
    wire [107:0] out_data;
    wire         busy;
    wire [15:0]  last_frame_cycles;
    wire         frame_dropped;

    bte_precoder #(.VARIANT(VARIANT), .NUSED(NUSED)) dut (
        .clk(clk), .rst(rst),
        .frame_go(frame_go), .frame_number(frame_number), .frame_half(frame_half),
        .frame_site(frame_site), .site_active(site_active), .frame_zero(frame_zero), .h_held(1'b0),
        .h_read_enable(h_read_enable), .h_read_address(h_read_address), .h_read_data(h_read_data),
        .out_valid(out_valid), .out_ready(1'b1), .out_data(out_data),
        .busy(busy), .last_frame_cycles(last_frame_cycles), .frame_dropped(frame_dropped));

    // channel buffer, registered read port
    reg [127:0] channel_ram [0:2047];
    always @(posedge clk)
        if (h_read_enable)
            h_read_data <= channel_ram[h_read_address];

    integer cycle = 0;
    integer since_reset = 0;
    integer errors = 0;

    always @(posedge clk) begin
        cycle <= cycle + 1;
        since_reset <= rst ? 0 : since_reset + 1;
    end

    task report_error;
        input [8*64-1:0] message;
        begin
            errors = errors + 1;
            if (errors <= MAX_REPORTS)
                $display("ERROR cycle %0d: %0s", cycle, message);
        end
    endtask

    // output checks
    integer in_frame = 0;
    integer received = 0;
    integer frame_done = 0;
    integer end_cycle = 0;

    always @(posedge clk)
        if (!rst) begin
            if (^{out_valid, busy, frame_dropped, h_read_enable} === 1'bx)
                report_error("unknown control output");
            if (frame_dropped === 1'b1)
                report_error("frame_dropped asserted");
            if (out_valid === 1'b1) begin
                if (out_data[103:96] == 8'hFE) begin
                    if (in_frame)
                        report_error("frame-start marker inside a frame");
                    in_frame = 1;
                    received = 0;
                end else if (out_data[103:96] == 8'hFF) begin
                    if (!in_frame)
                        report_error("frame-end marker outside a frame");
                    if (out_data[15:0] !== frame_number)
                        report_error("frame-end marker carries the wrong frame number");
                    in_frame = 0;
                    frame_done = 1;
                    end_cycle = cycle;
                end else if (!in_frame) begin
                    report_error("record outside a frame");
                end else begin
                    received = received + 1;
                end
            end
        end

    // random H, chain zero_chain written as zeros
    integer seed = 11;
    integer zero_chain = -1;
    integer port;
    integer subcarrier;
    integer chain;
    integer slot;
    reg [127:0] word;
    reg [3:0]   nonzero;

    task load_channel;
        input half;
        begin
            for (port = 0; port < 4; port = port + 1)
                for (subcarrier = 0; subcarrier < NUSED; subcarrier = subcarrier + 1) begin
                    word = {$random(seed), $random(seed), $random(seed), $random(seed)};
                    for (chain = 0; chain < 4; chain = chain + 1)
                        if (chain == zero_chain)
                            word[32 * chain +: 32] = 32'd0;
                    channel_ram[{half, port[1:0], subcarrier[7:0]}] = word;
                end

            // frame_zero from the words as written
            nonzero = 4'd0;
            for (port = 0; port < 4; port = port + 1)
                for (subcarrier = 0; subcarrier < NUSED; subcarrier = subcarrier + 1)
                    for (chain = 0; chain < 4; chain = chain + 1)
                        if (channel_ram[{half, port[1:0], subcarrier[7:0]}][32 * chain +: 32] != 32'd0)
                            nonzero[chain] = 1'b1;
            frame_zero = ~nonzero;
        end
    endtask

    // one frame, frame_go sampled on an edge where since_reset mod 4 is target
    integer target;
    integer frame_index;
    integer start_cycle;
    integer go_phase;
    integer wait_cycles;

    task run_frame;
        input integer phase_target;
        begin
            load_channel(frame_index[0]);
            @(negedge clk);
            while ((since_reset & 3) != phase_target)
                @(negedge clk);
            frame_number = 16'h0A00 + frame_index;
            frame_half = frame_index[0];
            frame_site = frame_index[2:0];
            frame_go = 1'b1;
            frame_done = 0;
            @(posedge clk);
            start_cycle = cycle;
            go_phase = since_reset & 3;
            @(negedge clk);
            frame_go = 1'b0;

            wait_cycles = 0;
            while (!frame_done && wait_cycles < FRAME_TIMEOUT) begin
                @(posedge clk);
                wait_cycles = wait_cycles + 1;
            end
            if (!frame_done) begin
                report_error("no frame-end marker before the time-out");
            end else begin
                wait_cycles = 0;
                while (busy !== 1'b0 && wait_cycles < 100) begin
                    @(posedge clk);
                    wait_cycles = wait_cycles + 1;
                end
                if (busy !== 1'b0)
                    report_error("busy stays asserted after the frame-end marker");
                $display("FRAME %0d phase %0d zero %b records %0d cycles %0d last_frame_cycles %0d",
                         frame_index, go_phase, frame_zero, received, end_cycle - start_cycle,
                         last_frame_cycles);
            end
            repeat (37) @(posedge clk);
        end
    endtask

    initial begin
        if (!$value$plusargs("zero_chain=%d", zero_chain))
            zero_chain = -1;
        if (!$value$plusargs("seed=%d", seed))
            seed = 11;
        for (slot = 0; slot < 2048; slot = slot + 1)
            channel_ram[slot] = {4{16'h8000, slot[15:0]}};

        repeat (8) @(posedge clk);
        rst <= 1'b0;
        repeat (5) @(posedge clk);

        // warm-up frame, then one frame on each phase
        frame_index = 0;
        run_frame(0);
        for (target = 0; target < 4; target = target + 1) begin
            frame_index = frame_index + 1;
            run_frame(target);
        end

        $display("DONE errors %0d records_expected %0d", errors, RECORDS);
        $finish;
    end

endmodule
`default_nettype wire
