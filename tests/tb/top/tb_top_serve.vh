// SERVE_BEAM changes that reach proc between the slot decisions of symbols 1 and 4 of a frame

    // proc's copy of SERVE_BEAM, marked at every change while watched
    reg watch_serve = 1'b0;

    always @(dut.proc_serve_beam)
        if (watch_serve)
            mark("serve_reached");

    // Each change is aimed at a frame of its own, two frames after the last.
    // The slot of symbol k is decided at b0 + 288 k - 170 with the reset
    // lead, so the targets fall between the decisions of symbols 3 and 4, 2
    // and 3, and 1 and 2. A write commits about 1,120 ns after CS_N falls and
    // reaches proc within 0.2 us, so it is started 125 samples ahead. With
    // +sweep_off SWEEP_ENABLE is cleared a frame before the first change.
    task run_serve_change;
        integer b0, n, target;
        reg [31:0] word;
        begin
            if ($test$plusargs("sweep_off")) begin
                qspi_write(A_CONTROL, 32'h00000005);
                wait_frames(1);
            end
            @(posedge dut.frame_strobe);
            b0 = dut.u_proc.x_index - 288 - FRAME_LEN;
            watch_serve = 1'b1;
            for (n = 0; n < 3; n = n + 1) begin
                b0 = b0 + 2 * FRAME_LEN;
                target = n == 0 ? 828 : n == 1 ? 605 : 214;
                word = n == 0 ? 32'h33073D13 : n == 1 ? 32'h0B2A1C05 : 32'h2C1A0E31;
                wait (dut.u_proc.x_index >= b0 + target - 125);
                qspi_write(A_SERVE_BEAM, word);
            end
            wait (dut.u_proc.x_index >= b0 + 2 * FRAME_LEN);
            watch_serve = 1'b0;
            expect_read(A_SERVE_BEAM, 32'h2C1A0E31, 32'hFFFFFFFF);
            mark("serve_change_done");
        end
    endtask
