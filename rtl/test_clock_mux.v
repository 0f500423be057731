// -----------------------------------------------------------------------------
// test_clock_mux.v
// Functional or scan clock by test mode
// -----------------------------------------------------------------------------

module test_clock_mux (
    input  wire clk,
    input  wire scan_clk,
    input  wire test_mode,
    output wire clk_out
);

    clock_mux u_mux (
        .clk0    (clk),
        .clk1    (scan_clk),
        .select  (test_mode),
        .clk_out (clk_out)
    );

endmodule
