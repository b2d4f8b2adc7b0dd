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
