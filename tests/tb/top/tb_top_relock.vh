// Relock run: the remote restarts its frame timing, the lock drops and is found again

    // The remote's frames move earlier from remote frame 5 on. We wait out
    // the four flywheel frames and the search, then three frames of the new
    // lock, so that the first frame of the new lock and the two after it
    // have had time to reach the link.
    task run_relock;
        reg [31:0] value;
        integer waited;
        begin
            waited = 0;
            while (dut.locked && waited < 200000) begin
                #100;
                waited = waited + 100;
            end
            if (dut.locked) begin
                fail("the lock was never lost after the remote moved its frames");
                finish_run;
            end
            mark("lock_lost");
            qspi_read(A_FRAME_COUNT, value);
            wait_lock;
            mark("relocked");
            #2000;
            qspi_read(A_FRAME_COUNT, value);
            wait_frames(3);
            mark("relock_done");
        end
    endtask

    // Relock strobe run: the remote leaves out four preambles and comes back
    // on the same timing. SERVE_BEAM changes to +new while the unit is
    // without lock, so that proc takes the write about +take samples after b0
    // of the new lock's first frame. A write commits about 1,120 ns after
    // CS_N falls and reaches proc within 0.2 us, so it starts 125 samples
    // ahead.
    //
    // The configuration snapshot takes a write only every 11 cycles or so,
    // and at this run's phase no write gives a hold strobe from b0 + 285 to
    // b0 + 288. With +force the proc copy of SERVE_BEAM is therefore forced
    // from b0 + force on, and the host write follows, so the register holds
    // the same value once the force is released.
    localparam [31:0] NEW_SERVE = 32'h05050505;

    task run_relock_strobe;
        integer take, forced, b0;
        reg [31:0] new_serve;
        begin
            if (!$value$plusargs("take=%d", take))
                take = 160;
            if (!$value$plusargs("force=%d", forced))
                forced = -1;
            if (!$value$plusargs("new=%h", new_serve))
                new_serve = NEW_SERVE;
            wait (!dut.locked);
            b0 = dut.u_proc.x_index - 288 + FRAME_LEN;
            mark("lock_lost");

            watch_serve = 1'b1;
            if (forced >= 0) begin
                wait (dut.u_proc.x_index >= b0 + forced);
                force dut.proc_serve_beam = {new_serve[29:24], new_serve[21:16], new_serve[13:8], new_serve[5:0]};
                mark("serve_forced");
                qspi_write(A_SERVE_BEAM, new_serve);
                #500;
                release dut.proc_serve_beam;
            end else begin
                wait (dut.u_proc.x_index >= b0 + take - 125);
                qspi_write(A_SERVE_BEAM, new_serve);
            end
            wait (dut.locked);
            mark("relocked");

            wait_frames(3);
            watch_serve = 1'b0;
            expect_read(A_SERVE_BEAM, new_serve, 32'hFFFFFFFF);
            mark("relock_done");
        end
    endtask
