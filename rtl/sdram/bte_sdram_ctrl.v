// SDRAM controller and capture DMA on mem. After reset it runs the power-up
// sequence, then keeps one bank open at a time: a capture burst opens the row
// of the next word address and writes FIFO words on consecutive columns until
// the FIFO runs dry, the row ends or a refresh falls due. Between captures it
// serves single-word read-back requests with an open-read-close sequence.
// Refresh takes precedence over both.
`default_nettype none
module bte_sdram_ctrl #(
    parameter integer ROW_BITS = 12,
    parameter integer INIT_WAIT = 25600,
    parameter integer REFRESH_CYCLES = 940,
    parameter integer BURST_START = 256,
    parameter integer READ_LATENCY = 7
) (
    input  wire                     clk,
    input  wire                     rst,
    input  wire                     reg_rst,
    input  wire                     capture_abort,

    // capture FIFO head
    input  wire [32:0]              fifo_data,
    input  wire                     fifo_valid,
    input  wire [9:0]               fifo_level,
    output wire                     fifo_take,
    input  wire                     flush,

    output reg                      ready,
    output reg                      done_toggle,
    output reg  [23:0]              words_captured,

    // read-back, request toggle with held address, response toggle with held data
    input  wire                     read_request,
    input  wire [ROW_BITS+10:0]     read_address,
    output reg                      read_response,
    output reg  [31:0]              read_data,

    // registered pin values for the PHY
    output reg                      cke,
    output reg  [3:0]               command,
    output reg  [1:0]               bank,
    output reg  [12:0]              address,
    output reg  [3:0]               dqm,
    output reg  [31:0]              dq_out,
    output reg                      dq_oe,
    input  wire [31:0]              dq_in
);

    // {cs_n, ras_n, cas_n, we_n}
    localparam [3:0] CMD_NOP = 4'b0111;
    localparam [3:0] CMD_ACTIVE = 4'b0011;
    localparam [3:0] CMD_READ = 4'b0101;
    localparam [3:0] CMD_WRITE = 4'b0100;
    localparam [3:0] CMD_TERMINATE = 4'b0110;
    localparam [3:0] CMD_PRECHARGE = 4'b0010;
    localparam [3:0] CMD_REFRESH = 4'b0001;
    localparam [3:0] CMD_MODE = 4'b0000;
    localparam [3:0] CMD_INHIBIT = 4'b1111;

    // full-page bursts, sequential, CAS latency 3, burst writes
    localparam [12:0] MODE_WORD = 13'h0037;

    // part timing in mem cycles of 8 ns
    localparam [3:0]  T_RP = 4'd3;
    localparam [3:0]  T_RCD = 4'd3;
    localparam [3:0]  T_RFC = 4'd9;
    localparam [3:0]  T_MRD = 4'd2;
    localparam [3:0]  T_RAS = 4'd6;
    localparam [1:0]  T_WR = 2'd2;
    localparam [3:0]  INIT_REFRESHES = 4'd8;

    localparam integer ADDRESS_BITS = ROW_BITS + 11;
    localparam [14:0] INIT_WAIT_CYCLES = INIT_WAIT[14:0];
    localparam [10:0] REFRESH_RELOAD = REFRESH_CYCLES[10:0];

    // states
    localparam [3:0] S_POWER_UP = 4'd0;
    localparam [3:0] S_INIT_PRECHARGE = 4'd1;
    localparam [3:0] S_INIT_REFRESH = 4'd2;
    localparam [3:0] S_INIT_MODE = 4'd3;
    localparam [3:0] S_IDLE = 4'd4;
    localparam [3:0] S_WRITE_OPEN = 4'd5;
    localparam [3:0] S_WRITE = 4'd6;
    localparam [3:0] S_WRITE_CLOSE = 4'd7;
    localparam [3:0] S_READ_OPEN = 4'd8;
    localparam [3:0] S_READ = 4'd9;
    localparam [3:0] S_READ_CLOSE = 4'd10;
    localparam [3:0] S_WAIT = 4'd11;
    localparam [3:0] S_START = 4'd12;

    // what an idle cycle chose, carried out one cycle later
    localparam [1:0] DO_REFRESH = 2'd0;
    localparam [1:0] DO_MARKER = 2'd1;
    localparam [1:0] DO_WRITE = 2'd2;
    localparam [1:0] DO_READ = 2'd3;

    reg  [3:0]  state;
    reg  [3:0]  timer;
    reg  [14:0] init_count;
    reg         init_waited;
    reg  [3:0]  refreshes_left;
    reg  [10:0] refresh_timer;
    reg         refresh_due;
    reg  [3:0]  active_age;
    reg  [1:0]  write_age;
    reg         capture_open;
    reg  [ADDRESS_BITS-1:0] word_address;
    reg  [8:0]  read_column;
    reg  [READ_LATENCY-1:0] read_pipe;
    reg         bursting;
    reg         row_done;
    reg  [1:0]  action;

    // Set once the part has been initialized and kept through mem resets.
    // A later reset skips the power-up wait, because rows left open by the
    // reset must not stay open past tRAS max.
    // Initial values here and on read_response are the configuration state of flops without reset.
    /* verilator lint_off PROCASSINIT */
    reg         warm = 1'b0;
    /* verilator lint_on PROCASSINIT */

    initial read_response = 1'b0;

    always @(posedge clk)
        if (ready)
            warm <= 1'b1;

    // read requests, sampled without reset
    (* async_reg = "true" *) reg [1:0] request_sync;
    wire reg_down;

    always @(posedge clk)
        request_sync <= {request_sync[0], read_request};

    bte_reset_sync reg_down_sync (.clk(clk), .rst_in(reg_rst), .rst_out(reg_down));

    // Registered for timing. The read pipe stays busy until the response
    // has moved, so a served request never looks pending again.
    reg request_pending;

    always @(posedge clk or posedge rst)
        if (rst)
            request_pending <= 1'b0;
        else
            request_pending <= (request_sync[1] != read_response) && !reg_down && read_pipe == 0;

    // word address fields {row, bank, column}
    wire [8:0]          column = word_address[8:0];
    wire [1:0]          word_bank = word_address[10:9];
    wire [ROW_BITS-1:0] word_row = word_address[ADDRESS_BITS-1:11];

    wire head_marker = fifo_valid && fifo_data[32];
    wire head_word = fifo_valid && !fifo_data[32];
    reg  level_high;

    always @(posedge clk)
        level_high <= (fifo_level >= BURST_START[9:0]);

    wire burst_ready = head_word && (level_high || flush);

    // A row ends after column 511. Writes stop there, so the full-page burst
    // never wraps onto column 0 of the open row.
    wire write_now = state == S_WRITE && head_word && !refresh_due && !row_done;

    assign fifo_take = write_now || (state == S_START && action == DO_MARKER);

    wire [12:0] row_address = {{(13 - ROW_BITS){1'b0}}, word_row};

    // The refresh timer restarts on every refresh command and is not held
    // until ready, because the first interval after initialization counts
    // from the last initialization refresh, some 12 cycles before ready.
    always @(posedge clk or posedge rst)
        if (rst) begin
            refresh_timer <= 11'd0;
            refresh_due <= 1'b0;
        end else if (command == CMD_REFRESH) begin
            refresh_timer <= REFRESH_RELOAD;
            refresh_due <= 1'b0;
        end else if (refresh_timer != 11'd0)
            refresh_timer <= refresh_timer - 11'd1;
        else
            refresh_due <= 1'b1;

    // cycles since the last ACTIVE and since the last write data, saturating
    always @(posedge clk or posedge rst)
        if (rst) begin
            active_age <= 4'hF;
            write_age <= 2'd3;
        end else begin
            if (command == CMD_ACTIVE)
                active_age <= 4'd1;
            else if (active_age != 4'hF)
                active_age <= active_age + 4'd1;
            if (write_now)
                write_age <= 2'd1;
            else if (write_age != 2'd3)
                write_age <= write_age + 2'd1;
        end

    wire precharge_allowed = active_age >= T_RAS && write_age >= T_WR;

    // read data, one word per request
    always @(posedge clk or posedge rst)
        if (rst)
            read_pipe <= 0;
        else
            read_pipe <= {read_pipe[READ_LATENCY-2:0], state == S_READ};

    always @(posedge clk)
        if (read_pipe[READ_LATENCY-1])
            read_data <= dq_in;

    // The response toggle has no reset, so a mem reset neither answers a
    // request nor drops one. A request left open is served after the
    // initialization. While reg is in reset the response only follows the
    // request.
    always @(posedge clk)
        if (reg_down)
            read_response <= request_sync[1];
        else if (read_pipe[READ_LATENCY-1])
            read_response <= ~read_response;

    // power-up wait, cut to four cycles after a warm reset
    always @(posedge clk or posedge rst)
        if (rst) begin
            init_count <= INIT_WAIT_CYCLES;
            init_waited <= 1'b0;
        end else begin
            if (init_count != 15'd0)
                init_count <= init_count - 15'd1;
            if (init_count == 15'd1 || (warm && init_count == INIT_WAIT_CYCLES - 15'd3))
                init_waited <= 1'b1;
        end

    // sequencer
    always @(posedge clk or posedge rst)
        if (rst) begin
            state <= S_POWER_UP;
            timer <= 4'd0;
            refreshes_left <= 4'd0;
            ready <= 1'b0;
            cke <= 1'b0;
            command <= CMD_INHIBIT;
            bank <= 2'd0;
            address <= 13'd0;
            dqm <= 4'hF;
            dq_oe <= 1'b0;
            capture_open <= 1'b0;
            word_address <= 0;
            read_column <= 9'd0;
            done_toggle <= 1'b0;
            words_captured <= 24'd0;
            bursting <= 1'b0;
            row_done <= 1'b0;
            action <= DO_REFRESH;
        end else begin
            cke <= 1'b1;
            command <= CMD_NOP;
            dqm <= 4'hF;
            if (timer != 4'd0)
                timer <= timer - 4'd1;

            // A reset on the proc side abandons the capture where it stands.
            // Words already written keep their addresses.
            if (capture_abort)
                capture_open <= 1'b0;

            case (state)
                // power-up wait, precharge all, refreshes, mode register
                S_POWER_UP:
                    if (init_waited) begin
                        command <= CMD_PRECHARGE;
                        address <= 13'h0400;
                        timer <= T_RP - 4'd1;
                        state <= S_INIT_PRECHARGE;
                    end

                S_INIT_PRECHARGE:
                    if (timer == 4'd0) begin
                        refreshes_left <= INIT_REFRESHES - 4'd1;
                        command <= CMD_REFRESH;
                        timer <= T_RFC - 4'd1;
                        state <= S_INIT_REFRESH;
                    end

                S_INIT_REFRESH:
                    if (timer == 4'd0) begin
                        if (refreshes_left != 4'd0) begin
                            refreshes_left <= refreshes_left - 4'd1;
                            command <= CMD_REFRESH;
                            timer <= T_RFC - 4'd1;
                        end else begin
                            command <= CMD_MODE;
                            bank <= 2'd0;
                            address <= MODE_WORD;
                            timer <= T_MRD - 4'd1;
                            state <= S_INIT_MODE;
                        end
                    end

                S_INIT_MODE:
                    if (timer == 4'd0) begin
                        ready <= 1'b1;
                        state <= S_IDLE;
                    end

                // Every bank is closed here. The choice is registered and
                // carried out in S_START, which keeps these conditions off
                // the wide command and address registers.
                S_IDLE: begin
                    if (refresh_due)
                        action <= DO_REFRESH;
                    else if (head_marker)
                        action <= DO_MARKER;
                    else if (burst_ready)
                        action <= DO_WRITE;
                    else
                        action <= DO_READ;
                    if (refresh_due || head_marker || burst_ready ||
                        (request_pending && !capture_open && !capture_abort))
                        state <= S_START;
                end

                S_START: begin
                    state <= S_IDLE;
                    case (action)
                        DO_REFRESH: begin
                            command <= CMD_REFRESH;
                            timer <= T_RFC - 4'd2;
                            state <= S_WAIT;
                        end
                        DO_MARKER:
                            if (!fifo_data[0]) begin
                                capture_open <= 1'b1;
                                word_address <= 0;
                                words_captured <= 24'd0;
                            end else begin
                                capture_open <= 1'b0;
                                done_toggle <= ~done_toggle;
                            end
                        DO_WRITE: begin
                            command <= CMD_ACTIVE;
                            bank <= word_bank;
                            address <= row_address;
                            dq_oe <= 1'b1;
                            timer <= T_RCD - 4'd2;
                            row_done <= 1'b0;
                            state <= S_WRITE_OPEN;
                        end
                        default: begin
                            read_column <= read_address[8:0];
                            command <= CMD_ACTIVE;
                            bank <= read_address[10:9];
                            address <= {{(13 - ROW_BITS){1'b0}}, read_address[ADDRESS_BITS-1:11]};
                            timer <= T_RCD - 4'd1;
                            state <= S_READ_OPEN;
                        end
                    endcase
                end

                S_WRITE_OPEN: begin
                    bursting <= 1'b0;
                    if (timer == 4'd0)
                        state <= S_WRITE;
                end

                // One WRITE opens the burst and the full-page burst takes
                // every later word, so those cycles send NOP.
                S_WRITE:
                    if (write_now) begin
                        command <= bursting ? CMD_NOP : CMD_WRITE;
                        address <= {4'b0000, column};
                        dqm <= 4'h0;
                        dq_out <= fifo_data[31:0];
                        bursting <= 1'b1;
                        row_done <= (column == 9'd511);
                        word_address <= word_address + 1'b1;
                        words_captured <= words_captured + 24'd1;
                    end else begin
                        bursting <= 1'b0;
                        state <= S_WRITE_CLOSE;
                    end

                S_WRITE_CLOSE:
                    if (precharge_allowed) begin
                        command <= CMD_PRECHARGE;
                        address <= 13'h0000;
                        timer <= T_RP - 4'd2;
                        state <= S_WAIT;
                    end

                S_READ_OPEN:
                    if (timer == 4'd0) begin
                        command <= CMD_READ;
                        address <= {4'b0000, read_column};
                        state <= S_READ;
                    end

                S_READ: begin
                    command <= CMD_TERMINATE;
                    state <= S_READ_CLOSE;
                end

                S_READ_CLOSE:
                    if (precharge_allowed) begin
                        command <= CMD_PRECHARGE;
                        address <= 13'h0000;
                        timer <= T_RP - 4'd2;
                        state <= S_WAIT;
                    end

                default:
                    if (timer == 4'd0) begin
                        dq_oe <= 1'b0;
                        state <= S_IDLE;
                    end
            endcase
        end

endmodule
`default_nettype wire
