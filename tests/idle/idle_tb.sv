// -----------------------------------------------------------------------------
// idle_tb.sv
// Idle block with ADC frames, for its power
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module idle_tb;

  // ===========================================================================
  // Clocks
  // ===========================================================================

  logic clk_core = 0;
  logic clk_dac  = 0;
  logic clk_adc  = 0;
  logic hclk     = 0;

  // The scan clock is a tester's and stays low in function
  logic scan_clk = 0;

  always begin
    #4.167 clk_core = 1;
    #4.166 clk_core = 0;
  end

  always begin
    #2.652 clk_dac = 1;
    #2.651 clk_dac = 0;
  end

  always begin
    #5.303 clk_adc = 1;
    #5.303 clk_adc = 0;
  end

  always begin
    #10.0 hclk = 1;
    #10.0 hclk = 0;
  end

  // ===========================================================================
  // Block under test
  // ===========================================================================

  logic         rst_core_n = 0;
  logic         rst_dac_n  = 0;
  logic         rst_adc_n  = 0;
  logic         hresetn    = 0;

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
    .ahb_ready    (ahb_readyout),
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
  // Checks
  // ===========================================================================

  int checks = 0;
  int failures = 0;

  function automatic void check(bit condition, string message);
    checks++;
    if (!condition) begin
      failures++;
      $display("FAIL [%0.1f ns] %s", $realtime, message);
    end
  endfunction

  // ===========================================================================
  // ADC stream
  // ===========================================================================

  // Noise of a few codes around zero on every input, as between pulses.
  // While marked, the forward pair names the frame and the cavity, so that a
  // snapshot can be traced to its word.
  bit          marked = 0;
  int          frame_number = 0;
  int          word_in_frame = 0;
  int          markers = 0;
  int unsigned noise_state = 32'h1234_5678;
  int          probe_i_sent[int];
  int          probe_q_sent[int];

  function automatic int noise();
    noise_state ^= noise_state << 13;
    noise_state ^= noise_state >> 17;
    noise_state ^= noise_state << 5;
    return int'(noise_state % 32) - 16;
  endfunction

  always @(negedge clk_adc) begin
    int probe_i, probe_q, forward_i, forward_q;
    if (word_in_frame == 0) begin
      frame_number++;
      markers++;
    end
    probe_i = noise();
    probe_q = noise();
    if (marked) begin
      forward_i = frame_number & 32'hFFFF;
      forward_q = -(word_in_frame + 1) * 4096;
      probe_i_sent[(frame_number & 32'hFFFF) * 8 + word_in_frame] = probe_i;
      probe_q_sent[(frame_number & 32'hFFFF) * 8 + word_in_frame] = probe_q;
    end else begin
      forward_i = noise();
      forward_q = noise();
    end
    adc_valid = 1;
    adc_frame = word_in_frame == 0;
    adc_data = {probe_i[17:0], probe_q[17:0], forward_i[17:0], forward_q[17:0]};
    word_in_frame = (word_in_frame + 1) % 8;
  end

  // ===========================================================================
  // Host
  // ===========================================================================

  localparam int REG_ID         = 16'h0000;
  localparam int REG_CONTROL    = 16'h0004;
  localparam int REG_STATUS     = 16'h0008;
  localparam int REG_IRQ_ENABLE = 16'h000C;
  localparam int REG_SNAP       = 16'h0040;

  // One transfer, from 1 ns after a rising edge of hclk
  task automatic ahb_transfer(input bit write, input int address, input int data,
                              output int rdata, output bit error);
    int waits;
    @(posedge hclk);
    #1;
    ahb_sel = 1;
    ahb_trans = 2'd2;
    ahb_write = write;
    ahb_size = 3'd2;
    ahb_addr = address[15:0];
    do @(posedge hclk); while (!ahb_readyout);
    #1;
    ahb_sel = 0;
    ahb_trans = 2'd0;
    ahb_write = 0;
    ahb_wdata = data;
    waits = 0;
    do begin
      @(posedge hclk);
      waits++;
    end while (!ahb_readyout && waits < 400);
    check(waits < 400, $sformatf("transfer at 0x%04h not completed", address));
    rdata = ahb_rdata;
    error = ahb_resp;
  endtask

  task automatic reg_write(input int address, input int data);
    int rdata;
    bit error;
    ahb_transfer(1, address, data, rdata, error);
    check(!error, $sformatf("write of 0x%04h refused", address));
  endtask

  task automatic reg_read(input int address, output int data);
    bit error;
    ahb_transfer(0, address, 0, data, error);
    check(!error, $sformatf("read of 0x%04h refused", address));
  endtask

  // ===========================================================================
  // Run
  // ===========================================================================

  real settle_us = 5.0;
  real window_us = 80.0;
  real trigger_us = -1.0;
  bit  window_on = 0;
  int  dac_busy = 0;
  int  irq_high = 0;

  always @(posedge clk_dac) if (window_on && dac_data != '0) dac_busy++;
  always @(posedge clk_core) if (window_on && irq) irq_high++;

  // Fault for the check of this bench: a trigger in the window
  initial begin
    if ($value$plusargs("trigger_us=%f", trigger_us)) begin
      wait (window_on);
      #(trigger_us * 1000.0);
      @(negedge clk_core) trig_pulse = 1;
      repeat (4) @(negedge clk_core);
      trig_pulse = 0;
    end
  end

  initial begin
    string file;
    int value, tag, attempts;
    int snapshot[7];
    bit error;
    realtime from_ns;

    if (!$value$plusargs("activity=%s", file)) file = "activity.saif";
    if ($value$plusargs("settle_us=%f", settle_us)) ;
    if ($value$plusargs("window_us=%f", window_us)) ;

    // Reset
    #120;
    @(posedge hclk);
    #1;
    hresetn = 1;
    rst_dac_n = 1;
    #3.1;
    rst_core_n = 1;
    @(negedge clk_adc);
    #1;
    rst_adc_n = 1;

    // The host port answers ERROR until the core side is out of reset
    attempts = 0;
    do begin
      ahb_transfer(0, REG_ID, 0, value, error);
      attempts++;
    end while (error && attempts < 200);
    check(!error && value == 32'h4652_0108, $sformatf("ID 0x%08h after %0d reads", value, attempts));

    // Every flag reaches irq, which the window watches
    reg_write(REG_IRQ_ENABLE, 32'h7F00);

    // A snapshot of cavity 5 must hold a word that the stream sent
    marked = 1;
    repeat (32) @(negedge clk_adc);
    reg_write(REG_CONTROL, (1 << 3) | (5 << 4));
    attempts = 0;
    do begin
      reg_read(REG_STATUS, value);
      attempts++;
    end while (!value[3] && attempts < 50);
    check(value[3] == 1, "snapshot of cavity 5 never valid");
    for (int k = 0; k < 7; k++) reg_read(REG_SNAP + 4 * k, snapshot[k]);
    tag = snapshot[2];
    check(snapshot[3] == -6 * 4096, $sformatf("snapshot forward Q %0d names no word of cavity 5", snapshot[3]));
    check(probe_i_sent.exists(tag * 8 + 5) && snapshot[0] == probe_i_sent[tag * 8 + 5]
          && snapshot[1] == probe_q_sent[tag * 8 + 5],
          $sformatf("snapshot probe (%0d, %0d) of frame %0d was not sent", snapshot[0], snapshot[1], tag));
    check(snapshot[4] == 0 && snapshot[5] == 0 && snapshot[6] == 0,
          $sformatf("drive 0x%08h and disturbance (%0d, %0d) outside a pulse", snapshot[4], snapshot[5], snapshot[6]));

    // No pulse, no flag, no pulse counted
    reg_read(REG_STATUS, value);
    check((value & 32'hFFFF_7F07) == 0, $sformatf("STATUS 0x%08h before the window", value));
    marked = 0;

    // Settle with the host idle, then measure
    #(settle_us * 1000.0);
    from_ns = $realtime;
    value = markers;
    $display("FIGURE activity_from_ns %0.0f", from_ns);
    $dumpfile(file);
    $dumpvars(0, idle_tb.dut);
    window_on = 1;
    fork
      #(window_us * 1000.0);
      wait (dac_busy > 0 || irq_high > 0);
    join_any
    disable fork;
    window_on = 0;

    check(dac_busy == 0, $sformatf("dac_data not 0 in %0d DAC cycles of the window", dac_busy));
    check(irq_high == 0, $sformatf("irq high in %0d core cycles of the window", irq_high));
    check(markers - value >= int'((($realtime - from_ns) / 84.848) - 1.0),
          $sformatf("%0d frames in %0.0f ns", markers - value, $realtime - from_ns));
    $display("FIGURE activity_to_ns %0.0f", $realtime);
    $display("idle: %0d frames in the window of %0.0f ns", markers - value, $realtime - from_ns);
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $display("%0d passed, %0d failed", checks - failures, failures);
    if (failures != 0) $fatal(1, "idle bench failed");
    $finish;
  end

endmodule
