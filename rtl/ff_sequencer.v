// -----------------------------------------------------------------------------
// ff_sequencer.v
// Pulse sequencing, table prefetch and error records
// -----------------------------------------------------------------------------

module ff_sequencer (
    input  wire         clk,
    input  wire         rst_n,

    // engine word stream
    input  wire         word_accept,
    input  wire [2:0]   word_cavity,
    output reg          seq_active,
    output reg          seq_first,
    output wire [15:0]  seq_ff_i,
    output wire [15:0]  seq_ff_q,
    output wire [16:0]  seq_ramp,
    input  wire         err_valid,
    input  wire [2:0]   err_cavity,
    input  wire [16:0]  err_i,
    input  wire [16:0]  err_q,

    // triggers and commands
    input  wire         trig_pulse,
    input  wire         trig_segment,
    input  wire         run_enable,
    input  wire         auto_update,
    input  wire         start_update,

    // segment configuration
    input  wire [5:0]   fill_hold,
    input  wire [8:0]   fill_last,
    input  wire [15:0]  fill_rate,
    input  wire [5:0]   flattop_hold,
    input  wire [8:0]   flattop_start,
    input  wire [8:0]   flattop_last,

    // update engine
    input  wire         update_busy,
    output wire         update_start,

    // memories through the arbiter
    input  wire         host_busy,
    output wire         table_read,
    output wire [8:0]   table_address,
    output wire         table_capture_next,
    input  wire [255:0] table_data,
    output wire         record_write,
    output wire [2:0]   record_cavity,
    output wire [8:0]   record_address,
    output wire [31:0]  record_data,

    // status
    output wire         pulse_active,
    output wire         pulse_active_next,
    output wire         flattop,
    output wire         pulse_start,
    output wire         pulse_done,
    output wire         input_lost,
    output wire         trigger_error,
    output wire         trigger_ignored,

    // played points
    output reg          played_fill,
    output reg  [8:0]   played_fill_last,
    output reg          played_flattop,
    output reg  [8:0]   played_flattop_first,
    output reg  [8:0]   played_flattop_last
);

    localparam [2:0] MODE_IDLE    = 3'd0;
    localparam [2:0] MODE_PENDING = 3'd1;
    localparam [2:0] MODE_FILL    = 3'd2;
    localparam [2:0] MODE_FLATTOP = 3'd3;
    localparam [2:0] MODE_DRAIN   = 3'd4;

    // -------------------------------------------------------------------------
    // Reciprocal of the frame count
    // -------------------------------------------------------------------------

    function [16:0] reciprocal;
        input [6:0] count;
        begin
            case (count)
                7'd1:    reciprocal = 17'd65536;
                7'd2:    reciprocal = 17'd32768;
                7'd3:    reciprocal = 17'd21845;
                7'd4:    reciprocal = 17'd16384;
                7'd5:    reciprocal = 17'd13107;
                7'd6:    reciprocal = 17'd10923;
                7'd7:    reciprocal = 17'd9362;
                7'd8:    reciprocal = 17'd8192;
                7'd9:    reciprocal = 17'd7282;
                7'd10:   reciprocal = 17'd6554;
                7'd11:   reciprocal = 17'd5958;
                7'd12:   reciprocal = 17'd5461;
                7'd13:   reciprocal = 17'd5041;
                7'd14:   reciprocal = 17'd4681;
                7'd15:   reciprocal = 17'd4369;
                7'd16:   reciprocal = 17'd4096;
                7'd17:   reciprocal = 17'd3855;
                7'd18:   reciprocal = 17'd3641;
                7'd19:   reciprocal = 17'd3449;
                7'd20:   reciprocal = 17'd3277;
                7'd21:   reciprocal = 17'd3121;
                7'd22:   reciprocal = 17'd2979;
                7'd23:   reciprocal = 17'd2849;
                7'd24:   reciprocal = 17'd2731;
                7'd25:   reciprocal = 17'd2621;
                7'd26:   reciprocal = 17'd2521;
                7'd27:   reciprocal = 17'd2427;
                7'd28:   reciprocal = 17'd2341;
                7'd29:   reciprocal = 17'd2260;
                7'd30:   reciprocal = 17'd2185;
                7'd31:   reciprocal = 17'd2114;
                7'd32:   reciprocal = 17'd2048;
                7'd33:   reciprocal = 17'd1986;
                7'd34:   reciprocal = 17'd1928;
                7'd35:   reciprocal = 17'd1872;
                7'd36:   reciprocal = 17'd1820;
                7'd37:   reciprocal = 17'd1771;
                7'd38:   reciprocal = 17'd1725;
                7'd39:   reciprocal = 17'd1680;
                7'd40:   reciprocal = 17'd1638;
                7'd41:   reciprocal = 17'd1598;
                7'd42:   reciprocal = 17'd1560;
                7'd43:   reciprocal = 17'd1524;
                7'd44:   reciprocal = 17'd1489;
                7'd45:   reciprocal = 17'd1456;
                7'd46:   reciprocal = 17'd1425;
                7'd47:   reciprocal = 17'd1394;
                7'd48:   reciprocal = 17'd1365;
                7'd49:   reciprocal = 17'd1337;
                7'd50:   reciprocal = 17'd1311;
                7'd51:   reciprocal = 17'd1285;
                7'd52:   reciprocal = 17'd1260;
                7'd53:   reciprocal = 17'd1237;
                7'd54:   reciprocal = 17'd1214;
                7'd55:   reciprocal = 17'd1192;
                7'd56:   reciprocal = 17'd1170;
                7'd57:   reciprocal = 17'd1150;
                7'd58:   reciprocal = 17'd1130;
                7'd59:   reciprocal = 17'd1111;
                7'd60:   reciprocal = 17'd1092;
                7'd61:   reciprocal = 17'd1074;
                7'd62:   reciprocal = 17'd1057;
                7'd63:   reciprocal = 17'd1040;
                7'd64:   reciprocal = 17'd1024;
                default: reciprocal = 17'd0;
            endcase
        end
    endfunction

    // -------------------------------------------------------------------------
    // State
    // -------------------------------------------------------------------------

    reg [2:0]  mode;
    reg [8:0]  point;
    reg [5:0]  frame_count;
    reg        segment_pending;
    reg [16:0] ramp;
    reg [16:0] ramp_high;
    reg        ramp_low;
    reg [5:0]  loss_count;
    reg        normal_end;

    wire running;
    wire pending;
    wire idle;
    wire armed;

    assign running = (mode == MODE_FILL) | (mode == MODE_FLATTOP);
    assign pending = mode == MODE_PENDING;
    assign idle    = (mode == MODE_IDLE) & ~update_busy;
    assign armed   = pending & ~host_busy;

    // -------------------------------------------------------------------------
    // Point change and table read
    // -------------------------------------------------------------------------

    // The tables are read at the point that the next frame tick would start,
    // in a cycle in which a tick would change the point. A tick captures the
    // word of its target, so the new point's words are in the capture
    // registers two cycles after the cavity-0 word, as the engine expects.
    wire [5:0] hold_field;
    wire       hold_done;
    wire       fill_at_end;
    wire       flattop_at_end;
    wire       change_ready;
    wire       target_flattop;
    wire       target_end;
    wire [8:0] target_point;

    assign hold_field     = (mode == MODE_FLATTOP) ? flattop_hold : fill_hold;
    assign hold_done      = frame_count == hold_field;
    assign fill_at_end    = (point >= fill_last) | segment_pending;
    assign flattop_at_end = point >= flattop_last;
    assign change_ready   = armed | (running & hold_done) | ((mode == MODE_FILL) & segment_pending);
    assign target_flattop = (mode == MODE_FILL) & fill_at_end;
    assign target_end     = (mode == MODE_FLATTOP) & flattop_at_end;
    assign target_point   = pending ? 9'd0 : (target_flattop ? flattop_start : point + 9'd1);

    // The macro outputs hold the last word read until the next access, so a
    // read of the address last read is left out. The flag falls while an
    // update or a host access owns the tables, since either may use them.
    // Where a cycle of change_ready makes no read, read_address already holds
    // its target.
    reg       read_valid;
    reg [8:0] read_address;

    wire read_needed;

    assign read_needed = ~read_valid | (target_point != read_address);

    // Synchronous reset, because these drive the SRAM pins through logic only
    always @(posedge clk) begin
        if (!rst_n) begin
            read_valid <= 1'b0;
        end else if (update_busy | host_busy) begin
            read_valid <= 1'b0;
        end else if (change_ready) begin
            read_valid <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            read_address <= 9'd0;
        end else if (change_ready) begin
            read_address <= target_point;
        end
    end

    assign table_read    = change_ready & read_needed;
    assign table_address = target_point;

    // -------------------------------------------------------------------------
    // Accepted word and tick snapshot
    // -------------------------------------------------------------------------

    // The decision for a tick is taken with the state that chose the read,
    // and applied one cycle later.
    reg       accept_q;
    reg [2:0] accept_cavity_q;
    reg       tick_q;
    reg       change_q;
    reg       was_pending;
    reg       change_flattop_q;
    reg       change_end_q;
    reg [8:0] change_point_q;

    wire tick;
    wire change_next;

    assign tick        = word_accept & (word_cavity == 3'd0);
    assign change_next = tick & change_ready;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            accept_q         <= 1'b0;
            accept_cavity_q  <= 3'd0;
            tick_q           <= 1'b0;
            change_q         <= 1'b0;
            was_pending      <= 1'b0;
            change_flattop_q <= 1'b0;
            change_end_q     <= 1'b0;
            change_point_q   <= 9'd0;
        end else begin
            accept_q         <= word_accept;
            accept_cavity_q  <= word_cavity;
            tick_q           <= tick;
            change_q         <= change_next;
            was_pending      <= pending;
            change_flattop_q <= target_flattop;
            change_end_q     <= target_end;
            change_point_q   <= target_point;
        end
    end

    // The table capture of a change is the next value of change_q, given one
    // cycle ahead, so that the arbiter can register the capture enables
    assign table_capture_next = change_next;

    // -------------------------------------------------------------------------
    // Next state
    // -------------------------------------------------------------------------

    wire apply_change;
    wire apply_start;
    wire apply_flattop;
    wire apply_end;
    wire apply_next;
    wire input_silent;
    wire loss_fire;
    wire wait_expired;
    wire wait_refused;
    wire close_all;
    wire drain_done;
    wire pulse_accept;

    assign apply_change  = change_q & (pending | running);
    assign apply_start   = apply_change & was_pending;
    assign apply_flattop = apply_change & ~was_pending & change_flattop_q;
    assign apply_end     = apply_change & ~was_pending & change_end_q;
    assign apply_next    = apply_change & ~was_pending & ~change_flattop_q & ~change_end_q;
    assign input_silent  = ~tick_q & (loss_count == 6'd63);
    assign loss_fire     = running & input_silent;
    assign wait_expired  = pending & input_silent;
    assign wait_refused  = pending & ~run_enable & ~apply_start;
    assign close_all     = apply_flattop | apply_end | apply_next | loss_fire;
    assign pulse_accept  = trig_pulse & run_enable & idle;

    reg [2:0] mode_next;

    always @(*) begin
        mode_next = mode;
        if (apply_start) begin
            mode_next = MODE_FILL;
        end else if (apply_flattop) begin
            mode_next = MODE_FLATTOP;
        end else if (apply_end | loss_fire) begin
            mode_next = MODE_DRAIN;
        end else if (drain_done | wait_expired | wait_refused) begin
            mode_next = MODE_IDLE;
        end else if (pulse_accept) begin
            mode_next = MODE_PENDING;
        end
    end

    wire running_next;
    wire segment_accept;

    assign running_next   = (mode_next == MODE_FILL) | (mode_next == MODE_FLATTOP);
    assign segment_accept = trig_segment & (mode_next == MODE_FILL);

    // The silence count restarts at every cavity-0 word, and in the first
    // cycle of a pending pulse, so that a pulse waits for up to 64 cycles
    // after its trigger event as a running one does after its last tick. Mode,
    // point and segment request drive the SRAM pins through logic only, so
    // their reset is synchronous.
    always @(posedge clk) begin
        if (!rst_n) begin
            mode            <= MODE_IDLE;
            point           <= 9'd0;
            frame_count     <= 6'd0;
            segment_pending <= 1'b0;
        end else begin
            mode <= mode_next;

            if (apply_change) begin
                point       <= change_point_q;
                frame_count <= 6'd0;
            end else if (tick_q & running) begin
                frame_count <= frame_count + 6'd1;
            end

            if (mode_next != MODE_FILL) begin
                segment_pending <= 1'b0;
            end else if (trig_segment) begin
                segment_pending <= 1'b1;
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ramp       <= 17'd0;
            loss_count <= 6'd0;
            normal_end <= 1'b0;
        end else begin
            if (apply_start) begin
                ramp <= 17'd0;
            end else if (apply_flattop) begin
                ramp <= 17'h10000;
            end else if (apply_next & (mode == MODE_FILL)) begin
                ramp <= ramp + {1'b0, fill_rate} - ramp_high - {16'd0, ramp_low};
            end

            if (~(running | pending) | tick_q | (pending & ~was_pending)) begin
                loss_count <= 6'd0;
            end else begin
                loss_count <= loss_count + 6'd1;
            end

            if (apply_end) begin
                normal_end <= 1'b1;
            end else if (loss_fire) begin
                normal_end <= 1'b0;
            end
        end
    end

    // -------------------------------------------------------------------------
    // Fill ramp step
    // -------------------------------------------------------------------------

    // The step ((65536 - f) * a) >> 16 equals a - ceil(f * a / 65536). The
    // product f * a is registered as its upper bits and a flag for any lower
    // bit set, and the subtraction is left to the ramp update, so that no
    // adder shares a cycle with the multiplier. Ticks come at least three
    // cycles apart, so the product is always that of the current ramp value
    // when the next fill point starts.
    wire [32:0] ramp_product;

    assign ramp_product = ramp * fill_rate;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ramp_high <= 17'd0;
            ramp_low  <= 1'b0;
        end else begin
            ramp_high <= ramp_product[32:16];
            ramp_low  <= |ramp_product[15:0];
        end
    end

    assign seq_ramp = ramp;

    // -------------------------------------------------------------------------
    // Played points
    // -------------------------------------------------------------------------

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            played_fill          <= 1'b0;
            played_flattop       <= 1'b0;
            played_flattop_first <= 9'd0;
        end else if (apply_start) begin
            played_fill          <= 1'b1;
            played_flattop       <= 1'b0;
            played_flattop_first <= 9'd0;
        end else if (apply_flattop) begin
            played_flattop       <= 1'b1;
            played_flattop_first <= change_point_q;
        end
    end

    // Synchronous reset, because these drive the SRAM pins through logic only
    always @(posedge clk) begin
        if (!rst_n | apply_start) begin
            played_fill_last    <= 9'd0;
            played_flattop_last <= 9'd0;
        end else if (apply_flattop) begin
            played_flattop_last <= change_point_q;
        end else if (apply_next & (mode == MODE_FILL)) begin
            played_fill_last    <= change_point_q;
        end else if (apply_next) begin
            played_flattop_last <= change_point_q;
        end
    end

    // -------------------------------------------------------------------------
    // Word outputs
    // -------------------------------------------------------------------------

    reg [7:0] cavity_started;
    reg [2:0] ff_cavity;

    wire [7:0] accept_select;
    wire       accept_active;

    assign accept_select = 8'b00000001 << accept_cavity_q;
    assign accept_active = accept_q & running_next;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            seq_active     <= 1'b0;
            seq_first      <= 1'b0;
            ff_cavity      <= 3'd0;
            cavity_started <= 8'd0;
        end else begin
            seq_active <= running_next;
            seq_first  <= running_next & (apply_start | ~|(cavity_started & accept_select));
            ff_cavity  <= accept_cavity_q;
            if (apply_start) begin
                cavity_started <= 8'b00000001;
            end else if (accept_active) begin
                cavity_started <= cavity_started | accept_select;
            end
        end
    end

    wire [31:0] ff_word;

    assign ff_word  = table_data[{ff_cavity, 5'd0} +: 32];
    assign seq_ff_i = ff_word[31:16];
    assign seq_ff_q = ff_word[15:0];

    // -------------------------------------------------------------------------
    // Error sums per cavity
    // -------------------------------------------------------------------------

    // The engine's error outputs come straight from its registers and are
    // used here without a second register. Errors of one cavity return in
    // word order, so one sum per cavity serves its points one after the
    // other. When a point ends, each cavity queues a close that completes
    // after the errors still owed to that point. Two closes can wait per
    // cavity, because with bursts of words the last error of a point can
    // arrive after the next point has ended. A complete close is picked for
    // the record. An error of a later point for a cavity whose close is
    // complete but not yet picked forces that cavity to be picked in the
    // same cycle, and its sum restarts from that error.
    wire [7:0]      close_ready;
    wire [7:0]      close_force;
    wire [7:0]      close_second;
    wire [7:0]      pick;
    wire [8*23-1:0] sum_i_all;
    wire [8*23-1:0] sum_q_all;
    wire [8*7-1:0]  count_all;
    wire [7:0]      pending_all;

    wire [22:0] error_i_wide;
    wire [22:0] error_q_wide;

    assign error_i_wide = {{6{err_i[16]}}, err_i};
    assign error_q_wide = {{6{err_q[16]}}, err_q};

    genvar c;
    generate
        for (c = 0; c < 8; c = c + 1) begin : g_cavity

            reg [22:0] sum_i;
            reg [22:0] sum_q;
            reg [6:0]  count;
            reg        stale;
            reg [1:0]  owed;
            reg [1:0]  closes;
            reg [1:0]  head_left;
            reg [1:0]  second_left;

            wire       error_hit;
            wire       word_hit;
            wire [1:0] head_after;
            wire [1:0] second_after;
            wire [1:0] closes_after;
            wire [1:0] owed_close;
            wire        restart;
            wire [22:0] base_i;
            wire [22:0] base_q;
            wire [6:0]  base_count;

            assign error_hit    = err_valid & (err_cavity == c);
            assign word_hit     = accept_active & (accept_cavity_q == c);
            assign head_after   = head_left - {1'b0, error_hit & (head_left != 2'd0)};
            assign second_after = second_left - {1'b0, error_hit & (second_left != 2'd0)};
            assign closes_after = closes - {1'b0, pick[c]};
            assign owed_close   = owed - {1'b0, error_hit};

            // Accumulators, one adder each, written only by an error of
            // their cavity. A picked sum is not cleared but marked stale, and
            // the next error starts from zero, so that the error reaches the
            // adders without a mask and the select acts on the enable alone.
            assign restart    = stale | close_ready[c];
            assign base_i     = restart ? 23'd0 : sum_i;
            assign base_q     = restart ? 23'd0 : sum_q;
            assign base_count = restart ? 7'd0 : count;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    sum_i <= 23'd0;
                    sum_q <= 23'd0;
                    count <= 7'd0;
                end else if (error_hit) begin
                    sum_i <= base_i + error_i_wide;
                    sum_q <= base_q + error_q_wide;
                    count <= base_count + 7'd1;
                end
            end

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    stale <= 1'b0;
                end else if (apply_start) begin
                    stale <= 1'b1;
                end else if (error_hit) begin
                    stale <= 1'b0;
                end else if (pick[c]) begin
                    stale <= 1'b1;
                end
            end

            // owed errors and waiting closes
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    owed        <= 2'd0;
                    closes      <= 2'd0;
                    head_left   <= 2'd0;
                    second_left <= 2'd0;
                end else if (apply_start) begin
                    owed        <= {1'b0, word_hit};
                    closes      <= 2'd0;
                    head_left   <= 2'd0;
                    second_left <= 2'd0;
                end else begin
                    owed        <= owed + {1'b0, word_hit} - {1'b0, error_hit};
                    closes      <= closes_after;
                    head_left   <= pick[c] ? second_after : head_after;
                    second_left <= second_after;
                    if (close_all) begin
                        if (closes_after == 2'd0) begin
                            closes    <= 2'd1;
                            head_left <= owed_close;
                        end else begin
                            closes      <= 2'd2;
                            second_left <= owed_close;
                        end
                    end
                end
            end

            assign close_ready[c]        = (closes != 2'd0) & (head_left == 2'd0);
            assign close_force[c]        = close_ready[c] & error_hit;
            assign close_second[c]       = closes == 2'd2;
            assign sum_i_all[23*c +: 23] = stale ? 23'd0 : sum_i;
            assign sum_q_all[23*c +: 23] = stale ? 23'd0 : sum_q;
            assign count_all[7*c +: 7]   = stale ? 7'd0 : count;
            assign pending_all[c]        = closes != 2'd0;

        end
    endgenerate

    // -------------------------------------------------------------------------
    // Record pick
    // -------------------------------------------------------------------------

    wire [7:0] ready_lowest;

    assign ready_lowest = close_ready & (~close_ready + 8'd1);
    assign pick         = (|close_force) ? close_force : ready_lowest;

    // pick is one-hot, so the picked fields are an OR of masked words
    reg [2:0]  pick_cavity;
    reg [22:0] pick_sum_i;
    reg [22:0] pick_sum_q;
    reg [6:0]  pick_count;
    reg        pick_second;

    integer i;
    always @(*) begin
        pick_cavity = 3'd0;
        pick_sum_i  = 23'd0;
        pick_sum_q  = 23'd0;
        pick_count  = 7'd0;
        pick_second = 1'b0;
        for (i = 0; i < 8; i = i + 1) begin
            pick_cavity = pick_cavity | (pick[i] ? i[2:0] : 3'd0);
            pick_sum_i  = pick_sum_i | (sum_i_all[23*i +: 23] & {23{pick[i]}});
            pick_sum_q  = pick_sum_q | (sum_q_all[23*i +: 23] & {23{pick[i]}});
            pick_count  = pick_count | (count_all[7*i +: 7] & {7{pick[i]}});
            pick_second = pick_second | (close_second[i] & pick[i]);
        end
    end

    // Points of the two latest point ends: a cavity with two closes waiting
    // is completing the older one.
    reg [8:0] close_point_new;
    reg [8:0] close_point_old;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            close_point_new <= 9'd0;
            close_point_old <= 9'd0;
        end else if (close_all) begin
            close_point_new <= point;
            close_point_old <= close_point_new;
        end
    end

    // -------------------------------------------------------------------------
    // Mean
    // -------------------------------------------------------------------------

    // Three stages: the picked sum and reciprocal, then the product, then the
    // clamp, which feeds the record write directly.
    reg        mean_valid;
    reg [2:0]  mean_cavity;
    reg [8:0]  mean_point;
    reg [22:0] mean_sum_i;
    reg [22:0] mean_sum_q;
    reg [16:0] mean_scale;

    wire pick_any;

    assign pick_any = |pick;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mean_valid <= 1'b0;
        end else begin
            mean_valid <= pick_any;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mean_cavity <= 3'd0;
            mean_point  <= 9'd0;
            mean_sum_i  <= 23'd0;
            mean_sum_q  <= 23'd0;
            mean_scale  <= 17'd0;
        end else if (pick_any) begin
            mean_cavity <= pick_cavity;
            mean_point  <= pick_second ? close_point_old : close_point_new;
            mean_sum_i  <= pick_sum_i;
            mean_sum_q  <= pick_sum_q;
            mean_scale  <= reciprocal(pick_count);
        end
    end

    // verilator lint_off UNUSEDSIGNAL
    wire signed [40:0] scaled_i;
    wire signed [40:0] scaled_q;
    // verilator lint_on UNUSEDSIGNAL

    assign scaled_i = $signed(mean_sum_i) * $signed({1'b0, mean_scale});
    assign scaled_q = $signed(mean_sum_q) * $signed({1'b0, mean_scale});

    reg               product_valid;
    reg        [2:0]  product_cavity;
    reg        [8:0]  product_point;
    reg signed [24:0] product_i;
    reg signed [24:0] product_q;

    // Synchronous reset, because these drive the SRAM pins through logic only
    always @(posedge clk) begin
        if (!rst_n) begin
            product_valid <= 1'b0;
        end else begin
            product_valid <= mean_valid;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            product_cavity <= 3'd0;
            product_point  <= 9'd0;
            product_i      <= 25'sd0;
            product_q      <= 25'sd0;
        end else if (mean_valid) begin
            product_cavity <= mean_cavity;
            product_point  <= mean_point;
            product_i      <= scaled_i[40:16];
            product_q      <= scaled_q[40:16];
        end
    end

    wire [15:0] clamped_i;
    wire [15:0] clamped_q;

    assign clamped_i = (product_i > 25'sd32767) ? 16'h7FFF : ((product_i < -25'sd32768) ? 16'h8000 : product_i[15:0]);
    assign clamped_q = (product_q > 25'sd32767) ? 16'h7FFF : ((product_q < -25'sd32768) ? 16'h8000 : product_q[15:0]);

    assign record_write   = product_valid;
    assign record_cavity  = product_cavity;
    assign record_address = product_point;
    assign record_data    = {clamped_i, clamped_q};

    // -------------------------------------------------------------------------
    // Pulse end, update start and events
    // -------------------------------------------------------------------------

    wire start_request;

    assign drain_done    = (mode == MODE_DRAIN) & ~|pending_all & ~mean_valid & ~product_valid;
    assign start_request = start_update & idle & ~(trig_pulse & run_enable);
    assign update_start  = start_request | (drain_done & normal_end & auto_update);

    reg pulse_start_q;
    reg trigger_error_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pulse_start_q   <= 1'b0;
            trigger_error_q <= 1'b0;
        end else begin
            pulse_start_q   <= apply_start;
            trigger_error_q <= (trig_pulse & run_enable & ~idle) | (trig_segment & ~segment_accept) | (start_update & ~start_request);
        end
    end

    // The end events are not registered, so that the register file sets
    // PULSE_DONE and INPUT_LOST on the edge on which pulse_active falls.
    assign pulse_start   = pulse_start_q;
    assign pulse_done    = drain_done;
    assign input_lost    = (drain_done & ~normal_end) | wait_expired;
    assign trigger_error = trigger_error_q;
    assign pulse_active  = mode != MODE_IDLE;
    assign pulse_active_next = mode_next != MODE_IDLE;
    assign flattop       = mode == MODE_FLATTOP;

    // Unregistered, so that the flag is set by the edge that takes the
    // trigger event. An update requested in the same cycle still starts.
    assign trigger_ignored = trig_pulse & ~run_enable;

endmodule
