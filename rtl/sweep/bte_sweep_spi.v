// Four beamformer SPI masters sharing one word timer, mode 0 at proc / 4
`default_nettype none
module bte_sweep_spi (
    input  wire        clk,
    input  wire        rst,

    input  wire        start,
    input  wire [17:0] head,
    input  wire        with_strobe,
    input  wire        cut,
    output wire        dropped,
    output wire        data_take,
    input  wire [23:0] data,
    output wire        busy,
    output wire        done,

    output reg  [3:0]  sclk,
    output wire [3:0]  mosi,
    output reg  [3:0]  cs_n,
    output reg         strobe
);

    // Word timing in proc cycles from the falling CS_N edge: bit i is on MOSI
    // for cycles 4i to 4i+3 and SCLK is high for 4i+2 and 4i+3. CS_N rises at
    // 98, and a strobe shows on the pad for cycles 104 to 107.
    localparam [6:0] DATA_EDGE = 7'd72;
    localparam [6:0] CLOCK_END = 7'd96;
    localparam [6:0] SELECT_END = 7'd98;
    localparam [6:0] WORD_END = 7'd103;
    localparam [6:0] STROBE_END = 7'd107;

    reg        active;
    reg        strobed;
    reg  [6:0] count;

    wire [6:0] next = count + 7'd1;
    wire       last = count == (strobed ? STROBE_END : WORD_END);

    // A cut drops the strobe of the word starting or in progress, as long as
    // the strobe has not begun. The word itself runs to its end, so the IC
    // holds a beam select that only a later strobed word can apply.
    wire       cut_start = !active && start && with_strobe && cut;
    wire       cut_running = active && strobed && cut && count < 7'd102;

    assign busy = active;
    assign done = active && last;
    assign data_take = active && next == DATA_EDGE;
    assign dropped = cut_start || cut_running;

    always @(posedge clk or posedge rst)
        if (rst) begin
            active <= 1'b0;
            strobed <= 1'b0;
            count <= 7'd0;
            sclk <= 4'h0;
            cs_n <= 4'hF;
            strobe <= 1'b0;
        end else if (!active) begin
            if (start) begin
                active <= 1'b1;
                strobed <= with_strobe && !cut;
                count <= 7'd0;
                cs_n <= 4'h0;
            end
        end else begin
            count <= next;
            if (last)
                active <= 1'b0;
            if (cut_running)
                strobed <= 1'b0;
            sclk <= {4{next < CLOCK_END && next[1]}};
            if (next == SELECT_END)
                cs_n <= 4'hF;
            // the ODDRX1F adds one edge, so the pad is high from 104 to 107
            strobe <= strobed && next >= 7'd103 && next <= 7'd106;
        end

    // Shift registers
    // The data field is loaded when the head has gone out, which lets the
    // sequencer pick a beam as late as possible.
    genvar s;
    generate
        for (s = 0; s < 4; s = s + 1) begin : g_master
            reg [23:0] shift;

            always @(posedge clk or posedge rst)
                if (rst)
                    shift <= 24'd0;
                else if (!active) begin
                    if (start)
                        shift <= {head, 6'd0};
                end else if (next == DATA_EDGE)
                    shift <= {data[6 * s +: 6], 18'd0};
                else if (next[1:0] == 2'd0 && next < CLOCK_END)
                    shift <= {shift[22:0], 1'b0};
                else if (next == CLOCK_END)
                    shift <= 24'd0;

            assign mosi[s] = shift[23];
        end
    endgenerate

endmodule
`default_nettype wire
