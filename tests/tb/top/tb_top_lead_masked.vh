// Lead masked run: SYNC_DETECT of a frame with every chain masked by the host

    localparam integer MASK_WRITE_POINT = 2600;
    localparam integer SPARE_START = 288 * NSYM;
    localparam integer NEXT_PREFIX = FRAME_LEN - 32;

    // The stream leads on a chain other than 0, which a read shows first.
    // CHAIN_MASK = 0xF is then committed in the spare samples, so the next
    // preamble is a flywheel frame with U(p0) empty and no lead chain.
    task run_lead_masked;
        reg [31:0] detect;
        integer b0, committed;
        begin
            @(posedge dut.frame_strobe);
            b0 = dut.u_proc.x_index - 288;
            #2000;
            qspi_read(A_SYNC_DETECT, detect);
            if (detect[5:4] == 2'd0) begin
                $sformat(text, "SYNC_DETECT read %08h before the mask, the stream must lead on a chain other than 0",
                         detect);
                fail(text);
            end

            while (dut.u_proc.x_index < b0 + MASK_WRITE_POINT)
                @(negedge dut.proc_clk);
            qspi_write(A_CHAIN_MASK, 32'h0000000F);
            committed = sck_rise_index;
            // the configuration snapshot takes up to 20 samples into proc
            if (committed < b0 + SPARE_START || committed >= b0 + NEXT_PREFIX - 20) begin
                $sformat(text, "CHAIN_MASK committed at b0 + %0d, outside the spare samples", committed - b0);
                fail(text);
            end
            mark("lead_masked");

            // the masked frame's own results, then every chain back
            @(posedge dut.frame_strobe);
            #2000;
            expect_read(A_SYNC_DETECT, 32'h00000000, 32'hFFFFFFFF);
            qspi_write(A_CHAIN_MASK, 32'h00000000);
            wait_frames(2);
            mark("lead_masked_done");
        end
    endtask
