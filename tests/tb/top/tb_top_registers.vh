// Register run: a walk of the register map and QSPI transfers cut short

    // The walk file holds one step a line, "op address value" in hex. Op 0
    // writes the value, op 1 reads, op 2 writes the complement of the last
    // read and op 3 names a phase. The checker judges the reads.
    task register_walk;
        reg [8*256-1:0] path;
        integer file, fields, step;
        reg [31:0] op, address, data, last;
        begin
            if (!$value$plusargs("walk=%s", path)) begin
                fail("the register run needs +walk");
                finish_run;
            end
            file = $fopen(path, "r");
            if (file == 0) begin
                fail("walk file does not open");
                finish_run;
            end
            step = 0;
            last = 32'd0;
            fields = $fscanf(file, "%h %h %h\n", op, address, data);
            while (fields == 3) begin
                case (op)
                    0: qspi_write(address[15:0], data);
                    1: begin
                        qspi_read(address[15:0], last);
                        $fdisplay(events, "A %0d %0d %04h %08h", step, $time, address[15:0], last);
                    end
                    2: qspi_write(address[15:0], ~last);
                    default: $fdisplay(events, "X %0d %0d walk_%0d", $time, dut.u_proc.x_index, data);
                endcase
                step = step + 1;
                fields = $fscanf(file, "%h %h %h\n", op, address, data);
            end
            $fclose(file);
            $fdisplay(events, "X %0d %0d walk_end %0d", $time, dut.u_proc.x_index, step);
        end
    endtask

    // Writes and reads whose CS_N rises in the data phase, each followed by
    // a good transfer. CAPTURE_LENGTH is used because nothing reads it
    // until a capture starts.
    task run_cut_transfers;
        reg [31:0] value;
        begin
            qspi_write(A_CAPTURE_LENGTH, 32'h00123456);
            qspi_cut_write(A_CAPTURE_LENGTH, 32'h00ABCDEF, 7);
            expect_read(A_CAPTURE_LENGTH, 32'h00123456, 32'hFFFFFFFF);
            qspi_cut_write(A_CAPTURE_LENGTH, 32'h00ABCDEF, 1);
            expect_read(A_CAPTURE_LENGTH, 32'h00123456, 32'hFFFFFFFF);
            qspi_cut_read(A_CAPTURE_LENGTH, 3);
            expect_read(A_CAPTURE_LENGTH, 32'h00123456, 32'hFFFFFFFF);
            qspi_cut_read(A_ID, 7);
            qspi_write(A_CAPTURE_LENGTH, 32'h00654321);
            expect_read(A_CAPTURE_LENGTH, 32'h00654321, 32'hFFFFFFFF);
            qspi_cut_write(A_CAPTURE_LENGTH, 32'h00ABCDEF, 4);
            qspi_write(A_CAPTURE_LENGTH, 32'h00000000);
            expect_read(A_CAPTURE_LENGTH, 32'h00000000, 32'hFFFFFFFF);
            expect_read(A_ID, ID, 32'hFFFFFFFF);
            mark("cut_done");
        end
    endtask
