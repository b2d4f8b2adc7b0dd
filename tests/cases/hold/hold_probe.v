// Small image for the hold check: PLL outputs, a converter gearbox, a link output and a LUT RAM
`default_nettype none
module hold_probe (
    input  wire       ref_clk,
    input  wire       conv_dco,
    input  wire       conv_lane,
    output wire       link_clk,
    output wire [1:0] status_led
);
    wire mem_clk, link_clock, link90_clk, lock;

    EHXPLLL #(
        .CLKI_DIV(4), .CLKFB_DIV(5), .FEEDBK_PATH("CLKOP"),
        .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(4), .CLKOP_CPHASE(3), .CLKOP_FPHASE(0),
        .CLKOS_ENABLE("ENABLED"), .CLKOS_DIV(2), .CLKOS_CPHASE(1), .CLKOS_FPHASE(0),
        .CLKOS2_ENABLE("ENABLED"), .CLKOS2_DIV(2), .CLKOS2_CPHASE(1), .CLKOS2_FPHASE(4)
    ) pll (
        .CLKI(ref_clk), .CLKFB(mem_clk), .RST(1'b0), .STDBY(1'b0),
        .PHASESEL0(1'b0), .PHASESEL1(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0),
        .PHASELOADREG(1'b0), .PLLWAKESYNC(1'b0),
        .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
        .CLKOP(mem_clk), .CLKOS(link_clock), .CLKOS2(link90_clk), .LOCK(lock)
    );

    // mem counter, LUT RAM and the word for the link
    reg [7:0] count = 0;
    reg [3:0] table_memory [0:15];
    reg [3:0] table_word = 0;
    reg [1:0] word = 0;

    always @(posedge mem_clk) begin
        count <= count + 1'b1;
        table_memory[count[3:0]] <= count[7:4] ^ count[3:0];
        table_word <= table_memory[count[7:4]];
        word <= table_word[1:0] ^ count[1:0];
    end

    // related mem to link stage
    reg [1:0] lane_bits = 0;

    always @(posedge link_clock)
        lane_bits <= word;

    ODDRX1F link_out (.SCLK(link_clock), .RST(1'b0), .D0(lane_bits[1]), .D1(lane_bits[0]), .Q(link_clk));

    // converter gearbox
    wire edge_clock, conv_clk;
    wire [3:0] bits;
    reg slip = 0;
    reg [3:0] samples = 0;

    ECLKSYNCB edge_sync (.ECLKI(conv_dco), .STOP(1'b0), .ECLKO(edge_clock));
    CLKDIVF #(.DIV("2.0")) divider (.CLKI(edge_clock), .RST(1'b0), .ALIGNWD(1'b0), .CDIVX(conv_clk));
    IDDRX2F deserializer (.D(conv_lane), .SCLK(conv_clk), .ECLK(edge_clock), .RST(1'b0), .ALIGNWD(slip),
                          .Q0(bits[0]), .Q1(bits[1]), .Q2(bits[2]), .Q3(bits[3]));

    always @(posedge conv_clk) begin
        samples <= bits;
        slip <= samples == 4'b1010;
    end

    assign status_led[0] = ^samples;

`ifdef PROBE
    // The capture clock of probe_capture runs through a LUT chain, so it
    // arrives well after the launch edge and the single-LUT data path misses hold.
    wire [19:0] late_clock;

    genvar i;
    generate
        for (i = 0; i < 20; i = i + 1) begin : chain
            (* keep *) LUT4 #(.INIT(16'haaaa)) delay (.A(i == 0 ? mem_clk : late_clock[i-1]), .B(1'b0), .C(1'b0), .D(1'b0),
                                                      .Z(late_clock[i]));
        end
    endgenerate

    reg probe_launch = 0, probe_capture = 0;

    always @(posedge mem_clk)
        probe_launch <= ~probe_launch;

    always @(posedge late_clock[19])
        probe_capture <= probe_launch;

    assign status_led[1] = probe_capture;
`else
    assign status_led[1] = word[0];
`endif
endmodule
