// Capture run: SDRAM captures from the pin and the register, read back through QSPI

    // part content around a capture, for the checker
    task dump_memory(input integer number, input [8*4-1:0] tag, input integer count);
        integer address;
        begin
            for (address = 0; address < count; address = address + 1)
                $fdisplay(memory_log, "M %0d %0s %0d %08h", number, tag, address, sdram.memory[address]);
        end
    endtask

    task capture_setup(input integer chain_number, input integer length);
        begin
            qspi_write(A_CAPTURE_CHAIN, chain_number);
            qspi_write(A_CAPTURE_LENGTH, length);
        end
    endtask

    // The pin rises in the middle of a proc cycle, so the first edge that
    // sees it is the next one. The index logged is that of the cycle before.
    task pin_trigger(input integer number, input integer chain_number, input integer length);
        begin
            @(negedge dut.proc_clk);
            #3 cap_trig = 1'b1;
            $fdisplay(events, "K %0d pin %0d %0d %0d %0d", number, $time, dut.u_proc.x_index, chain_number,
                      length);
            #50 cap_trig = 1'b0;
            #50;
        end
    endtask

    task register_trigger(input integer number, input integer chain_number, input integer length);
        begin
            qspi_write(A_CAPTURE_CONTROL, 32'h00000001);
            $fdisplay(events, "K %0d register %0d %0d %0d %0d", number, $time, dut.u_proc.x_index,
                      chain_number, length);
        end
    endtask

    task capture_status(output [31:0] status);
        begin
            qspi_read(A_CAPTURE_STATUS, status);
        end
    endtask

    task wait_capture(input integer number);
        integer polls;
        reg [31:0] status;
        reg [31:0] words;
        begin
            polls = 0;
            capture_status(status);
            while (status[0] && polls < 200) begin
                #2000;
                capture_status(status);
                polls = polls + 1;
            end
            if (status[0])
                fail("capture still busy after 400 us");
            qspi_read(A_CAPTURE_WORDS, words);
            $fdisplay(events, "J %0d %0d %0d %08h", number, $time, words[23:0], status);
        end
    endtask

    task wait_memory_ready;
        integer polls;
        reg [31:0] status;
        begin
            polls = 0;
            capture_status(status);
            while (!status[1] && polls < 60) begin
                #5000;
                capture_status(status);
                polls = polls + 1;
            end
            if (!status[1])
                fail("MEMORY_READY not set 300 us after the first check");
        end
    endtask

    // one word through CAPTURE_ADDRESS, CAPTURE_STATUS and CAPTURE_DATA
    task read_word(input integer number, input integer address);
        reg [31:0] status, first_status, data;
        integer tries;
        begin
            qspi_write(A_CAPTURE_ADDRESS, address);
            capture_status(status);
            first_status = status;
            tries = 1;
            while (!status[3] && tries < 4) begin
                capture_status(status);
                tries = tries + 1;
            end
            qspi_read(A_CAPTURE_DATA, data);
            $fdisplay(events, "Z %0d %0d %08h %08h %0d", number, address, data, first_status, status[3]);
        end
    endtask

    task run_capture;
        integer n;
        reg [31:0] status;
        begin
            // 600 words of chain 2 from the pin cross the end of the first
            // row, and a second pin edge during the capture is only counted
            capture_setup(2, 600);
            wait_memory_ready;
            mark("memory_ready");
            dump_memory(1, "pre", 608);
            pin_trigger(1, 2, 600);
            #2000;
            pin_trigger(0, 2, 600);
            wait_capture(1);
            dump_memory(1, "post", 608);
            for (n = 0; n < 4; n = n + 1)
                read_word(1, n);
            for (n = 510; n < 514; n = n + 1)
                read_word(1, n);
            for (n = 597; n < 602; n = n + 1)
                read_word(1, n);

            // 7 words of chain 1 from the register end in half a sample
            capture_setup(1, 7);
            dump_memory(2, "pre", 16);
            register_trigger(2, 1, 7);
            wait_capture(2);
            dump_memory(2, "post", 16);
            for (n = 0; n < 9; n = n + 1)
                read_word(2, n);

            // a mem reset in the middle of a capture, with a pin trigger in it
            capture_setup(3, 3000);
            register_trigger(3, 3, 3000);
            #5000;
            capture_status(status);
            #5000;
            mark("excuse_begin");
            domain_reset(2, 1);
            #400;
            pin_trigger(0, 3, 3000);
            #600;
            domain_reset(2, 0);
            wait_memory_ready;
            wait_capture(3);

            // a capture after it
            capture_setup(0, 100);
            dump_memory(4, "pre", 108);
            pin_trigger(4, 0, 100);
            wait_capture(4);
            dump_memory(4, "post", 108);
            read_word(4, 0);
            read_word(4, 1);
            read_word(4, 99);
            read_word(4, 100);
            wait_frames(1);
            mark("excuse_end");

            // a proc reset in the middle of a capture, and a pin trigger in
            // the second cycle after its release
            // The reset falls before the frame's descriptor, as in the reset_proc
            // run, and away from the engine's reads of the channel buffer.
            capture_setup(2, 3000);
            dump_memory(5, "pre", 3008);
            @(posedge dut.frame_strobe);
            register_trigger(5, 2, 3000);
            capture_status(status);
            #2500;
            mark("excuse_begin");
            domain_reset(0, 1);
            #1500;
            domain_reset(0, 0);
            @(negedge dut.proc_rst);
            @(posedge dut.proc_clk);
            #3 cap_trig = 1'b1;
            $fdisplay(events, "K 0 early %0d %0d 2 3000", $time, dut.u_proc.x_index);
            #50 cap_trig = 1'b0;
            wait_capture(5);
            dump_memory(5, "post", 3008);
            qspi_read(A_CAPTURE_WORDS, status);
            read_word(5, 0);
            if (status[23:0] > 0)
                read_word(5, status[23:0] - 1);
            read_word(5, status[23:0]);
            read_word(5, status[23:0] + 1);
            wait_lock;
            wait_frames(1);
            mark("excuse_end");

            // and one after that
            capture_setup(2, 10);
            dump_memory(6, "pre", 16);
            pin_trigger(6, 2, 10);
            wait_capture(6);
            dump_memory(6, "post", 16);
            read_word(6, 0);
            read_word(6, 9);
            read_word(6, 10);
        end
    endtask
