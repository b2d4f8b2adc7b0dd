// Lane stop runs: a lane clock stopped for +stop_cycles proc cycles, and a host mask with the clock running

    localparam integer STOP_POINT = 2660;
    localparam integer MASK_POINT = 2640;
    localparam integer SPARE_SAMPLES = 288 * NSYM;
    localparam integer UNMASK_EARLIEST = 164;
    localparam integer UNMASK_LATEST = 283;
    localparam integer STOP_AFTER_MASK = 300;

    // A running chain is lost within a few cycles of the last edge of a
    // stopped lane clock, however short the stop, and its FIFO delivers fewer
    // samples than it was read for, so FIFO_ERROR is set too. The stop is in
    // the spare samples unless +stop_point gives another place after b0. With
    // +stop_masked the host masks the chain from the frame before, so the
    // stop sets LANE_ERROR alone, and the mask is cleared once the stop has
    // been read.
    //
    // A chain brought up under the host mask runs at the FIFO level that the
    // mask holds, so its restore can move its delay. Two frames after the
    // unmask DESKEW must then hold the delay that went with the chain's first
    // unmasked sample, while an unmasked stop keeps the delay it had.
    //
    // With +unmask_point as well, the host mask reaches proc in the spare
    // samples (about b0 + 2640, or +mask_point), the clock stops 3 us later, and the mask is cleared so that it
    // reaches proc at b0 + unmask_point of the third frame after, ahead of
    // window 1 (b0 + 164 to b0 + 283). DESKEW must also read the same before
    // the stop and just before the unmask.
    task run_lane_stop;
        reg [31:0] deskew_before, deskew_masked, delay_unmasked, host, lane_bits, sources;
        integer stop_chain, stop_cycles, stop_point, b0, mask_point, unmask_point, arrival, later_b0, waited;
        reg timed;
        begin
            if (!$value$plusargs("stop_chain=%d", stop_chain) || !$value$plusargs("stop_cycles=%d", stop_cycles)) begin
                fail("lane_stop needs +stop_chain and +stop_cycles");
                finish_run;
            end
            chain = stop_chain;
            host = $test$plusargs("stop_masked") ? 32'h1 << chain : 32'h0;
            timed = 1'b0;
