// -----------------------------------------------------------------------------
// field_regulator.v
// Eight-cavity disturbance-observer field regulator, top level
// -----------------------------------------------------------------------------

module field_regulator #(
    parameter CAVITIES = 8
) (
    // clocks
    input  wire                     clk_core,
    input  wire                     clk_dac,
    input  wire                     clk_adc,
    input  wire                     hclk,
    input  wire                     scan_clk,

    // resets, active low, asserted asynchronously
    input  wire                     rst_core_n,
    input  wire                     rst_dac_n,
    input  wire                     rst_adc_n,
    input  wire                     hresetn,

    // ADC bus, clk_adc, west edge
    input  wire                     adc_valid,
    input  wire                     adc_frame,
    input  wire [71:0]              adc_data,

    // DAC bus, clk_dac, east edge
    output wire [36*CAVITIES-1:0]   dac_data,

    // AHB-Lite slave, hclk, south edge
    input  wire                     ahb_sel,
    input  wire [15:0]              ahb_addr,
    input  wire [1:0]               ahb_trans,
    input  wire                     ahb_write,
    input  wire [2:0]               ahb_size,
    input  wire                     ahb_ready,
    input  wire [31:0]              ahb_wdata,
    output wire [31:0]              ahb_rdata,
    output wire                     ahb_readyout,
    output wire                     ahb_resp,

    // timing system, clk_core, south edge
    input  wire                     trig_pulse,
    input  wire                     trig_segment,
    output wire                     irq,

    // test access, south edge
    input  wire                     test_mode,
    input  wire                     scan_en,
    input  wire [1:0]               test_domain,
    // The chains are stitched in the layout, so scan_in has no reader here.
    // verilator lint_off UNUSEDSIGNAL
    input  wire [31:0]              scan_in,
    // verilator lint_on UNUSEDSIGNAL
    output wire [31:0]              scan_out
);

    // clocks and resets
    wire                     core_clk;
    wire                     dac_clk;
    wire                     adc_clk;
    wire                     ahb_clk;
    wire                     core_rst_n;
    wire                     dac_rst_n;
    wire                     adc_rst_n;

    // input path
    wire                     capture_valid;
    wire [75:0]              capture_data;
    wire                     capture_ready;
    wire                     frame_error;
    wire                     input_valid;
    wire [75:0]              input_data;
    wire                     input_ready;
    wire                     input_closed;

    // output path
    wire                     drive_valid;
    wire [35:0]              drive_data;
    wire                     drive_closed;
    wire                     output_valid;
    wire [35:0]              output_data;
    wire                     output_pop;
    wire                     output_closed;
    wire                     output_missing;
    wire [36*CAVITIES-1:0]   lane_data;

    // The capture unit reads the ready of its FIFO, which holds the closed
    // state, and the engine never waits for the output FIFO.
    // verilator lint_off UNUSEDSIGNAL
    wire                     capture_closed;
    wire                     drive_ready;
    // verilator lint_on UNUSEDSIGNAL

    // engine and sequencer
    wire                     word_accept;
    wire [2:0]               word_cavity;
    wire                     seq_active;
    wire                     seq_first;
    wire [15:0]              seq_ff_i;
    wire [15:0]              seq_ff_q;
    wire [16:0]              seq_ramp;
    wire                     err_valid;
    wire [2:0]               err_cavity;
    wire [16:0]              err_i;
    wire [16:0]              err_q;

    // configuration
    wire [CAVITIES*24-1:0]   cfg_k1;
    wire [CAVITIES*24-1:0]   cfg_k2;
    wire [CAVITIES*4-1:0]    cfg_shift1;
    wire [CAVITIES*4-1:0]    cfg_shift2;
    wire [CAVITIES*3-1:0]    cfg_delay;
    wire [CAVITIES*12-1:0]   cfg_q_gain;
    wire [CAVITIES*12-1:0]   cfg_kp;
    wire [CAVITIES*12-1:0]   cfg_ki;
    wire [CAVITIES*32-1:0]   cfg_setpoint;
    wire [14:0]              cfg_clip_limit;
    wire                     run_enable;
    wire                     auto_update;
    wire                     start_update;
    wire [5:0]               fill_hold;
    wire [8:0]               fill_last;
    wire [15:0]              fill_rate;
    wire [5:0]               flattop_hold;
    wire [8:0]               flattop_start;
    wire [8:0]               flattop_last;
    wire [511:0]             horizon;

    // snapshot
    wire                     snap_request;
    wire [2:0]               snap_cavity;
    wire                     snap_valid;
    wire [17:0]              snap_probe_i;
    wire [17:0]              snap_probe_q;
    wire [17:0]              snap_forward_i;
    wire [17:0]              snap_forward_q;
    wire [15:0]              snap_drive_i;
    wire [15:0]              snap_drive_q;
    wire [27:0]              snap_disturbance_i;
    wire [27:0]              snap_disturbance_q;

    // pulse and update status
    wire                     pulse_active;
    wire                     pulse_active_next;
    wire                     flattop;
    wire                     pulse_start;
    wire                     pulse_done;
    wire                     input_lost;
    wire                     trigger_error;
    wire                     trigger_ignored;
    wire                     played_fill;
    wire [8:0]               played_fill_last;
    wire                     played_flattop;
    wire [8:0]               played_flattop_first;
    wire [8:0]               played_flattop_last;
    wire                     update_start;
    wire                     update_busy;
    wire                     update_done;
    wire [15:0]              update_cycles;

    // memory ports
    wire                     host_busy;
    wire                     seq_table_read;
    wire [8:0]               seq_table_address;
    wire                     seq_table_capture_next;
    wire [255:0]             seq_table_data;
    wire                     seq_record_write;
    wire [2:0]               seq_record_cavity;
    wire [8:0]               seq_record_address;
    wire [31:0]              seq_record_data;
    wire                     upd_record_read;
    wire [2:0]               upd_record_cavity;
    wire [8:0]               upd_record_address;
    wire [31:0]              upd_record_data;
    wire                     upd_table_read;
    wire                     upd_table_write;
    wire [2:0]               upd_table_cavity;
    wire [8:0]               upd_table_address;
    wire [31:0]              upd_table_wdata;
    wire [31:0]              upd_table_data;
    wire                     host_mem_req;
    wire                     host_mem_write;
    wire                     host_mem_record;
    wire [2:0]               host_mem_cavity;
    wire [8:0]               host_mem_address;
    wire [31:0]              host_mem_wdata;
    wire                     host_mem_done;
    wire                     host_mem_error;
    wire [31:0]              host_mem_rdata;
    wire [3:0]               table_access;
    wire                     table_write;
    wire [8:0]               table_address;
    wire [31:0]              table_wdata;
    wire [1:0]               table_write_half;
    wire [3:0]               table_capture;
    wire [255:0]             table_rdata;
    wire [3:0]               record_access;
    wire                     record_write;
    wire [8:0]               record_address;
    wire [31:0]              record_wdata;
    wire [1:0]               record_write_half;
    wire [3:0]               record_capture;
    wire [255:0]             record_rdata;

    // host requests
    wire                     host_req;
    wire [15:0]              host_addr;
    wire                     host_write;
    wire [31:0]              host_wdata;
    wire                     host_done;
    wire [31:0]              host_rdata;
    wire                     host_error;

    // triggers and status flags
    reg                      trig_pulse_sample;
    reg                      trig_pulse_last;
    reg                      trig_pulse_event;
    reg                      trig_segment_sample;
    reg                      trig_segment_last;
    reg                      trig_segment_event;
    reg                      frame_error_toggle;
    wire                     frame_error_sync;
    reg                      frame_error_seen;
    reg                      frame_error_change;
    wire                     frame_error_event;
    reg                      output_missing_toggle;
    wire                     output_missing_sync;
    reg                      output_missing_seen;
    reg                      output_missing_change;
    wire                     output_missing_event;

    // =========================================================================
    // Clocks and resets
    // =========================================================================

    occ #(
        .DOMAIN (2'd0)
    ) u_core_occ (
        .clk         (clk_core),
        .scan_clk    (scan_clk),
        .test_mode   (test_mode),
        .scan_en     (scan_en),
        .test_domain (test_domain),
        .clk_out     (core_clk)
    );

    occ #(
        .DOMAIN (2'd1)
    ) u_dac_occ (
        .clk         (clk_dac),
        .scan_clk    (scan_clk),
        .test_mode   (test_mode),
        .scan_en     (scan_en),
        .test_domain (test_domain),
        .clk_out     (dac_clk)
    );

    test_clock_mux u_adc_clock_mux (
        .clk       (clk_adc),
        .scan_clk  (scan_clk),
        .test_mode (test_mode),
        .clk_out   (adc_clk)
    );

    test_clock_mux u_ahb_clock_mux (
        .clk       (hclk),
        .scan_clk  (scan_clk),
        .test_mode (test_mode),
        .clk_out   (ahb_clk)
    );

    reset_sync u_core_reset (
        .clk       (core_clk),
        .rst_n     (rst_core_n),
        .rst_n_out (core_rst_n)
    );

    reset_sync u_dac_reset (
        .clk       (dac_clk),
        .rst_n     (rst_dac_n),
        .rst_n_out (dac_rst_n)
    );

    reset_sync u_adc_reset (
        .clk       (adc_clk),
        .rst_n     (rst_adc_n),
        .rst_n_out (adc_rst_n)
    );

    // =========================================================================
    // Input path (clk_adc to clk_core)
    // =========================================================================

    adc_capture u_adc_capture (
        .clk         (adc_clk),
        .rst_n       (adc_rst_n),
        .adc_valid   (adc_valid),
        .adc_frame   (adc_frame),
        .adc_data    (adc_data),
        .fifo_valid  (capture_valid),
        .fifo_data   (capture_data),
        .fifo_ready  (capture_ready),
        .frame_error (frame_error)
    );

    async_fifo #(
        .WIDTH (76)
    ) u_input_fifo (
        .wr_clk    (adc_clk),
        .wr_rst_n  (adc_rst_n),
        .wr_valid  (capture_valid),
        .wr_data   (capture_data),
        .wr_ready  (capture_ready),
        .wr_closed (capture_closed),
        .rd_clk    (core_clk),
        .rd_rst_n  (core_rst_n),
        .rd_valid  (input_valid),
        .rd_data   (input_data),
        .rd_ready  (input_ready),
        .rd_closed (input_closed)
    );

    // =========================================================================
    // Regulation (clk_core)
    // =========================================================================

    observer_engine #(
        .CAVITIES (CAVITIES)
    ) u_observer_engine (
        .clk                (core_clk),
        .rst_n              (core_rst_n),
        .in_valid           (input_valid),
        .in_data            (input_data),
        .in_ready           (input_ready),
        .word_accept        (word_accept),
        .word_cavity        (word_cavity),
        .seq_active         (seq_active),
        .seq_first          (seq_first),
        .seq_ff_i           (seq_ff_i),
        .seq_ff_q           (seq_ff_q),
        .seq_ramp           (seq_ramp),
        .err_valid          (err_valid),
        .err_cavity         (err_cavity),
        .err_i              (err_i),
        .err_q              (err_q),
        .out_valid          (drive_valid),
        .out_data           (drive_data),
        .cfg_k1             (cfg_k1),
        .cfg_k2             (cfg_k2),
        .cfg_shift1         (cfg_shift1),
        .cfg_shift2         (cfg_shift2),
        .cfg_delay          (cfg_delay),
        .cfg_q_gain         (cfg_q_gain),
        .cfg_kp             (cfg_kp),
        .cfg_ki             (cfg_ki),
        .cfg_setpoint       (cfg_setpoint),
        .cfg_clip_limit     (cfg_clip_limit),
        .snap_request       (snap_request),
        .snap_cavity        (snap_cavity),
        .snap_valid         (snap_valid),
        .snap_probe_i       (snap_probe_i),
        .snap_probe_q       (snap_probe_q),
        .snap_forward_i     (snap_forward_i),
        .snap_forward_q     (snap_forward_q),
        .snap_drive_i       (snap_drive_i),
        .snap_drive_q       (snap_drive_q),
        .snap_disturbance_i (snap_disturbance_i),
        .snap_disturbance_q (snap_disturbance_q)
    );

    ff_sequencer u_ff_sequencer (
        .clk                  (core_clk),
        .rst_n                (core_rst_n),
        .word_accept          (word_accept),
        .word_cavity          (word_cavity),
        .seq_active           (seq_active),
        .seq_first            (seq_first),
        .seq_ff_i             (seq_ff_i),
        .seq_ff_q             (seq_ff_q),
        .seq_ramp             (seq_ramp),
        .err_valid            (err_valid),
        .err_cavity           (err_cavity),
        .err_i                (err_i),
        .err_q                (err_q),
        .trig_pulse           (trig_pulse_event),
        .trig_segment         (trig_segment_event),
        .run_enable           (run_enable),
        .auto_update          (auto_update),
        .start_update         (start_update),
        .fill_hold            (fill_hold),
        .fill_last            (fill_last),
        .fill_rate            (fill_rate),
        .flattop_hold         (flattop_hold),
        .flattop_start        (flattop_start),
        .flattop_last         (flattop_last),
        .update_busy          (update_busy),
        .update_start         (update_start),
        .host_busy            (host_busy),
        .table_read           (seq_table_read),
        .table_address        (seq_table_address),
        .table_capture_next   (seq_table_capture_next),
        .table_data           (seq_table_data),
        .record_write         (seq_record_write),
        .record_cavity        (seq_record_cavity),
        .record_address       (seq_record_address),
        .record_data          (seq_record_data),
        .pulse_active         (pulse_active),
        .pulse_active_next    (pulse_active_next),
        .flattop              (flattop),
        .pulse_start          (pulse_start),
        .pulse_done           (pulse_done),
        .input_lost           (input_lost),
        .trigger_error        (trigger_error),
        .trigger_ignored      (trigger_ignored),
        .played_fill          (played_fill),
        .played_fill_last     (played_fill_last),
        .played_flattop       (played_flattop),
        .played_flattop_first (played_flattop_first),
        .played_flattop_last  (played_flattop_last)
    );

    update_engine u_update_engine (
        .clk                  (core_clk),
        .rst_n                (core_rst_n),
        .start                (update_start),
        .played_fill          (played_fill),
        .played_fill_last     (played_fill_last),
        .played_flattop       (played_flattop),
        .played_flattop_first (played_flattop_first),
        .played_flattop_last  (played_flattop_last),
        .horizon              (horizon),
        .record_read          (upd_record_read),
        .record_cavity        (upd_record_cavity),
        .record_address       (upd_record_address),
        .record_data          (upd_record_data),
        .table_read           (upd_table_read),
        .table_write          (upd_table_write),
        .table_cavity         (upd_table_cavity),
        .table_address        (upd_table_address),
        .table_wdata          (upd_table_wdata),
        .table_data           (upd_table_data),
        .busy                 (update_busy),
        .done                 (update_done),
        .cycles               (update_cycles)
    );

    // =========================================================================
    // Memories (clk_core)
    // =========================================================================

    memory_arbiter u_memory_arbiter (
        .clk                  (core_clk),
        .rst_n                (core_rst_n),
        .pulse_active         (pulse_active),
        .pulse_active_next    (pulse_active_next),
        .update_busy          (update_busy),
        .host_busy            (host_busy),
        .seq_table_read       (seq_table_read),
        .seq_table_address    (seq_table_address),
        .seq_table_capture_next (seq_table_capture_next),
        .seq_table_data       (seq_table_data),
        .seq_record_write     (seq_record_write),
        .seq_record_cavity    (seq_record_cavity),
        .seq_record_address   (seq_record_address),
        .seq_record_data      (seq_record_data),
        .upd_record_read      (upd_record_read),
        .upd_record_cavity    (upd_record_cavity),
        .upd_record_address   (upd_record_address),
        .upd_record_data      (upd_record_data),
        .upd_table_read       (upd_table_read),
        .upd_table_write      (upd_table_write),
        .upd_table_cavity     (upd_table_cavity),
        .upd_table_address    (upd_table_address),
        .upd_table_wdata      (upd_table_wdata),
        .upd_table_data       (upd_table_data),
        .host_mem_req         (host_mem_req),
        .host_mem_write       (host_mem_write),
        .host_mem_record      (host_mem_record),
        .host_mem_cavity      (host_mem_cavity),
        .host_mem_address     (host_mem_address),
        .host_mem_wdata       (host_mem_wdata),
        .host_mem_done        (host_mem_done),
        .host_mem_error       (host_mem_error),
        .host_mem_rdata       (host_mem_rdata),
        .table_access         (table_access),
        .table_write          (table_write),
        .table_address        (table_address),
        .table_wdata          (table_wdata),
        .table_write_half     (table_write_half),
        .table_capture        (table_capture),
        .table_rdata          (table_rdata),
        .record_access        (record_access),
        .record_write         (record_write),
        .record_address       (record_address),
        .record_wdata         (record_wdata),
        .record_write_half    (record_write_half),
        .record_capture       (record_capture),
        .record_rdata         (record_rdata)
    );

    // table m holds cavities 2m and 2m+1, and so does error record m
    genvar m;
    generate
        for (m = 0; m < 4; m = m + 1) begin : memory_pair
            table_memory u_table (
                .clk           (core_clk),
                .rst_n         (core_rst_n),
                .access        (table_access[m]),
                .write         (table_write),
                .address       (table_address),
                .write_data    (table_wdata),
                .write_half    (table_write_half),
                .capture       (table_capture[m]),
                .read_data     (table_rdata[64*m +: 64])
            );

            table_memory u_record (
                .clk           (core_clk),
                .rst_n         (core_rst_n),
                .access        (record_access[m]),
                .write         (record_write),
                .address       (record_address),
                .write_data    (record_wdata),
                .write_half    (record_write_half),
                .capture       (record_capture[m]),
                .read_data     (record_rdata[64*m +: 64])
            );
        end
    endgenerate

    // =========================================================================
    // Host access (hclk to clk_core)
    // =========================================================================

    ahb_bridge u_ahb_bridge (
        .hclk         (ahb_clk),
        .hresetn      (hresetn),
        .ahb_sel      (ahb_sel),
        .ahb_addr     (ahb_addr),
        .ahb_trans    (ahb_trans),
        .ahb_write    (ahb_write),
        .ahb_size     (ahb_size),
        .ahb_ready    (ahb_ready),
        .ahb_wdata    (ahb_wdata),
        .ahb_rdata    (ahb_rdata),
        .ahb_readyout (ahb_readyout),
        .ahb_resp     (ahb_resp),
        .clk          (core_clk),
        .rst_n        (core_rst_n),
        .host_req     (host_req),
        .host_addr    (host_addr),
        .host_write   (host_write),
        .host_wdata   (host_wdata),
        .host_done    (host_done),
        .host_rdata   (host_rdata),
        .host_error   (host_error)
    );

    register_file #(
        .CAVITIES (CAVITIES)
    ) u_register_file (
        .clk                  (core_clk),
        .rst_n                (core_rst_n),
        .host_req             (host_req),
        .host_addr            (host_addr),
        .host_write           (host_write),
        .host_wdata           (host_wdata),
        .host_done            (host_done),
        .host_rdata           (host_rdata),
        .host_error           (host_error),
        .cfg_k1               (cfg_k1),
        .cfg_k2               (cfg_k2),
        .cfg_shift1           (cfg_shift1),
        .cfg_shift2           (cfg_shift2),
        .cfg_delay            (cfg_delay),
        .cfg_q_gain           (cfg_q_gain),
        .cfg_kp               (cfg_kp),
        .cfg_ki               (cfg_ki),
        .cfg_setpoint         (cfg_setpoint),
        .cfg_clip_limit       (cfg_clip_limit),
        .run_enable           (run_enable),
        .auto_update          (auto_update),
        .start_update         (start_update),
        .snap_request         (snap_request),
        .snap_cavity          (snap_cavity),
        .fill_hold            (fill_hold),
        .fill_last            (fill_last),
        .fill_rate            (fill_rate),
        .flattop_hold         (flattop_hold),
        .flattop_start        (flattop_start),
        .flattop_last         (flattop_last),
        .horizon              (horizon),
        .pulse_active         (pulse_active),
        .flattop              (flattop),
        .update_busy          (update_busy),
        .pulse_start          (pulse_start),
        .pulse_done           (pulse_done),
        .update_done          (update_done),
        .trigger_error        (trigger_error),
        .trigger_ignored      (trigger_ignored),
        .input_lost           (input_lost),
        .output_missing       (output_missing_event),
        .frame_error          (frame_error_event),
        .played_fill          (played_fill),
        .played_fill_last     (played_fill_last),
        .played_flattop       (played_flattop),
        .played_flattop_first (played_flattop_first),
        .played_flattop_last  (played_flattop_last),
        .update_cycles        (update_cycles),
        .irq                  (irq),
        .snap_valid           (snap_valid),
        .snap_probe_i         (snap_probe_i),
        .snap_probe_q         (snap_probe_q),
        .snap_forward_i       (snap_forward_i),
        .snap_forward_q       (snap_forward_q),
        .snap_drive_i         (snap_drive_i),
        .snap_drive_q         (snap_drive_q),
        .snap_disturbance_i   (snap_disturbance_i),
        .snap_disturbance_q   (snap_disturbance_q),
        .host_mem_req         (host_mem_req),
        .host_mem_write       (host_mem_write),
        .host_mem_record      (host_mem_record),
        .host_mem_cavity      (host_mem_cavity),
        .host_mem_address     (host_mem_address),
        .host_mem_wdata       (host_mem_wdata),
        .host_mem_done        (host_mem_done),
        .host_mem_error       (host_mem_error),
        .host_mem_rdata       (host_mem_rdata)
    );

    // =========================================================================
    // Output path (clk_core to clk_dac)
    // =========================================================================

    async_fifo #(
        .WIDTH (36)
    ) u_output_fifo (
        .wr_clk    (core_clk),
        .wr_rst_n  (core_rst_n),
        .wr_valid  (drive_valid),
        .wr_data   (drive_data),
        .wr_ready  (drive_ready),
        .wr_closed (drive_closed),
        .rd_clk    (dac_clk),
        .rd_rst_n  (dac_rst_n),
        .rd_valid  (output_valid),
        .rd_data   (output_data),
        .rd_ready  (output_pop),
        .rd_closed (output_closed)
    );

    output_scheduler #(
        .CAVITIES (CAVITIES)
    ) u_output_scheduler (
        .clk         (dac_clk),
        .rst_n       (dac_rst_n),
        .fifo_valid  (output_valid),
        .fifo_data   (output_data),
        .fifo_closed (output_closed),
        .fifo_pop    (output_pop),
        .dac_data    (lane_data),
        .missing     (output_missing)
    );

    // The reset pin clears the DAC bus at once, without a clk_dac edge. The
    // lane flops reach 0 only through the synchronizer, which keeps whatever
    // state it powered up in until the first edge.
    assign dac_data = lane_data & {36*CAVITIES{rst_dac_n}};

    // =========================================================================
    // Trigger edges (clk_core)
    // =========================================================================

    always @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            trig_pulse_sample   <= 1'b0;
            trig_pulse_last     <= 1'b0;
            trig_pulse_event    <= 1'b0;
            trig_segment_sample <= 1'b0;
            trig_segment_last   <= 1'b0;
            trig_segment_event  <= 1'b0;
        end else begin
            trig_pulse_sample   <= trig_pulse;
            trig_pulse_last     <= trig_pulse_sample;
            trig_pulse_event    <= trig_pulse_sample & ~trig_pulse_last;
            trig_segment_sample <= trig_segment;
            trig_segment_last   <= trig_segment_sample;
            trig_segment_event  <= trig_segment_sample & ~trig_segment_last;
        end
    end

    // =========================================================================
    // Status flags into clk_core
    // =========================================================================

    // event toggles in their own domains
    always @(posedge adc_clk or negedge adc_rst_n) begin
        if (!adc_rst_n) begin
            frame_error_toggle <= 1'b0;
        end else if (frame_error) begin
            frame_error_toggle <= ~frame_error_toggle;
        end
    end

    always @(posedge dac_clk or negedge dac_rst_n) begin
        if (!dac_rst_n) begin
            output_missing_toggle <= 1'b0;
        end else if (output_missing) begin
            output_missing_toggle <= ~output_missing_toggle;
        end
    end

    sync_bit u_frame_error_sync (
        .clk   (core_clk),
        .rst_n (core_rst_n),
        .d     (frame_error_toggle),
        .q     (frame_error_sync)
    );

    sync_bit u_output_missing_sync (
        .clk   (core_clk),
        .rst_n (core_rst_n),
        .d     (output_missing_toggle),
        .q     (output_missing_sync)
    );

    // A reset of either domain can look like a toggle change. A change is
    // therefore taken one cycle late and dropped while the FIFO between the
    // same two domains is closed, which covers every such reset.
    always @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            frame_error_seen      <= 1'b0;
            frame_error_change    <= 1'b0;
            output_missing_seen   <= 1'b0;
            output_missing_change <= 1'b0;
        end else begin
            frame_error_seen      <= frame_error_sync;
            frame_error_change    <= frame_error_sync ^ frame_error_seen;
            output_missing_seen   <= output_missing_sync;
            output_missing_change <= output_missing_sync ^ output_missing_seen;
        end
    end

    assign frame_error_event    = frame_error_change & ~input_closed;
    assign output_missing_event = output_missing_change & ~drive_closed;

    // =========================================================================
    // Scan
    // =========================================================================

    assign scan_out = 32'd0;

endmodule
