// -----------------------------------------------------------------------------
// xcheck_tb.sv
// Unknown control outputs after each reset
// -----------------------------------------------------------------------------

`timescale 1ps/1ps

module xcheck_tb;

  // ===========================================================================
  // Clocks
  // ===========================================================================

  logic clk_core = 1'b0;
  logic clk_dac  = 1'b0;
  logic clk_adc  = 1'b0;
  logic hclk     = 1'b0;
  logic scan_clk = 1'b0;

  // period, high time and first rising edge in picoseconds
  task automatic run_clock(ref logic clock, input longint period, input longint high, input longint first);
    #(first);
    forever begin
      clock = 1'b1;
      #(high);
      clock = 1'b0;
      #(period - high);
    end
  endtask

  initial run_clock(clk_core, 8333, 4167, 1300);
  initial run_clock(clk_dac, 5303, 2652, 2100);
  initial run_clock(clk_adc, 10606, 5303, 3700);
  initial run_clock(hclk, 20000, 10000, 6100);
  initial run_clock(scan_clk, 40000, 20000, 9900);

  // ===========================================================================
  // Design with idle inputs
  // ===========================================================================

  logic         rst_core_n   = 1'b1;
  logic         rst_dac_n    = 1'b1;
  logic         rst_adc_n    = 1'b1;
  logic         hresetn      = 1'b1;
  wire  [287:0] dac_data;
  wire  [31:0]  ahb_rdata;
  wire          ahb_readyout;
  wire          ahb_resp;
  wire          irq;
  wire  [31:0]  scan_out;

  field_regulator u_dut (
    .clk_core     (clk_core),
    .clk_dac      (clk_dac),
    .clk_adc      (clk_adc),
    .hclk         (hclk),
    .scan_clk     (scan_clk),
    .rst_core_n   (rst_core_n),
    .rst_dac_n    (rst_dac_n),
    .rst_adc_n    (rst_adc_n),
    .hresetn      (hresetn),
    .adc_valid    (1'b0),
    .adc_frame    (1'b0),
    .adc_data     (72'd0),
    .dac_data     (dac_data),
    .ahb_sel      (1'b0),
    .ahb_addr     (16'd0),
    .ahb_trans    (2'b00),
    .ahb_write    (1'b0),
    .ahb_size     (3'd2),
    .ahb_ready    (1'b1),
    .ahb_wdata    (32'd0),
    .ahb_rdata    (ahb_rdata),
    .ahb_readyout (ahb_readyout),
    .ahb_resp     (ahb_resp),
    .trig_pulse   (1'b0),
    .trig_segment (1'b0),
    .irq          (irq),
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .test_domain  (2'd0),
    .scan_in      (32'd0),
    .scan_out     (scan_out)
  );

  // ===========================================================================
  // Unknown monitor
  // ===========================================================================

  localparam int OUTPUTS = 5;
  localparam int PHASES  = 5;

  string output_names[OUTPUTS] = '{"ahb_readyout", "ahb_resp", "ahb_rdata", "irq", "dac_data"};
  string phase_names[PHASES]   = '{"all resets", "rst_core_n alone", "rst_dac_n alone",
                                   "rst_adc_n alone", "hresetn alone"};

  // An output is watched from 1 ns after its own domain's reset is first
  // asserted, because every reset is asserted asynchronously.
  bit     host_armed = 1'b0;
  bit     core_armed = 1'b0;
  bit     dac_armed  = 1'b0;
  int     phase      = 0;
  int     unknown_count[PHASES][OUTPUTS];
  longint unknown_first[PHASES][OUTPUTS];

  function automatic void note_unknown(int index, bit armed, bit unknown);
    if (armed && unknown) begin
      if (unknown_count[phase][index] == 0) begin
        unknown_first[phase][index] = $time;
      end
      unknown_count[phase][index]++;
    end
  endfunction

  // A new phase looks at the outputs again, so an output that stays unknown
  // is counted in every phase.
  always @(ahb_readyout or ahb_resp or ahb_rdata or irq or dac_data or
           host_armed or core_armed or dac_armed or phase) begin
    note_unknown(0, host_armed, $isunknown(ahb_readyout));
    note_unknown(1, host_armed, $isunknown(ahb_resp));
    note_unknown(2, host_armed, $isunknown(ahb_rdata));
    note_unknown(3, core_armed, $isunknown(irq));
    note_unknown(4, dac_armed, $isunknown(dac_data));
  end

  // ===========================================================================
  // Results
  // ===========================================================================

  int    passed = 0;
  int    failed = 0;
  string rows[$];

  function automatic void record(bit ok, string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s", what);
    end
  endfunction

  function automatic string ns(longint time_ps);
    return $sformatf("%0.3f", time_ps / 1000.0);
  endfunction

  function automatic string left(string text, int width);
    string result;
    result = text;
    while (result.len() < width) begin
      result = {result, " "};
    end
    return result;
  endfunction

  // reset values of the domain's outputs while its reset is held
  task automatic check_held(string domain, string when);
    bit ok;
    case (domain)
      "hresetn":    ok = ahb_readyout === 1'b1 && ahb_resp === 1'b0 && ahb_rdata === 32'd0;
      "rst_core_n": ok = irq === 1'b0;
      default:      ok = dac_data === 288'd0;
    endcase
    $display("%10s  %s %s %s", ns($time), left(domain, 10), left(when, 15), ok ? "reset values" : "FAIL");
    record(ok, $sformatf("outputs of %s not at their reset values %s", domain, when));
  endtask

  task automatic close_phase(longint first);
    string row;
    bit    ok;
    row = $sformatf("%s %10s %10s", left(phase_names[phase], 16), ns(first), ns($time));
    for (int i = 0; i < OUTPUTS; i++) begin
      ok  = unknown_count[phase][i] == 0;
      row = {row, $sformatf(" %13s", ok ? "known" : $sformatf("X at %s", ns(unknown_first[phase][i])))};
      record(ok, $sformatf("%s unknown %0d times during %s, first at %s ns", output_names[i],
                           unknown_count[phase][i], phase_names[phase], ns(unknown_first[phase][i])));
    end
    rows.push_back(row);
  endtask

  // ===========================================================================
  // One reset alone
  // ===========================================================================

  task automatic assert_reset(string domain, logic value);
    case (domain)
      "rst_core_n": rst_core_n = value;
      "rst_dac_n":  rst_dac_n  = value;
      "rst_adc_n":  rst_adc_n  = value;
      default:      hresetn    = value;
    endcase
  endtask

  // The three pin resets are released at any time, as their synchronizers
  // allow. hresetn is released just after an hclk edge, as the system does.
  task automatic reset_alone(int index, string domain);
    longint first;
    phase = index;
    first = $time;
    #(103217);
    assert_reset(domain, 1'b0);
    #(1000);
    if (domain != "rst_adc_n") begin
      check_held(domain, "after assertion");
    end
    #(200000);
    if (domain != "rst_adc_n") begin
      check_held(domain, "before release");
    end
    if (domain == "hresetn") begin
      @(posedge hclk);
      #(1000);
    end
    assert_reset(domain, 1'b1);
    #(1000000);
    close_phase(first);
  endtask

  // ===========================================================================
  // Sequence
  // ===========================================================================

  initial begin
    foreach (unknown_count[p, i]) begin
      unknown_count[p][i] = 0;
      unknown_first[p][i] = -1;
    end
    $display("Reset values (times in ns)");

    // The flops start unknown, or the check below would prove nothing
    #(2000);
    record($isunknown({ahb_readyout, irq, dac_data}), "the outputs are known before any reset");

    // every reset together, then released one by one
    #(1000);
    rst_core_n = 1'b0;
    rst_dac_n  = 1'b0;
    rst_adc_n  = 1'b0;
    hresetn    = 1'b0;
    #(1000);
    host_armed = 1'b1;
    core_armed = 1'b1;
    dac_armed  = 1'b1;
    check_held("hresetn", "after assertion");
    check_held("rst_core_n", "after assertion");
    check_held("rst_dac_n", "after assertion");
    #(200000);
    check_held("hresetn", "before release");
    check_held("rst_core_n", "before release");
    check_held("rst_dac_n", "before release");
    rst_adc_n  = 1'b1;
    #(3400);
    rst_dac_n  = 1'b1;
    #(4700);
    rst_core_n = 1'b1;
    @(posedge hclk);
    #(1000);
    hresetn    = 1'b1;
    #(2000000);
    close_phase(0);

    reset_alone(1, "rst_core_n");
    reset_alone(2, "rst_dac_n");
    reset_alone(3, "rst_adc_n");
    reset_alone(4, "hresetn");

    $display("");
    $display("Control outputs after reset (times in ns)");
    $display("phase                  from         to  ahb_readyout      ahb_resp     ahb_rdata           irq      dac_data");
    foreach (rows[i]) begin
      $display("%s", rows[i]);
    end

    $display("");
    if (failed > 0) begin
      $error("the four-state check failed");
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
