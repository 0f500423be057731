// -----------------------------------------------------------------------------
// occ.v
// On-chip clock controller for at-speed capture
// -----------------------------------------------------------------------------

module occ #(
    parameter [1:0] DOMAIN = 2'd0
) (
    input  wire       clk,
    input  wire       scan_clk,
    input  wire       test_mode,
    input  wire       scan_en,
    input  wire [1:0] test_domain,
    output wire       clk_out
);

    wire       scan_en_sync;
    reg        scan_en_delayed;
    wire       capture_start;
    reg  [1:0] pulse_window;
    wire       gate_enable;
    wire       gated_clk;
    wire       shift_select;

    // scan_en in the functional clock domain
    // Every flop here is held in reset by test_mode low, so the functional
    // clock passes the gate untouched in functional mode.
    sync_bit #(
        .RESET_VALUE (1'b1)
    ) u_scan_en_sync (
        .clk   (clk),
        .rst_n (test_mode),
        .d     (scan_en),
        .q     (scan_en_sync)
    );

    // falling edge of scan_en
    always @(posedge clk or negedge test_mode) begin
        if (!test_mode) begin
            scan_en_delayed <= 1'b1;
        end else begin
            scan_en_delayed <= scan_en_sync;
        end
    end

    assign capture_start = scan_en_delayed & ~scan_en_sync & (test_domain == DOMAIN);

    // two-cycle enable window
    always @(posedge clk or negedge test_mode) begin
        if (!test_mode) begin
            pulse_window <= 2'b00;
        end else if (capture_start) begin
            pulse_window <= 2'b11;
        end else begin
            pulse_window <= {1'b0, pulse_window[1]};
        end
    end

    assign gate_enable = ~test_mode | pulse_window[0];

    // gate and shift mux
    clock_gate u_gate (
        .clk       (clk),
        .enable    (gate_enable),
        .gated_clk (gated_clk)
    );

    assign shift_select = test_mode & scan_en;

    clock_mux u_mux (
        .clk0    (gated_clk),
        .clk1    (scan_clk),
        .select  (shift_select),
        .clk_out (clk_out)
    );

endmodule
