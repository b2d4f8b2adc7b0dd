// Testbench of bte_sweep against the interface specification, Beamformer interface
`timescale 1ns / 1ps
`default_nettype none

module tb_sweep_spec;

    // 0 short-frame sweep, 1 full-size frames, 2 codebook loads and resets without lock,
    // 3 codebook load during a sweep, 4 a load requested while one runs; +scenario=n overrides
    parameter integer SCENARIO = 0;
    parameter integer FRAME_LEN = 2880;
    parameter integer NSYM = 9;

    integer scenario;
    initial begin
        scenario = SCENARIO;
        if ($value$plusargs("scenario=%d", scenario))
            $display("scenario %0d, FRAME_LEN %0d, NSYM %0d", scenario, FRAME_LEN, NSYM);
    end

    localparam integer START_DELAY = 111;
    localparam integer SWEEP = 1, SERVE = 2, SERVE_EITHER = 3;

    integer errors = 0;
    integer checks = 0;
    reg     trace = 1'b0;
    initial trace = $test$plusargs("trace");
    reg [8*120-1:0] text;

    task fail(input [8*120-1:0] message);
        begin
            errors = errors + 1;
            if (errors <= 60)
                $display("%0.1f ns ERROR: %0s", $realtime, message);
        end
    endtask

    task check(input condition, input [8*120-1:0] message);
        begin
            checks = checks + 1;
            if (!condition)
                fail(message);
        end
    endtask

    // proc and reg from PLL A, rising edges aligned
    reg clk = 1'b0;
    reg reg_clk = 1'b0;
    initial forever #5 clk = ~clk;
    initial begin
        #5 reg_clk = 1'b1;
        forever #10 reg_clk = ~reg_clk;
    end

    reg rst = 1'b1;
    reg reg_rst = 1'b1;

    reg  [15:0] x_index = 16'd0;
    reg         frame_strobe = 1'b0;
    reg         locked = 1'b0;
    reg  [5:0]  sweep_beam = 6'd0;
    reg         sweep_enable = 1'b0;
    reg  [23:0] serve_beam = {6'd40, 6'd30, 6'd20, 6'd10};
    reg  [6:0]  strobe_lead = 7'd32;
    reg         codebook_write_enable = 1'b0;
    reg  [11:0] codebook_write_address = 12'd0;
    reg  [11:0] codebook_write_data = 12'd0;
    reg         codebook_load_toggle = 1'b0;

    wire        codebook_loaded;
    wire        codebook_busy;
    wire        timed;
    wire        strobed_sweep;
    wire [5:0]  strobed_beam;
    wire [3:0]  bf_sclk, bf_mosi, bf_cs_n, bf_load;

    bte_sweep #(
        .FRAME_LEN(FRAME_LEN),
        .NSYM(NSYM)
    ) dut (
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
        .strobed_sweep(strobed_sweep),
        .strobed_beam(strobed_beam),
        .bf_sclk(bf_sclk),
        .bf_mosi(bf_mosi),
        .bf_cs_n(bf_cs_n),
        .bf_load(bf_load),
        .bf_miso(4'b0000)
    );

    genvar g;
    generate
        for (g = 0; g < 4; g = g + 1) begin : ic
            beamformer_model #(.INDEX(g)) model (
                .sclk(bf_sclk[g]),
                .mosi(bf_mosi[g]),
                .cs_n(bf_cs_n[g]),
                .load(bf_load[g])
            );
        end
    endgenerate

    // receive front: sample index, frame strobe, lock and the sweep beam counter
    integer n_cur = 0;
    reg     stream = 1'b0;
    integer start_wait = START_DELAY;
    reg     frames_on = 1'b0;
    integer next_b0 = 0;
    integer locked_left = 0;
    reg     lose_after = 1'b0;
    reg     this_locked;
    integer frame_b0 = -100000;
    reg     frame_open = 1'b0;
    integer frame_id = 0;
    integer frames_seen = 0;
    reg [5:0] counter = 6'd0;
    reg [15:0] jitter_lfsr = 16'h1D0F;
    integer   jitter = 0;
    integer   k_window;

    // beam written into each sweep symbol, matched against the front's tag
    reg [5:0] written_beam [0:63];
    integer   written_frame [0:63];
    integer   tags_checked = 0;

    // The last strobe, if it came from a sweep slot and no frame strobe has
    // come since, puts the array on a beam that a window of that tag measures.
    reg       record_sweep = 1'b0;
    reg [5:0] record_beam = 6'd0;
    integer   windows_on_beam = 0;
    integer   windows_off_beam = 0;

    initial
        for (k_window = 0; k_window < 64; k_window = k_window + 1)
            written_frame[k_window] = -1;

    always @(posedge clk or posedge rst) begin
        if (rst) begin
            n_cur = 0;
            stream = 1'b0;
            start_wait = START_DELAY;
            frames_on = 1'b0;
            frame_open = 1'b0;
            counter = 6'd0;
            x_index <= 16'd0;
            frame_strobe <= 1'b0;
            locked <= 1'b0;
            sweep_beam <= 6'd0;
        end else begin
            // window starts of the sample just taken: tag, then advance
            if (frame_open)
                for (k_window = 5; k_window < NSYM; k_window = k_window + 1)
                    if (n_cur == frame_b0 + 288 * k_window + 19) begin
                        if (written_frame[k_window] == frame_id) begin
                            checks = checks + 1;
                            tags_checked = tags_checked + 1;
                            if (written_beam[k_window] !== counter) begin
                                $sformat(text, "symbol %0d of frame %0d: beam %0d written, tag %0d", k_window, frame_id,
                                         written_beam[k_window], counter);
                                fail(text);
                            end
                            written_frame[k_window] = -1;
                        end
                        checks = checks + 1;
                        if (record_sweep && record_beam == counter)
                            windows_on_beam = windows_on_beam + 1;
                        else
                            windows_off_beam = windows_off_beam + 1;
                        if ((strobed_sweep && strobed_beam == counter) !== (record_sweep && record_beam == counter)) begin
                            $sformat(text, "symbol %0d of frame %0d, tag %0d: strobed sweep %b beam %0d, %b expected",
                                     k_window, frame_id, counter, strobed_sweep, strobed_beam,
                                     record_sweep && record_beam == counter);
                            fail(text);
                        end
                        if (sweep_enable)
                            counter = counter + 6'd1;
                    end

            // next sample
            if (!stream) begin
                if (start_wait == 0)
                    stream = 1'b1;
                else
                    start_wait = start_wait - 1;
            end else begin
                n_cur = n_cur + 1;
            end
            x_index <= n_cur[15:0];
            sweep_beam <= counter;
            frame_strobe <= 1'b0;
            if (frames_on && stream && n_cur == next_b0 + 288) begin
                frame_strobe <= 1'b1;
                frame_id = frame_id + 1;
                frames_seen = frames_seen + 1;
                frame_b0 = next_b0;
                frame_open = 1'b1;
                this_locked = locked_left > 0;
                if (this_locked)
                    locked_left = locked_left - 1;
                else
                    lose_after = 1'b0;
                locked <= this_locked;
                frames_on = locked_left > 0 || lose_after;
                jitter_lfsr = {jitter_lfsr[14:0], jitter_lfsr[15] ^ jitter_lfsr[13] ^ jitter_lfsr[12] ^ jitter_lfsr[10]};
                jitter = jitter_lfsr[2:0] != 3'd7 ? $signed({1'b0, jitter_lfsr[2:0]}) - 3 : 0;
                next_b0 = next_b0 + FRAME_LEN + jitter;
            end
        end
    end

    // frames from b0 = start, locked for the given count, then one frame with locked low
    task front_frames(input integer start, input integer count);
        begin
            next_b0 = start;
            locked_left = count;
            lose_after = 1'b1;
            frames_on = 1'b1;
        end
    endtask

    // the next frame loses lock
    task front_lose;
        locked_left = 0;
    endtask

    // codebook as written by the host, with the values a running load may still send
    reg [11:0] codebook [0:4095];
    reg [11:0] codebook_old [0:4095];
    reg        codebook_changed [0:4095];
    integer i;

    initial
        for (i = 0; i < 4096; i = i + 1) begin
            codebook[i] = 12'h000;
            codebook_old[i] = 12'h000;
            codebook_changed[i] = 1'b0;
        end

    // word tracker and reference schedule, sampled in the middle of each proc cycle
    integer tc = 0;
    integer n_now;
    reg     cs_before = 1'b1;

    reg     in_word = 1'b0;
    integer word_tc = -1000;
    integer last_word_tc = -1000;
    reg     last_select = 1'b0;
    reg     strobe_before = 1'b0;
    reg     word_cut = 1'b0;
    reg     last_cut = 1'b0;
    reg     last_sweep_word = 1'b0;
    integer words_cut = 0;
    reg     last_was_load = 1'b0;
    reg [23:0] bits [0:3];
    reg [3:0]  bit_now;
    reg [23:0] last_words [0:3];
    integer words_total = 0;
    integer cut_words = 0;

    reg     timed_ref = 1'b0;
    integer cur_b0 = 0;
    integer slot_k = 2;
    reg     wait_strobe = 1'b0;
    reg     losing = 1'b0;
    reg     first_frame = 1'b0;
    reg     array_known = 1'b0;
    reg [23:0] array_beams = 24'd0;
    integer lead_before = 32;
    integer lead_held = 32;
    integer lead_changes_timed = 0;
    integer lead_reaches = 0;
    reg [23:0] serve_before = 24'd0;
    reg [23:0] serve_previous = 24'd0;
    integer serve_change_tc = -100000;

    reg     slot_open = 1'b0;
    integer slot_kind = 0;
    integer slot_cs_tc = 0;
    integer slot_take_tc = 0;
    integer slot_symbol = 0;
    integer slot_strobe_n = 0;
    integer strobe_n = -1;
    reg [5:0]  slot_beam = 6'd0;
    reg [23:0] slot_serve_a = 24'd0;
    reg [23:0] slot_serve_b = 24'd0;
    reg     slot_matched = 1'b0;
    integer slots_decided = 0;
    integer slots_written = 0;
    integer sweep_slots = 0;
    integer slots_blocked = 0;
    integer slots_missed = 0;
    integer load_gap_min = 100000;

    integer need_since = -1;
    integer word_need_since = -1;
    reg     word_timed_ref = 1'b0;
    reg     word_timed = 1'b0;
    reg     need_late_reported = 1'b0;
    integer serving_writes = 0;
    integer serving_latency_max = 0;

    reg     load_active = 1'b0;
    integer load_index = 0;
    integer loads_pending = 0;
    reg     load_dirty = 1'b0;
    integer loads_done = 0;
    integer load_words_spaced = 0;
    integer previous_load_tc = 0;
    reg     load_expect_loaded = 1'b0;
    integer loaded_check_tc = -1;
    integer cleared_check_tc = -1;
    integer busy_check_tc = -1;

    integer c_now;
    integer d_now;
    integer t;
    integer s;
    integer free_tc;
    integer deadline;
    reg     need_now;
    reg     decided;
    reg [23:0] beams_written;
    reg [11:0] entry;
    reg [11:0] entry_old;

    function integer prefix_start(input integer k);
        prefix_start = k >= 2 ? cur_b0 + 288 * k - 32 : cur_b0 + FRAME_LEN + 288 * k - 32;
    endfunction

    // earliest cycle the next word may start
    function integer free_from(input dummy);
        free_from = last_word_tc + (last_select && !last_cut ? 110 : 106);
    endfunction

    always @(negedge clk) begin
        tc = tc + 1;
        n_now = n_cur;
        if (strobe_lead != lead_before) begin
            lead_before = strobe_lead;
            lead_change(strobe_lead);
        end
        if (serve_beam != serve_before) begin
            serve_previous = serve_before;
            serve_before = serve_beam;
            serve_change_tc = tc;
        end

        // the four masters in step
        if (!(bf_cs_n === 4'h0 || bf_cs_n === 4'hF) || !(bf_sclk === 4'h0 || bf_sclk === 4'hF)
                || !(bf_load === 4'h0 || bf_load === 4'hF))
            fail("the four masters are not in step");
        if (^{bf_mosi, codebook_loaded, codebook_busy, timed} === 1'bx)
            fail("MOSI or a status output unknown");

        if (rst) begin
            // a proc reset stops every word at once
            checks = checks + 1;
            if (bf_cs_n !== 4'hF || bf_sclk !== 4'h0 || bf_mosi !== 4'h0 || bf_load !== 4'h0)
                fail("pins not idle in a proc reset");
            if (codebook_loaded !== 1'b0 || codebook_busy !== 1'b0 || timed !== 1'b0)
                fail("LOADED, LOAD_BUSY or TIMED not zero in a proc reset");
            if (in_word)
                cut_words = cut_words + 1;
            in_word = 1'b0;
            last_word_tc = -1000;
            last_select = 1'b0;
            last_cut = 1'b0;
            record_sweep = 1'b0;
            timed_ref = 1'b0;
            lead_held = 32;
            array_known = 1'b0;
            load_active = 1'b0;
            loads_pending = 0;
            slot_open = 1'b0;
            need_since = -1;
            loaded_check_tc = -1;
            cleared_check_tc = -1;
            busy_check_tc = -1;
        end else begin
            track_word;
            reference_cycle;
            status_checks;
        end
        cs_before = bf_cs_n[0];
        strobe_before = frame_strobe;
    end

    // exact word timing, counted from the cycle in which CS_N goes low
    task track_word;
        begin
            if (!in_word && bf_cs_n[0] === 1'b0 && cs_before === 1'b1) begin
                in_word = 1'b1;
                word_tc = tc;
                words_total = words_total + 1;
                checks = checks + 1;
                if (tc < free_from(1'b0)) begin
                    $sformat(text, "CS_N fell %0d cycles after the previous word, %0d at the earliest",
                             tc - last_word_tc, last_select ? 110 : 106);
                    fail(text);
                end
                word_timed_ref = timed_ref;
                word_timed = timed;
                word_need_since = need_since;
                word_cut = strobe_before;
                if (slot_open && tc == slot_cs_tc) begin
                    slot_matched = 1'b1;
                end else if (slot_open && tc < slot_cs_tc && tc + 106 > slot_cs_tc) begin
                    fail("a word started in the way of a decided slot");
                end
            end
            if (in_word) begin
                t = tc - word_tc;
                // a frame strobe seen by cycle 101 drops the word's strobe
                if (frame_strobe && t <= 101)
                    word_cut = 1'b1;
                if (t < 98) begin
                    if (bf_cs_n[0] !== 1'b0) begin
                        fail("CS_N rose before cycle 98 of a word");
                        in_word = 1'b0;
                    end
                    if (bf_sclk[0] !== (t < 96 && t % 4 >= 2))
                        fail("SCLK not high exactly in cycles 4i+2 and 4i+3 of a word");
                    if (t < 96) begin
                        if (t % 4 == 0)
                            bit_now = bf_mosi;
                        else if (bf_mosi !== bit_now)
                            fail("MOSI changed inside a bit");
                        if (t % 4 == 2)
                            for (s = 0; s < 4; s = s + 1)
                                bits[s] = {bits[s][22:0], bf_mosi[s]};
                    end
                end else begin
                    check(bf_cs_n[0] === 1'b1, "CS_N not high in cycle 98 of a word");
                    in_word = 1'b0;
                    for (s = 0; s < 4; s = s + 1)
                        last_words[s] = bits[s];
                    last_word_tc = word_tc;
                    last_select = bits[0][23:16] == 8'h01;
                    last_cut = word_cut && last_select;
                    last_was_load = 1'b0;
                    last_sweep_word = 1'b0;
                    word_done;
                    if (last_cut) begin
                        // the array keeps its beams, which count as unknown
                        words_cut = words_cut + 1;
                        array_known = 1'b0;
                    end
                end
            end else if (bf_cs_n[0] === 1'b1) begin
                if (bf_sclk !== 4'h0 || bf_mosi !== 4'h0)
                    fail("SCLK or MOSI not low while idle");
            end

            // strobes only in cycles 104 to 107 of a beam select
            t = tc - last_word_tc;
            checks = checks + 1;
            if (bf_load !== ((last_select && !last_cut && t >= 104 && t <= 107) ? 4'hF : 4'h0)) begin
                $sformat(text, "load strobe %h in cycle %0d after CS_N fell (beam select %b, cut %b)", bf_load, t,
                         last_select, last_cut);
                fail(text);
            end
            if (last_select && !last_cut && t == 104) begin
                record_sweep = last_sweep_word;
                record_beam = last_words[0][5:0];
                if (strobe_n >= 0 && n_now != strobe_n) begin
                    $sformat(text, "slot strobe rose at n = %0d, c_k - L = %0d", n_now, strobe_n);
                    fail(text);
                end
                array_known = 1'b1;
                array_beams = {last_words[3][5:0], last_words[2][5:0], last_words[1][5:0], last_words[0][5:0]};
            end
        end
    endtask

    // A lead that reaches the sequencer while the slots follow the frame timing
    // waits for the next frame strobe. Count the changes that would have moved
    // the pending decision into the past had they applied at once, so the
    // scenario shows that it covers them.
    task lead_change(input integer value);
        begin
            if (timed_ref) begin
                lead_changes_timed = lead_changes_timed + 1;
                if (!wait_strobe && n_now > prefix_start(slot_k) - value - 106)
                    lead_reaches = lead_reaches + 1;
            end
        end
    endtask

    // the schedule of the interface specification, Sweep and Without lock
    task reference_cycle;
        begin
            // own copy of the lead
            if (!timed_ref || frame_strobe)
                lead_held = strobe_lead;

            // frame timing
            if (frame_strobe) begin
                record_sweep = 1'b0;
                if (!timed_ref && locked) begin
                    timed_ref = 1'b1;
                    cur_b0 = n_now - 288;
                    slot_k = 2;
                    wait_strobe = 1'b0;
                    losing = 1'b0;
                    first_frame = 1'b1;
                    need_since = -1;
                end else if (timed_ref) begin
                    if (!wait_strobe)
                        fail("testbench: frame strobe before the decision of symbol 1");
                    cur_b0 = n_now - 288;
                    slot_k = 2;
                    wait_strobe = 1'b0;
                    first_frame = 1'b0;
                    losing = !locked;
                end
            end

            // slot decisions
            decided = 1'b0;
            while (timed_ref && !wait_strobe && !decided) begin
                c_now = prefix_start(slot_k);
                d_now = c_now - lead_held - 106;
                if (n_now > d_now) begin
                    $sformat(text, "testbench: slot of symbol %0d passed undecided", slot_k);
                    fail(text);
                    advance_slot;
                end else begin
                    if (n_now == d_now)
                        decide;
                    decided = 1'b1;
                end
            end

            // the beam of a slot is taken in cycle c_k - L - 34
            if (slot_open && tc == slot_take_tc) begin
                slot_beam = sweep_beam;
                slot_serve_b = serve_beam;
            end
            if (slot_open && tc == slot_cs_tc && !slot_matched && (slot_kind == SWEEP || slot_kind == SERVE)) begin
                slots_missed = slots_missed + 1;
                $sformat(text, "slot of symbol %0d skipped, no CS_N fall at n = %0d (lead %0d)", slot_symbol, n_now,
                         lead_held);
                fail(text);
                slot_open = 1'b0;
            end
            if (slot_open && tc > slot_cs_tc && !slot_matched)
                slot_open = 1'b0;

            // without lock the array is kept on the serving beam
            if (!timed_ref) begin
                need_now = (!array_known || array_beams != serve_beam) && !(last_select && tc - last_word_tc < 104);
                if (need_now) begin
                    // due within two cycles, or two cycles after the word in progress
                    if (need_since < 0) begin
                        need_since = tc;
                        need_late_reported = 1'b0;
                        free_tc = free_from(1'b0);
                        deadline = in_word ? -2 : (tc > free_tc ? tc : free_tc) + 2;
                    end
                    if (deadline >= 0 && !in_word && tc > deadline && !need_late_reported) begin
                        $sformat(text, "serving write not started %0d cycles after it was needed", tc - need_since);
                        fail(text);
                        need_late_reported = 1'b1;
                    end
                end else begin
                    need_since = -1;
                end
            end
        end
    endtask

    // The frame that loses lock ends with the slot of the next frame's symbol 0
    task advance_slot;
        begin
            if (slot_k == NSYM - 1) begin
                slot_k = 0;
            end else if (slot_k == 0 && losing) begin
                timed_ref = 1'b0;
            end else if (slot_k == 1) begin
                wait_strobe = 1'b1;
            end else begin
                slot_k = slot_k + 1;
            end
        end
    endtask

    task decide;
        begin
            checks = checks + 1;
            slots_decided = slots_decided + 1;
            if (timed !== 1'b1)
                fail("TIMED low at a slot decision");
            // A load word must start at least 112 cycles before the next decision. The check allows
            // for the 2 cycles between a start decision and its CS_N fall.
            if (last_was_load && !in_word) begin
                if (tc - last_word_tc < load_gap_min)
                    load_gap_min = tc - last_word_tc;
                if (tc - last_word_tc < 110) begin
                    $sformat(text, "a load word started %0d cycles before the decision of symbol %0d", tc - last_word_tc, slot_k);
                    fail(text);
                end
            end
            slot_symbol = slot_k;
            slot_strobe_n = c_now - lead_held;
            slot_matched = 1'b0;
            slot_cs_tc = tc + 2;
            slot_take_tc = tc + 72;
            slot_serve_a = serve_beam;
            slot_serve_b = serve_beam;
            slot_kind = 0;
            if (in_word || tc + 2 < free_from(1'b0)) begin
                slots_blocked = slots_blocked + 1;
                if (!(first_frame && slot_k == 2)) begin
                    $sformat(text, "a word is in progress at the decision of symbol %0d", slot_k);
                    fail(text);
                end
            end else if (slot_k >= 5 && sweep_enable && !losing) begin
                slot_kind = SWEEP;
                sweep_slots = sweep_slots + 1;
            end else if (slot_k >= 1 && slot_k <= 4) begin
                // The pilots keep the beams of symbol 0, so these slots never write.
                slot_kind = 0;
            end else if (load_active || loads_pending > 0) begin
                // The beams are unknown after a load and not stated during one, so either is accepted.
                slot_kind = SERVE_EITHER;
            end else if (!array_known || array_beams != serve_beam) begin
                slot_kind = SERVE;
            end
            slot_open = slot_kind != 0;
            advance_slot;
        end
    endtask

    // classify a finished word against the schedule
    task word_done;
        begin
            beams_written = {last_words[3][5:0], last_words[2][5:0], last_words[1][5:0], last_words[0][5:0]};
            checks = checks + 1;
            if (need_since >= 0 && deadline == -2 && word_tc <= need_since)
                deadline = free_from(1'b0) + 2;
            strobe_n = -1;
            if (slot_open && slot_matched && word_tc == slot_cs_tc) begin
                slot_open = 1'b0;
                slots_written = slots_written + 1;
                strobe_n = slot_strobe_n;
                for (s = 0; s < 4; s = s + 1)
                    if (last_words[s][23:6] !== {8'h01, 10'd0}) begin
                        $sformat(text, "slot of symbol %0d carries word %06h, a beam select expected", slot_symbol, last_words[s]);
                        fail(text);
                    end
                if (slot_kind == SWEEP) begin
                    if (beams_written !== {4{slot_beam}}) begin
                        $sformat(text, "sweep symbol %0d: beams %06h written, sweep_beam was %0d", slot_symbol,
                                 beams_written, slot_beam);
                        fail(text);
                    end
                    written_beam[slot_symbol] = last_words[0][5:0];
                    written_frame[slot_symbol] = frame_id;
                    last_sweep_word = !word_cut;
                end else if (beams_written !== slot_serve_a && beams_written !== slot_serve_b) begin
                    $sformat(text, "serving slot of symbol %0d wrote %06h, SERVE_BEAM %06h", slot_symbol, beams_written,
                             slot_serve_a);
                    fail(text);
                end
            end else if (last_words[0][23:16] == 8'h02 || last_words[0][23:16] == 8'h03) begin
                if (!word_timed_ref && need_since >= 0 && word_tc > need_since && deadline >= 0 && word_tc <= deadline) begin
                    $sformat(text, "a codebook word started %0d cycles after a serving write became due", word_tc - need_since);
                    fail(text);
                    need_late_reported = 1'b1;
                end
                load_word;
            end else if (last_words[0][23:16] == 8'h01) begin
                serving_writes = serving_writes + 1;
                if (word_need_since >= 0 && word_tc - word_need_since > serving_latency_max)
                    serving_latency_max = word_tc - word_need_since;
                if (word_timed_ref) begin
                    fail("beam select outside a slot while the slots follow the frame timing");
                end else if (word_need_since < 0) begin
                    fail("serving write without lock while the array was already on SERVE_BEAM");
                end
                need_since = -1;
                if (word_timed !== 1'b0)
                    fail("TIMED high at the start of a serving write without lock");
                if (beams_written !== serve_beam && !(beams_written === serve_previous && serve_change_tc >= word_tc - 2)) begin
                    $sformat(text, "serving write carries %06h, SERVE_BEAM %06h", beams_written, serve_beam);
                    fail(text);
                end
                for (s = 0; s < 4; s = s + 1)
                    if (last_words[s][23:6] !== {8'h01, 10'd0})
                        fail("serving write is not a beam select of address 0");
            end else begin
                $sformat(text, "word %06h with an unknown command", last_words[0]);
                fail(text);
            end
        end
    endtask

    // codebook load words: a phase write and a gain write for each address in turn
    task load_word;
        begin
            last_was_load = 1'b1;
            if (!load_active) begin
                if (loads_pending == 0) begin
                    fail("codebook write word with no load requested");
                end else begin
                    load_active = 1'b1;
                    loads_pending = loads_pending - 1;
                    load_index = 0;
                    load_dirty = 1'b0;
                    load_words_spaced = 0;
                end
            end
            if (load_active) begin
                checks = checks + 1;
                if (codebook_loaded !== 1'b0)
                    fail("LOADED high while a load runs");
                if (codebook_busy !== 1'b1)
                    fail("LOAD_BUSY low while a load runs");
                for (s = 0; s < 4; s = s + 1) begin
                    entry = codebook[1024 * s + load_index / 2];
                    entry_old = codebook_old[1024 * s + load_index / 2];
                    if (last_words[s][23:6] !== {load_index % 2 ? 8'h03 : 8'h02, load_index[10:1]}) begin
                        $sformat(text, "load word %0d of subarray %0d is %06h", load_index, s, last_words[s]);
                        fail(text);
                    end else if (last_words[s][5:0] !== (load_index % 2 ? entry[11:6] : entry[5:0])
                                 && !(codebook_changed[1024 * s + load_index / 2]
                                      && last_words[s][5:0] === (load_index % 2 ? entry_old[11:6] : entry_old[5:0]))) begin
                        $sformat(text, "load word %0d of subarray %0d carries %0d, the codebook holds %03h", load_index, s,
                                 last_words[s][5:0], entry);
                        fail(text);
                    end
                end
                if (load_index > 0 && word_tc - previous_load_tc == 106)
                    load_words_spaced = load_words_spaced + 1;
                else if (load_index > 0 && trace)
                    $display("%0.1f ns load word %0d came %0d cycles after the previous one", $realtime, load_index,
                             word_tc - previous_load_tc);
                previous_load_tc = word_tc;
                load_index = load_index + 1;
                if (load_index == 2048) begin
                    load_active = 1'b0;
                    loads_done = loads_done + 1;
                    array_known = 1'b0;
                    for (i = 0; i < 4096; i = i + 1)
                        codebook_changed[i] = 1'b0;
                    if (loads_pending == 0) begin
                        load_expect_loaded = !load_dirty;
                        loaded_check_tc = word_tc + 110;
                    end
                    $display("%0.1f ns load %0d done: %0d of 2047 word gaps at 106 cycles, LOADED expected %b",
                             $realtime, loads_done, load_words_spaced, !load_dirty && loads_pending == 0);
                end
            end
        end
    endtask

    task status_checks;
        begin
            if (tc == loaded_check_tc) begin
                checks = checks + 1;
                if (codebook_loaded !== load_expect_loaded || codebook_busy !== 1'b0) begin
                    $sformat(text, "LOADED %b and LOAD_BUSY %b after a load, %b and 0 expected", codebook_loaded,
                             codebook_busy, load_expect_loaded);
                    fail(text);
                end
            end
            if (tc == cleared_check_tc)
                check(codebook_loaded === 1'b0, "LOADED not cleared by a codebook write or a load request");
            if (tc == busy_check_tc)
                check(codebook_busy === 1'b1, "LOAD_BUSY not set after a load request");
        end
    endtask

    // host side
    task cycles(input integer count);
        begin
            repeat (count) @(posedge clk);
            #1;
        end
    endtask

    task set_serve(input [23:0] value);
        begin
            @(posedge clk);
            serve_beam <= value;
            #1;
        end
    endtask

    // Changed 1 ns after the edge, because the sequencer takes the lead on one
    // exact edge and a value driven on that edge could be seen either side of it.
    task set_lead(input integer value);
        begin
            @(posedge clk);
            #1;
            strobe_lead = value;
        end
    endtask

    // STROBE_LEAD changed the given number of cycles before the decision of a symbol, with the lead of its frame
    task lead_near_decision(input integer value, input integer symbol, input integer ahead);
        begin
            wait_frames(1);
            @(negedge clk);
            while (n_cur < frame_b0 + 288 * symbol - 32 - lead_held - 106 - ahead)
                @(negedge clk);
            set_lead(value);
        end
    endtask

    // STROBE_LEAD changed in the cycle of the next frame strobe, or the given number of cycles after it
    task lead_at_strobe(input integer value, input integer after);
        begin
            @(negedge clk);
            while (!(frames_on && stream && n_cur == next_b0 + 287))
                @(negedge clk);
            repeat (after)
                @(posedge clk);
            set_lead(value);
        end
    endtask

    task set_enable(input value);
        begin
            @(posedge clk);
            sweep_enable <= value;
            #1;
        end
    endtask

    task codebook_write(input integer address, input [11:0] value);
        begin
            @(posedge reg_clk);
            codebook_write_enable <= 1'b1;
            codebook_write_address <= address;
            codebook_write_data <= value;
            if (load_active || loads_pending > 0) begin
                load_dirty = 1'b1;
                if (!codebook_changed[address])
                    codebook_old[address] = codebook[address];
                codebook_changed[address] = 1'b1;
            end
            codebook[address] = value;
            @(posedge reg_clk);
            codebook_write_enable <= 1'b0;
            #1;
            cleared_check_tc = tc + 20;
        end
    endtask

    reg [31:0] fill_seed = 32'h2545F491;
    task codebook_fill;
        begin
            for (i = 0; i < 4096; i = i + 1) begin
                @(posedge reg_clk);
                fill_seed = fill_seed * 32'd1664525 + 32'd1013904223;
                codebook_write_enable <= 1'b1;
                codebook_write_address <= i;
                codebook_write_data <= fill_seed[27:16];
                codebook[i] = fill_seed[27:16];
            end
            @(posedge reg_clk);
            codebook_write_enable <= 1'b0;
            #1;
        end
    endtask

    task request_load;
        begin
            @(posedge reg_clk);
            codebook_load_toggle <= ~codebook_load_toggle;
            if (!rst) begin
                if (load_active)
                    load_dirty = 1'b1;
                loads_pending = loads_pending + 1;
                cleared_check_tc = tc + 20;
                busy_check_tc = tc + 20;
            end
            #1;
        end
    endtask

    task wait_frames(input integer count);
        integer target;
        begin
            target = frames_seen + count;
            while (frames_seen < target)
                @(posedge clk);
            #1;
        end
    endtask

    task wait_untimed(input integer limit);
        integer start;
        begin
            start = tc;
            while (timed_ref && tc - start < limit)
                @(posedge clk);
            check(!timed_ref, "lock was not released");
            cycles(400);
        end
    endtask

    // the array as the beamformers hold it after their last strobe
    task check_array(input [23:0] expected, input [8*40-1:0] when);
        begin
            checks = checks + 1;
            if ({ic[3].model.beam, ic[2].model.beam, ic[1].model.beam, ic[0].model.beam} !== expected
                    || !(ic[0].model.beam_known && ic[1].model.beam_known && ic[2].model.beam_known && ic[3].model.beam_known)) begin
                $sformat(text, "array on %06h %0s, %06h expected", {ic[3].model.beam, ic[2].model.beam, ic[1].model.beam,
                         ic[0].model.beam}, when, expected);
                fail(text);
            end
        end
    endtask

    // SERVE_BEAM changed at b0 + offset of the next frame, between the slot
    // decisions of symbols 1 and 4. The array keeps the old beams up to the
    // strobe of symbol 5 and has the new ones by the next frame strobe.
    task serve_in_pilots(input [23:0] value, input integer offset);
        reg [23:0] earlier;
        integer b0;
        begin
            wait_frames(1);
            b0 = next_b0;
            earlier = serve_beam;
            @(negedge clk);
            while (n_cur < b0 + offset)
                @(negedge clk);
            set_serve(value);
            while (n_cur < b0 + 288 * 5 - 32 - lead_held - 2)
                @(negedge clk);
            check_array(earlier, "over the pilots of a SERVE_BEAM change");
            while (n_cur < b0 + FRAME_LEN + 288)
                @(negedge clk);
            check_array(value, "in the frame after a SERVE_BEAM change");
        end
    endtask

    // proc reset asserted between edges, released on a reg edge
    task proc_reset(input integer length);
        begin
            @(posedge clk);
            #2.3;
            rst = 1'b1;
            cycles(length);
            @(posedge reg_clk);
            rst <= 1'b0;
            #1;
        end
    endtask

    task wait_load_word(input integer index);
        begin
            while (!(load_active && load_index >= index))
                @(posedge clk);
            #1;
        end
    endtask

    task wait_word_cycle(input integer cycle);
        begin
            @(negedge clk);
            while (!(in_word && tc - word_tc == cycle))
                @(negedge clk);
        end
    endtask

    task finish;
        integer model_errors;
        begin
            model_errors = ic[0].model.errors + ic[1].model.errors + ic[2].model.errors + ic[3].model.errors;
            $display("words %0d (beam selects by the ICs %0d, cut %0d, dropped by the ICs %0d), slots decided %0d, written %0d (sweep %0d), blocked %0d, skipped %0d",
                     words_total, ic[0].model.strobes, cut_words, ic[0].model.dropped, slots_decided, slots_written,
                     sweep_slots, slots_blocked, slots_missed);
            $display("STROBE_LEAD changes while timed %0d, of which %0d would have passed the pending decision at once",
                     lead_changes_timed, lead_reaches);
            $display("serving writes without lock %0d (longest wait %0d cycles), sweep tags checked %0d, loads done %0d, shortest load-word to decision gap %0d",
                     serving_writes, serving_latency_max, tags_checked, loads_done, load_gap_min);
            $display("sweep windows on their beam %0d, off it %0d, beam selects whose strobe a frame strobe dropped %0d",
                     windows_on_beam, windows_off_beam, words_cut);
            $display("tb_sweep_spec scenario %0d: %0d checks, %0d errors (%0d in the beamformer models)", scenario, checks,
                     errors + model_errors, model_errors);
            $display("SUMMARY errors=%0d", errors + model_errors);
            $finish;
        end
    endtask

    initial begin
        #60_000_000;
        fail("time limit reached");
        finish;
    end

    // scenarios
    initial begin
        if ($test$plusargs("vcd")) begin
            $dumpfile("tb_sweep_spec.vcd");
            $dumpvars(0, tb_sweep_spec);
        end
        #20;
        @(posedge reg_clk) reg_rst <= 1'b0;
        @(posedge reg_clk);
        @(posedge reg_clk) rst <= 1'b0;
        #1;
        cycles(300);
        check(serving_writes == 1, "no single serving write after the proc reset");
        check_array(serve_beam, "after the proc reset");

        case (scenario)
            0: scenario_short;
            1: scenario_full;
            2: scenario_loads;
            3: scenario_load_in_sweep;
            default: scenario_queued_loads;
        endcase

        cycles(500);
        finish;
    end

    // short frames: sweep with SWEEP_ENABLE, STROBE_LEAD and SERVE_BEAM changes, lock loss, x_index wrap, proc reset
    task scenario_short;
        begin
            // serving writes without lock
            set_serve({6'd1, 6'd2, 6'd3, 6'd4});
            cycles(300);
            check_array({6'd1, 6'd2, 6'd3, 6'd4}, "after a SERVE_BEAM change");
            set_serve({6'd5, 6'd6, 6'd7, 6'd8});
            wait_word_cycle(40);
            set_serve({6'd9, 6'd10, 6'd11, 6'd12});
            cycles(400);
            check_array({6'd9, 6'd10, 6'd11, 6'd12}, "after a change during a serving write");

            // lock and sweep
            set_enable(1'b1);
            front_frames(n_cur + 700, 26);
            wait_frames(3);
            cycles(1000);
            set_enable(1'b0);
            wait_frames(1);
            cycles(500);
            set_enable(1'b1);
            wait_frames(1);
            cycles(100);
            set_lead(0);
            wait_frames(1);
            cycles(1500);
            set_lead(100);
            wait_frames(1);
            cycles(700);
            set_lead(32);
            wait_frames(1);
            cycles(900);
            set_serve({6'd63, 6'd0, 6'd21, 6'd42});
            wait_frames(1);
            cycles(2000);
            set_enable(1'b0);
            wait_frames(2);
            cycles(10);
            check_array({6'd63, 6'd0, 6'd21, 6'd42}, "in a frame with SWEEP_ENABLE low");

            // SERVE_BEAM changes between the decisions of symbols 1 and 4
            // (b0 + 118 and b0 + 982), with the sweep off and then on
            serve_in_pilots({6'd51, 6'd7, 6'd61, 6'd19}, 828);
            serve_in_pilots({6'd11, 6'd42, 6'd28, 6'd5}, 214);
            set_enable(1'b1);
            serve_in_pilots({6'd35, 6'd35, 6'd35, 6'd35}, 828);
            serve_in_pilots({6'd63, 6'd0, 6'd21, 6'd42}, 605);
            serve_in_pilots({6'd1, 6'd2, 6'd3, 6'd4}, 214);
            set_serve({6'd63, 6'd0, 6'd21, 6'd42});
            wait_frames(3);
            set_lead(90);
            wait_untimed(40000);
            check_array({6'd63, 6'd0, 6'd21, 6'd42}, "after lock was lost");

            // lock found while a serving write is in progress, x_index wraps
            set_lead(100);
            front_frames(n_cur + 900, 10);
            while (n_cur < next_b0 + 288 - 40)
                @(posedge clk);
            serve_beam <= {6'd7, 6'd7, 6'd7, 6'd7};
            wait_frames(2);
            check(words_cut == 1, "the serving write in progress at the frame strobe kept its strobe");
            check_array({6'd7, 6'd7, 6'd7, 6'd7}, "two frames after lock was found");
            set_lead(32);

            // STROBE_LEAD raised and lowered just ahead of sweep decisions, and
            // changed in the frame strobe cycle and in the cycle after it
            wait_frames(1);
            lead_near_decision(100, 6, 20);
            lead_near_decision(0, 7, 3);
            lead_near_decision(64, 5, 1);
            lead_at_strobe(60, 0);
            lead_at_strobe(20, 1);
            wait_frames(1);
            check(lead_reaches >= 2, "testbench: no STROBE_LEAD change came within reach of a pending decision");
            set_lead(32);
            wait_untimed(40000);
            $display("%0.1f ns x_index at %0d, past %0d wraps", $realtime, n_cur, n_cur / 65536);
            check(n_cur > 65536, "x_index did not wrap");

            // proc reset in mid-sweep
            front_frames(n_cur + 600, 6);
            wait_frames(2);
            cycles(300);
            wait_word_cycle(50);
            proc_reset(30);
            cycles(300);
            check_array({6'd7, 6'd7, 6'd7, 6'd7}, "after a proc reset in mid-sweep");
            front_frames(n_cur + 800, 3);
            wait_untimed(40000);
        end
    endtask

    // full-size frames, with a proc reset in mid-sweep and a codebook load during the sweep
    task scenario_full;
        integer load_start_tc;
        integer load_start_frame;
        begin
            codebook_fill;
            set_enable(1'b1);
            front_frames(n_cur + 1500, 5);
            wait_frames(3);
            cycles(4000);
            wait_word_cycle(20);
            proc_reset(50);
            cycles(300);
            check_array(serve_beam, "after a proc reset in mid-sweep");
            front_frames(n_cur + 1200, 80);
            wait_frames(2);
            cycles(3000);
            set_enable(1'b0);
            wait_frames(1);
            set_enable(1'b1);
            cycles(2000);
            load_start_tc = tc;
            load_start_frame = frames_seen;
            request_load;
            while (loads_done < 1)
                @(posedge clk);
            $display("%0.1f ns load during the full-size sweep took %0d cycles, %0d frame strobes", $realtime,
                     tc - load_start_tc, frames_seen - load_start_frame);
            wait_frames(1);
            check(codebook_loaded === 1'b1, "LOADED not set after a load during a sweep");
            front_lose;
            wait_untimed(80000);
        end
    endtask

    // codebook loads without lock: LOADED, a reg reset, a proc reset in mid-load
    task scenario_loads;
        begin
            codebook_fill;
            cycles(20);
            request_load;
            wait_load_word(300);
            set_serve({6'd33, 6'd34, 6'd35, 6'd36});
            while (loads_done < 1) @(posedge clk);
            cycles(200);
            check(codebook_loaded === 1'b1, "LOADED not set after a load");
            check_array({6'd33, 6'd34, 6'd35, 6'd36}, "after the load");

            // a reg reset returns the load toggle to zero and starts nothing
            check(codebook_load_toggle === 1'b1, "testbench: load toggle low before the reg reset");
            #3.7;
            reg_rst = 1'b1;
            codebook_load_toggle = 1'b0;
            cycles(20);
            @(posedge reg_clk) reg_rst <= 1'b0;
            cycles(3000);
            check(codebook_loaded === 1'b1, "a reg reset changed LOADED");
            check(codebook_busy === 1'b0, "a reg reset started a load");

            // a write and a request clear LOADED, a proc reset abandons the load
            codebook_write(5, 12'h555);
            cycles(30);
            request_load;
            wait_load_word(100);
            wait_word_cycle(60);
            #2.3;
            rst = 1'b1;
            cycles(10);

            // a request while proc is in reset is dropped
            request_load;
            cycles(10);
            @(posedge reg_clk) rst <= 1'b0;
            cycles(1000);
            check(codebook_busy === 1'b0 && !load_active, "a load requested in a proc reset was taken");

            // a request in the first cycle after a reset is taken
            @(posedge clk);
            #2.3;
            rst = 1'b1;
            i = serving_writes;
            cycles(10);
            @(posedge reg_clk);
            rst <= 1'b0;
            loads_pending = 1;
            codebook_load_toggle <= ~codebook_load_toggle;
            #1;
            busy_check_tc = tc + 20;
            wait_load_word(200);
            $display("%0.1f ns load after the proc reset: %0d of %0d gaps at 106 cycles, %0d serving writes so far",
                     $realtime, load_words_spaced, load_index - 1, serving_writes);
            check(load_words_spaced == load_index - 1, "a load without lock was not back to back");
            check(serving_writes == i + 1, "not one serving write after the proc reset before the load");
        end
    endtask

    // a load requested while one runs, with codebook writes during it
    task scenario_queued_loads;
        begin
            codebook_fill;
            cycles(20);
            request_load;
            wait_load_word(500);
            codebook_write(1024 * 2 + 1000, 12'hABC);
            codebook_write(1024 * 1 + 10, 12'h123);
            wait_load_word(700);
            request_load;
            while (loads_done < 2) @(posedge clk);
            cycles(200);
            check(codebook_loaded === 1'b1, "LOADED not set after the second load");
        end
    endtask

    // a codebook load while the sweep runs
    task scenario_load_in_sweep;
        begin
            codebook_fill;
            set_enable(1'b1);
            front_frames(n_cur + 700, 400);
            wait_frames(2);
            cycles(333);
            request_load;
            while (loads_done < 1) @(posedge clk);
            $display("%0.1f ns load finished in frame %0d of the sweep", $realtime, frames_seen);
            wait_frames(2);
            check(codebook_loaded === 1'b1, "LOADED not set after a load during a sweep");
            front_lose;
            wait_untimed(40000);
        end
    endtask

endmodule
`default_nettype wire
