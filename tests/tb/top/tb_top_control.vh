// Converter control SPI and interrupt runs

    localparam [15:0] A_CONV_SPI_COMMAND = 16'h0110;
    localparam [15:0] A_CONV_SPI_STATUS = 16'h0114;
    localparam [15:0] A_IRQ_STATUS = 16'h0118;
    localparam [15:0] A_IRQ_ENABLE = 16'h011C;
    localparam [15:0] A_IRQ_CLEAR = 16'h0120;

    // a command, then CONV_SPI_STATUS until BUSY is clear
    task conv_spi(input [31:0] command);
        reg [31:0] status;
        integer polls;
        begin
            qspi_write(A_CONV_SPI_COMMAND, command);
            polls = 0;
            status = 32'h00000100;
            while (status[8] && polls < 8) begin
                qspi_read(A_CONV_SPI_STATUS, status);
                polls = polls + 1;
            end
            if (status[8])
                fail("CONV_SPI_STATUS still busy after eight reads");
        end
    endtask

    // The examples of the interface specification, a command while BUSY is
    // one, and a converter reached while its lane clock is stopped. The stop
    // is marked, not logged as a lane event, because the rejoin that follows
    // is judged in the lane runs.
    task run_converter_spi;
        reg [31:0] status;
        begin
            conv_spi(32'h02001405);
            conv_spi(32'h02801400);
            conv_spi(32'h00800100);

            qspi_write(A_CONV_SPI_COMMAND, 32'h01002233);
            qspi_write(A_CONV_SPI_COMMAND, 32'h03004455);
            qspi_read(A_CONV_SPI_STATUS, status);
            qspi_read(A_CONV_SPI_STATUS, status);
            conv_spi(32'h03804400);
            conv_spi(32'h01802200);

            chain = 1;
            @(posedge dut.frame_strobe);
            #1000;
            conv_stop[chain] = 1'b1;
            mark("clock_stop");
            #1000;
            conv_spi(32'h010123A5);
            conv_spi(32'h01812300);
            expect_read(A_STATUS, 32'h00700221, 32'h007002F1);
            conv_stop[chain] = 1'b0;
            mark("clock_start");
            wait_frames(2);
            mark("converter_spi_done");
        end
    endtask

    // One source at a time: its bit is raised with IRQ_ENABLE at zero, so
    // irq_n must stay high, then enabled, then cleared.
    reg [8*40-1:0] irq_name;

    task irq_begin(input integer number);
        begin
            $sformat(irq_name, "irq_%0d", number);
            mark(irq_name);
            qspi_write(A_IRQ_CLEAR, 32'h1 << number);
        end
    endtask

    task irq_finish(input integer number);
        reg [31:0] status;
        begin
            qspi_read(A_IRQ_STATUS, status);
            qspi_write(A_IRQ_ENABLE, 32'h1 << number);
            #400;
            qspi_read(A_IRQ_STATUS, status);
            qspi_write(A_IRQ_CLEAR, 32'h1 << number);
            #400;
            qspi_read(A_IRQ_STATUS, status);
            qspi_write(A_IRQ_ENABLE, 32'h0);
            mark("irq_end");
        end
    endtask

    // IRQ_STATUS bit 19 at each frame strobe, for at most six frames
    task wait_rejoin_moved;
        reg [31:0] status;
        integer polls;
        begin
            polls = 0;
            status = 32'd0;
            while (!status[19] && polls < 6) begin
                qspi_read(A_IRQ_STATUS, status);
                if (!status[19])
                    wait_frames(1);
                polls = polls + 1;
            end
            if (!status[19])
                fail("REJOIN_MOVED not raised within six frames of the late return");
        end
    endtask

    // A capture FIFO overflow and a link order error cannot be caused from
    // the pins, so their events are forced for one reg cycle where the status
    // crossings deliver them to the register file. The lane FIFO errors are
    // forced the same way to keep this run short, and the lane_stop run
    // raises them from the pins.
    task force_proc_event(input [15:0] event_bits);
        begin
            @(negedge dut.reg_clk);
            force dut.u_host.proc_events = event_bits;
            @(negedge dut.reg_clk);
            release dut.u_host.proc_events;
        end
    endtask

    // Chain 0 is lost first and rejoins while the sources that need no
    // frame timing go through, and chains 1 to 3 are lost together after it,
    // so a reference chain is always there for the rejoin.
    task run_interrupts;
        integer n;
        begin
            qspi_write(A_IRQ_CLEAR, 32'h000FFFFF);

            // LANE_LOST and LANE_ERROR of chain 0
            irq_begin(0);
            irq_begin(4);
            qspi_write(A_SOFT_RESET, 32'h00000010);
            #1500;
            qspi_write(A_SOFT_RESET, 32'h0);
            irq_finish(0);
            irq_finish(4);

            // REJOIN_MOVED: chain 2 comes back a sample late, as in the
            // drop_stop run, and is moved by the running deskew while the
            // next sources go through. Until the move it sits a sample off,
            // which drop_stop judges, so the checker leaves its air offset
            // out between the late marks.
            irq_begin(19);
            chain = 2;
            @(posedge dut.frame_strobe);
            #3000;
            mark("late_begin_2");
            conv_stop[chain] = 1'b1;
            #4000;
            conv_late[chain] = 1'b1;
            conv_stop[chain] = 1'b0;

            // CONV_SPI_DONE
            irq_begin(18);
            conv_spi(32'h00001000);
            irq_finish(18);

            // LINK_ERROR, forced
            irq_begin(17);
            @(negedge dut.reg_clk);
            force dut.u_host.mem_events = 1'b1;
            @(negedge dut.reg_clk);
            release dut.u_host.mem_events;
            irq_finish(17);

            // FIFO_ERROR and CAPTURE_OVERFLOW, forced
            for (n = 8; n < 12; n = n + 1) begin
                irq_begin(n);
                force_proc_event(16'h0010 << (n - 8));
                irq_finish(n);
            end
            irq_begin(15);
            force_proc_event(16'h0100);
            irq_finish(15);

            // REJOIN_MOVED once the move is decided, then its STATUS bit
            wait_rejoin_moved;
            irq_finish(19);
            expect_read(A_STATUS, 32'h00020000, 32'h00020000);
            qspi_write(A_STATUS_CLEAR, 32'h00020000);
            expect_read(A_STATUS, 32'h00000000, 32'h00020000);

            // LANE_LOST and LANE_ERROR of chains 1 to 3 together
            wait_frames(1);
            mark("late_end_2");
            for (n = 1; n < 4; n = n + 1) begin
                irq_begin(n);
                irq_begin(n + 4);
            end
            qspi_write(A_SOFT_RESET, 32'h000000E0);
            #1500;
            qspi_write(A_SOFT_RESET, 32'h0);
            for (n = 1; n < 4; n = n + 1) begin
                irq_finish(n);
                irq_finish(n + 4);
            end

            // WEIGHT_STALL from a mem reset that holds the FIFO with a record
            // waiting, which is bounded in time, unlike the hub's stalls on
            // its small FIFO
            irq_begin(16);
            wait_records;
            mark("excuse_begin");
            domain_reset(2, 1);
            #1200;
            wait (dut.weight_valid);
            @(posedge dut.mem_clk);
            domain_reset(2, 0);
            irq_finish(16);
            mark("excuse_end");

            // CAPTURE_DONE
            irq_begin(14);
            wait_memory_ready;
            capture_setup(1, 10);
            register_trigger(1, 1, 10);
            wait_capture(1);
            irq_finish(14);

            // FRAME_MISSED on the first frame with every chain masked, and
            // LOCK_LOST on the fourth
            mark("excuse_begin");
            irq_begin(12);
            irq_begin(13);
            @(posedge dut.frame_strobe);
            qspi_write(A_CHAIN_MASK, 32'h0000000F);
            @(posedge dut.frame_strobe);
            irq_finish(12);
            wait (!dut.locked);
            irq_finish(13);
            qspi_write(A_CHAIN_MASK, 32'h0);
            wait_lock;
            wait_frames(1);
            mark("excuse_end");
        end
    endtask
