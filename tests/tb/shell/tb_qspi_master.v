// QSPI master for the host-port testbenches, mode 0 at 12.5 MHz
`timescale 1ns/1ps
`default_nettype none
module tb_qspi_master (
    output reg        sck,
    output reg        cs_n,
    input  wire [3:0] io_in,
    output reg  [3:0] io_drive,
    output reg        io_drive_enable
);

    initial begin
        sck = 1'b0;
        cs_n = 1'b1;
        io_drive = 4'h0;
        io_drive_enable = 1'b0;
    end

    // One transaction, IO changed 38 ns before each rising SCK edge and
    // engine nibbles taken on the rising edge.
    task access;
        input  [7:0]  command;
        input  [15:0] address;
        input  [31:0] write_value;
        output [31:0] read_value;
        reg    [3:0]  nibbles [0:13];
        reg           reading;
        integer       clocks, i;
        begin
            reading = command == 8'h0B;
            clocks = reading ? 16 : 14;
            nibbles[0] = command[7:4];
            nibbles[1] = command[3:0];
            for (i = 0; i < 4; i = i + 1)
                nibbles[2 + i] = address[15 - 4*i -: 4];
            for (i = 0; i < 8; i = i + 1)
                nibbles[6 + i] = write_value[31 - 4*i -: 4];
            read_value = 32'd0;

            cs_n = 1'b0;
            io_drive_enable = 1'b1;
            io_drive = nibbles[0];
            #40;
            for (i = 0; i < clocks; i = i + 1) begin
                sck = 1'b1;
                if (reading && i >= 8)
                    read_value = {read_value[27:0], io_in};
                #40 sck = 1'b0;
                #2;
                if (i + 1 < clocks) begin
                    if (reading && i + 1 >= 6)
                        io_drive_enable = 1'b0;
                    else
                        io_drive = nibbles[i + 1];
                end
                #38;
            end
            cs_n = 1'b1;
            io_drive_enable = 1'b0;
            #81;
        end
    endtask

    task write;
        input [15:0] address;
        input [31:0] data;
        reg   [31:0] unused;
        access(8'h02, address, data, unused);
    endtask

    task read;
        input  [15:0] address;
        output [31:0] data;
        access(8'h0B, address, 32'd0, data);
    endtask

endmodule
`default_nettype wire
