// The four converters' control ports on the shared SPI bus, logging every frame
`timescale 1ns / 1ps
`default_nettype none
module tb_top_conv_spi (
    input  wire       sclk,
    input  wire       mosi,
    input  wire [3:0] cs_n,
    output wire       miso,
    output integer    frames
);

    // MISO changes 15 ns after the falling SCLK edge, inside the assumed 20 ns
    localparam real MISO_DELAY = 15.0;

    reg [8*256-1:0] directory;
    integer file;

    // register files, 32K registers of 8 bits for each converter
    reg [7:0] registers [0:4*32768-1];
    integer i;

    initial begin
        frames = 0;
        for (i = 0; i < 4 * 32768; i = i + 1)
            registers[i] = (i * 37 + i / 32768 * 101 + 11) & 8'hFF;
        if (!$value$plusargs("out=%s", directory)) begin
            $display("TB ERROR converter SPI: no +out directory");
            $finish;
        end
        file = $fopen($sformatf("%0s/conv_spi.log", directory), "w");
    end

    // one frame at a time, of the converter whose CS_N is low
    integer    selected = -1;
    integer    bits = 0;
    reg [23:0] frame = 24'd0;
    reg [7:0]  value = 8'd0;
    reg        reading = 1'b0;
    reg        driving = 1'b0;
    reg        miso_bit = 1'b0;
    realtime   fell = 0.0, first_rise = 0.0, last_rise = 0.0, last_fall = 0.0, last_change = 0.0;
    realtime   setup = 1.0e9, hold = 1.0e9;
    integer    faults = 0;

    assign miso = driving ? miso_bit : 1'b0;

    // the pins settle from their power-up values first
    reg watching = 1'b0;

    initial
        #100 watching = 1'b1;

    always @(cs_n)
        if (watching) begin
            if (selected < 0 && cs_n != 4'hF) begin
                if (cs_n == 4'hE || cs_n == 4'hD || cs_n == 4'hB || cs_n == 4'h7) begin
                    selected = (cs_n == 4'hE) ? 0 : (cs_n == 4'hD) ? 1 : (cs_n == 4'hB) ? 2 : 3;
                    bits = 0;
                    reading = 1'b0;
                    fell = $realtime;
                    setup = 1.0e9;
                    hold = 1.0e9;
                    if (sclk)
                        faults = faults + 1;
                end else
                    faults = faults + 1;
            end else if (selected >= 0 && cs_n[selected]) begin
                driving = 1'b0;
                if (cs_n != 4'hF)
                    faults = faults + 1;
                if (bits == 24 && !frame[23])
                    registers[selected * 32768 + frame[22:8]] = frame[7:0];
                $fdisplay(file, "N %0.3f %0.3f %0d %0d %06h %02h %0.3f %0.3f %0.3f %0.3f %0d", fell, $realtime,
                          selected, bits, frame, value, first_rise - fell, last_fall - fell, setup, hold, faults);
                frames = frames + 1;
                faults = 0;
                selected = -1;
            end
        end

    always @(posedge sclk)
        if (selected >= 0) begin
            if ($realtime - last_change < setup)
                setup = $realtime - last_change;
            if (bits == 0)
                first_rise = $realtime;
            last_rise = $realtime;
            frame = {frame[22:0], mosi};
            bits = bits + 1;
            if (bits == 16) begin
                reading = frame[15];
                value = registers[selected * 32768 + frame[14:0]];
            end
        end

    always @(mosi)
        if (selected >= 0) begin
            last_change = $realtime;
            if (bits > 0 && $realtime - last_rise < hold)
                hold = $realtime - last_rise;
        end else
            last_change = $realtime;

    // a read puts the register value on MISO for the last eight bits
    always @(negedge sclk)
        if (selected >= 0) begin
            last_fall = $realtime;
            if (reading && bits >= 16 && bits < 24) begin
                driving <= #(MISO_DELAY) 1'b1;
                miso_bit <= #(MISO_DELAY) value[23 - bits];
            end
        end

endmodule
`default_nettype wire
