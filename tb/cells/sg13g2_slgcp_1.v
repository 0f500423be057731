// -----------------------------------------------------------------------------
// sg13g2_slgcp_1.v
// Behavioural model of the clock gate with test enable
// -----------------------------------------------------------------------------

module sg13g2_slgcp_1 (
    input  wire GATE,
    input  wire SCE,
    input  wire CLK,
    output wire GCLK
);

    reg enable_latch;

    // transparent while CLK is low
    always @(CLK or GATE or SCE) begin
        if (!CLK) begin
            enable_latch <= GATE | SCE;
        end
    end

    assign GCLK = CLK & enable_latch;

endmodule
