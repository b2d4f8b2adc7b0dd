// Sweep run: SNR table reads while the sequencer steps through the codebook

    reg [31:0] serve_word = 32'd0;

    initial
        if (!$value$plusargs("serve=%h", serve_word))
            serve_word = 32'd0;

    // one table entry, read until READY is set
    task snr_read(input [14:0] address);
        integer tries;
        reg [31:0] entry;
        begin
            qspi_write(A_SNR_ADDRESS, {17'd0, address});
            tries = 0;
            entry = 32'd0;
            while (!entry[31] && tries < 4) begin
                qspi_read(A_SNR_DATA, entry);
                tries = tries + 1;
            end
            if (!entry[31]) begin
                $sformat(text, "SNR_DATA not ready after four reads of address %04h", address);
                fail(text);
            end
        end
    endtask

    // Entries of the last frame's beams, of older ones and of beams not swept
    // yet, on every chain, with block entries, the noise entry and blocks that
    // are never written. The hub mostly reads the site that swept the beam.
    task run_sweep;
        integer i, frame, beam, site;
        reg [3:0] entry;
        begin
            expect_read(A_SWEEP_STATUS, 32'h00000004, 32'h00000007);
            i = 0;
            while (dut.frame_count < 16) begin
                frame = dut.frame_count;
                case (i % 3)
                    0: beam = (4 * (frame - 1) + i % 4) % 64;
                    1: beam = (5 * i) % (4 * frame);
                    default: beam = (4 * frame + 8 + i % 16) % 64;
                endcase
                case (i % 6)
                    0, 3: entry = 4'd0;
                    1, 4: entry = 4'd1;
                    2: entry = 4'd15;
                    default: entry = 4'd2 + i % 13;
                endcase
                if (VARIANT == 1)
                    site = (i % 7 == 6) ? (i / 7) % 8 : (beam / 4 + HUB_OFFSET) % 8;
                else
                    site = i % 8;
                snr_read({site[2:0], i[1:0], beam[5:0], entry});
                i = i + 1;
            end
            mark("sweep_done");
        end
    endtask
