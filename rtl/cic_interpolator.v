// -----------------------------------------------------------------------------
// cic_interpolator.v
// Two-stage CIC interpolator by 16, one rail
// -----------------------------------------------------------------------------

module cic_interpolator (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        clear,
    input  wire        load,
    input  wire        own_slot,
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
    wire        integrator1_busy;
    wire        integrator1_enable;
    // Kept as a net, because synthesis would otherwise fold the hold into the
    // enable, which then reads the output FIFO's entry and loses its gate.
    (* keep *)
    wire [16:0] integrator1_next;
    wire        integrator2_enable;
    wire [19:0] integrator2_next;

    // No sample register is kept. Loads come every 16 cycles after a clear,
    // and in a load cycle the two integrators add up to exactly 16 times the
    // last sample, so one three-input sum gives the new first difference.
    // It needs 17 bits, and a repeated sample has none.
    assign scaled_step = {sample_in[15], sample_in, 4'd0}
                       - {integrator2[19], integrator2}
                       - {{4{integrator1[16]}}, integrator1};
    assign difference  = hold ? 17'd0 : scaled_step[20:4];

    // Clear and load depend on the output FIFO's head word, written on the
    // core clock, so they act as data. The enables read only registers of
    // this clock, which lets synthesis gate both integrators.
    assign integrator1_busy = (integrator1 != 17'd0);

    // first integrator, clocked in the lane's slot and while it holds a step
    assign integrator1_enable = own_slot | integrator1_busy;
    assign integrator1_next   = clear ? 17'd0 : (load ? difference : integrator1);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            integrator1 <= 17'd0;
        end else if (integrator1_enable) begin
            integrator1 <= integrator1_next;
        end
    end

    // second integrator, modulo 2^20, the output register
    assign integrator2_enable = integrator1_busy | (integrator2 != 20'd0);
    assign integrator2_next   = clear ? 20'd0 : integrator2 + {{3{integrator1[16]}}, integrator1};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            integrator2 <= 20'd0;
        end else if (integrator2_enable) begin
            integrator2 <= integrator2_next;
        end
    end

    assign sample_out = integrator2[19:2];

endmodule
