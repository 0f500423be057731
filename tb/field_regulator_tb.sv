// -----------------------------------------------------------------------------
// field_regulator_tb.sv
// Self-checking top-level testbench of the field regulator
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module field_regulator_tb;

  import regulator_model_pkg::*;
  import cavity_model_pkg::*;

  // ===========================================================================
  // Clocks
  // ===========================================================================

  localparam int DAC_PERIOD_PS  = 5303;
  localparam int ADC_PERIOD_PS  = 10606;
  localparam int HCLK_PERIOD_PS = 20000;
  localparam real DAC_PERIOD_NS = 5.303;

  logic clk_core = 0;
  logic clk_dac  = 0;
  logic clk_adc  = 0;
  logic hclk     = 0;
  logic scan_clk = 0;

  int  core_period_ps = 0;
  real core_period_ns = 8.333;
  bit  clocks_go = 0;

  // Time of the last rising edge of each clock, for the port timing checks
  realtime core_rise_at = 0.0;
  realtime dac_rise_at  = 0.0;
  realtime hclk_rise_at = 0.0;

  // One-off stretch of a low phase, to move one clock against the others
  int  adc_pause_ps  = 0;
  int  dac_pause_ps  = 0;
  int  core_pause_ps = 0;

  initial begin : core_clock
    int high_ps;
    int low_ps;
    wait (clocks_go);
    high_ps = core_period_ps / 2;
    low_ps = core_period_ps - high_ps;
    forever begin
      #(low_ps / 1000.0);
      if (core_pause_ps > 0) begin
        #(core_pause_ps / 1000.0);
        core_pause_ps = 0;
      end
      core_rise_at = $realtime;
      clk_core = 1;
      #(high_ps / 1000.0);
      clk_core = 0;
    end
  end

  // DAC and ADC periods are exactly 1:2, as both derive from the LO
  initial begin : dac_clock
    wait (clocks_go);
    forever begin
      #2.652;
      if (dac_pause_ps > 0) begin
        #(dac_pause_ps / 1000.0);
        dac_pause_ps = 0;
      end
      dac_rise_at = $realtime;
      clk_dac = 1;
      #2.651;
      clk_dac = 0;
    end
  end

  initial begin : adc_clock
    wait (clocks_go);
    forever begin
      #5.303;
      if (adc_pause_ps > 0) begin
        #(adc_pause_ps / 1000.0);
        adc_pause_ps = 0;
      end
      clk_adc = 1;
      #5.303;
      clk_adc = 0;
    end
  end

  initial begin : host_clock
    wait (clocks_go);
    forever begin
      #10.0;
      hclk_rise_at = $realtime;
      hclk = 1;
      #10.0;
      hclk = 0;
    end
  end

  // Scan clock stop, at its low level
  bit scan_clock_on      = 1;
  bit scan_clock_stopped = 0;

  initial begin : scan_clock
    wait (clocks_go);
    forever begin
      if (!scan_clock_on) begin
        scan_clock_stopped = 1;
        wait (scan_clock_on);
        scan_clock_stopped = 0;
      end
      #20.0;
      scan_clk = 1;
      #20.0;
      scan_clk = 0;
    end
  end

  // ===========================================================================
  // Block under test
  // ===========================================================================

  logic         rst_core_n = 1;
  logic         rst_dac_n  = 1;
  logic         rst_adc_n  = 1;
  logic         hresetn    = 1;

  logic         adc_valid = 0;
  logic         adc_frame = 0;
  logic [71:0]  adc_data  = '0;
  wire  [287:0] dac_data;

  logic         ahb_sel   = 0;
  logic [15:0]  ahb_addr  = '0;
  logic [1:0]   ahb_trans = '0;
  logic         ahb_write = 0;
  logic [2:0]   ahb_size  = 3'd2;
  logic [31:0]  ahb_wdata = '0;
  wire          ahb_ready;
  wire  [31:0]  ahb_rdata;
  wire          ahb_readyout;
  wire          ahb_resp;

  logic         trig_pulse   = 0;
  logic         trig_segment = 0;
  wire          irq;

  logic         test_mode   = 0;
  logic         scan_en     = 0;
  logic [1:0]   test_domain = '0;
  logic [31:0]  scan_in     = '0;
  wire  [31:0]  scan_out;

  // HREADY follows the slave's HREADYOUT, or is held low as by another slave's wait state
  logic         ahb_ready_hold = 0;
  assign ahb_ready = ahb_readyout & !ahb_ready_hold;

  field_regulator dut (
    .clk_core     (clk_core),
    .clk_dac      (clk_dac),
    .clk_adc      (clk_adc),
    .hclk         (hclk),
    .scan_clk     (scan_clk),
    .rst_core_n   (rst_core_n),
    .rst_dac_n    (rst_dac_n),
    .rst_adc_n    (rst_adc_n),
    .hresetn      (hresetn),
    .adc_valid    (adc_valid),
    .adc_frame    (adc_frame),
    .adc_data     (adc_data),
    .dac_data     (dac_data),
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
    .trig_pulse   (trig_pulse),
    .trig_segment (trig_segment),
    .irq          (irq),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .test_domain  (test_domain),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // ===========================================================================
  // Check reporting
  // ===========================================================================

  string test_name = "workload";
  int    failures = 0;
  int    checks = 0;
  bit    bench_ready = 0;

  regulator_model model;
  cavity_model    cavity;

  function automatic void fail(string message);
    failures++;
    $error("[%0.1f ns] %s: %s", $realtime, test_name, message);
  endfunction

  function automatic void check(bit condition, string message);
    checks++;
    if (!condition) fail(message);
  endfunction

  function automatic void note(string message);
    $display("[%0.1f ns] %s: %s", $realtime, test_name, message);
  endfunction

  // ===========================================================================
  // AHB-Lite master
  // ===========================================================================

  localparam logic [1:0] HTRANS_IDLE   = 2'd0;
  localparam logic [1:0] HTRANS_BUSY   = 2'd1;
  localparam logic [1:0] HTRANS_NONSEQ = 2'd2;
  localparam logic [1:0] HTRANS_SEQ    = 2'd3;

  realtime ahb_aligned_at = -1.0;
  int      host_accesses = 0;
  int      ahb_wait_limit = 400;
  int      ahb_stalls = 0;
  bit      ahb_trace = 0;

  // Every task starts and ends 1 ns after a rising edge of hclk
  task automatic ahb_align();
    if ($realtime != ahb_aligned_at) begin
      @(posedge hclk);
      #1;
    end
  endtask

  task automatic ahb_done();
    ahb_aligned_at = $realtime;
  endtask

  task automatic ahb_idle();
    ahb_sel = 0;
    ahb_trans = HTRANS_IDLE;
    ahb_write = 0;
  endtask

  // Wait for the end of a data phase, checking the two-cycle ERROR response
  task automatic ahb_data_phase(output bit completed, output bit error, output int rdata);
    int  waits;
    bit  error_first;
    completed = 0;
    error = 0;
    rdata = 0;
    waits = 0;
    error_first = 0;
    forever begin
      @(posedge hclk);
      if (!hresetn) return;
      if (ahb_readyout) begin
        if (ahb_resp && !error_first)
          fail("AHB ERROR response without its first cycle (HREADYOUT low, HRESP high)");
        if (!ahb_resp && error_first)
          fail("AHB ERROR response not completed with HRESP high");
        completed = 1;
        error = ahb_resp;
        rdata = ahb_rdata;
        return;
      end
      if (error_first) fail("AHB ERROR response longer than two cycles");
      if (ahb_resp) error_first = 1;
      waits++;
      if (waits > ahb_wait_limit) begin
        fail("AHB transfer not completed within the wait limit");
        return;
      end
    end
  endtask

  task automatic bus_transfer(input bit write, input int address, input int data, input int size,
                              output int rdata, output bit error, output bit completed);
    bit done;
    ahb_align();
    completed = 0;
    error = 0;
    rdata = 0;
    if (!hresetn) begin
      ahb_done();
      return;
    end
    ahb_sel = 1;
    ahb_addr = address[15:0];
    ahb_trans = HTRANS_NONSEQ;
    ahb_write = write;
    ahb_size = size[2:0];
    @(posedge hclk);
    while (!ahb_ready && hresetn) begin
      @(posedge hclk);
      if (++ahb_stalls > ahb_wait_limit) begin
        fail("AHB address phase never accepted (HREADY low)");
        ahb_stalls = 0;
        break;
      end
    end
    ahb_stalls = 0;
    #1;
    ahb_idle();
    ahb_wdata = data;
    if (!hresetn) begin
      ahb_done();
      return;
    end
    ahb_data_phase(done, error, rdata);
    completed = done;
    if (done) host_accesses++;
    if (ahb_trace)
      note($sformatf("AHB %s 0x%04h data 0x%08h: %s", write ? "write" : "read", address, write ? data : rdata,
                     !done ? "cut" : error ? "ERROR" : "OKAY"));
    #1;
    ahb_done();
  endtask

  // Back-to-back writes, the next address phase inside the current data phase
  task automatic bus_write_burst(input int addresses[$], input int values[$], output int errors_seen);
    bit done, error;
    int rdata;
    errors_seen = 0;
    if (addresses.size() == 0) return;
    ahb_align();
    ahb_sel = 1;
    ahb_addr = addresses[0][15:0];
    ahb_trans = HTRANS_NONSEQ;
    ahb_write = 1;
    ahb_size = 3'd2;
    @(posedge hclk);
    while (!ahb_ready) @(posedge hclk);
    for (int i = 0; i < addresses.size(); i++) begin
      #1;
      ahb_wdata = values[i];
      if (i + 1 < addresses.size()) begin
        ahb_addr = addresses[i + 1][15:0];
        ahb_trans = addresses[i + 1] == addresses[i] + 4 ? HTRANS_SEQ : HTRANS_NONSEQ;
      end else ahb_idle();
      ahb_data_phase(done, error, rdata);
      if (!done) begin
        errors_seen++;
        break;
      end
      host_accesses++;
      if (error) errors_seen++;
    end
    #1;
    ahb_idle();
    ahb_done();
  endtask

  // Back-to-back reads
  task automatic bus_read_burst(input int addresses[$], output int values[$], output int errors_seen);
    bit done, error;
    int rdata;
    errors_seen = 0;
    values = {};
    if (addresses.size() == 0) return;
    ahb_align();
    ahb_sel = 1;
    ahb_addr = addresses[0][15:0];
    ahb_trans = HTRANS_NONSEQ;
    ahb_write = 0;
    ahb_size = 3'd2;
    @(posedge hclk);
    while (!ahb_ready) @(posedge hclk);
    for (int i = 0; i < addresses.size(); i++) begin
      #1;
      if (i + 1 < addresses.size()) begin
        ahb_addr = addresses[i + 1][15:0];
        ahb_trans = addresses[i + 1] == addresses[i] + 4 ? HTRANS_SEQ : HTRANS_NONSEQ;
      end else ahb_idle();
      ahb_data_phase(done, error, rdata);
      if (!done) begin
        errors_seen++;
        break;
      end
      host_accesses++;
      if (error) errors_seen++;
      values.push_back(rdata);
    end
    #1;
    ahb_idle();
    ahb_done();
  endtask

  // ===========================================================================
  // Register access against the model
  // ===========================================================================

  localparam int REG_ID             = 16'h0000;
  localparam int REG_CONTROL        = 16'h0004;
  localparam int REG_STATUS         = 16'h0008;
  localparam int REG_IRQ_ENABLE     = 16'h000C;
  localparam int REG_FILL_HOLD      = 16'h0010;
  localparam int REG_FILL_LAST      = 16'h0014;
  localparam int REG_FILL_RATE      = 16'h0018;
  localparam int REG_FLATTOP_HOLD   = 16'h001C;
  localparam int REG_FLATTOP_START  = 16'h0020;
  localparam int REG_FLATTOP_LAST   = 16'h0024;
  localparam int REG_CLIP_LIMIT     = 16'h0028;
  localparam int REG_PLAYED_FILL    = 16'h0030;
  localparam int REG_PLAYED_FLATTOP = 16'h0034;
  localparam int REG_UPDATE_CYCLES  = 16'h0038;
  localparam int REG_SNAP_PROBE_I   = 16'h0040;
  localparam int REG_HORIZON        = 16'h0080;
  localparam int REG_CAVITY         = 16'h0100;
  localparam int MEM_TABLE          = 16'h4000;
  localparam int MEM_RECORD         = 16'h8000;

  localparam int STATUS_PULSE_ACTIVE    = 0;
  localparam int STATUS_FLATTOP         = 1;
  localparam int STATUS_UPDATE_BUSY     = 2;
  localparam int STATUS_SNAPSHOT_VALID  = 3;
  localparam int STATUS_PULSE_DONE      = 8;
  localparam int STATUS_UPDATE_DONE     = 9;
  localparam int STATUS_TRIGGER_ERROR   = 10;
  localparam int STATUS_INPUT_LOST      = 11;
  localparam int STATUS_OUTPUT_MISSING  = 12;
  localparam int STATUS_FRAME_ERROR     = 13;
  localparam int STATUS_TRIGGER_IGNORED = 14;

  function automatic int table_address(int c, int p);
    return MEM_TABLE + 16'h800 * c + 4 * p;
  endfunction

  function automatic int record_address(int c, int p);
    return MEM_RECORD + 16'h800 * c + 4 * p;
  endfunction

  // ---------------------------------------------------------------------------
  // Bus process, which runs every transfer and its check for the callers
  // ---------------------------------------------------------------------------

  localparam int HOST_RAW         = 0;
  localparam int HOST_WRITE       = 1;
  localparam int HOST_READ        = 2;
  localparam int HOST_EXPECT      = 3;
  localparam int HOST_WRITE_BURST = 4;
  localparam int HOST_READ_BURST  = 5;
  localparam int HOST_COMPARE     = 6;

  bit    host_pending = 0;
  int    host_kind;
  bit    host_req_write;
  int    host_req_address;
  int    host_req_data;
  int    host_req_size;
  bit    host_req_expect_error;
  string host_req_what;
  int    host_res_rdata;
  bit    host_res_error;
  bit    host_res_completed;
  int    host_burst_addresses[$];
  int    host_burst_values[$];
  int    host_burst_errors;

  task automatic host_call(input int kind, input bit write, input int address, input int data, input int size);
    host_kind = kind;
    host_req_write = write;
    host_req_address = address;
    host_req_data = data;
    host_req_size = size;
    host_pending = 1;
    wait (!host_pending);
  endtask

  task automatic host_serve();
    int  rdata, expected, mismatches;
    bit  error, completed, expect_error, known;
    int  values[$];
    case (host_kind)
      HOST_RAW: begin
        bus_transfer(host_req_write, host_req_address, host_req_data, host_req_size, rdata, error, completed);
      end
      HOST_WRITE: begin
        expect_error = model.response_error(host_req_address, 1, 2);
        bus_transfer(1, host_req_address, host_req_data, 2, rdata, error, completed);
        check(completed, $sformatf("write 0x%04h not completed", host_req_address));
        check(error == expect_error,
              $sformatf("write 0x%04h data 0x%08h: response %s, expected %s", host_req_address, host_req_data,
                        error ? "ERROR" : "OKAY", expect_error ? "ERROR" : "OKAY"));
        if (completed && !error) model.host_write(host_req_address, host_req_data);
        note_update_start();
      end
      HOST_READ: begin
        expect_error = model.response_error(host_req_address, 0, 2);
        expected = model.host_read(host_req_address, known);
        bus_transfer(0, host_req_address, 0, 2, rdata, error, completed);
        check(completed, $sformatf("read 0x%04h not completed", host_req_address));
        check(error == expect_error,
              $sformatf("read 0x%04h: response %s, expected %s", host_req_address,
                        error ? "ERROR" : "OKAY", expect_error ? "ERROR" : "OKAY"));
        if (completed && !error && !expect_error && known)
          check(rdata == expected,
                $sformatf("read 0x%04h: 0x%08h, expected 0x%08h", host_req_address, rdata, expected));
      end
      HOST_EXPECT: begin
        bus_transfer(host_req_write, host_req_address, host_req_data, host_req_size, rdata, error, completed);
        check(completed && error == host_req_expect_error,
              $sformatf("%s: %s 0x%04h size %0d gave %s, expected %s", host_req_what,
                        host_req_write ? "write" : "read", host_req_address, host_req_size,
                        completed ? (error ? "ERROR" : "OKAY") : "no completion",
                        host_req_expect_error ? "ERROR" : "OKAY"));
      end
      HOST_WRITE_BURST: begin
        bus_write_burst(host_burst_addresses, host_burst_values, host_burst_errors);
      end
      HOST_READ_BURST: begin
        bus_read_burst(host_burst_addresses, values, host_burst_errors);
        host_burst_values = values;
      end
      HOST_COMPARE: begin
        bus_read_burst(host_burst_addresses, values, host_burst_errors);
        check(host_burst_errors == 0, $sformatf("%s: %0d reads refused", host_req_what, host_burst_errors));
        mismatches = 0;
        foreach (values[i]) begin
          expected = model.host_read(host_burst_addresses[i], known);
          if (known && values[i] != expected) begin
            mismatches++;
            if (mismatches <= 6)
              fail($sformatf("%s: 0x%04h read 0x%08h, model 0x%08h", host_req_what, host_burst_addresses[i],
                             values[i], expected));
          end
        end
        checks++;
        if (mismatches > 6) fail($sformatf("%s: %0d words differ from the model in all", host_req_what, mismatches));
      end
      default: ;
    endcase
    host_res_rdata = rdata;
    host_res_error = error;
    host_res_completed = completed;
  endtask

  initial begin : host_bus
    forever begin
      wait (host_pending);
      host_serve();
      host_pending = 0;
    end
  end

  task automatic ahb_transfer(input bit write, input int address, input int data, input int size,
                              output int rdata, output bit error, output bit completed);
    host_call(HOST_RAW, write, address, data, size);
    rdata = host_res_rdata;
    error = host_res_error;
    completed = host_res_completed;
  endtask

  task automatic ahb_write_burst(input int addresses[$], input int values[$], output int errors_seen);
    host_burst_addresses = addresses;
    host_burst_values = values;
    host_call(HOST_WRITE_BURST, 1, 0, 0, 2);
    errors_seen = host_burst_errors;
  endtask

  task automatic ahb_read_burst(input int addresses[$], output int values[$], output int errors_seen);
    host_burst_addresses = addresses;
    host_call(HOST_READ_BURST, 0, 0, 0, 2);
    values = host_burst_values;
    errors_seen = host_burst_errors;
  endtask

  task automatic reg_write(input int address, input int data);
    host_call(HOST_WRITE, 1, address, data, 2);
  endtask

  task automatic reg_read(input int address, output int data);
    host_call(HOST_READ, 0, address, 0, 2);
    data = host_res_rdata;
  endtask

  task automatic reg_check(input int address);
    host_call(HOST_READ, 0, address, 0, 2);
  endtask

  // Transfer with a given expected response, not applied to the model
  task automatic expect_response(input bit write, input int address, input int data, input int size,
                                 input bit expect_error, input string what);
    host_req_expect_error = expect_error;
    host_req_what = what;
    host_call(HOST_EXPECT, write, address, data, size);
  endtask

  task automatic read_status(output int value);
    int  rdata;
    bit  error, completed;
    ahb_transfer(0, REG_STATUS, 0, 2, rdata, error, completed);
    check(completed && !error, "STATUS read refused");
    value = rdata;
  endtask

  // STATUS flags, pulse count and busy bits against the model
  task automatic check_status(input int ignore_mask, input string what);
    int value, expected, mask;
    read_status(value);
    expected = model.status_word();
    mask = 32'hFFFF_FFF7 & ~ignore_mask;
    check((value & mask) == (expected & mask),
          $sformatf("%s: STATUS 0x%08h, expected 0x%08h (mask 0x%08h)", what, value, expected, mask));
  endtask

  task automatic clear_flags(input int bits);
    reg_write(REG_STATUS, bits);
  endtask

  // Poll until the core side answers after a reset
  task automatic wait_host_ready(output int attempts);
    int  rdata;
    bit  error, completed;
    attempts = 0;
    do begin
      ahb_transfer(0, REG_ID, 0, 2, rdata, error, completed);
      attempts++;
      if (attempts > 200) begin
        fail("host port never answered OKAY after reset");
        return;
      end
    end while (!completed || error);
    check(rdata == 32'h4652_0108, $sformatf("first ID read after reset gave 0x%08h", rdata));
  endtask

  // ===========================================================================
  // ADC driver in frame slots of eight words
  // ===========================================================================

  localparam int PROBE_PATTERN    = 0;
  localparam int PROBE_CAVITY     = 1;
  localparam int PROBE_FULL_SCALE = 2;
  localparam int PROBE_CONSTANT   = 3;

  localparam int TRIGGER_NONE    = 0;
  localparam int TRIGGER_PULSE   = 1;
  localparam int TRIGGER_SEGMENT = 2;

  typedef struct {
    bit valid;
    bit frame;
    int cavity;
    int slot;
    bit slot_word;
  } custom_word_t;

  int  probe_mode = PROBE_PATTERN;
  int  constant_probe_i = 1000;
  int  constant_probe_q = -1000;
  bit  adc_stream_on = 0;
  int  empty_requests = 0;
  int  trigger_request = TRIGGER_NONE;
  int  slot_number = 0;
  int  slot_cycle = 0;
  bit  slot_empty = 1;
  custom_word_t custom_words[$];
  bit  custom_active = 0;

  // Followers after which a marker cuts the running frame short, or -1
  int  early_followers = -1;

  // Idle cycles put into the running stream
  int  gap_cycles = 0;
  int  gap_position = 0;
  int  gap_after = 0;
  int  gap_rounds = 0;

  // Word on the pins, as the block samples it at the next rising edge
  bit  pins_slot_word = 0;
  int  pins_slot = 0;
  int  pins_position = 0;
  int  pins_probe_i, pins_probe_q, pins_forward_i, pins_forward_q;

  function automatic void pattern_probe(int c, int slot, output int probe_i, output int probe_q);
    probe_i = 6000 + 1700 * c + ((slot * 37 + c * 11) % 61) - 30;
    probe_q = -2500 + 900 * c + ((slot * 23 + c * 5) % 41) - 20;
  endfunction

  function automatic void make_probe(int c, int slot, output int probe_i, output int probe_q);
    case (probe_mode)
      PROBE_CAVITY: cavity.probe(c, slot, probe_i, probe_q);
      PROBE_FULL_SCALE: begin
        probe_i = ((slot + c) % 2) ? 131071 : -131072;
        probe_q = ((slot / 2 + c) % 2) ? -131072 : 131071;
      end
      PROBE_CONSTANT: begin
        probe_i = constant_probe_i;
        probe_q = constant_probe_q;
      end
      default: pattern_probe(c, slot, probe_i, probe_q);
    endcase
  endfunction

  task automatic put_word(int c, int slot, bit marker);
    int probe_i, probe_q, forward_i, forward_q;
    make_probe(c, slot, probe_i, probe_q);
    cavity.forward(c, slot, forward_i, forward_q);
    adc_valid = 1;
    adc_frame = marker;
    adc_data = {probe_i[17:0], probe_q[17:0], forward_i[17:0], forward_q[17:0]};
    pins_probe_i = probe_i;
    pins_probe_q = probe_q;
    pins_forward_i = forward_i;
    pins_forward_q = forward_q;
  endtask

  task automatic put_idle();
    adc_valid = 0;
    adc_frame = 0;
    adc_data = {4{18'h15555}};
  endtask

  // Lane entries (declared with the lane checkers below)
  typedef struct {
    int      kind;
    int      slot;
    int      window;
    longint  x_i;
    longint  x_q;
    realtime capture_time;
  } lane_entry_t;

  localparam int ENTRY_TAKE    = 0;
  localparam int ENTRY_MISS    = 1;
  localparam int ENTRY_RESTART = 2;
  localparam int ENTRY_SUSPEND = 3;

  lane_entry_t lane_queue[CAVITIES][$];
  longint      lane_front_seq[CAVITIES];
  int          lane_controls[CAVITIES];

  function automatic void lane_push(int c, int kind, int slot, int window, longint x_i, longint x_q,
                                    realtime capture_time);
    lane_entry_t entry;
    entry.kind = kind;
    entry.slot = slot;
    entry.window = window;
    entry.x_i = x_i;
    entry.x_q = x_q;
    entry.capture_time = capture_time;
    lane_queue[c].push_back(entry);
    if (kind == ENTRY_RESTART || kind == ENTRY_SUSPEND) lane_controls[c]++;
  endfunction

  // Restart placed before the newest entry, which may still reach the reopened FIFO
  function automatic void lanes_restart_back(int window);
    for (int c = 0; c < CAVITIES; c++) begin
      lane_entry_t entry;
      entry.kind = ENTRY_RESTART;
      entry.slot = slot_number;
      entry.window = window;
      entry.x_i = 0;
      entry.x_q = 0;
      entry.capture_time = $realtime;
      if (lane_queue[c].size() > 0) lane_queue[c].insert(lane_queue[c].size() - 1, entry);
      else lane_queue[c].push_back(entry);
      lane_controls[c]++;
    end
  endfunction

  function automatic void lanes_push_all(int kind, int window);
    for (int c = 0; c < CAVITIES; c++) lane_push(c, kind, slot_number, window, 0, 0, $realtime);
  endfunction

  int trigger_pin_delay_ns = 30;

  realtime pending_time = 0.0;

  task automatic raise_trigger_pin(int kind);
    @(negedge clk_core);
    if (kind == TRIGGER_PULSE) trig_pulse = 1;
    else trig_segment = 1;
    if (kind == TRIGGER_PULSE && model.pending && pending_time < 0.0) pending_time = $realtime;
    repeat (4) @(negedge clk_core);
    trig_pulse = 0;
    trig_segment = 0;
  endtask

  // A trigger in an empty slot lies well between two frame ticks, so the frame it acts on is defined
  task automatic serve_trigger(int kind);
    if (kind == TRIGGER_PULSE) begin
      if (!model.pending) pending_time = -1.0;
      model.trig_pulse();
    end else model.trig_segment();
    fork
      begin
        #(trigger_pin_delay_ns);
        raise_trigger_pin(kind);
      end
    join_none
  endtask

  always @(negedge clk_adc) begin
    if (bench_ready) drive_adc();
  end

  task automatic drive_adc();
    if (slot_cycle == 0 && custom_words.size() > 0 && !custom_active) begin
      custom_active = 1;
      lanes_push_all(ENTRY_SUSPEND, 0);
    end
    if (custom_active) begin
      custom_word_t w;
      w = custom_words.pop_front();
      if (w.valid) put_word(w.cavity, w.slot, w.frame);
      else put_idle();
      pins_slot_word = w.valid && w.slot_word;
      pins_slot = w.slot;
      pins_position = w.cavity;
      if (custom_words.size() == 0) begin
        custom_active = 0;
        slot_cycle = 0;
      end
      return;
    end

    // Idle cycles ahead of the word at gap_position, then gap_after more
    // ahead of the next marker. Each whole frame of them misses every lane.
    if (gap_cycles > 0 && slot_cycle == gap_position) begin
      for (int k = 0; k < gap_rounds; k++) lanes_push_all(ENTRY_MISS, 0);
      gap_rounds = 0;
      gap_cycles--;
      if (gap_cycles == 0) begin
        gap_cycles = gap_after;
        gap_after = 0;
        gap_position = 0;
      end
      put_idle();
      pins_slot_word = 0;
      return;
    end

    // Early marker. The lanes of the words that never come miss in their round.
    if (early_followers >= 0 && !slot_empty && slot_cycle == early_followers + 1) begin
      for (int c = slot_cycle; c < CAVITIES; c++) lane_push(c, ENTRY_MISS, slot_number, 0, 0, 0, $realtime);
      early_followers = -1;
      slot_cycle = 0;
    end

    if (slot_cycle == 0) begin
      slot_number++;
      slot_empty = !adc_stream_on || empty_requests > 0;
      if (empty_requests > 0) empty_requests--;
      if (slot_empty) begin
        for (int c = 0; c < CAVITIES; c++) lane_push(c, ENTRY_MISS, slot_number, 0, 0, 0, $realtime);
        if (trigger_request != TRIGGER_NONE) begin
          serve_trigger(trigger_request);
          trigger_request = TRIGGER_NONE;
        end
      end
    end
    if (slot_empty) begin
      put_idle();
      pins_slot_word = 0;
    end else begin
      put_word(slot_cycle, slot_number, slot_cycle == 0);
      pins_slot_word = 1;
      pins_slot = slot_number;
      pins_position = slot_cycle;
    end
    slot_cycle = (slot_cycle + 1) % 8;
  endtask

  // Custom traffic, one entry per ADC cycle
  function automatic void custom_frame(int words, bit marker_first, bit slot_words, int first_cavity = 0);
    slot_number++;
    for (int i = 0; i < words; i++) begin
      custom_word_t w;
      w.valid = 1;
      w.frame = marker_first && i == 0;
      w.cavity = (first_cavity + i) % 8;
      w.slot = slot_number;
      w.slot_word = slot_words;
      custom_words.push_back(w);
    end
  endfunction

  function automatic void custom_gap(int cycles);
    for (int i = 0; i < cycles; i++) begin
      custom_word_t w;
      w.valid = 0;
      w.frame = 0;
      w.cavity = 0;
      w.slot = slot_number;
      w.slot_word = 0;
      custom_words.push_back(w);
    end
  endfunction

  task automatic wait_custom_done();
    while (custom_words.size() > 0 || custom_active) @(negedge clk_adc);
  endtask

  // ===========================================================================
  // ADC capture, as the block sees it, feeding the model
  // ===========================================================================

  // Capture edges since the ADC reset was released. Edges 0 and 1 are in the
  // reset synchronizer. The write side keeps its clear request until the core
  // side's acknowledge has passed its two-flop synchronizer (edges 2 and 3), so
  // the request falls at edge 4 at the earliest. The acknowledge falls two core
  // cycles or more after that, and the write side sees it fall at edge 7 at the
  // earliest. The words of edges 2 to 6 are therefore dropped at any phase.
  localparam int ADC_FIRST_OPEN_EDGE = 7;

  int      adc_sync_count = 0;
  int      adc_closed_markers = 0;
  realtime last_cavity0_time = 0.0;
  int      input_losses = 0;
  int      words_taken = 0;
  int      realign_words = 0;

  function automatic real loss_time_ns();
    return 64.0 * core_period_ns;
  endfunction

  always @(negedge rst_adc_n) begin
    if (bench_ready) model.reset_adc();
  end

  always @(posedge clk_adc) begin
    if (bench_ready) capture_adc();
  end

  task automatic capture_adc();
    bit in_reset, write_closed, accepted, realign;
    int cavity_number;
    word_result_t result;

    write_closed = 1;
    if (!rst_adc_n) begin
      adc_sync_count = 0;
      in_reset = 1;
    end else begin
      in_reset = adc_sync_count < 2;
      write_closed = adc_sync_count < ADC_FIRST_OPEN_EDGE;
      if (adc_sync_count < ADC_FIRST_OPEN_EDGE) adc_sync_count++;
    end

    // Input loss while the stream is quiet, in a pulse or a pending pulse
    if (model.active && $realtime - last_cavity0_time > loss_time_ns() + 100.0) begin
      model.input_loss();
      input_losses++;
    end
    if (model.pending && pending_time >= 0.0 && $realtime - pending_time > loss_time_ns() + 100.0) begin
      model.cancel_pending();
      input_losses++;
    end

    accepted = 0;
    if (!in_reset) accepted = model.capture_word(adc_valid, adc_frame, cavity_number, realign);
    if (!adc_valid) return;

    // Taken by the capture but dropped by the closed FIFO, so the realign mark
    // stays pending. A marker's followers are dropped with it.
    if (accepted && write_closed) begin
      if (realign) model.realign_next = 1;
      if (cavity_number == 0) begin
        adc_closed_markers++;
        model.frame_dropped = 1;
      end
      accepted = 0;
    end
    if (!accepted) begin
      if (pins_slot_word) lane_push(pins_position, ENTRY_MISS, pins_slot, 0, 0, 0, $realtime);
      return;
    end

    if (realign) begin
      lanes_push_all(ENTRY_RESTART, 1);
      realign_words++;
    end
    if (cavity_number == 0) begin
      real gap;
      if (model.pending && pending_time >= 0.0) begin
        gap = $realtime - pending_time;
        if (gap > loss_time_ns() + 45.0) begin
          model.cancel_pending();
          input_losses++;
        end else if (gap > loss_time_ns() - 45.0) begin
          fail($sformatf("bench: first cavity-0 word %0.1f ns after the trigger, too close to the input-loss time", gap));
        end
      end
      gap = $realtime - last_cavity0_time;
      if (model.active) begin
        if (gap > loss_time_ns() + 45.0) begin
          model.input_loss();
          input_losses++;
        end else if (gap > loss_time_ns() - 45.0) begin
          fail($sformatf("bench: cavity-0 gap of %0.1f ns is too close to the input-loss time", gap));
        end
      end
      last_cavity0_time = $realtime;
    end
    result = model.process_word(cavity_number, realign, pins_forward_i, pins_probe_i, pins_probe_q,
                                pins_forward_i, pins_forward_q);
    words_taken++;
    note_update_start();
    if (pins_slot_word) begin
      if (cavity_number != pins_position)
        fail($sformatf("bench: word at position %0d taken as cavity %0d", pins_position, cavity_number));
      lane_push(cavity_number, ENTRY_TAKE, pins_slot, 0, result.drive_i, result.drive_q, $realtime);
    end
  endtask

  // ===========================================================================
  // DAC lane checkers
  // ===========================================================================

  localparam int LANE_LOCKED       = 0;
  localparam int LANE_SUSPENDED    = 1;
  localparam int LANE_WAIT_ZERO    = 2;
  localparam int LANE_WAIT_NONZERO = 3;
  localparam int LANE_CANDIDATES   = 4;

  class lane_track;
    cic_lane cic;
    longint  next_seq;
    int      phase;
    longint  x_i, x_q;
    longint  x_prev_i, x_prev_q;
    int      misses;
    int      slot;
    realtime capture_time;
    // First nonzero output of this start
    longint  first_seq;
    int      first_phase;
    realtime first_capture;
    bit      valid;

    function new();
      cic = new();
      phase = 0;
      x_i = 0;
      x_q = 0;
      x_prev_i = 0;
      x_prev_q = 0;
      misses = 0;
      valid = 1;
    endfunction
  endclass

  int        lane_state[CAVITIES];
  lane_track lane_lock[CAVITIES];
  lane_track lane_candidates[CAVITIES][$];
  int        lane_window[CAVITIES];
  int        lane_wait_cycles[CAVITIES];
  int        lane_verify_cycles[CAVITIES];
  int        lane_failures[CAVITIES];
  longint    lane_decoded_i[CAVITIES], lane_decoded_q[CAVITIES];
  longint    lane_compared = 0;
  int        lane_locks = 0;
  real       latency_max_ns = 0.0;
  real       latency_min_ns = 1.0e9;
  int        latency_count = 0;
  realtime   dac_previous_edge = 0.0;
  bit        lane_checking = 1;
  bit        word_latency_on = 0;
  real       word_latency_max_ns = 0.0;
  int        word_latency_count = 0;
  int        word_latency_over = 0;
  real       latency_budget_ns = 0.0;
  bit        cavity_feed = 0;
  int        trace_lane = -1;
  realtime   lane_seek_launch[CAVITIES];

  // Latency of one word, from its ADC capture edge to the launch of its first DAC sample
  function automatic void word_latency(int c, real latency, int slot);
    if (!word_latency_on) return;
    word_latency_count++;
    if (latency > word_latency_max_ns) word_latency_max_ns = latency;
    if (latency > latency_budget_ns) begin
      word_latency_over++;
      if (word_latency_over <= 4)
        fail($sformatf("DAC lane %0d: latency %0.1f ns of the word of slot %0d over the budget of %0.1f ns", c,
                       latency, slot, latency_budget_ns));
      else failures++;
    end
  endfunction

  function automatic void lane_fail(int c, string message);
    lane_failures[c]++;
    if (lane_failures[c] <= 4) fail($sformatf("DAC lane %0d: %s", c, message));
    else failures++;
  endfunction

  function automatic void lanes_init();
    for (int c = 0; c < CAVITIES; c++) begin
      lane_state[c] = LANE_WAIT_NONZERO;
      lane_window[c] = 8;
      lane_front_seq[c] = 0;
      lane_controls[c] = 0;
      lane_failures[c] = 0;
      lane_wait_cycles[c] = 0;
      lane_queue[c] = {};
      lane_candidates[c] = {};
    end
  endfunction

  function automatic void lane_pop(int c);
    if (lane_queue[c][0].kind == ENTRY_RESTART || lane_queue[c][0].kind == ENTRY_SUSPEND)
      lane_controls[c]--;
    void'(lane_queue[c].pop_front());
    lane_front_seq[c]++;
  endfunction

  // Drop entries up to the first control entry and act on it
  function automatic void lane_take_control(int c);
    while (lane_queue[c].size() > 0) begin
      int kind;
      kind = lane_queue[c][0].kind;
      if (kind == ENTRY_RESTART) begin
        lane_window[c] = lane_queue[c][0].window;
        lane_pop(c);
        lane_state[c] = LANE_WAIT_ZERO;
        lane_wait_cycles[c] = 0;
        return;
      end
      if (kind == ENTRY_SUSPEND) begin
        lane_pop(c);
        lane_state[c] = LANE_SUSPENDED;
        return;
      end
      lane_pop(c);
    end
  endfunction

  // One DAC cycle of a track, or 0 when the stream has no data entry yet
  function automatic bit track_step(int c, lane_track t, output longint out_i, output longint out_q);
    bit take;
    take = 0;
    out_i = 0;
    out_q = 0;
    if (t.phase == 0) begin
      longint index;
      lane_entry_t e;
      index = t.next_seq - lane_front_seq[c];
      if (index < 0 || index >= lane_queue[c].size()) return 0;
      e = lane_queue[c][index];
      if (e.kind != ENTRY_TAKE && e.kind != ENTRY_MISS) return 0;
      t.x_prev_i = t.x_i;
      t.x_prev_q = t.x_q;
      if (e.kind == ENTRY_TAKE) begin
        t.x_i = e.x_i;
        t.x_q = e.x_q;
        t.misses = 0;
      end else begin
        t.misses++;
        if (t.misses > 3) begin
          t.x_i = 0;
          t.x_q = 0;
        end
      end
      t.slot = e.slot;
      t.capture_time = e.capture_time;
      t.next_seq++;
      take = 1;
    end
    t.cic.step(take, t.x_i, t.x_q, out_i, out_q);
    t.phase = (t.phase + 1) % 16;
    return 1;
  endfunction

  function automatic void lane_lock_to(int c, lane_track t, bit unique_start, realtime first_launch);
    real latency;
    lane_lock[c] = t;
    lane_state[c] = LANE_LOCKED;
    lane_candidates[c] = {};
    while (lane_front_seq[c] < t.next_seq && lane_queue[c].size() > 0) lane_pop(c);
    lane_decoded_i[c] = t.x_prev_i;
    lane_decoded_q[c] = t.x_prev_q;
    if (t.phase >= 4 || t.phase == 0) begin
      lane_decoded_i[c] = t.x_i;
      lane_decoded_q[c] = t.x_q;
    end
    lane_locks++;
    if (unique_start) begin
      latency = (first_launch - t.first_phase * DAC_PERIOD_NS) - t.first_capture;
      latency_count++;
      if (latency > latency_max_ns) latency_max_ns = latency;
      if (latency < latency_min_ns) latency_min_ns = latency;
      check(latency <= 280.0,
            $sformatf("DAC lane %0d: ADC-to-DAC latency %0.1f ns over 280 ns (slot %0d)", c, latency, t.slot));
      check(latency > 0.0, $sformatf("DAC lane %0d: negative latency %0.1f ns", c, latency));
      word_latency(c, latency, t.slot);
    end
  endfunction

  // Start candidates at the first nonzero sample after a clear
  function automatic void lane_seek(int c, longint obs_i, longint obs_q, realtime launch);
    int  count;
    bit  same_start;
    longint first_seq;
    lane_candidates[c] = {};
    for (int j = 0; j < lane_window[c] && j < lane_queue[c].size(); j++) begin
      lane_track t;
      longint out_i, out_q;
      int steps;
      if (lane_queue[c][j].kind != ENTRY_TAKE && lane_queue[c][j].kind != ENTRY_MISS) break;
      t = new();
      t.next_seq = lane_front_seq[c] + j;
      t.valid = 0;
      steps = 0;
      while (track_step(c, t, out_i, out_q)) begin
        steps++;
        if (out_i != 0 || out_q != 0) begin
          t.first_seq = t.next_seq - 1;
          t.first_phase = (t.phase + 15) % 16;
          t.first_capture = t.capture_time;
          t.valid = (out_i == obs_i && out_q == obs_q);
          break;
        end
        if (steps > 16 * 4096) break;
      end
      if (t.valid) lane_candidates[c].push_back(t);
    end
    count = lane_candidates[c].size();
    if (count == 0) begin
      lane_fail(c, $sformatf("output (%0d, %0d) matches no start of the model stream after a clear",
                             obs_i, obs_q));
      lane_state[c] = LANE_WAIT_ZERO;
      lane_wait_cycles[c] = 0;
      return;
    end
    same_start = 1;
    first_seq = lane_candidates[c][0].first_seq;
    foreach (lane_candidates[c][k])
      if (lane_candidates[c][k].first_seq != first_seq) same_start = 0;
    if (same_start) begin
      lane_lock_to(c, lane_candidates[c][0], 1, launch);
      return;
    end
    lane_state[c] = LANE_CANDIDATES;
    lane_verify_cycles[c] = 0;
    lane_seek_launch[c] = launch;
  endfunction

  function automatic void lane_cycle(int c, longint obs_i, longint obs_q, realtime launch);
    longint out_i, out_q;
    case (lane_state[c])
      LANE_LOCKED: begin
        lane_track t;
        int phase_before;
        t = lane_lock[c];
        phase_before = t.phase;
        if (!track_step(c, t, out_i, out_q)) begin
          longint index;
          index = t.next_seq - lane_front_seq[c];
          if (index >= 0 && index < lane_queue[c].size()) begin
            while (lane_front_seq[c] < t.next_seq) lane_pop(c);
            lane_take_control(c);
          end else begin
            lane_fail(c, "model stream has no entry for the next round");
            lane_state[c] = LANE_WAIT_ZERO;
            lane_wait_cycles[c] = 0;
          end
          return;
        end
        while (lane_front_seq[c] < t.next_seq - 1 && lane_queue[c].size() > 0) lane_pop(c);
        lane_compared++;
        if (out_i != obs_i || out_q != obs_q) begin
          if (lane_controls[c] > 0) begin
            lane_take_control(c);
            return;
          end
          lane_fail(c, $sformatf("slot %0d phase %0d: output (%0d, %0d), model (%0d, %0d)",
                                 t.slot, phase_before, obs_i, obs_q, out_i, out_q));
          if (c != trace_lane) begin
            lane_state[c] = LANE_WAIT_ZERO;
            lane_wait_cycles[c] = 0;
            return;
          end
        end else if (phase_before == 0 && t.misses == 0) begin
          word_latency(c, launch - t.capture_time, t.slot);
        end
        // Drive seen by the cavity, from out[16n+3] = 3 x[n-1] + x[n]
        if (phase_before == 3) begin
          longint x_i, x_q;
          x_i = obs_i - 3 * lane_decoded_i[c];
          x_q = obs_q - 3 * lane_decoded_q[c];
          lane_decoded_i[c] = x_i;
          lane_decoded_q[c] = x_q;
          if (c == trace_lane)
            note($sformatf("lane %0d slot %0d: DAC input (%0d, %0d), model (%0d, %0d)", c, t.slot, x_i, x_q, t.x_i, t.x_q));
          if (cavity_feed) cavity.set_drive(c, t.slot, int'(x_i), int'(x_q));
        end
      end
      LANE_SUSPENDED: begin
        if (lane_controls[c] > 0) lane_take_control(c);
        else while (lane_queue[c].size() > 0) lane_pop(c);
      end
      LANE_WAIT_ZERO: begin
        lane_wait_cycles[c]++;
        if (obs_i == 0 && obs_q == 0) begin
          lane_state[c] = LANE_WAIT_NONZERO;
        end else if (lane_wait_cycles[c] > 256) begin
          lane_fail(c, $sformatf("not cleared to zero after a reset or realign (output %0d, %0d)", obs_i, obs_q));
          lane_state[c] = LANE_WAIT_NONZERO;
        end
      end
      LANE_WAIT_NONZERO: begin
        if (lane_controls[c] > 0) begin
          lane_take_control(c);
          return;
        end
        // Leading zero rounds give the same output from any start
        while (lane_queue[c].size() > lane_window[c] + 2 &&
               ((lane_queue[c][0].kind == ENTRY_TAKE && lane_queue[c][0].x_i == 0 && lane_queue[c][0].x_q == 0) ||
                lane_queue[c][0].kind == ENTRY_MISS))
          lane_pop(c);
        if (obs_i != 0 || obs_q != 0) lane_seek(c, obs_i, obs_q, launch);
      end
      LANE_CANDIDATES: begin
        lane_track kept[$];
        foreach (lane_candidates[c][k]) begin
          lane_track t;
          t = lane_candidates[c][k];
          if (track_step(c, t, out_i, out_q) && out_i == obs_i && out_q == obs_q) kept.push_back(t);
        end
        lane_candidates[c] = kept;
        lane_verify_cycles[c]++;
        if (kept.size() == 0) begin
          lane_fail(c, "output diverges from every candidate start after a clear");
          lane_state[c] = LANE_WAIT_ZERO;
          lane_wait_cycles[c] = 0;
        end else if (kept.size() == 1 || lane_verify_cycles[c] >= 48) begin
          lane_lock_to(c, kept[0], kept.size() == 1, lane_seek_launch[c]);
        end
      end
      default: ;
    endcase
  endfunction

  always @(posedge clk_dac) begin
    if (bench_ready && lane_checking) begin
      for (int c = 0; c < CAVITIES; c++) begin
        longint obs_i, obs_q;
        bit was_locked;
        obs_i = sign_extend(dac_data[36 * c + 18 +: 18], 18);
        obs_q = sign_extend(dac_data[36 * c +: 18], 18);
        was_locked = lane_state[c] == LANE_LOCKED;
        lane_cycle(c, obs_i, obs_q, dac_previous_edge);
        if (was_locked && lane_state[c] != LANE_LOCKED && cavity_feed) cavity.drive_epoch_end(c);
      end
    end
    dac_previous_edge = $realtime;
  end

  // Output is zero while the DAC domain is in reset
  always @(posedge clk_dac) begin
    if (bench_ready && !rst_dac_n) check(dac_data == '0, "dac_data not zero during rst_dac_n");
  end

  // and from the fall of the pin on, before any clk_dac edge
  always @(negedge rst_dac_n) begin
    if (bench_ready) begin
      #0.001;
      check(dac_data == '0, "dac_data not zero at once after rst_dac_n fell");
    end
  end

  // Resets of either side of the output FIFO restart the schedule at an unknown frame
  always @(negedge rst_dac_n) begin
    if (bench_ready) lanes_restart_back(8);
  end

  always @(negedge rst_core_n) begin
    if (bench_ready) begin
      model.reset_core();
      lanes_restart_back(10);
    end
  end

  function automatic bit lanes_all_locked();
    for (int c = 0; c < CAVITIES; c++)
      if (lane_state[c] != LANE_LOCKED) return 0;
    return 1;
  endfunction

  // ===========================================================================
  // AHB idle-bus checks
  // ===========================================================================

  always @(posedge hclk) begin
    if (bench_ready && !hresetn) begin
      check(ahb_readyout === 1'b1 && ahb_resp === 1'b0, "AHB slave not at HREADYOUT high, HRESP OKAY in reset");
    end
  end

  // ===========================================================================
  // Output timing
  // ===========================================================================

  // Each output may change only in the block's share of its port budget after a
  // rising edge of its clock, and before the falling edge. Asynchronous reset
  // assertion and the test modes are exempt.
  localparam real IRQ_INSIDE_NS = 3.88;
  localparam real DAC_INSIDE_NS = 2.74;
  localparam real AHB_INSIDE_NS = 9.40;

  bit port_timing_on = 0;
  int port_changes = 0;
  int port_timing_misses = 0;

  function automatic void port_change(string port, realtime rise_at, logic clock, real inside_ns, logic reset_n);
    real since;
    if (!port_timing_on || test_mode !== 1'b0 || reset_n !== 1'b1) return;
    port_changes++;
    since = $realtime - rise_at;
    if (clock !== 1'b1 || since > inside_ns) begin
      port_timing_misses++;
      if (port_timing_misses <= 4)
        fail($sformatf("%s changed %0.3f ns after the last rising edge of its clock (clock now %b), outside the first %0.2f ns",
                       port, since, clock, inside_ns));
      else failures++;
    end
  endfunction

  always @(irq) port_change("irq", core_rise_at, clk_core, IRQ_INSIDE_NS, rst_core_n);
  always @(dac_data) port_change("dac_data", dac_rise_at, clk_dac, DAC_INSIDE_NS, rst_dac_n);
  always @(ahb_readyout or ahb_resp or ahb_rdata)
    port_change("AHB output", hclk_rise_at, hclk, AHB_INSIDE_NS, hresetn);

  realtime irq_rise_at = -1.0;

  always @(posedge irq) irq_rise_at = $realtime;

  // ===========================================================================
  // Scenario helpers
  // ===========================================================================

  task automatic wait_ns(real t);
    #(t);
  endtask

  task automatic wait_slots(int n);
    int target;
    target = slot_number + n;
    while (slot_number < target) @(negedge clk_adc);
  endtask

  // The ADC reset is released at a slot start and hresetn with hclk
  task automatic reset_all(real hold_ns);
    rst_core_n = 0;
    rst_dac_n = 0;
    rst_adc_n = 0;
    hresetn = 0;
    ahb_idle();
    #(hold_ns);
    @(posedge hclk);
    #1;
    hresetn = 1;
    rst_dac_n = 1;
    #3.1;
    rst_core_n = 1;
    @(negedge clk_adc);
    #1;
    rst_adc_n = 1;
  endtask

  // A restarted scan clock rises after a full low phase
  task automatic stop_scan_clock();
    scan_clock_on = 0;
    wait (scan_clock_stopped);
  endtask

  task automatic start_scan_clock();
    scan_clock_on = 1;
    wait (!scan_clock_stopped);
  endtask

  task automatic bench_start();
    int attempts;
    lanes_init();
    bench_ready = 1;
    #1;
    reset_all(120.0);
    port_timing_on = 1;
    adc_stream_on = 1;
    wait_host_ready(attempts);
  endtask

  task automatic set_control(bit run, bit auto_update_enable);
    reg_write(REG_CONTROL, {30'd0, auto_update_enable, run} | (model.snapshot_cavity << 4));
  endtask

  task automatic write_cavity(int c, int k1_i, int k1_q, int k2_i, int k2_q, int s1, int s2, int d,
                              int q_gain, int kp, int ki, int sp_i, int sp_q);
    int base;
    base = REG_CAVITY + 32 * c;
    reg_write(base + 16'h00, ((k1_i & 12'hFFF) << 16) | (k1_q & 12'hFFF));
    reg_write(base + 16'h04, ((k2_i & 12'hFFF) << 16) | (k2_q & 12'hFFF));
    reg_write(base + 16'h08, (s1 & 15) | ((s2 & 15) << 8) | (((d - 1) & 7) << 16));
    reg_write(base + 16'h0C, q_gain & 12'hFFF);
    reg_write(base + 16'h10, kp & 12'hFFF);
    reg_write(base + 16'h14, ki & 12'hFFF);
    reg_write(base + 16'h18, ((sp_i & 16'hFFFF) << 16) | (sp_q & 16'hFFFF));
  endtask

  task automatic write_sequencer(int fill_hold, int fill_last, int fill_rate, int flat_hold,
                                 int flat_start, int flat_last);
    reg_write(REG_FILL_HOLD, fill_hold - 1);
    reg_write(REG_FILL_LAST, fill_last);
    reg_write(REG_FILL_RATE, fill_rate);
    reg_write(REG_FLATTOP_HOLD, flat_hold - 1);
    reg_write(REG_FLATTOP_START, flat_start);
    reg_write(REG_FLATTOP_LAST, flat_last);
  endtask

  task automatic write_horizon(int scale);
    for (int s = 0; s < 2; s++)
      for (int k = 0; k < 8; k++) begin
        int gain_i, gain_q;
        gain_i = (scale * (s == 0 ? 6 : 5)) >>> k;
        gain_q = (s == 0 ? 1 : -1) * ((scale >>> 3) >>> k);
        reg_write(REG_HORIZON + 32 * s + 4 * k, ((gain_i & 16'hFFFF) << 16) | (gain_q & 16'hFFFF));
      end
  endtask

  // Pattern configuration that exercises every term, with the delays turned per run
  int delay_offset = 0;

  task automatic write_cavity_pattern(int c);
    write_cavity(c, 300 - 40 * c, -60 + 9 * c, 1200 + 20 * c, 55 - 7 * c, 6, 12, 1 + ((c + delay_offset) % 6),
                 600 + 50 * c, 200 - 15 * c, 30 + 3 * c, 1800 + 120 * c, -400 + 60 * c);
  endtask

  function automatic int ff_value_i(int c, int p);
    return 900 + 90 * c + ((p * 37) % 200);
  endfunction

  function automatic int ff_value_q(int c, int p);
    return -300 + 50 * c + ((p * 13) % 100);
  endfunction

  // Table words of all cavities for points first..last, in bursts
  task automatic load_tables(int first_point, int last_point);
    int addresses[$];
    int values[$];
    int errors_seen;
    for (int c = 0; c < CAVITIES; c++) begin
      addresses = {};
      values = {};
      for (int p = first_point; p <= last_point; p++) begin
        addresses.push_back(table_address(c, p));
        values.push_back(((ff_value_i(c, p) & 16'hFFFF) << 16) | (ff_value_q(c, p) & 16'hFFFF));
      end
      ahb_write_burst(addresses, values, errors_seen);
      check(errors_seen == 0, $sformatf("table load of cavity %0d: %0d transfers refused", c, errors_seen));
      foreach (addresses[i]) model.host_write(addresses[i], values[i]);
    end
  endtask

  task automatic load_table_value(int c, int p, int value_i, int value_q);
    reg_write(table_address(c, p), ((value_i & 16'hFFFF) << 16) | (value_q & 16'hFFFF));
  endtask

  // Read a set of memory words and compare them with the model
  task automatic compare_memory(int addresses[$], string what);
    host_burst_addresses = addresses;
    host_req_what = what;
    host_call(HOST_COMPARE, 0, 0, 0, 2);
  endtask

  task automatic compare_tables(int first_point, int last_point, int stride, string what);
    int addresses[$];
    for (int c = 0; c < CAVITIES; c++)
      for (int p = first_point; p <= last_point; p += stride) addresses.push_back(table_address(c, p));
    compare_memory(addresses, what);
  endtask

  task automatic compare_records(int first_point, int last_point, int stride, string what);
    int addresses[$];
    for (int c = 0; c < CAVITIES; c++)
      for (int p = first_point; p <= last_point; p += stride)
        if (model.record_known[c][p]) addresses.push_back(record_address(c, p));
    compare_memory(addresses, what);
  endtask

  // Pulse trigger in an empty slot, so that the starting frame is defined
  task automatic start_pulse();
    trigger_request = TRIGGER_PULSE;
    empty_requests++;
    while (trigger_request != TRIGGER_NONE) @(negedge clk_adc);
  endtask

  task automatic segment_switch();
    trigger_request = TRIGGER_SEGMENT;
    empty_requests++;
    while (trigger_request != TRIGGER_NONE) @(negedge clk_adc);
  endtask

  // Trigger straight away, at whatever frame position
  task automatic trigger_now(int kind);
    if (kind == TRIGGER_PULSE) begin
      if (!model.pending) pending_time = -1.0;
      model.trig_pulse();
    end else model.trig_segment();
    raise_trigger_pin(kind);
  endtask

  task automatic wait_model_point(bit flattop, int point, int frame);
    int guard;
    guard = 0;
    while (!(model.active && model.flattop == flattop && model.point == point && model.frame_in_point >= frame)) begin
      @(negedge clk_adc);
      guard++;
      if (guard > 100000) begin
        fail($sformatf("bench: model sequencer never reached point %0d frame %0d (active %0d, flattop %0d, point %0d, frame %0d)",
                       point, frame, model.active, model.flattop, model.point, model.frame_in_point));
        return;
      end
    end
  endtask

  task automatic wait_model_active();
    int guard;
    guard = 0;
    while (!model.active) begin
      @(negedge clk_adc);
      if (++guard > 20000) begin
        fail("bench: pulse never started in the model");
        return;
      end
    end
  endtask

  // Wait for the pulse end in the model, then in the block
  task automatic wait_pulse_end();
    int status;
    int guard;
    guard = 0;
    while (model.active || model.pending) begin
      @(negedge clk_adc);
      if (++guard > 400000) begin
        fail("bench: pulse never ended in the model");
        return;
      end
    end
    wait_ns(200.0);
    guard = 0;
    do begin
      read_status(status);
      if (++guard > 100) begin
        fail("STATUS.pulse_active stays set after the pulse end");
        return;
      end
    end while (status[STATUS_PULSE_ACTIVE]);
  endtask

  int update_cycles_last = 0;
  realtime update_start_time = 0.0;
  int update_count_seen = 0;

  function automatic void note_update_start();
    if (model.update_count != update_count_seen) begin
      update_count_seen = model.update_count;
      update_start_time = $realtime;
    end
  endfunction
  int update_cycles_max = 0;

  task automatic wait_update_done();
    int status;
    int guard;
    real started;
    started = $realtime;
    check(model.update_busy, "bench: waiting for an update that the model does not run");
    guard = 0;
    do begin
      wait_ns(2000.0);
      read_status(status);
      if (++guard > 400) begin
        fail("update never finished");
        return;
      end
    end while (status[STATUS_UPDATE_BUSY]);
    model.finish_update();
    check(status[STATUS_UPDATE_DONE], "UPDATE_DONE not set at the end of the update");
    reg_read(REG_UPDATE_CYCLES, update_cycles_last);
    note($sformatf("update of %0d played points per cavity: %0d core cycles (%0.1f us seen by the host)",
                   model.played_total, update_cycles_last, ($realtime - started) / 1000.0));
    check(update_cycles_last <= 36000 && (update_cycles_last > 0 || model.mac_total == 0),
          $sformatf("UPDATE_CYCLES %0d outside 1..36000", update_cycles_last));
    check(update_cycles_last * core_period_ns <= $realtime - update_start_time + 200.0,
          $sformatf("UPDATE_CYCLES %0d longer than the %0.1f ns from the update start to its end seen by the host",
                    update_cycles_last, $realtime - update_start_time));
    check(update_cycles_last >= model.mac_total,
          $sformatf("UPDATE_CYCLES %0d fewer than the %0d multiply-accumulates of the update", update_cycles_last,
                    model.mac_total));
    if (update_cycles_last > update_cycles_max) update_cycles_max = update_cycles_last;
  endtask

  // Snapshot of one cavity, checked against the update the block names by its forward tag
  task automatic take_snapshot(int c, output longint disturbance_i, output longint disturbance_q,
                               output bit found);
    int status, guard;
    int values[$];
    int addresses[$];
    int errors_seen;
    update_log_t entry;
    int tag;
    found = 0;
    disturbance_i = 0;
    disturbance_q = 0;
    reg_write(REG_CONTROL, int'(model.run_enable) | (int'(model.auto_update) << 1) | (1 << 3) | (c << 4));
    guard = 0;
    do begin
      read_status(status);
      if (++guard > 50) begin
        fail($sformatf("snapshot of cavity %0d never valid", c));
        return;
      end
    end while (!status[STATUS_SNAPSHOT_VALID]);
    for (int k = 0; k < 7; k++) addresses.push_back(REG_SNAP_PROBE_I + 4 * k);
    ahb_read_burst(addresses, values, errors_seen);
    check(errors_seen == 0, "snapshot registers refused");
    if (values.size() != 7) return;
    tag = values[2];
    check(values[3] == -(c + 1) * 4096,
          $sformatf("snapshot of cavity %0d: forward Q 0x%08h names another cavity", c, values[3]));
    if (!model.find_update(tag, c, entry)) begin
      fail($sformatf("snapshot of cavity %0d: forward tag %0d matches no update", c, tag));
      return;
    end
    found = 1;
    check(values[0] == entry.probe_i && values[1] == entry.probe_q,
          $sformatf("snapshot cavity %0d frame %0d: probe (%0d, %0d), model (%0d, %0d)", c, tag,
                    values[0], values[1], entry.probe_i, entry.probe_q));
    check(values[4] == {entry.drive_i[15:0], entry.drive_q[15:0]},
          $sformatf("snapshot cavity %0d frame %0d: drive 0x%08h, model (%0d, %0d)", c, tag,
                    values[4], entry.drive_i, entry.drive_q));
    check(values[5] == entry.disturbance_i && values[6] == entry.disturbance_q,
          $sformatf("snapshot cavity %0d frame %0d: disturbance (%0d, %0d), model (%0d, %0d)", c, tag,
                    values[5], values[6], entry.disturbance_i, entry.disturbance_q));
    disturbance_i = values[5];
    disturbance_q = values[6];
  endtask

  task automatic check_played();
    reg_check(REG_PLAYED_FILL);
    reg_check(REG_PLAYED_FLATTOP);
  endtask

  task automatic check_irq(string what);
    @(posedge clk_core);
    @(posedge clk_core);
    check(irq == model.irq_level(), $sformatf("%s: irq %0d, model %0d", what, irq, model.irq_level()));
  endtask

  task automatic check_lanes_locked(string what);
    for (int c = 0; c < CAVITIES; c++)
      check(lane_state[c] == LANE_LOCKED,
            $sformatf("%s: DAC lane %0d not locked to the model stream (state %0d)", what, c, lane_state[c]));
  endtask

  // Standard configuration used by most runs
  task automatic configure_pattern(int fill_hold, int fill_last, int flat_hold, int flat_start, int flat_last,
                                   bit auto_update_enable);
    set_control(1, auto_update_enable);
    write_sequencer(fill_hold, fill_last, 16'h1800, flat_hold, flat_start, flat_last);
    reg_write(REG_CLIP_LIMIT, 16'h7FFF);
    for (int c = 0; c < CAVITIES; c++) write_cavity_pattern(c);
    write_horizon(4096);
  endtask

  `include "field_regulator_tb_tests.svh"
  `include "field_regulator_tb_resets.svh"

  // ===========================================================================
  // Run control and watchdog
  // ===========================================================================

  real watchdog_us = 0.0;

  initial begin : watchdog
    wait (clocks_go);
    #(watchdog_us * 1000.0);
    fail($sformatf("watchdog: run not finished after %0.0f us", watchdog_us));
    $display("BENCH FAIL");
    $finish;
  end

  initial begin : main
    real period;
    real phase;
    model = new();
    cavity = new();
    if ($value$plusargs("test=%s", test_name)) ;
    ahb_trace = $test$plusargs("trace_ahb");
    if ($value$plusargs("trace_lane=%d", trace_lane)) model.trace_cavity = trace_lane;
    if ($value$plusargs("period_ns=%f", period)) core_period_ns = period;
    core_period_ps = $rtoi(core_period_ns * 1000.0 + 0.5);
    core_period_ns = core_period_ps / 1000.0;

    // Latency budget, 2 ADC + 12 core + 11 DAC cycles at the grade's clocks.
    // The bench keeps the ADC and DAC clocks of the 120 MHz grade, so they
    // are scaled with clk_core to the grade's own.
    latency_budget_ns = 12.0 * core_period_ns +
                        (2.0 * ADC_PERIOD_PS / 1000.0 + 11.0 * DAC_PERIOD_NS) * core_period_ns / 8.333;
    case (test_name)
      "workload": watchdog_us = 3000.0;
      "reset_edges": watchdog_us = 2500.0;
      "resets":   watchdog_us = 2500.0;
      "frames":   watchdog_us = 2000.0;
      "host":     watchdog_us = 2000.0;
      default:    watchdog_us = 1000.0;
    endcase
    if ($value$plusargs("watchdog_us=%f", period)) watchdog_us = period;
    if ($value$plusargs("adc_phase_ns=%f", phase)) adc_pause_ps = $rtoi(phase * 1000.0 + 0.5);
    if ($value$plusargs("dac_phase_ns=%f", phase)) dac_pause_ps = $rtoi(phase * 1000.0 + 0.5);
    note($sformatf("clk_core %0.3f ns, clk_dac %0.3f ns, clk_adc %0.3f ns, hclk %0.3f ns",
                   core_period_ns, DAC_PERIOD_PS / 1000.0, ADC_PERIOD_PS / 1000.0, HCLK_PERIOD_PS / 1000.0));
    clocks_go = 1;
    run_test();
    $display("%s: %0d checks, %0d failed, %0d DAC samples compared, %0d lane locks, %0d words taken",
             test_name, checks, failures, lane_compared, lane_locks, words_taken);
    $display("%s: %0d output changes timed against their clock edge, %0d late", test_name, port_changes,
             port_timing_misses);
    if (latency_count > 0) begin
      $display("%s: ADC-to-DAC latency %0.1f to %0.1f ns over %0d locks", test_name, latency_min_ns,
               latency_max_ns, latency_count);
      $display("FIGURE latency_ns %0.1f", latency_max_ns);
    end
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
