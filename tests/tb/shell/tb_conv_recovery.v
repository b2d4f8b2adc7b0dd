// Lane-loss detection and rejoin sequence against four behavioural converter chains
`timescale 1ns/1ps
`default_nettype none

// One converter chain as the recovery sees it. The divided clock stops while
// the lane clock is absent, while ECLKSYNCB STOP is asserted and while
// CLKDIVF is held in reset.
module tb_recovery_chain #(
    parameter real HALF_PERIOD = 3.3333
) (
    input  wire       proc_clk,
    input  wire       lane_present,
    input  wire       miss_pulse,
    input  wire       eclk_stop,
    input  wire       cdiv_rst,
    input  wire       capture_rst,
    input  wire       fifo_rst,
    input  wire [10:0] align_cycles,
    input  wire       fifo_fills,
    output reg  [3:0] heartbeat,
    output reg        aligned,
    output reg        lane_error,
    output reg  [4:0] fifo_level,
    output reg        conv_clk
);

    reg [3:0] count = 4'd0;
    reg       skip = 1'b0;

    initial begin
        conv_clk = 1'b0;
        heartbeat = 4'd0;
        aligned = 1'b0;
        lane_error = 1'b0;
        fifo_level = 5'd0;
    end

    always @(posedge miss_pulse)
        skip = 1'b1;

    always begin
        #(HALF_PERIOD);
        if (lane_present && !eclk_stop && !cdiv_rst) begin
            if (skip && !conv_clk) begin
                #(2 * HALF_PERIOD);
                skip = 1'b0;
            end
            conv_clk = ~conv_clk;
        end else
            conv_clk = 1'b0;
    end

    // heartbeat, no reset
    always @(posedge conv_clk) begin
        count <= count + 4'd1;
        heartbeat <= (count + 4'd1) ^ ((count + 4'd1) >> 1);
    end

    // capture reset through its synchronizer, alignment after align_cycles
    reg [1:0]  capture_sync;
    reg [10:0] align_count;
    integer    error_delay;

    always @(posedge conv_clk or posedge capture_rst)
        if (capture_rst)
            capture_sync <= 2'b11;
        else
            capture_sync <= {capture_sync[0], 1'b0};

    always @(posedge conv_clk or posedge capture_rst)
        if (capture_rst) begin
            align_count <= 11'd0;
            aligned <= 1'b0;
        end else if (!capture_sync[1]) begin
            if (align_count < 11'd2000)
                align_count <= align_count + 11'd1;
            aligned <= align_count + 11'd1 >= align_cycles;
        end

    // a missed pulse shifts the word boundary, and the lane check sees it a few cycles later
    always @(posedge miss_pulse) begin
        repeat (6) @(posedge conv_clk);
        if (aligned)
            lane_error <= 1'b1;
    end

    always @(posedge capture_rst)
        lane_error <= 1'b0;

    // read side of the sample FIFO: fills at one sample per proc cycle once aligned
    reg [2:0] fill_wait;
    reg       aligned_proc;
    reg       aligned_meta;
    always @(posedge proc_clk) begin
        aligned_meta <= aligned;
        aligned_proc <= aligned_meta;
        if (fifo_rst) begin
            fill_wait <= 3'd0;
            fifo_level <= 5'd0;
        end else if (fifo_fills && aligned_proc && lane_present) begin
            if (fill_wait < 3'd3)
                fill_wait <= fill_wait + 3'd1;
            else if (fifo_level < 5'd8)
                fifo_level <= fifo_level + 5'd1;
        end
    end

endmodule

module tb_conv_recovery;

    reg proc_clk = 1'b0;
    always #5 proc_clk = ~proc_clk;

    reg  proc_reset_request = 1'b1;
    wire proc_rst;
    bte_reset_sync u_proc_reset (.clk(proc_clk), .rst_in(proc_reset_request), .rst_out(proc_rst));

    reg  [3:0]  lane_present = 4'hF;
    reg  [3:0]  miss_pulse = 4'h0;
    reg  [3:0]  soft_reset = 4'h0;
    reg  [3:0]  fifo_fills = 4'hF;
    reg  [3:0]  force_full = 4'h0;
    reg  [3:0]  underflow = 4'h0;
    reg  [10:0] align_cycles [0:3];
    wire [15:0] heartbeat;
    wire [3:0]  aligned, lane_error, conv_clk;
    wire [19:0] model_level;
    wire [19:0] fifo_level;
    wire [3:0]  eclk_stop, cdiv_rst, capture_rst, fifo_rst, chain_lost;

    genvar k;
    generate
        for (k = 0; k < 4; k = k + 1) begin : chain
            tb_recovery_chain #(.HALF_PERIOD(3.3333 + 0.0041 * k)) model (
                .proc_clk(proc_clk), .lane_present(lane_present[k]), .miss_pulse(miss_pulse[k]),
                .eclk_stop(eclk_stop[k]), .cdiv_rst(cdiv_rst[k]),
                .capture_rst(capture_rst[k]), .fifo_rst(fifo_rst[k]),
                .align_cycles(align_cycles[k]), .fifo_fills(fifo_fills[k]),
                .heartbeat(heartbeat[4*k +: 4]), .aligned(aligned[k]), .lane_error(lane_error[k]),
                .fifo_level(model_level[5*k +: 5]), .conv_clk(conv_clk[k]));
            assign fifo_level[5*k +: 5] = force_full[k] ? 5'd16 : model_level[5*k +: 5];
        end
    endgenerate

    bte_conv_recovery #(.CHAINS(4)) dut (
        .proc_clk(proc_clk), .proc_rst(proc_rst),
        .heartbeat(heartbeat), .aligned(aligned), .lane_error(lane_error), .soft_reset(soft_reset),
        .fifo_level(fifo_level), .fifo_underflow(underflow),
        .eclk_stop(eclk_stop), .cdiv_rst(cdiv_rst), .capture_rst(capture_rst), .fifo_rst(fifo_rst),
        .chain_lost(chain_lost)
    );

    integer errors = 0;
    integer cycle = 0;
    always @(posedge proc_clk)
        cycle <= cycle + 1;

    task fail;
        input [8*80-1:0] text;
        input integer chain_number;
        input integer value;
        begin
            errors = errors + 1;
            $display("FAIL cycle %0d chain %0d: %0s (%0d)", cycle, chain_number, text, value);
        end
    endtask

    // sequence monitor, one per chain, on the outputs as proc samples them
    reg [4:0] previous [0:3];
    integer   t_lost [0:3];
    integer   t_stop [0:3];
    integer   t_div [0:3];
    integer   t_div_release [0:3];
    integer   t_start [0:3];
    integer   t_capture [0:3];
    integer   t_fifo [0:3];
    integer   t_reference [0:3];
    integer   rejoins [0:3];
    integer   sequences [0:3];
    integer   limit = 507;
    integer   c;
    reg [4:0] now;

    initial
        for (c = 0; c < 4; c = c + 1) begin
            previous[c] = 5'b11100;
            t_reference[c] = -1;
            rejoins[c] = 0;
            sequences[c] = 0;
            t_stop[c] = -1;
            align_cycles[c] = 11'd617;
        end

    always @(posedge proc_clk)
        if (!proc_rst)
            for (c = 0; c < 4; c = c + 1) begin
                now = {chain_lost[c], capture_rst[c], fifo_rst[c], eclk_stop[c], cdiv_rst[c]};
                if (cdiv_rst[c] && !eclk_stop[c])
                    fail("divider reset without STOP", c, 0);
                if (!chain_lost[c] && (capture_rst[c] || fifo_rst[c] || eclk_stop[c] || cdiv_rst[c]))
                    fail("controls asserted on a running chain", c, now);
                if (now[4] && !previous[c][4])
                    t_lost[c] = cycle;
                if (now[1] && !previous[c][1]) begin
                    t_stop[c] = cycle;
                    sequences[c] = sequences[c] + 1;
                    if (!capture_rst[c] || !fifo_rst[c])
                        fail("STOP without the capture and FIFO resets", c, now);
                end
                if (now[0] && !previous[c][0]) begin
                    t_div[c] = cycle;
                    if (cycle - t_stop[c] != 8)
                        fail("Stop step length", c, cycle - t_stop[c]);
                end
                if (!now[0] && previous[c][0]) begin
                    t_div_release[c] = cycle;
                    if (cycle - t_div[c] != 8)
                        fail("Divider reset step length", c, cycle - t_div[c]);
                end
                if (!now[1] && previous[c][1]) begin
                    t_start[c] = cycle;
                    if (cycle - t_div_release[c] != 8)
                        fail("Divider release step length", c, cycle - t_div_release[c]);
                end
                if (!now[3] && previous[c][3]) begin
                    t_capture[c] = cycle;
                    if (t_stop[c] < 0 || t_start[c] < t_stop[c] || cycle - t_start[c] != 16)
                        fail("Start step length or order", c, cycle - t_start[c]);
                end
                if (!now[2] && previous[c][2]) begin
                    t_fifo[c] = cycle;
                    if (t_capture[c] < t_start[c] || t_stop[c] < 0)
                        fail("FIFO reset released before the capture reset", c, 0);
                end
                if (!now[4] && previous[c][4]) begin
                    rejoins[c] = rejoins[c] + 1;
                    if (t_fifo[c] < t_capture[c] || now[3:0] != 4'b0000)
                        fail("chain released out of order", c, now);
                    if (t_reference[c] >= 0) begin
                        $display("REJOIN chain %0d after %0d cycles (align %0d, fill %0d)", c,
                                 cycle - t_reference[c], t_fifo[c] - t_capture[c], cycle - t_fifo[c]);
                        if (cycle - t_reference[c] > limit)
                            fail("rejoin longer than the documented sequence", c, cycle - t_reference[c]);
                    end
                    t_reference[c] = -1;
                end
                if (now[4:3] != previous[c][4:3] || now[1:0] != previous[c][1:0] || now[2] != previous[c][2])
                    $display("OUT cycle %0d chain %0d lost %b cap %b fifo %b stop %b div %b", cycle, c,
                             now[4], now[3], now[2], now[1], now[0]);
                previous[c] = now;
            end

    // no chain other than the one under test may move
    reg [3:0] quiet;
    always @(posedge proc_clk)
        if (!proc_rst)
            for (c = 0; c < 4; c = c + 1)
                if (quiet[c] && chain_lost[c])
                    fail("undisturbed chain marked lost", c, 0);

    task wait_cycles;
        input integer count;
        repeat (count) @(posedge proc_clk);
    endtask

    task expect_lost_within;
        input integer chain_number;
        input integer bound;
        integer waited;
        begin
            waited = 0;
            while (!chain_lost[chain_number] && waited <= bound + 20) begin
                @(posedge proc_clk);
                waited = waited + 1;
                #0.5;
            end
            $display("LOST chain %0d after %0d cycles (bound %0d)", chain_number, waited, bound);
            if (waited > bound)
                fail("loss flagged late", chain_number, waited);
        end
    endtask

    task expect_rejoin;
        input integer chain_number;
        integer before;
        begin
            before = rejoins[chain_number];
            wait_cycles(limit + 60);
            if (rejoins[chain_number] != before + 1 || chain_lost[chain_number])
                fail("chain did not rejoin", chain_number, rejoins[chain_number] - before);
        end
    endtask

    integer n, sequences_before;

    initial begin
        quiet = 4'h0;

        // start-up: every chain brought up from the proc reset release
        #203 proc_reset_request = 1'b0;
        @(negedge proc_rst);
        if (chain_lost != 4'hF || capture_rst != 4'hF || fifo_rst != 4'hF || eclk_stop != 4'h0 || cdiv_rst != 4'h0)
            fail("outputs after reset", 0, {chain_lost, capture_rst, fifo_rst, eclk_stop});
        for (c = 0; c < 4; c = c + 1)
            t_reference[c] = cycle;
        wait_cycles(limit + 60);
        if (chain_lost != 4'h0)
            fail("chains not all running after start-up", 0, chain_lost);
        wait_cycles(100);

        // stopped lane clock, then its return
        quiet = 4'b1101;
        @(posedge conv_clk[1]);
        #1 lane_present[1] = 1'b0;
        expect_lost_within(1, 68);
        sequences_before = sequences[1];
        wait_cycles(2000);
        if (sequences[1] != sequences_before || capture_rst[1] !== 1'b1 || fifo_rst[1] !== 1'b1
            || eclk_stop[1] !== 1'b0 || cdiv_rst[1] !== 1'b0)
            fail("outputs while the lane clock is absent", 1, sequences[1] - sequences_before);
        #2.7 lane_present[1] = 1'b1;
        t_reference[1] = cycle;
        expect_rejoin(1);

        // the same chain stopped for a short while only
        @(posedge conv_clk[1]);
        #1 lane_present[1] = 1'b0;
        expect_lost_within(1, 68);
        lane_present[1] = 1'b1;
        t_reference[1] = cycle;
        expect_rejoin(1);
        wait_cycles(50);

        // one missed lane clock pulse (DR-16), seen by the heartbeat or, a few
        // cycles later, by the lane check
        quiet = 4'b1011;
        miss_pulse[2] = 1'b1;
        expect_lost_within(2, 12);
        t_reference[2] = cycle;
        miss_pulse[2] = 1'b0;
        expect_rejoin(2);
        wait_cycles(50);

        // software reset of each converter in turn
        for (n = 0; n < 4; n = n + 1) begin
            quiet = ~(4'b0001 << n);
            #3.1 soft_reset[n] = 1'b1;
            expect_lost_within(n, 4);
            sequences_before = sequences[n];
            wait_cycles(300);
            if (sequences[n] != sequences_before || !chain_lost[n])
                fail("bring-up started under the software reset", n, sequences[n] - sequences_before);
            #2.3 soft_reset[n] = 1'b0;
            t_reference[n] = cycle;
            expect_rejoin(n);
            wait_cycles(20);
        end

        // FIFO full and FIFO read while empty
        quiet = 4'b0111;
        force_full[3] = 1'b1;
        expect_lost_within(3, 2);
        force_full[3] = 1'b0;
        t_reference[3] = cycle;
        expect_rejoin(3);
        quiet = 4'b1110;
        @(posedge proc_clk);
        underflow[0] <= 1'b1;
        @(posedge proc_clk);
        underflow[0] <= 1'b0;
        expect_lost_within(0, 2);
        t_reference[0] = cycle;
        expect_rejoin(0);

        // alignment that never finishes, then the retry
        quiet = 4'b1101;
        align_cycles[1] = 11'd2047;
        @(posedge conv_clk[1]);
        #1 lane_present[1] = 1'b0;
        expect_lost_within(1, 68);
        lane_present[1] = 1'b1;
        sequences_before = sequences[1];
        wait (capture_rst[1] === 1'b0);
        n = cycle;
        wait (capture_rst[1] === 1'b1);
        $display("ALIGN timeout after %0d cycles", cycle - n);
        if (cycle - n < 1023 || cycle - n > 1023 + 8)
            fail("alignment time-out", 1, cycle - n);
        align_cycles[1] = 11'd617;
        t_reference[1] = -1;
        wait_cycles(limit + 1500);
        if (sequences[1] != sequences_before + 2 || chain_lost[1])
            fail("no retry after the alignment time-out", 1, sequences[1] - sequences_before);

        // FIFO that never fills
        fifo_fills[1] = 1'b0;
        @(posedge conv_clk[1]);
        #1 lane_present[1] = 1'b0;
        expect_lost_within(1, 68);
        lane_present[1] = 1'b1;
        wait (fifo_rst[1] === 1'b0);
        n = cycle;
        wait (fifo_rst[1] === 1'b1);
        $display("FILL timeout after %0d cycles", cycle - n);
        if (cycle - n < 63 || cycle - n > 63 + 8)
            fail("FIFO fill time-out", 1, cycle - n);
        fifo_fills[1] = 1'b1;
        wait_cycles(limit + 100);
        if (chain_lost[1])
            fail("no retry after the fill time-out", 1, 0);

        // proc reset in the middle of a bring-up
        quiet = 4'h0;
        @(posedge conv_clk[2]);
        #1 lane_present[2] = 1'b0;
        expect_lost_within(2, 68);
        lane_present[2] = 1'b1;
        wait (eclk_stop[2] === 1'b1);
        wait_cycles(10);
        #1.7 proc_reset_request = 1'b1;
        #0.1;
        if (chain_lost !== 4'hF || capture_rst !== 4'hF || fifo_rst !== 4'hF)
            fail("outputs in proc reset", 0, {chain_lost, capture_rst, fifo_rst});
        wait_cycles(5);
        proc_reset_request = 1'b0;
        @(negedge proc_rst);
        for (c = 0; c < 4; c = c + 1) begin
            previous[c] = 5'b11100;
            t_reference[c] = cycle;
        end
        wait_cycles(limit + 60);
        if (chain_lost != 4'h0)
            fail("chains not all running after the proc reset", 0, chain_lost);

        $display("DONE errors %0d rejoins %0d %0d %0d %0d", errors, rejoins[0], rejoins[1], rejoins[2], rejoins[3]);
        $finish;
    end

    initial begin
        #400000;
        $display("FAIL time-out");
        $finish;
    end

endmodule
`default_nettype wire
