// Converter control SPI master on reg. Each command sends one 24-bit mode-0
// frame to the converter it names, one bit every four reg cycles with SCLK
// high in the last two, and a command that arrives during a frame is refused.
// MISO, shared by the four converters, is taken through a synchronizer one
// reg cycle before each falling SCLK edge, 60 ns after the bit was launched.
`default_nettype none
module bte_conv_spi (
    input  wire        clk,
    input  wire        rst,

    input  wire        start,
    input  wire [25:0] command,
    output reg         busy,
    output reg         done,
    output reg  [7:0]  read_data,
    output reg         read_valid,
    output reg         rejected,

    output reg         sclk,
    output reg         mosi,
    output reg  [3:0]  cs_n,
    input  wire        miso
);

    localparam [6:0] LAST_FALL = 7'd96;
    localparam [6:0] FIRST_READ = 7'd69;
    localparam [6:0] LAST_READ = 7'd97;
    localparam [6:0] DESELECT = 7'd98;
    localparam [6:0] FINISH = 7'd100;

    reg  [6:0]  cycle;
    reg  [22:0] frame;
    reg         reading;
    reg  [7:0]  received;
    wire        miso_seen;
    wire [6:0]  next = cycle + 7'd1;

    bte_sync_bit miso_sync (.clk(clk), .rst(rst), .d(miso), .q(miso_seen));

    always @(posedge clk or posedge rst)
        if (rst) begin
            busy <= 1'b0;
            done <= 1'b0;
            read_data <= 8'd0;
            read_valid <= 1'b0;
            rejected <= 1'b0;
            sclk <= 1'b0;
            mosi <= 1'b0;
            cs_n <= 4'b1111;
            cycle <= 7'd0;
            frame <= 23'd0;
            reading <= 1'b0;
            received <= 8'd0;
        end else begin
            done <= 1'b0;

            if (!busy) begin
                if (start) begin
                    busy <= 1'b1;
                    read_valid <= 1'b0;
                    rejected <= 1'b0;
                    cycle <= 7'd0;
                    cs_n <= ~(4'b0001 << command[25:24]);
                    mosi <= command[23];
                    frame <= command[22:0];
                    reading <= command[23];
                end
            end else begin
                if (start)
                    rejected <= 1'b1;
                cycle <= next;

                // clock and data
                if (next[1:0] == 2'd2 && next < LAST_FALL)
                    sclk <= 1'b1;
                if (next[1:0] == 2'd0) begin
                    sclk <= 1'b0;
                    mosi <= next < LAST_FALL && frame[22];
                    frame <= {frame[21:0], 1'b0};
                end

                // data bits of a read, two cycles after the first flop took them
                if (next[1:0] == 2'd1 && next >= FIRST_READ && next <= LAST_READ)
                    received <= {received[6:0], miso_seen};

                if (next == DESELECT)
                    cs_n <= 4'b1111;

                if (next == FINISH) begin
                    busy <= 1'b0;
                    done <= 1'b1;
                    if (reading) begin
                        read_data <= received;
                        read_valid <= 1'b1;
                    end
                end
            end
        end

endmodule
`default_nettype wire
