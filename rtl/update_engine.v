// -----------------------------------------------------------------------------
// update_engine.v
// Predictive feedforward update over the horizon
// -----------------------------------------------------------------------------

module update_engine (
    input  wire         clk,
    input  wire         rst_n,

    input  wire         start,

    // played points of the last pulse
    input  wire         played_fill,
    input  wire [8:0]   played_fill_last,
    input  wire         played_flattop,
    input  wire [8:0]   played_flattop_first,
    input  wire [8:0]   played_flattop_last,

    // horizon gains, {L.i, L.q} of segment s, step k at [256s+32k+31:256s+32k]
    input  wire [511:0] horizon,

    // error records
    output wire         record_read,
    output wire [2:0]   record_cavity,
    output wire [8:0]   record_address,
    input  wire [31:0]  record_data,

    // feedforward tables
    output wire         table_read,
    output wire         table_write,
    output wire [2:0]   table_cavity,
    output wire [8:0]   table_address,
    output wire [31:0]  table_wdata,
    input  wire [31:0]  table_data,

    // status
    output reg          busy,
    output wire         done,
    output wire [15:0]  cycles
);

    // -------------------------------------------------------------------------
    // Loop over cavities, segments, points and horizon steps
    // -------------------------------------------------------------------------

    // One horizon step is issued per cycle, eight per point, without gaps
    // between points, segments or cavities.
    reg       issuing;
    reg [2:0] cavity;
    reg       segment;
    reg [8:0] point;
    reg [2:0] step;

    wire [8:0] segment_last;
    wire [9:0] error_point;
    wire       error_zero;
    wire       step_last;
    wire       point_last;
    wire       cavity_last;
    wire       start_segment;
    wire [8:0] start_point;
    wire       next_in_cavity;

    assign segment_last   = segment ? played_flattop_last : played_fill_last;
    assign error_point    = {1'b0, point} + {7'd0, step};
    assign error_zero     = error_point > {1'b0, segment_last};
    assign step_last      = step == 3'd7;
    assign point_last     = point == segment_last;
    assign cavity_last    = cavity == 3'd7;
    assign start_segment  = ~played_fill;
    assign start_point    = played_fill ? 9'd0 : played_flattop_first;
    assign next_in_cavity = ~segment & played_flattop;

    // Every register that reaches an SRAM pin through logic only has a
    // synchronous reset, so that a core reset changes the pins only at a
    // clock edge.
    always @(posedge clk) begin
        if (!rst_n) begin
            issuing <= 1'b0;
            cavity  <= 3'd0;
            segment <= 1'b0;
            point   <= 9'd0;
            step    <= 3'd0;
        end else if (start & ~busy) begin
            issuing <= played_fill | played_flattop;
            cavity  <= 3'd0;
            segment <= start_segment;
            point   <= start_point;
            step    <= 3'd0;
        end else if (issuing) begin
            step <= step + 3'd1;
            if (step_last) begin
                point <= point + 9'd1;
                if (point_last) begin
                    if (next_in_cavity) begin
                        segment <= 1'b1;
                        point   <= played_flattop_first;
                    end else begin
                        cavity  <= cavity + 3'd1;
                        segment <= start_segment;
                        point   <= start_point;
                        if (cavity_last) begin
                            issuing <= 1'b0;
                        end
                    end
                end
            end
        end
    end

    assign record_read    = issuing & ~error_zero;
    assign record_cavity  = cavity;
    assign record_address = error_point[8:0];

    // -------------------------------------------------------------------------
    // Step tags
    // -------------------------------------------------------------------------

    reg       tag1_valid;
    reg       tag1_zero;
    reg       tag1_first;
    reg       tag1_segment;
    reg [2:0] tag1_step;
    reg       tag2_valid;
    reg       tag2_zero;
    reg       tag2_first;
    reg       tag2_segment;
    reg [2:0] tag2_step;
    reg       tag3_valid;
    reg       tag3_first;
    reg       tag4_valid;
    reg       tag4_first;
    reg [5:1] last_pipe;

    // The tags load while a step is issued or in flight, so every valid bit
    // and last_pipe follow as before and then their clocks stop. The other
    // tags are read only under their own valid bit.
    wire pipe_load;

    assign pipe_load = issuing | tag1_valid | tag2_valid | tag3_valid | tag4_valid | (|last_pipe);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tag1_valid   <= 1'b0;
            tag1_zero    <= 1'b0;
            tag1_first   <= 1'b0;
            tag1_segment <= 1'b0;
            tag1_step    <= 3'd0;
            tag2_valid   <= 1'b0;
            tag2_zero    <= 1'b0;
            tag2_first   <= 1'b0;
            tag2_segment <= 1'b0;
            tag2_step    <= 3'd0;
            tag3_valid   <= 1'b0;
            tag3_first   <= 1'b0;
            tag4_valid   <= 1'b0;
            tag4_first   <= 1'b0;
        end else if (pipe_load) begin
            tag1_valid   <= issuing;
            tag1_zero    <= error_zero;
            tag1_first   <= step == 3'd0;
            tag1_segment <= segment;
            tag1_step    <= step;
            tag2_valid   <= tag1_valid;
            tag2_zero    <= tag1_zero;
            tag2_first   <= tag1_first;
            tag2_segment <= tag1_segment;
            tag2_step    <= tag1_step;
            tag3_valid   <= tag2_valid;
            tag3_first   <= tag2_first;
            tag4_valid   <= tag3_valid;
            tag4_first   <= tag3_first;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            last_pipe <= 5'd0;
        end else if (pipe_load) begin
            last_pipe <= {last_pipe[4:1], issuing & step_last};
        end
    end

    // -------------------------------------------------------------------------
    // Operands
    // -------------------------------------------------------------------------

    wire [31:0] error_word;
    wire [31:0] gain_word;

    assign error_word = tag2_zero ? 32'd0 : record_data;
    assign gain_word  = horizon[{tag2_segment, tag2_step, 5'd0} +: 32];

    // Three products make the complex one: with e = a + jb and L = c + jd,
    // re = c(a+b) - b(c+d) and im = c(a+b) + a(d-c). The sums are formed
    // here, ahead of the operand registers.
    wire signed [15:0] error_a;
    wire signed [15:0] error_b;
    wire signed [15:0] gain_c;
    wire signed [15:0] gain_d;

    assign error_a = error_word[31:16];
    assign error_b = error_word[15:0];
    assign gain_c  = gain_word[31:16];
    assign gain_d  = gain_word[15:0];

    reg signed [15:0] operand_a;
    reg signed [15:0] operand_b;
    reg signed [16:0] operand_ab;
    reg signed [15:0] operand_c;
    reg signed [16:0] operand_cd;
    reg signed [16:0] operand_dc;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            operand_a  <= 16'sd0;
            operand_b  <= 16'sd0;
            operand_ab <= 17'sd0;
            operand_c  <= 16'sd0;
            operand_cd <= 17'sd0;
            operand_dc <= 17'sd0;
        end else if (tag2_valid) begin
            operand_a  <= error_a;
            operand_b  <= error_b;
            operand_ab <= {error_a[15], error_a} + {error_b[15], error_b};
            operand_c  <= gain_c;
            operand_cd <= {gain_c[15], gain_c} + {gain_d[15], gain_d};
            operand_dc <= {gain_d[15], gain_d} - {gain_c[15], gain_c};
        end
    end

    // -------------------------------------------------------------------------
    // Complex product
    // -------------------------------------------------------------------------

    // The three products are registered as they are, and their sums are left
    // to the accumulator, so that no adder shares a cycle with a multiplier.
    wire signed [32:0] product_cab;
    wire signed [32:0] product_bcd;
    wire signed [32:0] product_adc;

    assign product_cab = operand_c * operand_ab;
    assign product_bcd = operand_b * operand_cd;
    assign product_adc = operand_a * operand_dc;

    reg signed [32:0] term_cab;
    reg signed [32:0] term_bcd;
    reg signed [32:0] term_adc;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            term_cab <= 33'sd0;
            term_bcd <= 33'sd0;
            term_adc <= 33'sd0;
        end else if (tag3_valid) begin
            term_cab <= product_cab;
            term_bcd <= product_bcd;
            term_adc <= product_adc;
        end
    end

    // -------------------------------------------------------------------------
    // Accumulator
    // -------------------------------------------------------------------------

    reg signed [35:0] acc_i;
    reg signed [35:0] acc_q;

    wire signed [35:0] acc_base_i;
    wire signed [35:0] acc_base_q;
    wire signed [35:0] wide_cab;
    wire signed [35:0] wide_bcd;
    wire signed [35:0] wide_adc;

    assign acc_base_i = tag4_first ? 36'sd0 : acc_i;
    assign acc_base_q = tag4_first ? 36'sd0 : acc_q;
    assign wide_cab   = {{3{term_cab[32]}}, term_cab};
    assign wide_bcd   = {{3{term_bcd[32]}}, term_bcd};
    assign wide_adc   = {{3{term_adc[32]}}, term_adc};

    always @(posedge clk) begin
        if (!rst_n) begin
            acc_i <= 36'sd0;
            acc_q <= 36'sd0;
        end else if (tag4_valid) begin
            acc_i <= acc_base_i + wide_cab - wide_bcd;
            acc_q <= acc_base_q + wide_cab + wide_adc;
        end
    end

    // -------------------------------------------------------------------------
    // Table read-modify-write
    // -------------------------------------------------------------------------

    // The point and cavity of the last step stay here for the read three
    // cycles later and the write five cycles later, before the next point's
    // last step replaces them eight cycles later. The write takes the new
    // word straight from the adder, in the one cycle in which both the read
    // data and the complete sum are present.
    reg [2:0] write_cavity;
    reg [8:0] write_point;

    always @(posedge clk) begin
        if (!rst_n) begin
            write_cavity <= 3'd0;
            write_point  <= 9'd0;
        end else if (issuing & step_last) begin
            write_cavity <= cavity;
            write_point  <= point;
        end
    end

    wire signed [21:0] sum_i;
    wire signed [21:0] sum_q;
    wire signed [15:0] new_i;
    wire signed [15:0] new_q;

    assign sum_i = {{6{table_data[31]}}, table_data[31:16]} + {acc_i[35], acc_i[35:15]};
    assign sum_q = {{6{table_data[15]}}, table_data[15:0]} + {acc_q[35], acc_q[35:15]};
    assign new_i = (sum_i > 22'sd32767) ? 16'sh7FFF : ((sum_i < -22'sd32768) ? 16'sh8000 : sum_i[15:0]);
    assign new_q = (sum_q > 22'sd32767) ? 16'sh7FFF : ((sum_q < -22'sd32768) ? 16'sh8000 : sum_q[15:0]);

    assign table_read    = last_pipe[3];
    assign table_write   = last_pipe[5];
    assign table_cavity  = write_cavity;
    assign table_address = write_point;
    assign table_wdata   = {new_i, new_q};

    // -------------------------------------------------------------------------
    // Busy, done and cycle count
    // -------------------------------------------------------------------------

    // Both segments at 512 points take 65,541 cycles, so the count saturates
    // at 65,535 as the register map allows.
    reg [15:0] cycle_count;
    reg [15:0] cycles_last;

    wire in_flight;
    wire finish;
    wire count_enable;

    assign in_flight    = tag1_valid | tag2_valid | tag3_valid | tag4_valid | (|last_pipe[4:1]);
    assign finish       = busy & ~issuing & ~in_flight;
    assign count_enable = (start & ~busy) | (busy & (cycle_count != 16'hFFFF));

    always @(posedge clk) begin
        if (!rst_n) begin
            busy <= 1'b0;
        end else if (start & ~busy) begin
            busy <= 1'b1;
        end else if (finish) begin
            busy <= 1'b0;
        end
    end

    // The end is given in the cycle before busy falls, so that the register
    // file sets UPDATE_DONE on the same edge.
    assign done = finish;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cycle_count <= 16'd0;
        end else if (count_enable) begin
            cycle_count <= busy ? cycle_count + 16'd1 : 16'd1;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cycles_last <= 16'd0;
        end else if (finish) begin
            cycles_last <= cycle_count;
        end
    end

    assign cycles = cycles_last;

endmodule
