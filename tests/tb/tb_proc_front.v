// Unit testbench of bte_proc_front against the bit-exact model vectors
`timescale 1ns / 1ps
`default_nettype none
module tb_proc_front;

    parameter FRAME_LEN = 2880;
    parameter NSYM = 9;
    parameter NUSED = 32;
    localparam MAX_SAMPLES = 32768;
    localparam MAX_LINES = 32768;

    reg clk = 1'b0;
    reg rst = 1'b1;
    always #5 clk = ~clk;

    reg [1023:0] case_dir;
    reg [1023:0] case_name;
    reg [1023:0] path;
    reg [95:0]  conv [0:MAX_SAMPLES-1];
    reg [95:0]  aligned [0:MAX_SAMPLES-1];
    reg [143:0] windows [0:MAX_LINES-1];
    reg [23:0]  fcw_expected [0:63];
    reg [15:0]  delay_expected [0:63];
    reg [31:0]  params [0:20];
    reg [126:0] sync_expected [0:63];

    integer sample_count, line_count, fcw_count, delay_count, frame_total, first_decision, sync_count;
    integer mask_first = -1;
    integer mask_second = -1;
    integer mask_open = -1;
    reg [3:0]  mask_first_value, mask_second_value;
    reg [3:0]  chain_lost_value, host_mask_value, mask_expected;
    reg [17:0] sync_min_value;
    reg        sweep_value;
    integer    start_cycle [0:3];

    // FIFO model, one sample per cycle per chain from its start cycle. Before the
    // stream starts the deskew holds every FIFO at eight, and the samples it reads
    // then (skipped, decided before started_late) are not part of the stream, so
    // conv[0] is taken at index 0.
    integer write_count [0:3];
    integer read_count [0:3];
    integer skipped [0:3];
    integer cycle = 0;
    wire [3:0]  fifo_read;
    reg  [3:0]  fifo_empty;
    reg  [19:0] fifo_level;
    reg  [95:0] fifo_data;
    integer k;

    always @* begin
        for (k = 0; k < 4; k = k + 1) begin
            fifo_empty[k] = (write_count[k] == read_count[k]);
            fifo_level[5*k +: 5] = write_count[k] - read_count[k];
        end
    end

    // The head is read when a read count moves. An implicit list would hold
    // every word of conv, which makes Icarus elaborate for about a minute.
    integer h;
    always @(read_count[0] or read_count[1] or read_count[2] or read_count[3] or sample_count
             or skipped[0] or skipped[1] or skipped[2] or skipped[3])
        for (h = 0; h < 4; h = h + 1)
            fifo_data[24*h +: 24] = (read_count[h] >= skipped[h] && read_count[h] - skipped[h] < sample_count) ?
                                    conv[read_count[h] - skipped[h]][24*h +: 24] : 24'd0;

    always @(posedge clk)
        if (rst) begin
            cycle <= 0;
            for (k = 0; k < 4; k = k + 1) begin
                write_count[k] <= 0;
                read_count[k] <= 0;
                skipped[k] <= 0;
            end
        end else begin
            cycle <= cycle + 1;
            for (k = 0; k < 4; k = k + 1) begin
                if (!chain_lost_value[k] && cycle >= start_cycle[k] && write_count[k] - skipped[k] < sample_count
                        && write_count[k] - read_count[k] < 16)
                    write_count[k] <= write_count[k] + 1;
                if (fifo_read[k] && write_count[k] != read_count[k]) begin
                    read_count[k] <= read_count[k] + 1;
                    if (!dut.u_deskew.started_late)
                        skipped[k] <= skipped[k] + 1;
                end
            end
        end

    wire        out_valid, out_start;
    wire [47:0] out_re, out_im;
    wire [23:0] out_tag;
    wire        locked;
    wire [15:0] frame_count;
    wire [2:0]  pilot_site_base;
    wire [23:0] fcw;
    wire [15:0] chain_delay;
    wire [3:0]  chain_mask;
    wire        x_valid;
    wire [31:0] x_index;
    wire [47:0] x_re, x_im;
    wire        frame_strobe, frame_missed;
    wire [5:0]  sweep_beam;
    wire [3:0]  sync_detected, sync_timing;
    wire [1:0]  sync_lead;
    wire [79:0] sync_peak;
    wire [31:0] sync_offset;

    // There is no sweep unit here, so the array is taken to hold the beam of
    // every sweep window and no tag carries the off-beam bit.
    bte_proc_front #(.FRAME_LEN(FRAME_LEN), .NSYM(NSYM), .NUSED(NUSED)) dut (
        .clk(clk), .rst(rst),
        .fifo_empty(fifo_empty), .fifo_level(fifo_level), .fifo_data(fifo_data), .fifo_read(fifo_read),
        .chain_lost(chain_lost_value), .host_mask(host_mask_value),
        .sync_min(sync_min_value), .sweep_enable(sweep_value),
        .strobed_sweep(1'b1), .strobed_beam(sweep_beam),
        .out_valid(out_valid), .out_start(out_start), .out_re(out_re), .out_im(out_im), .out_tag(out_tag),
        .locked(locked), .frame_count(frame_count), .pilot_site_base(pilot_site_base),
        .fcw(fcw), .chain_delay(chain_delay), .chain_mask(chain_mask),
        .x_valid(x_valid), .x_index(x_index), .x_re(x_re), .x_im(x_im),
        .frame_strobe(frame_strobe), .frame_missed(frame_missed), .sweep_beam(sweep_beam),
        .sync_detected(sync_detected), .sync_lead(sync_lead), .sync_timing(sync_timing),
        .sync_peak(sync_peak), .sync_offset(sync_offset));

    initial begin
        if (!$value$plusargs("cases=%s", case_dir)) case_dir = "tests/cases/chain";
        if (!$value$plusargs("case=%s", case_name)) case_name = "a";
        $sformat(path, "%0s/front_%0s_param.hex", case_dir, case_name);
        $readmemh(path, params);
        if (^params[15] === 1'bx || params[0] > MAX_SAMPLES || params[1] > MAX_LINES
                || params[2] > 64 || params[3] > 64 || params[15] > 64 || params[15] == 0) begin
            $display("FAIL: vectors missing or unreadable");
            $finish;
        end
        sample_count = params[0];
        line_count = params[1];
        fcw_count = params[2];
        delay_count = params[3];
        frame_total = params[4];
        chain_lost_value = params[5];
        host_mask_value = params[6];
        sweep_value = params[7];
        sync_min_value = params[8];
        first_decision = params[9];
        for (k = 0; k < 4; k = k + 1)
            start_cycle[k] = params[10 + k];
        $sformat(path, "%0s/front_%0s_conv.hex", case_dir, case_name);
        $readmemh(path, conv, 0, sample_count - 1);
        $sformat(path, "%0s/front_%0s_x.hex", case_dir, case_name);
        $readmemh(path, aligned, 0, sample_count - 1);
        $sformat(path, "%0s/front_%0s_win.hex", case_dir, case_name);
        $readmemh(path, windows, 0, line_count - 1);
        $sformat(path, "%0s/front_%0s_fcw.hex", case_dir, case_name);
        $readmemh(path, fcw_expected, 0, (fcw_count > 0 ? fcw_count : 1) - 1);
        $sformat(path, "%0s/front_%0s_delay.hex", case_dir, case_name);
        $readmemh(path, delay_expected, 0, delay_count - 1);
        mask_expected = params[14];
        sync_count = params[15];
        if (^params[19] !== 1'bx) begin
            mask_first = params[16];
            mask_first_value = params[17];
            mask_second = params[18];
            mask_second_value = params[19];
            mask_open = params[20];
        end
        $sformat(path, "%0s/front_%0s_sync.hex", case_dir, case_name);
        $readmemh(path, sync_expected, 0, sync_count - 1);
        repeat (10) @(posedge clk);
        rst <= 1'b0;
    end

    // optional reset in mid-traffic, after which the whole case runs again from sample 0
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

    // aligned samples and lock
    integer x_next = 0;
    integer x_errors = 0;
    integer index_errors = 0;
    integer early_lock = 0;

    always @(posedge clk)
        if (rst) begin
            x_next = 0;
        end else if (x_valid) begin
            if (x_index !== x_next) begin
                index_errors = index_errors + 1;
                if (index_errors <= 5) $display("x_index %0d, expected %0d", x_index, x_next);
            end
            if (x_index < sample_count) begin
                if ({x_im, x_re} !== aligned[x_index]) begin
                    x_errors = x_errors + 1;
                    if (x_errors <= 10)
                        $display("x mismatch at n=%0d: got re %h im %h, want re %h im %h", x_index,
                                 x_re, x_im, aligned[x_index][47:0], aligned[x_index][95:48]);
                end
                if (x_index < first_decision && locked === 1'b1)
                    early_lock = early_lock + 1;
            end
            x_next = x_index + 1;
        end

    // FFT input windows
    integer line = 0;
    integer window_errors = 0;
    integer tag_errors = 0;
    integer timing_errors = 0;
    integer state_errors = 0;
    integer extra_samples = 0;
    integer last_out_cycle = -1000;
    reg [143:0] want;
    reg [7:0]   flags;
    reg         flush_line;

    always @(posedge clk)
        if (rst) begin
            line = 0;
            last_out_cycle = -1000;
        end else if (out_valid) begin
            if (line < line_count) begin
                want = windows[line];
                flags = want[127:120];
                flush_line = flags[3];
                if (out_start !== flags[0]) begin
                    timing_errors = timing_errors + 1;
                    if (timing_errors <= 10) $display("out_start %b at line %0d", out_start, line);
                end
                if (!flags[0] && cycle - last_out_cycle != 1) begin
                    timing_errors = timing_errors + 1;
                    if (timing_errors <= 10) $display("window broken at line %0d", line);
                end
                if (flags[1] && cycle - last_out_cycle != 33) begin
                    timing_errors = timing_errors + 1;
                    if (timing_errors <= 10)
                        $display("gap of %0d cycles before line %0d", cycle - last_out_cycle - 1, line);
                end
                if ({out_re, out_im} !== want[95:0]) begin
                    window_errors = window_errors + 1;
                    if (window_errors <= 10)
                        $display("y mismatch at line %0d (window %0d sample %0d): got %h %h, want %h %h",
                                 line, line / 256, line % 256, out_re, out_im, want[95:48], want[47:0]);
                end
                if (flush_line ? (out_tag[23:16] !== 8'h01) : (out_tag !== want[119:96])) begin
                    tag_errors = tag_errors + 1;
                    if (tag_errors <= 10) $display("tag %h at line %0d, want %h", out_tag, line, want[119:96]);
                end
                if (flags[0] && (locked !== flags[4] || frame_count !== want[143:128]
                        || pilot_site_base !== want[130:128] || (mask_first < 0 && chain_mask !== mask_expected))) begin
                    state_errors = state_errors + 1;
                    if (state_errors <= 10)
                        $display("line %0d: locked %b frame_count %0d site %0d mask %b, want %b %0d mask %b",
                                 line, locked, frame_count, pilot_site_base, chain_mask, flags[4],
                                 want[143:128], mask_expected);
                end
                line = line + 1;
            end else begin
                extra_samples = extra_samples + 1;
            end
            last_out_cycle = cycle;
        end

    // frequency word, delays and frame strobes
    reg [23:0] last_fcw = 24'd0;
    reg [15:0] last_delay = 16'h8888;
    integer fcw_seen = 0;
    integer delay_seen = 1;
    integer fcw_errors = 0;
    integer delay_errors = 0;
    integer strobes = 0;

    always @(posedge clk)
        if (rst) begin
            last_fcw = 24'd0;
            last_delay = 16'h8888;
            fcw_seen = 0;
            delay_seen = 1;
            strobes = 0;
        end else begin
            if (fcw !== last_fcw) begin
                if (fcw_seen >= fcw_count || fcw !== fcw_expected[fcw_seen]) begin
                    fcw_errors = fcw_errors + 1;
                    $display("fcw change %0d to %h", fcw_seen, fcw);
                end
                fcw_seen = fcw_seen + 1;
                last_fcw = fcw;
            end
            if (chain_delay !== last_delay) begin
                if (delay_seen >= delay_count || chain_delay !== delay_expected[delay_seen]) begin
                    delay_errors = delay_errors + 1;
                    $display("chain_delay change %0d to %h", delay_seen, chain_delay);
                end
                delay_seen = delay_seen + 1;
                last_delay = chain_delay;
            end
            // The FIFOs run dry at the end of the vectors, so strobes after that are not counted
            if (frame_strobe === 1'b1) begin
                if (x_next < sample_count) strobes = strobes + 1;
            end else if (frame_strobe !== 1'b0) begin
                state_errors = state_errors + 1;
                if (state_errors <= 10) $display("frame_strobe is %b at cycle %0d", frame_strobe, cycle);
            end
        end

    // Host mask schedule
    // The deskew registers host_mask three times before the raw stage, so a
    // change made at the edge after x_index = n - 5 first shows on sample n.
    always @(posedge clk)
        if (!rst && x_valid) begin
            if (mask_first >= 0 && x_index == mask_first - 5)
                host_mask_value <= mask_first_value;
            if (mask_second >= 0 && x_index == mask_second - 5)
                host_mask_value <= mask_second_value;
        end

    integer mask_errors = 0;

    always @(posedge clk)
        if (!rst && x_valid && mask_first >= 0 && x_index < sample_count
                && (x_index == mask_first || x_index == mask_second || x_index == mask_open)) begin
            // a host unmask keeps the chain masked until its restore ends at mask_open
            if (chain_mask !== (x_index == mask_first ? mask_first_value :
                                x_index == mask_second && mask_open > mask_second ? mask_first_value | mask_second_value :
                                mask_second_value)) begin
                mask_errors = mask_errors + 1;
                $display("chain_mask %b at sample %0d", chain_mask, x_index);
            end
        end

    // Own-peak results and host status, one expected line per frame
    integer own_seen = 0;
    integer own_errors = 0;
    integer status_seen = 0;
    integer status_errors = 0;
    reg [126:0] own_got, status_got, sync_want;

    always @(posedge clk)
        if (rst) begin
            own_seen = 0;
            status_seen = 0;
        end else begin
            if (dut.u_sync.own_valid === 1'b1 && x_index < sample_count) begin
                sync_want = own_seen < sync_count ? sync_expected[own_seen] : 127'bx;
                own_got = {sync_want[126], dut.u_sync.own_detected, dut.u_sync.own_sharp, dut.u_sync.own_lead,
                           dut.u_sync.own_timing, dut.u_sync.own_peak, dut.u_sync.own_offset};
                if (own_got !== sync_want || x_valid !== 1'b1 || x_index - 280 != dut.u_sync.frame_b0) begin
                    own_errors = own_errors + 1;
                    if (own_errors <= 10)
                        $display("own results %0d at x_index %0d (b0 %0d): got %h, want %h", own_seen, x_index,
                                 dut.u_sync.frame_b0, own_got, sync_want);
                end
                own_seen = own_seen + 1;
            end
            if (frame_strobe === 1'b1 && x_next < sample_count && status_seen < sync_count) begin
                sync_want = sync_expected[status_seen];
                status_got = {frame_missed, sync_detected, sync_want[121:118], sync_lead, sync_timing,
                              sync_peak, sync_offset};
                if (status_got !== sync_want) begin
                    status_errors = status_errors + 1;
                    if (status_errors <= 10)
                        $display("status at strobe %0d: got %h, want %h", status_seen, status_got, sync_want);
                end
                status_seen = status_seen + 1;
            end else if (frame_missed !== 1'b0 && frame_strobe !== 1'b1) begin
                status_errors = status_errors + 1;
                if (status_errors <= 10) $display("frame_missed %b without a strobe at cycle %0d", frame_missed, cycle);
            end
        end

    // optional trace of the frame decisions and own-peak results, and a log
    // of the aligned samples for a model run on them
    reg trace = 1'b0;
    integer x_log = 0;
    reg [1023:0] x_log_path;
    initial begin
        trace = $test$plusargs("trace");
        if ($value$plusargs("xlog=%s", x_log_path))
            x_log = $fopen(x_log_path, "w");
    end

    always @(posedge clk)
        if (x_log != 0 && !rst && x_valid && x_index < sample_count)
            $fdisplay(x_log, "%h %h %h %h", x_index, x_re, x_im, chain_mask);

    always @(posedge clk)
        if (trace && !rst) begin
            if (dut.u_sync.frame_valid)
                $display("frame decision at x_index %0d: b0 %0d confirmed %b lost %b", x_index,
                         dut.u_sync.frame_b0, dut.u_sync.frame_confirmed, dut.u_sync.frame_lost);
            if (dut.u_sync.own_valid)
                $display("own at x_index %0d: detected %b sharp %b lead %0d timing %b offset %h peak %h", x_index,
                         dut.u_sync.own_detected, dut.u_sync.own_sharp, dut.u_sync.own_lead,
                         dut.u_sync.own_timing, dut.u_sync.own_offset, dut.u_sync.own_peak);
            if (dut.u_sync.fcw_load)
                $display("fcw load at x_index %0d: %h from %0d", x_index, dut.u_sync.fcw_value,
                         dut.u_sync.fcw_apply);
        end

    // Neither the strobe's publish nor its index match waits on a frame
    // decision, which is only right while they never meet, so every meeting
    // is an error.
    integer strobe_clashes = 0;
    integer decision_cycle = -1;
    integer strobe_lead = 1000000;
    integer decision_gap = 1000000;

    always @(posedge clk)
        if (rst) begin
            decision_cycle = -1;
        end else begin
            if (dut.frame_valid === 1'b1 && (dut.strobe_due !== 1'b0
                    || (dut.strobe_pending !== 1'b0 && x_valid !== 1'b0 && x_index[15:0] === dut.strobe_index))) begin
                strobe_clashes = strobe_clashes + 1;
                if (strobe_clashes <= 5) $display("frame decision with a strobe due at cycle %0d", cycle);
            end
            if (dut.frame_valid === 1'b1) begin
                if (decision_cycle >= 0 && cycle - decision_cycle < decision_gap)
                    decision_gap = cycle - decision_cycle;
                decision_cycle = cycle;
            end
            if (dut.strobe_due === 1'b1 && decision_cycle >= 0 && cycle - decision_cycle < strobe_lead)
                strobe_lead = cycle - decision_cycle;
        end

    // The CORDIC starts a cycle after z_ready from z as it is then, which
    // must still be the z of the z_ready cycle.
    integer z_moves = 0;
    reg [71:0] z_last;

    always @(posedge clk) begin
        if (!rst && dut.u_sync.cordic_go[0] === 1'b1 && {dut.u_sync.z_re, dut.u_sync.z_im} !== z_last) begin
            z_moves = z_moves + 1;
            if (z_moves <= 5) $display("z moved between z_ready and the CORDIC start at cycle %0d", cycle);
        end
        z_last = {dut.u_sync.z_re, dut.u_sync.z_im};
    end

    // The CORDIC's start, add and sign copies must agree with each other, and
    // in every add cycle the sign copies must equal the sign of y. A start
    // must find the CORDIC idle with its step and shift selects back at their
    // start values, because the start no longer clears them.
    integer cordic_errors = 0;

    always @(posedge clk)
        if (!rst && (dut.u_sync.cordic_go !== {5{dut.u_sync.cordic_go[0]}}
                     || dut.u_sync.cordic_add !== {3{dut.u_sync.cordic_add[0]}}
                     || (dut.u_sync.cordic_add[0] === 1'b1
                         && (dut.u_sync.cordic_busy !== 1'b1 || dut.u_sync.turn !== {3{dut.u_sync.cordic_y[27]}}))
                     || (dut.u_sync.cordic_go[0] === 1'b1
                         && ({dut.u_sync.cordic_busy, dut.u_sync.cordic_step} !== 5'd0
                             || dut.u_sync.select_x !== 14'd1 || dut.u_sync.select_y !== 14'd1)))) begin
            cordic_errors = cordic_errors + 1;
            if (cordic_errors <= 5) $display("CORDIC copies disagree at cycle %0d", cycle);
        end

    // The decision strobe and the own-peak strobes have a copy for each
    // chain, and every copy must equal the strobe it stands for. Each far
    // sample scan takes two cycles an entry and must be over, its last update
    // included, when a decision takes the result, and a new span must not
    // close while it runs. The detected flag is formed a cycle early and
    // must equal the gone check made at the ready strobe.
    integer copy_errors = 0;
    integer scan_errors = 0;
    integer detected_errors = 0;
    reg [7:0] scans_busy, scans_cleared;
    reg [3:0] detected_want, detected_ready;

    always @* begin
        scans_busy = {dut.u_sync.g_own[0].u_peak_p.scanning === 1'b1 || dut.u_sync.g_own[0].u_peak_p.scan_larger === 1'b1,
                      dut.u_sync.g_own[0].u_peak_e.scanning === 1'b1 || dut.u_sync.g_own[0].u_peak_e.scan_larger === 1'b1,
                      dut.u_sync.g_own[1].u_peak_p.scanning === 1'b1 || dut.u_sync.g_own[1].u_peak_p.scan_larger === 1'b1,
                      dut.u_sync.g_own[1].u_peak_e.scanning === 1'b1 || dut.u_sync.g_own[1].u_peak_e.scan_larger === 1'b1,
                      dut.u_sync.g_own[2].u_peak_p.scanning === 1'b1 || dut.u_sync.g_own[2].u_peak_p.scan_larger === 1'b1,
                      dut.u_sync.g_own[2].u_peak_e.scanning === 1'b1 || dut.u_sync.g_own[2].u_peak_e.scan_larger === 1'b1,
                      dut.u_sync.g_own[3].u_peak_p.scanning === 1'b1 || dut.u_sync.g_own[3].u_peak_p.scan_larger === 1'b1,
                      dut.u_sync.g_own[3].u_peak_e.scanning === 1'b1 || dut.u_sync.g_own[3].u_peak_e.scan_larger === 1'b1};
        scans_cleared = {dut.u_sync.g_own[0].u_peak_p.scan_clear === 1'b1, dut.u_sync.g_own[0].u_peak_e.scan_clear === 1'b1,
                         dut.u_sync.g_own[1].u_peak_p.scan_clear === 1'b1, dut.u_sync.g_own[1].u_peak_e.scan_clear === 1'b1,
                         dut.u_sync.g_own[2].u_peak_p.scan_clear === 1'b1, dut.u_sync.g_own[2].u_peak_e.scan_clear === 1'b1,
                         dut.u_sync.g_own[3].u_peak_p.scan_clear === 1'b1, dut.u_sync.g_own[3].u_peak_e.scan_clear === 1'b1};
    end

    always @(posedge clk) begin
        detected_ready <= {dut.u_sync.g_own[3].ready_now === 1'b1, dut.u_sync.g_own[2].ready_now === 1'b1,
                           dut.u_sync.g_own[1].ready_now === 1'b1, dut.u_sync.g_own[0].ready_now === 1'b1};
        detected_want <= {dut.u_sync.g_own[3].ready_now === 1'b1 && dut.u_sync.g_own[3].first_hit
                              && dut.u_sync.g_own[3].second_hit
                              && dut.u_sync.g_own[3].clear_now >= 9'd157 - dut.u_sync.g_own[3].lag,
                          dut.u_sync.g_own[2].ready_now === 1'b1 && dut.u_sync.g_own[2].first_hit
                              && dut.u_sync.g_own[2].second_hit
                              && dut.u_sync.g_own[2].clear_now >= 9'd157 - dut.u_sync.g_own[2].lag,
                          dut.u_sync.g_own[1].ready_now === 1'b1 && dut.u_sync.g_own[1].first_hit
                              && dut.u_sync.g_own[1].second_hit
                              && dut.u_sync.g_own[1].clear_now >= 9'd157 - dut.u_sync.g_own[1].lag,
                          dut.u_sync.g_own[0].ready_now === 1'b1 && dut.u_sync.g_own[0].first_hit
                              && dut.u_sync.g_own[0].second_hit
                              && dut.u_sync.g_own[0].clear_now >= 9'd157 - dut.u_sync.g_own[0].lag};
    end

    always @(posedge clk)
        if (!rst) begin
            if (dut.u_sync.chain_start !== {4{dut.u_sync.own_start}} || dut.frame_valid !== dut.u_sync.own_start
                    || (dut.u_sync.own_start === 1'b1 && dut.u_sync.chain_use_p !== {4{dut.u_sync.own_use_p}})
                    || {dut.u_sync.g_own[0].ready_now, dut.u_sync.g_own[1].ready_now, dut.u_sync.g_own[2].ready_now,
                        dut.u_sync.g_own[3].ready_now} !== {4{dut.u_sync.own_ready_now}}
                    || dut.u_sync.own_detected_copy !== dut.u_sync.own_detected
                    || {dut.u_sync.g_own[0].now_mag_p, dut.u_sync.g_own[1].now_mag_p, dut.u_sync.g_own[2].now_mag_p,
                        dut.u_sync.g_own[3].now_mag_p} !== {dut.u_sync.t_chain_mag[19:0], dut.u_sync.t_chain_mag[39:20],
                                                             dut.u_sync.t_chain_mag[59:40], dut.u_sync.t_chain_mag[79:60]}
                    || {dut.u_sync.g_own[0].now_mag_e, dut.u_sync.g_own[1].now_mag_e, dut.u_sync.g_own[2].now_mag_e,
                        dut.u_sync.g_own[3].now_mag_e} !== {dut.u_sync.t_chain_mag[19:0], dut.u_sync.t_chain_mag[39:20],
                                                             dut.u_sync.t_chain_mag[59:40], dut.u_sync.t_chain_mag[79:60]}
                    || {dut.u_sync.g_own[1].hits_now, dut.u_sync.g_own[2].hits_now,
                        dut.u_sync.g_own[3].hits_now} !== {3{dut.u_sync.g_own[0].hits_now}}) begin
                copy_errors = copy_errors + 1;
                if (copy_errors <= 5) $display("decision or own-peak strobe copies disagree at cycle %0d", cycle);
            end
            if ((dut.u_sync.own_start === 1'b1 && scans_busy !== 8'd0) || (scans_cleared & scans_busy) !== 8'd0) begin
                scan_errors = scan_errors + 1;
                if (scan_errors <= 5) $display("far sample scan %b running at a decision or a clear, cycle %0d",
                                               scans_busy, cycle);
            end
            if (detected_ready !== 4'd0 && (dut.u_sync.own_detected & detected_ready) !== detected_want) begin
                detected_errors = detected_errors + 1;
                if (detected_errors <= 5) $display("detected %b, want %b at cycle %0d", dut.u_sync.own_detected,
                                                   detected_want, cycle);
            end
        end

    // Each own-peak unit's compare is registered from the incoming sample,
    // and wherever it is read it must equal the compare of mag with top.
    integer compare_errors = 0;
    reg [7:0] compares_stale;

    always @* begin
        compares_stale = {
                        dut.u_sync.g_own[0].u_peak_p.in_valid === 1'b1 && dut.u_sync.g_own[0].u_peak_p.in_span === 1'b1
                        && dut.u_sync.g_own[0].u_peak_p.larger !== (dut.u_sync.g_own[0].u_peak_p.position == 4'd0 || dut.u_sync.g_own[0].u_peak_p.mag > dut.u_sync.g_own[0].u_peak_p.top),
                        dut.u_sync.g_own[0].u_peak_e.in_valid === 1'b1 && dut.u_sync.g_own[0].u_peak_e.in_span === 1'b1
                        && dut.u_sync.g_own[0].u_peak_e.larger !== (dut.u_sync.g_own[0].u_peak_e.position == 4'd0 || dut.u_sync.g_own[0].u_peak_e.mag > dut.u_sync.g_own[0].u_peak_e.top),
                        dut.u_sync.g_own[1].u_peak_p.in_valid === 1'b1 && dut.u_sync.g_own[1].u_peak_p.in_span === 1'b1
                        && dut.u_sync.g_own[1].u_peak_p.larger !== (dut.u_sync.g_own[1].u_peak_p.position == 4'd0 || dut.u_sync.g_own[1].u_peak_p.mag > dut.u_sync.g_own[1].u_peak_p.top),
                        dut.u_sync.g_own[1].u_peak_e.in_valid === 1'b1 && dut.u_sync.g_own[1].u_peak_e.in_span === 1'b1
                        && dut.u_sync.g_own[1].u_peak_e.larger !== (dut.u_sync.g_own[1].u_peak_e.position == 4'd0 || dut.u_sync.g_own[1].u_peak_e.mag > dut.u_sync.g_own[1].u_peak_e.top),
                        dut.u_sync.g_own[2].u_peak_p.in_valid === 1'b1 && dut.u_sync.g_own[2].u_peak_p.in_span === 1'b1
                        && dut.u_sync.g_own[2].u_peak_p.larger !== (dut.u_sync.g_own[2].u_peak_p.position == 4'd0 || dut.u_sync.g_own[2].u_peak_p.mag > dut.u_sync.g_own[2].u_peak_p.top),
                        dut.u_sync.g_own[2].u_peak_e.in_valid === 1'b1 && dut.u_sync.g_own[2].u_peak_e.in_span === 1'b1
                        && dut.u_sync.g_own[2].u_peak_e.larger !== (dut.u_sync.g_own[2].u_peak_e.position == 4'd0 || dut.u_sync.g_own[2].u_peak_e.mag > dut.u_sync.g_own[2].u_peak_e.top),
                        dut.u_sync.g_own[3].u_peak_p.in_valid === 1'b1 && dut.u_sync.g_own[3].u_peak_p.in_span === 1'b1
                        && dut.u_sync.g_own[3].u_peak_p.larger !== (dut.u_sync.g_own[3].u_peak_p.position == 4'd0 || dut.u_sync.g_own[3].u_peak_p.mag > dut.u_sync.g_own[3].u_peak_p.top),
                        dut.u_sync.g_own[3].u_peak_e.in_valid === 1'b1 && dut.u_sync.g_own[3].u_peak_e.in_span === 1'b1
                        && dut.u_sync.g_own[3].u_peak_e.larger !== (dut.u_sync.g_own[3].u_peak_e.position == 4'd0 || dut.u_sync.g_own[3].u_peak_e.mag > dut.u_sync.g_own[3].u_peak_e.top)};
    end

    always @(posedge clk)
        if (!rst && compares_stale !== 8'd0) begin
            compare_errors = compare_errors + 1;
            if (compare_errors <= 5) $display("own-peak compare stale in units %b at cycle %0d", compares_stale, cycle);
        end

    // The window maximum's sum and index are taken a stage late, so the
    // running sum the compare reads must equal a maximum followed the direct
    // way, and the index must equal it when the window is done.
    integer window_max_errors = 0;
    reg [21:0] direct_sum;
    reg [15:0] direct_index;

    always @(posedge clk) begin
        if (!rst && (dut.u_sync.w3_member === 1'b1 && dut.u_sync.running_sum !== direct_sum
                     || dut.u_sync.window_done === 1'b1 && dut.u_sync.best_index !== direct_index)) begin
            window_max_errors = window_max_errors + 1;
            if (window_max_errors <= 5) $display("window maximum differs at cycle %0d", cycle);
        end
        if (dut.u_sync.w3_member === 1'b1 && (dut.u_sync.w3_first === 1'b1 || dut.u_sync.w3_sum > direct_sum)) begin
            direct_sum <= dut.u_sync.w3_sum;
            direct_index <= dut.u_sync.w3_index;
        end
    end

    // The deskew's result take is registered from a prediction, which must
    // match the index compare it replaces on every cycle.
    integer take_errors = 0;

    always @(posedge clk)
        if (!rst && dut.u_deskew.take_now !== (dut.u_deskew.result_pending && x_valid
                                                && x_index[15:0] == dut.u_deskew.result_ready)) begin
            take_errors = take_errors + 1;
            if (take_errors <= 5) $display("deskew take %b at x_index %0d", dut.u_deskew.take_now, x_index);
        end

    // The deskew's decision unit must be done with a frame before its take.
    integer late_errors = 0;

    always @(posedge clk)
        if (!rst && dut.u_deskew.raw_valid && dut.u_deskew.raw_index[15:0] == dut.u_deskew.decision_ready &&
            dut.u_deskew.d_state >= 4'd1 && dut.u_deskew.d_state <= 4'd6) begin
            late_errors = late_errors + 1;
            if (late_errors <= 5) $display("deskew decision unit busy at its take, x_index %0d", x_index);
        end

    // first cycle after reset
    integer reset_errors = 0;
    always @(negedge rst) begin
        @(posedge clk);
        #1;
        if (fcw !== 24'd0 || chain_delay !== 16'h8888 || locked !== 1'b0 || out_valid !== 1'b0
                || x_valid === 1'bx || frame_strobe !== 1'b0 || frame_missed !== 1'b0
                || {sync_detected, sync_lead, sync_timing, sync_peak, sync_offset} !== 122'd0) begin
            reset_errors = reset_errors + 1;
            $display("after reset: fcw %h delay %h locked %b out_valid %b", fcw, chain_delay, locked, out_valid);
        end
    end

    // verdict
    integer required;
    integer errors;
    initial begin
        wait (!rst);
        wait (cycle >= sample_count + 3000);
        required = line_count;
        if (line_count >= 256 && windows[line_count - 1][122] && line == line_count - 256)
            required = line_count - 256;
        errors = x_errors + index_errors + early_lock + window_errors + tag_errors + timing_errors
               + state_errors + fcw_errors + delay_errors + reset_errors + mask_errors + own_errors + status_errors
               + strobe_clashes + z_moves + take_errors + cordic_errors + late_errors
               + copy_errors + scan_errors + detected_errors + compare_errors + window_max_errors
               + (own_seen != sync_count) + (status_seen != sync_count)
               + (x_next < sample_count) + (line < required)
               + (fcw_seen != fcw_count) + (delay_seen != delay_count) + (strobes != frame_total);
        $display("aligned samples %0d of %0d: %0d mismatches, %0d index errors",
                 x_next < sample_count ? x_next : sample_count, sample_count, x_errors, index_errors);
        $display("window samples %0d of %0d: %0d data, %0d tag, %0d timing, %0d state mismatches, %0d extra",
                 line, line_count, window_errors, tag_errors, timing_errors, state_errors, extra_samples);
        $display("fcw changes %0d of %0d (%0d wrong), delay changes %0d of %0d (%0d wrong)",
                 fcw_seen, fcw_count, fcw_errors, delay_seen, delay_count, delay_errors);
        $display("frame strobes %0d of %0d, lock before its preamble %0d, reset errors %0d",
                 strobes, frame_total, early_lock, reset_errors);
        $display("own results %0d of %0d (%0d wrong), status at strobes %0d of %0d (%0d wrong), mask errors %0d",
                 own_seen, sync_count, own_errors, status_seen, sync_count, status_errors, mask_errors);
        $display("decisions with a strobe due %0d, strobe at least %0d cycles after its decision, decisions at least %0d cycles apart",
                 strobe_clashes, strobe_lead, decision_gap);
        $display("z moves before the CORDIC start %0d, deskew take errors %0d, late decisions %0d",
                 z_moves, take_errors, late_errors);
        $display("CORDIC copy errors %0d, strobe copy errors %0d, far scan errors %0d, detected flag errors %0d",
                 cordic_errors, copy_errors, scan_errors, detected_errors);
        $display("own-peak compare errors %0d, window maximum errors %0d", compare_errors, window_max_errors);
        if (errors == 0) $display("PASS");
        else $display("FAIL");
        $finish;
    end

endmodule
`default_nettype wire
