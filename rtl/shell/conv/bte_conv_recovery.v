// Watches the four capture chains from proc and brings a lost chain back.
// A chain is lost when its heartbeat stalls for 64 cycles, or for a single
// cycle once it fills or runs, when its lane error is set, when its FIFO
// fills or runs empty, or while its software reset is set. Once its heartbeat
// runs again, the edge clock is stopped, the divider reset and restarted, the
// capture reset released, and the chain rejoins when it is aligned and its
// FIFO holds eight samples.
`default_nettype none
module bte_conv_recovery #(
    parameter CHAINS = 4
) (
    input  wire                  proc_clk,
    input  wire                  proc_rst,

    input  wire [4*CHAINS-1:0]   heartbeat,
    input  wire [CHAINS-1:0]     aligned,
    input  wire [CHAINS-1:0]     lane_error,
    input  wire [CHAINS-1:0]     soft_reset,
    input  wire [5*CHAINS-1:0]   fifo_level,
    input  wire [CHAINS-1:0]     fifo_underflow,

    output reg  [CHAINS-1:0]     eclk_stop,
    output reg  [CHAINS-1:0]     cdiv_rst,
    output reg  [CHAINS-1:0]     capture_rst,
    output reg  [CHAINS-1:0]     fifo_rst,
    output reg  [CHAINS-1:0]     chain_lost,
    output reg  [CHAINS-1:0]     stall_lost,
    output wire [CHAINS-1:0]     lane_error_seen
);

    localparam STALL_LIMIT = 64;
    localparam ALIVE_CYCLES = 32;
    localparam ALIGN_TIMEOUT = 1023;
    localparam FILL_TIMEOUT = 63;
    localparam FILL_LEVEL = 8;

    localparam [2:0] LOST = 3'd0,
                     STOP = 3'd1,
                     DIVIDER_RESET = 3'd2,
                     DIVIDER_RELEASE = 3'd3,
                     START = 3'd4,
                     ALIGN = 3'd5,
                     FILL = 3'd6,
                     RUN = 3'd7;

    genvar c;
    generate
        for (c = 0; c < CHAINS; c = c + 1) begin : chain

            // status from conv and reg
            wire [3:0] beat;
            wire       aligned_sync;
            wire       error_sync;
            wire       soft_sync;

            bte_sync_bit beat_sync_0 (.clk(proc_clk), .rst(proc_rst), .d(heartbeat[4*c]),     .q(beat[0]));
            bte_sync_bit beat_sync_1 (.clk(proc_clk), .rst(proc_rst), .d(heartbeat[4*c + 1]), .q(beat[1]));
            bte_sync_bit beat_sync_2 (.clk(proc_clk), .rst(proc_rst), .d(heartbeat[4*c + 2]), .q(beat[2]));
            bte_sync_bit beat_sync_3 (.clk(proc_clk), .rst(proc_rst), .d(heartbeat[4*c + 3]), .q(beat[3]));
            bte_sync_bit aligned_sync_bit (.clk(proc_clk), .rst(proc_rst), .d(aligned[c]), .q(aligned_sync));
            bte_sync_bit error_sync_bit (.clk(proc_clk), .rst(proc_rst), .d(lane_error[c]), .q(error_sync));
            assign lane_error_seen[c] = error_sync;
            bte_sync_bit #(.RESET_VALUE(1'b1)) soft_sync_bit (.clk(proc_clk), .rst(proc_rst), .d(soft_reset[c]), .q(soft_sync));

            // Heartbeat watch. The Gray count can move more than once per proc
            // cycle, so the synchronized value is only compared, never decoded.
            // conv runs at 1.5 times proc, so every proc period holds an edge
            // at least a third of a period from both sampling edges, and a
            // running lane clock moves the count on every cycle. A cycle
            // without a move is a stop of at least two samples.
            reg [3:0] beat_last;
            reg [6:0] stall_count;
            reg [5:0] alive_count;
            wire      moved = (beat != beat_last);
            wire      stalled = (stall_count >= STALL_LIMIT);
            wire      alive = (alive_count >= ALIVE_CYCLES);

            always @(posedge proc_clk or posedge proc_rst)
                if (proc_rst) begin
                    beat_last <= 4'd0;
                    stall_count <= 7'd0;
                    alive_count <= 6'd0;
                end else begin
                    beat_last <= beat;
                    if (moved)
                        stall_count <= 7'd0;
                    else if (!stalled)
                        stall_count <= stall_count + 7'd1;
                    if (!moved)
                        alive_count <= 6'd0;
                    else if (!alive)
                        alive_count <= alive_count + 6'd1;
                end

            // rejoin sequence
            wire [4:0] level = fifo_level[5*c +: 5];
            wire       fault = stalled || error_sync || soft_sync;
            wire       stopped = !moved;
            reg  [2:0] state;
            reg  [9:0] count;

            always @(posedge proc_clk or posedge proc_rst)
                if (proc_rst) begin
                    state <= LOST;
                    count <= 10'd0;
                    eclk_stop[c] <= 1'b0;
                    cdiv_rst[c] <= 1'b0;
                    capture_rst[c] <= 1'b1;
                    fifo_rst[c] <= 1'b1;
                    chain_lost[c] <= 1'b1;
                    stall_lost[c] <= 1'b0;
                end else begin
                    count <= count + 10'd1;
                    stall_lost[c] <= 1'b0;

                    case (state)
                        // The edge clock and divider are left running while
                        // lost, because the heartbeat needs conv_clk to show
                        // that the lane clock is back.
                        LOST:
                            if (alive && !soft_sync) begin
                                state <= STOP;
                                count <= 10'd0;
                                eclk_stop[c] <= 1'b1;
                            end

                        STOP:
                            if (count == 10'd7) begin
                                state <= DIVIDER_RESET;
                                count <= 10'd0;
                                cdiv_rst[c] <= 1'b1;
                            end

                        DIVIDER_RESET:
                            if (count == 10'd7) begin
                                state <= DIVIDER_RELEASE;
                                count <= 10'd0;
                                cdiv_rst[c] <= 1'b0;
                            end

                        DIVIDER_RELEASE:
                            if (count == 10'd7) begin
                                state <= START;
                                count <= 10'd0;
                                eclk_stop[c] <= 1'b0;
                            end

                        START:
                            if (count == 10'd15) begin
                                state <= ALIGN;
                                count <= 10'd0;
                                capture_rst[c] <= 1'b0;
                            end

                        ALIGN:
                            if (fault || count == ALIGN_TIMEOUT) begin
                                state <= LOST;
                                capture_rst[c] <= 1'b1;
                            end else if (aligned_sync) begin
                                state <= FILL;
                                count <= 10'd0;
                                fifo_rst[c] <= 1'b0;
                            end

                        FILL:
                            if (fault || stopped || count == FILL_TIMEOUT) begin
                                state <= LOST;
                                capture_rst[c] <= 1'b1;
                                fifo_rst[c] <= 1'b1;
                            end else if (level >= FILL_LEVEL) begin
                                state <= RUN;
                                chain_lost[c] <= 1'b0;
                            end

                        default:
                            if (fault || stopped || level == 5'd16 || fifo_underflow[c]) begin
                                state <= LOST;
                                capture_rst[c] <= 1'b1;
                                fifo_rst[c] <= 1'b1;
                                chain_lost[c] <= 1'b1;
                                stall_lost[c] <= stopped;
                            end
                    endcase
                end
        end
    endgenerate

endmodule
`default_nettype wire
