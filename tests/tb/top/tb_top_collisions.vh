// Requests that meet on one register or resource, each checked against the interface specification

    localparam [15:0] A_CODEBOOK = 16'h4000;
    localparam [15:0] A_CONV_COMMAND = 16'h0110;
    localparam [15:0] A_CONV_STATUS = 16'h0114;

    integer collision_checks = 0;

    task expect_value(input [8*64-1:0] name, input [31:0] got, input [31:0] expected);
        begin
            collision_checks = collision_checks + 1;
            if (got !== expected) begin
                $sformat(text, "%0s: %0h, expected %0h", name, got, expected);
                fail(text);
            end
        end
    endtask

    // capture front: accepted triggers, both trigger kinds in one cycle, chain changes while busy
    integer capture_accepts = 0;
    integer both_triggers = 0;
    integer chain_changes_busy = 0;
    reg [1:0] chain_before = 2'd0;

    always @(negedge dut.proc_clk) begin
        if (dut.u_sdram.capture.accept)
            capture_accepts = capture_accepts + 1;
        if (dut.u_sdram.capture.pin_edge && dut.u_sdram.capture.register_edge)
            both_triggers = both_triggers + 1;
        if (dut.capture_busy && dut.capture_chain_held != chain_before)
            chain_changes_busy = chain_changes_busy + 1;
        chain_before = dut.capture_chain_held;
    end

    // converter SPI state when a proc reset asserts
    reg     spi_busy_at_proc_reset = 1'b0;
    integer frames_before;

    always @(posedge dut.proc_rst)
        spi_busy_at_proc_reset = dut.conv_spi_busy;

    // triggers without the capture run's log lines, which its own checker reads
    task trigger_register;
        qspi_write(A_CAPTURE_CONTROL, 32'h00000001);
    endtask

    task trigger_pin;
        begin
            @(negedge dut.proc_clk);
            #3 cap_trig = 1'b1;
            #50 cap_trig = 1'b0;
            #50;
        end
    endtask

    task read_ignored(output [15:0] count);
        reg [31:0] status;
        begin
            qspi_read(A_CAPTURE_STATUS, status);
            count = status[31:16];
        end
    endtask

    // READ_READY and the word, polled at most four times
    task read_back(input [22:0] address, input [8*40-1:0] name);
        reg [31:0] status, data;
        integer tries;
        begin
            status = 32'd0;
            tries = 0;
            while (!status[3] && tries < 4) begin
                capture_status(status);
                tries = tries + 1;
            end
            expect_value({name, ": READ_READY"}, status[3], 1'b1);
            qspi_read(A_CAPTURE_DATA, data);
            expect_value({name, ": CAPTURE_DATA"}, data, sdram.memory[address]);
        end
    endtask

    task run_capture_collisions;
        reg [15:0] ignored, ignored_after;
        reg [31:0] status, words, data;
        integer accepts;
        begin
            wait_memory_ready;
            mark("memory_ready");

            // a pin edge and a register toggle seen in the same proc cycle make one trigger
            capture_setup(1, 40);
            read_ignored(ignored);
            accepts = capture_accepts;
            fork
                trigger_register;
                begin
                    @(dut.u_host.capture_trigger);
                    #0.1 cap_trig = 1'b1;
                    #60 cap_trig = 1'b0;
                end
            join
            wait_capture(1);
            read_ignored(ignored_after);
            expect_value("pin and register trigger in one cycle, both seen", both_triggers > 0, 1'b1);
            expect_value("pin and register trigger in one cycle, captures", capture_accepts - accepts, 1);
            expect_value("pin and register trigger in one cycle, TRIGGERS_IGNORED", ignored_after, ignored);
            qspi_read(A_CAPTURE_WORDS, words);
            expect_value("pin and register trigger in one cycle, CAPTURE_WORDS", words, 32'd40);

            // triggers, a new length and a new chain while a capture runs, and a
            // read-back written twice while it runs
            capture_setup(2, 3000);
            accepts = capture_accepts;
            trigger_pin;
            read_ignored(ignored);
            trigger_register;
            trigger_pin;
            qspi_write(A_CAPTURE_LENGTH, 32'd50);
            qspi_write(A_CAPTURE_CHAIN, 32'd3);
            qspi_write(A_CAPTURE_ADDRESS, 32'd5);
            qspi_write(A_CAPTURE_ADDRESS, 32'd2999);
            capture_status(status);
            expect_value("BUSY during the capture", status[0], 1'b1);
            expect_value("READ_READY while the capture runs", status[3], 1'b0);
            wait_capture(2);
            read_ignored(ignored_after);
            expect_value("triggers while busy, TRIGGERS_IGNORED", ignored_after - ignored, 2);
            expect_value("triggers while busy, captures", capture_accepts - accepts, 1);
            qspi_read(A_CAPTURE_WORDS, words);
            expect_value("CAPTURE_LENGTH written during a capture, CAPTURE_WORDS", words, 32'd3000);
            expect_value("CAPTURE_CHAIN written during a capture, chain changes while busy", chain_changes_busy, 0);
            read_back(23'd2999, "read-back written twice during a capture");

            // the new length and chain apply to the next capture
            accepts = capture_accepts;
            trigger_register;
            wait_capture(3);
            qspi_read(A_CAPTURE_WORDS, words);
            expect_value("next capture takes the new CAPTURE_LENGTH", words, 32'd50);
            expect_value("next capture takes the new CAPTURE_CHAIN", dut.capture_chain_held, 2'd3);

            // SOFT_RESET of mem while a read-back waits on a capture: the capture
            // is abandoned and the read is served once the part is ready again
            capture_setup(1, 3000);
            trigger_register;
            qspi_write(A_CAPTURE_ADDRESS, 32'd17);
            mark("excuse_begin");
            qspi_write(A_SOFT_RESET, 32'h4);
            capture_status(status);
            expect_value("BUSY abandoned by the mem reset", status[0], 1'b0);
            qspi_write(A_SOFT_RESET, 32'h0);
            wait_memory_ready;
            read_back(23'd17, "read-back across a mem reset");
            wait_frames(1);
            mark("excuse_end");

            // SOFT_RESET of proc during a converter SPI frame, and an SNR request
            // written while proc is held
            mark("excuse_begin");
            frames_before = conv_frames;
            qspi_write(A_CONV_COMMAND, 32'h0280_1700);
            qspi_write(A_SOFT_RESET, 32'h1);
            expect_value("converter frame in progress as the proc reset asserts", spi_busy_at_proc_reset, 1'b1);
            qspi_write(A_SNR_ADDRESS, 32'h0000_0A5F);
            qspi_read(A_SNR_DATA, data);
            expect_value("SNR READY while proc is in reset", data[31], 1'b0);
            qspi_read(A_CONV_STATUS, status);
            expect_value("converter read across a proc reset, CONV_SPI_STATUS", status,
                         {21'd0, 3'b010, converters.registers[2 * 32768 + 16'h0017]});
            expect_value("converter frames across a proc reset", conv_frames - frames_before, 1);
            qspi_write(A_SOFT_RESET, 32'h0);
            qspi_read(A_SNR_DATA, data);
            expect_value("SNR READY after the proc reset", data[31], 1'b1);
            expect_value("SNR entry read while the tables clear", data[17:0], 18'd0);
            wait_lock;
            wait_frames(1);
            mark("excuse_end");
            $fdisplay(events, "X %0d %0d collision_checks %0d", $time, dut.u_proc.x_index, collision_checks);
        end
    endtask

    // Sweep: every strobe against the slots of the lead held for its frame, the
    // array beam against the front's tag at the body start of every sweep
    // symbol, and SNR entries of the swept beams read back
    reg [23:0] bf_shift [0:3];
    integer    bf_bits [0:3];
    reg [23:0] bf_selected = 24'd0;
    reg [23:0] array_beams = 24'd0;
    reg        array_known = 1'b0;
    integer    strobe_x = 0;
    integer    load_words = 0;
    integer    s_index;

    initial
        for (s_index = 0; s_index < 4; s_index = s_index + 1) begin
            bf_shift[s_index] = 24'd0;
            bf_bits[s_index] = 0;
        end

    genvar sub;
    generate
        for (sub = 0; sub < 4; sub = sub + 1) begin : g_bf_watch
            always @(negedge bf_cs_n[sub])
                bf_bits[sub] = 0;
            always @(posedge bf_sclk[sub])
                if (!bf_cs_n[sub]) begin
                    bf_shift[sub] = {bf_shift[sub][22:0], bf_mosi[sub]};
                    bf_bits[sub] = bf_bits[sub] + 1;
                end
            always @(posedge bf_cs_n[sub])
                if (bf_bits[sub] == 24) begin
                    if (bf_shift[sub][23:16] == 8'h01)
                        bf_selected[6 * sub +: 6] = bf_shift[sub][5:0];
                    else if (sub == 0)
                        load_words = load_words + 1;
                end
        end
    endgenerate

    // only in the sweep collision run, where nothing else disturbs the slots
    reg     sweep_checking = 1'b0;
    reg     sweep_watch = 1'b0;
    integer sweep_b0 = -1;
    integer sweep_matched = 0, sweep_skipped = 0, sweep_late = 0, strobes_off_slot = 0;
    integer symbol_k;

    // The sequencer's own copy of STROBE_LEAD, taken without frame timing and
    // in every frame strobe cycle, so one value holds from a frame strobe to
    // the next.
    integer lead_copy = 32;
    integer lead_seen = 32;
    integer lead_reaches = 0;

    always @(negedge dut.proc_clk) begin
        if (dut.u_sweep.strobe_lead != lead_seen) begin
            lead_seen = dut.u_sweep.strobe_lead;
            if (sweep_checking && sweep_watch && dut.u_sweep.timed)
                for (symbol_k = 5; symbol_k < NSYM; symbol_k = symbol_k + 1)
                    if (dut.u_proc.x_index <= sweep_b0 + 288 * symbol_k - 138 - lead_copy &&
                        dut.u_proc.x_index > sweep_b0 + 288 * symbol_k - 138 - lead_seen) begin
                        lead_reaches = lead_reaches + 1;
                        $display("%0d ns: STROBE_LEAD %0d reaches proc at x %0d, %0d cycles ahead of the decision of symbol %0d at lead %0d",
                                 $time, lead_seen, dut.u_proc.x_index,
                                 sweep_b0 + 288 * symbol_k - 138 - lead_copy - dut.u_proc.x_index, symbol_k, lead_copy);
                    end
        end
        if (!dut.u_sweep.timed || dut.u_sweep.frame_strobe)
            lead_copy = dut.u_sweep.strobe_lead;
        if (dut.u_sweep.frame_strobe) begin
            sweep_watch = dut.u_sweep.timed && dut.u_sweep.locked;
            sweep_b0 = dut.u_proc.x_index - 288;
        end
    end

    // strobe at c_k - L of a slot of this frame, or of symbols 0 and 1 of the next
    reg strobe_placed;

    always @(posedge bf_load[0]) begin
        #0.5;
        array_beams = bf_selected;
        array_known = 1'b1;
        strobe_x = dut.u_proc.x_index;
        if (sweep_checking && sweep_watch) begin
            strobe_placed = 1'b0;
            for (symbol_k = 0; symbol_k < NSYM; symbol_k = symbol_k + 1)
                if (strobe_x == sweep_b0 + 288 * symbol_k - 32 - lead_copy + (symbol_k < 2 ? FRAME_LEN : 0))
                    strobe_placed = 1'b1;
            if (!strobe_placed) begin
                strobes_off_slot = strobes_off_slot + 1;
                $sformat(text, "strobe at x %0d in no slot of the frame at b0 %0d with lead %0d", strobe_x, sweep_b0,
                         lead_copy);
                fail(text);
            end
        end
    end

    // beams on the array at each sweep symbol's body start, by tag
    reg [23:0] measured_beams [0:63];
    integer    measured_x [0:63];
    integer    measured_site [0:63];
    reg        measured_in_steps [0:63];
    reg        steps_on = 1'b0;
    reg [5:0]  tag;

    initial
        for (s_index = 0; s_index < 64; s_index = s_index + 1) begin
            measured_x[s_index] = -1;
            measured_in_steps[s_index] = 1'b0;
        end

    always @(negedge dut.proc_clk)
        if (sweep_checking && sweep_watch && dut.proc_sweep_enable)
            for (symbol_k = 5; symbol_k < NSYM; symbol_k = symbol_k + 1)
                if (dut.u_proc.x_index == sweep_b0 + 288 * symbol_k) begin
                    tag = dut.u_sweep.sweep_beam;
                    measured_beams[tag] = array_beams;
                    measured_x[tag] = dut.u_proc.x_index;
                    measured_site[tag] = VARIANT == 1 ? (dut.frame_count + HUB_OFFSET) % 8 : 0;
                    measured_in_steps[tag] = steps_on;
                    if (strobe_x <= sweep_b0 + 288 * (symbol_k - 1)) begin
                        // no strobe since the previous symbol, so the array keeps the previous beam
                        sweep_skipped = sweep_skipped + 1;
                        $sformat(text, "sweep symbol %0d skipped, measured on beams %06h under tag %0d", symbol_k,
                                 array_beams, tag);
                        fail(text);
                    end else if (array_beams !== {4{tag}}) begin
                        $sformat(text, "sweep symbol %0d on beams %06h, tag %0d", symbol_k, array_beams, tag);
                        fail(text);
                    end else if (strobe_x != sweep_b0 + 288 * symbol_k - 32 - lead_copy) begin
                        sweep_late = sweep_late + 1;
                        $sformat(text, "sweep symbol %0d strobed at x %0d, %0d expected with lead %0d", symbol_k,
                                 strobe_x, sweep_b0 + 288 * symbol_k - 32 - lead_copy, lead_copy);
                        fail(text);
                    end else
                        sweep_matched = sweep_matched + 1;
                end

    // One SNR entry of each beam swept during the lead steps, once its table
    // write is certainly done. The beam on the array when it was measured must
    // be the beam of its tag, and the checker compares the entry with the model.
    // The reads take the block entries of chains 0 and 1, because chains 2 and
    // 3 and the noise entry read zero for most beams of this stream, which
    // would leave the model comparison nothing to tell apart.
    integer snr_reads = 0, snr_wrong = 0;
    reg     snr_done [0:63];

    initial
        for (s_index = 0; s_index < 64; s_index = s_index + 1)
            snr_done[s_index] = 1'b0;

    task snr_read_swept(input integer limit);
        integer beam, count;
        reg [3:0]  block;
        reg [31:0] entry;
        integer tries;
        begin
            count = 0;
            for (beam = 0; beam < 64; beam = beam + 1)
                if (count < limit && measured_in_steps[beam] && !snr_done[beam] && measured_x[beam] >= 0 &&
                    dut.u_proc.x_index > measured_x[beam] + 1000) begin
                    block = {3'd0, snr_reads[1]};
                    qspi_write(A_SNR_ADDRESS, {17'd0, measured_site[beam][2:0], 1'b0, snr_reads[0], beam[5:0], block});
                    tries = 0;
                    entry = 32'd0;
                    while (!entry[31] && tries < 4) begin
                        qspi_read(A_SNR_DATA, entry);
                        tries = tries + 1;
                    end
                    expect_value("SNR_DATA READY for a swept beam", entry[31], 1'b1);
                    if (measured_beams[beam] !== {4{beam[5:0]}}) begin
                        snr_wrong = snr_wrong + 1;
                        $sformat(text, "SNR entry of beam %0d chain %0d read back, measured at x %0d on beams %06h",
                                 beam, snr_reads % 2, measured_x[beam], measured_beams[beam]);
                        fail(text);
                    end
                    snr_done[beam] = 1'b1;
                    snr_reads = snr_reads + 1;
                    count = count + 1;
                end
        end
    endtask

    // a STROBE_LEAD write whose value reaches proc a given number of cycles ahead of a sweep decision
    task lead_change(input [6:0] value, input integer symbol, input integer ahead);
        integer target;
        begin
            @(posedge dut.frame_strobe);
            target = dut.u_proc.x_index - 288 + 288 * symbol - 32 - dut.u_sweep.strobe_lead - 106 - ahead;
            // the write commits about 1,120 ns after CS_N falls and reaches proc about 130 ns later
            wait (dut.u_proc.x_index >= target - 125);
            qspi_write(A_STROBE_LEAD, {25'd0, value});
        end
    endtask

    task run_sweep_collisions;
        integer n;
        reg [31:0] value;
        begin
            sweep_checking = 1'b1;

            // the codebook written during the sweep: stored, no word leaves, LOADED stays low
            for (n = 0; n < 8; n = n + 1)
                qspi_write(A_CODEBOOK + 16'd4 * (16'd1024 * n[1:0] + 16'd16 * (16'd4 + n) + n), 32'h0000_2A15 + n);
            wait_frames(1);
            // The synthesized netlist keeps the codebook in block RAM, which has
            // no such array, so its smoke run leaves this look out.
`ifndef NETLIST_BENCH
            for (n = 0; n < 8; n = n + 1)
                case (n[1:0])
                    0: expect_value("codebook entry stored", dut.u_sweep.g_codebook[0].u_ram.memory[64 + 17 * n],
                                    {6'h2A, 6'h15 + n[5:0]});
                    1: expect_value("codebook entry stored", dut.u_sweep.g_codebook[1].u_ram.memory[64 + 17 * n],
                                    {6'h2A, 6'h15 + n[5:0]});
                    2: expect_value("codebook entry stored", dut.u_sweep.g_codebook[2].u_ram.memory[64 + 17 * n],
                                    {6'h2A, 6'h15 + n[5:0]});
                    default: expect_value("codebook entry stored",
                                          dut.u_sweep.g_codebook[3].u_ram.memory[64 + 17 * n],
                                          {6'h2A, 6'h15 + n[5:0]});
                endcase
`endif
            expect_value("phase or gain words during the sweep", load_words, 0);
            qspi_read(A_SWEEP_STATUS, value);
            expect_value("SWEEP_STATUS after codebook writes", value[2:0], 3'b100);

            // STROBE_LEAD raised and lowered shortly ahead of sweep decisions.
            // Each new value waits for the next frame strobe, so no slot is
            // skipped and every swept beam is measured on its own beam.
            steps_on = 1'b1;
            for (n = 0; n < 6; n = n + 1) begin
                lead_change(n[0] ? 7'd32 : 7'd100, 6 + n % 3, (n[0] ? 40 : 20 + 10 * n));
                wait_frames(1);
                snr_read_swept(8);
            end
            steps_on = 1'b0;
            expect_value("STROBE_LEAD raises within reach of a pending sweep decision", lead_reaches >= 2, 1'b1);
            wait_frames(1);
            snr_read_swept(64);
            expect_value("no sweep slot skipped", sweep_skipped, 0);
            expect_value("no SNR entry measured on a wrong beam", snr_wrong, 0);
            expect_value("SNR entries of beams swept during the lead steps", snr_reads >= 32, 1'b1);
            expect_value("sweep symbols checked", sweep_matched >= 20, 1'b1);
            $fdisplay(events, "X %0d %0d collision_checks %0d sweep %0d skipped %0d snr %0d wrong %0d", $time,
                      dut.u_proc.x_index, collision_checks, sweep_matched, sweep_skipped, snr_reads, snr_wrong);
        end
    endtask
