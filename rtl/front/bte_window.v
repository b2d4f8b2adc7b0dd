// Cuts the FFT windows out of the front-end output. The samples pass through
// a fixed delay so that every window of a frame starts after that frame's
// timing is known, and a flush window of zeros follows the last symbol.
`default_nettype none
module bte_window #(
    parameter NSYM = 34
) (
    input  wire        clk,
    input  wire        rst,

    input  wire        y_valid,
    input  wire [15:0] y_index,
    input  wire [47:0] y_re,
    input  wire [47:0] y_im,
    input  wire [3:0]  y_mask,

    input  wire        frame_valid,
    input  wire [15:0] frame_b0,
    input  wire        sweep_enable,
    input  wire        strobed_sweep,
    input  wire [5:0]  strobed_beam,
    input  wire        switch_valid,
    input  wire [15:0] switch_first,

    output reg         out_valid,
    output reg         out_start,
    output reg  [47:0] out_re,
    output reg  [47:0] out_im,
    output reg  [23:0] out_tag,
    output reg  [5:0]  sweep_beam
);

    localparam [15:0] FIRST_START = 16'd284;
    localparam [15:0] SYMBOL = 16'd288;
    localparam [15:0] SYMBOL_STEP = SYMBOL - 16'd1;
    localparam [5:0]  FLUSH_SYMBOL = NSYM;

    // Fixed delay
    // Reading the 16-deep LUT RAM at the address being written returns the
    // word written 16 samples earlier, and the output register adds one more.
    reg  [99:0] delay_line [0:15];
    reg  [99:0] delayed;
    reg  [15:0] delayed_index;
    reg         delayed_valid;
    reg         delay_full;

    always @(posedge clk)
        if (y_valid)
            delay_line[y_index[3:0]] <= {y_mask, y_re, y_im};

    always @(posedge clk) begin
        delayed <= delay_line[y_index[3:0]];
        delayed_index <= y_index - 16'd16;
    end

    always @(posedge clk or posedge rst)
        if (rst)
            delayed_valid <= 1'b0;
        else
            delayed_valid <= y_valid && delay_full;

    always @(posedge clk or posedge rst)
        if (rst)
            delay_full <= 1'b0;
        else if (y_valid && y_index[3:0] == 4'd15)
            delay_full <= 1'b1;

    // Window schedule
    reg         next_pending;
    reg  [15:0] next_start;
    reg         active;
    reg  [5:0]  symbol;
    reg  [15:0] distance;
    reg         distance_zero;
    reg         in_window;
    reg  [7:0]  count;
    reg  [23:0] tag;
    reg         first_window;
    reg         emit_valid, emit_start, emit_zero;
    reg  [95:0] emit_data;
    reg  [23:0] emit_tag;

    wire        flush = symbol == FLUSH_SYMBOL;
    wire        sweep = symbol >= 6'd5 && !flush;
    wire        idle = delayed_valid && !in_window;
    wire        adopt = idle && next_pending;
    wire        starting = idle && !next_pending && active && distance_zero;
    wire        skipping = idle && !next_pending && active && distance[15];
    wire        window_end = delayed_valid && in_window && count == 8'd255;
    wire        step = window_end || skipping;
    wire        emitting = starting || (delayed_valid && in_window);
    // Bit 18 marks a sweep window whose beam the sweep unit did not strobe
    // for it, and the SNR tables skip such a window. The compare is
    // registered because neither side changes near a window start.
    reg         on_beam;

    always @(posedge clk)
        on_beam <= strobed_sweep && strobed_beam == sweep_beam;

    wire [23:0] start_tag = flush ? 24'h010000
                                  : {5'd0, sweep && !on_beam, first_window, 1'b0, delayed[99:96], sweep ? sweep_beam : 6'd0, symbol};

    always @(posedge clk or posedge rst)
        if (rst) begin
            next_pending <= 1'b0;
            active <= 1'b0;
            in_window <= 1'b0;
            first_window <= 1'b0;
            emit_valid <= 1'b0;
            emit_start <= 1'b0;
            out_valid <= 1'b0;
            out_start <= 1'b0;
            sweep_beam <= 6'd0;
        end else begin
            emit_valid <= emitting;
            emit_start <= starting;
            out_valid <= emit_valid;
            out_start <= emit_start;

            // a new frame drops whatever is left of the previous one
            if (adopt) begin
                next_pending <= 1'b0;
                active <= 1'b1;
                symbol <= 6'd1;
                first_window <= 1'b1;
            end

            if (starting) begin
                in_window <= 1'b1;
                first_window <= 1'b0;
                count <= 8'd1;
                if (sweep)
                    sweep_beam <= sweep_beam + {5'd0, sweep_enable};
            end

            if (delayed_valid && in_window) begin
                count <= count + 1'b1;
                if (count == 8'd255)
                    in_window <= 1'b0;
            end

            // a window that began before its frame was known is skipped
            if (step) begin
                symbol <= symbol + 1'b1;
                if (flush)
                    active <= 1'b0;
            end

            if (frame_valid) begin
                next_pending <= 1'b1;
                next_start <= frame_b0 + FIRST_START - 16'd1;
            end
        end

    // Array switches
    // Each strobe names the 16 samples over which the array may switch. A
    // span announced before the last one has passed is merged into it, which
    // can only mark more samples. A window holding any marked sample gets
    // bit 19, and the channel estimate measures nothing in it.
    localparam [15:0] SWITCH_SPAN = 16'd15;

    reg         span_valid;
    reg  [15:0] span_first, span_last, span_width;
    wire        marked = span_valid && (delayed_index - span_first) <= span_width;
    wire        span_end = delayed_valid && delayed_index == span_last;
    reg         switched;

    always @(posedge clk or posedge rst)
        if (rst)
            span_valid <= 1'b0;
        else if (switch_valid)
            span_valid <= 1'b1;
        else if (span_end)
            span_valid <= 1'b0;

    always @(posedge clk) begin
        if (switch_valid) begin
            if (!span_valid || span_end)
                span_first <= switch_first;
            span_last <= switch_first + SWITCH_SPAN;
        end
        span_width <= span_last - span_first;
    end

    always @(posedge clk)
        if (starting)
            switched <= marked;
        else if (delayed_valid && in_window)
            switched <= switched || marked;

    // Distance to the next window start
    // We count down to the start instead of comparing indices, so the start
    // and skip decisions come straight from flip-flops. The zero flag is
    // found by comparing the old values, to keep the subtractions off it.
    wire [15:0] distance_next = adopt ? next_start - delayed_index :
                                step ? distance + SYMBOL_STEP :
                                distance - 16'd1;
    wire        zero_next = adopt ? next_start == delayed_index :
                            step ? distance == -SYMBOL_STEP :
                            distance == 16'd1;

    always @(posedge clk)
        if (delayed_valid) begin
            distance <= distance_next;
            distance_zero <= zero_next;
        end

    // Output stage
    // The zero select is registered on its own so that it drives the 96 data
    // flip-flops straight from a flip-flop.
    always @(posedge clk) begin
        if (starting)
            tag <= start_tag;
        emit_zero <= !emitting || flush;
        emit_data <= delayed[95:0];
        emit_tag <= starting ? start_tag : tag;
        out_re <= emit_zero ? 48'd0 : emit_data[95:48];
        out_im <= emit_zero ? 48'd0 : emit_data[47:0];
        out_tag <= {emit_tag[23:20], emit_tag[19] || (switched && !emit_tag[16]), emit_tag[18:0]};
    end

endmodule
`default_nettype wire
