// Lane stop runs: a lane clock stopped for +stop_cycles proc cycles, and a host mask with the clock running

    localparam integer STOP_POINT = 2660;

    // A running chain is lost within a few cycles of the last edge of a
    // stopped lane clock, however short the stop, and its FIFO delivers fewer
    // samples than it was read for, so FIFO_ERROR is set too. The stop is in
    // the spare samples unless +stop_point gives another place after b0. With
    // +stop_masked the host masks the chain from the frame before, so the
    // stop sets LANE_ERROR alone, and the mask is cleared once the stop has
    // been read.
    task run_lane_stop;
        reg [31:0] deskew_before, host, lane_bits, sources;
        integer stop_chain, stop_cycles, stop_point, b0;
        begin
            if (!$value$plusargs("stop_chain=%d", stop_chain) || !$value$plusargs("stop_cycles=%d", stop_cycles)) begin
                fail("lane_stop needs +stop_chain and +stop_cycles");
                finish_run;
            end
            if (!$value$plusargs("stop_point=%d", stop_point))
                stop_point = STOP_POINT;
            chain = stop_chain;
            host = $test$plusargs("stop_masked") ? 32'h1 << chain : 32'h0;
            if (host) begin
                lane_bits = (32'h10 << chain) | (32'h100 << chain);
                sources = (32'h1 << chain) | (32'h10 << chain);
            end else begin
                lane_bits = (32'h10 << chain) | (32'h100 << chain) | (32'h1000 << chain);
                sources = (32'h1 << chain) | (32'h10 << chain) | (32'h100 << chain);
            end

            // clean sticky state and the delays before the stop
            wait_frames(1);
            if (host)
                qspi_write(A_CHAIN_MASK, host);
            qspi_write(A_STATUS_CLEAR, 32'h0003FF00);
            qspi_write(A_IRQ_CLEAR, 32'h001FFFFF);
            @(posedge dut.frame_strobe);
            b0 = dut.u_proc.x_index - 288;
            #2000;
            expect_read(A_STATUS, 32'h00700001 | (host << 4), 32'h0073FFF1);
            expect_read(A_IRQ_STATUS, 32'h00000000, 32'h00080FFF);
            qspi_read(A_DESKEW, deskew_before);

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
            if (host)
                qspi_write(A_CHAIN_MASK, 32'h0);

            // back at its own latency, so restored to the delay it had
            wait_frames(2);
            #2000;
            expect_read(A_STATUS, 32'h00700001 | (lane_bits & ~(32'h10 << chain)), 32'h0073FFF1);
            expect_read(A_IRQ_STATUS, sources, 32'h00080FFF);
            expect_read(A_DESKEW, deskew_before, 32'h0000FFFF);
            mark("lane_stop_done");
        end
    endtask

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
