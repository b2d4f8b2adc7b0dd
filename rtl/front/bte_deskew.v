// Starts the sample stream and runs every chain through its own delay line.
// Every frame, cross-correlation passes over a copy of the stream measure each
// chain against a reference chain that is kept while it can serve, on the
// preamble and pilot symbols 1 to 4, and a serial unit decides on the summed
// magnitudes: a chain not yet confirmed moves by the best lag of its evidence,
// a confirmed one by one sample when its profile has shifted on two frames in
// a row. A chain back from a lane loss gets the delay it had, moved by the
// change of its FIFO latency, and is checked once on its next preamble. Where
// the latency change cannot be told, the chain is held masked until a pass
// has measured it.
`default_nettype none
module bte_deskew #(
    parameter FRAME_LEN = 10000,
    parameter NSYM = 34,
    parameter NUSED = 208,
    parameter SITES = 1
) (
    input  wire        clk,
    input  wire        rst,

    input  wire [3:0]  fifo_empty,
    input  wire [19:0] fifo_level,
    input  wire [95:0] fifo_data,
    output wire [3:0]  fifo_read,
    input  wire [3:0]  lost,
    input  wire [3:0]  host_mask,
    input  wire        locked,

    input  wire        frame_valid,
    input  wire        frame_confirmed,
    input  wire [15:0] frame_b0,

    input  wire        own_valid,
    input  wire [3:0]  own_detected,
    input  wire [3:0]  own_sharp,

    output reg         x_valid,
    output reg  [31:0] x_index,
    output reg  [47:0] x_re,
    output reg  [47:0] x_im,
    output reg  [3:0]  x_mask,
    output wire [15:0] x_delay,
    output reg         rejoin_moved,
    output wire [3:0]  aligned
);

    localparam [15:0] PREAMBLE_APPLY = 288 * NSYM;
    localparam [15:0] REJOIN_APPLY = 16'd560;
    localparam [15:0] PILOT_READY = 16'd556;
    localparam [15:0] PREAMBLE_READY = 16'd568;
    localparam [15:0] PREAMBLE_REJOIN_APPLY = 16'd572;
    localparam [15:0] NEXT_PREAMBLE = FRAME_LEN;
    localparam [15:0] SYMBOL = 16'd288;
    localparam [15:0] FIRST_RELEASE = 2 * 288 - 32;
    localparam [15:0] PREAMBLE_RELEASE = FRAME_LEN - 32;
    localparam [15:0] SYMBOL_ONE_RELEASE = FRAME_LEN + 256;
    localparam [5:0]  LAST_SWEEP = NSYM - 1;

    // At 32 used subcarriers the pilot correlation is too wide to add to the
    // evidence, so only the preamble counts there.
    localparam        PILOT_EVIDENCE = NUSED >= 128;
    localparam [15:0] LAST_BODY = PILOT_EVIDENCE ? 16'd1152 : 16'd0;
    localparam [15:0] FRAME_READY = 16'd1920;

    // Input registers
    // The FIFO read sides and the lost flags sit at the die edges, so every
    // decision uses registered copies, and the reads leave from a register
    // too. The registered level is one cycle old, so the reads of this cycle
    // and the last are taken off it. The level we act on is then never above
    // the true one, and a read never meets an empty FIFO.
    reg  [19:0] level_in;
    reg  [3:0]  empty_in;
    reg  [3:0]  lost_in, lost_late;
    reg  [3:0]  host_in, host_late;
    reg  [3:0]  read_now, read_last;
    wire [3:0]  read_next;

    always @(posedge clk or posedge rst)
        if (rst) begin
            level_in <= 20'd0;
            empty_in <= 4'hF;
            lost_in <= 4'h0;
            lost_late <= 4'h0;
            host_in <= 4'h0;
            host_late <= 4'h0;
            read_now <= 4'h0;
            read_last <= 4'h0;
        end else begin
            level_in <= fifo_level;
            empty_in <= fifo_empty;
            lost_in <= lost;
            lost_late <= lost_in;
            host_in <= host_mask;
            host_late <= host_in;
            read_now <= read_next;
            read_last <= read_now;
        end

    assign fifo_read = read_now;

    // The read decisions use mask, and everything at the raw stage and after
    // uses mask_late, one cycle on, as the data it goes with.
    wire [3:0] mask = lost_in | host_in;
    wire [3:0] mask_late = lost_late | host_late;

    // Chains that are masked, and every chain before the stream starts, are
    // read only above eight samples. Taking this from a register keeps the
    // read decision in one LUT.
    reg  [3:0] read_low;

    // Stream start and FIFO reads
    reg        started, started_late;
    reg  [3:0] running, starved;
    wire [3:0] level_ready;
    wire [3:0] level_above;
    wire [3:0] empty;
    wire [3:0] take;

    wire start_now;

    genvar k, b;
    generate
        for (k = 0; k < 4; k = k + 1) begin : g_read
            wire [4:0] level = level_in[5 * k +: 5] - {4'd0, read_now[k]} - {4'd0, read_last[k]};

            // A masked chain is read only above eight samples. It can then
            // neither overflow nor starve the lane recovery, which waits
            // for eight samples before it clears chain_lost. Before the start
            // every chain is held at eight in the same way, so each starts
            // with the fill that it gets again after a restart.
            assign empty[k] = empty_in[k] || level == 5'd0;
            assign level_ready[k] = level >= 5'd8;
            assign level_above[k] = level > 5'd8;
            assign take[k] = started && running[k] && !mask[k] && !empty[k];
            assign read_next[k] = (read_low[k] && level_above[k]) || take[k];

            // A loss restarts the fill to eight samples. A chain masked by
            // the host keeps running, so it is taken again in the cycle its
            // mask clears. A running chain that finds its FIFO empty has
            // missed samples, so it is starved and not read again until its
            // lost flag has come and gone. The recovery takes the empty FIFO,
            // or one that fills because the writes resumed, as a loss.
            always @(posedge clk or posedge rst)
                if (rst) begin
                    running[k] <= 1'b0;
                    starved[k] <= 1'b0;
                end else if (lost_in[k]) begin
                    running[k] <= 1'b0;
                    starved[k] <= 1'b0;
                end else if (start_now) begin
                    running[k] <= 1'b1;
                end else if (started && running[k] && empty[k]) begin
                    running[k] <= 1'b0;
                    starved[k] <= 1'b1;
                end else if (started && !running[k] && !starved[k] && level_ready[k]) begin
                    running[k] <= 1'b1;
                end
        end
    endgenerate

    // The start is taken from a register one cycle after every chain is
    // ready, so the level tests of chains at both die edges and the wide
    // fanout of the start are not in one path. Levels only grow before the
    // start. A chain unmasked in that one cycle still holds eight samples,
    // because a masked chain is read only above eight and the recovery clears
    // a lost flag only at eight.
    reg all_ready;

    always @(posedge clk or posedge rst)
        if (rst)
            all_ready <= 1'b0;
        else
            all_ready <= (mask | level_ready) == 4'hF;

    assign start_now = !started && all_ready;

    always @(posedge clk or posedge rst)
        if (rst) begin
            started <= 1'b0;
            started_late <= 1'b0;
            read_low <= 4'hF;
        end else begin
            if (start_now)
                started <= 1'b1;
            started_late <= started;
            read_low <= lost | host_mask | {4{!(started || start_now)}};
        end

    // Raw sample stage
    reg        raw_valid;
    reg [31:0] raw_index;
    reg [31:0] next_index;
    reg [3:0]  raw_lost;
    reg [3:0]  raw_host;
    reg [95:0] raw_data;
    reg        line_full;
    reg  [3:0] taken;

    always @(posedge clk or posedge rst)
        if (rst)
            taken <= 4'h0;
        else
            taken <= take;

    generate
        for (k = 0; k < 4; k = k + 1) begin : g_raw
            always @(posedge clk)
                raw_data[24 * k +: 24] <= taken[k] ? fifo_data[24 * k +: 24] : 24'd0;
        end
    endgenerate

    always @(posedge clk or posedge rst)
        if (rst) begin
            raw_valid <= 1'b0;
            raw_index <= 32'd0;
            next_index <= 32'd0;
            raw_lost <= 4'h0;
            raw_host <= 4'h0;
            line_full <= 1'b0;
        end else begin
            raw_valid <= started_late;
            raw_lost <= lost_late;
            raw_host <= host_late;
            if (started_late) begin
                raw_index <= next_index;
                next_index <= next_index + 1'b1;
            end
            if (raw_valid && raw_index[3:0] == 4'd15)
                line_full <= 1'b1;
        end

    // Rejoin state
    // A chain that returns with a kept latency is masked until its delay has
    // been restored, whatever the hold and the host mask do. A returning
    // chain is held only while we are locked and some other chain is
    // unmasked. Otherwise nothing could be measured against it, so it joins
    // at once, as it does at start-up. A held chain with a sure restore is
    // taken at the first serving-beam symbol it is held through, and measured
    // there too, unless its alignment was confirmed (trusted). A trusted
    // chain is released at the next release point instead. Any other held
    // chain is measured until a result is accepted.
    reg  [3:0]  waiting;
    reg  [3:0]  deskewed;
    reg  [3:0]  restoring;
    reg  [3:0]  restored, trusted;
    reg  [3:0]  checking;
    reg  [3:0]  steady;
    wire [3:0]  check_done;
    reg  [3:0]  kept_valid;
    reg  [3:0]  alignment;
    reg  [3:0]  restore_write, restore_sure, restore_end;
    reg  [15:0] unmask_index;
    wire [3:0]  rejoin_accept;

    wire [3:0] open_chains = ~mask_late & ~raw_lost & ~waiting & ~deskewed & ~restoring;
    wire       hold = locked && open_chains != 4'h0;

    // A chain lost under the host mask restores from the clearing of its lost
    // flag, but returns to the hold only when the host mask clears. A host
    // unmask of any other chain restores it too, since its FIFO can have
    // filled by one under the mask. That restore leaves the rejoin state alone.
    reg  [3:0]  gone, host_restore;
    wire [3:0] back = raw_lost & ~lost_late;
    wire [3:0] returning = (raw_lost | gone) & ~mask_late;
    wire [3:0] unmasking = raw_host & ~mask_late & ~raw_lost & ~gone;

    always @(posedge clk or posedge rst)
        if (rst)
            gone <= 4'h0;
        else
            gone <= (gone | raw_lost) & mask_late;

    wire       unmask_now = started_late && next_index[15:0] == unmask_index;
    wire       release_now;

    generate
        for (k = 0; k < 4; k = k + 1) begin : g_rejoin
            always @(posedge clk or posedge rst)
                if (rst) begin
                    waiting[k] <= 1'b0;
                    deskewed[k] <= 1'b0;
                end else if (mask_late[k] || !hold) begin
                    waiting[k] <= 1'b0;
                    deskewed[k] <= 1'b0;
                end else if (returning[k]) begin
                    waiting[k] <= 1'b1;
                end else if (waiting[k] && trusted[k] && !restoring[k] && release_now) begin
                    waiting[k] <= 1'b0;
                end else if (waiting[k] && rejoin_accept[k]) begin
                    waiting[k] <= 1'b0;
                    deskewed[k] <= 1'b1;
                end else if (deskewed[k] && unmask_now) begin
                    deskewed[k] <= 1'b0;
                end

            always @(posedge clk or posedge rst)
                if (rst) begin
                    restoring[k] <= 1'b0;
                    restored[k] <= 1'b0;
                    trusted[k] <= 1'b0;
                    host_restore[k] <= 1'b0;
                end else if (back[k]) begin
                    restoring[k] <= kept_valid[k];
                    restored[k] <= 1'b0;
                    trusted[k] <= 1'b0;
                    host_restore[k] <= 1'b0;
                end else if (unmasking[k] && !restoring[k]) begin
                    restoring[k] <= kept_valid[k];
                    host_restore[k] <= 1'b1;
                end else if (restore_end[k]) begin
                    restoring[k] <= 1'b0;
                    host_restore[k] <= 1'b0;
                    if (!host_restore[k]) begin
                        restored[k] <= restore_sure[k];
                        trusted[k] <= restore_sure[k] && alignment[k];
                    end
                end

            // A trusted restore of a chain that its last preamble found in
            // line marks it for one check on its next preamble, which clears
            // the mark whatever it finds.
            always @(posedge clk or posedge rst)
                if (rst)
                    checking[k] <= 1'b0;
                else if (back[k])
                    checking[k] <= 1'b0;
                else if (restore_end[k] && !host_restore[k])
                    checking[k] <= restore_sure[k] && alignment[k] && steady[k];
                else if (check_done[k])
                    checking[k] <= 1'b0;
        end
    endgenerate

    // Delay updates
    // A preamble result waits for the frame's spare samples. A rejoin result
    // applies at its own index and replaces a preamble result still pending
    // for that chain, which was measured before the loss. A restored delay
    // applies at once and takes a pending preamble result with it.
    reg  [15:0] delay;
    reg  [15:0] restore_delay;
    reg  [15:0] preamble_delay, rejoin_delay;
    reg  [3:0]  preamble_pending, rejoin_pending;
    reg  [15:0] preamble_index, rejoin_index;
    reg         preamble_hit, rejoin_hit;
    wire        preamble_now = started_late && preamble_hit;
    wire        rejoin_now = started_late && rejoin_hit;

    wire        result_valid;
    wire [3:0]  result_rejoin, result_measured;
    wire [15:0] result_delay;
    wire [15:0] result_rejoin_index;
    reg         decision_valid;
    reg  [3:0]  decision_moves;
    reg  [15:0] decision_delay, decision_index;

    generate
        for (k = 0; k < 4; k = k + 1) begin : g_delay
            always @(posedge clk or posedge rst)
                if (rst) begin
                    delay[4 * k +: 4] <= 4'd8;
                    preamble_pending[k] <= 1'b0;
                    rejoin_pending[k] <= 1'b0;
                end else begin
                    if (restore_write[k]) begin
                        delay[4 * k +: 4] <= restore_delay[4 * k +: 4];
                        preamble_pending[k] <= 1'b0;
                    end else if (rejoin_pending[k] && rejoin_now) begin
                        delay[4 * k +: 4] <= rejoin_delay[4 * k +: 4];
                        rejoin_pending[k] <= 1'b0;
                        preamble_pending[k] <= 1'b0;
                    end else if (preamble_pending[k] && preamble_now) begin
                        delay[4 * k +: 4] <= preamble_delay[4 * k +: 4];
                        preamble_pending[k] <= 1'b0;
                    end
                    if (decision_valid && decision_moves[k]) begin
                        preamble_pending[k] <= 1'b1;
                        preamble_delay[4 * k +: 4] <= decision_delay[4 * k +: 4];
                    end
                    if (result_valid && result_measured[k]) begin
                        rejoin_pending[k] <= 1'b1;
                        preamble_pending[k] <= 1'b0;
                        rejoin_delay[4 * k +: 4] <= result_delay[4 * k +: 4];
                    end
                end
        end
    endgenerate

    always @(posedge clk) begin
        if (decision_valid && decision_moves != 4'h0)
            preamble_index <= decision_index;
        if (result_valid && result_measured != 4'h0)
            rejoin_index <= result_rejoin_index;
    end

    // Apply index compares
    // Both are made a cycle ahead from the next values of next_index and of
    // the apply indices, because the compare fed the delay enables and the
    // forget logic in the same cycle.
    wire [15:0] index_ahead = started_late ? next_index[15:0] + 1'b1 : next_index[15:0];
    wire [15:0] preamble_index_ahead = (decision_valid && decision_moves != 4'h0) ? decision_index : preamble_index;
    wire [15:0] rejoin_index_ahead = (result_valid && result_measured != 4'h0) ? result_rejoin_index : rejoin_index;

    always @(posedge clk or posedge rst)
        if (rst) begin
            preamble_hit <= 1'b0;
            rejoin_hit <= 1'b0;
        end else begin
            preamble_hit <= index_ahead == preamble_index_ahead;
            rejoin_hit <= index_ahead == rejoin_index_ahead;
        end

    // Delay lines
    // A delay of zero bypasses the line, because the LUT RAM returns the old
    // word when it is read and written at the same address.
    wire [95:0] line_out;

    generate
        for (k = 0; k < 4; k = k + 1) begin : g_line
            reg  [23:0] line [0:15];
            wire [3:0]  chain_delay = delay[4 * k +: 4];
            wire [23:0] raw = raw_data[24 * k +: 24];

            always @(posedge clk)
                if (raw_valid)
                    line[raw_index[3:0]] <= raw;

            assign line_out[24 * k +: 24] =
                (chain_delay == 4'd0) ? raw :
                (!line_full && raw_index[3:0] < chain_delay) ? 24'd0 :
                line[raw_index[3:0] - chain_delay];

            // aligned sample stage, zero while lost or masked by the host
            always @(posedge clk) begin
                x_re[12 * k +: 12] <= (raw_lost[k] || raw_host[k]) ? 12'd0 : line_out[24 * k + 12 +: 12];
                x_im[12 * k +: 12] <= (raw_lost[k] || raw_host[k]) ? 12'd0 : line_out[24 * k +: 12];
            end
        end
    endgenerate

    reg [3:0]  x_want;
    reg [15:0] x_delay_reg;

    always @(posedge clk or posedge rst)
        if (rst) begin
            x_valid <= 1'b0;
            x_index <= 32'd0;
            x_mask <= 4'h0;
            x_want <= 4'h0;
            x_delay_reg <= {4{4'd8}};
        end else begin
            x_valid <= raw_valid;
            x_index <= raw_index;
            x_mask <= raw_lost | raw_host | waiting | deskewed | restoring;
            x_want <= waiting;
            x_delay_reg <= delay;
        end

    assign x_delay = x_delay_reg;

    // Kept FIFO latency
    // While a chain is read every cycle its FIFO level keeps one value, or two
    // in turn. The lowest level follows the first write of a sample pair
    // against the proc edges and the highest the second. The converter and
    // proc share the board reference, so neither write moves over a restart
    // of the capture, and the change of these levels across the restart is
    // the change of the chain's latency. The monitor has its own copy of the
    // FIFO level, two cycles old like level_in one cycle after the read
    // decision, so it loads neither the read path nor level_in.
    localparam [6:0] WINDOW_LAST = 7'd127;

    reg  [19:0] level_early, level_seen;

    always @(posedge clk) begin
        level_early <= fifo_level;
        level_seen <= level_early;
    end

    generate
        for (k = 0; k < 4; k = k + 1) begin : g_watch
            wire [4:0] level = level_seen[5 * k +: 5];

            // a window takes levels whose decision and the three before it read the FIFO
            reg  [1:0] run;
            wire       clean = taken[k] && run == 2'd3;

            always @(posedge clk or posedge rst)
                if (rst)
                    run <= 2'd0;
                else if (!taken[k])
                    run <= 2'd0;
                else if (run != 2'd3)
                    run <= run + 2'd1;

            // window of 128 levels, repeats kept by the parity of the level
            reg  [6:0] count;
            reg  [4:0] low, high, previous;
            reg  [1:0] repeats;
            reg        done;

            always @(posedge clk or posedge rst)
                if (rst) begin
                    count <= 7'd0;
                    done <= 1'b0;
                end else begin
                    count <= clean ? count + 7'd1 : 7'd0;
                    done <= clean && count == WINDOW_LAST;
                end

            always @(posedge clk)
                if (clean) begin
                    low <= (count == 7'd0 || level < low) ? level : low;
                    high <= (count == 7'd0 || level > high) ? level : high;
                    previous <= level;
                    if (count == 7'd0)
                        repeats <= 2'b00;
                    else if (level == previous)
                        repeats[level[0]] <= 1'b1;
                end

            // A window is good when its levels span at most one. The window
            // before it in the same run becomes the kept one, so a window that
            // the loss itself may have spoilt is never kept.
            wire       good = high - low <= 5'd1;
            reg  [4:0] last_low, last_high, kept_low, kept_high;
            reg        last_ok;
            reg        side_known, side_first;

            // Judge stage
            // The compares of a finished window against the last and the kept
            // ones are registered as the window ends, and the decision is made
            // a cycle later, because the whole test did not fit one proc cycle.
            // Nothing it reads changes in that cycle, since the next window
            // ends 128 cycles on.
            reg        judge, judge_good, judge_two, judge_restoring, judge_kept_valid, judge_last_ok;
            reg        judge_repeat_high, judge_repeat_low, judge_spread_moved, judge_low_moved, judge_kept_moved;
            reg  [4:0] judge_low, judge_high, judge_high_change, judge_low_change;

            always @(posedge clk or posedge rst)
                if (rst)
                    judge <= 1'b0;
                else
                    judge <= done;

            always @(posedge clk)
                if (done) begin
                    judge_good <= good;
                    judge_two <= high != low;
                    judge_restoring <= restoring[k];
                    judge_kept_valid <= kept_valid[k];
                    judge_last_ok <= last_ok;
                    judge_repeat_high <= repeats[high[0]];
                    judge_repeat_low <= repeats[low[0]];
                    judge_spread_moved <= last_ok && (last_high - last_low) != (high - low);
                    judge_low_moved <= last_low != low;
                    judge_kept_moved <= (kept_high - kept_low) != (high - low);
                    judge_low <= low;
                    judge_high <= high;
                    judge_high_change <= high - kept_high;
                    judge_low_change <= low - kept_low;
                end

            // Which write of a pair was last seen at a proc edge: a repeat at
            // the highest level of a two-level window is a period with one
            // write among periods with two, from the first write, and a repeat
            // at the lowest from the second. Between two windows of one run the
            // latency holds, so the level that moved tells it as well.
            wire       evidence = (judge_two && (judge_repeat_high || judge_repeat_low)) || judge_spread_moved;
            wire       evidence_first = judge_two ? (judge_repeat_high || (!judge_repeat_low && judge_low_moved)) :
                                                   judge_low_moved;
            wire       first_now = evidence ? evidence_first : side_first;
            wire       known_now = evidence || side_known;

            // Latency change against the kept window. With the spread kept,
            // both levels move with the latency. Otherwise the write that sat
            // at an edge has crossed it, and the other one is compared.
            wire [4:0] change_now = (judge_kept_moved && first_now) ? judge_high_change : judge_low_change;
            wire       sure_now = !judge_kept_moved || known_now;

            // A restore ends on the first good window after the return or the
            // host unmask. A sure latency change found on a chain that runs
            // unmasked is corrected in the same way, as a slip.
            wire       restore_now = judge && judge_good && judge_restoring;
            wire       slip_now = judge && judge_good && !judge_restoring && judge_kept_valid && sure_now &&
                                  change_now != 5'd0;
            reg  [4:0] change;
            reg        apply, ending, sure;

            always @(posedge clk or posedge rst)
                if (rst) begin
                    last_ok <= 1'b0;
                    kept_valid[k] <= 1'b0;
                    side_known <= 1'b0;
                    side_first <= 1'b0;
                    apply <= 1'b0;
                    ending <= 1'b0;
                    restore_end[k] <= 1'b0;
                end else begin
                    // the restore ends as the restored delay is written
                    apply <= (restore_now && sure_now) || slip_now;
                    ending <= restore_now;
                    restore_end[k] <= ending;
                    // An unsure restore leaves the chain at a latency that the
                    // kept window does not describe.
                    if (restore_now && !sure_now)
                        kept_valid[k] <= 1'b0;
                    if (judge && judge_good) begin
                        side_known <= known_now;
                        side_first <= first_now;
                        last_low <= judge_low;
                        last_high <= judge_high;
                        if (restore_now || slip_now) begin
                            kept_low <= kept_low + change_now;
                            kept_high <= kept_high + change_now;
                        end else if (judge_last_ok) begin
                            kept_low <= last_low;
                            kept_high <= last_high;
                            kept_valid[k] <= 1'b1;
                        end
                    end
                    if (!clean || (done && !good))
                        last_ok <= 1'b0;
                    else if (done)
                        last_ok <= 1'b1;
                end

            always @(posedge clk)
                if (judge) begin
                    change <= change_now;
                    sure <= sure_now;
                end

            always @(*)
                restore_sure[k] = sure;

            // The restored delay, clamped, from the pending preamble result if
            // there is one, written on the next cycle.
            wire [3:0]        base = preamble_pending[k] ? preamble_delay[4 * k +: 4] : delay[4 * k +: 4];
            wire signed [6:0] moved = $signed({3'd0, base}) - $signed({{2{change[4]}}, change});

            always @(posedge clk or posedge rst)
                if (rst)
                    restore_write[k] <= 1'b0;
                else
                    restore_write[k] <= apply;

            always @(posedge clk)
                restore_delay[4 * k +: 4] <= moved[6] ? 4'd0 : (moved > 7'sd15) ? 4'd15 : moved[3:0];
        end
    endgenerate

    // Release points of trusted chains
    // Prefix starts of symbols 2 to NSYM - 1 of the decided frame, then of the
    // next preamble and the next symbol 1, predicted from b0. A decision comes
    // at b0 + 268, after the predicted symbol 1 point of the frame before.
    reg  [15:0] release_index;
    reg  [5:0]  release_symbol;
    reg         release_armed;
    reg  [15:0] release_b0;

    assign release_now = release_armed && started_late && next_index[15:0] == release_index;

    always @(posedge clk or posedge rst)
        if (rst) begin
            release_index <= 16'd0;
            release_symbol <= 6'd0;
            release_armed <= 1'b0;
            release_b0 <= 16'd0;
        end else if (frame_valid) begin
            release_index <= frame_b0 + FIRST_RELEASE;
            release_symbol <= 6'd2;
            release_armed <= 1'b1;
            release_b0 <= frame_b0;
        end else if (release_now) begin
            release_symbol <= release_symbol + 1'b1;
            if (release_symbol < LAST_SWEEP)
                release_index <= release_index + SYMBOL;
            else if (release_symbol == LAST_SWEEP)
                release_index <= release_b0 + PREAMBLE_RELEASE;
            else if (release_symbol == LAST_SWEEP + 6'd1)
                release_index <= release_b0 + SYMBOL_ONE_RELEASE;
            else
                release_armed <= 1'b0;
        end

    // Hold start of every waiting chain
    // A measurement counts for a chain that has waited from the first sample
    // it reads up to the sample at which its result is taken.
    reg  [3:0]  want_last;
    reg  [15:0] want_start [0:3];
    wire [3:0]  want_since_body;
    reg  [15:0] b0;
    reg  [15:0] result_body;

    generate
        for (k = 0; k < 4; k = k + 1) begin : g_start
            always @(posedge clk)
                if (x_valid && x_want[k] && !want_last[k])
                    want_start[k] <= x_index[15:0];

            assign want_since_body[k] = x_want[k] && (result_body - want_start[k]) < 16'h8000;
        end
    endgenerate

    always @(posedge clk or posedge rst)
        if (rst)
            want_last <= 4'h0;
        else if (x_valid)
            want_last <= x_want;

    // Sample store
    // Every pass trails the write side by less than 300 samples, so the
    // store is never frozen.
    reg  [8:0]   read_address;
    wire [99:0]  read_word;

    bte_ram_sdp #(.WIDTH(100), .DEPTH_LOG2(9)) u_store (
        .write_clk(clk),
        .write_enable(x_valid),
        .write_address(x_index[8:0]),
        .write_data({x_mask, x_re, x_im}),
        .read_clk(clk),
        .read_enable(1'b1),
        .read_address(read_address),
        .read_data(read_word)
    );

    // The store is read through one more register, because the EBR output
    // without its own register is slow.
    reg [99:0] word;

    always @(posedge clk)
        word <= read_word;

    wire [3:0]  word_mask = word[99:96];
    wire [23:0] word_chain [0:3];

    generate
        for (k = 0; k < 4; k = k + 1) begin : g_word
            assign word_chain[k] = {word[48 + 12 * k +: 12], word[12 * k +: 12]};
        end
    endgenerate

    // Preamble state
    // b0_mask is read back from the store when the frame decision arrives. A
    // decision that comes before the last frame's preamble result or frame
    // decision has been taken cancels it.
    reg  [3:0]  b0_mask;
    reg         confirmed;
    reg  [3:0]  last_detected;
    wire        preamble_take;

    // The own peaks come from bte_sync across the unit, so they are taken
    // through a register and the preamble pass starts a cycle after them.
    reg         own_late;
    reg  [3:0]  own_detected_late, own_sharp_late;

    always @(posedge clk or posedge rst)
        if (rst)
            own_late <= 1'b0;
        else
            own_late <= own_valid;

    always @(posedge clk) begin
        own_detected_late <= own_detected;
        own_sharp_late <= own_sharp;
    end

    always @(posedge clk or posedge rst)
        if (rst)
            last_detected <= 4'h0;
        else if (own_late)
            last_detected <= own_detected_late;

    // Pass sequencer
    // Every frame makes a pass over its preamble body, started a cycle after
    // own_valid at b0 + 280, since R needs the own peaks. R stays the chain it was while it
    // is unmasked at b0 and not marked for its check, and a new R is the
    // lowest chain unmasked at b0 whose own peak is detected and sharp. A chain
    // whose strongest path is late is seldom sharp, and lining the others up
    // on it would move them off their skews. A frame whose R is not detected
    // has none. The pass collects the masks of the body, so a frame whose R
    // was masked in it gives no result. A pass over the body of each pilot
    // symbol starts at body + 260, once the whole body is stored and the
    // chains unmasked over it are known, against R when R is unmasked there.
    // The preamble pass ends at b0 + 549, so symbol 1's pass starts two
    // cycles later than it would alone.
    localparam [1:0] P_IDLE = 2'd0, P_B0 = 2'd1, P_WAIT = 2'd2, P_PASS = 2'd3;
    localparam [15:0] PASS_START = 16'd260;

    reg  [1:0]  p_state;
    reg  [15:0] body;
    reg  [15:0] pass_body;
    reg         pass_preamble;
    reg  [3:0]  pass_masked;
    reg  [2:0]  symbol;
    reg  [1:0]  ref_chain;
    reg         ref_ok;
    reg  [8:0]  step;

    reg        fetch_valid, word_valid, hist_valid;
    reg  [8:0] fetch_step, word_step, hist_step;
    reg        best_valid;

    // chains unmasked over the whole body, lowest detected one first
    reg  [3:0]  body_clear;
    wire [15:0] into_body = x_index[15:0] - body;

    always @(posedge clk)
        if (x_valid && into_body == 16'd0)
            body_clear <= ~x_mask;
        else if (x_valid && into_body <= 16'd255)
            body_clear <= body_clear & ~x_mask;

    wire [3:0]  ref_preferred = body_clear & last_detected;
    wire [3:0]  ref_pool = (ref_preferred != 4'h0) ? ref_preferred : body_clear;
    wire [1:0]  ref_pick = ref_pool[0] ? 2'd0 : ref_pool[1] ? 2'd1 : ref_pool[2] ? 2'd2 : {2{ref_pool[3]}};

    // A chain marked for its rejoin check is R only when no other chain can
    // be, and a chain whose alignment is confirmed comes first.
    wire [3:0]  preamble_pool = ~b0_mask & own_detected_late & own_sharp_late;
    wire [3:0]  preamble_free = preamble_pool & ~checking;
    wire [3:0]  preamble_settled = preamble_free & alignment;
    wire [3:0]  preamble_choice = (preamble_settled != 4'h0) ? preamble_settled :
                                  (preamble_free != 4'h0) ? preamble_free : preamble_pool;
    wire [1:0]  preamble_pick = preamble_choice[0] ? 2'd0 : preamble_choice[1] ? 2'd1 :
                                preamble_choice[2] ? 2'd2 : {2{preamble_choice[3]}};
    reg  [3:0]  frame_checking;

    // Reference kept between frames, and this frame's choice. The choice is
    // committed at the preamble take of a confirmed frame, so a frame whose
    // take is cancelled leaves it alone.
    reg  [1:0]  keep_ref, frame_new;
    reg         keep_valid, frame_kept, frame_new_ok, frame_ref_seen;
    reg  [2:0]  ref_misses;
    reg  [1:0]  frame_ref;
    reg         frame_has_ref;

    wire        kept_now = keep_valid && !b0_mask[keep_ref] && !(checking[keep_ref] && preamble_free != 4'h0);
    wire [1:0]  frame_pick = kept_now ? keep_ref : preamble_pick;
    wire        frame_pick_ok = kept_now ? own_detected_late[keep_ref] : preamble_pool != 4'h0;

    // The start check is registered, so P_WAIT acts from its second cycle on.
    reg         reached, armed;

    always @(posedge clk)
        reached <= !into_body[15] && into_body >= PASS_START;

    always @(posedge clk or posedge rst)
        if (rst) begin
            p_state <= P_IDLE;
            fetch_valid <= 1'b0;
            word_valid <= 1'b0;
            hist_valid <= 1'b0;
            symbol <= 3'd0;
            confirmed <= 1'b0;
            armed <= 1'b0;
        end else begin
            fetch_valid <= 1'b0;
            word_valid <= fetch_valid;
            hist_valid <= word_valid;
            fetch_step <= step;
            word_step <= fetch_step;
            hist_step <= word_step;

            // a new frame cancels whatever is left of the last one
            if (frame_valid) begin
                b0 <= frame_b0;
                body <= frame_b0 + SYMBOL;
                symbol <= 3'd0;
                confirmed <= frame_confirmed;
                armed <= 1'b0;
                read_address <= frame_b0[8:0];
                step <= 9'd0;
                p_state <= P_B0;
            end else
                case (p_state)
                    P_IDLE: ;

                    // The mask of b0 reaches the word register two cycles on.
                    // Both counting states clear step as they leave, so a pass
                    // starts at step 0 without a clear from the P_WAIT
                    // decision, which is too slow to drive it.
                    P_B0: begin
                        step <= step + 1'b1;
                        if (step == 9'd2) begin
                            step <= 9'd0;
                            b0_mask <= word_mask;
                            p_state <= P_WAIT;
                        end
                    end

                    // The next symbol's body is set up as soon as a pass
                    // starts, so its unmasked chains are tracked from its
                    // first sample.
                    P_WAIT:
                        if (symbol == 3'd0) begin
                            if (own_late) begin
                                read_address <= b0[8:0] - 9'd4;
                                pass_body <= b0;
                                pass_preamble <= 1'b1;
                                ref_chain <= frame_pick;
                                ref_ok <= frame_pick_ok;
                                frame_kept <= kept_now;
                                frame_new <= preamble_pick;
                                frame_new_ok <= preamble_pool != 4'h0;
                                frame_ref_seen <= own_detected_late[keep_ref];
                                frame_checking <= checking;
                                symbol <= 3'd1;
                                p_state <= P_PASS;
                            end
                        end else if (!armed) begin
                            armed <= 1'b1;
                        end else if (reached) begin
                            armed <= 1'b0;
                            if (waiting != 4'h0 || PILOT_EVIDENCE) begin
                                read_address <= body[8:0] - 9'd4;
                                pass_body <= body;
                                pass_preamble <= 1'b0;
                                ref_chain <= (frame_has_ref && body_clear[frame_ref]) ? frame_ref : ref_pick;
                                ref_ok <= body_clear != 4'h0;
                                p_state <= P_PASS;
                            end else if (symbol == 3'd4) begin
                                p_state <= P_IDLE;
                            end
                            if (symbol != 3'd4) begin
                                symbol <= symbol + 1'b1;
                                body <= body + SYMBOL;
                            end
                        end

                    P_PASS: begin
                        fetch_valid <= 1'b1;
                        step <= step + 1'b1;
                        read_address <= read_address + 1'b1;
                        if (step == 9'd267) begin
                            step <= 9'd0;
                            p_state <= (symbol == 3'd4 && body == pass_body) ? P_IDLE : P_WAIT;
                        end
                    end

                    default:
                        p_state <= P_IDLE;
                endcase
        end

    // Pass attributes
    // The banks take the reference from the first word of a pass on, and
    // the results take the attributes once the last body word is in, so the
    // pass of symbol 1 can start while the preamble pass is still finishing.
    reg  [1:0]  bank_ref, done_ref;
    reg         bank_ref_ok, bank_preamble, done_ref_ok, done_preamble;
    reg  [3:0]  done_masked;
    reg  [15:0] bank_body, done_body, done_ready;
    reg         evidence_ok, done_evidence, done_last;
    reg  [3:0]  evidence_masked;

    always @(posedge clk)
        if (fetch_valid && fetch_step == 9'd0) begin
            bank_ref <= ref_chain;
            bank_ref_ok <= ref_ok;
            bank_preamble <= pass_preamble;
            bank_body <= pass_body;
        end

    // masks of the body, for the preamble's R
    always @(posedge clk)
        if (word_valid && word_step == 9'd0)
            pass_masked <= 4'h0;
        else if (word_valid && word_step >= 9'd4 && word_step <= 9'd259)
            pass_masked <= pass_masked | word_mask;

    // Histories
    // Lag l = j - 4 takes the chain sample of step s - 4 against the reference
    // sign of step s - j, inside the body when 4 + j <= s <= 259 + j. The
    // three banks hold the chains after the reference, in turn.
    reg  [17:0] sign_hist;
    reg         acc_valid;
    reg  [8:0]  acc_step;
    reg  [17:0] acc_signs;
    reg  [8:0]  acc_in_body;
    reg         acc_clear;

    always @(posedge clk) begin
        if (word_valid)
            sign_hist <= {sign_hist[15:0], word_chain[bank_ref][23], word_chain[bank_ref][11]};
        acc_signs <= sign_hist;
        acc_step <= hist_step;
    end

    always @(posedge clk or posedge rst)
        if (rst)
            acc_valid <= 1'b0;
        else
            acc_valid <= hist_valid;

    generate
        for (k = 0; k < 9; k = k + 1) begin : g_body
            always @(posedge clk)
                acc_in_body[k] <= hist_step >= 9'd4 + k && hist_step <= 9'd259 + k;
        end
    endgenerate

    // The lags finish one per step over the last nine steps, so the scan
    // starts on lag 0 while lags 1 to 8 still accumulate. The banks select
    // on a one-hot copy of pick_lag, which is zero past lag 8. A decoded
    // select had to cross the die to all three banks.
    reg  [3:0]  pick_lag;
    reg  [8:0]  pick_hot;
    reg         pick_valid;

    always @(posedge clk or posedge rst)
        if (rst) begin
            pick_valid <= 1'b0;
            pick_lag <= 4'd0;
            pick_hot <= 9'd1;
        end else if (acc_valid && acc_step == 9'd259) begin
            pick_valid <= 1'b1;
            pick_lag <= 4'd0;
            pick_hot <= 9'd1;
        end else if (pick_valid) begin
            pick_lag <= pick_lag + 1'b1;
            pick_hot <= {pick_hot[7:0], 1'b0};
            if (pick_lag == 4'd8)
                pick_valid <= 1'b0;
        end

    reg        picked_valid, summed_valid, abs_valid, order_valid, mag_valid;
    reg  [3:0] picked_lag, summed_lag, abs_lag, order_lag, mag_lag;

    always @(posedge clk or posedge rst)
        if (rst) begin
            picked_valid <= 1'b0;
            summed_valid <= 1'b0;
            abs_valid <= 1'b0;
            order_valid <= 1'b0;
            mag_valid <= 1'b0;
            best_valid <= 1'b0;
        end else begin
            picked_valid <= pick_valid;
            summed_valid <= picked_valid;
            abs_valid <= summed_valid;
            order_valid <= abs_valid;
            mag_valid <= order_valid;
            best_valid <= mag_valid && mag_lag == 4'd8;
        end

    always @(posedge clk) begin
        picked_lag <= pick_lag;
        summed_lag <= picked_lag;
        abs_lag <= summed_lag;
        order_lag <= abs_lag;
        mag_lag <= order_lag;
    end

    // The test takes three cycles after the best lag is known.
    reg  [2:0]  test_valid;
    wire        pass_done = test_valid[2];

    always @(posedge clk or posedge rst)
        if (rst)
            test_valid <= 3'd0;
        else
            test_valid <= {test_valid[1:0], best_valid};

    // Sign decode, shared by the banks
    // With reference signs (a, b), x conj(sgn) is (p, -q), (q, p), (-q, -p)
    // or (-p, q) for a, b = ++, +-, -+, --, where p = Re + Im and q = Re - Im.
    wire [8:0] lag_same, lag_invert_re, lag_invert_im;
    reg  [8:0] invert_count_re, invert_count_im;

    generate
        for (k = 0; k < 9; k = k + 1) begin : g_sign
            assign lag_same[k] = acc_signs[2 * k + 1] == acc_signs[2 * k];
            assign lag_invert_re[k] = acc_signs[2 * k + 1];
            assign lag_invert_im[k] = !acc_signs[2 * k];
        end
    endgenerate

    // The sums are cleared at step 2 of a pass rather than at its start,
    // because the preamble pass is still picking its last lags when the pass
    // of symbol 1 starts. Its last pick comes about four cycles before that
    // clear.
    always @(posedge clk)
        acc_clear <= hist_valid && hist_step == 9'd2;

    // every lag sees the same 256 reference signs, so lag 0 counts for all
    always @(posedge clk)
        if (acc_clear) begin
            invert_count_re <= 9'd0;
            invert_count_im <= 9'd0;
        end else if (acc_valid && acc_in_body[0]) begin
            invert_count_re <= invert_count_re + {8'd0, lag_invert_re[0]};
            invert_count_im <= invert_count_im + {8'd0, lag_invert_im[0]};
        end

    // Accumulator banks
    wire [2:0]  bank_accept;
    wire [3:0]  bank_best_lag [0:2];
    wire [25:0] bank_frame [0:2];
    reg  [3:0]  engine_lag;

    generate
        for (b = 0; b < 3; b = b + 1) begin : g_bank
            localparam [1:0] OFFSET = b + 1;
            wire [1:0]  chain = bank_ref + OFFSET;
            reg  [119:0] chain_hist;

            always @(posedge clk)
                if (word_valid)
                    chain_hist <= {chain_hist[95:0], word_chain[chain]};

            wire signed [11:0] delayed_re = chain_hist[119:108];
            wire signed [11:0] delayed_im = chain_hist[107:96];
            wire signed [13:0] wide_re = {{2{delayed_re[11]}}, delayed_re};
            wire signed [13:0] wide_im = {{2{delayed_im[11]}}, delayed_im};
            wire [11:0] abs_delayed_re = delayed_re[11] ? -delayed_re : delayed_re;
            wire [11:0] abs_delayed_im = delayed_im[11] ? -delayed_im : delayed_im;

            reg  signed [13:0] sum_p, sum_q;
            reg  [12:0] sum_abs;

            always @(posedge clk) begin
                sum_p <= wide_re + wide_im;
                sum_q <= wide_re - wide_im;
                sum_abs <= {1'b0, abs_delayed_re} + {1'b0, abs_delayed_im};
            end

            // The chain's own body sum of |Re| + |Im| takes the samples of lag
            // 0, and is kept once complete for the test.
            reg  [20:0] power, power_kept;

            always @(posedge clk) begin
                if (acc_clear)
                    power <= 21'd0;
                else if (acc_valid && acc_in_body[4])
                    power <= power + {8'd0, sum_abs};
                if (acc_valid && acc_step == 9'd264)
                    power_kept <= power;
            end

            wire [21:0] lag_re_any [0:9];
            wire [21:0] lag_im_any [0:9];

            assign lag_re_any[0] = 22'd0;
            assign lag_im_any[0] = 22'd0;

            // A negated term is added inverted, and the missing ones come
            // back with the negation counts when the lag is picked.
            for (k = 0; k < 9; k = k + 1) begin : g_lag
                reg  signed [21:0] lag_re, lag_im;
                wire [13:0] term_re = (lag_same[k] ? sum_p : sum_q) ^ {14{lag_invert_re[k]}};
                wire [13:0] term_im = (lag_same[k] ? sum_q : sum_p) ^ {14{lag_invert_im[k]}};

                always @(posedge clk)
                    if (acc_clear) begin
                        lag_re <= 22'sd0;
                        lag_im <= 22'sd0;
                    end else if (acc_valid && acc_in_body[k]) begin
                        lag_re <= lag_re + {{8{term_re[13]}}, term_re};
                        lag_im <= lag_im + {{8{term_im[13]}}, term_im};
                    end

                assign lag_re_any[k + 1] = lag_re_any[k] | (pick_hot[k] ? lag_re : 22'd0);
                assign lag_im_any[k + 1] = lag_im_any[k] | (pick_hot[k] ? lag_im : 22'd0);
            end

            // Magnitudes, one lag a cycle
            reg  signed [21:0] pick_re, pick_im, sum_re, sum_im;
            reg  [21:0] abs_re, abs_im, mag_major;
            reg  [20:0] mag_half_minor;
            reg  [22:0] mag;

            always @(posedge clk) begin
                pick_re <= lag_re_any[9];
                pick_im <= lag_im_any[9];
                sum_re <= pick_re + {13'd0, invert_count_re};
                sum_im <= pick_im + {13'd0, invert_count_im};
                abs_re <= sum_re[21] ? -sum_re : sum_re;
                abs_im <= sum_im[21] ? -sum_im : sum_im;
                mag_major <= (abs_re > abs_im) ? abs_re : abs_im;
                mag_half_minor <= (abs_re > abs_im) ? abs_im[21:1] : abs_re[21:1];
                mag <= {1'b0, mag_major} + {2'b00, mag_half_minor};
            end

            // every magnitude is kept for the test, the best one (lowest lag on a tie) tracked
            reg  [22:0] mags [0:8];
            reg  [22:0] best_mag;
            reg  [3:0]  best_lag;

            always @(posedge clk)
                if (mag_valid) begin
                    mags[mag_lag] <= mag;
                    if (mag_lag == 4'd0 || mag > best_mag) begin
                        best_mag <= mag;
                        best_lag <= mag_lag;
                    end
                end

            // frame sums of the evidence passes, read by the decision unit
            reg  [25:0] frame_mags [0:8];
            reg  [23:0] frame_power;

            always @(posedge clk)
                if (mag_valid && done_evidence) begin
                    frame_mags[mag_lag] <= (done_preamble ? 26'd0 : frame_mags[mag_lag]) + {3'd0, mag};
                    if (mag_lag == 4'd8)
                        frame_power <= (done_preamble ? 24'd0 : frame_power) + {3'd0, power_kept};
                end

            assign bank_frame[b] = (engine_lag == 4'd9) ? {2'b00, frame_power} : frame_mags[engine_lag];

            // Acceptance test. The best lag must hold half the body sum, and
            // its neighbours must give a bend 2 (2 m0 - mm - mp) of at least
            // m0 and a parabolic fraction below 6/16. At either end of the
            // span the inner neighbour stands in for the missing one, so a
            // skew of four can be taken.
            reg  [22:0] m0, mm, mp;
            reg  [24:0] bend;
            reg  [26:0] spread;
            reg         level_ok, bend_ok, spread_ok;

            always @(posedge clk) begin
                m0 <= best_mag;
                mm <= mags[(best_lag == 4'd0) ? 4'd1 : best_lag - 4'd1];
                mp <= mags[(best_lag == 4'd8) ? 4'd7 : best_lag + 4'd1];
                bend <= {m0, 2'b00} - {1'b0, mm, 1'b0} - {1'b0, mp, 1'b0};
                spread <= (mp > mm) ? {mp - mm, 4'd0} : {mm - mp, 4'd0};
                level_ok <= {m0, 1'b0} >= {3'd0, power_kept};
                bend_ok <= bend >= {2'b00, m0};
                spread_ok <= {1'b0, spread} < {bend, 3'b000} - {2'b00, bend, 1'b0};
            end

            assign bank_accept[b] = level_ok && bend_ok && spread_ok;
            assign bank_best_lag[b] = best_lag;
        end
    endgenerate

    // Results
    // The bank decisions are held until body + PILOT_READY for a pilot
    // symbol, or b0 + PREAMBLE_READY for the preamble, when the chains that
    // have waited since the body start take them.
    always @(posedge clk)
        if (acc_valid && acc_step == 9'd259) begin
            done_ref <= bank_ref;
            done_ref_ok <= bank_ref_ok && !(bank_preamble && pass_masked[bank_ref]);
            done_masked <= pass_masked;
            done_preamble <= bank_preamble;
            done_body <= bank_body;
            done_ready <= bank_body + (bank_preamble ? PREAMBLE_READY : PILOT_READY);
        end

    // Evidence of the frame
    // The frame's R and whether every evidence pass so far took it, unmasked
    // over its body, and the chains masked in any of those bodies. The banks
    // sum the magnitudes of the evidence passes, which the preamble pass
    // starts afresh.
    always @(posedge clk or posedge rst)
        if (rst)
            frame_has_ref <= 1'b0;
        else if (frame_valid)
            frame_has_ref <= 1'b0;
        else if (acc_valid && acc_step == 9'd259 && bank_preamble)
            frame_has_ref <= bank_ref_ok && !pass_masked[bank_ref];

    always @(posedge clk)
        if (acc_valid && acc_step == 9'd259) begin
            done_evidence <= bank_preamble || PILOT_EVIDENCE;
            done_last <= bank_body == b0 + LAST_BODY;
            if (bank_preamble) begin
                frame_ref <= bank_ref;
                evidence_ok <= bank_ref_ok && !pass_masked[bank_ref];
                evidence_masked <= pass_masked;
            end else if (PILOT_EVIDENCE) begin
                evidence_ok <= evidence_ok && bank_ref_ok && bank_ref == frame_ref && !pass_masked[bank_ref];
                evidence_masked <= evidence_masked | pass_masked;
            end
        end

    reg         result_pending, result_preamble_pass;
    reg  [15:0] result_ready;
    reg  [1:0]  result_ref;
    reg         result_ref_ok;
    reg  [3:0]  result_masked;
    reg         take_now, take_preamble;

    // The take is registered, because its index compare fed the result
    // registers in the same cycle. It is formed a cycle early from the next
    // pending flag and ready index and from raw_index, which x_index copies
    // on every cycle.
    wire        pending_next = !frame_valid && (pass_done || (result_pending && !take_now));
    wire [15:0] ready_next = pass_done ? done_ready : result_ready;

    always @(posedge clk or posedge rst)
        if (rst)
            take_now <= 1'b0;
        else
            take_now <= pending_next && raw_valid && raw_index[15:0] == ready_next;

    // the take of a preamble pass, so the frame decision gates it in one level
    always @(posedge clk or posedge rst)
        if (rst)
            take_preamble <= 1'b0;
        else
            take_preamble <= pending_next && raw_valid && raw_index[15:0] == ready_next &&
                             (pass_done ? done_preamble : result_preamble_pass);

    // A frame decision in the very cycle of a preamble take cancels the take,
    // as one that came before it does. The registered take cannot see that
    // decision, so it is gated here.
    wire        result_take = take_now && !(frame_valid && result_preamble_pass);

    assign preamble_take = take_preamble && !frame_valid;

    always @(posedge clk or posedge rst)
        if (rst)
            result_pending <= 1'b0;
        else if (frame_valid)
            result_pending <= 1'b0;
        else if (pass_done)
            result_pending <= 1'b1;
        else if (take_now)
            result_pending <= 1'b0;

    always @(posedge clk)
        if (pass_done) begin
            result_body <= done_body;
            result_ready <= done_ready;
            result_preamble_pass <= done_preamble;
            result_ref <= done_ref;
            result_masked <= done_masked;
            result_ref_ok <= done_ref_ok;
        end

    wire [3:0]  pilot_ok;
    wire signed [5:0] pilot_sum [0:3];
    reg  [3:0]  pilot_bank_ok;
    reg  [3:0]  pilot_lag [0:3];

    // Each chain's bank is picked when the pass ends, so the reference choice
    // is not in the path from the result index to the delay update.
    generate
        for (k = 0; k < 4; k = k + 1) begin : g_pilot
            localparam [1:0] CHAIN = k;
            wire [1:0] bank = CHAIN - done_ref - 2'd1;
            wire [1:0] pick = bank[1] ? 2'd2 : {1'b0, bank[0]};

            always @(posedge clk)
                if (pass_done) begin
                    pilot_bank_ok[k] <= bank != 2'd3 && done_ref_ok && bank_accept[pick];
                    pilot_lag[k] <= bank_best_lag[pick];
                end

            assign pilot_ok[k] = pilot_bank_ok[k] && want_since_body[k];
            assign pilot_sum[k] = $signed({2'b00, delay[4 * k +: 4]}) + 6'sd4 - $signed({2'b00, pilot_lag[k]});
        end
    endgenerate

    // Preamble results
    // On a confirmed frame with an R, the chains unmasked at b0 get their
    // preamble lags against R. They serve the rejoin check, the steady bits
    // and the rejoined marks, while the running deskew decides on the whole
    // frame below.
    wire [3:0]  preamble_chains = confirmed && result_ref_ok ? ~b0_mask & ~(4'd1 << result_ref) : 4'h0;
    wire [3:0]  own_confirm;
    wire [15:0] pilot_clamped;
    wire [3:0]  check_due, check_move;
    reg  [3:0]  frame_checked;

    generate
        for (k = 0; k < 4; k = k + 1) begin : g_preamble
            wire signed [5:0] sum = pilot_sum[k];
            assign pilot_clamped[4 * k +: 4] = sum[5] ? 4'd0 : (sum > 6'sd15) ? 4'd15 : sum[3:0];
            assign own_confirm[k] = confirmed && result_ref_ok &&
                                    ((result_ref == k && !frame_checking[k]) ||
                                     (preamble_chains[k] && pilot_bank_ok[k] && pilot_lag[k] == 4'd4));

            // Rejoin check of a marked chain unmasked over the whole body. Only
            // a lag of one sample either way moves it, at b0 + 572 like a held
            // chain's preamble result. A move that the clamp would undo is
            // told from the delay's ends, which keeps the clamped sum off this
            // path.
            assign check_due[k] = preamble_chains[k] && frame_checking[k] && !result_masked[k];
            assign check_move[k] = check_due[k] && pilot_bank_ok[k] &&
                                   ((pilot_lag[k] == 4'd5 && delay[4 * k +: 4] != 4'd0) ||
                                    (pilot_lag[k] == 4'd3 && delay[4 * k +: 4] != 4'd15));

            always @(posedge clk or posedge rst)
                if (rst)
                    steady[k] <= 1'b0;
                else if (preamble_take && confirmed && result_ref_ok && !b0_mask[k] && !result_masked[k])
                    steady[k] <= own_confirm[k];
        end
    endgenerate

    always @(posedge clk)
        if (preamble_take)
            frame_checked <= check_due;

    // Reference between frames
    // A confirmed frame commits its choice at the preamble take. Replacing R,
    // or dropping it after eight confirmed frames in a row without its own
    // peak, clears all the evidence taken against it.
    wire        reference_clear = preamble_take && confirmed &&
                                  (frame_kept ? !frame_ref_seen && ref_misses == 3'd7 : keep_valid);

    always @(posedge clk or posedge rst)
        if (rst) begin
            keep_valid <= 1'b0;
            keep_ref <= 2'd0;
            ref_misses <= 3'd0;
        end else if (preamble_take && confirmed) begin
            if (!frame_kept) begin
                keep_ref <= frame_new;
                keep_valid <= frame_new_ok;
                ref_misses <= 3'd0;
            end else if (frame_ref_seen) begin
                ref_misses <= 3'd0;
            end else if (ref_misses == 3'd7) begin
                keep_valid <= 1'b0;
                ref_misses <= 3'd0;
            end else begin
                ref_misses <= ref_misses + 1'b1;
            end
        end

    // Decision unit
    // Once the last evidence pass of a frame has its sums and the preamble
    // take has passed, the unit works through the chains that take part, one
    // lag a cycle. For each it adds the frame sums F to the chain's evidence
    // E, runs the acceptance test on F and on the sum, and for a confirmed
    // chain with a profile at this site forms the three products with one
    // multiplier. Nothing is kept until the take at b0 + FRAME_READY, and the
    // stores are written after it, so a cancelled frame changes nothing.
    localparam [3:0] D_IDLE = 4'd0, D_SCAN = 4'd1, D_TEST = 4'd2, D_FAR = 4'd3, D_PRODUCT = 4'd4,
                     D_VOTE = 4'd5, D_NEXT = 4'd6, D_DONE = 4'd7, D_WRITE = 4'd8;

    reg         decision_pending, decide_now;
    wire        decision_take = decide_now && !frame_valid;
    reg  [3:0]  d_state;
    reg  [1:0]  d_chain;
    reg  [5:0]  d_step;
    reg  [3:0]  d_parts;
    reg  [2:0]  frame_site, site_count;
    reg  [15:0] decision_ready;
    reg         sums_done, sums_ready, take_seen, engine_armed;

    // The bank of a chain is looked up as the chain is chosen, to keep the
    // subtraction off the read of the frame sums.
    reg  [1:0]  d_bank;
    wire [1:0]  d_first_bank, d_following_bank, d_next_bank;
    wire [25:0] d_frame = bank_frame[d_bank];
    wire [3:0]  take_part = ~b0_mask & ~(4'd1 << frame_ref) & ~evidence_masked & ~frame_checked;
    wire [3:0]  d_left = d_parts & ~(4'd1 << d_chain);
    wire [1:0]  d_first = take_part[0] ? 2'd0 : take_part[1] ? 2'd1 : take_part[2] ? 2'd2 : 2'd3;
    wire [1:0]  d_following = d_left[0] ? 2'd0 : d_left[1] ? 2'd1 : d_left[2] ? 2'd2 : 2'd3;

    function [1:0] bank_of(input [1:0] chain_number, input [1:0] reference);
        reg [1:0] offset;
        begin
            offset = chain_number - reference - 2'd1;
            bank_of = offset[1] ? 2'd2 : {1'b0, offset[0]};
        end
    endfunction

    assign d_first_bank = bank_of(d_first, frame_ref);
    assign d_following_bank = bank_of(d_following, frame_ref);
    assign d_next_bank = bank_of(d_chain + 2'd1, frame_ref);

    always @(posedge clk or posedge rst)
        if (rst) begin
            sums_done <= 1'b0;
            sums_ready <= 1'b0;
            take_seen <= 1'b0;
            engine_armed <= 1'b0;
            site_count <= 3'd0;
            frame_site <= 3'd0;
        end else begin
            sums_done <= mag_valid && mag_lag == 4'd8 && done_evidence && done_last;
            if (frame_valid) begin
                sums_ready <= 1'b0;
                take_seen <= 1'b0;
                engine_armed <= 1'b1;
                frame_site <= (SITES > 1) ? site_count : 3'd0;
                site_count <= site_count + 1'b1;
            end else begin
                if (sums_done)
                    sums_ready <= 1'b1;
                if (preamble_take)
                    take_seen <= 1'b1;
                if (d_state == D_IDLE && engine_armed && sums_ready && take_seen)
                    engine_armed <= 1'b0;
            end
        end

    always @(posedge clk)
        if (frame_valid)
            decision_ready <= frame_b0 + FRAME_READY;

    // Chains masked from the frame decision on, up to the take. Such a chain
    // may have come back at another latency, so it takes no part.
    reg  [3:0]  masked_since;

    always @(posedge clk)
        if (frame_valid)
            masked_since <= x_mask;
        else if (x_valid)
            masked_since <= masked_since | x_mask;

    // Evidence, 30 bits a lag and the body sum at lag 9, in LUT RAM read
    // without a clock. A chain's evidence counts as zero while its frame
    // count is zero.
    reg  [29:0] evidence_mem [0:63];
    reg  [3:0]  evidence_frames [0:3];
    wire [29:0] d_evidence = evidence_mem[{d_chain, engine_lag}];

    // Profiles, 8 bits a lag, per site and chain
    reg  [31:0] profile_valid;
    reg         profile_write;
    reg  [8:0]  profile_write_address;
    wire [8:0]  profile_read_address;
    reg  [7:0]  profile_write_data;
    wire [7:0]  profile_data;

    bte_ram_sdp #(.WIDTH(8), .DEPTH_LOG2(9)) u_profiles (
        .write_clk(clk),
        .write_enable(profile_write),
        .write_address(profile_write_address),
        .write_data(profile_write_data),
        .read_clk(clk),
        .read_enable(1'b1),
        .read_address(profile_read_address),
        .read_data(profile_data)
    );

    // write stage registers
    reg  [3:0]  write_lag;
    reg  [1:0]  write_chain;
    reg  [4:0]  write_shift;
    reg         write_valid;
    reg  [3:0]  write_evidence, write_profile;

    // scan registers, with the best lag and its neighbours found on the fly
    reg  [25:0] scan_f, f_best, f_mm, f_mp, f_last, f_power;
    reg  [29:0] scan_e, scan_s, s_best, s_mm, s_mp, s_last, s_power;
    reg  [3:0]  f_best_lag, s_best_lag;
    reg         f_fill, f_fill_both, s_fill, s_fill_both;
    reg  [25:0] f_next;
    reg  [29:0] s_next;
    reg         f_above, s_above;
    reg         f_window, s_window, test_last, far_hit;
    reg  [1:0]  far_chain;

    // test registers
    reg         f_bend_ok, s_bend_ok;
    reg  [30:0] f_six;
    reg  [34:0] s_six;
    reg  [32:0] s_seven;
    reg  [27:0] f_bend;
    reg  [31:0] s_bend;
    reg  [29:0] f_spread;
    reg  [33:0] s_spread;
    reg         f_level, s_level;
    reg  [4:0]  d_shift;

    // product registers
    reg  [3:0]  p_lag;
    reg  [1:0]  p_term, p_term_late, p_term_last, p_term_sum;
    reg         p_valid, p_valid_late, p_valid_sum;
    reg  [25:0] p_word;
    reg  [7:0]  p_value, p_coefficient;
    reg  [1:0]  p_term_word;
    reg         p_valid_word, p_in_span_word;
    reg  [15:0] p_product, p_product_late;
    reg  [19:0] score [0:2];
    reg  [22:0] nine_same;
    reg         up_wins, down_wins, up_clear, down_clear;
    wire [4:0]  p_address = {1'b0, p_lag} + 5'd1 - {3'd0, p_term};
    assign profile_read_address = {frame_site, d_chain, p_address[3:0]};

    // results of each chain, kept for the take
    reg  [3:0]  r_part, r_unconfirmed, r_empty, r_f_ok, r_s_ok, r_profiled;
    reg  [3:0]  r_up, r_down;
    reg  [3:0]  r_s_lag [0:3];
    reg  [3:0]  r_f_lag [0:3];
    reg  [4:0]  r_shift [0:3];

    function [4:0] profile_shift(input [25:0] value);
        integer i;
        begin
            profile_shift = 5'd0;
            for (i = 8; i < 26; i = i + 1)
                if (value[i])
                    profile_shift = i[4:0] - 5'd7;
        end
    endfunction

    // the lag magnitude scaled as the profile's peak was, which fits 8 bits
    function [7:0] profile_value(input [25:0] value, input [4:0] shift);
        integer i;
        begin
            profile_value = 8'd0;
            for (i = 0; i < 8; i = i + 1)
                profile_value[i] = (i + {27'd0, shift} < 26) ? value[i + {27'd0, shift}] : 1'b0;
        end
    endfunction

    wire [7:0]  f_shifted = profile_value(p_word, d_shift);
    wire [7:0]  shifted_write = profile_value(scan_f, write_shift);
    wire        f_ok_now = f_level && f_bend_ok && {1'b0, f_spread} < f_six;
    wire        s_ok_now = s_level && s_bend_ok && {1'b0, s_spread} < s_six;
    wire        d_profiled = profile_valid[{frame_site, d_chain}];
    wire [3:0]  f_lag_now = d_step[3:0] - 4'd2;
    wire [3:0]  s_lag_now = d_step[3:0] - 4'd3;
    wire [3:0]  s_far_lag = d_step[3:0] - 4'd2;
    wire [3:0]  far_distance = (s_far_lag > s_best_lag) ? s_far_lag - s_best_lag : s_best_lag - s_far_lag;
    wire        far_check = d_step >= 6'd2 && d_step <= 6'd10 && far_distance >= 4'd2 && {scan_s, 3'b000} > s_seven;

    always @(posedge clk or posedge rst)
        if (rst) begin
            d_state <= D_IDLE;
            profile_write <= 1'b0;
            write_valid <= 1'b0;
        end else begin
            profile_write <= 1'b0;
            case (d_state)
                D_IDLE:
                    if (!frame_valid && engine_armed && sums_ready && take_seen) begin
                        r_part <= take_part;
                        d_parts <= take_part;
                        d_chain <= d_first;
                        d_bank <= d_first_bank;
                        d_step <= 6'd0;
                        engine_lag <= 4'd0;
                        d_state <= !(confirmed && evidence_ok) ? D_IDLE : (take_part == 4'h0) ? D_DONE : D_SCAN;
                    end

                // Lag t is read at step t, its F compared at t + 1 and its sum
                // at t + 2. Lag 9 carries the body sums. A new best lag takes
                // the lag before it as its lower neighbour and the next one
                // as its upper, and at either end of the span the inner
                // neighbour stands for both.
                // Each sum is compared as it arrives, with the best so far
                // taken through the one just compared, and the registered
                // result moves the best a cycle later.
                D_SCAN: begin
                    d_step <= d_step + 1'b1;
                    engine_lag <= engine_lag + 1'b1;
                    scan_f <= d_frame;
                    scan_e <= (evidence_frames[d_chain] == 4'd0) ? 30'd0 : d_evidence;
                    scan_s <= scan_e + {4'd0, scan_f};
                    f_next <= scan_f;
                    f_above <= d_step == 6'd1 || scan_f > (f_above ? f_next : f_best);
                    s_next <= scan_s;
                    s_above <= d_step == 6'd2 || scan_s > (s_above ? s_next : s_best);
                    if (d_step == 6'd10)
                        f_power <= scan_f;
                    if (d_step == 6'd11) begin
                        s_power <= scan_s;
                        d_step <= 6'd0;
                        d_state <= D_TEST;
                    end
                end

                // acceptance tests on F and on the evidence, as in the banks
                D_TEST: begin
                    d_step <= d_step + 1'b1;
                    d_shift <= profile_shift(f_best);
                    f_bend <= {f_best, 2'b00} - {1'b0, f_mm, 1'b0} - {1'b0, f_mp, 1'b0};
                    s_bend <= {s_best, 2'b00} - {1'b0, s_mm, 1'b0} - {1'b0, s_mp, 1'b0};
                    f_spread <= (f_mp > f_mm) ? {f_mp - f_mm, 4'd0} : {f_mm - f_mp, 4'd0};
                    s_spread <= (s_mp > s_mm) ? {s_mp - s_mm, 4'd0} : {s_mm - s_mp, 4'd0};
                    f_level <= {f_best, 1'b0} >= {1'b0, f_power};
                    s_level <= {s_best, 1'b0} >= {1'b0, s_power};
                    f_bend_ok <= f_bend >= {2'b00, f_best};
                    s_bend_ok <= s_bend >= {2'b00, s_best};
                    f_six <= {f_bend, 3'b000} - {2'b00, f_bend, 1'b0};
                    s_six <= {s_bend, 3'b000} - {2'b00, s_bend, 1'b0};
                    s_seven <= {s_best, 3'b000} - {3'd0, s_best};
                    if (d_step == 6'd2) begin
                        d_step <= 6'd0;
                        engine_lag <= 4'd0;
                        d_state <= D_FAR;
                    end
                end

                // A second peak two or more lags from the best one, at 7/8 of
                // it or more, keeps a chain that is not confirmed off that
                // peak. The sums are read again as in the scan.
                D_FAR: begin
                    d_step <= d_step + 1'b1;
                    engine_lag <= engine_lag + 1'b1;
                    scan_f <= d_frame;
                    scan_e <= r_empty[d_chain] ? 30'd0 : d_evidence;
                    scan_s <= scan_e + {4'd0, scan_f};
                    if (d_step == 6'd10) begin
                        p_lag <= 4'd0;
                        p_term <= 2'd0;
                        p_valid_word <= 1'b0;
                        p_valid <= 1'b0;
                        p_valid_late <= 1'b0;
                        p_valid_sum <= 1'b0;
                        score[0] <= 20'd0;
                        score[1] <= 20'd0;
                        score[2] <= 20'd0;
                        d_step <= 6'd0;
                        engine_lag <= 4'd0;
                        d_state <= (alignment[d_chain] && r_f_ok[d_chain] && d_profiled) ? D_PRODUCT : D_NEXT;
                    end
                end

                // Term 0 takes C(j + 1), term 1 C(j) and term 2 C(j - 1), each
                // read a cycle ahead of its product.
                D_PRODUCT: begin
                    d_step <= d_step + 1'b1;
                    p_word <= d_frame;
                    p_in_span_word <= !p_address[4] && p_address <= 5'd8;
                    p_term_word <= p_term;
                    p_valid_word <= d_step <= 6'd26;
                    if (p_term == 2'd2) begin
                        p_term <= 2'd0;
                        p_lag <= p_lag + 1'b1;
                        engine_lag <= engine_lag + 1'b1;
                    end else begin
                        p_term <= p_term + 1'b1;
                    end
                    p_value <= f_shifted;
                    p_coefficient <= p_in_span_word ? profile_data : 8'd0;
                    p_term_late <= p_term_word;
                    p_valid <= p_valid_word;
                    // The multiplier sits in a DSP column away from both
                    // its feeds and the scores, so its product is registered
                    // twice. The last term of step 26 still lands in step 30.
                    p_product <= {8'd0, p_value} * {8'd0, p_coefficient};
                    p_product_late <= p_product;
                    p_term_last <= p_term_late;
                    p_term_sum <= p_term_last;
                    p_valid_late <= p_valid;
                    p_valid_sum <= p_valid_late;
                    if (p_valid_sum)
                        score[p_term_sum] <= score[p_term_sum] + {4'd0, p_product_late};
                    if (d_step == 6'd30) begin
                        d_step <= 6'd0;
                        d_state <= D_VOTE;
                    end
                end

                // down, same and up are scores 0, 1 and 2
                D_VOTE: begin
                    d_step <= d_step + 1'b1;
                    nine_same <= {score[1], 3'b000} + {3'd0, score[1]};
                    up_wins <= score[2] > score[0];
                    down_wins <= score[0] > score[2];
                    up_clear <= {score[2], 3'b000} > nine_same;
                    down_clear <= {score[0], 3'b000} > nine_same;
                    if (d_step == 6'd2) begin
                        r_up[d_chain] <= up_wins && up_clear;
                        r_down[d_chain] <= down_wins && down_clear;
                        d_state <= D_NEXT;
                    end
                end

                D_NEXT: begin
                    d_parts <= d_left;
                    d_chain <= d_following;
                    d_bank <= d_following_bank;
                    d_step <= 6'd0;
                    engine_lag <= 4'd0;
                    d_state <= (d_left == 4'h0) ? D_DONE : D_SCAN;
                end

                D_DONE:
                    if (decision_take) begin
                        d_chain <= 2'd0;
                        d_bank <= bank_of(2'd0, frame_ref);
                        d_step <= 6'd0;
                        engine_lag <= 4'd0;
                        d_state <= D_WRITE;
                    end

                // After the take every chain's evidence and profile are written
                // back, one lag a cycle, through a register stage.
                D_WRITE: begin
                    d_step <= d_step + 1'b1;
                    engine_lag <= engine_lag + 1'b1;
                    scan_f <= d_frame;
                    scan_e <= r_empty[d_chain] ? 30'd0 : d_evidence;
                    write_lag <= engine_lag;
                    write_chain <= d_chain;
                    write_shift <= r_shift[d_chain];
                    write_valid <= d_step <= 6'd9;
                    profile_write <= write_valid && write_profile[write_chain] && write_lag <= 4'd8;
                    profile_write_address <= {frame_site, write_chain, write_lag};
                    profile_write_data <= shifted_write;
                    if (d_step == 6'd10) begin
                        d_step <= 6'd0;
                        engine_lag <= 4'd0;
                        d_chain <= d_chain + 1'b1;
                        d_bank <= d_next_bank;
                        if (d_chain == 2'd3)
                            d_state <= D_IDLE;
                    end
                end

                default:
                    d_state <= D_IDLE;
            endcase

            // The scan's running maxima, the test results and the second-peak
            // clear are enabled from registered decodes of the state and step,
            // formed a cycle ahead, because the decode fed wide enables.
            if (f_window) begin
                f_last <= f_next;
                if (f_above) begin
                    f_best <= f_next;
                    f_best_lag <= f_lag_now;
                    f_mm <= f_last;
                    f_mp <= f_last;
                    f_fill <= d_step != 6'd10;
                    f_fill_both <= d_step == 6'd2;
                end else if (f_fill) begin
                    f_mp <= f_next;
                    if (f_fill_both)
                        f_mm <= f_next;
                    f_fill <= 1'b0;
                end
            end
            if (s_window) begin
                s_last <= s_next;
                if (s_above) begin
                    s_best <= s_next;
                    s_best_lag <= s_lag_now;
                    s_mm <= s_last;
                    s_mp <= s_last;
                    s_fill <= d_step != 6'd11;
                    s_fill_both <= d_step == 6'd3;
                end else if (s_fill) begin
                    s_mp <= s_next;
                    if (s_fill_both)
                        s_mm <= s_next;
                    s_fill <= 1'b0;
                end
            end
            if (test_last) begin
                r_unconfirmed[d_chain] <= !alignment[d_chain];
                r_empty[d_chain] <= evidence_frames[d_chain] == 4'd0;
                r_f_ok[d_chain] <= f_ok_now;
                r_s_ok[d_chain] <= s_ok_now;
                r_f_lag[d_chain] <= f_best_lag;
                r_s_lag[d_chain] <= s_best_lag;
                r_shift[d_chain] <= d_shift;
                r_profiled[d_chain] <= d_profiled;
                r_up[d_chain] <= f_best_lag == 4'd5;
                r_down[d_chain] <= f_best_lag == 4'd3;
            end

            // A second peak clears the chain's evidence test a cycle after
            // its compare, still before the products and the next chain.
            if (far_hit)
                r_s_ok[far_chain] <= 1'b0;

            // a new frame cancels a decision that has not been taken
            if (frame_valid && d_state != D_WRITE && d_state != D_IDLE)
                d_state <= D_IDLE;
        end

    // Decodes of the state and step a cycle ahead. A frame decision cancels
    // the unit, so it clears them too.
    always @(posedge clk or posedge rst)
        if (rst) begin
            f_window <= 1'b0;
            s_window <= 1'b0;
            test_last <= 1'b0;
            far_hit <= 1'b0;
        end else begin
            f_window <= !frame_valid && d_state == D_SCAN && d_step >= 6'd1 && d_step <= 6'd9;
            s_window <= !frame_valid && d_state == D_SCAN && d_step >= 6'd2 && d_step <= 6'd10;
            test_last <= !frame_valid && d_state == D_TEST && d_step == 6'd1;
            far_hit <= d_state == D_FAR && far_check;
        end

    always @(posedge clk)
        far_chain <= d_chain;

    // write stage
    always @(posedge clk)
        if (d_state == D_WRITE && write_valid && write_evidence[write_chain])
            evidence_mem[{write_chain, write_lag}] <= scan_e + {4'd0, scan_f};

    // Take of the decision
    // As for the preamble result, the take is registered from raw_index and
    // gated by a frame decision in its own cycle.
    always @(posedge clk or posedge rst)
        if (rst)
            decision_pending <= 1'b0;
        else if (frame_valid || decide_now)
            decision_pending <= 1'b0;
        else if ((d_state == D_NEXT && d_left == 4'h0) ||
                 (d_state == D_IDLE && !frame_valid && engine_armed && sums_ready && take_seen &&
                  confirmed && evidence_ok && take_part == 4'h0))
            decision_pending <= 1'b1;

    always @(posedge clk or posedge rst)
        if (rst)
            decide_now <= 1'b0;
        else
            decide_now <= !frame_valid && decision_pending && !decide_now && raw_valid &&
                          raw_index[15:0] == decision_ready;

    // Frame decision
    // A chain that is not confirmed is in place or moves on its evidence. A
    // confirmed chain votes on its profile, and moves by one sample on the
    // second vote in a row the same way. When every confirmed chain that
    // voted makes such a move, and at least two do, R moves back instead.
    wire [3:0]  in_place, evidence_move, voted, stepped, step_up;
    wire [3:0]  profile_replace, evidence_keep, decision_confirm, decision_change;
    wire [15:0] decision_new;
    wire        ref_slip;
    reg  [1:0]  vote_state [0:3];
    wire [3:0]  taking = r_part & ~masked_since;

    // The decision is worked out on every cycle and taken from registers,
    // because its logic reaches across the unit. Its inputs hold still from
    // the unit's end to the take, except the mask of the last sample before
    // it, which the rule leaves out for that reason.
    reg  [3:0]  took_evidence_move, took_voted, took_step, took_step_up;
    reg  [3:0]  took_profile, took_keep, took_confirm, took_unconfirmed;
    reg         took_slip;

    always @(posedge clk) begin
        took_evidence_move <= evidence_move;
        took_voted <= voted;
        took_step <= stepped;
        took_step_up <= step_up;
        took_profile <= profile_replace;
        took_keep <= evidence_keep;
        took_confirm <= decision_confirm;
        took_unconfirmed <= taking & r_unconfirmed;
        took_slip <= ref_slip;
    end

    generate
        for (k = 0; k < 4; k = k + 1) begin : g_decide
            wire [3:0]  chain_delay = delay[4 * k +: 4];
            wire signed [5:0] evidence_sum = $signed({2'b00, chain_delay}) + 6'sd4 - $signed({2'b00, r_s_lag[k]});
            wire [3:0]  evidence_delay = evidence_sum[5] ? 4'd0 : (evidence_sum > 6'sd15) ? 4'd15 : evidence_sum[3:0];
            wire        vote_up = r_up[k];
            wire        vote_down = r_down[k];
            wire [1:0]  vote = vote_up ? 2'b01 : vote_down ? 2'b11 : 2'b00;
            wire        later = (k == frame_ref) ? took_step_up == 4'h0 : took_step_up[k];

            // Without a profile at the site, the frame's own lag votes when it
            // is within one sample.
            assign voted[k] = taking[k] && !r_unconfirmed[k] && r_f_ok[k] &&
                              (r_profiled[k] || (r_f_lag[k] >= 4'd3 && r_f_lag[k] <= 4'd5));
            assign in_place[k] = r_unconfirmed[k] ? taking[k] && r_s_ok[k] && r_s_lag[k] == 4'd4 :
                                 voted[k] && vote == 2'b00;
            assign evidence_move[k] = taking[k] && r_unconfirmed[k] && r_s_ok[k] && r_s_lag[k] != 4'd4;
            assign stepped[k] = voted[k] && vote != 2'b00 && vote_state[k] == vote;
            assign step_up[k] = stepped[k] && vote_up;
            assign profile_replace[k] = in_place[k] && r_f_ok[k];
            assign evidence_keep[k] = taking[k] && r_unconfirmed[k] && !r_s_ok[k] && evidence_frames[k] != 4'd15;
            assign decision_confirm[k] = in_place[k] || (k == frame_ref && !frame_checking[k]);

            // A step of a chain a lag later lowers its delay, and R moving back
            // after the others all stepped later raises its own.
            assign decision_new[4 * k +: 4] =
                took_evidence_move[k] ? evidence_delay :
                (took_slip ? k == frame_ref : took_step[k]) ?
                    (later ? (chain_delay == 4'd0 ? 4'd0 : chain_delay - 4'd1) :
                             (chain_delay == 4'd15 ? 4'd15 : chain_delay + 4'd1)) :
                chain_delay;

            // Whether the delay changes is told from the lag and the delay's
            // ends, which keeps the clamped sum off the path to the moves.
            assign decision_change[k] =
                took_evidence_move[k] ? (r_s_lag[k] > 4'd4 && chain_delay != 4'd0) ||
                                        (r_s_lag[k] < 4'd4 && chain_delay != 4'd15) :
                (took_slip ? k == frame_ref : took_step[k]) ?
                    (later ? chain_delay != 4'd0 : chain_delay != 4'd15) :
                1'b0;
        end
    endgenerate

    assign ref_slip = (stepped & (stepped - 4'd1)) != 4'h0 && stepped == voted &&
                      ((stepped & step_up) == 4'h0 || (stepped & ~step_up) == 4'h0);

    // Chains whose delay changes other than by a restore or a slip lose their
    // alignment, evidence, profiles and vote.
    // A step of one sample on a chain's votes, or of R on the others', puts a
    // slip back, so the chain keeps its alignment.
    reg  [3:0]  preamble_step;
    wire [3:0]  forget = (rejoin_pending & {4{rejoin_now}}) |
                         (preamble_pending & {4{preamble_now}} & ~restore_write & ~preamble_step);

    // The evidence, votes and profiles are cleared a cycle after the delay
    // changes, which keeps the index compare off their enables. Nothing reads
    // them until the next decision unit run.
    reg  [3:0]  forget_late;

    always @(posedge clk or posedge rst)
        if (rst)
            forget_late <= 4'h0;
        else
            forget_late <= forget;

    generate
        for (k = 0; k < 4; k = k + 1) begin : g_evidence
            always @(posedge clk or posedge rst)
                if (rst) begin
                    evidence_frames[k] <= 4'd0;
                    vote_state[k] <= 2'b00;
                end else if (forget_late[k] || reference_clear) begin
                    evidence_frames[k] <= 4'd0;
                    vote_state[k] <= 2'b00;
                end else if (decision_take) begin
                    if (took_unconfirmed[k])
                        evidence_frames[k] <= took_keep[k] ? evidence_frames[k] + 1'b1 : 4'd0;
                    if (took_voted[k])
                        vote_state[k] <= (took_step[k] || !r_up[k] && !r_down[k]) ? 2'b00 : (r_up[k] ? 2'b01 : 2'b11);
                end

            always @(posedge clk or posedge rst)
                if (rst)
                    alignment[k] <= 1'b0;
                else if (forget[k])
                    alignment[k] <= 1'b0;
                else if (decision_take && took_confirm[k])
                    alignment[k] <= 1'b1;
        end
    endgenerate

    integer site;

    always @(posedge clk or posedge rst)
        if (rst)
            profile_valid <= 32'd0;
        else if (reference_clear)
            profile_valid <= 32'd0;
        else
            for (site = 0; site < 8; site = site + 1) begin
                profile_valid[4 * site +: 4] <= profile_valid[4 * site +: 4] & ~forget_late;
                if (decision_take && site[2:0] == frame_site)
                    profile_valid[4 * site +: 4] <= (profile_valid[4 * site +: 4] & ~forget_late) | took_profile;
            end

    always @(posedge clk)
        if (decision_take) begin
            write_evidence <= took_keep;
            write_profile <= took_profile;
        end

    // The moves are registered once more before they reach the delay
    // updates, and apply at the frame's spare samples.
    always @(posedge clk or posedge rst)
        if (rst)
            decision_valid <= 1'b0;
        else
            decision_valid <= decision_take;

    generate
        for (k = 0; k < 4; k = k + 1) begin : g_moves
            always @(posedge clk)
                decision_moves[k] <= decision_take && decision_change[k];

            always @(posedge clk)
                if (decision_take)
                    preamble_step[k] <= took_slip ? k == frame_ref : took_step[k];
        end
    endgenerate

    always @(posedge clk) begin
        decision_delay <= decision_new;
        decision_index <= b0 + PREAMBLE_APPLY;
    end

    // The pass results are registered once more before they reach the delay
    // updates. A result then lands a cycle after its take, still in time for
    // its apply four samples on.
    reg         commit_valid;
    reg  [3:0]  commit_rejoin, commit_measured;
    reg  [3:0]  commit_checked, commit_check_move;
    reg  [15:0] commit_delay, commit_rejoin_index;

    always @(posedge clk or posedge rst)
        if (rst)
            commit_valid <= 1'b0;
        else
            commit_valid <= result_take;

    always @(posedge clk) begin
        commit_rejoin <= pilot_ok | (want_since_body & restored);
        commit_measured <= (pilot_ok & ~trusted) | (preamble_take ? check_move : 4'h0);
        commit_checked <= preamble_take ? check_due : 4'h0;
        commit_check_move <= preamble_take ? check_move : 4'h0;
        commit_delay <= pilot_clamped;
        commit_rejoin_index <= result_body + (result_preamble_pass ? PREAMBLE_REJOIN_APPLY : REJOIN_APPLY);
    end

    // Moved after a rejoin
    // A sure restore marks the chain until a confirmed frame finds it in
    // line. A decision move or a check move of a marked chain means the
    // converter came back with a different latency. Both are judged a cycle
    // after their take, from the registered moves, to keep the lag compares
    // off this path.
    reg  [3:0] rejoined;
    reg  [3:0] confirm_seen;

    always @(posedge clk or posedge rst)
        if (rst)
            confirm_seen <= 4'h0;
        else
            confirm_seen <= preamble_take ? own_confirm : 4'h0;

    generate
        for (k = 0; k < 4; k = k + 1) begin : g_rejoined
            always @(posedge clk or posedge rst)
                if (rst)
                    rejoined[k] <= 1'b0;
                else if (restore_end[k] && !host_restore[k])
                    rejoined[k] <= restore_sure[k];
                else if (confirm_seen[k] || (decision_valid && decision_moves[k]) || commit_check_move[k])
                    rejoined[k] <= 1'b0;
        end
    endgenerate

    always @(posedge clk or posedge rst)
        if (rst)
            rejoin_moved <= 1'b0;
        else
            rejoin_moved <= (((decision_valid ? decision_moves : 4'h0) | commit_check_move) & rejoined) != 4'h0;

    assign aligned = alignment;
    assign check_done = commit_checked;
    assign result_valid = commit_valid;
    assign result_rejoin = commit_rejoin;
    assign result_measured = commit_measured & ~restoring;
    assign result_delay = commit_delay;
    assign result_rejoin_index = commit_rejoin_index;
    assign rejoin_accept = result_valid ? result_rejoin & waiting & ~restoring & ~trusted : 4'h0;

    always @(posedge clk or posedge rst)
        if (rst)
            unmask_index <= 16'd0;
        else if (rejoin_accept != 4'h0)
            unmask_index <= b0 + NEXT_PREAMBLE;

endmodule
`default_nettype wire
