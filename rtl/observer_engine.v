// -----------------------------------------------------------------------------
// observer_engine.v
// Disturbance observer, PI feedback and drive clip
// -----------------------------------------------------------------------------

module observer_engine #(
    parameter CAVITIES = 8
) (
    input  wire                     clk,
    input  wire                     rst_n,

    // input FIFO read side
    input  wire                     in_valid,
    input  wire [75:0]              in_data,
    output wire                     in_ready,

    // sequencer
    output wire                     word_accept,
    output wire [2:0]               word_cavity,
    input  wire                     seq_active,
    input  wire                     seq_first,
    input  wire [15:0]              seq_ff_i,
    input  wire [15:0]              seq_ff_q,
    input  wire [16:0]              seq_ramp,
    output wire                     err_valid,
    output wire [2:0]               err_cavity,
    output wire [16:0]              err_i,
    output wire [16:0]              err_q,

    // output FIFO write side
    output wire                     out_valid,
    output wire [35:0]              out_data,

    // configuration
    input  wire [CAVITIES*24-1:0]   cfg_k1,
    input  wire [CAVITIES*24-1:0]   cfg_k2,
    input  wire [CAVITIES*4-1:0]    cfg_shift1,
    input  wire [CAVITIES*4-1:0]    cfg_shift2,
    input  wire [CAVITIES*3-1:0]    cfg_delay,
    input  wire [CAVITIES*12-1:0]   cfg_q_gain,
    input  wire [CAVITIES*12-1:0]   cfg_kp,
    input  wire [CAVITIES*12-1:0]   cfg_ki,
    input  wire [CAVITIES*32-1:0]   cfg_setpoint,
    input  wire [14:0]              cfg_clip_limit,

    // snapshot
    input  wire                     snap_request,
    input  wire [2:0]               snap_cavity,
    output reg                      snap_valid,
    output reg  [17:0]              snap_probe_i,
    output reg  [17:0]              snap_probe_q,
    output reg  [17:0]              snap_forward_i,
    output reg  [17:0]              snap_forward_q,
    output reg  [15:0]              snap_drive_i,
    output reg  [15:0]              snap_drive_q,
    output reg  [27:0]              snap_disturbance_i,
    output reg  [27:0]              snap_disturbance_q
);

    // -------------------------------------------------------------------------
    // Pipeline registers
    // -------------------------------------------------------------------------

    // Stage n holds a word n cycles after its FIFO read. Every multiplier
    // takes its operands from these registers, never from a per-cavity
    // multiplexer or a sequencer input. Only the valid and snapshot bits load
    // in every cycle. The rest load with a valid word in the stage before
    // and are read only while their own stage is valid.

    // stage 1: probe step, previous probe and model coefficients
    reg                     stage1_valid;
    reg  [2:0]              stage1_cavity;
    reg                     stage1_realign;
    reg                     stage1_snap;
    reg  signed [18:0]      stage1_step_i;
    reg  signed [18:0]      stage1_step_q;
    reg  signed [17:0]      stage1_previous_i;
    reg  signed [17:0]      stage1_previous_q;
    reg  [23:0]             stage1_step_gain;
    reg  [23:0]             stage1_previous_gain;

    // stage 2: inverse model products
    reg                     stage2_valid;
    reg  [2:0]              stage2_cavity;
    reg                     stage2_realign;
    reg                     stage2_snap;
    reg  signed [31:0]      stage2_step_product_i;
    reg  signed [31:0]      stage2_step_product_q;
    reg  signed [30:0]      stage2_previous_product_i;
    reg  signed [30:0]      stage2_previous_product_q;

    // stage 3: model drive, sequencer inputs and flattop setpoint
    reg                     stage3_valid;
    reg  [2:0]              stage3_cavity;
    reg                     stage3_realign;
    reg                     stage3_snap;
    reg                     stage3_active;
    reg                     stage3_first;
    reg  signed [15:0]      stage3_model_i;
    reg  signed [15:0]      stage3_model_q;
    reg  signed [15:0]      stage3_feedforward_i;
    reg  signed [15:0]      stage3_feedforward_q;
    reg  [16:0]             stage3_ramp;
    reg  signed [15:0]      stage3_target_i;
    reg  signed [15:0]      stage3_target_q;

    // stage 4: observer difference and ramped setpoint
    reg                     stage4_valid;
    reg  [2:0]              stage4_cavity;
    reg                     stage4_realign;
    reg                     stage4_snap;
    reg                     stage4_active;
    reg                     stage4_first;
    reg  signed [15:0]      stage4_difference_i;
    reg  signed [15:0]      stage4_difference_q;
    reg  signed [15:0]      stage4_setpoint_i;
    reg  signed [15:0]      stage4_setpoint_q;
    reg  signed [15:0]      stage4_feedforward_i;
    reg  signed [15:0]      stage4_feedforward_q;
    reg  [11:0]             stage4_filter_gain;

    // stage 5: setpoint error
    reg                     stage5_valid;
    reg  [2:0]              stage5_cavity;
    reg                     stage5_realign;
    reg                     stage5_snap;
    reg                     stage5_active;
    reg                     stage5_first;
    reg  signed [16:0]      stage5_error_i;
    reg  signed [16:0]      stage5_error_q;
    reg  signed [15:0]      stage5_feedforward_i;
    reg  signed [15:0]      stage5_feedforward_q;
    reg  signed [11:0]      stage5_proportional_gain;
    reg  signed [11:0]      stage5_integral_gain;

    // stage 6: drive sum without the integrator
    reg                     stage6_valid;
    reg  [2:0]              stage6_cavity;
    reg                     stage6_realign;
    reg                     stage6_snap;
    reg                     stage6_active;
    reg  signed [20:0]      stage6_drive_base_i;
    reg  signed [20:0]      stage6_drive_base_q;

    // stage 7: output FIFO write
    reg                     stage7_valid;
    reg  [2:0]              stage7_cavity;
    reg                     stage7_realign;

    // -------------------------------------------------------------------------
    // Per-cavity state
    // -------------------------------------------------------------------------

    wire [CAVITIES-1:0]     probe_write;
    wire [35:0]             probe_value;
    wire [CAVITIES-1:0]     disturbance_write;
    wire [55:0]             disturbance_value;
    wire [CAVITIES-1:0]     integrator_write;
    wire [55:0]             integrator_value;
    wire [CAVITIES-1:0]     drive_write;
    wire [31:0]             drive_value;
    wire                    clipped_value;

    wire [CAVITIES*36-1:0]  probe_state;
    wire [CAVITIES*56-1:0]  disturbance_state;
    wire [CAVITIES*56-1:0]  integrator_state;
    wire [CAVITIES-1:0]     clipped_state;
    wire [CAVITIES*32-1:0]  delayed_drive_state;
    wire [CAVITIES*32-1:0]  latest_drive_state;

    genvar cavity;
    generate
        for (cavity = 0; cavity < CAVITIES; cavity = cavity + 1) begin : state
            observer_state state_unit (
                .clk               (clk),
                .rst_n             (rst_n),
                .probe_write       (probe_write[cavity]),
                .probe_value       (probe_value),
                .disturbance_write (disturbance_write[cavity]),
                .disturbance_value (disturbance_value),
                .integrator_write  (integrator_write[cavity]),
                .integrator_value  (integrator_value),
                .drive_write       (drive_write[cavity]),
                .drive_value       (drive_value),
                .clipped_value     (clipped_value),
                .delay             (cfg_delay[cavity*3 +: 3]),
                .probe             (probe_state[cavity*36 +: 36]),
                .disturbance       (disturbance_state[cavity*56 +: 56]),
                .integrator        (integrator_state[cavity*56 +: 56]),
                .clipped           (clipped_state[cavity]),
                .delayed_drive     (delayed_drive_state[cavity*32 +: 32]),
                .latest_drive      (latest_drive_state[cavity*32 +: 32])
            );
        end
    endgenerate

    // -------------------------------------------------------------------------
    // Stage 0: FIFO read
    // -------------------------------------------------------------------------

    reg  [CAVITIES-1:0]     busy;
    wire [2:0]              head_cavity;
    wire                    accept;
    wire [CAVITIES-1:0]     head_select;

    reg                     snap_armed;
    reg  [2:0]              snap_target;
    wire                    snap_capture;

    // A cavity is busy from the read of its word to the write of its drive
    // history, so a word that recurs early waits at the FIFO head.
    assign head_cavity = in_data[74:72];
    assign in_ready = ~busy[head_cavity];
    assign accept = in_valid & in_ready;
    assign word_accept = accept;
    assign word_cavity = head_cavity;
    assign head_select = {{(CAVITIES-1){1'b0}}, accept} << head_cavity;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy <= {CAVITIES{1'b0}};
        end else begin
            busy <= (busy & ~drive_write) | head_select;
        end
    end

    // The previous probe is read here and replaced one cycle later, from the
    // stage 1 registers, so that the write enable reads no FIFO entry. The
    // cavity's next word waits for the busy bit, so it never sees the old
    // probe, and later stages read the new probe back from the state.
    wire [35:0]             head_previous;
    wire signed [17:0]      head_probe_i;
    wire signed [17:0]      head_probe_q;
    wire signed [17:0]      head_previous_i;
    wire signed [17:0]      head_previous_q;

    assign head_previous = probe_state[head_cavity*36 +: 36];
    assign head_probe_i = in_data[71:54];
    assign head_probe_q = in_data[53:36];
    assign head_previous_i = head_previous[35:18];
    assign head_previous_q = head_previous[17:0];

    assign snap_capture = accept & snap_armed & ~snap_request & (head_cavity == snap_target);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage1_valid <= 1'b0;
            stage1_snap <= 1'b0;
        end else begin
            stage1_valid <= accept;
            stage1_snap <= snap_capture;
        end
    end

    // The operands load whenever a word waits at the FIFO head, accepted or
    // not, because an enable that reads the FIFO entry keeps its multiplexer.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage1_cavity <= 3'd0;
            stage1_realign <= 1'b0;
            stage1_step_i <= 19'sd0;
            stage1_step_q <= 19'sd0;
            stage1_previous_i <= 18'sd0;
            stage1_previous_q <= 18'sd0;
            stage1_step_gain <= 24'd0;
            stage1_previous_gain <= 24'd0;
        end else if (in_valid) begin
            stage1_cavity <= head_cavity;
            stage1_realign <= in_data[75];
            stage1_step_i <= head_probe_i - head_previous_i;
            stage1_step_q <= head_probe_q - head_previous_q;
            stage1_previous_i <= head_previous_i;
            stage1_previous_q <= head_previous_q;
            stage1_step_gain <= cfg_k1[head_cavity*24 +: 24];
            stage1_previous_gain <= cfg_k2[head_cavity*24 +: 24];
        end
    end

    // -------------------------------------------------------------------------
    // Stage 1: inverse model products
    // -------------------------------------------------------------------------

    // The step is exact in 19 bits, so the previous probe plus its step
    // gives back the probe of this word.
    wire [17:0]             stored_probe_i;
    wire [17:0]             stored_probe_q;

    assign stored_probe_i = stage1_previous_i + stage1_step_i[17:0];
    assign stored_probe_q = stage1_previous_q + stage1_step_q[17:0];
    assign probe_value = {stored_probe_i, stored_probe_q};
    assign probe_write = {{(CAVITIES-1){1'b0}}, stage1_valid} << stage1_cavity;

    // products
    wire [31:0]             step_product_i;
    wire [31:0]             step_product_q;
    wire [30:0]             previous_product_i;
    wire [30:0]             previous_product_q;

    complex_multiplier #(
        .A_WIDTH (12),
        .B_WIDTH (19)
    ) step_multiplier (
        .a_i       (stage1_step_gain[23:12]),
        .a_q       (stage1_step_gain[11:0]),
        .b_i       (stage1_step_i),
        .b_q       (stage1_step_q),
        .product_i (step_product_i),
        .product_q (step_product_q)
    );

    complex_multiplier #(
        .A_WIDTH (12),
        .B_WIDTH (18)
    ) previous_multiplier (
        .a_i       (stage1_previous_gain[23:12]),
        .a_q       (stage1_previous_gain[11:0]),
        .b_i       (stage1_previous_i),
        .b_q       (stage1_previous_q),
        .product_i (previous_product_i),
        .product_q (previous_product_q)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage2_valid <= 1'b0;
            stage2_snap <= 1'b0;
        end else begin
            stage2_valid <= stage1_valid;
            stage2_snap <= stage1_snap & ~snap_request;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage2_cavity <= 3'd0;
            stage2_realign <= 1'b0;
            stage2_step_product_i <= 32'sd0;
            stage2_step_product_q <= 32'sd0;
            stage2_previous_product_i <= 31'sd0;
            stage2_previous_product_q <= 31'sd0;
        end else if (stage1_valid) begin
            stage2_cavity <= stage1_cavity;
            stage2_realign <= stage1_realign;
            stage2_step_product_i <= step_product_i;
            stage2_step_product_q <= step_product_q;
            stage2_previous_product_i <= previous_product_i;
            stage2_previous_product_q <= previous_product_q;
        end
    end

    // -------------------------------------------------------------------------
    // Stage 2: model drive
    // -------------------------------------------------------------------------

    wire [3:0]              step_shift;
    wire [3:0]              previous_shift;
    wire signed [32:0]      step_wide_i;
    wire signed [32:0]      step_wide_q;
    wire signed [32:0]      previous_wide_i;
    wire signed [32:0]      previous_wide_q;
    wire signed [32:0]      model_sum_i;
    wire signed [32:0]      model_sum_q;
    wire [15:0]             model_i;
    wire [15:0]             model_q;

    assign step_shift = cfg_shift1[stage2_cavity*4 +: 4];
    assign previous_shift = cfg_shift2[stage2_cavity*4 +: 4];
    assign step_wide_i = {stage2_step_product_i[31], stage2_step_product_i};
    assign step_wide_q = {stage2_step_product_q[31], stage2_step_product_q};
    assign previous_wide_i = {{2{stage2_previous_product_i[30]}}, stage2_previous_product_i};
    assign previous_wide_q = {{2{stage2_previous_product_q[30]}}, stage2_previous_product_q};
    assign model_sum_i = (step_wide_i >>> step_shift) + (previous_wide_i >>> previous_shift);
    assign model_sum_q = (step_wide_q >>> step_shift) + (previous_wide_q >>> previous_shift);

    saturate #(
        .IN_WIDTH  (33),
        .OUT_WIDTH (16)
    ) model_saturate_i (
        .value  (model_sum_i),
        .result (model_i)
    );

    saturate #(
        .IN_WIDTH  (33),
        .OUT_WIDTH (16)
    ) model_saturate_q (
        .value  (model_sum_q),
        .result (model_q)
    );

    // The sequencer words arrive here, two cycles after the FIFO read, and
    // are registered before any arithmetic.
    wire [31:0]             setpoint_target;

    assign setpoint_target = cfg_setpoint[stage2_cavity*32 +: 32];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage3_valid <= 1'b0;
            stage3_snap <= 1'b0;
        end else begin
            stage3_valid <= stage2_valid;
            stage3_snap <= stage2_snap & ~snap_request;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage3_cavity <= 3'd0;
            stage3_realign <= 1'b0;
            stage3_active <= 1'b0;
            stage3_first <= 1'b0;
            stage3_model_i <= 16'sd0;
            stage3_model_q <= 16'sd0;
            stage3_feedforward_i <= 16'sd0;
            stage3_feedforward_q <= 16'sd0;
            stage3_ramp <= 17'd0;
            stage3_target_i <= 16'sd0;
            stage3_target_q <= 16'sd0;
        end else if (stage2_valid) begin
            stage3_cavity <= stage2_cavity;
            stage3_realign <= stage2_realign;
            stage3_active <= seq_active;
            stage3_first <= seq_first;
            stage3_model_i <= model_i;
            stage3_model_q <= model_q;
            stage3_feedforward_i <= seq_ff_i;
            stage3_feedforward_q <= seq_ff_q;
            stage3_ramp <= seq_ramp;
            stage3_target_i <= setpoint_target[31:16];
            stage3_target_q <= setpoint_target[15:0];
        end
    end

    // -------------------------------------------------------------------------
    // Stage 3: observer difference and ramped setpoint
    // -------------------------------------------------------------------------

    // observer difference
    wire [31:0]             delayed_drive;
    wire [31:0]             observed_disturbance;
    wire signed [15:0]      delayed_i;
    wire signed [15:0]      delayed_q;
    wire signed [15:0]      observed_high_i;
    wire signed [15:0]      observed_high_q;
    wire signed [17:0]      difference_sum_i;
    wire signed [17:0]      difference_sum_q;
    wire [15:0]             difference_i;
    wire [15:0]             difference_q;

    assign delayed_drive = delayed_drive_state[stage3_cavity*32 +: 32];
    assign observed_disturbance = {disturbance_state[stage3_cavity*56+40 +: 16], disturbance_state[stage3_cavity*56+12 +: 16]};
    assign delayed_i = delayed_drive[31:16];
    assign delayed_q = delayed_drive[15:0];
    assign observed_high_i = stage3_first ? 16'sd0 : observed_disturbance[31:16];
    assign observed_high_q = stage3_first ? 16'sd0 : observed_disturbance[15:0];
    assign difference_sum_i = {{2{stage3_model_i[15]}}, stage3_model_i} - {{2{delayed_i[15]}}, delayed_i}
                            - {{2{observed_high_i[15]}}, observed_high_i};
    assign difference_sum_q = {{2{stage3_model_q[15]}}, stage3_model_q} - {{2{delayed_q[15]}}, delayed_q}
                            - {{2{observed_high_q[15]}}, observed_high_q};

    saturate #(
        .IN_WIDTH  (18),
        .OUT_WIDTH (16)
    ) difference_saturate_i (
        .value  (difference_sum_i),
        .result (difference_i)
    );

    saturate #(
        .IN_WIDTH  (18),
        .OUT_WIDTH (16)
    ) difference_saturate_q (
        .value  (difference_sum_q),
        .result (difference_q)
    );

    // A ramp of 65536 returns the flattop setpoint exactly, so no separate
    // select is needed. Within the ramp's range the result fits 16 bits.
    wire signed [17:0]      ramp;
    // verilator lint_off UNUSEDSIGNAL
    wire signed [33:0]      ramp_product_i;
    wire signed [33:0]      ramp_product_q;
    // verilator lint_on UNUSEDSIGNAL

    assign ramp = {1'b0, stage3_ramp};
    assign ramp_product_i = stage3_target_i * ramp;
    assign ramp_product_q = stage3_target_q * ramp;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage4_valid <= 1'b0;
            stage4_snap <= 1'b0;
        end else begin
            stage4_valid <= stage3_valid;
            stage4_snap <= stage3_snap & ~snap_request;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage4_cavity <= 3'd0;
            stage4_realign <= 1'b0;
            stage4_active <= 1'b0;
            stage4_first <= 1'b0;
            stage4_difference_i <= 16'sd0;
            stage4_difference_q <= 16'sd0;
            stage4_setpoint_i <= 16'sd0;
            stage4_setpoint_q <= 16'sd0;
            stage4_feedforward_i <= 16'sd0;
            stage4_feedforward_q <= 16'sd0;
            stage4_filter_gain <= 12'd0;
        end else if (stage3_valid) begin
            stage4_cavity <= stage3_cavity;
            stage4_realign <= stage3_realign;
            stage4_active <= stage3_active;
            stage4_first <= stage3_first;
            stage4_difference_i <= difference_i;
            stage4_difference_q <= difference_q;
            stage4_setpoint_i <= ramp_product_i[31:16];
            stage4_setpoint_q <= ramp_product_q[31:16];
            stage4_feedforward_i <= stage3_feedforward_i;
            stage4_feedforward_q <= stage3_feedforward_q;
            stage4_filter_gain <= cfg_q_gain[stage3_cavity*12 +: 12];
        end
    end

    // -------------------------------------------------------------------------
    // Stage 4: disturbance update and setpoint error
    // -------------------------------------------------------------------------

    // disturbance
    wire [55:0]             loop_disturbance;
    wire signed [12:0]      filter_gain;
    wire signed [27:0]      old_disturbance_i;
    wire signed [27:0]      old_disturbance_q;
    wire signed [28:0]      disturbance_sum_i;
    wire signed [28:0]      disturbance_sum_q;
    wire [27:0]             new_disturbance_i;
    wire [27:0]             new_disturbance_q;

    assign loop_disturbance = disturbance_state[stage4_cavity*56 +: 56];
    assign filter_gain = {1'b0, stage4_filter_gain};
    assign old_disturbance_i = stage4_first ? 28'sd0 : loop_disturbance[55:28];
    assign old_disturbance_q = stage4_first ? 28'sd0 : loop_disturbance[27:0];
    assign disturbance_sum_i = old_disturbance_i + stage4_difference_i * filter_gain;
    assign disturbance_sum_q = old_disturbance_q + stage4_difference_q * filter_gain;

    saturate #(
        .IN_WIDTH  (29),
        .OUT_WIDTH (28)
    ) disturbance_saturate_i (
        .value  (disturbance_sum_i),
        .result (new_disturbance_i)
    );

    saturate #(
        .IN_WIDTH  (29),
        .OUT_WIDTH (28)
    ) disturbance_saturate_q (
        .value  (disturbance_sum_q),
        .result (new_disturbance_q)
    );

    assign disturbance_value = stage4_active ? {new_disturbance_i, new_disturbance_q} : 56'd0;
    assign disturbance_write = {{(CAVITIES-1){1'b0}}, stage4_valid} << stage4_cavity;

    // setpoint error against the probe of this word, read back from the state
    wire [31:0]             current_probe;
    wire signed [15:0]      probe_scaled_i;
    wire signed [15:0]      probe_scaled_q;

    assign current_probe = {probe_state[stage4_cavity*36+20 +: 16], probe_state[stage4_cavity*36+2 +: 16]};
    assign probe_scaled_i = current_probe[31:16];
    assign probe_scaled_q = current_probe[15:0];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage5_valid <= 1'b0;
            stage5_snap <= 1'b0;
        end else begin
            stage5_valid <= stage4_valid;
            stage5_snap <= stage4_snap & ~snap_request;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage5_cavity <= 3'd0;
            stage5_realign <= 1'b0;
            stage5_active <= 1'b0;
            stage5_first <= 1'b0;
            stage5_error_i <= 17'sd0;
            stage5_error_q <= 17'sd0;
            stage5_feedforward_i <= 16'sd0;
            stage5_feedforward_q <= 16'sd0;
            stage5_proportional_gain <= 12'sd0;
            stage5_integral_gain <= 12'sd0;
        end else if (stage4_valid) begin
            stage5_cavity <= stage4_cavity;
            stage5_realign <= stage4_realign;
            stage5_active <= stage4_active;
            stage5_first <= stage4_first;
            stage5_error_i <= stage4_setpoint_i - probe_scaled_i;
            stage5_error_q <= stage4_setpoint_q - probe_scaled_q;
            stage5_feedforward_i <= stage4_feedforward_i;
            stage5_feedforward_q <= stage4_feedforward_q;
            stage5_proportional_gain <= cfg_kp[stage4_cavity*12 +: 12];
            stage5_integral_gain <= cfg_ki[stage4_cavity*12 +: 12];
        end
    end

    // -------------------------------------------------------------------------
    // Stage 5: integrator update and drive base
    // -------------------------------------------------------------------------

    // error record
    assign err_valid = stage5_valid & stage5_active;
    assign err_cavity = stage5_cavity;
    assign err_i = stage5_error_i;
    assign err_q = stage5_error_q;

    // integrator, held while the previous drive was clipped
    wire [55:0]             loop_integrator;
    wire signed [27:0]      old_integrator_i;
    wire signed [27:0]      old_integrator_q;
    wire                    old_clipped;
    wire signed [29:0]      old_integrator_wide_i;
    wire signed [29:0]      old_integrator_wide_q;
    wire signed [29:0]      integrator_sum_i;
    wire signed [29:0]      integrator_sum_q;
    wire [27:0]             summed_integrator_i;
    wire [27:0]             summed_integrator_q;
    wire [27:0]             new_integrator_i;
    wire [27:0]             new_integrator_q;

    assign loop_integrator = integrator_state[stage5_cavity*56 +: 56];
    assign old_integrator_i = stage5_first ? 28'sd0 : loop_integrator[55:28];
    assign old_integrator_q = stage5_first ? 28'sd0 : loop_integrator[27:0];
    assign old_clipped = ~stage5_first & clipped_state[stage5_cavity];
    assign old_integrator_wide_i = {{2{old_integrator_i[27]}}, old_integrator_i};
    assign old_integrator_wide_q = {{2{old_integrator_q[27]}}, old_integrator_q};
    assign integrator_sum_i = old_integrator_wide_i + stage5_integral_gain * stage5_error_i;
    assign integrator_sum_q = old_integrator_wide_q + stage5_integral_gain * stage5_error_q;

    saturate #(
        .IN_WIDTH  (30),
        .OUT_WIDTH (28)
    ) integrator_saturate_i (
        .value  (integrator_sum_i),
        .result (summed_integrator_i)
    );

    saturate #(
        .IN_WIDTH  (30),
        .OUT_WIDTH (28)
    ) integrator_saturate_q (
        .value  (integrator_sum_q),
        .result (summed_integrator_q)
    );

    assign new_integrator_i = old_clipped ? old_integrator_i : summed_integrator_i;
    assign new_integrator_q = old_clipped ? old_integrator_q : summed_integrator_q;
    assign integrator_value = stage5_active ? {new_integrator_i, new_integrator_q} : 56'd0;
    assign integrator_write = {{(CAVITIES-1){1'b0}}, stage5_valid} << stage5_cavity;

    // Feedforward, proportional term and disturbance together, as
    // (256 ff + kp e - 256 (d_new >>> 12)) >>> 8, which equals
    // ff + prop - (d_new >>> 12). The disturbance was written back in
    // stage 4. The sum stays within 29 bits for every input.
    wire [31:0]             drive_disturbance;
    wire signed [15:0]      disturbance_high_i;
    wire signed [15:0]      disturbance_high_q;
    wire signed [28:0]      feedforward_scaled_i;
    wire signed [28:0]      feedforward_scaled_q;
    wire signed [28:0]      disturbance_scaled_i;
    wire signed [28:0]      disturbance_scaled_q;
    // verilator lint_off UNUSEDSIGNAL
    wire signed [28:0]      drive_base_sum_i;
    wire signed [28:0]      drive_base_sum_q;
    // verilator lint_on UNUSEDSIGNAL

    assign drive_disturbance = {disturbance_state[stage5_cavity*56+40 +: 16], disturbance_state[stage5_cavity*56+12 +: 16]};
    assign disturbance_high_i = drive_disturbance[31:16];
    assign disturbance_high_q = drive_disturbance[15:0];
    assign feedforward_scaled_i = {{5{stage5_feedforward_i[15]}}, stage5_feedforward_i, 8'd0};
    assign feedforward_scaled_q = {{5{stage5_feedforward_q[15]}}, stage5_feedforward_q, 8'd0};
    assign disturbance_scaled_i = {{5{disturbance_high_i[15]}}, disturbance_high_i, 8'd0};
    assign disturbance_scaled_q = {{5{disturbance_high_q[15]}}, disturbance_high_q, 8'd0};
    assign drive_base_sum_i = feedforward_scaled_i + stage5_proportional_gain * stage5_error_i - disturbance_scaled_i;
    assign drive_base_sum_q = feedforward_scaled_q + stage5_proportional_gain * stage5_error_q - disturbance_scaled_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage6_valid <= 1'b0;
            stage6_snap <= 1'b0;
        end else begin
            stage6_valid <= stage5_valid;
            stage6_snap <= stage5_snap & ~snap_request;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage6_cavity <= 3'd0;
            stage6_realign <= 1'b0;
            stage6_active <= 1'b0;
            stage6_drive_base_i <= 21'sd0;
            stage6_drive_base_q <= 21'sd0;
        end else if (stage5_valid) begin
            stage6_cavity <= stage5_cavity;
            stage6_realign <= stage5_realign;
            stage6_active <= stage5_active;
            stage6_drive_base_i <= drive_base_sum_i[28:8];
            stage6_drive_base_q <= drive_base_sum_q[28:8];
        end
    end

    // -------------------------------------------------------------------------
    // Stage 6: drive sum and clip
    // -------------------------------------------------------------------------

    // The integrator was written back in stage 5. The sum stays within 21 bits.
    wire [31:0]             drive_integrator;
    wire signed [20:0]      integrator_high_i;
    wire signed [20:0]      integrator_high_q;
    wire signed [20:0]      drive_sum_i;
    wire signed [20:0]      drive_sum_q;

    assign drive_integrator = {integrator_state[stage6_cavity*56+40 +: 16], integrator_state[stage6_cavity*56+12 +: 16]};
    assign integrator_high_i = {{5{drive_integrator[31]}}, drive_integrator[31:16]};
    assign integrator_high_q = {{5{drive_integrator[15]}}, drive_integrator[15:0]};
    assign drive_sum_i = stage6_drive_base_i + integrator_high_i;
    assign drive_sum_q = stage6_drive_base_q + integrator_high_q;

    // clip to the symmetric limit
    wire signed [20:0]      limit;
    wire signed [20:0]      negative_limit;
    wire                    above_i;
    wire                    above_q;
    wire                    below_i;
    wire                    below_q;
    wire [15:0]             drive_i;
    wire [15:0]             drive_q;

    assign limit = {6'd0, cfg_clip_limit};
    assign negative_limit = -limit;
    assign above_i = drive_sum_i > limit;
    assign above_q = drive_sum_q > limit;
    assign below_i = drive_sum_i < negative_limit;
    assign below_q = drive_sum_q < negative_limit;
    assign drive_i = above_i ? limit[15:0] : (below_i ? negative_limit[15:0] : drive_sum_i[15:0]);
    assign drive_q = above_q ? limit[15:0] : (below_q ? negative_limit[15:0] : drive_sum_q[15:0]);

    // history write, zero outside a pulse
    assign drive_value = stage6_active ? {drive_i, drive_q} : 32'd0;
    assign clipped_value = stage6_active & (above_i | above_q | below_i | below_q);
    assign drive_write = {{(CAVITIES-1){1'b0}}, stage6_valid} << stage6_cavity;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage7_valid <= 1'b0;
        end else begin
            stage7_valid <= stage6_valid;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage7_cavity <= 3'd0;
            stage7_realign <= 1'b0;
        end else if (stage6_valid) begin
            stage7_cavity <= stage6_cavity;
            stage7_realign <= stage6_realign;
        end
    end

    // -------------------------------------------------------------------------
    // Stage 7: output FIFO write
    // -------------------------------------------------------------------------

    // the drive word is the newest history entry of its cavity
    assign out_valid = stage7_valid;
    assign out_data = {stage7_realign, stage7_cavity, latest_drive_state[stage7_cavity*32 +: 32]};

    // -------------------------------------------------------------------------
    // Snapshot
    // -------------------------------------------------------------------------

    // A request cancels a capture still in the pipeline, so every field of
    // the snapshot comes from the one update that follows the request.
    wire                    disturbance_snap;
    wire                    drive_snap;

    assign disturbance_snap = stage4_snap & ~snap_request;
    assign drive_snap = stage6_snap & ~snap_request;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            snap_armed <= 1'b0;
        end else if (snap_request) begin
            snap_armed <= 1'b1;
        end else if (snap_capture) begin
            snap_armed <= 1'b0;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            snap_target <= 3'd0;
        end else if (snap_request) begin
            snap_target <= snap_cavity;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            snap_probe_i <= 18'd0;
            snap_probe_q <= 18'd0;
            snap_forward_i <= 18'd0;
            snap_forward_q <= 18'd0;
        end else if (snap_capture) begin
            snap_probe_i <= in_data[71:54];
            snap_probe_q <= in_data[53:36];
            snap_forward_i <= in_data[35:18];
            snap_forward_q <= in_data[17:0];
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            snap_disturbance_i <= 28'd0;
            snap_disturbance_q <= 28'd0;
        end else if (disturbance_snap) begin
            snap_disturbance_i <= disturbance_value[55:28];
            snap_disturbance_q <= disturbance_value[27:0];
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            snap_drive_i <= 16'd0;
            snap_drive_q <= 16'd0;
        end else if (drive_snap) begin
            snap_drive_i <= drive_value[31:16];
            snap_drive_q <= drive_value[15:0];
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            snap_valid <= 1'b0;
        end else if (snap_request) begin
            snap_valid <= 1'b0;
        end else if (stage6_snap) begin
            snap_valid <= 1'b1;
        end
    end

endmodule
