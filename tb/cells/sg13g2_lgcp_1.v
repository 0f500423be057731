// -----------------------------------------------------------------------------
// sg13g2_lgcp_1.v
// Behavioural model of the latch-based clock gate
// -----------------------------------------------------------------------------

module sg13g2_lgcp_1 (
    input  wire GATE,
    input  wire CLK,
    output wire GCLK
);

    reg enable_latch;

    // transparent while CLK is low
    always @(CLK or GATE) begin
        if (!CLK) begin
            enable_latch <= GATE;
        end
    end

    assign GCLK = CLK & enable_latch;

endmodule
