// bte_sweep with a model of the receive front and the host; logs events for check_sweep.py
`timescale 1ns / 1ps
`default_nettype none
module tb_sweep;

    parameter FRAME_LEN = 2880;
    parameter NSYM = 9;
    parameter SCENARIO = 0;

    reg clk = 1'b0;
    reg reg_clk = 1'b0;
    always #5 clk = ~clk;
    initial begin
        #3;
        forever #10 reg_clk = ~reg_clk;
    end

    reg         rst = 1'b1;
    reg         reg_rst = 1'b1;
    reg  [15:0] x_index = 16'd0;
    reg         frame_strobe = 1'b0;
    reg         locked = 1'b0;
    reg  [5:0]  sweep_beam = 6'd0;
    reg         sweep_enable = 1'b0;
    reg  [23:0] serve_beam = 24'd0;
    reg  [6:0]  strobe_lead = 7'd32;
    reg         codebook_write_enable = 1'b0;
    reg  [11:0] codebook_write_address = 12'd0;
    reg  [11:0] codebook_write_data = 12'd0;
    reg         codebook_load_toggle = 1'b0;

    wire        codebook_loaded, codebook_busy, timed;
    wire [3:0]  bf_sclk, bf_mosi, bf_cs_n, bf_load;

    bte_sweep #(.FRAME_LEN(FRAME_LEN), .NSYM(NSYM)) dut (
        .clk(clk),
        .rst(rst),
        .x_index(x_index),
        .frame_strobe(frame_strobe),
        .locked(locked),
        .sweep_beam(sweep_beam),
        .sweep_enable(sweep_enable),
        .serve_beam(serve_beam),
        .strobe_lead(strobe_lead),
        .reg_clk(reg_clk),
        .reg_rst(reg_rst),
        .codebook_write_enable(codebook_write_enable),
        .codebook_write_address(codebook_write_address),
        .codebook_write_data(codebook_write_data),
        .codebook_load_toggle(codebook_load_toggle),
        .codebook_loaded(codebook_loaded),
        .codebook_busy(codebook_busy),
        .timed(timed),
        .bf_sclk(bf_sclk),
        .bf_mosi(bf_mosi),
        .bf_cs_n(bf_cs_n),
        .bf_load(bf_load),
        .bf_miso(4'h0)
    );

    // Front model
    integer log;
    integer cycle = 0;
    reg         stream = 1'b0;
    reg         front_on = 1'b0;
    reg         lose_lock = 1'b0;
    reg         jitter = 1'b0;
    reg  [15:0] next_b0 = 16'd0;
    reg  [15:0] frame_b0 = 16'd0;
    reg         frame_known = 1'b0;
    integer     seed = 7;
    integer     k;
    integer     offset;
    wire [15:0] frame_position = x_index - frame_b0;

    always @(posedge clk) begin
        cycle <= cycle + 1;
        frame_strobe <= 1'b0;
        if (rst) begin
            x_index <= 16'd0;
            sweep_beam <= 6'd0;
            frame_known <= 1'b0;
            locked <= 1'b0;
        end else begin
            if (stream)
                x_index <= x_index + 16'd1;

            // frame_strobe is high in the cycle in which x_index = b0 + 288
            if (front_on && stream && x_index + 16'd1 == next_b0 + 16'd288) begin
                frame_strobe <= 1'b1;
                locked <= !lose_lock;
                frame_b0 <= next_b0;
                frame_known <= 1'b1;
                if (lose_lock)
                    front_on <= 1'b0;
                offset = jitter ? ($unsigned($random(seed)) % 7) - 3 : 0;
                next_b0 <= next_b0 + FRAME_LEN + offset;
            end

            if (frame_known && frame_position == 288 * NSYM + 100)
                frame_known <= 1'b0;

            // sweep window starts, one tag per sweep symbol
            if (frame_known)
                for (k = 5; k < NSYM; k = k + 1)
                    if (frame_position == 288 * k + 18) begin
                        $fdisplay(log, "G %0d %0d %0d %0d %0d", cycle, x_index, frame_b0, k, sweep_beam);
                        if (sweep_enable)
                            sweep_beam <= sweep_beam + 6'd1;
                    end
        end
    end

    // Event log
    reg [15:0] last_pins = 16'hFFFF;
    reg [2:0]  last_status = 3'b111;
    reg        last_rst = 1'b0;

    always @(negedge clk) begin
        if (rst !== last_rst)
            $fdisplay(log, "R %0d %0d %b", cycle, x_index, rst);
        last_rst <= rst;
        if ({bf_sclk, bf_mosi, bf_cs_n, bf_load} !== last_pins)
            $fdisplay(log, "P %0d %0d %h %h %h %h", cycle, x_index, bf_sclk, bf_mosi, bf_cs_n, bf_load);
        last_pins <= {bf_sclk, bf_mosi, bf_cs_n, bf_load};
        if ({codebook_loaded, codebook_busy, timed} !== last_status)
            $fdisplay(log, "Q %0d %0d %b %b %b", cycle, x_index, codebook_loaded, codebook_busy, timed);
        last_status <= {codebook_loaded, codebook_busy, timed};
        if (frame_strobe)
            $fdisplay(log, "F %0d %0d %0d %b", cycle, x_index, frame_b0, locked);
    end

    // Host model
    task set_serve(input [23:0] value);
        begin
            @(posedge clk);
            serve_beam <= value;
            $fdisplay(log, "S %0d %0d %h", cycle, x_index, value);
        end
    endtask

    task set_enable(input value);
        begin
            @(posedge clk);
            sweep_enable <= value;
            $fdisplay(log, "E %0d %0d %b", cycle, x_index, value);
        end
    endtask

    task set_lead(input [6:0] value);
        begin
            @(posedge clk);
            strobe_lead <= value;
            $fdisplay(log, "D %0d %0d %0d", cycle, x_index, value);
        end
    endtask

    task write_entry(input [11:0] address, input [11:0] data);
        begin
            @(posedge reg_clk);
            codebook_write_enable <= 1'b1;
            codebook_write_address <= address;
            codebook_write_data <= data;
            @(posedge reg_clk);
            codebook_write_enable <= 1'b0;
            $fdisplay(log, "W %0d %0d %0d %0d", cycle, x_index, address, data);
        end
    endtask

    task request_load;
        begin
            @(posedge reg_clk);
            codebook_load_toggle <= ~codebook_load_toggle;
            $fdisplay(log, "T %0d %0d", cycle, x_index);
        end
    endtask

    // SERVE_BEAM changed at b0 + offset of the frame after the next frame strobe
    task serve_in_frame(input [23:0] value, input [15:0] offset);
        reg [15:0] target;
        begin
            @(posedge frame_strobe);
            @(negedge clk);
            target = next_b0 + offset;
            wait (x_index == target);
            set_serve(value);
        end
    endtask

    task wait_cycles(input integer count);
        repeat (count) @(posedge clk);
    endtask

    task run_frames(input integer count);
        begin
            if (!front_on) begin
                next_b0 <= x_index + 16'd700;
                front_on <= 1'b1;
            end
            wait_cycles(count * FRAME_LEN);
        end
    endtask

    task drop_lock;
        begin
            @(posedge clk);
            lose_lock <= 1'b1;
            wait (!front_on);
            @(posedge clk);
            lose_lock <= 1'b0;
            wait_cycles(2 * FRAME_LEN);
        end
    endtask

    task wait_load_done;
        begin
            wait (codebook_busy);
            wait (!codebook_busy);
            wait_cycles(200);
        end
    endtask

    // lead moved between 0 and 100 while a load runs, 0.5 to 2.5 frames apart
    integer lead_seed = 3;

    task move_lead;
        begin
            wait (codebook_busy);
            while (codebook_busy) begin
                wait_cycles(FRAME_LEN / 2 + $unsigned($random(lead_seed)) % (2 * FRAME_LEN));
                set_lead(strobe_lead == 7'd0 ? 7'd100 : 7'd0);
            end
        end
    endtask

    function [11:0] pattern(input integer address, input integer round);
        pattern = (address * 37 + round * 1111 + (address >> 5)) & 12'hFFF;
    endfunction

    integer i;

    // a hung run leaves the log without its END line, which the checker fails
    initial begin
        #(40000000);
        $display("watchdog: run did not finish");
        $fclose(log);
        $finish;
    end

    initial begin
        log = $fopen("sweep_events.log", "w");
        $fdisplay(log, "C %0d %0d %0d", FRAME_LEN, NSYM, SCENARIO);
        $fdisplay(log, "D 0 0 32");
        $fdisplay(log, "S 0 0 000000");
        $fdisplay(log, "E 0 0 0");

        #55;
        @(posedge reg_clk) reg_rst <= 1'b0;
        @(posedge clk) rst <= 1'b0;
        wait_cycles(20);
        @(posedge clk) stream <= 1'b1;
        wait_cycles(400);

        if (SCENARIO == 0) begin
            // unlocked: serving beam, codebook, load with a write and a second request in it
            set_serve(24'h30_C4_15);
            wait_cycles(300);
            for (i = 0; i < 4096; i = i + 1)
                write_entry(i, pattern(i, 0));
            request_load;
            wait_cycles(20000);
            set_serve(24'h01_02_03);
            wait_cycles(30000);
            write_entry(12'd100, 12'hABC);
            wait_load_done;

            request_load;
            wait_cycles(5000);
            request_load;
            wait_load_done;

            // locked sweep with frame jitter
            set_enable(1'b1);
            jitter = 1'b1;
            run_frames(20);
            set_serve(24'h3F_00_2A);
            run_frames(3);

            // SERVE_BEAM changed between the slot decisions of symbols 1 and
            // 4 (b0 + 118 and b0 + 982), with the sweep on and off
            serve_in_frame(24'h13_3D_07, 16'd828);
            serve_in_frame(24'h05_1C_2A, 16'd605);
            serve_in_frame(24'h23_23_23, 16'd214);
            run_frames(1);
            set_enable(1'b0);
            serve_in_frame(24'h33_07_3D, 16'd828);
            serve_in_frame(24'h0B_2A_1C, 16'd214);
            run_frames(1);
            set_enable(1'b1);
            set_enable(1'b0);
            run_frames(3);
            set_enable(1'b1);
            run_frames(3);

            // codebook load during the sweep
            for (i = 0; i < 4096; i = i + 1)
                write_entry(i, pattern(i, 1));
            request_load;
            wait_load_done;
            run_frames(2);

            // lock lost, new lead while unlocked, relock
            drop_lock;
            set_serve(24'h15_15_15);
            set_lead(7'd100);
            run_frames(6);
            drop_lock;
            set_lead(7'd0);
            run_frames(6);
            set_lead(7'd57);
            drop_lock;
            run_frames(4);

            // reg reset alone, with the load toggle at one
            request_load;
            wait_load_done;
            @(posedge reg_clk) reg_rst <= 1'b1;
            codebook_load_toggle <= 1'b0;
            $fdisplay(log, "H %0d %0d 1", cycle, x_index);
            wait_cycles(40);
            @(posedge reg_clk) reg_rst <= 1'b0;
            $fdisplay(log, "H %0d %0d 0", cycle, x_index);
            wait_cycles(300);
            write_entry(12'd5, 12'h123);
            wait_cycles(2 * FRAME_LEN);

            // proc reset in the middle of a slot word, then a request in its first cycle
            wait (bf_cs_n[0] == 1'b0 && timed);
            wait_cycles(30);
            @(posedge clk) rst <= 1'b1;
            stream <= 1'b0;
            front_on <= 1'b0;
            request_load;
            wait_cycles(50);
            rst <= 1'b0;
            request_load;
            wait_cycles(20);
            stream <= 1'b1;
            wait_load_done;
            run_frames(5);
        end else begin
            // full-size frame: a short sweep and a lock loss
            set_serve(24'h2A_15_3F);
            set_enable(1'b1);
            jitter = 1'b1;
            run_frames(4);
            for (i = 0; i < 4096; i = i + 1)
                write_entry(i, pattern(i, 2));
            request_load;
            wait_load_done;
            request_load;
            fork
                wait_load_done;
                move_lead;
            join
            set_lead(7'd80);
            run_frames(3);
            drop_lock;
        end

        $fdisplay(log, "END %0d %0d", cycle, x_index);
        $fclose(log);
        $finish;
    end

endmodule
`default_nettype wire
