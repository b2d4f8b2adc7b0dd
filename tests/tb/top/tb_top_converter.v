// One dual converter's LVDS output, replaying a sample file
`timescale 1ns / 1ps
`default_nettype none
module tb_top_converter #(
    parameter CHAIN = 0,
    parameter real START = 5.0,
    parameter real OFFSET = 0.0,
    parameter real WANDER = 0.25,
    parameter real WANDER_PERIOD = 13000.0,
    parameter MAX_SAMPLES = 65536
) (
    input  wire       stop,
    input  wire       skip_pulse,
    input  wire       late,
    output reg        dco,
    output reg        fco,
    output reg  [3:0] lanes
);

    // The converter is clocked from the board reference, so bit k always
    // leaves at START + k BIT. Only the phase wanders, and a stopped lane
    // clock does not hold up the samples.
    localparam real BIT = 10.0 / 6.0;

    reg [23:0] samples [0:MAX_SAMPLES-1];
    reg [8*256-1:0] directory;
    integer count;
    integer i;

    initial begin
        for (i = 0; i < MAX_SAMPLES; i = i + 1)
            samples[i] = 24'd0;
        if (!$value$plusargs("stim=%s", directory) || !$value$plusargs("samples=%d", count)) begin
            $display("TB ERROR converter %0d: +stim and +samples are needed", CHAIN);
            $finish;
        end
        $readmemh($sformatf("%0s/conv%0d.hex", directory, CHAIN), samples);
    end

    // bit clock with fixed offset and slow wander
    integer bit_count = 0;
    integer sample_index;
    integer position;
    integer missing = 0;
    reg     phase = 1'b0;
    reg     parked = 1'b0;
    real target;
    reg [11:0] value_i, value_q;

    always @(posedge skip_pulse)
        missing = 2;

    initial begin
        dco = 1'b0;
        fco = 1'b0;
        lanes = 4'd0;
        #1;
        forever begin
            target = START + OFFSET + (late ? 10.0 : 0.0) + bit_count * BIT
                     + WANDER * $sin(6.283185307179586 * bit_count * BIT / WANDER_PERIOD);
            if (target > $realtime)
                #(target - $realtime);

            sample_index = bit_count / 6;
            position = bit_count % 6;
            if (sample_index < count) begin
                value_i = samples[sample_index][23:12];
                value_q = samples[sample_index][11:0];
            end else begin
                value_i = 12'd0;
                value_q = 12'd0;
            end

            // lanes {Q1, Q0, I1, I0}, lane 0 of a channel carries D[11:6], MSB first
            fco = (position < 3);
            lanes = {value_q[5 - position], value_q[11 - position],
                     value_i[5 - position], value_i[11 - position]};

            // dco edge in the middle of the bit. A stopped lane clock parks low
            // and comes back on a rising edge of its own phase, so its edges
            // keep their place among the bits, as the converter's clock does.
            #(BIT / 2.0);
            if (missing > 0)
                missing = missing - 1;
            else
                phase = !phase;
            if (!phase)
                parked = stop;
            dco = parked ? 1'b0 : phase;
            bit_count = bit_count + 1;
        end
    end

endmodule
`default_nettype wire
