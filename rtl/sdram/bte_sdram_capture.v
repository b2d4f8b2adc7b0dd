// Capture front on proc. A trigger from the pin or the register port starts a
// capture, which packs every four 24-bit samples into three 32-bit words and
// writes them between a start and an end marker into the capture FIFO. The
// capture stays busy until mem reports the end marker written, so triggers
// meanwhile are only counted. A nearly full FIFO ends the capture early, and
// no word after the dropped one is written, which keeps every stored word at
// its own address.
`default_nettype none
module bte_sdram_capture #(
    parameter integer MEMORY_WORDS_LOG2 = 23
) (
    input  wire         clk,
    input  wire         rst,
    input  wire         reg_rst,
    input  wire         fifo_rst,

    input  wire         sample_valid,
    input  wire [23:0]  sample,

    input  wire         cap_trig,
    input  wire         trigger_toggle,
    input  wire         config_toggle,
    input  wire [23:0]  capture_length,

    input  wire         memory_ready,
    input  wire         done_toggle,

    output reg          fifo_write,
    output reg  [32:0]  fifo_data,
    input  wire         fifo_full,

    output reg          busy,
    output reg          taking,
    output reg  [15:0]  triggers_ignored,
    output reg          overflow
);

    localparam [24:0] MEMORY_WORDS = 25'd1 << MEMORY_WORDS_LOG2;

    // FIFO entry {marker, data}. A marker's data holds its kind and flags.
    localparam [32:0] START_MARKER = {1'b1, 32'd0};
    localparam [32:0] END_MARKER = {1'b1, 32'd1};

    // Toggles and the pin are sampled without reset. While either end of a
    // crossing is in reset we only copy the synchronized value, so a reset
    // never looks like a trigger or a new configuration.
    (* async_reg = "true" *) reg [1:0] pin_sync, trigger_sync, config_sync, done_sync;
    reg pin_seen, trigger_seen, config_seen, done_seen;
    wire reg_down;

    always @(posedge clk) begin
        pin_sync <= {pin_sync[0], cap_trig};
        trigger_sync <= {trigger_sync[0], trigger_toggle};
        config_sync <= {config_sync[0], config_toggle};
        done_sync <= {done_sync[0], done_toggle};
    end

    bte_reset_sync reg_down_sync (.clk(clk), .rst_in(reg_rst), .rst_out(reg_down));

    wire ready;
    bte_sync_bit ready_sync (.clk(clk), .rst(fifo_rst), .d(memory_ready), .q(ready));

    // A trigger is judged two edges after it is first seen. After a proc
    // reset our FIFO reset ends at edge 3 and ready rises at edge 5, so one
    // more register here makes every trigger seen at edges 1 to 4 ignored.
    reg armed;

    always @(posedge clk or posedge fifo_rst)
        if (fifo_rst)
            armed <= 1'b0;
        else
            armed <= ready;

    wire pin_edge = pin_sync[1] && !pin_seen;
    wire register_edge = (trigger_sync[1] != trigger_seen) && !reg_down;
    wire config_moved = (config_sync[1] != config_seen) || reg_down;
    wire done_edge = (done_sync[1] != done_seen);

    always @(posedge clk) begin
        pin_seen <= pin_sync[1];
        trigger_seen <= trigger_sync[1];
        config_seen <= config_sync[1];
        done_seen <= done_sync[1];
    end

    // capture length, taken when the register port reports an update
    reg  [23:0] length;
    reg         length_loaded;
    wire [24:0] length_wanted = {1'b0, capture_length};

    always @(posedge clk)
        if (config_moved || !length_loaded)
            length <= (length_wanted > MEMORY_WORDS) ? MEMORY_WORDS[23:0] : capture_length;

    always @(posedge clk or posedge rst)
        if (rst)
            length_loaded <= 1'b0;
        else
            length_loaded <= 1'b1;

    // capture states
    localparam [1:0] IDLE = 2'd0;
    localparam [1:0] TAKE = 2'd1;
    localparam [1:0] CLOSE = 2'd2;
    localparam [1:0] WAIT_DONE = 2'd3;

    reg  [1:0]  state;
    reg  [1:0]  phase;
    reg  [23:0] hold;
    reg  [23:0] words_left;

    wire trigger = pin_edge || register_edge;
    wire accept = trigger && state == IDLE && armed && !fifo_full && length_loaded;

    // packing: word 0 = {S1[7:0], S0}, word 1 = {S2[15:0], S1[23:8]}, word 2 = {S3, S2[23:16]}
    reg  [31:0] word;
    wire        word_ready = state == TAKE && sample_valid && phase != 2'd0;

    always @(*)
        case (phase)
            2'd1: word = {sample[7:0], hold};
            2'd2: word = {sample[15:0], hold[15:0]};
            default: word = {sample, hold[7:0]};
        endcase

    always @(posedge clk)
        if (sample_valid)
            case (phase)
                2'd0: hold <= sample;
                2'd1: hold <= {8'd0, sample[23:8]};
                default: hold <= {16'd0, sample[23:16]};
            endcase

    // FIFO writes are registered and judged against the almost-full flag,
    // which leaves room for the writes still in flight.
    wire close_now = state == CLOSE && !fifo_full;
    wire word_now = word_ready && !fifo_full;

    always @(posedge clk or posedge fifo_rst)
        if (fifo_rst)
            fifo_write <= 1'b0;
        else
            fifo_write <= accept || close_now || word_now;

    always @(posedge clk)
        if (accept)
            fifo_data <= START_MARKER;
        else if (close_now)
            fifo_data <= END_MARKER;
        else
            fifo_data <= {1'b0, word};

    // ignored triggers, kept across mem resets
    always @(posedge clk or posedge rst)
        if (rst)
            triggers_ignored <= 16'd0;
        else if (trigger && !accept && triggers_ignored != 16'hFFFF)
            triggers_ignored <= triggers_ignored + 16'd1;

    // A reset of mem abandons the capture with the rest of this side.
    // taking and busy follow state == TAKE and state != IDLE from their own
    // registers. taking feeds a synchronizer on mem, and busy holds the chain
    // choice in the top level, which is placed away from this unit.
    always @(posedge clk or posedge fifo_rst)
        if (fifo_rst) begin
            state <= IDLE;
            busy <= 1'b0;
            taking <= 1'b0;
            phase <= 2'd0;
            words_left <= 24'd0;
            overflow <= 1'b0;
        end else begin
            overflow <= 1'b0;

            case (state)
                IDLE:
                    if (accept) begin
                        state <= (length == 24'd0) ? CLOSE : TAKE;
                        busy <= 1'b1;
                        taking <= length != 24'd0;
                        words_left <= length;
                        phase <= 2'd0;
                    end

                TAKE:
                    if (sample_valid) begin
                        phase <= phase + 2'd1;
                        if (word_ready && fifo_full) begin
                            overflow <= 1'b1;
                            state <= CLOSE;
                            taking <= 1'b0;
                        end else if (word_ready) begin
                            words_left <= words_left - 24'd1;
                            if (words_left == 24'd1) begin
                                state <= CLOSE;
                                taking <= 1'b0;
                            end
                        end
                    end

                CLOSE:
                    if (close_now)
                        state <= WAIT_DONE;

                default:
                    if (done_edge) begin
                        state <= IDLE;
                        busy <= 1'b0;
                    end
            endcase
        end

endmodule
`default_nettype wire
