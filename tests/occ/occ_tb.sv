// -----------------------------------------------------------------------------
// occ_tb.sv
// Capture pulses, shift and functional clocks of both OCCs
// -----------------------------------------------------------------------------

`timescale 1ps/1ps

module occ_tb;

  // ===========================================================================
  // Clocks
  // ===========================================================================

  // Times are integer picoseconds. The functional periods are those of the
  // speed grade, given by the make file (8333 and 5303 for the 120 MHz grade,
  // 7407 and 4713 for the 135 MHz grade). The odd periods are split into a
  // high and a low phase one picosecond apart, so every period is exact.
  parameter  longint CORE_PERIOD = 8333;
  localparam longint CORE_HIGH   = (CORE_PERIOD + 1) / 2;
  localparam longint CORE_FIRST  = 1000;
  parameter  longint DAC_PERIOD  = 5303;
  localparam longint DAC_HIGH    = (DAC_PERIOD + 1) / 2;
  localparam longint DAC_FIRST   = 2345;
  localparam longint SCAN_PERIOD = 40000;
  localparam longint SCAN_HIGH   = 20000;
  localparam longint SCAN_FIRST  = 5000;

  logic clk_core = 1'b0;
  logic clk_dac  = 1'b0;
  logic scan_clk = 1'b0;

  initial begin : core_clock
    #(CORE_FIRST);
    forever begin
      clk_core = 1'b1;
      #(CORE_HIGH);
      clk_core = 1'b0;
      #(CORE_PERIOD - CORE_HIGH);
    end
  end

  initial begin : dac_clock
    #(DAC_FIRST);
    forever begin
      clk_dac = 1'b1;
      #(DAC_HIGH);
      clk_dac = 1'b0;
      #(DAC_PERIOD - DAC_HIGH);
    end
  end

  initial begin : scan_clock
    #(SCAN_FIRST);
    forever begin
      scan_clk = 1'b1;
      #(SCAN_HIGH);
      scan_clk = 1'b0;
      #(SCAN_PERIOD - SCAN_HIGH);
    end
  end

  // ===========================================================================
  // OCCs as the top connects them
  // ===========================================================================

  logic       test_mode   = 1'b0;
  logic       scan_en     = 1'b0;
  logic [1:0] test_domain = 2'd0;
  wire        core_clk;
  wire        dac_clk;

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

  // ===========================================================================
  // Edge records
  // ===========================================================================

  typedef struct {
    longint time_ps;
    logic   value;
  } edge_t;

  typedef edge_t edge_list_t[$];

  edge_list_t core_source_edges;
  edge_list_t dac_source_edges;
  edge_list_t scan_edges;
  edge_list_t core_out_edges;
  edge_list_t dac_out_edges;

  always @(clk_core) core_source_edges.push_back('{$time, clk_core});
  always @(clk_dac)  dac_source_edges.push_back('{$time, clk_dac});
  always @(scan_clk) scan_edges.push_back('{$time, scan_clk});
  always @(core_clk) core_out_edges.push_back('{$time, core_clk});
  always @(dac_clk)  dac_out_edges.push_back('{$time, dac_clk});

  // An unknown OCC output is a failure at any time once the clocks run
  int     unknown_count = 0;
  longint unknown_first = -1;

  always @(core_clk or dac_clk) begin
    if ($time > CORE_FIRST + DAC_FIRST && $isunknown({core_clk, dac_clk})) begin
      if (unknown_count == 0) begin
        unknown_first = $time;
      end
      unknown_count++;
    end
  end

  function automatic edge_list_t edges_between(edge_list_t edges, longint first, longint last);
    edge_list_t result;
    foreach (edges[i]) begin
      if (edges[i].time_ps >= first && edges[i].time_ps <= last) begin
        result.push_back(edges[i]);
      end
    end
    return result;
  endfunction

  function automatic bit same_edges(edge_list_t a, edge_list_t b);
    if (a.size() != b.size()) begin
      return 1'b0;
    end
    foreach (a[i]) begin
      if (a[i].time_ps != b[i].time_ps || a[i].value !== b[i].value) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic int rising_count(edge_list_t edges);
    int count = 0;
    foreach (edges[i]) begin
      if (edges[i].value === 1'b1) begin
        count++;
      end
    end
    return count;
  endfunction

  // ===========================================================================
  // Results
  // ===========================================================================

  int    passed = 0;
  int    failed = 0;
  string interval_rows[$];
  string capture_rows[$];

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

  // ===========================================================================
  // Checks of one interval
  // ===========================================================================

  // The OCC output must repeat its reference edge for edge
  task automatic check_follows(string mode, string name, edge_list_t out_edges,
                               edge_list_t reference_edges, longint first, longint last);
    edge_list_t out_seen;
    edge_list_t reference_seen;
    bit         ok;
    out_seen       = edges_between(out_edges, first, last);
    reference_seen = edges_between(reference_edges, first, last);
    ok             = same_edges(out_seen, reference_seen) && rising_count(reference_seen) > 0;
    interval_rows.push_back($sformatf("%s %10s %10s  %s %6d %9d  %s", left(mode, 5), ns(first), ns(last),
                                      left(name, 8), rising_count(out_seen), rising_count(reference_seen),
                                      ok ? "pass" : "FAIL"));
    record(ok, $sformatf("%s: %s output differs from its reference between %s and %s ns",
                         mode, name, ns(first), ns(last)));
  endtask

  // Run in functional mode, toggling scan_en, which must change nothing
  task automatic functional_interval(longint length);
    longint first;
    first = $time;
    repeat (4) begin
      #(length / 4);
      scan_en = ~scan_en;
    end
    scan_en = 1'b0;
    check_follows("func", "clk_core", core_out_edges, core_source_edges, first, $time);
    check_follows("func", "clk_dac", dac_out_edges, dac_source_edges, first, $time);
  endtask

  // Wait for the next falling edge of scan_clk
  task automatic scan_low();
    @(negedge scan_clk);
  endtask

  // ===========================================================================
  // One capture
  // ===========================================================================

  int capture_number = 0;

  // scan_en falls in a low phase of scan_clk, at the given offset after a
  // rising edge of the captured domain's clock, and rises again after four
  // scan_clk periods. The bench gives scan_en the timing of a tester, which
  // changes it only while scan_clk is low.
  task automatic capture(int domain, longint offset);
    longint     period;
    longint     high;
    longint     first_edge;
    longint     earliest;
    longint     fall_time;
    longint     rise_time;
    edge_list_t selected;
    edge_list_t other;
    string      name;
    string      pulse_text;
    string      spacing_text;
    string      phase_text;
    longint     rises[$];
    longint     widths[$];
    bit         ok;
    bit         quiet;

    capture_number++;
    test_domain = domain[1:0];
    case (domain)
      0:       begin period = CORE_PERIOD; high = CORE_HIGH; first_edge = CORE_FIRST; name = "clk_core"; end
      1:       begin period = DAC_PERIOD;  high = DAC_HIGH;  first_edge = DAC_FIRST;  name = "clk_dac";  end
      2:       begin period = CORE_PERIOD; high = CORE_HIGH; first_edge = CORE_FIRST; name = "clk_adc";  end
      default: begin period = CORE_PERIOD; high = CORE_HIGH; first_edge = CORE_FIRST; name = "hclk";     end
    endcase

    // scan_en fall
    scan_low();
    earliest  = $time + 1000;
    fall_time = earliest + (((offset - (earliest - first_edge)) % period) + period) % period;
    #(fall_time - $time);
    scan_en = 1'b0;

    // scan_en rise
    repeat (4) begin
      scan_low();
    end
    #(5000);
    scan_en   = 1'b1;
    rise_time = $time;

    // pulses of both OCCs while scan_en was low
    case (domain)
      0: begin
        selected = edges_between(core_out_edges, fall_time, rise_time);
        other    = edges_between(dac_out_edges, fall_time, rise_time);
      end
      1: begin
        selected = edges_between(dac_out_edges, fall_time, rise_time);
        other    = edges_between(core_out_edges, fall_time, rise_time);
      end
      default: begin
        selected = {};
        other    = {edges_between(core_out_edges, fall_time, rise_time),
                    edges_between(dac_out_edges, fall_time, rise_time)};
      end
    endcase

    // Pair the edges into pulses. An edge out of order is a failure.
    ok = 1'b1;
    for (int i = 0; i < selected.size(); i += 2) begin
      if (selected[i].value !== 1'b1 || i + 1 >= selected.size() || selected[i + 1].value !== 1'b0) begin
        ok = 1'b0;
        break;
      end
      rises.push_back(selected[i].time_ps);
      widths.push_back(selected[i + 1].time_ps - selected[i].time_ps);
    end

    // exactly two full-width pulses one period apart, on the clock's edges
    if (domain <= 1) begin
      ok = ok && rises.size() == 2;
      foreach (rises[i]) begin
        ok = ok && widths[i] == high && (rises[i] - first_edge) % period == 0;
      end
      if (rises.size() == 2) begin
        ok = ok && rises[1] - rises[0] == period;
      end
    end else begin
      ok = ok && selected.size() == 0;
    end
    quiet = other.size() == 0;

    pulse_text = "";
    foreach (rises[i]) begin
      pulse_text = {pulse_text, $sformatf(" %13s %6s", ns(rises[i]), ns(widths[i]))};
    end
    spacing_text = rises.size() >= 2 ? ns(rises[1] - rises[0]) : "-";

    phase_text   = domain <= 1 ? ns((fall_time - first_edge) % period) : "-";

    capture_rows.push_back($sformatf("%3d  %s %12s %6s %6d %6d %8s%s", capture_number, left(name, 8),
                                     ns(fall_time), phase_text, rises.size(), rising_count(other),
                                     spacing_text, pulse_text));

    if (domain <= 1) begin
      record(ok, $sformatf("capture %0d: %s OCC gave %0d pulses, not two full-width pulses one period apart",
                           capture_number, name, rises.size()));
    end else begin
      record(ok, $sformatf("capture %0d: a %s pattern gave edges on the OCC outputs", capture_number, name));
    end
    record(quiet, $sformatf("capture %0d: the OCC of the other domain gave %0d edges",
                            capture_number, other.size()));
  endtask

  // ===========================================================================
  // Shift between captures
  // ===========================================================================

  task automatic shift_interval(int cycles);
    longint first;
    first = $time;
    repeat (cycles) begin
      scan_low();
    end
    #(5000);
    check_follows("shift", "clk_core", core_out_edges, scan_edges, first, $time);
    check_follows("shift", "clk_dac", dac_out_edges, scan_edges, first, $time);
  endtask

  // ===========================================================================
  // Sequence
  // ===========================================================================

  // offsets of the scan_en fall after a rising edge of the captured clock
  longint core_offsets[$] = '{0, 1, 2083, 4167, 6250, 8332};
  longint dac_offsets[$]  = '{0, 1, 1326, 2652, 3977, 5302};

  initial begin
    #(20000);
    functional_interval(200000);

    // into test mode during a low phase of scan_clk
    scan_low();
    #(5000);
    test_mode = 1'b1;
    scan_en   = 1'b1;
    #(1);
    shift_interval(6);

    foreach (core_offsets[i]) begin
      capture(0, core_offsets[i]);
      shift_interval(3);
      capture(1, dac_offsets[i]);
      shift_interval(3);
    end
    capture(2, 0);
    shift_interval(3);
    capture(3, 0);
    shift_interval(3);

    // back to functional mode
    scan_low();
    #(5000);
    test_mode = 1'b0;
    scan_en   = 1'b0;
    #(20000);
    functional_interval(200000);

    record(unknown_count == 0, $sformatf("an OCC output was unknown %0d times, first at %s ns",
                                         unknown_count, ns(unknown_first)));

    $display("Functional periods: clk_core %s ns, clk_dac %s ns", ns(CORE_PERIOD), ns(DAC_PERIOD));
    $display("");
    $display("Capture pulses (times in ns, phase of the scan_en fall after a rising edge of the domain's clock)");
    $display("cap  domain   scan_en fall  phase pulses  other  spacing  pulse 1 rise  width  pulse 2 rise  width");
    foreach (capture_rows[i]) begin
      $display("%s", capture_rows[i]);
    end

    $display("");
    $display("OCC outputs against their reference clock (times in ns)");
    $display("mode        from         to  OCC      pulses reference  result");
    foreach (interval_rows[i]) begin
      $display("%s", interval_rows[i]);
    end

    $display("");
    if (failed > 0) begin
      $error("the OCC check failed");
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
