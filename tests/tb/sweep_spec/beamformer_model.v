// Beamformer IC model: SPI mode 0 words, beam memory and load strobe, with the IC timing assumed in the interface specification
`timescale 1ns / 1ps
`default_nettype none

module beamformer_model #(
    parameter integer INDEX = 0
) (
    input  wire sclk,
    input  wire mosi,
    input  wire cs_n,
    input  wire load
);

    // assumed IC figures in ns
    localparam real SCLK_PERIOD = 20.0;
    localparam real MOSI_SETUP = 5.0;
    localparam real MOSI_HOLD = 5.0;
    localparam real CS_TO_SCLK = 10.0;
    localparam real SCLK_TO_CS = 10.0;
    localparam real CS_HIGH = 40.0;
    localparam real CS_TO_STROBE = 40.0;
    localparam real STROBE_WIDTH = 20.0;

    integer errors = 0;

    task fail(input [8*80-1:0] text);
        begin
            errors = errors + 1;
            if (errors <= 20)
                $display("%0.1f ns BEAMFORMER %0d ERROR: %0s", $realtime, INDEX, text);
        end
    endtask

    reg [23:0] shift = 24'd0;
    integer    edges = 0;
    realtime   cs_fall = -1000.0;
    realtime   cs_rise = -1000.0;
    realtime   sclk_rise = -1000.0;
    realtime   sclk_fall = -1000.0;
    realtime   mosi_change = -1000.0;
    realtime   load_rise = -1000.0;

    // words taken, for the testbench
    reg [23:0] word = 24'd0;
    integer    words = 0;
    integer    dropped = 0;
    event      took;

    // beam memory and state
    reg [5:0] phase [0:1023];
    reg [5:0] gain [0:1023];
    reg       held = 1'b0;
    reg [5:0] held_beam = 6'd0;
    reg [5:0] beam = 6'd0;
    reg       beam_known = 1'b0;
    integer   strobes = 0;

    always @(mosi) begin
        mosi_change = $realtime;
        if (!cs_n && $realtime - sclk_rise < MOSI_HOLD)
            fail("MOSI changed inside the hold time");
    end

    always @(negedge cs_n) begin
        cs_fall = $realtime;
        if ($realtime - cs_rise < CS_HIGH && $realtime > 100.0)
            fail("CS_N high shorter than 40 ns between words");
        if (sclk !== 1'b0)
            fail("SCLK not low when CS_N falls");
        shift = 24'd0;
        edges = 0;
    end

    always @(posedge sclk) begin
        if (cs_n === 1'b0) begin
            if ($realtime - sclk_rise < SCLK_PERIOD)
                fail("SCLK period below 20 ns");
            if ($realtime - cs_fall < CS_TO_SCLK)
                fail("first SCLK edge within 10 ns of CS_N falling");
            if ($realtime - mosi_change < MOSI_SETUP)
                fail("MOSI changed inside the setup time");
            if (mosi !== 1'b0 && mosi !== 1'b1)
                fail("MOSI unknown at a rising SCLK edge");
            shift = {shift[22:0], mosi};
            edges = edges + 1;
        end
        sclk_rise = $realtime;
    end

    always @(negedge sclk)
        sclk_fall = $realtime;

    always @(posedge cs_n) begin
        cs_rise = $realtime;
        if ($realtime > 100.0) begin
            if (edges == 24) begin
                if ($realtime - sclk_fall < SCLK_TO_CS)
                    fail("CS_N rose within 10 ns of the last SCLK edge");
                word = shift;
                words = words + 1;
                case (shift[23:16])
                    8'h01: begin
                        held = 1'b1;
                        held_beam = shift[5:0];
                    end
                    8'h02: phase[shift[15:6]] = shift[5:0];
                    8'h03: gain[shift[15:6]] = shift[5:0];
                    default: fail("unknown command");
                endcase
                -> took;
            end else begin
                dropped = dropped + 1;
            end
        end
    end

    always @(posedge load) begin
        load_rise = $realtime;
        strobes = strobes + 1;
        if ($realtime - cs_rise < CS_TO_STROBE)
            fail("strobe within 40 ns of CS_N rising");
        if (held) begin
            beam = held_beam;
            beam_known = 1'b1;
            held = 1'b0;
        end
    end

    always @(negedge load)
        if ($realtime - load_rise < STROBE_WIDTH)
            fail("strobe narrower than 20 ns");

endmodule
`default_nettype wire
