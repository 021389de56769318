`timescale 1ns/1fs

module rate_tb;

  localparam real CLK_NS = 1000.0 / 93.75;
  localparam real RX_NS = 1000.0 / 150.0;
  localparam real TICK_NS = 20.0;
  localparam int G = 12;
  localparam int GATE = 1 << G;
  localparam int NOMINAL = 3 * GATE;
  localparam int SPACING = 10;
  localparam int HISTORY = 8;
  localparam real OFFSETS [4] = '{580.0, -580.0, 120.0, -120.0};

  int passed = 0;
  int failed = 0;

  function automatic void report(input string name, input bit ok, input string detail = "");
    if (ok) passed++;
    else failed++;
    $display("%0s  %0s  %0s", ok ? "pass" : "FAIL", name, detail);
  endfunction

  logic clk = 1'b0;
  always #(CLK_NS / 2.0) clk = ~clk;

  logic rx_clk = 1'b0;
  always #(RX_NS / 2.0) rx_clk = ~rx_clk;

  // toggles driven by the testbench, three equal copies
  logic [1:0] toggles = '0;
  logic [2:0][1:0] toggle_copies;

  assign toggle_copies = {3{toggles}};

  // one toggle changes at most once in SPACING rx cycles, unless the gap is given
  task automatic slip(input int steps, input int gap = SPACING);
    for (int n = 0; n < (steps < 0 ? -steps : steps); n++) begin
      repeat (gap) @(posedge rx_clk);
      if (steps < 0) toggles[0] = ~toggles[0];
      else toggles[1] = ~toggles[1];
    end
  endtask

  // early changes at the minimum spacing, the first late ones half way between them
  task automatic interleave(input int early, input int late);
    for (int n = 0; n < early; n++) begin
      repeat (SPACING / 2) @(posedge rx_clk);
      toggles[1] = ~toggles[1];
      repeat (SPACING / 2) @(posedge rx_clk);
      if (n < late) toggles[0] = ~toggles[0];
    end
  endtask

  task automatic both_at_once(input int count);
    for (int n = 0; n < count; n++) begin
      repeat (SPACING) @(posedge rx_clk);
      toggles = ~toggles;
    end
  endtask

  // core view of local time, which reads 0 until it reloads after a core reset
  logic [2:0] rst = '1;
  logic view_ready = 1'b0;
  real time_offset_ns = 0.0;
  logic [19:0] local_time = '0;

  always @(posedge clk)
    local_time <= view_ready ? 20'(longint'($floor(($realtime + time_offset_ns) / TICK_NS))) : '0;

  logic restart = 1'b0;
  logic [17:0] rate;
  logic [2:0] boundary_copies;
  logic rate_valid, tmr_err, capture_err, gate_err;

  /* verilator lint_off PINCONNECTEMPTY */
  rate_gate #(.RATE_GATE_LOG2(G)) gate (
    .clk(clk), .rst(rst), .local_time(local_time), .boundary_copies(boundary_copies), .tmr_err(gate_err)
  );

  rate_capture #(.RATE_GATE_LOG2(G)) dut (
    .clk(clk), .rst(rst), .slip_toggle_copies(toggle_copies), .boundary_copies(boundary_copies),
    .restart(restart), .los_async(1'b0), .rate(rate), .rate_valid(rate_valid), .rate_copies(),
    .valid_copies(), .los(), .tmr_err(capture_err)
  );

  assign tmr_err = capture_err | gate_err;
  /* verilator lint_on PINCONNECTEMPTY */

  // a receiver in front of a second rate capture
  logic [2:0] rx_rst = '1;
  logic [3:0] samples = '0;
  logic chain_restart = 1'b1;
  logic [2:0][1:0] rx_toggle_copies;
  logic [17:0] chain_rate;
  logic chain_valid, rx_err, chain_err;

  /* verilator lint_off PINCONNECTEMPTY */
  trib_rx chain_rx (
    .clk(rx_clk), .rst(rx_rst), .samples(samples), .word_valid(), .word(), .los(),
    .slip_toggle_copies(rx_toggle_copies), .tmr_err(rx_err)
  );

  rate_capture #(.RATE_GATE_LOG2(G)) chain (
    .clk(clk), .rst(rst), .slip_toggle_copies(rx_toggle_copies), .boundary_copies(boundary_copies),
    .restart(chain_restart), .los_async(1'b0), .rate(chain_rate), .rate_valid(chain_valid),
    .rate_copies(), .valid_copies(), .los(), .tmr_err(chain_err)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  int flags = 0;
  always @(negedge clk)
    if (tmr_err || chain_err) flags++;

  int rx_flags = 0;
  always @(negedge rx_clk)
    if (rx_err) rx_flags++;

  // tributary line
  // Random NRZ at an offset, or a pattern with edges at samples 1 and 3 in every cycle, which
  // gives a late vote at phase 3 and an early vote at phase 0 at once.
  bit oscillate = 1'b0;
  longint unsigned position = 0;
  longint unsigned step = 64'd1 << 30;
  longint unsigned bit_index = 0;
  logic level = 1'b0;

  task automatic set_offset(input real ppm);
    step = longint'((1.0 + ppm * 1.0e-6) * real'(64'd1 << 30));
    oscillate = 1'b0;
  endtask

  always @(negedge rx_clk) begin
    logic [3:0] next;
    if (oscillate)
      next = 4'b0110;
    else
      for (int k = 0; k < 4; k++) begin
        position += step;
        if ((position >> 32) != bit_index) begin
          bit_index = position >> 32;
          level = 1'($urandom);
        end
        next[k] = level;
      end
    samples <= next;
  end

  // exact slip count of the emitted bits, and its recent values
  int exact = 0;
  int history [HISTORY];
  int early_wraps = 0, late_wraps = 0, since_early = 0, since_late = 0, since_wrap = 0, repeats = 0;
  logic last_wrap_early = 1'b0;
  int min_early = 1 << 30, min_late = 1 << 30, min_wrap = 1 << 30;

  initial
    for (int k = 0; k < HISTORY; k++) history[k] = 0;

  always @(negedge rx_clk) begin
    if (!rx_rst[0]) begin
      exact += int'(chain_rx.bit_count) - 1;
      since_early++;
      since_late++;
      since_wrap++;
      if (chain_rx.wrap_early) begin
        early_wraps++;
        min_early = since_early < min_early ? since_early : min_early;
        since_early = 0;
      end
      if (chain_rx.wrap_late) begin
        late_wraps++;
        min_late = since_late < min_late ? since_late : min_late;
        since_late = 0;
      end
      if (chain_rx.wrap_early || chain_rx.wrap_late) begin
        min_wrap = since_wrap < min_wrap ? since_wrap : min_wrap;
        since_wrap = 0;
        if (chain_rx.wrap_early == last_wrap_early) repeats++;
        last_wrap_early = chain_rx.wrap_early;
      end
    end
    for (int k = 0; k < HISTORY - 1; k++) history[k] = history[k + 1];
    history[HISTORY - 1] = exact;
  end

  // The core count must equal one of the exact counts of the last HISTORY rx cycles, less a
  // constant. The constant is taken afresh after a reset, once both counts have settled.
  bit aligned = 1'b0;
  int settle = 0;
  logic [9:0] count_offset;
  int window_checks = 0, window_misses = 0;
  string first_miss;

  task automatic realign();
    aligned = 1'b0;
    settle = 0;
  endtask

  always @(negedge clk) begin
    logic [9:0] count;
    bit seen, quiet;
    count = chain.slips;
    seen = 1'b0;
    quiet = 1'b1;
    for (int k = 0; k < HISTORY; k++) begin
      seen |= 10'(history[k]) + count_offset == count;
      quiet &= history[k] == history[0];
    end
    if (rst[0])
      settle = 0;
    else if (!aligned) begin
      settle++;
      if (settle >= 8 && quiet) begin
        count_offset = count - 10'(history[0]);
        aligned = 1'b1;
      end
    end else begin
      window_checks++;
      if (!seen) begin
        if (window_misses == 0)
          first_miss = $sformatf("at %0.1f ns core count %0d, exact counts %0d to %0d, offset %0d",
                                 $realtime, count, history[0], history[HISTORY - 1], count_offset);
        window_misses++;
      end
    end
  end

  // rate of every gate against the exact slips between its boundaries
  function automatic int magnitude(input int value);
    return value < 0 ? -value : value;
  endfunction

  int exact_at_boundary = 0, gate_exact = 0, run_error = 0;
  int gates = 0, gate_error_max = 0, run_error_max = 0;
  bit compare_pending = 1'b0;

  always @(negedge clk) begin
    int error;
    if (compare_pending) begin
      compare_pending = 1'b0;
      error = int'(chain_rate) - NOMINAL - gate_exact;
      run_error += error;
      gates++;
      if (magnitude(error) > gate_error_max) gate_error_max = magnitude(error);
      if (magnitude(run_error) > run_error_max) run_error_max = magnitude(run_error);
    end
    if (!rst[0] && chain.boundary) begin
      gate_exact = exact - exact_at_boundary;
      exact_at_boundary = exact;
      if (chain.primed && !chain_restart) compare_pending = 1'b1;
      else run_error = 0;
    end
  end

  task automatic clear_counts();
    window_checks = 0;
    window_misses = 0;
    gates = 0;
    gate_error_max = 0;
    run_error = 0;
    run_error_max = 0;
    early_wraps = 0;
    late_wraps = 0;
    min_early = 1 << 30;
    min_late = 1 << 30;
    min_wrap = 1 << 30;
    repeats = 0;
  endtask

  task automatic judge_counts(input string name, input int gates_expected);
    report($sformatf("%0s: core count follows the exact count", name),
           aligned && window_misses == 0 && window_checks > 1000,
           $sformatf("%0d core cycles checked, %0d outside the window %0s", window_checks, window_misses,
                     window_misses != 0 ? first_miss : ""));
    report($sformatf("%0s: every rate within 2 of the exact slips of its gate", name),
           gates >= gates_expected && gate_error_max <= 2,
           $sformatf("%0d gates, largest difference %0d", gates, gate_error_max));
    report($sformatf("%0s: no slip lost over the gates", name),
           gates >= gates_expected && run_error_max <= 2,
           $sformatf("largest summed difference %0d", run_error_max));
  endtask

  // the reload lands 1,000 ticks into a gate, six gates before local time wraps
  task automatic core_reset(input bit change_first = 1'b0);
    view_ready = 1'b0;
    realign();
    rst = '1;
    repeat (4) @(posedge clk);
    #0.1;
    rst = '0;
    if (change_first) toggles[1] = ~toggles[1];
    repeat (3) @(posedge clk);
    time_offset_ns = real'((1 << 20) - 6 * GATE + 1000) * TICK_NS - $realtime;
    view_ready = 1'b1;
    repeat (2) @(posedge clk);
    #0.1;
  endtask

  task automatic to_offset(input int offset);
    do @(posedge clk); while (int'(local_time[G-1:0]) != offset);
  endtask

  // waits past the next boundary and the capture behind it
  task automatic next_gate();
    logic [19-G:0] index;
    index = local_time[19:G];
    do @(posedge clk); while (local_time[19:G] == index);
    repeat (4) @(posedge clk);
    #0.1;
  endtask

  task automatic check_rate(input string name, input int slips);
    report(name, rate_valid && int'(rate) == NOMINAL + slips,
           $sformatf("valid %0b, rate %0d, expected %0d", rate_valid, rate, NOMINAL + slips));
  endtask

  task automatic measure(input string name, input int steps);
    to_offset(1500);
    slip(steps);
    next_gate();
    check_rate(name, steps);
  endtask

  initial begin
    logic [17:0] last_valid;

    // receiver out of reset on a clean edge
    repeat (4) @(posedge rx_clk);
    #0.1;
    rx_rst = '0;

    // the reload is not a boundary, and the first boundary only records
    core_reset();
    to_offset(1500);
    slip(20);
    next_gate();
    report("no rate after the first boundary", !rate_valid, $sformatf("valid %0b", rate_valid));
    measure("first whole gate measured", 9);
    measure("rate below nominal", -7);
    measure("largest gain in one gate", 300);
    measure("largest loss in one gate, count wraps below zero", -511);
    measure("no slips", 0);
    measure("gate across the local-time wrap", 1);

    // toggle spacing
    to_offset(1500);
    interleave(100, 60);
    next_gate();
    check_rate("early changes every 10 rx cycles and late ones between them all counted", 40);

    to_offset(1500);
    both_at_once(7);
    slip(3);
    next_gate();
    check_rate("an early and a late change in one cycle cancel", 3);

    to_offset(1500);
    slip(21, 1);
    next_gate();
    report("negative case: changes one rx cycle apart are lost", rate_valid && int'(rate) != NOMINAL + 21,
           $sformatf("rate %0d against %0d sent", int'(rate) - NOMINAL, 21));

    // a receiver reset clears its toggles while the store restarts
    if (toggles[1] == 1'b0) slip(1);
    to_offset(1500);
    last_valid = rate;
    restart = 1'b1;
    toggles = '0;
    repeat (50) @(posedge clk);
    #0.1;
    report("restart clears the rate", !rate_valid, $sformatf("valid %0b", rate_valid));
    restart = 1'b0;
    next_gate();
    report("no rate after the first boundary after a restart", !rate_valid,
           $sformatf("valid %0b", rate_valid));
    report("the rate register keeps the last valid rate while invalid", rate == last_valid,
           $sformatf("rate %0d, last valid %0d", rate, last_valid));
    measure("first whole gate after a restart", 4);

    // a core reset during a gate, with one toggle high throughout
    if (toggles[1] == 1'b0) slip(1);
    to_offset(2000);
    core_reset();
    report("core reset clears the rate", !rate_valid, $sformatf("valid %0b", rate_valid));
    report("core reset sets the rate register to nominal", int'(rate) == NOMINAL, $sformatf("rate %0d", rate));
    report("a toggle held high through a core reset reads as one slip", int'(dut.slips) == 1,
           $sformatf("count %0d", int'(dut.slips)));
    next_gate();
    report("no rate after the first boundary after a core reset", !rate_valid,
           $sformatf("valid %0b", rate_valid));
    measure("first whole gate after a core reset", -3);

    // a change in the first core cycle after a core reset
    toggles = '0;
    repeat (10) @(posedge clk);
    core_reset(1'b1);
    report("a change in the first core cycle after a core reset is counted", int'(dut.slips) == 1,
           $sformatf("count %0d", int'(dut.slips)));

    // receiver oscillating between phases 3 and 0
    chain_restart = 1'b0;
    set_offset(0.0);
    next_gate();
    oscillate = 1'b1;
    next_gate();
    clear_counts();
    repeat (4) next_gate();
    report("alternating wraps: early and late wraps alternate every 5 rx cycles",
           early_wraps > 4 * NOMINAL / 10 - 10 && late_wraps > 4 * NOMINAL / 10 - 10 && repeats <= 1
           && min_wrap == 5 && min_early == SPACING && min_late == SPACING,
           $sformatf("%0d early, %0d late, %0d repeated, closest wraps %0d, early %0d, late %0d rx cycles apart",
                     early_wraps, late_wraps, repeats, min_wrap, min_early, min_late));
    judge_counts("alternating wraps", 4);

    // receiver reset in mid-traffic while the wraps alternate
    // The first cycle after the reset emits no bit and sets no toggle, so the counts are
    // aligned again on a quiet line once the reset has ended.
    clear_counts();
    to_offset(1500);
    chain_restart = 1'b1;
    realign();
    rx_rst = '1;
    #1000.0;
    set_offset(0.0);
    @(posedge rx_clk);
    #0.1;
    rx_rst = '0;
    realign();
    #2000.0;
    oscillate = 1'b1;
    @(posedge clk);
    #0.1;
    report("receiver reset clears the rate", !chain_valid, $sformatf("valid %0b", chain_valid));
    chain_restart = 1'b0;
    next_gate();
    report("no rate after the first boundary after a receiver reset", !chain_valid,
           $sformatf("valid %0b", chain_valid));
    repeat (3) next_gate();
    judge_counts("after a receiver reset", 3);

    // tributary offsets
    for (int n = 0; n < 4; n++) begin
      int start;
      set_offset(OFFSETS[n]);
      next_gate();
      clear_counts();
      start = exact;
      repeat (6) next_gate();
      report($sformatf("%0.0f ppm: receiver follows the offset", OFFSETS[n]),
             magnitude(exact - start - int'(OFFSETS[n] * 1.0e-6 * real'(6 * NOMINAL))) < 4,
             $sformatf("%0d slips in 6 gates, %0.1f expected", exact - start,
                       OFFSETS[n] * 1.0e-6 * real'(6 * NOMINAL)));
      judge_counts($sformatf("%0.0f ppm", OFFSETS[n]), 6);
    end

    report("no voter disagreement", flags == 0 && rx_flags == 0,
           $sformatf("%0d core cycles, %0d rx cycles", flags, rx_flags));

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "rate test failed");
    $finish;
  end

endmodule
