`timescale 1ns/1fs

module tx_timing_tb;

  import pll_probe_pkg::*;

  localparam int COUNT_W = 16;
  localparam real CORE_PERIOD = 1.0e3 / 93.75;
  localparam real DEVICE_STEP_INTERVAL = 250.0;

  int passed = 0;
  int failed = 0;

  function automatic void report(input string name, input bit ok, input string detail = "");
    if (ok) passed++;
    else failed++;
    $display("%s  %s  %s", ok ? "pass" : "FAIL", name, detail);
  endfunction

  // run options
  int seed = 1;
  string fault = "none";
  real osc_ppm = 7.0;
  real ref_ppm = 40.0;
  real pull_us = 300.0;
  real window_us = 1500.0;
  real outage_us = 100.0;
  real return_window_us = 1000.0;

  real osc_period;
  real ref_period;

  // oscillator and terminal reference
  logic osc_25m = 1'b0;
  initial begin
    wait (osc_period > 0.0);
    forever #(osc_period / 2.0) osc_25m = ~osc_25m;
  end

  logic term_ref = 1'b0;
  bit reference_on = 1'b0;
  realtime last_ref_edge = 0.0;
  initial forever begin
    wait (reference_on);
    #(ref_period * real'($urandom % 1000) / 1000.0);
    while (reference_on) begin
      term_ref = 1'b1;
      last_ref_edge = $realtime;
      #(ref_period / 2.0);
      term_ref = 1'b0;
      #(ref_period / 2.0);
    end
  end

  logic por_n = 1'b0;

  // clocks and resets
  logic eclk_rxa, eclk_rxb, eclk_tx, clk_rxa, clk_rxb, clk_tx, clk_reg, clk_core, clk_local_ref;
  logic [2:0] rst_reg_hard, rst_reg, rst_rxa, rst_rxb, rst_core, rst_core_hard, rst_tx, rst_ref;
  logic ddr_rst_rxa, ddr_rst_rxb, ddr_rst_tx;
  logic [2:0] pll_locked;
  logic lock_alarm, startup_done, clock_err;

  logic [1:0] pllc_phasesel, pllt_phasesel;
  logic pllc_phasedir, pllc_phasestep, pllc_phaseloadreg;
  logic pllt_phasedir, pllt_phasestep, pllt_phaseloadreg;

  clock_reset u_clock (
    .osc_25m(osc_25m), .term_ref(term_ref), .por_n(por_n),
    .soft_rst_reg(1'b0), .soft_rst_rxa(1'b0), .soft_rst_rxb(1'b0),
    .soft_rst_core(1'b0), .soft_rst_tx(1'b0), .soft_rst_ref(1'b0),
    .pllc_phasesel(pllc_phasesel), .pllc_phasedir(pllc_phasedir),
    .pllc_phasestep(pllc_phasestep), .pllc_phaseloadreg(pllc_phaseloadreg),
    .pllt_phasesel(pllt_phasesel), .pllt_phasedir(pllt_phasedir),
    .pllt_phasestep(pllt_phasestep), .pllt_phaseloadreg(pllt_phaseloadreg),
    .eclk_rxa(eclk_rxa), .eclk_rxb(eclk_rxb), .eclk_tx(eclk_tx),
    .clk_rxa(clk_rxa), .clk_rxb(clk_rxb), .clk_tx(clk_tx),
    .clk_reg(clk_reg), .clk_core(clk_core), .clk_local_ref(clk_local_ref),
    .rst_reg_hard(rst_reg_hard), .rst_reg(rst_reg), .rst_rxa(rst_rxa), .rst_rxb(rst_rxb),
    .rst_core(rst_core), .rst_core_hard(rst_core_hard), .rst_tx(rst_tx), .rst_ref(rst_ref),
    .ddr_rst_rxa(ddr_rst_rxa), .ddr_rst_rxb(ddr_rst_rxb), .ddr_rst_tx(ddr_rst_tx),
    .pll_locked(pll_locked), .lock_alarm(lock_alarm), .startup_done(startup_done), .tmr_err(clock_err)
  );

  // reference monitor
  logic [2:0][COUNT_W-1:0] ref_count_copies;
  logic holdover_reg, qualified_reg, loss_event, qualify_event, range_event, gate_done, gate_pass;
  logic [COUNT_W-1:0] gate_edges;
  logic holdover, ref_qualified, monitor_err, monitor_err_ref, monitor_err_reg, monitor_err_core;

  ref_monitor u_monitor (
    .clk_ref(term_ref), .rst_ref(rst_ref),
    .clk_reg(clk_reg), .rst_reg(rst_reg_hard),
    .clk_core(clk_core), .rst_core(rst_core),
    .ref_count_copies(ref_count_copies),
    .holdover_reg(holdover_reg), .qualified_reg(qualified_reg),
    .loss_event(loss_event), .qualify_event(qualify_event), .range_event(range_event),
    .gate_done(gate_done), .gate_pass(gate_pass), .gate_edges(gate_edges),
    .holdover(holdover), .ref_qualified(ref_qualified),
    .tmr_err_ref(monitor_err_ref), .tmr_err_reg(monitor_err_reg), .tmr_err_core(monitor_err_core)
  );

  assign monitor_err = monitor_err_ref | monitor_err_reg | monitor_err_core;

  // unit under test
  logic idle_request, settled, tracking;
  logic signed [15:0] phase_error;
  logic timing_err;

  tx_timing u_timing (
    .clk(clk_core), .rst(rst_core), .port_rst(rst_core_hard),
    .ref_count_copies(ref_count_copies), .holdover(holdover), .ref_qualified(ref_qualified),
    .idle_request(idle_request), .settled(settled), .tracking(tracking), .phase_error(phase_error),
    .pllc_phasesel(pllc_phasesel), .pllc_phasedir(pllc_phasedir),
    .pllc_phasestep(pllc_phasestep), .pllc_phaseloadreg(pllc_phaseloadreg),
    .pllt_phasesel(pllt_phasesel), .pllt_phasedir(pllt_phasedir),
    .pllt_phasestep(pllt_phasestep), .pllt_phaseloadreg(pllt_phaseloadreg),
    .tmr_err(timing_err)
  );

  int update_cycles = u_timing.UPDATE;
  int step_spacing = u_timing.STEP_SPACING;

  // phase of a clock against its ideal grid from term_ref, with a least-squares line per window
  class phase_window;
    real ideal_period;
    bit active;
    realtime origin;
    longint index;
    real last_error;
    real sum_t, sum_e, sum_tt, sum_te, minimum, maximum;
    longint samples;

    function new(input real period);
      ideal_period = period;
      active = 1'b0;
    endfunction

    function void start();
      active = 1'b1;
      index = -1;
      samples = 0;
      sum_t = 0.0;
      sum_e = 0.0;
      sum_tt = 0.0;
      sum_te = 0.0;
    endfunction

    function void edge_seen(input realtime now);
      real t, e;
      if (!active) return;
      if (index < 0) begin
        origin = now;
        index = 0;
      end
      e = now - (origin + real'(index) * ideal_period);
      t = (now - origin) / 1.0e3;
      index++;
      if (samples == 0 || e < minimum) minimum = e;
      if (samples == 0 || e > maximum) maximum = e;
      samples++;
      sum_t += t;
      sum_e += e;
      sum_tt += t * t;
      sum_te += t * e;
      last_error = e;
    endfunction

    // a clock running fast arrives early, so its error falls with time
    function real ppm();
      real n;
      n = real'(samples);
      return -((n * sum_te - sum_t * sum_e) / (n * sum_tt - sum_t * sum_t)) * 1.0e3;
    endfunction

    function real span();
      return maximum - minimum;
    endfunction
  endclass

  phase_window core_phase;
  phase_window tx_phase;
  phase_window holdover_phase;

  real relative_min = 0.0;
  real relative_max = 0.0;
  real settled_min = 0.0;
  real settled_max = 0.0;
  bit relative_active = 1'b0;
  bit relative_started = 1'b0;
  bit settled_started = 1'b0;
  realtime last_step_time = 0.0;

  always @(posedge clk_core) begin
    core_phase.edge_seen($realtime);
    holdover_phase.edge_seen($realtime);
  end

  always @(posedge clk_tx) begin
    real relative;
    tx_phase.edge_seen($realtime);
    if (relative_active && core_phase.index > 0 && tx_phase.index > 0) begin
      relative = tx_phase.last_error - core_phase.last_error;
      if (!relative_started || relative < relative_min) relative_min = relative;
      if (!relative_started || relative > relative_max) relative_max = relative;
      relative_started = 1'b1;

      // both plls have applied their last step
      if ($realtime - last_step_time > 200.0) begin
        if (!settled_started || relative < settled_min) settled_min = relative;
        if (!settled_started || relative > settled_max) settled_max = relative;
        settled_started = 1'b1;
      end
    end
  end

  longint core_cycles = 0;
  always @(posedge clk_core) core_cycles++;

  // phase steps, as seen on the dynamic phase ports
  int net_steps [2] = '{0, 0};
  int steps [2] = '{0, 0};
  realtime history [2][$];
  real closest [2] = '{1.0e9, 1.0e9};
  int spacing_violations = 0;
  int burst_violations = 0;
  int select_violations = 0;
  int holdover_steps = 0;
  int steps_during_window [2] = '{0, 0};
  real ratio_deviation = 0.0;
  bit in_holdover_check = 1'b0;

  // updates are taken on the grid of pll_c steps, which the unit issues once per update
  longint grid_origin = -1;
  int off_grid = 0;
  longint last_update [2] = '{-1, -1};
  longint last_step_cycle [2] = '{-1, -1};
  int doubled_updates [2] = '{0, 0};
  int doubled_after_return [2] = '{0, 0};
  bit returned = 1'b0;

  task automatic step_seen(input int pll, input logic [1:0] select, input logic direction);
    realtime now;
    real deviation;
    now = $realtime;
    last_step_time = now;
    if (select !== 2'b00) select_violations++;

    if (pll == 0) begin
      if (grid_origin < 0) grid_origin = core_cycles;
      else if ((core_cycles - grid_origin) % longint'(update_cycles) != 0) off_grid++;
    end
    if (grid_origin >= 0) begin
      longint update;
      update = (core_cycles - grid_origin) / longint'(update_cycles);
      if (update == last_update[pll]) begin
        doubled_updates[pll]++;
        if (returned) doubled_after_return[pll]++;
        if (doubled_updates[pll] <= 3)
          $display("%0.3f us: second %s step in one update, at cycles %0d and %0d of the update (%0.1f ns apart)",
                   now / 1.0e3, pll == 0 ? "PLL_C" : "PLL_T",
                   (last_step_cycle[pll] - grid_origin) % longint'(update_cycles),
                   (core_cycles - grid_origin) % longint'(update_cycles), now - history[pll][$]);
      end
      last_update[pll] = update;
      last_step_cycle[pll] = core_cycles;
    end
    net_steps[pll] += direction ? 1 : -1;
    steps[pll]++;
    steps_during_window[pll]++;
    if (in_holdover_check) holdover_steps++;

    // spacing, then no more than one step per update over any run of steps
    if (history[pll].size() > 0) begin
      real gap;
      gap = now - history[pll][$];
      if (gap < closest[pll]) closest[pll] = gap;
      if (gap < DEVICE_STEP_INTERVAL || gap < real'(step_spacing) * CORE_PERIOD - 1.0) spacing_violations++;
    end
    for (int k = 2; k <= history[pll].size() && k <= 16; k++)
      if (now - history[pll][history[pll].size() - k] <= real'((k - 1) * update_cycles) * CORE_PERIOD * 0.999) begin
        burst_violations++;
        $display("%0.3f us: %0d steps of %s within %0.1f ns", now / 1.0e3, k + 1, pll == 0 ? "PLL_C" : "PLL_T",
                 now - history[pll][history[pll].size() - k]);
        break;
      end
    history[pll].push_back(now);
    if (history[pll].size() > 16) void'(history[pll].pop_front());

    deviation = real'(net_steps[1]) - real'(net_steps[0]) * 16.0 / 15.0;
    if (deviation < 0.0) deviation = -deviation;
    if (deviation > ratio_deviation) ratio_deviation = deviation;
  endtask

  always @(negedge pllc_phasestep) step_seen(0, pllc_phasesel, pllc_phasedir);
  always @(negedge pllt_phasestep) step_seen(1, pllt_phasesel, pllt_phasedir);

  // resets after start-up
  int reset_rises = 0;
  bit watch_resets = 1'b0;
  wire [23:0] every_reset = {rst_reg_hard, rst_reg, rst_rxa, rst_rxb, rst_core, rst_tx, rst_ref,
                             ddr_rst_rxa, ddr_rst_rxb, ddr_rst_tx};
  logic [23:0] reset_last = '1;
  always @(every_reset) begin
    if (watch_resets && (every_reset & ~reset_last) != '0) begin
      reset_rises++;
      $display("%0.3f us: a reset asserted (%b)", $realtime / 1.0e3, every_reset);
    end
    reset_last = every_reset;
  end

  int error_cycles = 0;
  always @(posedge clk_core)
    if (watch_resets && (timing_err === 1'b1 || monitor_err === 1'b1 || clock_err === 1'b1)) error_cycles++;

  int phase_error_peak = 0;
  bit watch_phase_error = 1'b0;
  always @(posedge clk_core) if (watch_phase_error) begin
    int magnitude;
    magnitude = phase_error < 0 ? -int'(phase_error) : int'(phase_error);
    if (magnitude > phase_error_peak) phase_error_peak = magnitude;
  end

  task automatic wait_until(input string what, input real limit_us, output real waited_us);
    realtime start;
    bit ok;
    start = $realtime;
    waited_us = -1.0;
    while ($realtime - start < limit_us * 1.0e3) begin
      #(20.0);
      case (what)
        "startup": ok = startup_done === 1'b1;
        "tracking": ok = tracking === 1'b1 && ref_qualified === 1'b1 && holdover === 1'b0;
        "settled": ok = settled === 1'b1 && idle_request === 1'b0;
        "holdover": ok = holdover === 1'b1;
        default: ok = 1'b0;
      endcase
      if (ok) begin
        waited_us = ($realtime - start) / 1.0e3;
        break;
      end
    end
  endtask

  task automatic measure(input string label, input real length_us, input real limit_ppm);
    real core_ppm, tx_ppm;
    core_phase.start();
    tx_phase.start();
    relative_started = 1'b0;
    settled_started = 1'b0;
    relative_active = 1'b1;
    watch_phase_error = 1'b1;
    phase_error_peak = 0;
    steps_during_window = '{0, 0};
    #(length_us * 1.0e3);
    core_phase.active = 1'b0;
    tx_phase.active = 1'b0;
    relative_active = 1'b0;
    watch_phase_error = 1'b0;
    core_ppm = core_phase.ppm();
    tx_ppm = tx_phase.ppm();
    report($sformatf("%s: core clock tracks term_ref x 1.25", label), core_ppm <= limit_ppm && core_ppm >= -limit_ppm,
           $sformatf("%0.3f ppm over %0.0f us, %0d PLL_C and %0d PLL_T steps", core_ppm, length_us,
                     steps_during_window[0], steps_during_window[1]));
    report($sformatf("%s: tx clock tracks term_ref x 2", label), tx_ppm <= limit_ppm && tx_ppm >= -limit_ppm,
           $sformatf("%0.3f ppm", tx_ppm));
    report($sformatf("%s: core phase error bounded", label), core_phase.span() <= CORE_PERIOD,
           $sformatf("%0.3f ns peak to peak, limit one core cycle, unit's phase_error peak %0d (x 33.3 ps)",
                     core_phase.span(), phase_error_peak));
    report($sformatf("%s: tx and core phase within one step", label), settled_max - settled_min <= 0.25,
           $sformatf("%0.3f ns peak to peak with both PLLs settled, limit 0.25 ns, %0.3f ns with a step in flight",
                     settled_max - settled_min, relative_max - relative_min));
  endtask

  initial begin
    real waited, settle_us, loss_us, holdover_ppm;
    realtime stopped;

    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("fault=%s", fault));
    void'($value$plusargs("osc_ppm=%f", osc_ppm));
    void'($value$plusargs("ref_ppm=%f", ref_ppm));
    void'($value$plusargs("pull_us=%f", pull_us));
    void'($value$plusargs("window_us=%f", window_us));
    void'($value$plusargs("outage_us=%f", outage_us));
    void'($value$plusargs("return_window_us=%f", return_window_us));
    void'($urandom(seed));
    if (fault == "out_of_range") ref_ppm = 400.0;
    osc_period = 40.0 / (1.0 + osc_ppm * 1.0e-6);
    ref_period = (1.0e3 / 75.0) / ((1.0 + osc_ppm * 1.0e-6) * (1.0 + ref_ppm * 1.0e-6));
    core_phase = new(ref_period * 0.8);
    tx_phase = new(ref_period / 2.0);
    holdover_phase = new(CORE_PERIOD / (1.0 + osc_ppm * 1.0e-6));
    $display("seed %0d, fault %s, oscillator %0.1f ppm, term_ref %0.1f ppm against it, UPDATE %0d, STEP_SPACING %0d",
             seed, fault, osc_ppm, ref_ppm, update_cycles, step_spacing);
    report("known fault", fault == "none" || fault == "out_of_range" || fault == "no_stop", fault);

    // start-up and first qualification
    reference_on = 1'b1;
    #(1.0e3);
    por_n = 1'b1;
    wait_until("startup", 200.0, waited);
    report("start-up completes", waited >= 0.0, $sformatf("at %0.2f us", $realtime / 1.0e3));
    for (int n = 0; n < 2000 && every_reset !== '0; n++) #(10.0);
    report("every reset released", every_reset === '0, $sformatf("%b", every_reset));
    watch_resets = 1'b1;
    wait_until("tracking", 400.0, waited);
    report("tracking after qualification", waited >= 0.0, $sformatf("at %0.2f us", $realtime / 1.0e3));
    wait_until("settled", 400.0, settle_us);
    report("settled after tracking", settle_us >= 0.0, $sformatf("%0.2f us after tracking", settle_us));

    // tracking over a long window
    #(pull_us * 1.0e3);
    measure("locked", window_us, 3.0);

    // holdover with the reference stopped
    stopped = $realtime;
    if (fault != "no_stop") reference_on = 1'b0;
    #(1.0);
    stopped = last_ref_edge;
    wait_until("holdover", 10.0, waited);
    loss_us = waited >= 0.0 ? ($realtime - stopped) / 1.0e3 : -1.0;
    report("holdover declared after term_ref stops", waited >= 0.0 && loss_us <= 2.2,
           $sformatf("%0.3f us after the last edge", loss_us));
    repeat (2 * update_cycles) @(posedge clk_core);
    in_holdover_check = 1'b1;
    holdover_phase.start();
    #(outage_us * 1.0e3 - ($realtime - stopped));
    holdover_phase.active = 1'b0;
    in_holdover_check = 1'b0;
    holdover_ppm = holdover_phase.ppm();
    report("no phase steps in holdover", waited >= 0.0 && holdover_steps == 0,
           $sformatf("%0d steps after two updates of holdover", holdover_steps));
    report("core runs at the oscillator's rate in holdover", holdover_ppm <= 0.5 && holdover_ppm >= -0.5,
           $sformatf("%0.3f ppm against 93.75 MHz from the oscillator", holdover_ppm));

    // return and a second window
    reference_on = 1'b1;
    returned = 1'b1;
    wait_until("tracking", 400.0, waited);
    report("tracking resumes after return", waited >= 0.0, $sformatf("%0.2f us after return", waited));
    #(pull_us * 1.0e3);
    measure("after return", return_window_us, 3.0);

    report("PLL_T steps follow PLL_C at 16 per 15", ratio_deviation <= 1.0 + 16.0 / 15.0 + 0.01,
           $sformatf("net %0d PLL_C and %0d PLL_T steps, worst deviation %0.2f PLL_T steps, limit one step pair",
                     net_steps[0], net_steps[1], ratio_deviation));
    report("steps no closer than the minimum interval", spacing_violations == 0,
           $sformatf("closest %0.1f ns (PLL_C), %0.1f ns (PLL_T), limits %0.0f ns and %0d core cycles",
                     closest[0], closest[1], DEVICE_STEP_INTERVAL, step_spacing));
    report("no run of steps faster than one per update", burst_violations == 0,
           $sformatf("%0d bursts over %0d PLL_C and %0d PLL_T steps", burst_violations, steps[0], steps[1]));
    report("PLL_C steps on one update grid", off_grid == 0,
           $sformatf("%0d of %0d steps off the %0d-cycle grid", off_grid, steps[0], update_cycles));
    report("no clock moves more than one step per update", doubled_updates[0] == 0 && doubled_updates[1] == 0,
           $sformatf("updates with two steps: %0d PLL_C, %0d PLL_T (%0d, %0d after return)", doubled_updates[0],
                     doubled_updates[1], doubled_after_return[0], doubled_after_return[1]));
    report("steps go to CLKOS only", select_violations == 0, $sformatf("%0d steps on another output", select_violations));
    report("model counts the same steps", step_count[CORE] == steps[0] && step_count[TRANSMIT] == steps[1] &&
           step_violations[CORE] == 0 && step_violations[TRANSMIT] == 0 && step_count[LOCAL] == 0,
           $sformatf("model %0d, %0d steps, %0d, %0d violations, CLKOS advance %0d, %0d",
                     step_count[CORE], step_count[TRANSMIT], step_violations[CORE], step_violations[TRANSMIT],
                     clkos_advance[CORE], clkos_advance[TRANSMIT]));
    report("no reset fires after start-up", reset_rises == 0, $sformatf("%0d assertions", reset_rises));
    report("no voter disagreement", error_cycles == 0, $sformatf("%0d core cycles", error_cycles));

    $display("simulated %0.1f us", $realtime / 1.0e3);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "tx_timing_tb failed");
    $finish;
  end

endmodule
