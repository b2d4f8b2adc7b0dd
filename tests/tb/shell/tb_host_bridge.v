// Status bridge under resets of either side, every event and snapshot checked
`timescale 1ns/1ps
`default_nettype none
module tb_host_bridge;

    localparam integer LEVELS = 64;
    localparam integer EVENTS = 4;
    localparam real LATENCY_LIMIT = 300.0;
    localparam real QUIET_TIME = 500.0;

    // clocks
    real source_half = 5.0, destination_half = 10.0;
    reg  source_clk = 1'b0, clk = 1'b0;

    initial begin
        #1.3;
        forever #(source_half) source_clk = ~source_clk;
    end

    initial begin
        #3.7;
        forever #(destination_half) clk = ~clk;
    end

    // resets through the same synchronizers as the domain resets
    reg  source_reset_request = 1'b1, destination_reset_request = 1'b1;
    wire source_rst, rst;

    bte_reset_sync source_reset (.clk(source_clk), .rst_in(source_reset_request), .rst_out(source_rst));
    bte_reset_sync destination_reset (.clk(clk), .rst_in(destination_reset_request), .rst_out(rst));

    // Each snapshot carries a raise count per event bit and a stamp with its
    // complement, so a repeated, older or torn snapshot shows in level_out.
    reg  [7:0]  raised [0:EVENTS-1];
    reg  [15:0] stamp = 16'd0;
    reg  [EVENTS-1:0] events = {EVENTS{1'b0}};
    wire [LEVELS-1:0] levels = {raised[3], raised[2], raised[1], raised[0], stamp, ~stamp};
    wire [LEVELS-1:0] level_out;
    wire [EVENTS-1:0] event_out;

    bte_host_bridge #(.LEVELS(LEVELS), .EVENTS(EVENTS)) dut (
        .source_clk(source_clk),
        .source_rst(source_rst),
        .levels(levels),
        .events(events),
        .clk(clk),
        .rst(rst),
        .level_out(level_out),
        .event_out(event_out)
    );

    // source events
    integer seed = 1;
    integer rate = 24;
    real    raise_time [0:EVENTS-1][0:255];
    reg     raised_in_reset [0:EVENTS-1][0:255];
    integer b;

    initial
        for (b = 0; b < EVENTS; b = b + 1)
            raised[b] = 8'd0;

    always @(posedge source_clk) begin
        stamp <= stamp + 16'd1;
        for (b = 0; b < EVENTS; b = b + 1)
            if ({$random(seed)} % rate == 0) begin
                events[b] <= 1'b1;
                raised[b] <= raised[b] + 8'd1;
                raise_time[b][raised[b] + 8'd1] = $realtime;
                raised_in_reset[b][raised[b] + 8'd1] = kept_while_down(1'b0);
            end else
                events[b] <= 1'b0;
    end

    // reset activity, for the raises that a reset may drop
    real quiet_since = 0.0;
    wire resetting = source_reset_request | destination_reset_request | source_rst | rst;

    always @(negedge resetting)
        quiet_since = $realtime;

    function exempt;
        input real raised_at;
        exempt = resetting || quiet_since > raised_at - QUIET_TIME;
    endfunction

    // An event raised while the destination is held in reset, well away
    // from any source reset, must be kept and delivered after it.
    real destination_rose = 0.0, source_quiet_since = 0.0;
    wire source_resetting = source_reset_request | source_rst;

    always @(posedge rst)
        destination_rose = $realtime;
    always @(negedge source_resetting)
        source_quiet_since = $realtime;

    function kept_while_down;
        input dummy;
        kept_while_down = rst && $realtime - destination_rose > 1.0 && !source_resetting
                          && $realtime - source_quiet_since > QUIET_TIME;
    endfunction

    // the held copy, for the age of what the destination takes
    real held_changed = 0.0, held_age = 0.0;

    always @(dut.held_levels or dut.held_events)
        held_changed = $realtime;

    always @(posedge clk)
        held_age = $realtime - held_changed;

    // destination checks, at the falling edge
    integer failures = 0, reported = 0;
    integer deliveries = 0, delivered = 0, exempted = 0, repeats = 0, older = 0, lost = 0;
    integer unstable = 0, torn = 0, late = 0, gaps = 0, kept = 0, dropped = 0;
    real    latency_max = 0.0, last_delivery = 0.0;
    reg [LEVELS-1:0] previous = {LEVELS{1'b0}};
    reg [7:0] covered [0:EVENTS-1];
    reg [7:0] count_now, count_before, k;
    reg [15:0] stamp_now, stamp_before;

    initial
        for (b = 0; b < EVENTS; b = b + 1)
            covered[b] = 8'd0;

    task report;
        input [8*12-1:0] kind;
        input [8*64-1:0] text;
        begin
            failures = failures + 1;
            if (reported < 40) begin
                reported = reported + 1;
                $display("FAIL %0s %0s (%0.1f ns)", kind, text, $realtime);
            end
        end
    endtask

    // The reset value of level_out is no snapshot, and the history runs on
    // through a destination reset, so a snapshot taken again after it shows.
    always @(negedge clk)
        if (!rst && level_out !== {LEVELS{1'b0}} && (level_out !== previous || event_out != {EVENTS{1'b0}})) begin
            deliveries = deliveries + 1;
            stamp_now = level_out[31:16];
            stamp_before = previous[31:16];

            if (level_out[31:16] !== ~level_out[15:0]) begin
                torn = torn + 1;
                report("torn", "stamp and its complement disagree");
            end

            if (level_out !== previous && held_age < 2.0 * destination_half) begin
                unstable = unstable + 1;
                report("unstable", "snapshot taken less than one period after the copy changed");
            end

            if (previous !== {LEVELS{1'b0}} && level_out !== previous && stamp_now - stamp_before > 16'h7FFF) begin
                older = older + 1;
                report("older", "snapshot older than the one before it");
            end

            if (!resetting && quiet_since < $realtime - 1000.0 && $realtime - last_delivery > LATENCY_LIMIT
                && last_delivery > quiet_since) begin
                gaps = gaps + 1;
                report("gap", "no snapshot for longer than the latency limit");
            end
            last_delivery = $realtime;

            for (b = 0; b < EVENTS; b = b + 1) begin
                count_now = level_out[32 + 8*b +: 8];
                count_before = previous[32 + 8*b +: 8];

                // an event needs a raise that no earlier snapshot carried
                if (event_out[b] && count_now == count_before) begin
                    repeats = repeats + 1;
                    report("repeat", "event delivered again or without a raise");
                end

                // raises up to this count are now delivered or dropped
                if (count_now - covered[b] < 8'd128 && !(event_out[b] && count_now == count_before))
                    for (k = covered[b] + 8'd1; k != count_now + 8'd1; k = k + 8'd1) begin
                        if (raised_in_reset[b][k] && !source_resetting && source_quiet_since < raise_time[b][k]) begin
                            if (event_out[b])
                                kept = kept + 1;
                            else begin
                                dropped = dropped + 1;
                                report("dropped", "event raised during a destination reset never delivered");
                            end
                        end
                        if (event_out[b]) begin
                            delivered = delivered + 1;
                            if (!exempt(raise_time[b][k])) begin
                                if ($realtime - raise_time[b][k] > latency_max)
                                    latency_max = $realtime - raise_time[b][k];
                                if ($realtime - raise_time[b][k] > LATENCY_LIMIT) begin
                                    late = late + 1;
                                    report("late", "event delivered after the latency limit");
                                end
                            end
                        end else if (exempt(raise_time[b][k]))
                            exempted = exempted + 1;
                        else begin
                            lost = lost + 1;
                            report("lost", "event raised away from any reset never delivered");
                        end
                        covered[b] = k;
                    end
            end
            previous = level_out;
        end

    // resets
    integer mode = 3;
    integer source_resets = 0, destination_resets = 0;
    real    length_ns = 600000.0;

    function real reset_width;
        input integer pick;
        begin
            case (pick % 4)
                0: reset_width = 0.5 + (pick % 7);
                1: reset_width = 8.0 + (pick % 40);
                2: reset_width = 40.0 + (pick % 120);
                default: reset_width = 150.0 + (pick % 400);
            endcase
        end
    endfunction

    initial begin
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        if (!$value$plusargs("mode=%d", mode))
            mode = 3;
        if ($value$plusargs("source_half=%f", source_half))
            ;
        if ($value$plusargs("destination_half=%f", destination_half))
            ;
        #200;
        source_reset_request = 1'b0;
        destination_reset_request = 1'b0;
    end

    initial begin : source_side
        #300;
        if (mode == 1 || mode == 3)
            while ($realtime < length_ns - 3000.0) begin
                #(1500 + {$random(seed)} % 4000);
                source_resets = source_resets + 1;
                source_reset_request = 1'b1;
                #(reset_width({$random(seed)} % 1000));
                source_reset_request = 1'b0;
            end
    end

    initial begin : destination_side
        #300;
        if (mode == 2 || mode == 3)
            while ($realtime < length_ns - 3000.0) begin
                #(2300 + {$random(seed)} % 5000);
                destination_resets = destination_resets + 1;
                destination_reset_request = 1'b1;
                #(reset_width({$random(seed)} % 1000));
                destination_reset_request = 1'b0;
            end
    end

    // raises left over at the end must have been near a reset
    initial begin
        #(length_ns);
        for (b = 0; b < EVENTS; b = b + 1)
            for (k = covered[b] + 8'd1; k != raised[b] + 8'd1; k = k + 8'd1)
                if (raise_time[b][k] < $realtime - 2000.0 && !exempt(raise_time[b][k])) begin
                    lost = lost + 1;
                    report("lost", "event raised away from any reset never delivered");
                end
        $display("DONE deliveries %0d delivered %0d exempt %0d repeats %0d older %0d lost %0d unstable %0d torn %0d late %0d gaps %0d kept %0d dropped %0d source_resets %0d destination_resets %0d latency_max %0.1f",
                 deliveries, delivered, exempted, repeats, older, lost, unstable, torn, late, gaps, kept, dropped,
                 source_resets, destination_resets, latency_max);
        $finish;
    end

endmodule
`default_nettype wire
