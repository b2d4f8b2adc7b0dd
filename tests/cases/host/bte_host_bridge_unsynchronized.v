// Bridge handshake without the reset synchronizers, a bad input that the bridge testbench must reject
`default_nettype none
module bte_host_bridge #(
    parameter LEVELS = 8,
    parameter EVENTS = 1,
    parameter [LEVELS-1:0] LEVEL_RESET = {LEVELS{1'b0}}
) (
    input  wire              source_clk,
    input  wire              source_rst,
    input  wire [LEVELS-1:0] levels,
    input  wire [EVENTS-1:0] events,

    input  wire              clk,
    input  wire              rst,
    output reg  [LEVELS-1:0] level_out,
    output reg  [EVENTS-1:0] event_out
);

    // source side
    reg              request;
    reg [EVENTS-1:0] pending;
    reg [LEVELS-1:0] held_levels;
    reg [EVENTS-1:0] held_events;
    reg              acknowledge;
    wire             acknowledge_seen;

    bte_sync_bit acknowledge_sync (.clk(source_clk), .rst(source_rst), .d(acknowledge), .q(acknowledge_seen));

    always @(posedge source_clk or posedge source_rst)
        if (source_rst) begin
            request <= 1'b0;
            pending <= {EVENTS{1'b0}};
        end else if (acknowledge_seen == request) begin
            held_levels <= levels;
            held_events <= pending | events;
            pending <= {EVENTS{1'b0}};
            request <= ~request;
        end else begin
            pending <= pending | events;
        end

    // reg side
    wire request_seen;

    bte_sync_bit request_sync (.clk(clk), .rst(rst), .d(request), .q(request_seen));

    always @(posedge clk or posedge rst)
        if (rst) begin
            acknowledge <= 1'b0;
            level_out <= LEVEL_RESET;
            event_out <= {EVENTS{1'b0}};
        end else begin
            event_out <= {EVENTS{1'b0}};
            if (request_seen != acknowledge) begin
                level_out <= held_levels;
                event_out <= held_events;
                acknowledge <= request_seen;
            end
        end

endmodule
`default_nettype wire
