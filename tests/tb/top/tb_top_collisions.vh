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

    // Sweep: the array beam against the front's tag at the body start of every
    // sweep symbol, with the slots that a STROBE_LEAD change skipped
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

    always @(posedge bf_load[0]) begin
        #0.5;
        array_beams = bf_selected;
        array_known = 1'b1;
        strobe_x = dut.u_proc.x_index;
    end

    // slot decisions and skips of the sequencer, by symbol
    reg [NSYM-1:0] skipped = 0;
    integer        decided_lead [0:NSYM-1];
    integer        sweep_b0 = -1;
    reg            sweep_watch = 1'b0;
    integer        sweep_matched = 0, sweep_skipped = 0, sweep_late = 0;
    integer        lead_used_old = 0, lead_used_new = 0;
    integer        lead_now = 32;
    integer        symbol_k;

    always @(negedge dut.proc_clk) begin
        if (dut.u_sweep.slot_passed)
            skipped[dut.u_sweep.symbol] = 1'b1;
        if (dut.u_sweep.slot_now)
            decided_lead[dut.u_sweep.symbol] = dut.u_sweep.strobe_lead;
        if (dut.u_sweep.frame_strobe) begin
            sweep_watch = dut.u_sweep.timed && dut.u_sweep.locked;
            sweep_b0 = dut.u_proc.x_index - 288;
            skipped = 0;
        end
    end

    // only in the sweep collision run, where nothing else disturbs the slots
    reg sweep_checking = 1'b0;

    always @(negedge dut.proc_clk)
        if (sweep_checking && sweep_watch && dut.proc_sweep_enable)
            for (symbol_k = 5; symbol_k < NSYM; symbol_k = symbol_k + 1)
                if (dut.u_proc.x_index == sweep_b0 + 288 * symbol_k) begin
                    if (skipped[symbol_k]) begin
                        // no strobe since the previous slot, so the array keeps the previous beam
                        sweep_skipped = sweep_skipped + 1;
                        if (strobe_x > sweep_b0 + 288 * symbol_k - 288)
                            fail("a skipped sweep slot was strobed");
                    end else if (array_beams !== {4{dut.u_sweep.sweep_beam}}) begin
                        $sformat(text, "sweep symbol %0d on beams %06h, tag %0d", symbol_k, array_beams,
                                 dut.u_sweep.sweep_beam);
                        fail(text);
                    end else if (strobe_x != sweep_b0 + 288 * symbol_k - 32 - decided_lead[symbol_k]) begin
                        sweep_late = sweep_late + 1;
                        $sformat(text, "sweep symbol %0d strobed at x %0d, %0d expected with lead %0d", symbol_k,
                                 strobe_x, sweep_b0 + 288 * symbol_k - 32 - decided_lead[symbol_k],
                                 decided_lead[symbol_k]);
                        fail(text);
                    end else
                        sweep_matched = sweep_matched + 1;
                end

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
        integer n, skips;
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

            // STROBE_LEAD raised and lowered across sweep decisions: a raise that
            // reaches proc less than the raise ahead of the decision skips that slot
            skips = sweep_skipped;
            for (n = 0; n < 6; n = n + 1) begin
                lead_change(n[0] ? 7'd32 : 7'd100, 6 + n % 3, (n[0] ? 40 : 20 + 10 * n));
                wait_frames(1);
            end
            expect_value("a sweep slot skipped by a STROBE_LEAD raise", sweep_skipped > skips, 1'b1);
            wait_frames(1);
            expect_value("sweep symbols checked", sweep_matched >= 20, 1'b1);
            $fdisplay(events, "X %0d %0d collision_checks %0d sweep %0d skipped %0d", $time, dut.u_proc.x_index,
                      collision_checks, sweep_matched, sweep_skipped);
        end
    endtask
