// -----------------------------------------------------------------------------
// output_scheduler.v
// DAC slot schedule and the interpolator lanes
// -----------------------------------------------------------------------------

module output_scheduler #(
    parameter CAVITIES = 8
) (
    input  wire                   clk,
    input  wire                   rst_n,

    // output FIFO read side
    input  wire                   fifo_valid,
    input  wire [35:0]            fifo_data,
    input  wire                   fifo_closed,
    output wire                   fifo_pop,

    // DAC bus
    output wire [36*CAVITIES-1:0] dac_data,

    // one-cycle event, at most once per round
    output wire                   missing
);

    localparam [3:0] START_SLOT  = 4'd14;
    localparam [4:0] EARLY_SLOTS = 5'd5;

    reg                  running;
    reg                  starting;
    reg                  start_word;
    reg  [3:0]           slot;
    reg                  round_missing;
    reg                  missing_event;
    wire                 head_realign;
    wire [2:0]           head_cavity;
    wire                 head_first;
    wire                 waiting;
    wire                 realign_hit;
    wire                 lanes_clear;
    wire                 schedule_start;
    wire                 slot_active;
    wire                 head_match;
    wire [4:0]           wrapped_slot;
    wire                 head_passed;
    wire                 head_early;
    wire                 take;
    wire                 drop_late;
    wire                 drop_waiting;
    wire                 miss;
    wire [CAVITIES-1:0]  lane_slot;
    wire [CAVITIES-1:0]  lane_load;
    wire [CAVITIES-1:0]  lane_take;
    wire [CAVITIES-1:0]  lane_hold;

    // ---------------------------------------------------------------------
    // Head word decode
    // ---------------------------------------------------------------------

    assign head_realign = fifo_data[35];
    assign head_cavity  = fifo_data[34:32];
    assign head_first   = fifo_valid & (head_cavity == 3'd0);

    // ---------------------------------------------------------------------
    // Schedule state
    // ---------------------------------------------------------------------

    // A realign mark clears the lanes and leaves its word at the head. The
    // same cycle counts as the first sight of that cavity-0 word, so slot 0
    // follows three cycles later, as after a reset. The mark of the word
    // that started the schedule is not acted on again when slot 0 takes it.
    assign waiting        = ~running & ~starting;
    assign realign_hit    = running & fifo_valid & head_realign & ~start_word;
    assign lanes_clear    = fifo_closed | realign_hit;
    assign schedule_start = (waiting | realign_hit) & head_first;
    assign slot_active    = running & ~lanes_clear;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            running  <= 1'b0;
            starting <= 1'b0;
            slot     <= 4'd0;
        end else if (fifo_closed) begin
            running  <= 1'b0;
            starting <= 1'b0;
            slot     <= 4'd0;
        end else if (schedule_start) begin
            running  <= 1'b0;
            starting <= 1'b1;
            slot     <= START_SLOT;
        end else if (realign_hit) begin
            running  <= 1'b0;
            starting <= 1'b0;
            slot     <= 4'd0;
        end else if (starting) begin
            slot <= slot + 4'd1;
            if (slot == 4'd15) begin
                starting <= 1'b0;
                running  <= 1'b1;
            end
        end else if (running) begin
            slot <= slot + 4'd1;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            start_word <= 1'b0;
        end else if (fifo_closed || fifo_pop) begin
            start_word <= 1'b0;
        end else if (schedule_start) begin
            start_word <= 1'b1;
        end
    end

    // ---------------------------------------------------------------------
    // Take, drop and miss
    // ---------------------------------------------------------------------

    // A word of cavity 0 to 2 may reach the head in the last slots of the
    // round before its own (margin 3 plus an arrival spread of 2), so it
    // waits there instead of being dropped as late.
    assign wrapped_slot = {1'b1, head_cavity, 1'b0} - EARLY_SLOTS;
    assign head_passed  = ({head_cavity, 1'b0} < slot);
    assign head_early   = ({1'b0, slot} >= wrapped_slot);
    assign head_match   = fifo_valid & (head_cavity == slot[3:1]);
    assign take         = slot_active & ~slot[0] & head_match;
    assign drop_late    = slot_active & fifo_valid & head_passed & ~head_early;
    assign drop_waiting = waiting & fifo_valid & ~head_first;
    assign miss         = slot_active & ~slot[0] & ~head_match;
    assign fifo_pop     = take | drop_late | drop_waiting;

    // Misses are reported once per round, so that the status toggle never
    // changes faster than the core clock can follow.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            round_missing <= 1'b0;
            missing_event <= 1'b0;
        end else if (slot == 4'd15 || lanes_clear) begin
            round_missing <= 1'b0;
            missing_event <= round_missing;
        end else begin
            round_missing <= round_missing | miss;
            missing_event <= 1'b0;
        end
    end

    assign missing = missing_event;

    // ---------------------------------------------------------------------
    // Lanes, cavity c at slot 2c
    // ---------------------------------------------------------------------

    // The slot counter runs without a pause until the lanes are cleared, so
    // a lane loads exactly every 16 cycles after its first load. The lane
    // arithmetic relies on that.

    genvar c;
    generate
        for (c = 0; c < CAVITIES; c = c + 1) begin : lane
            localparam [3:0] LANE_SLOT = 2 * c;
            reg  [1:0]  miss_count;
            wire [15:0] sample_i;
            wire [15:0] sample_q;

            assign lane_slot[c] = (slot == LANE_SLOT);
            assign lane_load[c] = slot_active & lane_slot[c];
            assign lane_take[c] = lane_load[c] & head_match;

            // consecutive misses: repeat three times, then zero
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    miss_count <= 2'd0;
                end else if (lanes_clear || lane_take[c]) begin
                    miss_count <= 2'd0;
                end else if (lane_load[c] && miss_count != 2'd3) begin
                    miss_count <= miss_count + 2'd1;
                end
            end

            assign lane_hold[c] = ~lane_take[c] & (miss_count != 2'd3);
            assign sample_i     = lane_take[c] ? fifo_data[31:16] : 16'd0;
            assign sample_q     = lane_take[c] ? fifo_data[15:0] : 16'd0;

            cic_interpolator u_lane_i (
                .clk        (clk),
                .rst_n      (rst_n),
                .clear      (lanes_clear),
                .load       (lane_load[c]),
                .own_slot   (lane_slot[c]),
                .hold       (lane_hold[c]),
                .sample_in  (sample_i),
                .sample_out (dac_data[36*c+18 +: 18])
            );

            cic_interpolator u_lane_q (
                .clk        (clk),
                .rst_n      (rst_n),
                .clear      (lanes_clear),
                .load       (lane_load[c]),
                .own_slot   (lane_slot[c]),
                .hold       (lane_hold[c]),
                .sample_in  (sample_q),
                .sample_out (dac_data[36*c +: 18])
            );
        end
    endgenerate

endmodule