`ifndef NETLIST_BENCH
            timed = host != 32'h0 && $value$plusargs("unmask_point=%d", unmask_point);
`endif
            if (host) begin
                lane_bits = (32'h10 << chain) | (32'h100 << chain);
                sources = (32'h1 << chain) | (32'h10 << chain);
            end else begin
                lane_bits = (32'h10 << chain) | (32'h100 << chain) | (32'h1000 << chain);
                sources = (32'h1 << chain) | (32'h10 << chain) | (32'h100 << chain);
            end

            // clean sticky state and the delays before the stop
            wait_frames(1);
            if (host && !timed)
                qspi_write(A_CHAIN_MASK, host);
            qspi_write(A_STATUS_CLEAR, 32'h0003FF00);
            qspi_write(A_IRQ_CLEAR, 32'h001FFFFF);
            @(posedge dut.frame_strobe);
            b0 = dut.u_proc.x_index - 288;
            #2000;
            expect_read(A_STATUS, 32'h00700001 | ((timed ? 32'h0 : host) << 4), 32'h0073FFF1);
            expect_read(A_IRQ_STATUS, 32'h00000000, 32'h00080FFF);
            qspi_read(A_DESKEW, deskew_before);

            if (!$value$plusargs("stop_point=%d", stop_point))
                stop_point = STOP_POINT;
`ifndef NETLIST_BENCH
            // host mask into proc in the spare samples, the stop 3 us later
            if (timed) begin
                if (!$value$plusargs("mask_point=%d", mask_point))
                    mask_point = MASK_POINT;
                wait (dut.u_proc.x_index >= b0 + mask_point - 125);
                qspi_write(A_CHAIN_MASK, host);
                wait (dut.proc_host_mask[chain]);
                arrival = dut.u_proc.x_index - b0;
                if (arrival < SPARE_SAMPLES || arrival >= FRAME_LEN) begin
                    $sformat(text, "CHAIN_MASK reached proc at b0 + %0d, outside the spare samples", arrival);
                    fail(text);
                end
                stop_point = arrival + STOP_AFTER_MASK;
            end
`endif

            // the default point is clear of the deskew moves at b0 + 2592
            while (dut.u_proc.x_index < b0 + stop_point)
                @(negedge dut.proc_clk);
            conv_stop[chain] = 1'b1;
            clock_event(chain, "stop");
            #(stop_cycles * 10);
            conv_stop[chain] = 1'b0;
            clock_event(chain, "start");

            // flagged and masked, read before the bring-up can end
            expect_read(A_STATUS, 32'h00700001 | lane_bits, 32'h0073FFF1);
            expect_read(A_IRQ_STATUS, sources, 32'h00080FFF);
            delay_unmasked = deskew_before;
            if (host && !timed) begin
                qspi_write(A_CHAIN_MASK, 32'h0);
                fork
`ifndef NETLIST_BENCH
                    wait_unmasked(delay_unmasked, waited);
`endif
                    begin
                        wait_frames(2);
                        #2000;
                    end
                join
            end

`ifndef NETLIST_BENCH
            if (timed) begin
                // b0 of the third frame after the masked one, from the strobe of the second
                wait (dut.u_proc.x_index >= b0 + 2 * FRAME_LEN + 200);
                @(posedge dut.frame_strobe);
                later_b0 = dut.u_proc.x_index - 288 + FRAME_LEN;

                // DESKEW just before the unmask, then the unmask into proc ahead of window 1
                wait (dut.u_proc.x_index >= later_b0 + unmask_point - 290);
                qspi_read(A_DESKEW, deskew_masked);
                if (deskew_masked !== deskew_before) begin
                    $sformat(text, "DESKEW read %08h under the host mask, %08h before the stop", deskew_masked,
                             deskew_before);
                    fail(text);
                end
                wait (dut.u_proc.x_index >= later_b0 + unmask_point - 125);
                qspi_write(A_CHAIN_MASK, 32'h0);
                wait (!dut.proc_host_mask[chain]);
                arrival = dut.u_proc.x_index;
                mark("host_unmask");

                fork
                    wait_unmasked(delay_unmasked, waited);
                    begin
                        @(posedge dut.frame_strobe);
                        later_b0 = dut.u_proc.x_index - 288;
                    end
                join
                $display("%0d ns: host unmask at b0 + %0d, chain unmasked %0d samples later with delays %04h",
                         $time, arrival - later_b0, waited, delay_unmasked[15:0]);
                if (arrival < later_b0 + UNMASK_EARLIEST || arrival > later_b0 + UNMASK_LATEST) begin
                    $sformat(text, "the host unmask reached proc at b0 + %0d, outside b0 + %0d to b0 + %0d",
                             arrival - later_b0, UNMASK_EARLIEST, UNMASK_LATEST);
                    fail(text);
                end
                wait_frames(2);
                #2000;
            end
`endif
            if (!host) begin
                wait_frames(2);
                #2000;
            end

            // no later move by the monitor, a check or the running deskew
            expect_read(A_STATUS, 32'h00700001 | (lane_bits & ~(32'h10 << chain)), 32'h0073FFF1);
            expect_read(A_IRQ_STATUS, sources, 32'h00080FFF);
            expect_read(A_DESKEW, delay_unmasked, 32'h0000FFFF);
            mark("lane_stop_done");
        end
    endtask

`ifndef NETLIST_BENCH
    // the delay that goes with the stopped chain's first unmasked sample
    task wait_unmasked(output [31:0] delay, output integer waited);
        begin
            waited = 0;
            while (dut.chain_mask[chain] && waited < FRAME_LEN) begin
                @(negedge dut.proc_clk);
                waited = waited + 1;
            end
            delay = {16'h0, dut.chain_delay};
            mark("chain_unmasked");
            if (dut.chain_mask[chain])
                fail("the chain was still masked a frame after the host unmask");
        end
    endtask
`endif

    // Step a FIFO's read pointer on by two samples, as two reads. The force
    // is released at once, so the pointer keeps the value and counts on
    // from it.
    task skip_two(input integer k);
        reg [4:0] ahead;
        begin
            @(negedge dut.proc_clk);
            case (k)
                0: begin
                    ahead = dut.g_conv[0].u_conv.samples.read_bin + 5'd2;
                    force dut.g_conv[0].u_conv.samples.read_bin = ahead;
                    force dut.g_conv[0].u_conv.samples.read_gray = ahead ^ (ahead >> 1);
                    #0.1;
                    release dut.g_conv[0].u_conv.samples.read_bin;
                    release dut.g_conv[0].u_conv.samples.read_gray;
                end
                1: begin
                    ahead = dut.g_conv[1].u_conv.samples.read_bin + 5'd2;
                    force dut.g_conv[1].u_conv.samples.read_bin = ahead;
                    force dut.g_conv[1].u_conv.samples.read_gray = ahead ^ (ahead >> 1);
                    #0.1;
                    release dut.g_conv[1].u_conv.samples.read_bin;
                    release dut.g_conv[1].u_conv.samples.read_gray;
                end
                2: begin
                    ahead = dut.g_conv[2].u_conv.samples.read_bin + 5'd2;
                    force dut.g_conv[2].u_conv.samples.read_bin = ahead;
                    force dut.g_conv[2].u_conv.samples.read_gray = ahead ^ (ahead >> 1);
                    #0.1;
                    release dut.g_conv[2].u_conv.samples.read_bin;
                    release dut.g_conv[2].u_conv.samples.read_gray;
                end
                default: begin
                    ahead = dut.g_conv[3].u_conv.samples.read_bin + 5'd2;
                    force dut.g_conv[3].u_conv.samples.read_bin = ahead;
                    force dut.g_conv[3].u_conv.samples.read_gray = ahead ^ (ahead >> 1);
                    #0.1;
                    release dut.g_conv[3].u_conv.samples.read_bin;
                    release dut.g_conv[3].u_conv.samples.read_gray;
                end
            endcase
        end
    endtask

    // A FIFO that fills by one under a host mask is no stop and must raise
    // nothing. The bench's FIFOs run at a level that the mask never holds
    // back, and a step up would only fill the write side, so the masked
    // chain's read pointer is stepped on by two samples. The mask then holds
    // the reads until the FIFO has filled by one. The run fails if the
    // levels do not show that, because the case was then not exercised.
    task run_mask_fill;
        integer mask_chain, n;
        reg [4:0] level, low_before, high_before, low_masked, low_after, high_after;
        begin
            if (!$value$plusargs("mask_chain=%d", mask_chain)) begin
                fail("mask_fill needs +mask_chain");
                finish_run;
            end
            chain = mask_chain;

            wait_frames(1);
            qspi_write(A_STATUS_CLEAR, 32'h0003FF00);
            qspi_write(A_IRQ_CLEAR, 32'h001FFFFF);
            @(posedge dut.frame_strobe);
            #2000;
            expect_read(A_STATUS, 32'h00700001, 32'h0073FFF1);
            expect_read(A_IRQ_STATUS, 32'h00000000, 32'h00080FFF);

            // levels while running, then masked for a frame with the fill in it
            low_before = 5'd31;
            high_before = 5'd0;
            for (n = 0; n < 256; n = n + 1) begin
                @(negedge dut.proc_clk);
                level = dut.fifo_level[5 * chain +: 5];
                if (level < low_before) low_before = level;
                if (level > high_before) high_before = level;
            end
            qspi_write(A_CHAIN_MASK, 32'h1 << chain);
            #3000;
            skip_two(chain);
            mark("mask_fill");
            low_masked = 5'd31;
            for (n = 0; n < 64; n = n + 1) begin
                @(negedge dut.proc_clk);
                level = dut.fifo_level[5 * chain +: 5];
                if (level < low_masked) low_masked = level;
            end
            wait_frames(1);
            qspi_write(A_CHAIN_MASK, 32'h0);
            #1000;
            low_after = 5'd31;
            high_after = 5'd0;
            for (n = 0; n < 256; n = n + 1) begin
                @(negedge dut.proc_clk);
                level = dut.fifo_level[5 * chain +: 5];
                if (level < low_after) low_after = level;
                if (level > high_after) high_after = level;
            end
            $fdisplay(events, "K %0d %0d %0d %0d %0d %0d %0d", $time, chain, low_before, high_before, low_masked,
                      low_after, high_after);
            if (low_after != low_masked + 5'd1 || low_masked + 5'd2 != low_before || high_after + 5'd1 != high_before) begin
                $sformat(text, "FIFO %0d ran at %0d to %0d, fell to %0d under the host mask and ran at %0d to %0d after it",
                         chain, low_before, high_before, low_masked, low_after, high_after);
                fail(text);
            end

            // no flag and no source
            wait_frames(2);
            #2000;
            expect_read(A_STATUS, 32'h00700001, 32'h0073FFF1);
            expect_read(A_IRQ_STATUS, 32'h00000000, 32'h00080FFF);
            mark("mask_fill_done");
        end
    endtask
