// -----------------------------------------------------------------------------
// bridge_tb.sv
// Core reset against an open host transfer
// -----------------------------------------------------------------------------

`timescale 1ps/1ps

module bridge_tb;

  // ===========================================================================
  // Clocks
  // ===========================================================================

  // Times are integer picoseconds. CORE_PERIOD is that of the speed grade,
  // given by the make file (8333 or 7407).
  parameter  longint CORE_PERIOD = 8333;
  localparam longint CORE_HIGH   = (CORE_PERIOD + 1) / 2;
  localparam longint CORE_FIRST  = 1300;
  localparam longint HCLK_PERIOD = 20000;
  localparam longint HCLK_HIGH   = 10000;
  localparam longint HCLK_FIRST  = 6100;

  logic clk_core = 1'b0;
  logic hclk     = 1'b0;

  initial begin : core_clock
    #(CORE_FIRST);
    forever begin
      clk_core = 1'b1;
      #(CORE_HIGH);
      clk_core = 1'b0;
      #(CORE_PERIOD - CORE_HIGH);
    end
  end

  initial begin : host_clock
    #(HCLK_FIRST);
    forever begin
      hclk = 1'b1;
      #(HCLK_HIGH);
      hclk = 1'b0;
      #(HCLK_PERIOD - HCLK_HIGH);
    end
  end

  // ===========================================================================
  // Bridge behind the core's reset synchronizer
  // ===========================================================================

  localparam logic [1:0] TRANS_IDLE   = 2'b00;
  localparam logic [1:0] TRANS_NONSEQ = 2'b10;

  logic        hresetn    = 1'b0;
  logic        rst_core_n = 1'b0;
  wire         core_rst_n;
  logic        ahb_sel    = 1'b0;
  logic [15:0] ahb_addr   = 16'd0;
  logic [1:0]  ahb_trans  = TRANS_IDLE;
  logic        ahb_write  = 1'b0;
  logic [2:0]  ahb_size   = 3'd2;
  logic [31:0] ahb_wdata  = 32'd0;
  wire  [31:0] ahb_rdata;
  wire         ahb_readyout;
  wire         ahb_resp;
  wire         host_req;
  wire  [15:0] host_addr;
  wire         host_write;
  wire  [31:0] host_wdata;
  logic        host_done;
  logic [31:0] host_rdata;
  logic        host_error;

  reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_n     (rst_core_n),
    .rst_n_out (core_rst_n)
  );

  ahb_bridge u_bridge (
    .hclk         (hclk),
    .hresetn      (hresetn),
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
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .host_req     (host_req),
    .host_addr    (host_addr),
    .host_write   (host_write),
    .host_wdata   (host_wdata),
    .host_done    (host_done),
    .host_rdata   (host_rdata),
    .host_error   (host_error)
  );

  // ===========================================================================
  // Register file
  // ===========================================================================

  // Sixteen registers at 0x00 to 0x3C, answered one cycle after the request.
  // The core reset clears them and the read data at once, as in register_file.
  localparam int REGISTERS = 16;

  logic [31:0] register_value [REGISTERS];
  wire         register_hit   = host_addr[15:6] == 10'd0;
  wire  [3:0]  register_index = host_addr[5:2];
  int          requests       = 0;
  longint      request_at     = 0;

  always @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      host_done  <= 1'b0;
      host_error <= 1'b0;
      host_rdata <= 32'd0;
      for (int i = 0; i < REGISTERS; i++) begin
        register_value[i] <= 32'd0;
      end
    end else begin
      host_done  <= host_req;
      host_error <= host_req & ~register_hit;
      if (host_req) begin
        host_rdata <= (host_write | ~register_hit) ? 32'd0 : register_value[register_index];
      end
      if (host_req & host_write & register_hit) begin
        register_value[register_index] <= host_wdata;
      end
    end
  end

  // requests taken by the register file
  always @(posedge clk_core) begin
    if (host_req) begin
      requests   = requests + 1;
      request_at = $time;
    end
  end

  // ===========================================================================
  // Results
  // ===========================================================================

  int passed = 0;
  int failed = 0;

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

  // ===========================================================================
  // AHB-Lite master
  // ===========================================================================

  // Every task starts and ends 1 ns after a rising edge of hclk
  localparam int WAIT_LIMIT = 40;

  longint address_at = 0;

  task automatic transfer(input bit write, input int address, input int data, output bit completed,
                          output bit error, output int rdata, output longint end_at);
    int waits;
    bit error_first;
    completed   = 1'b0;
    error       = 1'b0;
    rdata       = 0;
    end_at      = 0;
    waits       = 0;
    error_first = 1'b0;

    ahb_sel   = 1'b1;
    ahb_addr  = address[15:0];
    ahb_trans = TRANS_NONSEQ;
    ahb_write = write;
    ahb_size  = 3'd2;
    record(ahb_readyout === 1'b1, $sformatf("address phase at %s ns without HREADYOUT", ns($time)));
    @(posedge hclk);
    address_at = $time;
    #(1000);
    ahb_sel   = 1'b0;
    ahb_trans = TRANS_IDLE;
    ahb_write = 1'b0;
    ahb_wdata = data;

    while (!completed && waits < WAIT_LIMIT) begin
      @(posedge hclk);
      if (ahb_readyout) begin
        completed = 1'b1;
        error     = ahb_resp;
        rdata     = ahb_rdata;
        end_at    = $time;
        if (ahb_resp && !error_first) begin
          record(1'b0, $sformatf("ERROR at %s ns without its first cycle", ns($time)));
        end
        if (!ahb_resp && error_first) begin
          record(1'b0, $sformatf("ERROR at %s ns not completed with HRESP high", ns($time)));
        end
      end else begin
        if (error_first) begin
          record(1'b0, $sformatf("ERROR at %s ns longer than two cycles", ns($time)));
        end
        error_first = ahb_resp;
        waits++;
      end
    end
    record(completed, $sformatf("transfer from %s ns not completed within %0d hclk cycles", ns(address_at), WAIT_LIMIT));
    #(1000);
  endtask

  // Wait for an hclk edge whose distance from the last clk_core edge falls
  // into the given fifth of the core period
  localparam int PHASE_BINS = 5;

  task automatic wait_phase(int bin);
    longint phase;
    int     edges;
    edges = 0;
    do begin
      @(posedge hclk);
      phase = ($time - CORE_FIRST) % CORE_PERIOD;
      edges++;
    end while (phase * PHASE_BINS / CORE_PERIOD != bin && edges < 40);
    record(edges < 40, $sformatf("no hclk edge in phase bin %0d", bin));
    #(1000);
  endtask

  // ===========================================================================
  // Data phase of register accesses
  // ===========================================================================

  localparam int ACCESSES = 1000;

  logic [31:0] expected [REGISTERS];

  task automatic measure_data_phase();
    bit     completed, error;
    int     rdata, index, cycles, shortest, longest, value;
    longint end_at, total;
    bit     write;
    total    = 0;
    shortest = WAIT_LIMIT;
    longest  = 0;
    for (int i = 0; i < REGISTERS; i++) begin
      expected[i] = 32'd0;
    end

    for (int access = 0; access < ACCESSES; access++) begin
      wait_phase(access % PHASE_BINS);
      index = $urandom_range(0, REGISTERS - 1);
      write = access % 2 == 0;
      value = $urandom;
      transfer(write, 4 * index, value, completed, error, rdata, end_at);
      record(completed && !error, $sformatf("access %0d to 0x%02h refused", access, 4 * index));
      if (write) begin
        expected[index] = value;
      end else begin
        record(rdata == expected[index], $sformatf("read of 0x%02h gave 0x%08h, expected 0x%08h", 4 * index, rdata,
                                                   expected[index]));
      end
      cycles = int'((end_at - address_at) / HCLK_PERIOD);
      total += cycles;
      if (cycles < shortest) shortest = cycles;
      if (cycles > longest) longest = cycles;
    end

    $display("Data phase of a register access: %0.2f hclk cycles on average (%0.1f ns), %0d to %0d, %0d accesses",
             real'(total) / ACCESSES, real'(total) * HCLK_PERIOD / ACCESSES / 1000.0, shortest, longest, ACCESSES);
    record(longest <= 32, $sformatf("register access took %0d hclk cycles", longest));
  endtask

  // ===========================================================================
  // Core reset swept over a transfer
  // ===========================================================================

  // The reset falls offset picoseconds after the edge that takes the address
  // phase. The step is prime to the hclk period, and below the synchronizer
  // model's window, so every edge of the transfer gets a fall that its clear
  // request misses.
  localparam longint SWEEP_FIRST = 250;
  localparam longint SWEEP_STEP  = 437;
  localparam longint SWEEP_LAST  = 300000;

  // An OKAY is allowed only when the reset fell in the last OKAY_EDGES hclk
  // cycles of the data phase, after the answer was taken
  localparam int OKAY_EDGES = 4;
  localparam int ROWS       = 16;

  int okay_count  [ROWS];
  int error_count [ROWS];
  int closed      = 0;
  int steps       = 0;

  task automatic reset_in_transfer(bit write, longint offset);
    int     index, value, rdata, swept_requests, requests_before, edges;
    bit     completed, error;
    longint end_at, fall_at;
    string  what;

    // value to read, or the old value of a write
    index = steps % REGISTERS;
    value = 32'h5A00_0001 + 32'h0101_0203 * steps;
    transfer(1'b1, 4 * index, value, completed, error, rdata, end_at);
    record(completed && !error, $sformatf("write of 0x%02h before step %0d refused", 4 * index, steps));

    wait_phase(steps % PHASE_BINS);
    requests_before = requests;
    fall_at = 0;
    fork
      transfer(write, 4 * index, ~value, completed, error, rdata, end_at);
      begin
        @(posedge hclk);
        #(offset);
        rst_core_n = 1'b0;
        fall_at = $time;
      end
    join
    what = $sformatf("%s of 0x%02h from %s ns, rst_core_n at +%s ns", write ? "write" : "read", 4 * index,
                     ns(address_at), ns(offset));

    // release at a changing phase, then look for a repeated request
    repeat (3) @(posedge hclk);
    #(1000 + (offset % HCLK_PERIOD));
    rst_core_n = 1'b1;
    repeat (16) @(posedge hclk);
    #(1000);
    swept_requests = requests - requests_before;
    record(swept_requests <= 1, $sformatf("%s: reached the register file %0d times", what, swept_requests));

    if (completed && fall_at >= end_at) begin
      closed++;
      record(!error && swept_requests == 1 && (write || rdata == value),
             $sformatf("%s: ended %s 0x%08h before the reset", what, error ? "ERROR" : "OKAY", rdata));
    end else if (completed) begin
      edges = int'((end_at - fall_at + HCLK_PERIOD - 1) / HCLK_PERIOD);
      if (error) begin
        error_count[edges < ROWS ? edges : ROWS - 1]++;
      end else begin
        okay_count[edges < ROWS ? edges : ROWS - 1]++;
        record(edges <= OKAY_EDGES, $sformatf("%s: OKAY %0d hclk edges after the reset", what, edges));
        if (write) begin
          record(swept_requests == 1 && request_at < fall_at,
                 $sformatf("%s: OKAY, but the register file did not take it before the reset", what));
        end else begin
          record(rdata == value, $sformatf("%s: OKAY with 0x%08h, register held 0x%08h", what, rdata, value));
        end
      end
    end

    // first transfer after the handshake, 16 hclk cycles after the release
    transfer(1'b0, 4 * index, 0, completed, error, rdata, end_at);
    record(completed && !error && rdata == 0,
           $sformatf("%s: read 16 hclk cycles after the release gave %s 0x%08h", what, error ? "ERROR" : "OKAY", rdata));
    steps++;
  endtask

  // ===========================================================================
  // Sequence
  // ===========================================================================

  initial begin : watchdog
    #(200_000_000_000);
    $fatal(1, "watchdog: the bench did not finish");
  end

  initial begin
    int okay_open, error_open, late_clears;
    foreach (okay_count[i]) begin
      okay_count[i]  = 0;
      error_count[i] = 0;
    end

    // both resets, released one after the other
    repeat (4) @(posedge hclk);
    #(3700);
    rst_core_n = 1'b1;
    @(posedge hclk);
    #(1000);
    hresetn = 1'b1;
    repeat (20) @(posedge hclk);
    #(1000);

    $display("Core period %0d ps, hclk period %0d ps", CORE_PERIOD, HCLK_PERIOD);
    measure_data_phase();

    for (longint offset = SWEEP_FIRST; offset <= SWEEP_LAST; offset += SWEEP_STEP) begin
      reset_in_transfer(1'b0, offset);
      reset_in_transfer(1'b1, offset);
    end

    okay_open  = 0;
    error_open = 0;
    foreach (okay_count[i]) begin
      okay_open  += okay_count[i];
      error_open += error_count[i];
    end
    late_clears = u_bridge.u_clear.u_b_request_at_a.misses;

    $display("");
    $display("Transfers open at the fall of rst_core_n, by hclk edges from the fall to the end");
    $display("edges     ERROR      OKAY");
    for (int i = 1; i < ROWS; i++) begin
      if (okay_count[i] + error_count[i] > 0) begin
        $display("%5d %9d %9d", i, error_count[i], okay_count[i]);
      end
    end
    $display("%0d steps, %0d transfers closed before the fall, %0d clear requests late into hclk", steps, closed,
             late_clears);
    record(okay_open > 0 && error_open > 0 && closed > 0, "the sweep misses an outcome");
    record(late_clears > 0, "the clear request never reached hclk late");

    $display("");
    if (failed > 0) begin
      $error("the bridge check failed");
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
