// Unit testbench of bte_chan_est against the bit-exact model vectors
`timescale 1ns / 1ps
`default_nettype none
module tb_chan_est;

    parameter NUSED = 32;
    parameter NSYM = 9;
    parameter SITES = 1;
    localparam MAX_CYCLES = 65536;
    localparam MAX_DATA = 65536;
    localparam MAX_FRAMES = 8;
    localparam MAX_READS = 2048;
    localparam WORDS = 4 * NUSED;

    reg clk = 1'b0;
    reg rst = 1'b1;
    always #5 clk = ~clk;

    reg [1023:0] case_dir;
    reg [1023:0] case_name;
    reg [1023:0] path;
    reg [70:0]  control [0:MAX_CYCLES-1];
    reg [159:0] data [0:MAX_DATA-1];
    reg [143:0] h_expected [0:MAX_FRAMES*WORDS-1];
    reg [19:0]  desc_expected [0:MAX_FRAMES-1];
    reg [17:0]  snr_expected [0:MAX_READS-1];
    reg [31:0]  params [0:4];
    reg         h_written [0:MAX_FRAMES*WORDS-1];

    integer total_cycles, frame_total, snr_total, group_total;
    integer cycle = 0;

    reg         fft_valid = 1'b0;
    reg         fft_start = 1'b0;
    reg [7:0]   fft_pos = 8'd0;
    reg [79:0]  fft_re = 80'd0;
    reg [79:0]  fft_im = 80'd0;
    reg [23:0]  fft_tag = 24'd0;
    reg [15:0]  frame_count = 16'd0;
    reg [2:0]   pilot_site = 3'd0;
    reg         snr_read_request = 1'b0;
    reg [14:0]  snr_read_address = 15'd0;

    wire         h_write_enable;
    wire [10:0]  h_write_address;
    wire [127:0] h_write_data;
    wire         desc_toggle, desc_half;
    wire [15:0]  desc_frame;
    wire [2:0]   desc_site;
    wire [3:0]   desc_zero;
    wire         snr_read_valid;
    wire [17:0]  snr_read_data;

    bte_chan_est #(.NUSED(NUSED), .NSYM(NSYM), .SITES(SITES)) dut (
        .clk(clk), .rst(rst),
        .fft_valid(fft_valid), .fft_start(fft_start), .fft_pos(fft_pos),
        .fft_re(fft_re), .fft_im(fft_im), .fft_tag(fft_tag),
        .frame_count(frame_count), .pilot_site(pilot_site),
        .h_write_enable(h_write_enable), .h_write_address(h_write_address), .h_write_data(h_write_data),
        .desc_toggle(desc_toggle), .desc_frame(desc_frame), .desc_half(desc_half), .desc_site(desc_site),
        .desc_zero(desc_zero),
        .snr_read_request(snr_read_request), .snr_read_address(snr_read_address),
        .snr_read_valid(snr_read_valid), .snr_read_data(snr_read_data));

    integer i;
    initial begin
        if (!$value$plusargs("cases=%s", case_dir)) case_dir = "tests/cases/chain";
        if (!$value$plusargs("case=%s", case_name)) case_name = "a";
        $sformat(path, "%0s/chan_%0s_param.hex", case_dir, case_name);
        $readmemh(path, params);
        if (^params[4] === 1'bx || params[0] > MAX_CYCLES || params[1] > MAX_FRAMES
                || params[2] > MAX_READS || params[3] > MAX_DATA || params[4] > MAX_FRAMES * 4) begin
            $display("FAIL: vectors missing or unreadable");
            $finish;
        end
        total_cycles = params[0];
        frame_total = params[1];
        snr_total = params[2];
        group_total = params[4];
        $sformat(path, "%0s/chan_%0s_ctrl.hex", case_dir, case_name);
        $readmemh(path, control, 0, total_cycles - 1);
        $sformat(path, "%0s/chan_%0s_data.hex", case_dir, case_name);
        $readmemh(path, data, 0, params[3] - 1);
        $sformat(path, "%0s/chan_%0s_h.hex", case_dir, case_name);
        $readmemh(path, h_expected, 0, group_total * NUSED - 1);
        $sformat(path, "%0s/chan_%0s_desc.hex", case_dir, case_name);
        $readmemh(path, desc_expected, 0, frame_total - 1);
        $sformat(path, "%0s/chan_%0s_snr.hex", case_dir, case_name);
        $readmemh(path, snr_expected, 0, snr_total - 1);
        repeat (10) @(posedge clk);
        rst <= 1'b0;
    end

    // optional reset in mid-traffic, after which the whole case runs again
    integer mid_reset = -1;
    reg mid_done = 1'b0;
    initial
        if (!$value$plusargs("midreset=%d", mid_reset)) mid_reset = -1;

    always @(posedge clk)
        if (!rst && !mid_done && mid_reset >= 0 && cycle == mid_reset) begin
            mid_done <= 1'b1;
            rst <= 1'b1;
            repeat (4) @(posedge clk);
            rst <= 1'b0;
        end

    // stimulus, one control line per cycle and one data line per valid cycle
    // SNR reads are issued one at a time as a one-cycle request with the address held until the answer
    integer data_index = 0;
    integer requests = 0;
    integer queued = 0;
    reg [14:0] read_queue [0:MAX_READS-1];
    reg outstanding = 1'b0;
    reg [70:0] line;

    always @(posedge clk)
        if (rst) begin
            cycle <= 0;
            data_index = 0;
            requests = 0;
            queued = 0;
            outstanding = 1'b0;
            fft_valid <= 1'b0;
            fft_start <= 1'b0;
            snr_read_request <= 1'b0;
        end else begin
            line = (cycle < total_cycles) ? control[cycle] : 71'd0;
            fft_valid <= line[65];
            fft_start <= line[64];
            fft_pos <= line[63:56];
            fft_tag <= line[55:32];
            if (cycle < total_cycles) begin
                frame_count <= line[31:16];
                pilot_site <= line[15:13];
            end
            if (line[12]) begin
                read_queue[queued] = {line[68:66], line[11:0]};
                queued = queued + 1;
            end
            snr_read_request <= 1'b0;
            if (!outstanding && requests < queued) begin
                snr_read_request <= 1'b1;
                snr_read_address <= read_queue[requests];
                requests = requests + 1;
                outstanding = 1'b1;
            end
            if (line[65]) begin
                {fft_im, fft_re} <= data[data_index];
                data_index = data_index + 1;
            end
            cycle <= cycle + 1;
        end

    // channel words, in groups of NUSED per pilot window
    integer frames_done = 0;
    integer writes = 0;
    integer h_errors = 0;
    integer address_errors = 0;
    integer index;
    always @(posedge clk)
        if (rst) begin
            writes = 0;
            for (i = 0; i < MAX_FRAMES * WORDS; i = i + 1)
                h_written[i] = 1'b0;
        end else if (h_write_enable) begin
            index = (writes / NUSED) * NUSED + h_write_address[7:0];
            if (writes >= group_total * NUSED || h_write_address[7:0] >= NUSED
                    || h_expected[index][138:128] !== h_write_address || h_written[index]) begin
                address_errors = address_errors + 1;
                if (address_errors <= 10)
                    $display("unexpected H write to %h in pilot window %0d", h_write_address, writes / NUSED);
            end else begin
                if (h_write_data !== h_expected[index][127:0]) begin
                    h_errors = h_errors + 1;
                    if (h_errors <= 10)
                        $display("H mismatch window %0d port %0d s %0d: got %h, want %h", writes / NUSED,
                                 h_write_address[9:8], h_write_address[7:0], h_write_data,
                                 h_expected[index][127:0]);
                end
                h_written[index] = 1'b1;
            end
            writes = writes + 1;
        end

    // Zero flags of the model's H in the four pilot windows that end at word
    // 'last', or x when those windows are not ports 0 to 3 in order.
    integer word, lane;
    reg [3:0] chains_written;

    function [3:0] zero_reference;
        input integer last;
        begin
            chains_written = 4'd0;
            zero_reference = 4'd0;
            if (last < 4 * NUSED) begin
                zero_reference = 4'bxxxx;
            end else begin
                for (word = last - 4 * NUSED; word < last; word = word + 1) begin
                    if (h_expected[word][137:136] !== (word - (last - 4 * NUSED)) / NUSED)
                        zero_reference = 4'bxxxx;
                    for (lane = 0; lane < 4; lane = lane + 1)
                        if (h_expected[word][32*lane +: 32] != 32'd0)
                            chains_written[lane] = 1'b1;
                end
                if (zero_reference !== 4'bxxxx)
                    zero_reference = ~chains_written;
            end
        end
    endfunction

    // descriptors, stable before the toggle flips
    reg last_toggle = 1'b0;
    reg [19:0] previous_desc;
    reg [3:0] previous_zero;
    reg [3:0] zero_expected;
    integer desc_errors = 0;
    integer zero_errors = 0;
    integer zero_frames = 0;
    integer missing_words = 0;
    integer checked_words = 0;
    always @(posedge clk)
        if (rst) begin
            frames_done = 0;
            checked_words = 0;
            last_toggle <= desc_toggle;
        end else begin
            if (desc_toggle !== last_toggle) begin
                if (frames_done < frame_total) begin
                    // every window so far must be whole when the half is handed over
                    if (writes % NUSED != 0)
                        missing_words = missing_words + NUSED - writes % NUSED;
                    for (i = checked_words; i < writes; i = i + 1)
                        if (!h_written[i])
                            missing_words = missing_words + 1;
                    checked_words = writes;
                    zero_expected = zero_reference(writes);
                    if (desc_zero !== zero_expected || previous_zero !== zero_expected) begin
                        zero_errors = zero_errors + 1;
                        $display("descriptor %0d: zero flags %b, before the flip %b, want %b",
                                 frames_done, desc_zero, previous_zero, zero_expected);
                    end
                    if (zero_expected != 4'd0)
                        zero_frames = zero_frames + 1;
                    if ({desc_frame, desc_half, desc_site} !== desc_expected[frames_done]
                            || previous_desc !== desc_expected[frames_done]) begin
                        desc_errors = desc_errors + 1;
                        $display("descriptor %0d: frame %0d half %0d site %0d, before the flip %h, want %h",
                                 frames_done, desc_frame, desc_half, desc_site, previous_desc,
                                 desc_expected[frames_done]);
                    end
                end else begin
                    desc_errors = desc_errors + 1;
                end
                frames_done = frames_done + 1;
            end
            last_toggle <= desc_toggle;
            previous_desc <= {desc_frame, desc_half, desc_site};
            previous_zero <= desc_zero;
        end

    // SNR reads, answered in order
    integer responses = 0;
    integer snr_errors = 0;
    always @(posedge clk)
        if (rst) begin
            responses = 0;
        end else if (snr_read_valid) begin
            if (responses >= requests || responses >= snr_total) begin
                snr_errors = snr_errors + 1;
                $display("SNR response without a request");
            end else if (snr_read_data !== snr_expected[responses]) begin
                snr_errors = snr_errors + 1;
                if (snr_errors <= 10)
                    $display("SNR read %0d at %h: got %0d, want %0d", responses, snr_read_address,
                             snr_read_data, snr_expected[responses]);
            end
            responses = responses + 1;
            outstanding = 1'b0;
        end

    integer errors;
    initial begin
        wait (!rst);
        wait (cycle >= total_cycles + 200);
        errors = h_errors + address_errors + desc_errors + zero_errors + missing_words + snr_errors
               + (frames_done != frame_total) + (writes != group_total * NUSED) + (responses != snr_total);
        $display("frames %0d of %0d, H words %0d of %0d: %0d mismatches, %0d bad addresses, %0d missing, %0d descriptor errors",
                 frames_done, frame_total, writes, group_total * NUSED, h_errors, address_errors, missing_words,
                 desc_errors);
        $display("zero flags: %0d errors, %0d descriptors with a zero chain", zero_errors, zero_frames);
        $display("SNR reads %0d of %0d answered, %0d mismatches", responses, snr_total, snr_errors);
        if (errors == 0) $display("PASS");
        else $display("FAIL");
        $finish;
    end

endmodule
`default_nettype wire
