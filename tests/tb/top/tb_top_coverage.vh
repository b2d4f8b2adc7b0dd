// Runs for the RTL lines that the other runs leave unreached

    // engine frames held and replaced
    integer frames_held = 0;
    integer frames_replaced = 0;

    always @(negedge dut.prec_clk) begin
        if (dut.u_prec.hold_go)
            frames_held = frames_held + 1;
        if (dut.prec_frame_dropped)
            frames_replaced = frames_replaced + 1;
    end

    // A mem soft reset over three frames keeps the weight FIFO from taking
    // records, so the engine waits in its frame while two more descriptors
    // arrive. The first is held, the second replaces it, and the engine must
    // go on with the newest frame once mem is back.
    task run_engine_hold;
        reg [31:0] value;
        begin
            wait_records;
            mark("excuse_begin");
            qspi_write(A_SOFT_RESET, 32'h00000004);
            expect_read(A_SOFT_RESET, 32'h00000004, 32'hFFFFFFFF);
            wait_frames(3);
            if (frames_held < 2)
                fail("the engine held fewer than two descriptors while the weight FIFO was in reset");
            if (frames_replaced < 1)
                fail("no held frame was replaced by a newer one");
            qspi_write(A_SOFT_RESET, 32'h0);
            wait_frames(3);
            mark("excuse_end");
            qspi_read(A_LINK_FRAMES, value);
            if (value == 32'd0)
                fail("LINK_FRAMES still zero two frames after the mem soft reset");
            $fdisplay(events, "X %0d %0d engine_hold held %0d replaced %0d", $time, dut.u_proc.x_index,
                      frames_held, frames_replaced);
        end
    endtask

    // part content, compared before and after a capture that must write nothing
    reg [31:0] part_before [0:15];

    task keep_part;
        integer address;
        begin
            for (address = 0; address < 16; address = address + 1)
                part_before[address] = sdram.memory[address];
        end
    endtask

    task expect_part_kept(input [8*40-1:0] name);
        integer address;
        begin
            for (address = 0; address < 16; address = address + 1)
                if (sdram.memory[address] !== part_before[address]) begin
                    $sformat(text, "%0s: word %0d of the part changed", name, address);
                    fail(text);
                end
        end
    endtask

    task expect_idle_capture(input [8*40-1:0] name);
        reg [31:0] status;
        begin
            #2000;
            capture_status(status);
            if (status[2:0] !== 3'b010) begin
                $sformat(text, "%0s: CAPTURE_STATUS %08h, BUSY or OVERFLOW set", name, status);
                fail(text);
            end
            expect_read(A_CAPTURE_WORDS, 32'd0, 32'h00FFFFFF);
            expect_part_kept(name);
        end
    endtask

    // A write followed by 24 more nibbles, and a read clocked for 24 more,
    // which the port must ignore. Either transfer runs past the 32 clocks
    // where the port's clock count stops.
    localparam EXTRA_NIBBLES = 24;

    task qspi_long_write(input [15:0] address, input [31:0] value, input [31:0] extra);
        integer n;
        begin
            qspi_command(8'h02, address);
            for (n = 7; n >= 0; n = n - 1)
                qspi_nibble(value[4*n +: 4]);
            for (n = 0; n < EXTRA_NIBBLES; n = n + 1)
                qspi_nibble(extra[4*(7-n%8) +: 4]);
            qspi_end;
            $fdisplay(events, "W %0d %04h %08h %0d %0d %0d", $time, address, value, dut.u_proc.x_index,
                      $rtoi(sck_rise_time), sck_rise_index);
        end
    endtask

    task qspi_long_read(input [15:0] address, input [31:0] expected);
        integer n;
        reg [31:0] value;
        reg [3:0] tail;
        begin
            qspi_command(8'h0B, address);
            master_oe = 1'b0;
            repeat (2) begin
                #(HALF) qspi_sck = 1'b1;
                #(HALF) qspi_sck = 1'b0;
            end
            for (n = 7; n >= 0; n = n - 1) begin
                #(HALF) qspi_sck = 1'b1;
                value[4*n +: 4] = qspi_io;
                #(HALF) qspi_sck = 1'b0;
            end
            tail = 4'h0;
            for (n = 0; n < EXTRA_NIBBLES; n = n + 1) begin
                #(HALF) qspi_sck = 1'b1;
                tail = tail | qspi_io;
                #(HALF) qspi_sck = 1'b0;
            end
            qspi_end;
            $fdisplay(events, "Q %0d %04h %08h %0d", $time, address, value, dut.u_proc.x_index);
            if (value !== expected || tail !== 4'h0) begin
                $sformat(text, "long read of %04h gave %08h and %h after the data, expected %08h and zeros",
                         address, value, tail, expected);
                fail(text);
            end
        end
    endtask

    // Captures of length zero from the register and from the pin, then
    // transfers longer than a register access.
    task run_host_edges;
        reg [31:0] status, ignored;
        begin
            wait_memory_ready;
            capture_status(ignored);

            capture_setup(3, 0);
            keep_part;
            qspi_write(A_CAPTURE_CONTROL, 32'h00000001);
            expect_idle_capture("register capture of length 0");

            capture_setup(1, 0);
            keep_part;
            @(negedge dut.proc_clk);
            #3 cap_trig = 1'b1;
            #50 cap_trig = 1'b0;
            expect_idle_capture("pin capture of length 0");

            capture_status(status);
            if (status[31:16] !== ignored[31:16])
                fail("a capture of length 0 counted as an ignored trigger");

            qspi_long_write(A_CAPTURE_LENGTH, 32'h00000123, 32'h00ABCDEF);
            expect_read(A_CAPTURE_LENGTH, 32'h00000123, 32'hFFFFFFFF);
            qspi_long_read(A_CAPTURE_LENGTH, 32'h00000123);
            qspi_long_read(A_ID, ID);
            qspi_write(A_CAPTURE_LENGTH, 32'h0);
            mark("host_edges_done");
        end
    endtask
