// Channel estimate and per-beam SNR tables for the four chains.
// Pilot symbols 1 to 4 strip the pilot sign from every used bin and write H
// into the current half of the channel buffer, then hand the half over with a
// frame descriptor. Sweep symbols accumulate the power of each resource block
// and of the guard band in a pair of LUT RAM banks, and a writer turns the
// finished bank into table entries while the next symbol fills the other.
// The hub keeps a table set for each site and writes the one of the frame's
// pilot site.
`default_nettype none
module bte_chan_est #(
    parameter NUSED = 192,
    parameter NSYM = 34,
    parameter SITES = 1
) (
    input  wire         clk,
    input  wire         rst,
    input  wire         fft_valid,
    input  wire         fft_start,
    input  wire [7:0]   fft_pos,
    input  wire [79:0]  fft_re,
    input  wire [79:0]  fft_im,
    /* verilator lint_off UNUSEDSIGNAL */
    // tag bits 23:20 carry nothing for this unit
    input  wire [23:0]  fft_tag,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire [15:0]  frame_count,
    input  wire [2:0]   pilot_site,
    output reg          h_write_enable,
    output reg  [10:0]  h_write_address,
    output reg  [127:0] h_write_data,
    output reg          desc_toggle,
    output reg  [15:0]  desc_frame,
    output reg          desc_half,
    output reg  [2:0]   desc_site,
    output reg  [3:0]   desc_zero,
    input  wire         snr_read_request,
    input  wire [14:0]  snr_read_address,   // {site, chain, beam, block}
    output reg          snr_read_valid,
    output reg  [17:0]  snr_read_data
);

    localparam HALF_USED = NUSED / 2;
    localparam BLOCKS = NUSED / 16;
    localparam GUARD = 255 - NUSED;
    localparam NOISE_DIVISOR = 64 * GUARD;
    localparam NOISE_ENTRY = 4'd15;
    localparam integer UPPER_FIRST_VALUE = 256 - HALF_USED;
    localparam integer LOWER_OFFSET_VALUE = HALF_USED - 1;
    localparam integer LAST_BLOCK_VALUE = BLOCKS - 1;
    localparam [7:0] LOWER_LAST = HALF_USED[7:0];
    localparam [7:0] UPPER_FIRST = UPPER_FIRST_VALUE[7:0];
    localparam [7:0] LOWER_OFFSET = LOWER_OFFSET_VALUE[7:0];
    localparam [3:0] LAST_BLOCK = LAST_BLOCK_VALUE[3:0];
    localparam [6:0] SYMBOL_LIMIT = NSYM[6:0];

    // Pilot sign of the bin held at each FFT output position, a set bit
    // meaning P[s] = -1. The signs t[s] come from LFSR(9, 5, 0x1FF).
    function [255:0] pilot_by_position;
        input [8:0] seed;
        integer step, position, bin;
        reg [8:0] state;
        reg [255:0] signs;
        begin
            state = seed;
            signs = 256'd0;
            for (step = 0; step < 256; step = step + 1) begin
                signs[step] = state[8];
                state = {state[7:0], state[8] ^ state[4]};
            end
            pilot_by_position = 256'd0;
            for (position = 0; position < 256; position = position + 1) begin
                bin = ((position & 1) << 7) | ((position & 2) << 5) | ((position & 4) << 3)
                    | ((position & 8) << 1) | ((position & 16) >> 1) | ((position & 32) >> 3)
                    | ((position & 64) >> 5) | ((position & 128) >> 7);
                if (bin >= 256 - HALF_USED)
                    pilot_by_position[position] = signs[bin - (256 - HALF_USED)];
                else if (bin >= 1 && bin <= HALF_USED)
                    pilot_by_position[position] = signs[bin + HALF_USED - 1];
            end
        end
    endfunction

    localparam [255:0] PILOT = pilot_by_position(9'h1FF);

    // window tracking
    reg       window_active;
    reg [5:0] window_symbol, window_beam;
    reg       window_flush;
    reg       window_off_beam;
    reg [3:0] frame_mask;
    reg [15:0] frame_number_held;
    reg [2:0] frame_site_held;
    reg       frame_whole;

    wire       sample_in_window = fft_valid && (fft_start || window_active);
    wire [5:0] symbol_now = fft_start ? fft_tag[5:0] : window_symbol;
    wire [5:0] beam_now = fft_start ? fft_tag[11:6] : window_beam;
    wire       flush_now = fft_start ? fft_tag[16] : window_flush;
    wire       off_beam_now = fft_start ? fft_tag[18] || fft_tag[19] : window_off_beam;
    wire       symbol_one_start = fft_valid && fft_start && fft_tag[5:0] == 6'd1 && !fft_tag[16];
    wire [3:0] mask_now = symbol_one_start ? fft_tag[15:12] : frame_mask;
    wire       frame_first = fft_valid && fft_start && fft_tag[17];
    wire       pilot_switched = fft_valid && fft_start && fft_tag[19] && !fft_tag[16] &&
                                fft_tag[5:0] >= 6'd1 && fft_tag[5:0] <= 6'd4;

    always @(posedge clk or posedge rst)
        if (rst) begin
            window_active <= 1'b0;
            window_symbol <= 6'd0;
            window_beam <= 6'd0;
            window_flush <= 1'b0;
            window_off_beam <= 1'b0;
            frame_mask <= 4'd0;
            frame_number_held <= 16'd0;
            frame_site_held <= 3'd0;
            frame_whole <= 1'b0;
        end else begin
            if (fft_valid && fft_start) begin
                window_symbol <= fft_tag[5:0];
                window_beam <= fft_tag[11:6];
                window_flush <= fft_tag[16];
                window_off_beam <= fft_tag[18] || fft_tag[19];
            end
            if (sample_in_window)
                window_active <= fft_pos != 8'd255;
            if (symbol_one_start)
                frame_mask <= fft_tag[15:12];
            if (frame_first) begin
                frame_number_held <= frame_count;
                frame_site_held <= pilot_site;
            end

            // A frame that opens on a later window lost its symbol 1 to a
            // takeover. The port-0 rows in its half belong to another frame,
            // so its symbol 4 hands nothing over. Nor does a frame in which
            // the array switched during a pilot window.
            frame_whole <= !pilot_switched && (symbol_one_start || (frame_whole && !frame_first));
        end

    // stage a: classify the window and the bin
    wire [7:0] bin = {fft_pos[0], fft_pos[1], fft_pos[2], fft_pos[3],
                      fft_pos[4], fft_pos[5], fft_pos[6], fft_pos[7]};
    wire       bin_upper = bin >= UPPER_FIRST;
    wire       bin_lower = bin != 8'd0 && bin <= LOWER_LAST;

    reg         a_valid, a_start, a_last, a_pilot, a_sweep;
    reg         a_used, a_guard, a_negative;
    reg [7:0]   a_subcarrier;
    reg [1:0]   a_port;
    reg [5:0]   a_beam;
    reg [2:0]   a_site;
    reg [3:0]   a_mask;
    reg [79:0]  a_re, a_im;

    always @(posedge clk or posedge rst)
        if (rst) begin
            a_valid <= 1'b0;
            a_start <= 1'b0;
            a_last <= 1'b0;
            a_pilot <= 1'b0;
            a_sweep <= 1'b0;
        end else begin
            a_valid <= sample_in_window;
            a_start <= sample_in_window && fft_start;
            a_last <= sample_in_window && fft_pos == 8'd255;
            a_pilot <= !flush_now && symbol_now >= 6'd1 && symbol_now <= 6'd4;
            a_sweep <= !flush_now && !off_beam_now && symbol_now >= 6'd5 && {1'b0, symbol_now} < SYMBOL_LIMIT;
        end

    always @(posedge clk) begin
        a_used <= bin_upper || bin_lower;
        a_guard <= bin > LOWER_LAST && bin < UPPER_FIRST;
        a_negative <= PILOT[fft_pos];
        a_subcarrier <= bin_upper ? bin - UPPER_FIRST : bin + LOWER_OFFSET;
        a_port <= symbol_now[1:0] - 2'd1;
        a_beam <= beam_now;
        a_site <= frame_site_held;
        a_mask <= mask_now;
        a_re <= fft_re;
        a_im <= fft_im;
    end

    // stage b: pilot sign removed, samples scaled for the power
    reg         b_valid, b_start, b_last, b_pilot, b_sweep, b_write, b_accumulate, b_closing;
    reg [9:0]   b_address;
    reg [83:0]  b_stripped_re, b_stripped_im;
    reg [3:0]   b_mask;
    reg [3:0]   b_block;
    reg [5:0]   b_beam;
    reg [2:0]   b_site;
    reg [63:0]  b_scaled_re, b_scaled_im;
    wire [127:0] channel_word;

    function [15:0] saturate_16;
        input signed [20:0] value;
        begin
            if (value > 21'sd32767)
                saturate_16 = 16'h7FFF;
            else if (value < -21'sd32768)
                saturate_16 = 16'h8000;
            else
                saturate_16 = value[15:0];
        end
    endfunction

    genvar chain;
    generate
        for (chain = 0; chain < 4; chain = chain + 1) begin : g_channel
            wire signed [20:0] sample_re = {a_re[20*chain + 19], a_re[20*chain +: 20]};
            wire signed [20:0] sample_im = {a_im[20*chain + 19], a_im[20*chain +: 20]};

            always @(posedge clk) begin
                b_stripped_re[21*chain +: 21] <= a_negative ? -sample_re : sample_re;
                b_stripped_im[21*chain +: 21] <= a_negative ? -sample_im : sample_im;
            end

            assign channel_word[32*chain +: 32] = b_mask[chain] ? 32'd0
                : {saturate_16(b_stripped_re[21*chain +: 21]), saturate_16(b_stripped_im[21*chain +: 21])};
        end
    endgenerate

    always @(posedge clk or posedge rst)
        if (rst) begin
            b_valid <= 1'b0;
            b_start <= 1'b0;
            b_last <= 1'b0;
            b_pilot <= 1'b0;
            b_sweep <= 1'b0;
            b_write <= 1'b0;
            b_accumulate <= 1'b0;
            b_closing <= 1'b0;
        end else begin
            b_valid <= a_valid;
            b_start <= a_start;
            b_last <= a_last;
            b_pilot <= a_pilot;
            b_sweep <= a_sweep;
            b_write <= a_valid && a_pilot && a_used;
            b_accumulate <= a_valid && a_sweep && (a_used || a_guard);
            b_closing <= a_pilot && a_port == 2'd3 && frame_whole;
        end

    always @(posedge clk) begin
        b_address <= {a_port, a_subcarrier};
        b_block <= a_guard ? NOISE_ENTRY : a_subcarrier[7:4];
        b_beam <= a_beam;
        b_site <= a_site;
        b_mask <= a_mask;
        b_scaled_re <= {a_re[79:64], a_re[59:44], a_re[39:24], a_re[19:4]};
        b_scaled_im <= {a_im[79:64], a_im[59:44], a_im[39:24], a_im[19:4]};
    end

    // chains with a nonzero H word in this frame
    // Saturation never turns a nonzero sample into zero or back, so the flags
    // are taken from the stripped samples and keep the saturation off the path.
    wire [3:0] word_nonzero;

    generate
        for (chain = 0; chain < 4; chain = chain + 1) begin : g_nonzero
            assign word_nonzero[chain] = b_write && !b_mask[chain]
                && (|b_stripped_re[21*chain +: 21] || |b_stripped_im[21*chain +: 21]);
        end
    endgenerate

    // channel writes and frame descriptor
    reg half;
    reg descriptor_due;
    reg [3:0] chains_written;
    wire descriptor_now = b_last && b_closing;
    wire symbol_one_first = b_valid && b_start && b_pilot && b_address[9:8] == 2'd0;

    always @(posedge clk or posedge rst)
        if (rst) begin
            h_write_enable <= 1'b0;
            half <= 1'b0;
            descriptor_due <= 1'b0;
            desc_toggle <= 1'b0;
            desc_frame <= 16'd0;
            desc_half <= 1'b0;
            desc_site <= 3'd0;
            desc_zero <= 4'd0;
            chains_written <= 4'd0;
        end else begin
            h_write_enable <= b_write;
            descriptor_due <= descriptor_now;
            if (descriptor_now) begin
                desc_frame <= frame_number_held;
                desc_half <= half;
                desc_site <= frame_site_held;
                desc_zero <= ~(chains_written | word_nonzero);
            end

            // A frame whose symbol 4 is lost hands nothing over, so its flags
            // are dropped at the next symbol 1 as well as after a descriptor.
            if (descriptor_now)
                chains_written <= 4'd0;
            else if (symbol_one_first)
                chains_written <= word_nonzero;
            else
                chains_written <= chains_written | word_nonzero;
            if (descriptor_due) begin
                desc_toggle <= !desc_toggle;
                half <= !half;
            end
        end

    always @(posedge clk) begin
        h_write_address <= {half, b_address};
        h_write_data <= channel_word;
    end

    // stage c: squares
    reg         c_start, c_last, c_accumulate;
    reg [3:0]   c_block;
    reg [5:0]   c_beam;
    reg [2:0]   c_site;
    reg [127:0] c_square_re, c_square_im;

    always @(posedge clk or posedge rst)
        if (rst) begin
            c_start <= 1'b0;
            c_last <= 1'b0;
            c_accumulate <= 1'b0;
        end else begin
            c_start <= b_valid && b_start;
            c_last <= b_valid && b_last && b_sweep;
            c_accumulate <= b_accumulate;
        end

    generate
        for (chain = 0; chain < 4; chain = chain + 1) begin : g_square
            wire signed [15:0] scaled_re = b_scaled_re[16*chain +: 16];
            wire signed [15:0] scaled_im = b_scaled_im[16*chain +: 16];

            always @(posedge clk) begin
                c_square_re[32*chain +: 32] <= scaled_re * scaled_re;
                c_square_im[32*chain +: 32] <= scaled_im * scaled_im;
            end
        end
    endgenerate

    always @(posedge clk) begin
        c_block <= b_block;
        c_beam <= b_beam;
        c_site <= b_site;
    end

    // stage d: bin power
    reg         d_start, d_last, d_accumulate;
    reg [3:0]   d_block;
    reg [5:0]   d_beam;
    reg [2:0]   d_site;
    reg [127:0] d_power;

    always @(posedge clk or posedge rst)
        if (rst) begin
            d_start <= 1'b0;
            d_last <= 1'b0;
            d_accumulate <= 1'b0;
        end else begin
            d_start <= c_start;
            d_last <= c_last;
            d_accumulate <= c_accumulate;
        end

    always @(posedge clk) begin
        d_block <= c_block;
        d_beam <= c_beam;
        d_site <= c_site;
        d_power <= {c_square_re[127:96] + c_square_im[127:96], c_square_re[95:64] + c_square_im[95:64],
                    c_square_re[63:32] + c_square_im[63:32], c_square_re[31:0] + c_square_im[31:0]};
    end

    // stage e: accumulate in the filling bank
    // The sums saturate at 2^32 - 1. Every table entry saturates well below
    // that, so the entries come out as if the sums were exact.
    // The filling bank is read at c_block and its word registered, so the LUT
    // RAM read is not on the accumulate path. When stage d writes the block
    // that stage c reads, the new sum is forwarded instead, and the first-touch
    // flag is worked out a cycle ahead in the same way.
    reg         filling_bank;
    reg [15:0]  touched;
    reg [1:0]   bank_ready;
    reg [5:0]   bank_beam [0:1];
    reg [2:0]   bank_site [0:1];
    reg [127:0] bank_0 [0:15];
    reg [127:0] bank_1 [0:15];
    reg [3:0]   writer_entry;
    reg         writer_bank;
    reg [127:0] d_read;
    reg         d_first_touch;

    wire [127:0] bank_0_read = bank_0[filling_bank ? writer_entry : c_block];
    wire [127:0] bank_1_read = bank_1[filling_bank ? c_block : writer_entry];
    wire [127:0] filling_read = filling_bank ? bank_1_read : bank_0_read;
    wire [127:0] writer_read = writer_bank ? bank_1_read : bank_0_read;
    wire         forward = d_accumulate && d_block == c_block;
    wire [127:0] accumulated;

    generate
        for (chain = 0; chain < 4; chain = chain + 1) begin : g_accumulate
            wire [32:0] sum = d_read[32*chain +: 32] + d_power[32*chain +: 32];

            assign accumulated[32*chain +: 32] = d_first_touch ? d_power[32*chain +: 32]
                                               : sum[32] ? 32'hFFFF_FFFF : sum[31:0];
        end
    endgenerate

    always @(posedge clk) begin
        d_read <= forward ? accumulated : filling_read;
        d_first_touch <= c_start || d_start || !(touched[c_block] || forward);
    end

    always @(posedge clk)
        if (d_accumulate) begin
            if (filling_bank)
                bank_1[d_block] <= accumulated;
            else
                bank_0[d_block] <= accumulated;
        end

    always @(posedge clk)
        if (d_last) begin
            bank_beam[filling_bank] <= d_beam;
            bank_site[filling_bank] <= d_site;
        end

    always @(posedge clk or posedge rst)
        if (rst) begin
            touched <= 16'd0;
            filling_bank <= 1'b0;
        end else begin
            if (d_start)
                touched <= 16'd0;
            else if (d_accumulate)
                touched[d_block] <= 1'b1;
            if (d_last)
                filling_bank <= !filling_bank;
        end

    // table writer
    // A host read takes the table port in the cycle after its request, and
    // the writer and the clear leave that cycle free. A read therefore never
    // meets a write of the same entry.
    localparam [2:0] WRITER_IDLE = 3'd0, WRITER_BLOCKS = 3'd1, WRITER_LOAD = 3'd2,
                     WRITER_DIVIDE = 3'd3, WRITER_NOISE = 3'd4;
    localparam [32:0] NOISE_LIMIT = NOISE_DIVISOR * 33'd262144;

    reg [2:0]  writer_state;
    reg        clearing;
    reg [9:0]  clear_address;
    reg [4:0]  divide_step;
    reg [31:0] divisor_shifted;
    reg        table_write;
    reg [9:0]  table_address;
    reg [2:0]  table_site;
    reg [71:0] table_data;
    reg [71:0] noise_entries;
    wire       port_free = !snr_read_request;

    always @(posedge clk or posedge rst)
        if (rst) begin
            writer_state <= WRITER_IDLE;
            writer_bank <= 1'b0;
            writer_entry <= 4'd0;
            bank_ready <= 2'b00;
            clearing <= 1'b1;
            clear_address <= 10'd0;
            divide_step <= 5'd0;
            table_write <= 1'b0;
        end else begin
            table_write <= 1'b0;
            if (d_last)
                bank_ready[filling_bank] <= 1'b1;

            if (clearing) begin
                if (port_free) begin
                    table_write <= 1'b1;
                    clear_address <= clear_address + 10'd1;
                    clearing <= clear_address != 10'd1023;
                end
            end else
                case (writer_state)
                    WRITER_IDLE:
                        if (bank_ready != 2'b00) begin
                            writer_bank <= !bank_ready[0];
                            writer_entry <= 4'd0;
                            writer_state <= WRITER_BLOCKS;
                        end
                    WRITER_BLOCKS:
                        if (port_free) begin
                            table_write <= 1'b1;
                            if (writer_entry == LAST_BLOCK) begin
                                writer_entry <= NOISE_ENTRY;
                                writer_state <= WRITER_LOAD;
                            end else
                                writer_entry <= writer_entry + 4'd1;
                        end
                    WRITER_LOAD: begin
                        divide_step <= 5'd17;
                        writer_state <= WRITER_DIVIDE;
                    end
                    WRITER_DIVIDE: begin
                        divide_step <= divide_step - 5'd1;
                        if (divide_step == 5'd0)
                            writer_state <= WRITER_NOISE;
                    end
                    default:
                        if (port_free) begin
                            table_write <= 1'b1;
                            bank_ready[writer_bank] <= 1'b0;
                            writer_state <= WRITER_IDLE;
                        end
                endcase
        end

    always @(posedge clk) begin
        table_site <= bank_site[writer_bank];
        if (clearing) begin
            table_address <= clear_address;
            table_data <= 72'd0;
        end else if (writer_state == WRITER_NOISE) begin
            table_address <= {bank_beam[writer_bank], NOISE_ENTRY};
            table_data <= noise_entries;
        end else begin
            table_address <= {bank_beam[writer_bank], writer_entry};
            table_data <= {block_entry(writer_read[127:106]), block_entry(writer_read[95:74]),
                           block_entry(writer_read[63:42]), block_entry(writer_read[31:10])};
        end

        if (writer_state == WRITER_LOAD)
            divisor_shifted <= NOISE_DIVISOR << 17;
        else
            divisor_shifted <= divisor_shifted >> 1;
    end

    // Ps >> 10, saturated to 18 bits
    function [17:0] block_entry;
        input [21:0] sum_shifted;
        begin
            if (sum_shifted[21:18] != 4'd0)
                block_entry = 18'h3FFFF;
            else
                block_entry = sum_shifted[17:0];
        end
    endfunction

    // noise division
    // The noise entry is (Pn * 16 / G) >> 10, which is Pn / (64 G) rounded
    // down, so one restoring division by 64 G gives it in 18 steps.
    generate
        for (chain = 0; chain < 4; chain = chain + 1) begin : g_divide
            reg  [31:0] remainder;
            reg  [17:0] quotient;
            reg         saturated;
            wire [32:0] trial = {1'b0, remainder} - {1'b0, divisor_shifted};

            always @(posedge clk)
                if (writer_state == WRITER_LOAD) begin
                    remainder <= writer_read[32*chain +: 32];
                    quotient <= 18'd0;
                    saturated <= {1'b0, writer_read[32*chain +: 32]} >= NOISE_LIMIT;
                end else if (writer_state == WRITER_DIVIDE) begin
                    quotient <= {quotient[16:0], !trial[32]};
                    if (!trial[32])
                        remainder <= trial[31:0];
                end

            always @* noise_entries[18*chain +: 18] = saturated ? 18'h3FFFF : quotient;
        end
    endgenerate

    // tables and host reads
    // Every site set has its own four EBRs. The clear writes all of them at
    // once, so it still takes 1,024 cycles in the hub.
    localparam integer SITE_LAST = SITES - 1;
    localparam [2:0] SITE_MASK = SITE_LAST[2:0];

    reg         table_clear;
    wire [72*SITES-1:0] table_read;
    reg         read_issue, read_done;
    reg [14:0]  read_address_held;
    reg [1:0]   read_chain;
    // read_site only steers the site stage, which a single site does without
    /* verilator lint_off UNUSEDSIGNAL */
    reg [2:0]   read_site;
    /* verilator lint_on UNUSEDSIGNAL */
    reg         read_zero;

    always @(posedge clk)
        table_clear <= clearing;

    genvar site;
    generate
        for (site = 0; site < SITES; site = site + 1) begin : g_site
            localparam [2:0] SITE_INDEX = site;
            wire site_write = table_write && (table_clear || (table_site & SITE_MASK) == SITE_INDEX);

            for (chain = 0; chain < 4; chain = chain + 1) begin : g_table
                bte_ram_sdp #(.WIDTH(18), .DEPTH_LOG2(10)) table_ram (
                    .write_clk(clk),
                    .write_enable(site_write),
                    .write_address(table_address),
                    .write_data(table_data[18*chain +: 18]),
                    .read_clk(clk),
                    .read_enable(read_issue),
                    .read_address(read_address_held[9:0]),
                    .read_data(table_read[72*site + 18*chain +: 18]));
            end
        end
    endgenerate

    always @(posedge clk or posedge rst)
        if (rst) begin
            read_issue <= 1'b0;
            read_done <= 1'b0;
        end else begin
            read_issue <= snr_read_request;
            read_done <= read_issue;
        end

    // Reads during the clear after reset return zero, because the table
    // still holds entries from before the reset.
    always @(posedge clk) begin
        if (snr_read_request)
            read_address_held <= snr_read_address;
        if (read_issue) begin
            read_chain <= read_address_held[11:10];
            read_site <= read_address_held[14:12] & SITE_MASK;
            read_zero <= clearing;
        end
    end

    generate
        if (SITES == 1) begin : g_read_one
            always @(posedge clk or posedge rst)
                if (rst)
                    snr_read_valid <= 1'b0;
                else
                    snr_read_valid <= read_done;

            always @(posedge clk)
                if (read_done)
                    snr_read_data <= read_zero ? 18'd0 : table_read[18*read_chain +: 18];
        end else begin : g_read_sites
            // Every EBR output is registered as it is and the site and chain
            // are chosen in the next cycle, because even an 8-way choice
            // straight after the EBR output leaves no margin at 100 MHz.
            reg        site_done;
            reg [72*SITES-1:0] site_words;
            reg [2:0]  site_select;
            reg [1:0]  site_chain;
            reg        site_zero;
            reg [17:0] site_entry;
            integer    entry;

            // one-hot choice of the entry, so synthesis builds no index multiplier
            always @* begin
                site_entry = 18'd0;
                for (entry = 0; entry < 4 * SITES; entry = entry + 1)
                    if ({site_select, site_chain} == entry[4:0])
                        site_entry = site_entry | site_words[18*entry +: 18];
            end

            always @(posedge clk or posedge rst)
                if (rst) begin
                    site_done <= 1'b0;
                    snr_read_valid <= 1'b0;
                end else begin
                    site_done <= read_done;
                    snr_read_valid <= site_done;
                end

            always @(posedge clk) begin
                if (read_done) begin
                    site_words <= table_read;
                    site_select <= read_site;
                    site_chain <= read_chain;
                    site_zero <= read_zero;
                end
                if (site_done)
                    snr_read_data <= site_zero ? 18'd0 : site_entry;
            end
        end
    endgenerate

endmodule
`default_nettype wire
