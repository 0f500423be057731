// -----------------------------------------------------------------------------
// reset_sync.v
// Asynchronous assert, synchronous release
// -----------------------------------------------------------------------------

module reset_sync (
    input  wire clk,
    input  wire rst_n,
    output wire rst_n_out
);

    reg stage1;
    reg stage2;

    // The two flops stay out of the scan chains, so that a shift never resets
    // the domain. In test mode the pin still asserts the reset at once, and
    // the release follows on the second clock edge, as in function.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage1 <= 1'b0;
            stage2 <= 1'b0;
        end else begin
            stage1 <= 1'b1;
            stage2 <= stage1;
        end
    end

    assign rst_n_out = stage2;

endmodule
