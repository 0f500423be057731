// -----------------------------------------------------------------------------
// observer_state.v
// State and drive history of one cavity
// -----------------------------------------------------------------------------

module observer_state (
    input  wire         clk,
    input  wire         rst_n,

    input  wire         probe_write,
    input  wire [35:0]  probe_value,
    input  wire         disturbance_write,
    input  wire [55:0]  disturbance_value,
    input  wire         integrator_write,
    input  wire [55:0]  integrator_value,
    input  wire         drive_write,
    input  wire [31:0]  drive_value,
    input  wire         clipped_value,
    input  wire [2:0]   delay,

    output reg  [35:0]  probe,
    output reg  [55:0]  disturbance,
    output reg  [55:0]  integrator,
    output reg          clipped,
    output reg  [31:0]  delayed_drive,
    output wire [31:0]  latest_drive
);

    // newest drive word in the lowest 32 bits
    reg  [191:0] history;

    // -------------------------------------------------------------------------
    // Previous probe
    // -------------------------------------------------------------------------

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            probe <= 36'd0;
        end else if (probe_write) begin
            probe <= probe_value;
        end
    end

    // -------------------------------------------------------------------------
    // Disturbance
    // -------------------------------------------------------------------------

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            disturbance <= 56'd0;
        end else if (disturbance_write) begin
            disturbance <= disturbance_value;
        end
    end

    // -------------------------------------------------------------------------
    // Integrator
    // -------------------------------------------------------------------------

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            integrator <= 56'd0;
        end else if (integrator_write) begin
            integrator <= integrator_value;
        end
    end

    // -------------------------------------------------------------------------
    // Drive history and clip flag
    // -------------------------------------------------------------------------

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            history <= 192'd0;
            clipped <= 1'b0;
        end else if (drive_write) begin
            history <= {history[159:0], drive_value};
            clipped <= clipped_value;
        end
    end

    // The field holds D - 1, so entry 0 is the previous update's drive. Field
    // values 6 and 7 select the oldest entry, as D = 6 does.
    always @(*) begin
        case (delay)
            3'd0:    delayed_drive = history[31:0];
            3'd1:    delayed_drive = history[63:32];
            3'd2:    delayed_drive = history[95:64];
            3'd3:    delayed_drive = history[127:96];
            3'd4:    delayed_drive = history[159:128];
            default: delayed_drive = history[191:160];
        endcase
    end

    assign latest_drive = history[31:0];

endmodule
