// x32 SDR SDRAM model that checks every command against the SDRAM capture rules
`timescale 1ns / 1ps
`default_nettype none

module sdram_spec_model #(
    parameter integer INIT_WAIT = 25600,
    parameter integer STORE_LOG2 = 18
) (
    input  wire        clk,
    input  wire        cke,
    input  wire        cs_n,
    input  wire        ras_n,
    input  wire        cas_n,
    input  wire        we_n,
    input  wire [1:0]  ba,
    input  wire [12:0] a,
    input  wire [3:0]  dqm,
    input  wire [31:0] dq_in,
    output reg  [31:0] dq_out
);

    // controller figures of the timing table, in clock cycles
    localparam integer T_RCD = 3;
    localparam integer T_RP = 3;
    localparam integer T_RAS = 7;
    localparam integer T_RC = 11;
    localparam integer T_RFC = 9;
    localparam integer T_WR = 2;
    localparam integer T_MRD = 4;
    localparam integer REFRESH_MAX = 957;
    localparam integer INIT_REFRESHES = 8;
    localparam integer CAS_LATENCY = 3;
    localparam [12:0] MODE = 13'h037;

    // part figures in ns
    localparam real T_IS = 1.5;
    localparam real T_IH = 0.8;
    localparam real T_AC = 5.4;
    localparam real T_OH = 2.5;

    localparam [3:0] C_NOP = 4'b0111, C_ACTIVE = 4'b0011, C_READ = 4'b0101, C_WRITE = 4'b0100,
                     C_TERMINATE = 4'b0110, C_PRECHARGE = 4'b0010, C_REFRESH = 4'b0001, C_MODE = 4'b0000;

    integer errors = 0;
    reg trace = 1'b0;
    initial trace = $test$plusargs("trace");
    integer cycle = 0;

    task fail(input [8*96-1:0] text);
        begin
            errors = errors + 1;
            if (errors <= 40)
                $display("%0.1f ns SDRAM MODEL ERROR: %0s", $realtime, text);
        end
    endtask

    // storage, indexed by {bank, row low bits, column} with the upper row bits as a tag
    localparam integer ROW_LOW = STORE_LOG2 - 11;
    reg [31:0] store [0:(1 << STORE_LOG2) - 1];
    reg [11 - ROW_LOW:0] store_tag [0:(1 << STORE_LOG2) - 1];

    function [STORE_LOG2-1:0] slot(input [1:0] bank, input [11:0] row, input [8:0] column);
        slot = {bank, row[ROW_LOW-1:0], column};
    endfunction

    function [31:0] fill(input [1:0] bank, input [11:0] row, input [8:0] column);
        fill = 32'hC0DE0000 ^ {bank, row, column, 9'h0} ^ {23'h0, column};
    endfunction

    function [31:0] peek(input [1:0] bank, input [11:0] row, input [8:0] column);
        reg [STORE_LOG2-1:0] index;
        begin
            index = slot(bank, row, column);
            if (store_tag[index] === row[11:ROW_LOW])
                peek = store[index];
            else
                peek = fill(bank, row, column);
        end
    endfunction

    integer i;
    initial begin
        for (i = 0; i < (1 << STORE_LOG2); i = i + 1)
            store_tag[i] = {(12 - ROW_LOW){1'bx}};
        dq_out = 32'bz;
    end

    // write events for the testbench
    event wrote;
    reg [1:0] write_bank;
    reg [11:0] write_row;
    reg [8:0] write_column;
    reg [31:0] write_word;
    realtime write_time;
    integer writes = 0;

    event activated;
    event write_started;
    event mode_loaded;
    realtime mode_time;
    integer refreshes = 0;
    integer longest_refresh_interval = 0;
    integer reads = 0;

    // setup and hold of every input at the part
    realtime last_edge = -100.0;
    realtime last_change = -100.0;
    realtime last_dq_change = -100.0;

    always @(cke or cs_n or ras_n or cas_n or we_n or ba or a or dqm) begin
        last_change = $realtime;
        if ($realtime - last_edge < T_IH && $realtime > 50.0)
            fail("command, address or DQM changed inside tIH after the clock edge");
    end

    always @(dq_in) begin
        last_dq_change = $realtime;
    end

    // bank and burst state
    reg        open [0:3];
    reg [11:0] open_row [0:3];
    integer    active_cycle [0:3];
    integer    precharge_cycle [0:3];
    integer    last_data_cycle [0:3];
    integer    refresh_cycle = -100000;
    integer    mode_cycle = -100000;
    integer    any_precharge_cycle = -100000;

    // initialization: 0 waiting after power-up, 1 waiting for PRECHARGE ALL,
    // 2 counting refreshes, 3 ready
    integer init_state = 0;
    integer init_refreshes = 0;
    integer cke_cycles = 0;
    reg     first_init = 1'b1;
    reg     cke_seen = 1'b0;

    reg        writing = 1'b0;
    reg [1:0]  burst_bank;
    reg [8:0]  burst_column;
    reg        mask_run_over;
    integer    burst_start;

    reg        reading = 1'b0;
    reg [1:0]  read_bank;
    reg [11:0] read_row;
    reg [8:0]  read_column;
    integer    read_cycle;
    integer    read_last;
    integer    read_words;

    reg        driving = 1'b0;

    initial begin
        for (i = 0; i < 4; i = i + 1) begin
            open[i] = 1'b0;
            active_cycle[i] = -100000;
            precharge_cycle[i] = -100000;
            last_data_cycle[i] = -100000;
        end
    end

    function busy_banks(input dummy);
        busy_banks = open[0] | open[1] | open[2] | open[3];
    endfunction

    task end_write_burst;
        writing = 1'b0;
    endtask

    task end_read_burst(input integer at);
        begin
            if (reading && read_last > at + CAS_LATENCY - 1)
                read_last = at + CAS_LATENCY - 1;
        end
    endtask

    reg [3:0] command;
    reg [8*96-1:0] text;

    always @(posedge clk) begin
        cycle = cycle + 1;
        last_edge = $realtime;
        if ($realtime - last_change < T_IS && $realtime > 50.0)
            fail("command, address or DQM changed inside tIS before the clock edge");
        command = {cs_n, ras_n, cas_n, we_n};
        if (cs_n === 1'b1)
            command = C_NOP;

        if (cke !== 1'b1) begin
            // clock suspended: the part ignores its inputs and must be initialized again
            if (cke !== 1'b0)
                fail("CKE unknown");
            if (cke_seen) begin
                init_state = 1;
                init_refreshes = 0;
                first_init = 1'b0;
                refresh_cycle = -100000;
            end
            cke_cycles = 0;
            writing = 1'b0;
            reading = 1'b0;
        end else begin
            cke_seen = 1'b1;
            cke_cycles = cke_cycles + 1;
            if (^{cs_n, ras_n, cas_n, we_n} === 1'bx && cs_n !== 1'b1)
                fail("command lines unknown");
            if (a[12] !== 1'b0)
                fail("sd_a[12] not low");

            // write burst data, one word per clock from the WRITE on
            if (writing) begin
                if (command == C_PRECHARGE && dqm == 4'b0000)
                    fail("write data with DQM low at the PRECHARGE edge");
                if (command == C_PRECHARGE || command == C_TERMINATE || command == C_READ || command == C_WRITE)
                    end_write_burst;
            end
            if (command == C_WRITE) begin
                writing = 1'b1;
                burst_bank = ba;
                burst_column = a[8:0];
                mask_run_over = 1'b0;
                burst_start = cycle;
            end
            if (writing) begin
                if (dqm == 4'b0000) begin
                    if (mask_run_over)
                        fail("DQM low again inside a burst after it went high");
                    if (cycle > burst_start && burst_column == 9'd0)
                        fail("write burst wrapped past column 511");
                    if ($realtime - last_dq_change < T_IS)
                        fail("write data changed inside tIS");
                    if (^dq_in === 1'bx)
                        fail("write data unknown");
                    store[slot(burst_bank, open_row[burst_bank], burst_column)] = dq_in;
                    store_tag[slot(burst_bank, open_row[burst_bank], burst_column)] = open_row[burst_bank][11:ROW_LOW];
                    last_data_cycle[burst_bank] = cycle;
                    write_bank = burst_bank;
                    write_row = open_row[burst_bank];
                    write_column = burst_column;
                    write_word = dq_in;
                    write_time = $realtime;
                    writes = writes + 1;
                    -> wrote;
                end else if (dqm == 4'b1111) begin
                    mask_run_over = 1'b1;
                end else begin
                    fail("partial byte mask in a write burst");
                end
                burst_column = burst_column + 9'd1;
            end else if (dqm !== 4'b1111 && dqm !== 4'b0000) begin
                fail("DQM unknown or partial outside a burst");
            end

            // commands
            if (command != C_NOP && init_state != 3) begin
                if (init_state == 0) begin
                    if (command == C_PRECHARGE && a[10]) begin
                        if (first_init && cke_cycles < INIT_WAIT)
                            fail("power-up wait shorter than INIT_WAIT");
                        $display("%0.1f ns SDRAM model: PRECHARGE ALL after %0d clocks with CKE high", $realtime, cke_cycles - 1);
                        init_state = 2;
                        init_refreshes = 0;
                    end else
                        fail("command other than PRECHARGE ALL ends the power-up wait");
                end else if (init_state == 1) begin
                    if (command == C_PRECHARGE && a[10]) begin
                        init_state = 2;
                        init_refreshes = 0;
                    end else
                        fail("initialization after a clock suspend does not start with PRECHARGE ALL");
                end else if (init_state == 2) begin
                    if (command == C_REFRESH) begin
                        init_refreshes = init_refreshes + 1;
                    end else if (command == C_MODE) begin
                        if (init_refreshes != INIT_REFRESHES) begin
                            $sformat(text, "%0d refreshes before LOAD MODE REGISTER, %0d expected", init_refreshes, INIT_REFRESHES);
                            fail(text);
                        end
                        init_state = 3;
                    end else
                        fail("command other than AUTO REFRESH or LOAD MODE REGISTER during initialization");
                end
            end else if (command != C_NOP && init_state == 3 && command == C_MODE) begin
                fail("LOAD MODE REGISTER outside initialization");
            end

            if (command != C_NOP && cycle - mode_cycle < T_MRD)
                fail("tMRD: command too soon after LOAD MODE REGISTER");
            if (command != C_NOP && cycle - refresh_cycle < T_RFC)
                fail("tRFC: command too soon after AUTO REFRESH");

            if (trace && command != C_NOP)
                $display("%0.1f ns SDRAM model: clock %0d command %b bank %0d a %h dqm %h", $realtime, cycle, command, ba, a, dqm);

            case (command)
                C_ACTIVE: begin
                    if (init_state != 3)
                        fail("ACTIVE before initialization");
                    if (open[ba])
                        fail("ACTIVE to an open bank");
                    if (busy_banks(1'b0))
                        fail("a second bank opened while one is open");
                    if (cycle - precharge_cycle[ba] < T_RP)
                        fail("tRP: ACTIVE too soon after PRECHARGE");
                    if (cycle - active_cycle[ba] < T_RC)
                        fail("tRC: ACTIVE too soon after the previous ACTIVE of the bank");
                    open[ba] = 1'b1;
                    open_row[ba] = a[11:0];
                    active_cycle[ba] = cycle;
                    -> activated;
                end
                C_WRITE, C_READ: begin
                    if (!open[ba])
                        fail("READ or WRITE to a closed bank");
                    if (cycle - active_cycle[ba] < T_RCD)
                        fail("tRCD: READ or WRITE too soon after ACTIVE");
                    if (a[10])
                        fail("auto precharge with a full-page burst");
                    if (command == C_WRITE) begin
                        end_read_burst(cycle);
                        -> write_started;
                    end else begin
                        end_read_burst(cycle);
                        reading = 1'b1;
                        read_bank = ba;
                        read_row = open_row[ba];
                        read_column = a[8:0];
                        read_cycle = cycle;
                        read_last = 32'h7fffffff;
                        read_words = 0;
                        reads = reads + 1;
                    end
                end
                C_TERMINATE: begin
                    end_read_burst(cycle);
                end
                C_PRECHARGE: begin
                    for (i = 0; i < 4; i = i + 1)
                        if (a[10] || ba == i) begin
                            if (open[i] && cycle - active_cycle[i] < T_RAS)
                                fail("tRAS: PRECHARGE too soon after ACTIVE");
                            if (open[i] && cycle - last_data_cycle[i] < T_WR)
                                fail("tWR: PRECHARGE too soon after the last write data");
                            if (reading && read_bank == i)
                                end_read_burst(cycle);
                            open[i] = 1'b0;
                            precharge_cycle[i] = cycle;
                        end
                    any_precharge_cycle = cycle;
                end
                C_REFRESH: begin
                    if (busy_banks(1'b0))
                        fail("AUTO REFRESH with a bank open");
                    if (cycle - any_precharge_cycle < T_RP)
                        fail("tRP: AUTO REFRESH too soon after PRECHARGE");
                    if (init_state == 3 && cycle - refresh_cycle > longest_refresh_interval)
                        longest_refresh_interval = cycle - refresh_cycle;
                    if (init_state == 3 && cycle - refresh_cycle > REFRESH_MAX) begin
                        $sformat(text, "AUTO REFRESH %0d clocks after the previous one, at most %0d", cycle - refresh_cycle, REFRESH_MAX);
                        fail(text);
                    end
                    refresh_cycle = cycle;
                    refreshes = refreshes + 1;
                end
                C_MODE: begin
                    if (busy_banks(1'b0))
                        fail("LOAD MODE REGISTER with a bank open");
                    if (cycle - any_precharge_cycle < T_RP)
                        fail("tRP: LOAD MODE REGISTER too soon after PRECHARGE");
                    if (a !== MODE || ba !== 2'b00)
                        fail("mode register value is not 0x037");
                    mode_cycle = cycle;
                    mode_time = $realtime;
                    -> mode_loaded;
                end
                default: ;
            endcase

            // a refresh that never comes
            if (init_state == 3 && refresh_cycle > 0 && cycle - refresh_cycle == 2 * REFRESH_MAX)
                fail("no AUTO REFRESH for twice the refresh interval");
        end

        // read data: word i of a READ at clock r is sampled by the controller side
        // at clock r + CL + i, valid from tAC after clock r + CL - 1 + i until tOH after the next
        if (reading && cycle + 1 >= read_cycle + CAS_LATENCY) begin
            if (cycle + 1 <= read_last) begin
                dq_out <= #(T_OH) 32'bx;
                dq_out <= #(T_AC) peek(read_bank, read_row, read_column);
                read_column = read_column + 9'd1;
                read_words = read_words + 1;
                driving = 1'b1;
            end else begin
                if (read_words != 1) begin
                    $sformat(text, "READ returned %0d words, exactly one expected", read_words);
                    fail(text);
                end
                reading = 1'b0;
                dq_out <= #(T_OH) 32'bz;
            end
        end else if (!reading && driving) begin
            driving = 1'b0;
            dq_out <= #(T_OH) 32'bz;
        end
    end

endmodule
`default_nettype wire
