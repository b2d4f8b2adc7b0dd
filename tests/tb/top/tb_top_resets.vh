// Resets that meet a frame held pending in the precoder

    // A long mem reset stalls the engine on the weight FIFO, so the next
    // descriptor arrives while it is busy and waits as a pending frame. A proc
    // reset then falls while that frame is pending, and mem is released
    // about 1.6 frames after it was asserted, before a second descriptor can
    // push the pending one out.
    task run_proc_reset_pending;
        begin
            @(posedge dut.frame_go);
            #1000;
            mark("excuse_begin");
            domain_reset(2, 1);
            @(posedge dut.frame_go);
            #2000;
            if (!dut.u_prec.pending)
                fail("no frame was pending in the engine when proc was reset");
            domain_reset(0, 1);
            #1500;
            domain_reset(0, 0);
            #(FRAME_LEN * 5.0);
            domain_reset(2, 0);
            wait_lock;
            wait_frames(1);
            mark("excuse_end");
        end
    endtask
