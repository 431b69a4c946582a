// Clock gate

module clock_gate (
    input  wire clk,
    input  wire enable,
    input  wire test_enable,
    output wire gated_clk
);

    // Latch-based gate; the test enable opens it during scan shift
    sky130_fd_sc_hd__sdlclkp_2 u_gate (
        .CLK  (clk),
        .GATE (enable),
        .SCE  (test_enable),
        .GCLK (gated_clk)
    );

endmodule
