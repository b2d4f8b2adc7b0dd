// Preamble status run: every chain's own correlator, frame by frame

    localparam [15:0] A_SYNC_DETECT = 16'h0060;
    localparam [15:0] A_SYNC_CHAIN = 16'h0064;

    // FRAME_COUNT, the five preamble registers and FRAME_COUNT again
    task read_preamble_status;
        reg [31:0] value;
        integer k;
        begin
            qspi_read(A_FRAME_COUNT, value);
            qspi_read(A_SYNC_DETECT, value);
            for (k = 0; k < 4; k = k + 1)
                qspi_read(A_SYNC_CHAIN + 4 * k, value);
            qspi_read(A_FRAME_COUNT, value);
        end
    endtask

    // Chain 0, the reference, loses its lane clock in the middle of a frame
    // and is back before the next preamble. Chain 2 receives noise only over
    // one whole frame of the stream, because its beam misses the remote.
    task run_preamble_status;
        integer frame;
        begin
            for (frame = 0; frame < 8; frame = frame + 1) begin
                @(posedge dut.frame_strobe);
                #2000;
                read_preamble_status;
                if (frame == 1) begin
                    chain = 0;
                    #2000;
                    conv_stop[chain] = 1'b1;
                    clock_event(chain, "stop");
                    #4000;
                    conv_stop[chain] = 1'b0;
                    clock_event(chain, "start");
                end
            end
            mark("preamble_done");
        end
    endtask
