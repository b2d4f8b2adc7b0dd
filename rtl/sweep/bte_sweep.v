// Sweep sequencer. While the receive front is locked we give every symbol of
// the frame a slot: a beam-select write to all four beamformers followed by a
// load strobe STROBE_LEAD samples ahead of the symbol's predicted cyclic
// prefix, taking the serving beam for symbols 0 to 4 and the front's sweep
// beam after that. A serving write is made only in symbol 0's slot or a
// sweep symbol's, never between the pilots. The frame in which lock is lost keeps the serving beam in
// every slot, and unlocked we only keep the array on the serving beam. A
// codebook load streams the codebook RAM into the beamformers' beam memory
// between slots.
`default_nettype none
module bte_sweep #(
    parameter FRAME_LEN = 10000,
    parameter NSYM = 34
) (
    input  wire        clk,
    input  wire        rst,

    // frame timing from the receive front
    input  wire [15:0] x_index,
    input  wire        frame_strobe,
    input  wire        locked,
    input  wire [5:0]  sweep_beam,

    // configuration, static proc levels
    input  wire        sweep_enable,
    input  wire [23:0] serve_beam,
    input  wire [6:0]  strobe_lead,

    // codebook port on reg
    input  wire        reg_clk,
    input  wire        reg_rst,
    input  wire        codebook_write_enable,
    input  wire [11:0] codebook_write_address,
    input  wire [11:0] codebook_write_data,
    input  wire        codebook_load_toggle,

    // status
    output reg         codebook_loaded,
    output wire        codebook_busy,
    output reg         timed,

    // sweep beam on the array, strobed in its slot on the current timing
    output reg         strobed_sweep,
    output reg  [5:0]  strobed_beam,

    // samples over which the last strobe switches the array
    output reg         switch_valid,
    output reg  [15:0] switch_first,

    // beamformer pads, bank 0
    output wire [3:0]  bf_sclk,
    output wire [3:0]  bf_mosi,
    output wire [3:0]  bf_cs_n,
    output wire [3:0]  bf_load,
    // Nothing is read back from the beamformers, so bf_miso is left unused.
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [3:0]  bf_miso
    /* verilator lint_on UNUSEDSIGNAL */
);

    localparam [7:0] CMD_BEAM = 8'h01;
    localparam [7:0] CMD_PHASE = 8'h02;
    localparam [7:0] CMD_GAIN = 8'h03;

    localparam [15:0] SYMBOL = 16'd288;
    localparam [15:0] STROBE_TO_B0 = 16'd288;
    localparam [15:0] FIRST_CP = 16'd544;
    localparam integer WRAP = FRAME_LEN - 288 * (NSYM - 1);
    localparam integer LAST = NSYM - 1;
    localparam [15:0] WRAP_STEP = WRAP[15:0];
    localparam integer FRAME = FRAME_LEN;
    localparam [15:0] FRAME_STEP = FRAME[15:0];
    localparam [15:0] START_AHEAD = 16'd106;
    localparam [15:0] LOAD_ROOM = 16'd112;
    localparam [6:0]  LEAD_MAX = 7'd100;
    localparam [6:0]  LEAD_RESET = 7'd32;
    localparam [15:0] SWITCH_AHEAD = 16'd9;
    localparam [5:0]  LAST_SYMBOL = LAST[5:0];

    localparam [1:0] KIND_SERVE = 2'd0, KIND_SWEEP = 2'd1, KIND_PHASE = 2'd2, KIND_GAIN = 2'd3;

    // Codebook writes from reg
    // A write crosses in a small FIFO and reaches the RAM on proc, so the RAM
    // has one clock and every write is ordered against the load's reads. At
    // one write per reg cycle the write side sees at most four entries
    // waiting, so the FIFO of eight never fills.
    wire        writes_empty;
    wire [23:0] write_next;
    wire        reg_down;
    reg         written;
    reg  [23:0] written_entry;
    wire        reading;

    // A write due in the cycle of an entry read waits one cycle, because a
    // DP16KD read of the address being written returns an undefined word.
    wire write_now = written && !reading;
    wire write_free = !written || write_now;

    /* verilator lint_off PINCONNECTEMPTY */
    bte_async_fifo #(
        .WIDTH(24),
        .DEPTH_LOG2(3)
    ) writes (
        .write_clk(reg_clk),
        .write_rst(reg_rst),
        .write_enable(codebook_write_enable),
        .write_data({codebook_write_address, codebook_write_data}),
        .full(),
        .write_level(),
        .read_clk(clk),
        .read_rst(reg_down),
        .read_enable(write_free),
        .read_data(write_next),
        .empty(writes_empty),
        .read_level()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // A proc reset leaves the writes alone, so an entry written while proc
    // is in reset is still stored.
    always @(posedge clk or posedge reg_down)
        if (reg_down)
            written <= 1'b0;
        else if (write_free)
            written <= !writes_empty;

    always @(posedge clk)
        if (write_free)
            written_entry <= write_next;

    // Codebook RAM, one EBR per subarray
    wire [47:0] entry;
    reg  [9:0]  load_address;

    genvar s;
    generate
        for (s = 0; s < 4; s = s + 1) begin : g_codebook
            localparam [1:0] SUBARRAY = s;

            bte_codebook_ram u_ram (
                .clk(clk),
                .write_enable(write_now && written_entry[23:22] == SUBARRAY),
                .write_address(written_entry[21:12]),
                .write_data(written_entry[11:0]),
                .read_enable(reading),
                .read_address(load_address),
                .read_data(entry[12 * s +: 12])
            );
        end
    endgenerate

    // Load requests from reg
    wire load_now;
    reg  load_seen;

    // The synchronizer and the last-seen copy run through our own reset, so
    // a flip made while proc is in reset is dropped and one made in the
    // first cycle after it is taken. While reg is in reset its toggle falls
    // back to zero, which must not count as a request either.
    bte_sync_bit load_sync (.clk(clk), .rst(1'b0), .d(codebook_load_toggle), .q(load_now));
    bte_reset_sync reg_down_sync (.clk(clk), .rst_in(reg_rst), .rst_out(reg_down));

    always @(posedge clk)
        load_seen <= load_now;

    wire load_request = !reg_down && load_now != load_seen;

    // SPI masters
    reg         word_start;
    reg  [1:0]  word_kind;
    reg  [17:0] word_head;
    reg         word_strobe;
    reg  [23:0] word_data;
    wire        data_take, spi_busy, spi_done;
    wire        strobe, dropped;

    bte_sweep_spi u_spi (
        .clk(clk),
        .rst(rst),
        .start(word_start),
        .head(word_head),
        .with_strobe(word_strobe),
        .cut(frame_strobe),
        .dropped(dropped),
        .data_take(data_take),
        .data(word_data),
        .busy(spi_busy),
        .done(spi_done),
        .sclk(bf_sclk),
        .mosi(bf_mosi),
        .cs_n(bf_cs_n),
        .strobe(strobe)
    );

    // Each entry is read once, on the edge on which CS_N falls for its phase
    // word, and the EBR holds it for the gain word. Its output is registered
    // twice on its way to the shift registers, since its clock-to-out alone
    // takes half the cycle.
    assign reading = word_start && word_kind == KIND_PHASE;

    reg [47:0] entry_held;

    always @(posedge clk) begin
        entry_held <= entry;
        case (word_kind)
            KIND_SWEEP: word_data <= {4{sweep_beam}};
            KIND_PHASE: word_data <= {entry_held[41:36], entry_held[29:24], entry_held[17:12], entry_held[5:0]};
            KIND_GAIN: word_data <= {entry_held[47:42], entry_held[35:30], entry_held[23:18], entry_held[11:6]};
            default: word_data <= serve_beam;
        endcase
    end

    // Load strobes leave from the I/O cell registers, all on the same edge
    generate
        for (s = 0; s < 4; s = s + 1) begin : g_load
            ODDRX1F u_load (
                .SCLK(clk),
                .RST(rst),
                .D0(strobe),
                .D1(strobe),
                .Q(bf_load[s])
            );
        end
    endgenerate

    // Slot schedule
    // cp_index is the sample index at which the pending symbol's cyclic
    // prefix starts. Symbols 0 and 1 come before the frame's own strobe, so
    // they are predicted from the previous frame and moved with it.
    reg  [15:0] b0;
    reg  [15:0] cp_index;
    reg  [5:0]  symbol;
    reg         next_frame;
    reg         final_frame;

    // The distance to the slot is pipelined twice, which is exact because
    // the sample index moves by one every cycle. Slot decisions wait out the
    // two cycles after we move cp_index ourselves.
    reg  [15:0] slot_index, slot_ahead;
    reg  [1:0]  settle;
    reg  [6:0]  lead;

    // Slots use our own copy of the lead, taken only while untimed and at
    // the frame strobe. A raise at any other time would pull a decision that
    // is already due into the past and skip that slot.
    always @(posedge clk or posedge rst)
        if (rst)
            lead <= LEAD_RESET;
        else if (!timed || frame_strobe)
            lead <= strobe_lead;

    always @(posedge clk) begin
        slot_index <= cp_index - {9'd0, lead} - START_AHEAD;
        slot_ahead <= slot_index - x_index - 16'd1;
    end

    wire        deciding = timed && !frame_strobe && settle == 2'd0;
    wire        slot_now = deciding && slot_ahead == 16'd0;
    wire        slot_passed = deciding && slot_ahead[15];
    wire [15:0] new_b0 = x_index - STROBE_TO_B0;

    // Beam held by the array
    reg  [23:0] held_beam;
    reg         held_known;

    reg  serve_stale;

    wire sweep_slot = !next_frame && !final_frame && symbol >= 6'd5;

    // Codebook load
    reg  load_active, load_gain, load_last, load_again, load_dirty;
    wire load_end = load_last && spi_done;

    assign codebook_busy = load_active;

    // The end of a load marks the beams stale in the same edge as it clears
    // held_known. Otherwise a queued load would send its first word before
    // the serving write, one word time late.
    always @(posedge clk or posedge rst)
        if (rst)
            serve_stale <= 1'b1;
        else
            serve_stale <= !held_known || held_beam != serve_beam || load_end;

    // Until its frame strobe the decision of symbol 2 can still move earlier
    // by a raised lead, so a load word then keeps clear of the decision that
    // the largest lead would give.
    reg  [15:0] room_needed;

    always @(posedge clk)
        room_needed <= next_frame && symbol == 6'd2 ? LOAD_ROOM + {9'd0, LEAD_MAX - lead} : LOAD_ROOM;

    // spi_busy rises one cycle after word_start, so both count as busy
    wire spi_free = !spi_busy && !word_start;
    wire load_room = timed ? deciding && !slot_ahead[15] && slot_ahead >= room_needed : !frame_strobe;
    // A serving write never goes in the slots of symbols 1 to 4, so the array
    // holds one set of beams over all four pilot windows of a frame. A change
    // waits for symbol 0, or for a sweep symbol's slot with the sweep off.
    wire serve_slot = symbol == 6'd0 || symbol >= 6'd5;
    wire start_slot = slot_now && spi_free && ((sweep_slot && sweep_enable) || (serve_stale && serve_slot));
    wire start_hold = !timed && !frame_strobe && spi_free && serve_stale;
    wire start_load = load_active && !load_last && spi_free && load_room && !start_hold;

    // A frame strobe with locked low comes with the frame in which the lock
    // was lost. Its slots keep the serving beam, so the array is on it when a
    // new lock is found, and the slots stop after symbol 0 of the next frame.
    always @(posedge clk or posedge rst)
        if (rst) begin
            timed <= 1'b0;
            final_frame <= 1'b0;
            b0 <= 16'd0;
            cp_index <= 16'd0;
            symbol <= 6'd0;
            next_frame <= 1'b0;
            settle <= 2'd0;
        end else if (frame_strobe) begin
            settle <= 2'd2;
            b0 <= new_b0;
            timed <= 1'b1;
            final_frame <= !locked;
            next_frame <= 1'b0;
            if (timed && next_frame)
                cp_index <= cp_index + new_b0 - b0 - FRAME_STEP;
            else begin
                cp_index <= new_b0 + FIRST_CP;
                symbol <= 6'd2;
            end
        end else if (slot_now || slot_passed) begin
            settle <= 2'd2;
            if (symbol == LAST_SYMBOL) begin
                symbol <= 6'd0;
                cp_index <= cp_index + WRAP_STEP;
                next_frame <= 1'b1;
                // a whole frame without a strobe also means the timing is gone
                if (next_frame)
                    timed <= 1'b0;
            end else begin
                symbol <= symbol + 6'd1;
                cp_index <= cp_index + SYMBOL;
                if (final_frame && next_frame)
                    timed <= 1'b0;
            end
        end else if (settle != 2'd0)
            settle <= settle - 2'd1;

    // Word issue
    always @(posedge clk or posedge rst)
        if (rst) begin
            word_start <= 1'b0;
            word_kind <= KIND_SERVE;
            word_head <= 18'd0;
            word_strobe <= 1'b0;
        end else begin
            word_start <= 1'b0;
            if (start_slot || start_hold) begin
                word_start <= 1'b1;
                word_kind <= (start_slot && sweep_slot && sweep_enable) ? KIND_SWEEP : KIND_SERVE;
                word_head <= {CMD_BEAM, 10'd0};
                word_strobe <= 1'b1;
            end else if (start_load) begin
                word_start <= 1'b1;
                word_kind <= load_gain ? KIND_GAIN : KIND_PHASE;
                word_head <= {load_gain ? CMD_GAIN : CMD_PHASE, load_address};
                word_strobe <= 1'b0;
            end
        end

    // Array state and load progress
    // A frame strobe drops the strobe of a beam select still on its way,
    // because that word was timed for the old frame. The array then keeps its
    // beams and they count as unknown until the next strobed word.
    reg        word_cut;
    reg        strobe_late;

    always @(posedge clk or posedge rst)
        if (rst)
            word_cut <= 1'b0;
        else if (dropped)
            word_cut <= 1'b1;
        else if (word_start)
            word_cut <= 1'b0;

    always @(posedge clk)
        if (data_take && !word_kind[1])
            held_beam <= word_data;

    // sweep beam record for the window tags
    always @(posedge clk or posedge rst)
        if (rst) begin
            strobe_late <= 1'b0;
            strobed_sweep <= 1'b0;
            strobed_beam <= 6'd0;
        end else begin
            strobe_late <= strobe;
            if (frame_strobe)
                strobed_sweep <= 1'b0;
            else if (strobe && !strobe_late) begin
                strobed_sweep <= word_kind == KIND_SWEEP;
                strobed_beam <= held_beam[5:0];
            end
        end

    // Switch span of every strobe
    // The pad rises on the edge after the first strobe cycle, at sample s,
    // and the antenna is then receiving sample s + L + 10 with L set to the
    // receive latency less ten. The array switches from there to 10 samples
    // on, and two samples of latency change and the pad delay either way give
    // s + L + 8 to s + L + 23. A slotted strobe keeps that span in its prefix,
    // so only a strobe that no slot timed can put it in a window.
    always @(posedge clk or posedge rst)
        if (rst)
            switch_valid <= 1'b0;
        else
            switch_valid <= strobe && !strobe_late;

    always @(posedge clk)
        switch_first <= x_index + {9'd0, lead} + SWITCH_AHEAD;

    always @(posedge clk or posedge rst)
        if (rst) begin
            held_known <= 1'b0;
            load_active <= 1'b0;
            load_gain <= 1'b0;
            load_last <= 1'b0;
            load_again <= 1'b0;
            load_dirty <= 1'b0;
            load_address <= 10'd0;
            codebook_loaded <= 1'b0;
        end else begin
            if (data_take && !word_kind[1] && !word_cut)
                held_known <= 1'b1;
            if (dropped)
                held_known <= 1'b0;

            if (data_take && word_kind[1]) begin
                load_gain <= !load_gain;
                if (load_gain) begin
                    load_address <= load_address + 10'd1;
                    if (load_address == 10'd1023)
                        load_last <= 1'b1;
                end
            end

            if (write_now) begin
                codebook_loaded <= 1'b0;
                if (load_active)
                    load_dirty <= 1'b1;
            end

            if (load_end) begin
                load_last <= 1'b0;
                load_again <= 1'b0;
                load_dirty <= write_now;
                load_active <= load_again || load_request;
                codebook_loaded <= !load_again && !load_request && !load_dirty && !write_now;
                // the beamformers take new beam memory only on the next strobe
                held_known <= 1'b0;
            end else if (load_request) begin
                codebook_loaded <= 1'b0;
                if (load_active)
                    load_again <= 1'b1;
                else begin
                    load_active <= 1'b1;
                    load_dirty <= write_now;
                end
            end
        end

endmodule
`default_nettype wire
