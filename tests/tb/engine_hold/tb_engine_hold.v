// Channel estimate, channel buffer and hub engine on full-size frame timing, with held frames
`timescale 1ns / 1ps
`default_nettype none
module tb_engine_hold #(
    parameter NUSED = 208,
    parameter NSYM = 34,
    parameter FRAME_LEN = 10000,
    parameter FRAMES = 5
);

    localparam SYMBOL_LEN = 288;
    localparam FIRST_B0 = 500;

    // proc 100 MHz, prec 90 MHz
    reg proc_clk = 1'b0;
    reg prec_clk = 1'b0;
    always #5 proc_clk = ~proc_clk;
    initial begin
        #2.1;
        forever #5.5556 prec_clk = ~prec_clk;
    end

    reg proc_rst = 1'b1;
    reg prec_rst = 1'b1;

    // FFT output stream
    reg         fft_valid = 1'b0;
    reg         fft_start = 1'b0;
    reg [7:0]   fft_pos = 8'd0;
    reg [79:0]  fft_re = 80'd0;
    reg [79:0]  fft_im = 80'd0;
    reg [23:0]  fft_tag = 24'd0;
    reg [15:0]  frame_count = 16'd0;
    reg [2:0]   pilot_site = 3'd0;

    wire         h_write_enable;
    wire [10:0]  h_write_address;
    wire [127:0] h_write_data;
    wire         desc_toggle, desc_half;
    wire [15:0]  desc_frame;
    wire [2:0]   desc_site;
    wire [3:0]   desc_zero;
    wire         snr_read_valid;
    wire [17:0]  snr_read_data;

    bte_chan_est #(.NUSED(NUSED), .NSYM(NSYM), .SITES(8)) u_chan_est (
        .clk(proc_clk), .rst(proc_rst),
        .fft_valid(fft_valid), .fft_start(fft_start), .fft_pos(fft_pos),
        .fft_re(fft_re), .fft_im(fft_im), .fft_tag(fft_tag),
        .frame_count(frame_count), .pilot_site(pilot_site),
        .h_write_enable(h_write_enable), .h_write_address(h_write_address), .h_write_data(h_write_data),
        .desc_toggle(desc_toggle), .desc_frame(desc_frame), .desc_half(desc_half), .desc_site(desc_site),
        .desc_zero(desc_zero),
        .snr_read_request(1'b0), .snr_read_address(15'd0),
        .snr_read_valid(snr_read_valid), .snr_read_data(snr_read_data));

    wire         h_read_enable;
    wire [10:0]  h_read_address;
    wire [127:0] h_read_data;
    wire         frame_go;
    wire [15:0]  frame_number;
    wire         frame_half;
    wire [2:0]   frame_site;
    wire [3:0]   frame_zero;

    bte_h_buffer u_hbuf (
        .proc_clk(proc_clk), .proc_rst(proc_rst),
        .h_write_enable(h_write_enable), .h_write_address(h_write_address), .h_write_data(h_write_data),
        .desc_toggle(desc_toggle), .desc_frame(desc_frame), .desc_half(desc_half), .desc_site(desc_site),
        .desc_zero(desc_zero),
        .prec_clk(prec_clk), .prec_rst(prec_rst),
        .h_read_enable(h_read_enable), .h_read_address(h_read_address), .h_read_data(h_read_data),
        .frame_go(frame_go), .frame_number(frame_number), .frame_half(frame_half), .frame_site(frame_site),
        .frame_zero(frame_zero));

    // The end marker is refused while hold_end is set, so the engine stays busy.
    reg          hold_end = 1'b1;
    wire         weight_valid;
    wire [107:0] weight_data;
    wire         end_marker = weight_valid && weight_data[103:96] == 8'hFF;
    wire         weight_ready = !(hold_end && end_marker);
    wire         busy;
    wire [15:0]  last_frame_cycles;
    wire         frame_dropped;

    bte_precoder #(.VARIANT(1), .NUSED(NUSED)) u_prec (
        .clk(prec_clk), .rst(prec_rst),
        .frame_go(frame_go), .frame_number(frame_number), .frame_half(frame_half),
        .frame_site(frame_site), .site_active(8'hFF), .frame_zero(frame_zero), .h_held(prec_rst),
        .h_read_enable(h_read_enable), .h_read_address(h_read_address), .h_read_data(h_read_data),
        .out_valid(weight_valid), .out_ready(weight_ready), .out_data(weight_data),
        .busy(busy), .last_frame_cycles(last_frame_cycles), .frame_dropped(frame_dropped));

    // dump
    integer dump;
    integer sample = 0;
    integer prec_cycle = 0;
    reg     last_toggle = 1'b0;
    reg     read_pending = 1'b0;
    reg [10:0] read_address_held;
    integer ends_accepted = 0;
    integer go_count = 0;
    integer go_cycle [0:15];

    always @(posedge proc_clk)
        if (!proc_rst) begin
            sample <= sample + 1;
            if (sample == 0)
                $fdisplay(dump, "O %0.3f", $realtime);
            if (h_write_enable)
                $fdisplay(dump, "W %0.3f %03h %032h", $realtime, h_write_address, h_write_data);
            if (desc_toggle != last_toggle)
                $fdisplay(dump, "D %0.3f %0d %0d %b", $realtime, desc_frame, desc_half, desc_zero);
            last_toggle <= desc_toggle;
        end

    always @(posedge prec_clk) begin
        prec_cycle <= prec_cycle + 1;
        if (!prec_rst) begin
            if (^{weight_valid, busy, frame_dropped, h_read_enable} === 1'bx)
                $fdisplay(dump, "X %0.3f", $realtime);
            if (read_pending)
                $fdisplay(dump, "R %0.3f %03h %032h", $realtime, read_address_held, h_read_data);
            read_pending <= h_read_enable;
            read_address_held <= h_read_address;
            if (frame_go) begin
                $fdisplay(dump, "G %0.3f %0d %0d %0d %0d", $realtime, prec_cycle, frame_number, frame_half, busy);
                go_cycle[go_count] = prec_cycle;
                go_count = go_count + 1;
            end
            if (frame_dropped)
                $fdisplay(dump, "K %0.3f %0d", $realtime, prec_cycle);
            if (weight_valid && weight_ready && weight_data[103:96] >= 8'hFD) begin
                $fdisplay(dump, "M %0.3f %0d %02h %0d", $realtime, prec_cycle, weight_data[103:96],
                          weight_data[15:0]);
                if (weight_data[103:96] == 8'hFF)
                    ends_accepted = ends_accepted + 1;
            end
        end
    end

    // one FFT output window, starting at a sample
    integer seed = 7;

    task window(input integer start, input [23:0] tag);
        integer i;
        begin
            while (sample < start)
                @(posedge proc_clk);
            for (i = 0; i < 256; i = i + 1) begin
                fft_valid <= 1'b1;
                fft_start <= i == 0;
                fft_pos <= i;
                fft_tag <= tag;
                fft_re <= {$random(seed), $random(seed), $random(seed)};
                fft_im <= {$random(seed), $random(seed), $random(seed)};
                @(posedge proc_clk);
            end
            fft_valid <= 1'b0;
            fft_start <= 1'b0;
        end
    endtask

    // Symbol k of a frame leaves the FFT while symbol k + 1 arrives, and the
    // last one is flushed at the next frame's symbol 1.
    integer frame_index, symbol, b0, beam;

    initial begin
        dump = $fopen("engine_hold.txt", "w");
        #200 @(negedge proc_clk) proc_rst = 1'b0;
        beam = 0;
        for (frame_index = 0; frame_index < FRAMES; frame_index = frame_index + 1) begin
            b0 = FIRST_B0 + frame_index * FRAME_LEN;
            while (sample < b0)
                @(posedge proc_clk);
            $fdisplay(dump, "B %0d %0d", frame_index, b0);
            frame_count <= frame_index;
            pilot_site <= frame_index;
            if (frame_index > 0)
                window(b0 + SYMBOL_LEN - 4, 24'h010000);
            for (symbol = 1; symbol < NSYM; symbol = symbol + 1) begin
                window(b0 + SYMBOL_LEN * (symbol + 1) - 4,
                       {6'd0, symbol == 1, 5'd0, (symbol < 5) ? 6'd0 : beam[5:0], symbol[5:0]});
                if (symbol >= 5)
                    beam = (beam + 1) % 64;
            end
        end
    end

    // Frame 0's end marker is held until just before the frame_go of frame 2,
    // so frame 1 is taken at the latest point. Frame 1's end marker is then
    // held until after the frame_go of frame 3, which replaces frame 2.
    integer lead = 20;
    integer late = 30;
    integer period;

    initial begin
        if (!$value$plusargs("lead=%d", lead))
            lead = 20;
        if (!$value$plusargs("late=%d", late))
            late = 30;
        #150 @(negedge prec_clk) prec_rst = 1'b0;

        wait (go_count >= 2);
        period = go_cycle[1] - go_cycle[0];
        wait (prec_cycle >= go_cycle[1] + period - lead);
        @(negedge prec_clk) hold_end = 1'b0;
        $fdisplay(dump, "H %0.3f %0d release", $realtime, prec_cycle);
        wait (ends_accepted >= 1);
        @(negedge prec_clk) hold_end = 1'b1;

        wait (go_count >= 3);
        wait (prec_cycle >= go_cycle[2] + period + late);
        @(negedge prec_clk) hold_end = 1'b0;
        $fdisplay(dump, "H %0.3f %0d release", $realtime, prec_cycle);
    end

    initial begin
        wait (!proc_rst);
        wait (sample >= FIRST_B0 + FRAMES * FRAME_LEN + 12000);
        $fdisplay(dump, "DONE %0d %0d", ends_accepted, go_count);
        $fclose(dump);
        $finish;
    end

endmodule
`default_nettype wire
