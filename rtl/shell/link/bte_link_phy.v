// Weight link output stage. The mem word is held in a register beside the
// pads and taken into the link domain on the link edge halfway through each
// mem cycle, then sent over two link cycles, two bits per lane per cycle
// through ODDRX1F. mem and link come from the same PLL, so word_mem to
// lane_bits is a single-cycle related-clock path with a 4 ns budget, and
// phase_mem to phase_fall one with 2 ns. They are the only data crossings here.
`default_nettype none
module bte_link_phy (
    input  wire        mem_clk,
    input  wire        mem_rst,
    input  wire [15:0] word,

    input  wire        link_clk,
    input  wire        link_rst,
    input  wire        link90_clk,

    output wire [3:0]  link_d,
    output wire        link_clk_out
);

    localparam [15:0] IDLE = 16'hCCCC;

    // mem side launch registers
    reg [15:0] word_mem;
    reg        phase_mem;
    wire       phase_rst;

    always @(posedge mem_clk or posedge mem_rst)
        if (mem_rst)
            word_mem <= IDLE;
        else
            word_mem <= word;

    // Reset the phase toggle from link only. A mem reset would stop it at an
    // arbitrary link edge and could shift the bit phase of the idle pattern.
    bte_reset_sync phase_reset_sync (.clk(mem_clk), .rst_in(link_rst), .rst_out(phase_rst));

    always @(posedge mem_clk or posedge phase_rst)
        if (phase_rst)
            phase_mem <= 1'b0;
        else
            phase_mem <= ~phase_mem;

    // The phase toggle is taken on the falling link edge, 2 ns after the mem
    // edge, because a rising link edge that coincides with the mem edge would
    // need more hold margin than the skew between the two clock trees leaves.
    // Phase_seen then changes only on the link edge halfway through a mem
    // cycle, so a changed pair means the next link edge starts the second
    // half. We otherwise alternate on our own, which keeps the bit phase while
    // mem is held in reset.
    reg        phase_fall;

    always @(negedge link_clk or posedge link_rst)
        if (link_rst)
            phase_fall <= 1'b0;
        else
            phase_fall <= phase_mem;

    reg        phase_seen, phase_last, loaded;
    reg [15:0] lane_bits;
    wire       load = !loaded && (phase_seen == phase_last);

    always @(posedge link_clk or posedge link_rst)
        if (link_rst) begin
            phase_seen <= 1'b0;
            phase_last <= 1'b0;
            loaded <= 1'b0;
            lane_bits <= IDLE;
        end else begin
            phase_seen <= phase_fall;
            phase_last <= phase_seen;
            loaded <= load;
            if (load)
                lane_bits <= word_mem;
            else
                lane_bits <= {lane_bits[13:12], 2'b00, lane_bits[9:8], 2'b00,
                              lane_bits[5:4], 2'b00, lane_bits[1:0], 2'b00};
        end

    // data lanes, highest bit first
    genvar l;
    generate
        for (l = 0; l < 4; l = l + 1) begin : lane
            ODDRX1F out (
                .SCLK(link_clk),
                .RST(1'b0),
                .D0(lane_bits[4*l+3]),
                .D1(lane_bits[4*l+2]),
                .Q(link_d[l])
            );
        end
    endgenerate

    // clock lane, 90 degrees late
    ODDRX1F clock_out (
        .SCLK(link90_clk),
        .RST(1'b0),
        .D0(1'b1),
        .D1(1'b0),
        .Q(link_clk_out)
    );

endmodule
`default_nettype wire
