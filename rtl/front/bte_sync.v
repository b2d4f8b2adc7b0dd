// Preamble correlators and symbol timing. Every chain has its own transposed
// 64-tap +-1 correlator and running power sum, and the timing machine tracks
// the sum of the unmasked chains' magnitudes and the OR of their hits. The
// lead chain's peaks give a new frequency word through one multiplier and a
// sequential CORDIC, and each chain's own peak on the third repeat gives its
// detection, peak and fractional offset, handed on once per frame.
`default_nettype none
module bte_sync #(
    parameter FRAME_LEN = 10000
) (
    input  wire        clk,
    input  wire        rst,

    input  wire        y_valid,
    input  wire [15:0] y_index,
    input  wire [47:0] y_re,
    input  wire [47:0] y_im,
    input  wire [3:0]  y_mask,
    input  wire [17:0] sync_min,

    output reg         frame_valid,
    output reg         deskew_frame_valid,
    output reg  [15:0] frame_b0,
    output reg         frame_confirmed,
    output reg         frame_lost,

    input  wire [23:0] fcw,
    output reg         fcw_load,
    output reg  [23:0] fcw_value,
    output reg  [15:0] fcw_apply,

    output reg         own_valid,
    output reg         own_valid_copy,
    output wire [3:0]  own_detected,
    output wire [3:0]  own_detected_copy,
    output wire [31:0] own_offset,
    output wire [79:0] own_peak,
    output wire [3:0]  own_sharp,
    output reg  [1:0]  own_lead,
    output reg  [3:0]  own_timing,

    input  wire [3:0]  gone
);

    localparam [15:0] FRAME_STEP = FRAME_LEN;
    localparam [15:0] CFO_OFFSET = 16'd320;

    // Own peak schedule, in samples after p0 at the timing stage, which
    // runs 12 samples behind x_index. The result leaves at b0 + 280.
    localparam [7:0] OWN_HITS = 8'd197;
    localparam [7:0] OWN_READY = 8'd204;

    wire [63:0]  a_negative, b_negative;
    wire [195:0] cordic_angle;

    bte_preamble_pattern u_pattern (.a_negative(a_negative), .b_negative(b_negative));
    bte_cordic_angles u_angles (.angles(cordic_angle));

    // Shared pipeline control
    reg         tap_valid, c_valid, c_ready, m1_valid, m2_valid, m3_valid, m4_valid, t_valid, own_t_valid;
    reg  [15:0] tap_index, c_index, m1_index, m2_index, m3_index, m4_index, t_index;
    reg  [3:0]  tap_mask, c_mask, m1_mask, m2_mask, m3_mask, m4_mask;
    reg         m1_ready, m2_ready;
    reg         history_full;

    always @(posedge clk or posedge rst)
        if (rst) begin
            tap_valid <= 1'b0;
            c_valid <= 1'b0;
            c_ready <= 1'b0;
            m1_valid <= 1'b0;
            m2_valid <= 1'b0;
            m3_valid <= 1'b0;
            m4_valid <= 1'b0;
            t_valid <= 1'b0;
            history_full <= 1'b0;
        end else begin
            tap_valid <= y_valid;
            c_valid <= tap_valid;
            c_ready <= tap_valid && (history_full || tap_index[5:0] == 6'd63);
            m1_valid <= c_valid;
            m2_valid <= m1_valid;
            m3_valid <= m2_valid;
            m4_valid <= m3_valid;
            t_valid <= m4_valid;
            if (tap_valid && tap_index[5:0] == 6'd63)
                history_full <= 1'b1;
        end

    // the own peaks have their own copy of t_valid
    (* keep *)
    always @(posedge clk or posedge rst)
        if (rst)
            own_t_valid <= 1'b0;
        else
            own_t_valid <= m4_valid;

    always @(posedge clk) begin
        tap_index <= y_index;
        tap_mask <= y_mask;
        c_index <= tap_index;
        c_mask <= tap_mask;
        m1_index <= c_index;
        m1_mask <= c_mask;
        m1_ready <= c_ready;
        m2_index <= m1_index;
        m2_mask <= m1_mask;
        m2_ready <= m1_ready;
        m3_index <= m2_index;
        m3_mask <= m2_mask;
        m4_index <= m3_index;
        m4_mask <= m3_mask;
        t_index <= m4_index;
    end

    // Per-chain correlator, magnitude and hit
    // mag_k and hit_k of a sample are in m3, c_k >> 4 follows it to t.
    wire [79:0]  m3_mag;
    wire [87:0]  m3_mag3;
    wire [3:0]   m3_hit;
    wire [20:0]  m3_key [0:3];
    wire [127:0] m3_c;

    genvar k, j;
    generate
        for (k = 0; k < 4; k = k + 1) begin : g_chain
            // Tap inputs
            // The four terms are registered, because each one fans out to
            // about 32 stages spread along the correlator.
            wire signed [11:0] in_re = y_re[12 * k +: 12];
            wire signed [11:0] in_im = y_im[12 * k +: 12];
            wire signed [13:0] wide_re = {{2{in_re[11]}}, in_re};
            wire signed [13:0] wide_im = {{2{in_im[11]}}, in_im};
            wire [11:0] abs_re = in_re[11] ? -in_re : in_re;
            wire [11:0] abs_im = in_im[11] ? -in_im : in_im;

            // {-q, -p, q, p} with p = re + im and q = re - im
            reg        [55:0] terms;
            reg        [12:0] tap_power;

            always @(posedge clk) begin
                terms <= {wide_im - wide_re, -wide_re - wide_im, wide_re - wide_im, wide_re + wide_im};
                tap_power <= {1'b0, abs_re} + {1'b0, abs_im};
            end

            // Transposed correlator
            // Stage j holds the partial sum that gains tap j from the newest
            // sample, so stage 63 is c[n] one cycle after sample n. The stages
            // have no enable, because the stream never pauses once it has
            // started and c_ready masks the first 63 outputs. A term is at
            // most 4,096 in size, so stage j needs 14 + floor(log2(j + 1))
            // bits. The sum is sign-extended from there, and synthesis trims
            // the adder and merges the copies of the sign bit.
            reg signed [19:0] stage_re [0:63];
            reg signed [19:0] stage_im [0:63];

            for (j = 0; j < 64; j = j + 1) begin : g_tap
                localparam integer SPARE = 6 - (j >= 1) - (j >= 3) - (j >= 7) - (j >= 15) - (j >= 31) - (j >= 63);

                // (a - jb) y adds a p to the real part and -a q to the
                // imaginary part when a = b, else a q and a p
                wire [1:0]  pick_re = {a_negative[j], a_negative[j] != b_negative[j]};
                wire [1:0]  pick_im = {a_negative[j] == b_negative[j] ? !a_negative[j] : a_negative[j],
                                       a_negative[j] == b_negative[j]};
                wire [13:0] term_re = terms[14 * pick_re +: 14];
                wire [13:0] term_im = terms[14 * pick_im +: 14];
                if (j == 0) begin : g_first
                    always @(posedge clk) begin
                        stage_re[0] <= {{6{term_re[13]}}, term_re};
                        stage_im[0] <= {{6{term_im[13]}}, term_im};
                    end
                end else begin : g_next
                    always @(posedge clk) begin
                        stage_re[j] <= $signed(stage_re[j - 1] + {{6{term_re[13]}}, term_re}) <<< SPARE >>> SPARE;
                        stage_im[j] <= $signed(stage_im[j - 1] + {{6{term_im[13]}}, term_im}) <<< SPARE >>> SPARE;
                    end
                end
            end

            // Running power sum over the last 64 samples
            // The value leaving the sum for sample n is read while n is still
            // at the input, one cycle before the new value takes its place.
            reg  [12:0] power_history [0:63];
            reg  [18:0] power_sum;
            reg  [12:0] power_old;

            always @(posedge clk)
                power_old <= (history_full || (tap_valid && tap_index[5:0] == 6'd63)) ?
                             power_history[y_index[5:0]] : 13'd0;

            always @(posedge clk)
                if (tap_valid)
                    power_history[tap_index[5:0]] <= tap_power;

            always @(posedge clk or posedge rst)
                if (rst)
                    power_sum <= 19'd0;
                else if (tap_valid)
                    power_sum <= power_sum + {6'd0, tap_power} - {6'd0, power_old};

            // Magnitude
            // Both orderings of max + min/2 are formed in m2 and the hit test
            // is made on both, so m3 only selects.
            wire signed [19:0] c_re = stage_re[63];
            wire signed [19:0] c_im = stage_im[63];

            reg signed [15:0] m1_re, m1_im, m2_re, m2_im, m3_re, m3_im;
            reg        [18:0] m1_abs_re, m1_abs_im;
            reg        [19:0] m1_power3, m2_power3;
            reg               m1_power_ok, m2_power_ok;
            reg        [19:0] m2_by_re, m2_by_im;
            reg               m2_re_larger;
            reg        [19:0] mag;
            reg        [21:0] mag3;
            reg               hit;
            wire       [19:0] mag_pick = m2_re_larger ? m2_by_re : m2_by_im;

            always @(posedge clk) begin
                m1_re <= c_re[19:4];
                m1_im <= c_im[19:4];
                m1_abs_re <= c_re[19] ? -c_re[18:0] : c_re[18:0];
                m1_abs_im <= c_im[19] ? -c_im[18:0] : c_im[18:0];
                m1_power3 <= {1'b0, power_sum} + {power_sum, 1'b0};
                m1_power_ok <= power_sum >= {1'b0, sync_min};

                m2_re <= m1_re;
                m2_im <= m1_im;
                m2_by_re <= {1'b0, m1_abs_re} + {2'b00, m1_abs_im[18:1]};
                m2_by_im <= {1'b0, m1_abs_im} + {2'b00, m1_abs_re[18:1]};
                m2_re_larger <= m1_abs_re > m1_abs_im;
                m2_power3 <= m1_power3;
                m2_power_ok <= m1_power_ok;

                m3_re <= m2_re;
                m3_im <= m2_im;
                mag <= mag_pick;
                mag3 <= {2'b00, mag_pick} + {1'b0, mag_pick, 1'b0};
                hit <= m2_ready && m2_power_ok &&
                       (m2_re_larger ? {m2_by_re, 2'b00} >= {2'b00, m2_power3}
                                     : {m2_by_im, 2'b00} >= {2'b00, m2_power3});
            end

            assign m3_mag[20 * k +: 20] = mag;
            assign m3_mag3[22 * k +: 22] = mag3;
            assign m3_hit[k] = hit;
            assign m3_key[k] = {!m3_mask[k], mag};
            assign m3_c[32 * k +: 32] = {m3_re, m3_im};
        end
    endgenerate

    // Lead chain and hit over U(n)
    // A masked chain's key is below every unmasked one, so the lead is an
    // unmasked chain whenever there is one.
    reg  [79:0]  m4_mag;
    reg  [3:0]   m4_hit;
    reg  [127:0] m4_c;
    reg  [20:0]  m4_key_low, m4_key_high;
    reg          m4_lead_low, m4_lead_high;

    wire lead_low = m3_key[1] > m3_key[0];
    wire lead_high = m3_key[3] > m3_key[2];

    always @(posedge clk) begin
        m4_mag <= m3_mag;
        m4_hit <= m3_hit;
        m4_c <= m3_c;
        m4_key_low <= lead_low ? m3_key[1] : m3_key[0];
        m4_key_high <= lead_high ? m3_key[3] : m3_key[2];
        m4_lead_low <= lead_low;
        m4_lead_high <= lead_high;
    end

    wire       m4_lead_upper = m4_key_high > m4_key_low;
    wire [1:0] m4_lead = m4_lead_upper ? {1'b1, m4_lead_high} : {1'b0, m4_lead_low};

    // Prefix test terms
    // The test 4 M(p) < 3 M(p + 64) runs over the chains unmasked at both
    // samples. The peak side is summed from the stored peak mags as soon as
    // a sample's mask is known, and the sample side beside the pipeline, so
    // t_prefix needs one adder and a compare.
    reg  [79:0] peak_chain_mag;
    reg  [3:0]  peak_unmasked;
    reg  [20:0] c_peak_low, c_peak_high;
    reg  [21:0] m1_peak_sum, m2_peak_sum, m3_peak_sum, m4_peak_sum;
    reg  [22:0] m4_triple_low, m4_triple_high;

    wire [3:0] tap_common = ~tap_mask & peak_unmasked;
    wire [3:0] m3_common = ~m3_mask & peak_unmasked;
    wire [19:0] peak_part [0:3];
    wire [22:0] triple_part [0:3];

    generate
        for (k = 0; k < 4; k = k + 1) begin : g_prefix
            assign peak_part[k] = tap_common[k] ? peak_chain_mag[20 * k +: 20] : 20'd0;
            assign triple_part[k] = m3_common[k] ? {1'b0, m3_mag3[22 * k +: 22]} : 23'd0;
        end
    endgenerate

    always @(posedge clk) begin
        c_peak_low <= {1'b0, peak_part[0]} + {1'b0, peak_part[1]};
        c_peak_high <= {1'b0, peak_part[2]} + {1'b0, peak_part[3]};
        m1_peak_sum <= {1'b0, c_peak_low} + {1'b0, c_peak_high};
        m2_peak_sum <= m1_peak_sum;
        m3_peak_sum <= m2_peak_sum;
        m4_peak_sum <= m3_peak_sum;
        m4_triple_low <= triple_part[0] + triple_part[1];
        m4_triple_high <= triple_part[2] + triple_part[3];
    end

    // Timing stage
    reg                t_hit;
    reg         [1:0]  t_lead;
    reg         [3:0]  t_unmasked;
    reg         [79:0] t_chain_mag;
    reg         [3:0]  t_chain_hit;
    reg         [127:0] t_c;
    reg                t_open, t_prefix, t_expected;

    always @(posedge clk) begin
        t_hit <= (m4_hit & ~m4_mask) != 4'h0;
        t_lead <= m4_lead;
        t_unmasked <= ~m4_mask;
        t_chain_mag <= m4_mag;
        t_chain_hit <= m4_hit;
        t_c <= m4_c;
    end

    // c of the lead chain of the sample at t
    wire signed [15:0] t_re = t_c[32 * t_lead + 16 +: 16];
    wire signed [15:0] t_im = t_c[32 * t_lead +: 16];

    // Timing
    localparam [1:0] T_IDLE = 2'd0, T_WINDOW = 2'd1, T_SETTLE = 2'd2, T_CONFIRM = 2'd3;

    reg  [1:0]  t_state;
    reg         locked_mode;
    reg  [1:0]  misses;
    reg  [2:0]  window_left;
    reg  [15:0] expect_index, open_index;
    reg  [15:0] peak;
    reg         checks_ok, peak_moved;
    reg  [7:0]  peak_age;
    reg  [1:0]  peak_lead;
    reg         lead_ok;

    // The checks are decoded from peak_age a sample ahead, because they
    // enable most of the timing registers.
    reg         at_check, at_decision, prefix_due;
    wire        confirm = checks_ok && t_hit;

    // the lead chain's c at a check, for the next peak product
    wire signed [15:0] lead_re = t_c[32 * peak_lead + 16 +: 16];
    wire signed [15:0] lead_im = t_c[32 * peak_lead +: 16];

    // In search, a hit can come from the cyclic prefix matching the last 32
    // taps after a quiet spare period. Its peak is half a full one, so when
    // the next peak is clearly stronger we move p there, once.
    wire        prefix_peak = prefix_due && t_prefix;

    // these compares are made a stage early, on the sample about to reach t
    always @(posedge clk) begin
        t_open <= m4_index == open_index;
        t_expected <= m4_index == expect_index;
        t_prefix <= {2'b00, m4_triple_low} + {2'b00, m4_triple_high} > {1'b0, m4_peak_sum, 2'b00};
    end

    // Window maximum
    // M over a window is summed over the chains unmasked at its last
    // sample, whose mask is still in the pipeline when the window opens. The
    // sums trail t by three stages, so the peak is known five samples after
    // the window closes.
    wire       window_open = t_valid && t_state == T_IDLE && (locked_mode ? t_open : t_hit);
    wire       window_member = window_open || (t_valid && t_state == T_WINDOW);
    wire       window_close = t_valid && t_state == T_WINDOW && window_left == 3'd1;
    reg  [3:0] window_set;

    always @(posedge clk)
        if (window_open)
            window_set <= locked_mode ? ~tap_mask : ~m2_mask;

    reg         w1_member, w1_first, w1_last, w2_member, w2_first, w2_last, w3_member, w3_first, w3_last;
    reg  [20:0] w2_low, w2_high;
    reg  [21:0] w3_sum;
    reg  [15:0] w1_index, w2_index, w3_index;
    reg  [1:0]  w1_lead, w2_lead, w3_lead;
    reg  [3:0]  w1_unmasked, w2_unmasked, w3_unmasked;
    reg         w1_hit, w2_hit, w3_hit;
    reg  [31:0] w1_c, w2_c, w3_c;
    reg  [79:0] w1_mag, w2_mag, w3_mag;

    wire [20:0] window_part [0:3];

    generate
        for (k = 0; k < 4; k = k + 1) begin : g_window
            assign window_part[k] = window_set[k] ? {1'b0, w1_mag[20 * k +: 20]} : 21'd0;
        end
    endgenerate

    always @(posedge clk or posedge rst)
        if (rst) begin
            w1_member <= 1'b0;
            w2_member <= 1'b0;
            w3_member <= 1'b0;
        end else begin
            w1_member <= window_member;
            w2_member <= w1_member;
            w3_member <= w2_member;
        end

    always @(posedge clk) begin
        w1_first <= window_open;
        w1_last <= window_close;
        w1_index <= t_index;
        w1_lead <= t_lead;
        w1_unmasked <= t_unmasked;
        w1_hit <= t_hit;
        w1_c <= {t_re, t_im};
        w1_mag <= t_chain_mag;

        w2_first <= w1_first;
        w2_last <= w1_last;
        w2_low <= window_part[0] + window_part[1];
        w2_high <= window_part[2] + window_part[3];
        w2_index <= w1_index;
        w2_lead <= w1_lead;
        w2_unmasked <= w1_unmasked;
        w2_hit <= w1_hit;
        w2_c <= w1_c;
        w2_mag <= w1_mag;

        w3_first <= w2_first;
        w3_last <= w2_last;
        w3_sum <= {1'b0, w2_low} + {1'b0, w2_high};
        w3_index <= w2_index;
        w3_lead <= w2_lead;
        w3_unmasked <= w2_unmasked;
        w3_hit <= w2_hit;
        w3_c <= w2_c;
        w3_mag <= w2_mag;
    end

    // The whole winning sample, its sum and index included, is taken a
    // stage later under the registered decision, to keep the compare off
    // the enables of about 180 registers. Until then the running maximum is
    // the sum just taken, so the compare reads it through a mux.
    reg  [21:0] best_sum, take_sum;
    reg  [15:0] best_index, take_index;
    reg         take, take_last;
    reg  [1:0]  take_lead, best_lead;
    reg  [3:0]  take_unmasked, best_unmasked;
    reg         take_hit, best_hit;
    reg  [31:0] take_c, best_c;
    reg  [79:0] take_mag, best_mag;
    reg         window_done;
    wire [21:0] running_sum = take ? take_sum : best_sum;

    always @(posedge clk or posedge rst)
        if (rst) begin
            take <= 1'b0;
            take_last <= 1'b0;
            window_done <= 1'b0;
        end else begin
            take <= w3_member && (w3_first || w3_sum > running_sum);
            take_last <= w3_member && w3_last;
            window_done <= take_last;
        end

    always @(posedge clk) begin
        take_sum <= w3_sum;
        take_index <= w3_index;
        take_lead <= w3_lead;
        take_unmasked <= w3_unmasked;
        take_hit <= w3_hit;
        take_c <= w3_c;
        take_mag <= w3_mag;
        if (take) begin
            best_sum <= take_sum;
            best_index <= take_index;
            best_lead <= take_lead;
            best_unmasked <= take_unmasked;
            best_hit <= take_hit;
            best_c <= take_c;
            best_mag <= take_mag;
        end
    end

    reg         product_start, product_first;
    reg signed [15:0] product_a_re, product_a_im;
    reg         cfo_wanted;

    // own peak candidates, P the timing peak and E the flywheel peak
    reg  [7:0]  age_p, age_e;
    reg  [1:0]  expected_lead;
    reg  [3:0]  expected_unmasked;
    reg         own_start, own_use_p;

    wire [7:0]  settle_age_p = t_index[7:0] - best_index[7:0] + 8'd1;
    wire [7:0]  settle_age_e = t_index[7:0] - expect_index[7:0] + 8'd1;

    always @(posedge clk or posedge rst)
        if (rst) begin
            t_state <= T_IDLE;
            locked_mode <= 1'b0;
            misses <= 2'd0;
            product_start <= 1'b0;
            product_first <= 1'b0;
            cfo_wanted <= 1'b0;
            age_p <= 8'hFF;
            age_e <= 8'hFF;
        end else begin
            product_start <= 1'b0;
            product_first <= 1'b0;

            if (t_valid) begin
                if (age_p != 8'hFF)
                    age_p <= age_p + 1'b1;
                if (age_e != 8'hFF)
                    age_e <= age_e + 1'b1;
            end

            case (t_state)
                T_IDLE:
                    if (window_open) begin
                        window_left <= locked_mode ? 3'd6 : 3'd3;
                        t_state <= T_WINDOW;
                    end

                T_WINDOW:
                    if (t_valid) begin
                        window_left <= window_left - 1'b1;
                        if (t_expected) begin
                            expected_lead <= t_lead;
                            expected_unmasked <= t_unmasked;
                        end
                        if (window_left == 3'd1)
                            t_state <= T_SETTLE;
                    end

                // The window maximum arrives while the samples just after
                // it pass t, long before the first check.
                T_SETTLE:
                    if (window_done) begin
                        peak <= best_index;
                        peak_age <= settle_age_p;
                        at_check <= 1'b0;
                        at_decision <= 1'b0;
                        prefix_due <= 1'b0;
                        peak_moved <= 1'b0;
                        peak_lead <= best_lead;
                        peak_unmasked <= best_unmasked;
                        peak_chain_mag <= best_mag;
                        lead_ok <= 1'b1;
                        checks_ok <= best_hit;
                        product_a_re <= best_c[31:16];
                        product_a_im <= best_c[15:0];
                        product_first <= 1'b1;
                        cfo_wanted <= 1'b0;
                        age_p <= settle_age_p;
                        age_e <= settle_age_e;
                        t_state <= T_CONFIRM;
                    end

                T_CONFIRM:
                    if (t_valid) begin
                        peak_age <= peak_age + 1'b1;
                        at_check <= peak_age == 8'd63 || peak_age == 8'd127 || peak_age == 8'd191;
                        at_decision <= peak_age == 8'd191;
                        prefix_due <= !locked_mode && !peak_moved && peak_age == 8'd63;
                        if (prefix_peak) begin
                            peak <= t_index;
                            peak_age <= 8'd1;
                            at_check <= 1'b0;
                            at_decision <= 1'b0;
                            prefix_due <= 1'b0;
                            peak_moved <= 1'b1;
                            peak_lead <= t_lead;
                            peak_unmasked <= t_unmasked;
                            peak_chain_mag <= t_chain_mag;
                            checks_ok <= t_hit;
                            product_a_re <= t_re;
                            product_a_im <= t_im;
                            product_first <= 1'b1;
                            age_p <= 8'd1;
                        end else if (at_check) begin
                            checks_ok <= confirm;
                            lead_ok <= lead_ok && t_unmasked[peak_lead];
                            product_a_re <= lead_re;
                            product_a_im <= lead_im;
                            product_start <= 1'b1;
                        end
                        if (at_decision) begin
                            t_state <= T_IDLE;
                            if (confirm) begin
                                locked_mode <= 1'b1;
                                misses <= 2'd0;
                                expect_index <= peak + FRAME_STEP;
                                open_index <= peak + FRAME_STEP - 16'd3;
                                frame_b0 <= peak - 16'd63;
                                frame_confirmed <= 1'b1;
                                frame_lost <= 1'b0;
                                cfo_wanted <= lead_ok && t_unmasked[peak_lead];
                            end else if (locked_mode) begin
                                misses <= misses + 1'b1;
                                expect_index <= expect_index + FRAME_STEP;
                                open_index <= expect_index + FRAME_STEP - 16'd3;
                                frame_b0 <= expect_index - 16'd63;
                                frame_confirmed <= 1'b0;
                                frame_lost <= misses == 2'd3;
                                if (misses == 2'd3)
                                    locked_mode <= 1'b0;
                            end
                        end
                    end

                default:
                    t_state <= T_IDLE;
            endcase
        end

    // Decision strobes
    // A frame decision reaches the registers of all four chains' own peaks,
    // the own-peak control, the deskew, the windows and the frame state. Each
    // of these gets its own copy of the strobe, and the chains their own copy
    // of the candidate choice, kept apart in synthesis.
    wire       decide = t_valid && t_state == T_CONFIRM && at_decision;
    wire       decision_made = decide && (confirm || locked_mode);
    reg  [3:0] chain_start, chain_use_p;

    (* keep *)
    always @(posedge clk or posedge rst)
        if (rst)
            frame_valid <= 1'b0;
        else
            frame_valid <= decision_made;

    (* keep *)
    always @(posedge clk or posedge rst)
        if (rst)
            deskew_frame_valid <= 1'b0;
        else
            deskew_frame_valid <= decision_made;

    (* keep *)
    always @(posedge clk or posedge rst)
        if (rst)
            own_start <= 1'b0;
        else
            own_start <= decision_made;

    (* keep *)
    always @(posedge clk)
        if (decide)
            own_use_p <= confirm;

    generate
        for (k = 0; k < 4; k = k + 1) begin : g_decision_copy
            (* keep *)
            always @(posedge clk or posedge rst)
                if (rst)
                    chain_start[k] <= 1'b0;
                else
                    chain_start[k] <= decision_made;

            (* keep *)
            always @(posedge clk)
                if (decide)
                    chain_use_p[k] <= confirm;
        end
    endgenerate

    // Own peaks
    // Each chain follows its own peak over p0 + 124 .. p0 + 132 for both
    // candidates. The frame decision picks one, and the fraction is divided
    // out while the hits a repeat later arrive.
    reg  [7:0]  own_age;
    reg         own_busy;
    reg  [1:0]  result_lead;
    reg  [3:0]  result_unmasked;
    reg         own_ready_now;

    // The hit and ready strobes are decoded a sample ahead, because each one
    // enables registers of all four chains, and each chain has its own copy.
    wire        own_step = own_busy && own_t_valid;
    wire        hits_next = own_start ? (own_use_p ? age_p : age_e) == OWN_HITS - 8'd1
                                      : own_step && own_age == OWN_HITS - 8'd1;
    wire        ready_next = !own_start && own_step && own_age == OWN_READY - 8'd1;

    generate
        for (k = 0; k < 4; k = k + 1) begin : g_own
            wire [19:0] p_top, p_left, p_right, p_far, e_top, e_left, e_right, e_far;
            wire [3:0]  p_lag, e_lag;
            wire        p_hit, e_hit;

            // Each unit compares the incoming sample on its own copy of
            // t_chain_mag, because that register also feeds the window sums.
            reg  [19:0] now_mag_p, now_mag_e;

            (* keep *)
            always @(posedge clk)
                now_mag_p <= m4_mag[20 * k +: 20];

            (* keep *)
            always @(posedge clk)
                now_mag_e <= m4_mag[20 * k +: 20];

            bte_sync_peak u_peak_p (
                .clk(clk), .valid(own_t_valid), .age(age_p),
                .now_mag(now_mag_p), .now_hit(t_chain_hit[k]),
                .top(p_top), .left(p_left), .right(p_right), .far(p_far), .lag(p_lag), .top_hit(p_hit)
            );

            bte_sync_peak u_peak_e (
                .clk(clk), .valid(own_t_valid), .age(age_e),
                .now_mag(now_mag_e), .now_hit(t_chain_hit[k]),
                .top(e_top), .left(e_left), .right(e_right), .far(e_far), .lag(e_lag), .top_hit(e_hit)
            );

            // Own divide steps and strobes
            reg  [5:0]  divide_step;
            reg         hits_now, ready_now;

            always @(posedge clk or posedge rst)
                if (rst)
                    divide_step <= 6'd0;
                else
                    divide_step <= {divide_step[4:0], chain_start[k]};

            (* keep *)
            always @(posedge clk or posedge rst)
                if (rst) begin
                    hits_now <= 1'b0;
                    ready_now <= 1'b0;
                end else begin
                    hits_now <= hits_next;
                    ready_now <= ready_next;
                end

            reg  [8:0]  hit_history;
            reg  [19:0] top, left, right, far;
            reg  [3:0]  lag;
            reg         first_hit, second_hit;

            always @(posedge clk)
                if (own_t_valid)
                    hit_history <= {hit_history[7:0], t_chain_hit[k]};

            // Fraction
            // q = trunc(16 (mp - mm) / b) with b = 2 (2 m0 - mm - mp) equals
            // trunc(8 (mp - mm) / d) with d = b / 2. Once |mp - mm| < d is
            // known, three steps of long division give it. A larger
            // |mp - mm| saturates q at 8, and d <= 0 or a peak at the edge
            // of the span gives 0.
            reg  signed [20:0] slope;
            reg         [20:0] sides;
            reg  signed [21:0] curve;
            reg         [20:0] remainder;
            reg         [3:0]  quotient;
            reg                negative, flat, steep, sharp;

            /* verilator lint_off UNUSEDSIGNAL */
            wire [22:0] doubled = {1'b0, remainder, 1'b0} - {2'b00, curve[20:0]};
            /* verilator lint_on UNUSEDSIGNAL */

            always @(posedge clk) begin
                if (chain_start[k]) begin
                    top <= chain_use_p[k] ? p_top : e_top;
                    left <= chain_use_p[k] ? p_left : e_left;
                    right <= chain_use_p[k] ? p_right : e_right;
                    far <= chain_use_p[k] ? p_far : e_far;
                    lag <= chain_use_p[k] ? p_lag : e_lag;
                    first_hit <= chain_use_p[k] ? p_hit : e_hit;
                end
                if (divide_step[0]) begin
                    slope <= {1'b0, right} - {1'b0, left};
                    sides <= {1'b0, left} + {1'b0, right};
                    sharp <= {1'b0, far, 1'b0} <= {2'b00, top};
                end
                if (divide_step[1]) begin
                    curve <= {1'b0, top, 1'b0} - {1'b0, sides};
                    negative <= slope[20];
                    remainder <= {1'b0, slope[20] ? -slope[19:0] : slope[19:0]};
                end
                if (divide_step[2]) begin
                    flat <= curve[21] || curve == 22'd0 || lag == 4'd0 || lag == 4'd8;
                    steep <= {1'b0, remainder} >= curve;
                    quotient <= 4'd0;
                end
                if (divide_step[3] || divide_step[4] || divide_step[5]) begin
                    quotient <= {quotient[2:0], !doubled[22]};
                    remainder <= doubled[22] ? {remainder[19:0], 1'b0} : doubled[20:0];
                end
                if (hits_now)
                    second_hit <= hit_history[8 - lag];
            end

            wire [3:0] size = flat ? 4'd0 : steep ? 4'd8 : quotient;
            wire [7:0] fraction = negative ? -{4'd0, size} : {4'd0, size};
            wire [7:0] offset = {lag - 4'd4, 4'd0} + fraction;

            // Gone check
            // The chain must not be lost or host-masked from b0 + 128 + l_k
            // to b0 + 280, 157 - lag samples ending at the one now on the
            // raw stage of the deskew. We test the run a cycle early against
            // 155 - lag, which is formed once lag is loaded at the decision,
            // and the ready strobe adds the last sample's flag. That leaves
            // one gate in front of the result register, which the deskew
            // reads across the unit.
            reg  [7:0] clear_run, clear_needed;
            reg        detected_early;
            wire [8:0] clear_now = gone[k] ? 9'd0 : {1'b0, clear_run} + 9'd1;

            always @(posedge clk or posedge rst)
                if (rst)
                    clear_run <= 8'd0;
                else
                    clear_run <= clear_now[8] ? 8'hFF : clear_now[7:0];

            always @(posedge clk) begin
                clear_needed <= 8'd155 - {4'd0, lag};
                detected_early <= first_hit && second_hit && !gone[k] && clear_run >= clear_needed;
            end

            reg        detected_out, detected_copy, sharp_out;
            reg  [7:0] offset_out;
            reg [19:0] peak_out;

            // the deskew and the frame state each have their own copy
            (* keep *)
            always @(posedge clk)
                if (ready_now)
                    detected_out <= detected_early && !gone[k];

            (* keep *)
            always @(posedge clk)
                if (ready_now)
                    detected_copy <= detected_early && !gone[k];

            always @(posedge clk)
                if (ready_now) begin
                    sharp_out <= sharp;
                    offset_out <= offset;
                    peak_out <= top;
                end

            assign own_detected[k] = detected_out;
            assign own_detected_copy[k] = detected_copy;
            assign own_sharp[k] = sharp_out;
            assign own_offset[8 * k +: 8] = offset_out;
            assign own_peak[20 * k +: 20] = peak_out;
        end
    endgenerate

    (* keep *)
    always @(posedge clk or posedge rst)
        if (rst)
            own_ready_now <= 1'b0;
        else
            own_ready_now <= ready_next;

    // The deskew and the frame state each have their own copy of own_valid.
    wire        own_done = !own_start && own_step && own_ready_now;

    (* keep *)
    always @(posedge clk or posedge rst)
        if (rst)
            own_valid <= 1'b0;
        else
            own_valid <= own_done;

    (* keep *)
    always @(posedge clk or posedge rst)
        if (rst)
            own_valid_copy <= 1'b0;
        else
            own_valid_copy <= own_done;

    always @(posedge clk or posedge rst)
        if (rst) begin
            own_busy <= 1'b0;
        end else begin
            if (own_start) begin
                own_busy <= 1'b1;
                own_age <= (own_use_p ? age_p : age_e) + 8'd1;
                result_lead <= own_use_p ? peak_lead : expected_lead;
                result_unmasked <= own_use_p ? peak_unmasked : expected_unmasked;
            end else if (own_step) begin
                own_age <= own_age + 1'b1;
                if (own_ready_now) begin
                    own_busy <= 1'b0;
                    own_lead <= (result_unmasked != 4'h0) ? result_lead : 2'd0;
                    own_timing <= result_unmasked;
                end
            end
        end

    // Peak products, one multiplier for the whole frame
    // z accumulates c'_r conj(c'_{r-1}) as each checked peak arrives.
    reg signed [15:0] prev_re, prev_im, cur_re, cur_im;
    reg        [2:0]  product_step;
    reg signed [15:0] mult_a, mult_b;
    reg        [1:0]  mult_op, out_op;
    reg               mult_valid, out_valid;
    reg signed [35:0] z_re, z_im;
    reg        [1:0]  products_done;
    reg               z_ready;

    always @(posedge clk or posedge rst)
        if (rst) begin
            product_step <= 3'd0;
            mult_valid <= 1'b0;
            out_valid <= 1'b0;
            products_done <= 2'd0;
            z_ready <= 1'b0;
        end else begin
            mult_valid <= 1'b0;
            z_ready <= 1'b0;
            out_valid <= mult_valid;
            out_op <= mult_op;

            if (product_first) begin
                prev_re <= product_a_re;
                prev_im <= product_a_im;
                products_done <= 2'd0;
            end

            if (product_start) begin
                cur_re <= product_a_re;
                cur_im <= product_a_im;
                product_step <= 3'd4;
            end else if (product_step != 3'd0) begin
                product_step <= product_step - 1'b1;
                mult_valid <= 1'b1;
                mult_op <= 2'd0 - product_step[1:0];
                if (product_step == 3'd1) begin
                    prev_re <= cur_re;
                    prev_im <= cur_im;
                end
            end

            if (out_valid && out_op == 2'd3) begin
                products_done <= products_done + 1'b1;
                z_ready <= products_done == 2'd2;
            end
        end

    // The operand and product registers are the DSP block's own, to keep the
    // fabric routes off the multiplier array.
    always @* begin
        case (product_step)
            3'd4: begin mult_a = cur_re; mult_b = prev_re; end
            3'd3: begin mult_a = cur_im; mult_b = prev_im; end
            3'd2: begin mult_a = cur_im; mult_b = prev_re; end
            default: begin mult_a = cur_re; mult_b = prev_im; end
        endcase
    end

    /* verilator lint_off UNUSEDSIGNAL */
    wire signed [35:0] product;
    /* verilator lint_on UNUSEDSIGNAL */
    wire signed [31:0] mult_out = product[31:0];

    bte_mul18 u_product (
        .clk(clk),
        .a({{2{mult_a[15]}}, mult_a}),
        .b({{2{mult_b[15]}}, mult_b}),
        .product(product)
    );

    always @(posedge clk) begin
        if (product_first) begin
            z_re <= 36'sd0;
            z_im <= 36'sd0;
        end else if (out_valid)
            case (out_op)
                2'd0, 2'd1: z_re <= z_re + {{4{mult_out[31]}}, mult_out};
                2'd2: z_im <= z_im + {{4{mult_out[31]}}, mult_out};
                default: z_im <= z_im - {{4{mult_out[31]}}, mult_out};
            endcase
    end

    // CORDIC, one iteration in two cycles
    // The barrel shift and the adders take a cycle each, which loads the new
    // frequency word at b0 + 305, in time for b0 + 320.
    reg               cordic_busy, cordic_done;
    reg        [3:0]  cordic_step;
    reg signed [27:0] cordic_x, cordic_y;
    reg signed [17:0] cordic_t;
    reg        [15:0] cfo_b0;

    wire signed [27:0] start_x = {{4{z_re[35]}}, z_re[35:12]};
    wire signed [27:0] start_y = {{4{z_im[35]}}, z_im[35:12]};
    wire        [27:0] load_x = z_re[35] ? -start_x : start_x;
    wire        [27:0] load_y = z_re[35] ? -start_y : start_y;
    wire               load_y_negative = z_re[35] ? !z_im[35] && z_im[35:12] != 24'd0 : z_im[35];
    reg        [17:0] angle;
    reg        [27:0] shifted_x, shifted_y;
    reg        [13:0] select_x, select_y;
    wire [13:0] angle_table [0:15];

    generate
        for (k = 0; k < 16; k = k + 1) begin : g_angle
            if (k < 14) begin : g_used
                assign angle_table[k] = cordic_angle[14 * k +: 14];
            end else begin : g_spare
                assign angle_table[k] = 14'd0;
            end
        end
    endgenerate

    // Start, add and sign copies
    // One start flip-flop for the whole CORDIC was placed across the unit
    // from its far registers, so each register group gets its own copy of
    // the start and of the add-cycle flag, and each adder its own copy of
    // the sign of y. Group 0 is the angle and the control, then x, shifted
    // x, y and shifted y. The copies are kept apart in synthesis.
    reg  [4:0] cordic_go;
    reg  [2:0] cordic_add;
    reg  [2:0] turn;

    generate
        for (k = 0; k < 5; k = k + 1) begin : g_start_copy
            (* keep *)
            always @(posedge clk or posedge rst)
                if (rst)
                    cordic_go[k] <= 1'b0;
                else
                    cordic_go[k] <= z_ready && cfo_wanted;
        end

        for (k = 0; k < 3; k = k + 1) begin : g_add_copy
            (* keep *)
            always @(posedge clk or posedge rst)
                if (rst)
                    cordic_add[k] <= 1'b0;
                else
                    cordic_add[k] <= cordic_go[0] || (cordic_busy && !cordic_add[0]);
        end

        // The sign of y is taken in the cycle before each add, from the start
        // value or from y, which only an add changes. The start value's sign
        // is found without the negation's carry chain.
        for (k = 0; k < 3; k = k + 1) begin : g_turn_copy
            (* keep *)
            always @(posedge clk)
                turn[k] <= cordic_go[3] ? load_y_negative : cordic_y[27];
        end
    endgenerate

    // Each update is one adder with the operand inverted and the carry-in in
    // an extra low bit, to avoid an add/subtract mux behind the barrel shift.
    /* verilator lint_off UNUSEDSIGNAL */
    wire        [28:0] x_step = {cordic_x, 1'b1} + {shifted_y ^ {28{turn[1]}}, turn[1]};
    wire        [28:0] y_step = {cordic_y, 1'b1} + {shifted_x ^ {28{!turn[2]}}, !turn[2]};
    wire        [18:0] t_step = {cordic_t, 1'b1} + {angle ^ {18{turn[0]}}, turn[0]};
    /* verilator lint_on UNUSEDSIGNAL */

    wire        [15:0] theta = cordic_t[15:0];

    // Control and angle
    // The step and the shift selects wrap round to their start values on the
    // last add, so a start needs no clear of them. z holds still for a frame
    // after z_ready, which the registered start relies on.
    always @(posedge clk or posedge rst)
        if (rst) begin
            cordic_busy <= 1'b0;
            cordic_done <= 1'b0;
            cordic_step <= 4'd0;
            fcw_load <= 1'b0;
        end else begin
            cordic_done <= cordic_busy && cordic_add[0] && cordic_step == 4'd13;
            fcw_load <= cordic_done;
            if (frame_valid && frame_confirmed)
                cfo_b0 <= frame_b0;

            if (cordic_go[0])
                cordic_busy <= 1'b1;
            else if (cordic_busy && cordic_add[0]) begin
                cordic_step <= cordic_step == 4'd13 ? 4'd0 : cordic_step + 1'b1;
                if (cordic_step == 4'd13)
                    cordic_busy <= 1'b0;
            end
        end

    always @(posedge clk)
        if (cordic_go[0])
            cordic_t <= z_re[35] ? 18'sd32768 : 18'sd0;
        else if (cordic_busy && cordic_add[0])
            cordic_t <= t_step[18:1];

    // The angle of a step is loaded in its shift cycle, when cordic_step
    // already holds the step, and used in the add cycle after it.
    always @(posedge clk)
        angle <= {4'd0, angle_table[cordic_step]};

    // x and y
    // The start load also fills the shift registers with the first step's
    // shift by zero and goes straight to its add. The shift registers load
    // on every other cycle as well, and only the value from a shift cycle
    // reaches an add.
    always @(posedge clk) begin
        if (cordic_go[1])
            cordic_x <= load_x;
        else if (cordic_add[1])
            cordic_x <= x_step[28:1];

        if (cordic_go[3])
            cordic_y <= load_y;
        else if (cordic_add[2])
            cordic_y <= y_step[28:1];

        shifted_x <= cordic_go[2] ? load_x : shift_right(cordic_x, select_x);
        shifted_y <= cordic_go[4] ? load_y : shift_right(cordic_y, select_y);
    end

    // The shift amount is kept one-hot, which keeps the barrel shift to
    // three LUT levels.
    always @(posedge clk or posedge rst)
        if (rst) begin
            select_x <= 14'd1;
            select_y <= 14'd1;
        end else begin
            if (cordic_add[1])
                select_x <= {select_x[12:0], select_x[13]};
            if (cordic_add[2])
                select_y <= {select_y[12:0], select_y[13]};
        end

    function [27:0] shift_right(input signed [27:0] value, input [13:0] select);
        integer i;
        reg signed [27:0] shifted;
        begin
            shift_right = 28'd0;
            for (i = 0; i < 14; i = i + 1) begin
                shifted = value >>> i;
                shift_right = shift_right | ({28{select[i]}} & shifted);
            end
        end
    endfunction

    always @(posedge clk)
        if (cordic_done) begin
            fcw_value <= fcw + {{7{theta[15]}}, theta, 1'b0};
            fcw_apply <= cfo_b0 + CFO_OFFSET;
        end

endmodule


// Largest mag of one chain over its own-peak span, the samples either side
// of it and the largest sample at least two lags away, followed as the
// samples pass the timing stage.
module bte_sync_peak (
    input  wire        clk,
    input  wire        valid,
    input  wire [7:0]  age,
    input  wire [19:0] now_mag,
    input  wire        now_hit,
    output reg  [19:0] top,
    output reg  [19:0] left,
    output reg  [19:0] right,
    output wire [19:0] far,
    output reg  [3:0]  lag,
    output reg         top_hit
);

    localparam [7:0] FIRST = 8'd124;
    localparam [7:0] LAST = 8'd132;

    // Input stage
    // The span flags are decoded from the shared age counter into registers
    // next to each unit, because the decode otherwise reaches the enables of
    // all eight units across the die in one cycle. The four chains' units
    // decode the same age, so their flags are kept apart in synthesis.
    reg         in_valid, in_span, in_close, scan_clear;
    reg  [3:0]  position;
    reg  [19:0] mag, last;
    reg         hit;

    (* keep *)
    always @(posedge clk) begin
        in_valid <= valid;
        in_span <= age >= FIRST && age <= LAST;
        in_close <= age == LAST + 8'd1;
        scan_clear <= valid && age == LAST + 8'd1;
        position <= age[3:0] - 4'd12;
    end

    always @(posedge clk) begin
        if (valid) begin
            mag <= now_mag;
            last <= mag;
            hit <= now_hit;
        end
    end

    // Peak compare
    // The compare is made on the incoming sample against the top it will
    // meet, so the registered result drives the enables of the peak
    // registers. It is only read with in_valid, when mag holds now_mag.
    reg        larger, after;
    wire       update = in_valid && in_span && larger;

    always @(posedge clk)
        larger <= age == FIRST || (update ? now_mag > mag : now_mag > top);

    always @(posedge clk)
        if (in_valid) begin
            if (in_span || in_close) begin
                after <= 1'b0;
                if (after)
                    right <= mag;
            end
            if (in_span && larger) begin
                top <= mag;
                left <= last;
                lag <= position;
                top_hit <= hit;
                after <= 1'b1;
            end
        end

    // Far sample
    // The span is stored and scanned once it has closed, for the largest
    // sample at least two lags from the peak. A running version of this
    // test sat in the same cycle as the peak compare and was slow once
    // placed. Each entry takes two cycles, so the compare is registered
    // before it enables the maximum, and the clear has its own flip-flop.
    // The scan ends about 20 samples after the span, long before the frame
    // decision takes the result.
    reg  [19:0] span [0:8];
    reg         scanning, scan_second, scan_fresh, scan_ok, scan_larger;
    reg  [3:0]  scan;
    reg  [19:0] scan_value, far_max;

    always @(posedge clk)
        if (in_valid && in_span)
            span[position] <= mag;

    always @(posedge clk) begin
        scan_value <= span[scan];
        scan_ok <= scan + 4'd2 <= lag || scan >= lag + 4'd2;
        scan_fresh <= scanning && !scan_second;
        scan_larger <= scan_fresh && scan_ok && scan_value > far_max;
        if (in_valid && in_close) begin
            scanning <= 1'b1;
            scan_second <= 1'b0;
            scan <= 4'd0;
        end else if (scanning) begin
            scan_second <= !scan_second;
            if (scan_second) begin
                scan <= scan + 4'd1;
                if (scan == 4'd8)
                    scanning <= 1'b0;
            end
        end
        if (scan_clear)
            far_max <= 20'd0;
        else if (scan_larger)
            far_max <= scan_value;
    end

    assign far = far_max;

endmodule
`default_nettype wire
