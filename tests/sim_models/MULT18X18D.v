// Behavioural model of the ECP5 18x18 multiplier, for the register settings the design uses
`timescale 1ns / 1ps
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off UNUSEDSIGNAL */
module MULT18X18D #(
    parameter REG_INPUTA_CLK = "NONE",
    parameter REG_INPUTB_CLK = "NONE",
    parameter REG_INPUTC_CLK = "NONE",
    parameter REG_PIPELINE_CLK = "NONE",
    parameter REG_OUTPUT_CLK = "NONE",
    parameter CLK0_DIV = "ENABLED",
    parameter GSR = "DISABLED",
    parameter SOURCEB_MODE = "B_SHIFT",
    parameter MULT_BYPASS = "DISABLED",
    parameter RESETMODE = "SYNC"
) (
    input A17, A16, A15, A14, A13, A12, A11, A10, A9, A8, A7, A6, A5, A4, A3, A2, A1, A0,
    input B17, B16, B15, B14, B13, B12, B11, B10, B9, B8, B7, B6, B5, B4, B3, B2, B1, B0,
    // Synthesized multipliers tie C low, so it is accepted and not used.
    input C17, C16, C15, C14, C13, C12, C11, C10, C9, C8, C7, C6, C5, C4, C3, C2, C1, C0,
    input SIGNEDA, SIGNEDB, SOURCEA, SOURCEB,
    input CLK0, CE0, RST0,
    output P35, P34, P33, P32, P31, P30, P29, P28, P27, P26, P25, P24,
    output P23, P22, P21, P20, P19, P18, P17, P16, P15, P14, P13, P12,
    output P11, P10, P9, P8, P7, P6, P5, P4, P3, P2, P1, P0
);

    wire [17:0] a = {A17, A16, A15, A14, A13, A12, A11, A10, A9, A8, A7, A6, A5, A4, A3, A2, A1, A0};
    wire [17:0] b = {B17, B16, B15, B14, B13, B12, B11, B10, B9, B8, B7, B6, B5, B4, B3, B2, B1, B0};

    reg  [17:0] a_reg, b_reg;
    reg  [35:0] p_reg;

    wire [17:0] a_use = (REG_INPUTA_CLK == "CLK0") ? a_reg : a;
    wire [17:0] b_use = (REG_INPUTB_CLK == "CLK0") ? b_reg : b;
    wire signed [36:0] a_ext = SIGNEDA ? {{19{a_use[17]}}, a_use} : {19'd0, a_use};
    wire signed [36:0] b_ext = SIGNEDB ? {{19{b_use[17]}}, b_use} : {19'd0, b_use};
    wire signed [73:0] full = a_ext * b_ext;
    wire [35:0] p_now = full[35:0];

    always @(posedge CLK0)
        if (RST0) begin
            a_reg <= 18'd0;
            b_reg <= 18'd0;
            p_reg <= 36'd0;
        end else if (CE0) begin
            a_reg <= a;
            b_reg <= b;
            p_reg <= p_now;
        end

    wire [35:0] p = (REG_OUTPUT_CLK == "CLK0") ? p_reg : p_now;

    assign {P35, P34, P33, P32, P31, P30, P29, P28, P27, P26, P25, P24,
            P23, P22, P21, P20, P19, P18, P17, P16, P15, P14, P13, P12,
            P11, P10, P9, P8, P7, P6, P5, P4, P3, P2, P1, P0} = p;

endmodule
/* verilator lint_on UNUSEDPARAM */
/* verilator lint_on UNUSEDSIGNAL */
