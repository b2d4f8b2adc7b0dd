// Capture bring-up: four converters, clocks, recovery, lane loss and rejoin
`timescale 1ns / 1ps
`default_nettype none
module tb_capture;

    // board reference and clocks
    reg ref_clk = 1'b0;
    always #5.0 ref_clk = !ref_clk;

    reg rst_n = 1'b0;
    reg soft_proc = 1'b0;
    wire proc_clk, reg_clk, prec_clk, mem_clk, link_clk;
    wire proc_rst, reg_rst, prec_rst, mem_rst, link_rst;
    wire [2:0] pll_locked;

    bte_clocks clocks (
        .ref_clk(ref_clk), .rst_n(rst_n),
        .soft_reset_proc(soft_proc), .soft_reset_prec(1'b0), .soft_reset_mem(1'b0),
        .proc_clk(proc_clk), .reg_clk(reg_clk), .prec_clk(prec_clk), .mem_clk(mem_clk),
        .link_clk(link_clk),
        .proc_rst(proc_rst), .reg_rst(reg_rst), .prec_rst(prec_rst), .mem_rst(mem_rst),
        .link_rst(link_rst), .pll_locked(pll_locked)
    );

    // converters and chains
    reg  [3:0]  stop = 4'd0;
    reg  [3:0]  glitch = 4'd0;
    reg  [3:0]  soft_conv = 4'd0;
    wire [3:0]  dco, fco;
    wire [15:0] lanes;
    wire [3:0]  eclk_stop, cdiv_rst, capture_rst, fifo_rst, chain_lost;
    wire [3:0]  fifo_empty, aligned, lane_error, conv_clk;
    wire [95:0] fifo_data;
    wire [19:0] fifo_level;
    wire [15:0] heartbeat;
    wire [3:0]  fifo_read = ~chain_lost;
    reg  [3:0]  underflow_mask = 4'd0;
    wire [3:0]  fifo_underflow = fifo_read & fifo_empty & ~underflow_mask;
    reg  [139:0] lane_delay;

    tb_converter #(.CHAIN(0), .WANDER(0.15), .WANDER_PERIOD(1700.0), .START(3.0))
        source_0 (.stop(stop[0]), .glitch(glitch[0]), .dco(dco[0]), .fco(fco[0]), .lanes(lanes[3:0]));
    tb_converter #(.CHAIN(1), .WANDER(0.20), .WANDER_PERIOD(2300.0), .START(3.7))
        source_1 (.stop(stop[1]), .glitch(glitch[1]), .dco(dco[1]), .fco(fco[1]), .lanes(lanes[7:4]));
    tb_converter #(.CHAIN(2), .WANDER(0.10), .WANDER_PERIOD(1300.0), .START(4.3))
        source_2 (.stop(stop[2]), .glitch(glitch[2]), .dco(dco[2]), .fco(fco[2]), .lanes(lanes[11:8]));
    tb_converter #(.CHAIN(3), .WANDER(0.25), .WANDER_PERIOD(3100.0), .START(5.1))
        source_3 (.stop(stop[3]), .glitch(glitch[3]), .dco(dco[3]), .fco(fco[3]), .lanes(lanes[15:12]));

    genvar c;
    generate
        for (c = 0; c < 4; c = c + 1) begin : chain
            bte_conv_chain #(.CHAIN(c)) capture (
                .dco(dco[c]), .fco(fco[c]), .lanes(lanes[4*c +: 4]),
                .lane_delay(lane_delay[35*c +: 35]),
                .proc_clk(proc_clk),
                .eclk_stop(eclk_stop[c]), .cdiv_rst(cdiv_rst[c]),
                .capture_rst(capture_rst[c]), .fifo_rst(fifo_rst[c]),
                .fifo_read(fifo_read[c]), .fifo_data(fifo_data[24*c +: 24]),
                .fifo_empty(fifo_empty[c]), .fifo_level(fifo_level[5*c +: 5]),
                .heartbeat(heartbeat[4*c +: 4]), .aligned(aligned[c]),
                .lane_error(lane_error[c]), .conv_clk(conv_clk[c])
            );
        end
    endgenerate

    bte_conv_recovery recovery (
        .proc_clk(proc_clk), .proc_rst(proc_rst),
        .heartbeat(heartbeat), .aligned(aligned), .lane_error(lane_error),
        .soft_reset(soft_conv), .fifo_level(fifo_level), .fifo_underflow(fifo_underflow),
        .eclk_stop(eclk_stop), .cdiv_rst(cdiv_rst), .capture_rst(capture_rst),
        .fifo_rst(fifo_rst), .chain_lost(chain_lost)
    );

    // DELAYF settings that cancel the source skew of 25 ps x (lane + chain). Chain 2
    // gets 67 more taps, one bit period, to exercise long stepping.
    integer k, l;
    initial
        for (k = 0; k < 4; k = k + 1)
            for (l = 0; l < 5; l = l + 1)
                lane_delay[35*k + 7*l +: 7] = 12 - (l + k) + (k == 2 ? 67 : 0);

    // reader and sample check, as the deskew stage reads
    integer checked [0:3];
    integer errors [0:3];
    integer lost_count [0:3];
    reg [3:0] seeded = 4'd0;
    reg [11:0] expect_i [0:3];
    reg [11:0] got_i, got_q, want_q;
    integer failures = 0;
    integer passes = 0;

    initial
        for (k = 0; k < 4; k = k + 1) begin
            checked[k] = 0;
            errors[k] = 0;
            lost_count[k] = 0;
        end

    always @(posedge proc_clk)
        for (k = 0; k < 4; k = k + 1) begin
            if (chain_lost[k] || proc_rst)
                seeded[k] <= 1'b0;
            else if (fifo_read[k] && !fifo_empty[k]) begin
                got_i = fifo_data[24*k + 12 +: 12];
                got_q = fifo_data[24*k +: 12];
                want_q = got_i * 1103 + k * 17;
                if (got_q != want_q || (seeded[k] && got_i != expect_i[k])) begin
                    errors[k] = errors[k] + 1;
                    if (errors[k] <= 4)
                        $display("%t chain %0d sample I %h Q %h, expected I %h Q %h",
                                 $realtime, k, got_i, got_q, expect_i[k], want_q);
                end
                expect_i[k] = got_i + 12'd1;
                seeded[k] <= 1'b1;
                checked[k] = checked[k] + 1;
            end
        end

    integer slips [0:3];
    initial for (k = 0; k < 4; k = k + 1) slips[k] = 0;
    always @(posedge chain[0].capture.slip) slips[0] = slips[0] + 1;
    always @(posedge chain[1].capture.slip) slips[1] = slips[1] + 1;
    always @(posedge chain[2].capture.slip) slips[2] = slips[2] + 1;
    always @(posedge chain[3].capture.slip) slips[3] = slips[3] + 1;

    // FIFO level of running chains
    integer level_min = 99;
    integer level_max = 0;
    reg steady = 1'b0;
    always @(posedge proc_clk)
        for (k = 0; k < 4; k = k + 1)
            if (steady && !chain_lost[k] && seeded[k]) begin
                if (fifo_level[5*k +: 5] < level_min) level_min = fifo_level[5*k +: 5];
                if (fifo_level[5*k +: 5] > level_max) level_max = fifo_level[5*k +: 5];
            end

    // Rejoin order: the divider reset only rises and falls while the edge clock is
    // stopped, and the capture reset only falls with the edge clock running.
    integer order_errors = 0;
    integer divider_resets = 0;
    reg [3:0] stop_last = 4'd0, cdiv_last = 4'd0, capture_last = 4'hF;
    always @(posedge proc_clk) begin
        for (k = 0; k < 4; k = k + 1) begin
            if (cdiv_rst[k] != cdiv_last[k] && !eclk_stop[k])
                order_errors = order_errors + 1;
            if (cdiv_rst[k] && !cdiv_last[k])
                divider_resets = divider_resets + 1;
            if (!capture_rst[k] && capture_last[k] && (eclk_stop[k] || cdiv_rst[k] || stop_last[k]))
                order_errors = order_errors + 1;
        end
        stop_last <= eclk_stop;
        cdiv_last <= cdiv_rst;
        capture_last <= capture_rst;
    end

    // FIFO read sides held through every proc reset
    // The pair takes no proc reset of its own, so the FIFO reset must be set
    // as soon as proc_rst rises and stay set while it is high.
    wire [3:0] read_held = {chain[3].capture.fifo_read_rst, chain[2].capture.fifo_read_rst,
                            chain[1].capture.fifo_read_rst, chain[0].capture.fifo_read_rst};
    integer read_side_open = 0;
    integer proc_resets = 0;

    always @(posedge proc_rst) begin
        proc_resets = proc_resets + 1;
        #0.1;
        if (read_held != 4'hF)
            read_side_open = read_side_open + 1;
    end

    always @(posedge proc_clk)
        if (proc_rst && (read_held != 4'hF || fifo_rst != 4'hF))
            read_side_open = read_side_open + 1;

    reg [3:0] lost_last = 4'hF;
    always @(posedge proc_clk) begin
        for (k = 0; k < 4; k = k + 1)
            if (chain_lost[k] && !lost_last[k])
                lost_count[k] = lost_count[k] + 1;
        lost_last <= chain_lost;
    end

    // checks
    task check(input ok, input [8*40-1:0] name);
        begin
            if (ok) begin
                passes = passes + 1;
                $display("PASS %0s", name);
            end else begin
                failures = failures + 1;
                $display("FAIL %0s", name);
            end
        end
    endtask

    task wait_proc(input integer cycles);
        integer n;
        begin
            for (n = 0; n < cycles; n = n + 1)
                @(posedge proc_clk);
        end
    endtask

    realtime t_event;
    integer cycles;
    integer limit;
    reg [3:0] lost_before;
    integer errors_before [0:3];

    task measure_loss(input integer chain, input integer bound, input [8*40-1:0] name);
        begin
            cycles = 0;
            while (!chain_lost[chain] && cycles < 2000) begin
                @(posedge proc_clk);
                cycles = cycles + 1;
            end
            $display("RESULT %0s_detect_cycles %0d", name, cycles);
            check(chain_lost[chain] && cycles <= bound, name);
        end
    endtask

    task measure_rejoin(input integer chain, input integer bound, input [8*40-1:0] name);
        begin
            cycles = 0;
            while (chain_lost[chain] && cycles < 2000) begin
                @(posedge proc_clk);
                cycles = cycles + 1;
            end
            $display("RESULT %0s_rejoin_cycles %0d", name, cycles);
            check(!chain_lost[chain] && cycles <= bound, name);
        end
    endtask

    task snapshot;
        begin
            lost_before = 4'd0;
            for (k = 0; k < 4; k = k + 1)
                errors_before[k] = errors[k] + 1000 * lost_count[k];
        end
    endtask

    function others_clean(input integer chain);
        integer j;
        begin
            others_clean = 1'b1;
            for (j = 0; j < 4; j = j + 1)
                if (j != chain && (errors[j] + 1000 * lost_count[j] != errors_before[j] || chain_lost[j]))
                    others_clean = 1'b0;
        end
    endfunction

    // The bound is the rejoin sequence's worst case from the recovery notes.
    localparam REJOIN_BOUND = 510;
    localparam DETECT_BOUND = 64 + 4;

    initial begin
        if ($test$plusargs("vcd")) begin
            $dumpfile("tb_capture.vcd");
            $dumpvars(0, tb_capture);
        end

        #200 rst_n = 1'b1;

        // bring-up
        wait (!proc_rst);
        t_event = $realtime;
        cycles = 0;
        while (chain_lost != 4'd0 && cycles < 2000) begin
            @(posedge proc_clk);
            cycles = cycles + 1;
        end
        $display("RESULT bring_up_cycles %0d", cycles);
        check(chain_lost == 4'd0 && cycles <= REJOIN_BOUND, "bring_up");
        check(clocks.pll_locked == 3'b111, "plls_locked");
        $display("RESULT delay_taps %0d %0d %0d %0d", chain[0].capture.lane[4].delay.tap, chain[3].capture.lane[4].delay.tap, chain[1].capture.lane[0].delay.tap, chain[2].capture.lane[3].delay.tap);
        check(chain[0].capture.lane[4].delay.tap == 8 && chain[3].capture.lane[4].delay.tap == 5 &&
              chain[1].capture.lane[0].delay.tap == 11 && chain[2].capture.lane[3].delay.tap == 74,
              "delay_taps_stepped");

        // step chain 0 down by two taps while it runs
        for (l = 0; l < 5; l = l + 1)
            lane_delay[7*l +: 7] = 10 - l;
        wait_proc(200);
        $display("RESULT delay_taps_down %0d %0d", chain[0].capture.lane[0].delay.tap, chain[0].capture.lane[4].delay.tap);
        check(chain[0].capture.lane[0].delay.tap == 10 && chain[0].capture.lane[4].delay.tap == 6 &&
              chain_lost == 4'd0, "delay_step_down");

        steady = 1'b1;
        wait_proc(1500);
        steady = 1'b0;
        check(errors[0] + errors[1] + errors[2] + errors[3] == 0 && checked[0] > 1000 && checked[3] > 1000,
              "samples_in_order");

        // lane clock of chain 1 stops for 3 us
        snapshot;
        stop[1] = 1'b1;
        measure_loss(1, DETECT_BOUND, "stop_detected");
        #3000 stop[1] = 1'b0;
        measure_rejoin(1, REJOIN_BOUND, "stop_rejoin");
        check(others_clean(1), "others_run_through_stop");

        // chain 0 stops with the underflow check masked, so only the heartbeat
        // can see it, and it must do so in the first proc cycle without a move
        wait_proc(300);
        snapshot;
        underflow_mask[0] = 1'b1;
        stop[0] = 1'b1;
        measure_loss(0, DETECT_BOUND, "stall_detected");
        check(cycles <= 6, "stall_within_six_cycles");
        #2000 stop[0] = 1'b0;
        underflow_mask[0] = 1'b0;
        measure_rejoin(0, REJOIN_BOUND, "stall_rejoin");
        check(others_clean(0), "others_run_through_stall");

        // one missing dco period on chain 3 moves the word boundary
        wait_proc(300);
        snapshot;
        underflow_mask[3] = 1'b1;
        glitch[3] = 1'b1;
        measure_loss(3, 20, "glitch_detected");
        glitch[3] = 1'b0;
        underflow_mask[3] = 1'b0;
        check(lane_error[3] || capture_rst[3], "glitch_lane_error");
        measure_rejoin(3, REJOIN_BOUND, "glitch_rejoin");
        check(others_clean(3), "others_run_through_glitch");

        // software reset of chain 2 for 1 us
        wait_proc(300);
        snapshot;
        soft_conv[2] = 1'b1;
        measure_loss(2, 8, "soft_reset_applied");
        #1000 soft_conv[2] = 1'b0;
        measure_rejoin(2, REJOIN_BOUND, "soft_reset_rejoin");
        check(others_clean(2), "others_run_through_soft_reset");

        // proc reset alone in mid-traffic: every chain drops, no FIFO is readable in the first cycle after
        wait_proc(300);
        soft_proc = 1'b1;
        wait_proc(20);
        soft_proc = 1'b0;
        wait (!proc_rst);
        #0.1;
        check(chain_lost == 4'hF && fifo_empty == 4'hF, "proc_reset_first_cycle");
        cycles = 0;
        while (chain_lost != 4'd0 && cycles < 2000) begin
            @(posedge proc_clk);
            cycles = cycles + 1;
        end
        $display("RESULT proc_reset_rejoin_cycles %0d", cycles);
        check(chain_lost == 4'd0 && cycles <= REJOIN_BOUND, "proc_reset_rejoin");

        wait_proc(100);
        steady = 1'b1;
        wait_proc(1000);
        steady = 1'b0;
        for (k = 0; k < 4; k = k + 1)
            $display("RESULT chain_%0d samples %0d errors %0d losses %0d", k, checked[k], errors[k], lost_count[k]);
        check(errors[0] + errors[1] + errors[2] + errors[3] == 0, "no_sample_errors");
        $display("RESULT slips %0d %0d %0d %0d", slips[0], slips[1], slips[2], slips[3]);
        $display("RESULT fifo_level_running %0d to %0d", level_min, level_max);
        check(level_min >= 4 && level_max <= 12, "fifo_level_steady");
        $display("RESULT divider_resets %0d order_errors %0d", divider_resets, order_errors);
        check(order_errors == 0 && divider_resets == 12, "rejoin_order");
        $display("RESULT proc_resets %0d read_side_open %0d", proc_resets, read_side_open);
        check(proc_resets == 2 && read_side_open == 0, "fifo_read_side_in_proc_reset");
        check(lost_count[0] == 2 && lost_count[1] == 2 && lost_count[2] == 2 && lost_count[3] == 2,
              "loss_counts");

        $display("%0d passed, %0d failed", passes, failures);
        $finish;
    end

    initial begin
        #100000;
        $display("FAIL timeout");
        $display("%0d passed, %0d failed", passes, failures + 1);
        $finish;
    end

endmodule
`default_nettype wire
