// -----------------------------------------------------------------------------
// scan_tb.sv
// Shift through every scan chain of the netlist
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module scan_tb;

  // Chain table written from the netlist under test
  `include "scan_chains.svh"

  function automatic int longest_chain();
    int length = 0;
    foreach (CHAIN_LENGTH[c]) begin
      length = (CHAIN_LENGTH[c] > length) ? CHAIN_LENGTH[c] : length;
    end
    return length;
  endfunction

  localparam int  LONGEST        = longest_chain();
  localparam int  RANDOM_BITS    = LONGEST + 32;
  localparam int  CLOCKS         = 2 * RANDOM_BITS + LONGEST;
  localparam int  RELEASE_CLOCKS = 2;
  localparam real SCAN_PERIOD    = 40.0;

  // ===========================================================================
  // Design
  // ===========================================================================

  logic                  clk_core     = 1'b0;
  logic                  clk_dac      = 1'b0;
  logic                  clk_adc      = 1'b0;
  logic                  hclk         = 1'b0;
  logic                  scan_clk     = 1'b0;
  logic                  rst_core_n   = 1'b0;
  logic                  rst_dac_n    = 1'b0;
  logic                  rst_adc_n    = 1'b0;
  logic                  hresetn      = 1'b0;
  logic                  adc_valid    = 1'b0;
  logic                  adc_frame    = 1'b0;
  logic [71:0]           adc_data     = '0;
  logic                  ahb_sel      = 1'b0;
  logic [15:0]           ahb_addr     = '0;
  logic [1:0]            ahb_trans    = '0;
  logic                  ahb_write    = 1'b0;
  logic [2:0]            ahb_size     = '0;
  logic                  ahb_ready    = 1'b1;
  logic [31:0]           ahb_wdata    = '0;
  logic                  trig_pulse   = 1'b0;
  logic                  trig_segment = 1'b0;
  logic                  test_mode    = 1'b0;
  logic                  scan_en      = 1'b0;
  logic [1:0]            test_domain  = '0;
  logic [SCAN_PORTS-1:0] scan_in      = '0;

  wire                   ahb_readyout;
  wire                   ahb_resp;
  wire  [31:0]           ahb_rdata;
  wire                   irq;
  wire  [287:0]          dac_data;
  wire  [SCAN_PORTS-1:0] scan_out;

  field_regulator dut (.*);

  // ===========================================================================
  // Stimulus and response
  // ===========================================================================

  logic stimulus [CHAIN_COUNT][CLOCKS];
  logic response [CHAIN_COUNT][CLOCKS];

  // A pseudo-random flush of its own for each chain, then 0011 repeated
  task automatic make_stimulus();
    for (int c = 0; c < CHAIN_COUNT; c++) begin
      logic [31:0] state = 32'h1f35_a7c3 ^ (32'h9e37_79b9 * (c + 1));
      for (int t = 0; t < CLOCKS; t++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        stimulus[c][t] = (t < RANDOM_BITS) ? state[0] : ((t - RANDOM_BITS) % 4 >= 2);
      end
    end
  endtask

  task automatic scan_clock();
    #(SCAN_PERIOD / 4);
    scan_clk = 1'b1;
    #(SCAN_PERIOD / 2);
    scan_clk = 1'b0;
  endtask

  // Inputs change and outputs are sampled in the low phase of scan_clk
  task automatic shift();
    for (int t = 0; t < CLOCKS; t++) begin
      #(SCAN_PERIOD / 4);
      for (int c = 0; c < CHAIN_COUNT; c++) begin
        response[c][t]          = scan_out[CHAIN_PORT[c]];
        scan_in[CHAIN_PORT[c]]  = stimulus[c][t];
      end
      scan_clock();
    end
  endtask

  // ===========================================================================
  // Judging
  // ===========================================================================

  // Bits of chain c that differ from source chain j shifted by delay clocks
  function automatic int mismatches(int c, int j, int delay);
    int count = 0;
    for (int t = delay; t < CLOCKS; t++) begin
      if (response[c][t] !== (stimulus[j][t - delay] ^ CHAIN_INVERTED[c])) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic bit shifted_copy(int c, int j, int delay);
    for (int t = delay; t < CLOCKS; t++) begin
      if (response[c][t] !== (stimulus[j][t - delay] ^ CHAIN_INVERTED[c])) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // The first source and delay that explain a failing chain's output. At
  // least 64 compared bits are asked for, so a short tail cannot match by
  // chance.
  function automatic string diagnosis(int c);
    for (int j = 0; j < CHAIN_COUNT; j++) begin
      int source = (c + j) % CHAIN_COUNT;
      for (int delay = 0; delay <= CLOCKS - 64; delay++) begin
        if (shifted_copy(c, source, delay)) begin
          return $sformatf("scan_in[%0d] is seen after %0d clocks", CHAIN_PORT[source], delay);
        end
      end
    end
    return "no scan input is seen at any delay";
  endfunction

  function automatic string pad(string text, int width);
    while (text.len() < width) begin
      text = {text, " "};
    end
    return text;
  endfunction

  int passed = 0;
  int failed = 0;

  initial begin
    string rows [$];
    string faults [$];
    string domains [$];
    int    domain_chains [string];
    int    domain_flops [string];
    int    domain_shortest [string];
    int    domain_longest [string];
    int    domain_passed [string];

    make_stimulus();

    // OCC flops leave reset with test_mode, then shift mode
    #(100);
    test_mode = 1'b1;
    #(100);
    scan_en = 1'b1;
    #(100);

    // The reset synchronizers are off the chains and start unknown. The reset
    // pins clear them, and the domain resets release on the second scan clock
    // after the pins rise, before the first shift.
    {rst_core_n, rst_dac_n, rst_adc_n, hresetn} = '1;
    #(100);
    repeat (RELEASE_CLOCKS) begin
      scan_clock();
      #(SCAN_PERIOD / 4);
    end
    shift();

    foreach (CHAIN_LENGTH[c]) begin
      automatic int    length  = CHAIN_LENGTH[c];
      automatic int    differ  = mismatches(c, c, length);
      automatic int    unknown = 0;
      automatic string domain  = CHAIN_DOMAIN[c];
      automatic string result  = "pass";
      for (int t = length; t < CLOCKS; t++) begin
        unknown += $isunknown(response[c][t]);
      end
      if (differ == 0) begin
        passed++;
      end else begin
        failed++;
        result = "fail";
        faults.push_back($sformatf("FAIL chain %0d: %s", c, diagnosis(c)));
      end
      rows.push_back($sformatf("%5d  %s  %s %5d  %8d  %6d  %7d  %s", c, pad(CHAIN_SOURCE[c], 11),
                               pad(domain, 8), length, CLOCKS - length, differ, unknown, result));

      if (!domain_chains.exists(domain)) begin
        domains.push_back(domain);
        domain_chains[domain]   = 0;
        domain_flops[domain]    = 0;
        domain_shortest[domain] = length;
        domain_longest[domain]  = length;
        domain_passed[domain]   = 0;
      end
      domain_chains[domain]++;
      domain_flops[domain] += length;
      if (length < domain_shortest[domain]) begin
        domain_shortest[domain] = length;
      end
      if (length > domain_longest[domain]) begin
        domain_longest[domain] = length;
      end
      domain_passed[domain] += (differ == 0);
    end

    $display("%0d chains, %0d scan flops, %0d shift clocks (%0d pseudo-random bits, then 0011)",
             CHAIN_COUNT, SCAN_FLOPS, CLOCKS, RANDOM_BITS);
    $display("");
    $display("Chains (bits compared after each chain's length, those that differ or are unknown)");
    $display("chain  source       domain   flops  compared  differ  unknown  result");
    foreach (rows[i]) begin
      $display("%s", rows[i]);
    end
    $display("");
    $display("Domains");
    $display("domain    chains  flops  shortest  longest  passed");
    foreach (domains[i]) begin
      $display("%s  %6d  %5d  %8d  %7d  %6d", pad(domains[i], 8), domain_chains[domains[i]],
               domain_flops[domains[i]], domain_shortest[domains[i]],
               domain_longest[domains[i]], domain_passed[domains[i]]);
    end
    $display("");
    foreach (faults[i]) begin
      $display("%s", faults[i]);
    end
    if (failed > 0) begin
      $error("the scan shift check failed");
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
