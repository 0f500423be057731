// -----------------------------------------------------------------------------
// cic_interpolator.v
// Two-stage CIC interpolator by 16, one rail
// -----------------------------------------------------------------------------

module cic_interpolator (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        clear,
    input  wire        load,
    input  wire        hold,
    input  wire [15:0] sample_in,
    output wire [17:0] sample_out
);

    reg  [16:0] integrator1;
    reg  [19:0] integrator2;
    // The low four bits of the sum are zero in a load cycle.
    // verilator lint_off UNUSEDSIGNAL
    wire [20:0] scaled_step;
    // verilator lint_on UNUSEDSIGNAL
    wire [16:0] difference;
    wire        integrator1_enable;
    wire [16:0] integrator1_next;

    // No sample register is kept. Loads come every 16 cycles after a clear,
    // and in a load cycle the two integrators add up to exactly 16 times the
    // last sample, so one three-input sum gives the new first difference.
    // It needs 17 bits, and a repeated sample has none.
    assign scaled_step = {sample_in[15], sample_in, 4'd0}
                       - {integrator2[19], integrator2}
                       - {{4{integrator1[16]}}, integrator1};
    assign difference  = hold ? 17'd0 : scaled_step[20:4];

    // first integrator, one enable for the clear and the load
    assign integrator1_enable = clear | load;
    assign integrator1_next   = clear ? 17'd0 : difference;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            integrator1 <= 17'd0;
        end else if (integrator1_enable) begin
            integrator1 <= integrator1_next;
        end
    end

    // second integrator, modulo 2^20, the output register
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            integrator2 <= 20'd0;
        end else if (clear) begin
            integrator2 <= 20'd0;
        end else begin
            integrator2 <= integrator2 + {{3{integrator1[16]}}, integrator1};
        end
    end

    assign sample_out = integrator2[19:2];

endmodule
