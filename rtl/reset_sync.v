// -----------------------------------------------------------------------------
// reset_sync.v
// Asynchronous assert, synchronous release, test bypass
// -----------------------------------------------------------------------------

module reset_sync (
    input  wire clk,
    input  wire rst_n,
    input  wire test_mode,
    output wire rst_n_out
);

    reg stage1;
    reg stage2;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage1 <= 1'b0;
            stage2 <= 1'b0;
        end else begin
            stage1 <= 1'b1;
            stage2 <= stage1;
        end
    end

    // Scan controls the reset straight from the pin. The bypass is a library
    // mux, so that synthesis does not build it from gates that can glitch.
    clock_mux u_bypass (
        .clk0    (stage2),
        .clk1    (rst_n),
        .select  (test_mode),
        .clk_out (rst_n_out)
    );

endmodule
