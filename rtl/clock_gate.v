// -----------------------------------------------------------------------------
// clock_gate.v
// Latch-based clock gate from the cell library
// -----------------------------------------------------------------------------

module clock_gate (
    input  wire clk,
    input  wire enable,
    output wire gated_clk
);

    sg13g2_lgcp_1 u_cell (
        .GATE (enable),
        .CLK  (clk),
        .GCLK (gated_clk)
    );

endmodule
