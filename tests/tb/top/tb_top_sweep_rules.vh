// Sweep runs for the strobe window and the SNR write rule: lock loss, SWEEP_ENABLE changes and the sweep off

    // SNR tables are kept per site in the hub, and a frame's site follows its counter
    function [2:0] frame_site(input integer frame);
        frame_site = VARIANT == 1 ? frame[2:0] + HUB_OFFSET : 3'd0;
    endfunction

    task snr_read_entry(input integer frame, input integer chain_number, input integer beam, input integer entry);
        reg [2:0] site;
        begin
            site = frame_site(frame);
            snr_read({site, chain_number[1:0], beam[5:0], entry[3:0]});
        end
    endtask

    // The write commits about 1,120 ns after CS_N falls and reaches proc
    // within 0.2 us, so it is started 125 samples ahead of the target.
    task control_write_at(input integer target, input [31:0] value);
        begin
            wait (dut.u_proc.x_index >= target - 125);
            qspi_write(A_CONTROL, value);
        end
    endtask

    // The remote leaves out four preambles in a row. The lock is lost with
    // the fourth and found again on the next preamble, and the beams swept
    // around the loss and in the first frame of the new lock are read back.
    task run_sweep_loss;
        integer frame, beam, b0;
        begin
            wait (!dut.locked);
            mark("lock_lost");
            wait (dut.locked);
            mark("locked_again");
            frame = dut.frame_count;
            b0 = dut.u_proc.x_index - 288;

            // every window of the new frame has reached the tables
            wait (dut.u_proc.x_index >= b0 + 288 * NSYM + 1000);
            for (beam = 4 * (frame - 2); beam < 4 * (frame + 1); beam = beam + 1) begin
                snr_read_entry(beam / 4, 0, beam, 0);
                if (beam / 4 == frame - 1)
                    snr_read_entry(beam / 4, 2, beam, 0);
            end
            mark("sweep_loss_done");
        end
    endtask

    // SWEEP_ENABLE falls between the decision of one sweep slot and the start
    // of its window, and rises again between the decision and the window of
    // the next slot: symbols 6 and 7 of frame 3 and symbols 5 and 6 of frame
    // 4, as the gate stream has it. Window k starts at b0 + 288 k - 4 and its
    // slot is decided at b0 + 288 k - 170 with the reset lead, so the change
    // is aimed at b0 + 288 k - 87.
    task run_sweep_gate;
        integer frame, b0, falls, beam;
        begin
            for (frame = 3; frame < 5; frame = frame + 1) begin
                while (dut.frame_count != frame)
                    @(posedge dut.frame_strobe);
                b0 = dut.u_proc.x_index - 288;
                falls = frame == 3 ? 6 : 5;
                control_write_at(b0 + 288 * falls - 87, 32'h00000005);
                control_write_at(b0 + 288 * (falls + 1) - 87, 32'h00000007);
            end
            mark("sweep_gate_done");

            // Frame 3 swept from beam 12, so beams 13 and 15 are the ones on
            // which the enable changed. Beams up to 14 are read in frame 3's
            // site and the others in frame 4's.
            wait (dut.u_proc.x_index >= b0 + 288 * NSYM + 1000);
            for (beam = 12; beam < 20; beam = beam + 1) begin
                snr_read_entry(beam < 15 ? 3 : 4, 0, beam, 0);
                if (beam == 13 || beam == 15) begin
                    snr_read_entry(beam < 15 ? 3 : 4, 1, beam, 1);
                    snr_read_entry(beam < 15 ? 3 : 4, 2, beam, 0);
                end
            end
        end
    endtask

    // The sweep runs until the counter has wrapped, then SWEEP_ENABLE is
    // cleared 200 samples ahead of frame 16's b0, where the sweepoff stream
    // puts the array on the serving beam. The stopped counter's beam, swept
    // first in frame 0, is read back after frames 16 and 17, and the last
    // four beams swept after frame 17.
    task run_sweep_off;
        integer b0, frame, beam;
        begin
            while (dut.frame_count != 15)
                @(posedge dut.frame_strobe);
            b0 = dut.u_proc.x_index - 288 + FRAME_LEN;
            control_write_at(b0 - 200, 32'h00000005);
            mark("sweep_off");

            for (frame = 16; frame < 18; frame = frame + 1) begin
                wait (dut.u_proc.x_index >= b0 + FRAME_LEN * (frame - 16) + 288 * NSYM + 1000);
                snr_read_entry(frame, 0, 0, 0);
                snr_read_entry(frame, 1, 0, 1);
                snr_read_entry(frame, 0, 0, 15);
                snr_read_entry(frame, 2, 0, 0);
            end
            for (beam = 60; beam < 64; beam = beam + 1)
                snr_read_entry(15, beam % 4, beam, 0);
            mark("sweep_off_done");
        end
    endtask
