// -----------------------------------------------------------------------------
// register_file.v
// Host register map, status flags and interrupt
// -----------------------------------------------------------------------------

module register_file #(
    parameter CAVITIES = 8
) (
    input  wire                   clk,
    input  wire                   rst_n,

    // host requests
    input  wire                   host_req,
    input  wire [15:0]            host_addr,
    input  wire                   host_write,
    input  wire [31:0]            host_wdata,
    output reg                    host_done,
    output reg  [31:0]            host_rdata,
    output reg                    host_error,

    // engine configuration
    output wire [CAVITIES*24-1:0] cfg_k1,
    output wire [CAVITIES*24-1:0] cfg_k2,
    output wire [CAVITIES*4-1:0]  cfg_shift1,
    output wire [CAVITIES*4-1:0]  cfg_shift2,
    output wire [CAVITIES*3-1:0]  cfg_delay,
    output wire [CAVITIES*12-1:0] cfg_q_gain,
    output wire [CAVITIES*12-1:0] cfg_kp,
    output wire [CAVITIES*12-1:0] cfg_ki,
    output wire [CAVITIES*32-1:0] cfg_setpoint,
    output reg  [14:0]            cfg_clip_limit,

    // control
    output reg                    run_enable,
    output reg                    auto_update,
    output reg                    start_update,
    output reg                    snap_request,
    output reg  [2:0]             snap_cavity,

    // sequencer and update configuration
    output reg  [5:0]             fill_hold,
    output reg  [8:0]             fill_last,
    output reg  [15:0]            fill_rate,
    output reg  [5:0]             flattop_hold,
    output reg  [8:0]             flattop_start,
    output reg  [8:0]             flattop_last,
    output wire [511:0]           horizon,

    // status
    input  wire                   pulse_active,
    input  wire                   flattop,
    input  wire                   update_busy,
    input  wire                   pulse_start,
    input  wire                   pulse_done,
    input  wire                   update_done,
    input  wire                   trigger_error,
    input  wire                   trigger_ignored,
    input  wire                   input_lost,
    input  wire                   output_missing,
    input  wire                   frame_error,
    input  wire                   played_fill,
    input  wire [8:0]             played_fill_last,
    input  wire                   played_flattop,
    input  wire [8:0]             played_flattop_first,
    input  wire [8:0]             played_flattop_last,
    input  wire [15:0]            update_cycles,
    output reg                    irq,

    // snapshot
    input  wire                   snap_valid,
    input  wire [17:0]            snap_probe_i,
    input  wire [17:0]            snap_probe_q,
    input  wire [17:0]            snap_forward_i,
    input  wire [17:0]            snap_forward_q,
    input  wire [15:0]            snap_drive_i,
    input  wire [15:0]            snap_drive_q,
    input  wire [27:0]            snap_disturbance_i,
    input  wire [27:0]            snap_disturbance_q,

    // host memory port
    output wire                   host_mem_req,
    output wire                   host_mem_write,
    output wire                   host_mem_record,
    output wire [2:0]             host_mem_cavity,
    output wire [8:0]             host_mem_address,
    output wire [31:0]            host_mem_wdata,
    input  wire                   host_mem_done,
    input  wire                   host_mem_error,
    input  wire [31:0]            host_mem_rdata
);

    localparam [7:0] ADDR_ID             = 8'h00;
    localparam [7:0] ADDR_CONTROL        = 8'h04;
    localparam [7:0] ADDR_STATUS         = 8'h08;
    localparam [7:0] ADDR_IRQ_ENABLE     = 8'h0C;
    localparam [7:0] ADDR_FILL_HOLD      = 8'h10;
    localparam [7:0] ADDR_FILL_LAST      = 8'h14;
    localparam [7:0] ADDR_FILL_RATE      = 8'h18;
    localparam [7:0] ADDR_FLATTOP_HOLD   = 8'h1C;
    localparam [7:0] ADDR_FLATTOP_START  = 8'h20;
    localparam [7:0] ADDR_FLATTOP_LAST   = 8'h24;
    localparam [7:0] ADDR_CLIP_LIMIT     = 8'h28;
    localparam [7:0] ADDR_PLAYED_FILL    = 8'h30;
    localparam [7:0] ADDR_PLAYED_FLATTOP = 8'h34;
    localparam [7:0] ADDR_UPDATE_CYCLES  = 8'h38;
    localparam [7:0] ADDR_SNAP_PROBE_I   = 8'h40;
    localparam [7:0] ADDR_SNAP_PROBE_Q   = 8'h44;
    localparam [7:0] ADDR_SNAP_FORWARD_I = 8'h48;
    localparam [7:0] ADDR_SNAP_FORWARD_Q = 8'h4C;
    localparam [7:0] ADDR_SNAP_DRIVE     = 8'h50;
    localparam [7:0] ADDR_SNAP_DIST_I    = 8'h54;
    localparam [7:0] ADDR_SNAP_DIST_Q    = 8'h58;

    // -------------------------------------------------------------------------
    // Address decode
    // -------------------------------------------------------------------------

    wire       aligned;
    wire       page_global;
    wire       page_cavity;
    wire       page_table;
    wire       page_record;
    wire [7:0] offset;
    wire [2:0] cavity_index;
    wire [2:0] cavity_register;
    wire       horizon_hit;
    wire       cavity_hit;
    wire       locked;

    assign aligned         = host_addr[1:0] == 2'b00;
    assign page_global     = host_addr[15:8] == 8'h00;
    assign page_cavity     = host_addr[15:8] == 8'h01;
    assign page_table      = host_addr[15:14] == 2'b01;
    assign page_record     = host_addr[15:14] == 2'b10;
    assign offset          = host_addr[7:0];
    assign cavity_index    = host_addr[7:5];
    assign cavity_register = host_addr[4:2];
    assign horizon_hit     = page_global & (offset[7:6] == 2'b10);
    assign cavity_hit      = page_cavity & (cavity_register != 3'd7) & ({29'd0, cavity_index} < CAVITIES);
    assign locked          = pulse_active | update_busy;

    reg global_mapped;
    reg global_locked;

    always @(*) begin
        global_mapped = 1'b0;
        global_locked = 1'b0;
        case (offset)
            ADDR_ID:             global_mapped = 1'b1;
            ADDR_CONTROL:        global_mapped = 1'b1;
            ADDR_STATUS:         global_mapped = 1'b1;
            ADDR_IRQ_ENABLE:     global_mapped = 1'b1;
            ADDR_FILL_HOLD:      global_locked = 1'b1;
            ADDR_FILL_LAST:      global_locked = 1'b1;
            ADDR_FILL_RATE:      global_locked = 1'b1;
            ADDR_FLATTOP_HOLD:   global_locked = 1'b1;
            ADDR_FLATTOP_START:  global_locked = 1'b1;
            ADDR_FLATTOP_LAST:   global_locked = 1'b1;
            ADDR_CLIP_LIMIT:     global_locked = 1'b1;
            ADDR_PLAYED_FILL:    global_mapped = 1'b1;
            ADDR_PLAYED_FLATTOP: global_mapped = 1'b1;
            ADDR_UPDATE_CYCLES:  global_mapped = 1'b1;
            ADDR_SNAP_PROBE_I:   global_mapped = 1'b1;
            ADDR_SNAP_PROBE_Q:   global_mapped = 1'b1;
            ADDR_SNAP_FORWARD_I: global_mapped = 1'b1;
            ADDR_SNAP_FORWARD_Q: global_mapped = 1'b1;
            ADDR_SNAP_DRIVE:     global_mapped = 1'b1;
            ADDR_SNAP_DIST_I:    global_mapped = 1'b1;
            ADDR_SNAP_DIST_Q:    global_mapped = 1'b1;
            default:             global_mapped = 1'b0;
        endcase
    end

    wire register_hit;
    wire register_locked;
    wire memory_hit;
    wire register_error;
    wire register_write;

    assign register_hit    = aligned & ((page_global & (global_mapped | global_locked | horizon_hit)) | cavity_hit);
    assign register_locked = (page_global & (global_locked | horizon_hit)) | page_cavity;
    assign memory_hit      = aligned & (page_table | page_record);
    assign register_error  = ~register_hit | (host_write & register_locked & locked);
    assign register_write  = host_req & host_write & register_hit & ~(register_locked & locked);

    // -------------------------------------------------------------------------
    // Host memory port
    // -------------------------------------------------------------------------

    // The bridge holds address and data stable until done, so the memory
    // request fields are passed on without registers.
    assign host_mem_req     = host_req & memory_hit;
    assign host_mem_write   = host_write;
    assign host_mem_record  = page_record;
    assign host_mem_cavity  = host_addr[13:11];
    assign host_mem_address = host_addr[10:2];
    assign host_mem_wdata   = host_wdata;

    // -------------------------------------------------------------------------
    // Control and global registers
    // -------------------------------------------------------------------------

    // Each register has one write strobe as its only enable, so that its
    // bits share a clock gate.
    wire write_global;
    wire write_control;
    wire write_irq_enable;
    wire write_fill_hold;
    wire write_fill_last;
    wire write_fill_rate;
    wire write_flattop_hold;
    wire write_flattop_start;
    wire write_flattop_last;
    wire write_clip_limit;

    assign write_global        = register_write & page_global;
    assign write_control       = write_global & (offset == ADDR_CONTROL);
    assign write_irq_enable    = write_global & (offset == ADDR_IRQ_ENABLE);
    assign write_fill_hold     = write_global & (offset == ADDR_FILL_HOLD);
    assign write_fill_last     = write_global & (offset == ADDR_FILL_LAST);
    assign write_fill_rate     = write_global & (offset == ADDR_FILL_RATE);
    assign write_flattop_hold  = write_global & (offset == ADDR_FLATTOP_HOLD);
    assign write_flattop_start = write_global & (offset == ADDR_FLATTOP_START);
    assign write_flattop_last  = write_global & (offset == ADDR_FLATTOP_LAST);
    assign write_clip_limit    = write_global & (offset == ADDR_CLIP_LIMIT);

    reg [6:0]  irq_enable;
    reg [15:0] pulse_count;

    // commands, one cycle
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            start_update <= 1'b0;
            snap_request <= 1'b0;
        end else begin
            start_update <= write_control & host_wdata[2];
            snap_request <= write_control & host_wdata[3];
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            run_enable  <= 1'b0;
            auto_update <= 1'b0;
            snap_cavity <= 3'd0;
        end else if (write_control) begin
            run_enable  <= host_wdata[0];
            auto_update <= host_wdata[1];
            snap_cavity <= host_wdata[6:4];
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            irq_enable <= 7'd0;
        end else if (write_irq_enable) begin
            irq_enable <= host_wdata[14:8];
        end
    end

    // The hold counts and the fill and flattop bounds steer the sequencer's
    // table reads, so their reset is synchronous, like that of every register
    // that reaches an SRAM pin through logic only.
    always @(posedge clk) begin
        if (!rst_n) begin
            fill_hold <= 6'd0;
        end else if (write_fill_hold) begin
            fill_hold <= host_wdata[5:0];
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            fill_last <= 9'd0;
        end else if (write_fill_last) begin
            fill_last <= host_wdata[8:0];
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fill_rate <= 16'd0;
        end else if (write_fill_rate) begin
            fill_rate <= host_wdata[15:0];
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            flattop_hold <= 6'd0;
        end else if (write_flattop_hold) begin
            flattop_hold <= host_wdata[5:0];
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            flattop_start <= 9'd0;
        end else if (write_flattop_start) begin
            flattop_start <= host_wdata[8:0];
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            flattop_last <= 9'd0;
        end else if (write_flattop_last) begin
            flattop_last <= host_wdata[8:0];
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_clip_limit <= 15'h7FFF;
        end else if (write_clip_limit) begin
            cfg_clip_limit <= host_wdata[14:0];
        end
    end

    // -------------------------------------------------------------------------
    // Horizon gains
    // -------------------------------------------------------------------------

    genvar g;
    generate
        for (g = 0; g < 16; g = g + 1) begin : g_horizon

            reg [31:0] gain;

            wire write_gain;

            assign write_gain = write_global & horizon_hit & (offset[5:2] == g);

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    gain <= 32'd0;
                end else if (write_gain) begin
                    gain <= host_wdata;
                end
            end

            assign horizon[32*g +: 32] = gain;

        end
    endgenerate

    // -------------------------------------------------------------------------
    // Status flags and interrupt
    // -------------------------------------------------------------------------

    // A flag event wins over a clear written in the same cycle.
    reg  [6:0] flags;

    wire [6:0] flag_events;
    wire [6:0] flag_clear;

    assign flag_events = {trigger_ignored, frame_error, output_missing, input_lost, trigger_error, update_done, pulse_done};
    assign flag_clear  = (write_global & (offset == ADDR_STATUS)) ? host_wdata[14:8] : 7'd0;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            flags <= 7'd0;
            irq   <= 1'b0;
        end else begin
            flags <= (flags & ~flag_clear) | flag_events;
            irq   <= |(flags & irq_enable);
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pulse_count <= 16'd0;
        end else if (pulse_start) begin
            pulse_count <= pulse_count + 16'd1;
        end
    end

    // -------------------------------------------------------------------------
    // Per-cavity coefficients
    // -------------------------------------------------------------------------

    wire write_cavity;

    assign write_cavity = register_write & page_cavity;

    genvar c;
    generate
        for (c = 0; c < CAVITIES; c = c + 1) begin : g_cavity

            reg [23:0] k1;
            reg [23:0] k2;
            reg [3:0]  shift1;
            reg [3:0]  shift2;
            reg [2:0]  delay;
            reg [11:0] q_gain;
            reg [11:0] kp;
            reg [11:0] ki;
            reg [31:0] setpoint;

            wire selected;
            wire write_k1;
            wire write_k2;
            wire write_shifts;
            wire write_q_gain;
            wire write_kp;
            wire write_ki;
            wire write_setpoint;

            assign selected       = write_cavity & (cavity_index == c);
            assign write_k1       = selected & (cavity_register == 3'd0);
            assign write_k2       = selected & (cavity_register == 3'd1);
            assign write_shifts   = selected & (cavity_register == 3'd2);
            assign write_q_gain   = selected & (cavity_register == 3'd3);
            assign write_kp       = selected & (cavity_register == 3'd4);
            assign write_ki       = selected & (cavity_register == 3'd5);
            assign write_setpoint = selected & (cavity_register == 3'd6);

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    k1 <= 24'd0;
                end else if (write_k1) begin
                    k1 <= {host_wdata[27:16], host_wdata[11:0]};
                end
            end

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    k2 <= 24'd0;
                end else if (write_k2) begin
                    k2 <= {host_wdata[27:16], host_wdata[11:0]};
                end
            end

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    shift1 <= 4'd0;
                    shift2 <= 4'd0;
                    delay  <= 3'd0;
                end else if (write_shifts) begin
                    shift1 <= host_wdata[3:0];
                    shift2 <= host_wdata[11:8];
                    delay  <= host_wdata[18:16];
                end
            end

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    q_gain <= 12'd0;
                end else if (write_q_gain) begin
                    q_gain <= host_wdata[11:0];
                end
            end

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    kp <= 12'd0;
                end else if (write_kp) begin
                    kp <= host_wdata[11:0];
                end
            end

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    ki <= 12'd0;
                end else if (write_ki) begin
                    ki <= host_wdata[11:0];
                end
            end

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    setpoint <= 32'd0;
                end else if (write_setpoint) begin
                    setpoint <= host_wdata;
                end
            end

            assign cfg_k1[24*c +: 24]       = k1;
            assign cfg_k2[24*c +: 24]       = k2;
            assign cfg_shift1[4*c +: 4]     = shift1;
            assign cfg_shift2[4*c +: 4]     = shift2;
            assign cfg_delay[3*c +: 3]      = delay;
            assign cfg_q_gain[12*c +: 12]   = q_gain;
            assign cfg_kp[12*c +: 12]       = kp;
            assign cfg_ki[12*c +: 12]       = ki;
            assign cfg_setpoint[32*c +: 32] = setpoint;

        end
    endgenerate

    // -------------------------------------------------------------------------
    // Read data
    // -------------------------------------------------------------------------

    wire [31:0] status_word;
    wire [31:0] control_word;
    wire [23:0] read_k1;
    wire [23:0] read_k2;
    wire [3:0]  read_shift1;
    wire [3:0]  read_shift2;
    wire [2:0]  read_delay;
    wire [11:0] read_q_gain;
    wire [11:0] read_kp;
    wire [11:0] read_ki;
    wire [31:0] read_setpoint;

    assign status_word   = {pulse_count, 1'b0, flags, 4'b0000, snap_valid, update_busy, flattop, pulse_active};
    assign control_word  = {25'd0, snap_cavity, 2'b00, auto_update, run_enable};
    assign read_k1       = cfg_k1[24*cavity_index +: 24];
    assign read_k2       = cfg_k2[24*cavity_index +: 24];
    assign read_shift1   = cfg_shift1[4*cavity_index +: 4];
    assign read_shift2   = cfg_shift2[4*cavity_index +: 4];
    assign read_delay    = cfg_delay[3*cavity_index +: 3];
    assign read_q_gain   = cfg_q_gain[12*cavity_index +: 12];
    assign read_kp       = cfg_kp[12*cavity_index +: 12];
    assign read_ki       = cfg_ki[12*cavity_index +: 12];
    assign read_setpoint = cfg_setpoint[32*cavity_index +: 32];

    reg [31:0] global_read;
    reg [31:0] cavity_read;

    always @(*) begin
        case (offset)
            ADDR_ID:             global_read = {16'h4652, 8'h01, CAVITIES[7:0]};
            ADDR_CONTROL:        global_read = control_word;
            ADDR_STATUS:         global_read = status_word;
            ADDR_IRQ_ENABLE:     global_read = {17'd0, irq_enable, 8'd0};
            ADDR_FILL_HOLD:      global_read = {26'd0, fill_hold};
            ADDR_FILL_LAST:      global_read = {23'd0, fill_last};
            ADDR_FILL_RATE:      global_read = {16'd0, fill_rate};
            ADDR_FLATTOP_HOLD:   global_read = {26'd0, flattop_hold};
            ADDR_FLATTOP_START:  global_read = {23'd0, flattop_start};
            ADDR_FLATTOP_LAST:   global_read = {23'd0, flattop_last};
            ADDR_CLIP_LIMIT:     global_read = {17'd0, cfg_clip_limit};
            ADDR_PLAYED_FILL:    global_read = {played_fill, 6'd0, played_fill_last, 16'd0};
            ADDR_PLAYED_FLATTOP: global_read = {played_flattop, 6'd0, played_flattop_last, 7'd0, played_flattop_first};
            ADDR_UPDATE_CYCLES:  global_read = {16'd0, update_cycles};
            ADDR_SNAP_PROBE_I:   global_read = {{14{snap_probe_i[17]}}, snap_probe_i};
            ADDR_SNAP_PROBE_Q:   global_read = {{14{snap_probe_q[17]}}, snap_probe_q};
            ADDR_SNAP_FORWARD_I: global_read = {{14{snap_forward_i[17]}}, snap_forward_i};
            ADDR_SNAP_FORWARD_Q: global_read = {{14{snap_forward_q[17]}}, snap_forward_q};
            ADDR_SNAP_DRIVE:     global_read = {snap_drive_i, snap_drive_q};
            ADDR_SNAP_DIST_I:    global_read = {{4{snap_disturbance_i[27]}}, snap_disturbance_i};
            ADDR_SNAP_DIST_Q:    global_read = {{4{snap_disturbance_q[27]}}, snap_disturbance_q};
            default:             global_read = horizon_hit ? horizon[{offset[5:2], 5'd0} +: 32] : 32'd0;
        endcase
    end

    always @(*) begin
        case (cavity_register)
            3'd0:    cavity_read = {4'd0, read_k1[23:12], 4'd0, read_k1[11:0]};
            3'd1:    cavity_read = {4'd0, read_k2[23:12], 4'd0, read_k2[11:0]};
            3'd2:    cavity_read = {13'd0, read_delay, 4'd0, read_shift2, 4'd0, read_shift1};
            3'd3:    cavity_read = {20'd0, read_q_gain};
            3'd4:    cavity_read = {20'd0, read_kp};
            3'd5:    cavity_read = {20'd0, read_ki};
            3'd6:    cavity_read = read_setpoint;
            default: cavity_read = 32'd0;
        endcase
    end

    // -------------------------------------------------------------------------
    // Response
    // -------------------------------------------------------------------------

    // The read data stays until the next answer, for the bridge to take it.
    wire register_answer;

    assign register_answer = host_req & ~memory_hit;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            host_done  <= 1'b0;
            host_error <= 1'b0;
        end else begin
            host_done  <= register_answer | host_mem_done;
            host_error <= register_answer ? register_error : (host_mem_done & host_mem_error);
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            host_rdata <= 32'd0;
        end else if (register_answer | host_mem_done) begin
            if (register_answer) begin
                host_rdata <= (host_write | register_error) ? 32'd0 : (page_cavity ? cavity_read : global_read);
            end else begin
                host_rdata <= (host_mem_error | host_mem_write) ? 32'd0 : host_mem_rdata;
            end
        end
    end

endmodule
