// Dual-clock FIFO with Gray-coded pointers. Both sides are held empty while
// either side is in reset, because each reset is also synchronized into the
// other side by the caller (write_rst and read_rst must both cover a reset of
// either domain).
`default_nettype none
module bte_async_fifo #(
    parameter WIDTH = 24,
    parameter DEPTH_LOG2 = 4
) (
    input  wire                  write_clk,
    input  wire                  write_rst,
    input  wire                  write_enable,
    input  wire [WIDTH-1:0]      write_data,
    output wire                  full,
    output wire [DEPTH_LOG2:0]   write_level,

    input  wire                  read_clk,
    input  wire                  read_rst,
    input  wire                  read_enable,
    output wire [WIDTH-1:0]      read_data,
    output wire                  empty,
    output wire [DEPTH_LOG2:0]   read_level
);

    localparam N = DEPTH_LOG2;

    function [N:0] to_gray(input [N:0] b);
        to_gray = b ^ (b >> 1);
    endfunction

    function [N:0] from_gray(input [N:0] g);
        integer i;
        begin
            from_gray[N] = g[N];
            for (i = N - 1; i >= 0; i = i - 1)
                from_gray[i] = from_gray[i + 1] ^ g[i];
        end
    endfunction

    reg [WIDTH-1:0] memory [0:(1<<N)-1];

    reg  [N:0] write_bin, write_gray;
    reg  [N:0] read_bin, read_gray;

    // write side
    (* async_reg = "true" *) reg [N:0] read_gray_w1, read_gray_w2;
    wire [N:0] read_bin_w = from_gray(read_gray_w2);
    wire       do_write = write_enable && !full;

    // The full flag is a register. The write enable of the LUT RAM may be
    // placed far from the pointers, and a compare behind it would put two
    // long routes and the compare into one write cycle. The flag takes the
    // read pointer a cycle older than the compare would, so it can stay set
    // a cycle longer, which only holds back a write into a FIFO that is
    // being read while it is full.
    reg        full_flag;
    wire [N:0] read_full = {~read_gray_w2[N:N-1], read_gray_w2[N-2:0]};
    wire       full_if_write = to_gray(write_bin + 1'b1) == read_full;
    wire       full_if_hold = write_gray == read_full;

    assign write_level = write_bin - read_bin_w;
    assign full = full_flag;

    always @(posedge write_clk)
        if (do_write)
            memory[write_bin[N-1:0]] <= write_data;

    always @(posedge write_clk or posedge write_rst)
        if (write_rst) begin
            write_bin <= 0;
            write_gray <= 0;
            read_gray_w1 <= 0;
            read_gray_w2 <= 0;
            full_flag <= 1'b0;
        end else begin
            read_gray_w1 <= read_gray;
            read_gray_w2 <= read_gray_w1;
            full_flag <= do_write ? full_if_write : full_if_hold;
            if (do_write) begin
                write_bin <= write_bin + 1'b1;
                write_gray <= to_gray(write_bin + 1'b1);
            end
        end

    // read side
    (* async_reg = "true" *) reg [N:0] write_gray_r1, write_gray_r2;
    wire [N:0] write_bin_r = from_gray(write_gray_r2);

    assign read_level = write_bin_r - read_bin;
    assign empty = (read_gray == write_gray_r2);
    assign read_data = memory[read_bin[N-1:0]];

    always @(posedge read_clk or posedge read_rst)
        if (read_rst) begin
            read_bin <= 0;
            read_gray <= 0;
            write_gray_r1 <= 0;
            write_gray_r2 <= 0;
        end else begin
            write_gray_r1 <= write_gray;
            write_gray_r2 <= write_gray_r1;
            if (read_enable && !empty) begin
                read_bin <= read_bin + 1'b1;
                read_gray <= to_gray(read_bin + 1'b1);
            end
        end

endmodule
`default_nettype wire
