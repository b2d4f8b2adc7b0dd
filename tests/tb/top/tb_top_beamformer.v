// Four beamformer ICs on their SPI masters and load strobes, logging every word and strobe
`timescale 1ns / 1ps
`default_nettype none
module tb_top_beamformer (
    input  wire        proc_clk,
    input  wire [31:0] x_index,
    input  wire [3:0]  sclk,
    input  wire [3:0]  mosi,
    input  wire [3:0]  cs_n,
    input  wire [3:0]  load,
    output integer     words,
    output integer     strobes,
    output integer     faults
);

    reg [8*256-1:0] directory;
    integer file;

    initial begin
        words = 0;
        strobes = 0;
        faults = 0;
        if (!$value$plusargs("out=%s", directory)) begin
            $display("TB ERROR beamformer: no +out directory");
            $finish;
        end
        file = $fopen($sformatf("%0s/beamformer.log", directory), "w");
    end

    // The strobes leave from output registers on proc, so every change must
    // fall on a rising proc edge.
    realtime last_edge = -1.0;

    always @(posedge proc_clk)
        last_edge = $realtime;

    // the pins settle from their power-up values first
    reg watching = 1'b0;

    initial
        #100 watching = 1'b1;

    // SPI slaves, mode 0, the word taken when CS_N rises after exactly 24 bits
    reg [23:0] shift [0:3];
    integer    bits [0:3];
    reg [3:0]  previous_sclk = 4'h0;
    reg [3:0]  previous_cs_n = 4'hF;
    integer    s;

    initial
        for (s = 0; s < 4; s = s + 1) begin
            shift[s] = 24'd0;
            bits[s] = 0;
        end

    always @(sclk or cs_n) begin
        for (s = 0; s < 4; s = s + 1) begin
            if (previous_cs_n[s] && !cs_n[s])
                bits[s] = 0;
            if (!previous_sclk[s] && sclk[s] && !cs_n[s]) begin
                shift[s] = {shift[s][22:0], mosi[s]};
                bits[s] = bits[s] + 1;
            end
            if (!previous_cs_n[s] && cs_n[s] && watching) begin
                $fdisplay(file, "B %0.3f %0d %0d %0d %06h", $realtime, x_index, s, bits[s], shift[s]);
                if (bits[s] == 24)
                    words = words + 1;
            end
        end
        previous_sclk = sclk;
        previous_cs_n = cs_n;
    end

    // load strobes, with the sample index of the first cycle they are high
    reg [3:0] previous_load = 4'h0;
    reg [3:0] value;
    realtime  changed;

    always @(load) begin
        // The four bits may arrive one by one within the time step, so they
        // are read once it has settled.
        changed = $realtime;
        #0.5;
        value = load;
        if (watching) begin
            if (value !== 4'h0 && value !== 4'hF) begin
                faults = faults + 1;
                $fdisplay(file, "F %0.3f %0d strobes apart %b", changed, x_index, value);
            end
            if (changed != last_edge) begin
                faults = faults + 1;
                $fdisplay(file, "F %0.3f %0d strobe change off the proc edge %b", changed, x_index, value);
            end
            if (value == 4'hF && previous_load == 4'h0) begin
                strobes = strobes + 1;
                $fdisplay(file, "T %0.3f %0d", changed, x_index);
            end else if (value == 4'h0 && previous_load == 4'hF)
                $fdisplay(file, "t %0.3f %0d", changed, x_index);
        end
        previous_load = value;
    end

endmodule
`default_nettype wire
