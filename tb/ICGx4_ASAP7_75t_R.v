// ASAP7 integrated clock gate of the SRAM clocks' size, threshold flavour R: the same function as
// ICGx1 (tb/ICGx1_ASAP7_75t_L.v), which must be read with it
`timescale 1ns/1ps
module ICGx4_ASAP7_75t_R (
    input  wire CLK,
    input  wire ENA,
    input  wire SE,
    output wire GCLK
);

    ICGx1_ASAP7_75t_L u_gate (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));

endmodule
