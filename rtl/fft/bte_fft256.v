// 256-point radix-2 squared single-path delay feedback FFT, one sample per
// cycle. It has four stage pairs with delays 128/64, 32/16, 8/4 and 2/1, and a
// twiddle multiplier after each of the first three. The feedback stages move
// only on valid samples, so a window's outputs come out in bit-reversed order
// while the next 256 valid samples go in. Start, position and tag of the
// output are tracked from the input side.
`default_nettype none
module bte_fft256 #(
    parameter TAG_WIDTH = 24,
    // tag bits that count if set on any sample of the window
    parameter [TAG_WIDTH-1:0] STICKY_TAG = {TAG_WIDTH{1'b0}}
) (
    input  wire                 clk,
    input  wire                 rst,
    input  wire                 in_valid,
    input  wire                 in_start,
    input  wire [11:0]          in_re,
    input  wire [11:0]          in_im,
    input  wire [TAG_WIDTH-1:0] in_tag,
    output reg                  out_valid,
    output reg                  out_start,
    output reg  [7:0]           out_pos,
    output reg  [19:0]          out_re,
    output reg  [19:0]          out_im,
    output reg  [TAG_WIDTH-1:0] out_tag
);

    // Cycles from the input register to the last butterfly's output register
    localparam LATENCY = 8 * 1 + 3 * 5;

    // input register
    // The four chains' FFTs see the same valid and start, so synthesis would
    // merge their input registers into one that drives all four across the
    // core. keep gives every FFT its own pair, and the control registers
    // behind them then differ too.
    reg               sample_valid, sample_start;
    reg signed [11:0] sample_re, sample_im;

    (* keep *)
    always @(posedge clk or posedge rst)
        if (rst) begin
            sample_valid <= 1'b0;
            sample_start <= 1'b0;
        end else begin
            sample_valid <= in_valid;
            sample_start <= in_valid && in_start;
        end

    always @(posedge clk) begin
        sample_re <= in_re;
        sample_im <= in_im;
    end

    // window count and tag
    reg [7:0]           input_count;
    reg                 done_pending;
    reg [TAG_WIDTH-1:0] window_tag, finished_tag;
    wire                window_done = sample_valid && !sample_start && input_count == 8'd255;
    wire                window_release = sample_valid && done_pending;

    always @(posedge clk or posedge rst)
        if (rst) begin
            input_count <= 8'd0;
            done_pending <= 1'b0;
        end else if (sample_valid) begin
            input_count <= sample_start ? 8'd1 : input_count + 8'd1;
            done_pending <= window_done;
        end

    always @(posedge clk) begin
        if (in_valid && in_start)
            window_tag <= in_tag;
        else if (in_valid)
            window_tag <= window_tag | (in_tag & STICKY_TAG);
        if (window_done)
            finished_tag <= window_tag;
    end

    // stage pair 1
    wire               valid_1a, start_1a, valid_1b, start_1b, valid_1t, start_1t;
    wire signed [12:0] re_1a, im_1a;
    wire signed [13:0] re_1b, im_1b, re_1t, im_1t;

    bte_fft_butterfly #(.WIDTH(12), .DELAY(128), .ROTATE(0)) butterfly_1a (
        .clk(clk), .rst(rst),
        .in_valid(sample_valid), .in_start(sample_start), .in_re(sample_re), .in_im(sample_im),
        .out_valid(valid_1a), .out_start(start_1a), .out_re(re_1a), .out_im(im_1a));

    bte_fft_butterfly #(.WIDTH(13), .DELAY(64), .ROTATE(1)) butterfly_1b (
        .clk(clk), .rst(rst),
        .in_valid(valid_1a), .in_start(start_1a), .in_re(re_1a), .in_im(im_1a),
        .out_valid(valid_1b), .out_start(start_1b), .out_re(re_1b), .out_im(im_1b));

    bte_fft_twiddle #(.WIDTH(14), .BLOCK(256)) twiddle_1 (
        .clk(clk), .rst(rst),
        .in_valid(valid_1b), .in_start(start_1b), .in_re(re_1b), .in_im(im_1b),
        .out_valid(valid_1t), .out_start(start_1t), .out_re(re_1t), .out_im(im_1t));

    // stage pair 2
    wire               valid_2a, start_2a, valid_2b, start_2b, valid_2t, start_2t;
    wire signed [14:0] re_2a, im_2a;
    wire signed [15:0] re_2b, im_2b, re_2t, im_2t;

    bte_fft_butterfly #(.WIDTH(14), .DELAY(32), .ROTATE(0)) butterfly_2a (
        .clk(clk), .rst(rst),
        .in_valid(valid_1t), .in_start(start_1t), .in_re(re_1t), .in_im(im_1t),
        .out_valid(valid_2a), .out_start(start_2a), .out_re(re_2a), .out_im(im_2a));

    bte_fft_butterfly #(.WIDTH(15), .DELAY(16), .ROTATE(1)) butterfly_2b (
        .clk(clk), .rst(rst),
        .in_valid(valid_2a), .in_start(start_2a), .in_re(re_2a), .in_im(im_2a),
        .out_valid(valid_2b), .out_start(start_2b), .out_re(re_2b), .out_im(im_2b));

    bte_fft_twiddle #(.WIDTH(16), .BLOCK(64)) twiddle_2 (
        .clk(clk), .rst(rst),
        .in_valid(valid_2b), .in_start(start_2b), .in_re(re_2b), .in_im(im_2b),
        .out_valid(valid_2t), .out_start(start_2t), .out_re(re_2t), .out_im(im_2t));

    // stage pair 3
    wire               valid_3a, start_3a, valid_3b, start_3b, valid_3t, start_3t;
    wire signed [16:0] re_3a, im_3a;
    wire signed [17:0] re_3b, im_3b, re_3t, im_3t;

    bte_fft_butterfly #(.WIDTH(16), .DELAY(8), .ROTATE(0)) butterfly_3a (
        .clk(clk), .rst(rst),
        .in_valid(valid_2t), .in_start(start_2t), .in_re(re_2t), .in_im(im_2t),
        .out_valid(valid_3a), .out_start(start_3a), .out_re(re_3a), .out_im(im_3a));

    bte_fft_butterfly #(.WIDTH(17), .DELAY(4), .ROTATE(1)) butterfly_3b (
        .clk(clk), .rst(rst),
        .in_valid(valid_3a), .in_start(start_3a), .in_re(re_3a), .in_im(im_3a),
        .out_valid(valid_3b), .out_start(start_3b), .out_re(re_3b), .out_im(im_3b));

    bte_fft_twiddle #(.WIDTH(18), .BLOCK(16)) twiddle_3 (
        .clk(clk), .rst(rst),
        .in_valid(valid_3b), .in_start(start_3b), .in_re(re_3b), .in_im(im_3b),
        .out_valid(valid_3t), .out_start(start_3t), .out_re(re_3t), .out_im(im_3t));

    // stage pair 4
    wire               valid_4a, start_4a, valid_4b;
    wire signed [18:0] re_4a, im_4a;
    wire signed [19:0] re_4b, im_4b;

    bte_fft_butterfly #(.WIDTH(18), .DELAY(2), .ROTATE(0)) butterfly_4a (
        .clk(clk), .rst(rst),
        .in_valid(valid_3t), .in_start(start_3t), .in_re(re_3t), .in_im(im_3t),
        .out_valid(valid_4a), .out_start(start_4a), .out_re(re_4a), .out_im(im_4a));

    // The last stage's own start marker would also flag a window cut short by
    // a restart, so out_start comes from the input count instead.
    /* verilator lint_off PINCONNECTEMPTY */
    bte_fft_butterfly #(.WIDTH(19), .DELAY(1), .ROTATE(1)) butterfly_4b (
        .clk(clk), .rst(rst),
        .in_valid(valid_4a), .in_start(start_4a), .in_re(re_4a), .in_im(im_4a),
        .out_valid(valid_4b), .out_start(), .out_re(re_4b), .out_im(im_4b));
    /* verilator lint_on PINCONNECTEMPTY */

    // output
    // The output is held back by one more valid sample, so output position p
    // of a window leaves with the p-th valid sample after the window. A flush
    // window then pushes out the whole window before it and nothing of its own.
    reg [LATENCY-1:0]  release_line;
    reg                window_open;
    reg signed [19:0]  held_re, held_im;
    wire               window_begins = release_line[LATENCY-1];

    always @(posedge clk or posedge rst)
        if (rst) begin
            release_line <= {LATENCY{1'b0}};
            window_open <= 1'b0;
            out_valid <= 1'b0;
            out_start <= 1'b0;
            out_pos <= 8'd0;
        end else begin
            release_line <= {release_line[LATENCY-2:0], window_release};
            out_valid <= valid_4b && (window_begins || window_open);
            out_start <= window_begins;
            if (valid_4b) begin
                if (window_begins) begin
                    window_open <= 1'b1;
                    out_pos <= 8'd0;
                end else if (window_open) begin
                    window_open <= out_pos != 8'd254;
                    out_pos <= out_pos + 8'd1;
                end
            end
        end

    always @(posedge clk) begin
        if (valid_4b) begin
            held_re <= re_4b;
            held_im <= im_4b;
            out_re <= held_re;
            out_im <= held_im;
        end
        if (window_begins)
            out_tag <= finished_tag;
    end

endmodule
`default_nettype wire
