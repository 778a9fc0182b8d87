// ASAP7 integrated clock gate (the SRAM clocks' size), functional model (latch open while CLK is low)
`timescale 1ns/1ps
module ICGx4_ASAP7_75t_L (
    input  wire CLK,
    input  wire ENA,
    input  wire SE,
    output wire GCLK
);

    reg enable_latch;

    /* verilator lint_off LATCH */
    always @*
        if (!CLK)
            enable_latch = ENA | SE;
    /* verilator lint_on LATCH */

    assign GCLK = CLK & enable_latch;

endmodule
