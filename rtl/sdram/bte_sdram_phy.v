// SDRAM pad cells: forwarded clock, falling-edge launch of every output, falling-edge read capture
`default_nettype none
module bte_sdram_phy (
    input  wire        clk,
    input  wire        lead_clk,

    input  wire        cke,
    input  wire [3:0]  command,
    input  wire [1:0]  bank,
    input  wire [12:0] address,
    input  wire [3:0]  dqm,
    input  wire [31:0] dq_out,
    input  wire        dq_oe,
    output reg  [31:0] dq_in,

    output wire        sd_clk,
    output wire        sd_cke,
    output wire        sd_cs_n,
    output wire        sd_ras_n,
    output wire        sd_cas_n,
    output wire        sd_we_n,
    output wire [1:0]  sd_ba,
    output wire [12:0] sd_a,
    output wire [3:0]  sd_dqm,
    inout  wire [31:0] sd_dq
);

    // sd_clk rises with lead_clk, 0.75 ns before mem. Each output cell sends
    // last cycle's value while mem is high and the new value while it is low,
    // so every pin changes on the falling edge of mem, 3.25 ns before the
    // SDRAM's sampling edge. The lead moves the read data earlier, into the
    // falling-edge capture below (see the SDRAM budget).
    ODDRX1F clock_out (.SCLK(lead_clk), .RST(1'b0), .D0(1'b1), .D1(1'b0), .Q(sd_clk));

    wire [55:0] now = {cke, command, bank, address, dqm, dq_out};
    wire [55:0] pins;

    // The previous value has no reset. A reset then only changes the pins on
    // a falling edge, never on the SDRAM's sampling edge.
    reg  [55:0] previous;

    always @(posedge clk)
        previous <= now;

    genvar i;
    generate
        for (i = 0; i < 56; i = i + 1) begin : pad
            ODDRX1F out (.SCLK(clk), .RST(1'b0), .D0(previous[i]), .D1(now[i]), .Q(pins[i]));
        end
    endgenerate

    assign {sd_cke, sd_cs_n, sd_ras_n, sd_cas_n, sd_we_n, sd_ba, sd_a, sd_dqm} = pins[55:32];
    // The output enable takes the same path as the low half of an output
    // cell, a rising edge then a falling edge. A reset that releases DQ
    // therefore does so together with DQM going high.
    reg drive_next, drive;

    always @(posedge clk)
        drive_next <= dq_oe;

    always @(negedge clk)
        drive <= drive_next;

    assign sd_dq = drive ? pins[31:0] : 32'bz;

    // read capture in the input cells on the falling edge
    (* syn_useioff = 1 *) reg [31:0] dq_fall;
    reg [31:0] dq_held;

    // nextpnr times an input cell register as if it were clocked on the
    // rising edge, whatever its clock inversion, so a hop from it onto the
    // rising edge would be checked against a whole period instead of half.
    // The first hop therefore stays on the falling edge, where the tool's
    // bound is the stricter one. The half-period hop onto the rising edge
    // follows between two fabric registers that the floorplan keeps in the
    // SDRAM region, and dq_in then has a whole period to reach read_data,
    // which sits beside the host port.
    always @(negedge clk) begin
        dq_fall <= sd_dq;
        dq_held <= dq_fall;
    end

    always @(posedge clk)
        dq_in <= dq_held;

endmodule
`default_nettype wire
