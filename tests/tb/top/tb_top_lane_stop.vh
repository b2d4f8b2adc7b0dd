// Lane stop run: a lane clock stopped in the spare samples, for +stop_cycles proc cycles

    localparam integer STOP_POINT = 2660;

    // A running chain's FIFO runs empty about nine cycles into the stop, so
    // the chain must be lost then, whatever the length of the stop. The
    // heartbeat alone would catch only stops of 64 cycles or more.
    task run_lane_stop;
        reg [31:0] deskew_before, status, pending, lane_bits;
        integer stop_chain, stop_cycles, b0;
        begin
            if (!$value$plusargs("stop_chain=%d", stop_chain) || !$value$plusargs("stop_cycles=%d", stop_cycles)) begin
                fail("lane_stop needs +stop_chain and +stop_cycles");
                finish_run;
            end
            chain = stop_chain;
            lane_bits = (32'h10 << chain) | (32'h100 << chain) | (32'h1000 << chain);

            // clean sticky state and the delays before the stop
            wait_frames(1);
            qspi_write(A_STATUS_CLEAR, 32'h0003FF00);
            qspi_write(A_IRQ_CLEAR, 32'h001FFFFF);
            @(posedge dut.frame_strobe);
            b0 = dut.u_proc.x_index - 288;
            #2000;
            expect_read(A_STATUS, 32'h00700001, 32'h0073FFF1);
            expect_read(A_IRQ_STATUS, 32'h00000000, 32'h00080FFF);
            qspi_read(A_DESKEW, deskew_before);

            // stop in the spare samples, clear of the deskew moves at b0 + 2592
            while (dut.u_proc.x_index < b0 + STOP_POINT)
                @(negedge dut.proc_clk);
            conv_stop[chain] = 1'b1;
            clock_event(chain, "stop");
            #(stop_cycles * 10);
            conv_stop[chain] = 1'b0;
            clock_event(chain, "start");

            // flagged and masked, read before the bring-up can end
            expect_read(A_STATUS, 32'h00700001 | lane_bits, 32'h0073FFF1);
            expect_read(A_IRQ_STATUS, (32'h1 << chain) | (32'h10 << chain) | (32'h100 << chain), 32'h00080FFF);

            // back at its own latency, so restored to the delay it had
            wait_frames(2);
            #2000;
            expect_read(A_STATUS, 32'h00700001 | (lane_bits & ~(32'h10 << chain)), 32'h0073FFF1);
            expect_read(A_IRQ_STATUS, (32'h1 << chain) | (32'h10 << chain) | (32'h100 << chain), 32'h00080FFF);
            expect_read(A_DESKEW, deskew_before, 32'h0000FFFF);
            mark("lane_stop_done");
        end
    endtask
