// -----------------------------------------------------------------------------
// sync_bit_late.v
// Synchronizer model whose first flop can resolve late
// -----------------------------------------------------------------------------

`timescale 1ps/1ps

module sync_bit #(
    parameter RESET_VALUE = 1'b0
) (
    input  wire clk,
    input  wire rst_n,
    input  wire d,
    output wire q
);

    // A change of d within this window before the edge leaves the first flop
    // at its old value, as a metastable flop that settles back does. The
    // change then reaches q one cycle later than in sync_bit.
    localparam longint MISS_WINDOW = 1000;

    reg     stage1;
    reg     stage2;
    longint changed_at = -MISS_WINDOW;
    int     misses     = 0;

    always @(d) begin
        changed_at = $time;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage1 <= RESET_VALUE;
            stage2 <= RESET_VALUE;
        end else begin
            if (d !== stage1 && $time - changed_at < MISS_WINDOW) begin
                misses = misses + 1;
            end else begin
                stage1 <= d;
            end
            stage2 <= stage1;
        end
    end

    assign q = stage2;

endmodule
