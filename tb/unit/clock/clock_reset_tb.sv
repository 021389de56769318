`timescale 1ns/1fs

module clock_reset_tb;

  import pll_probe_pkg::*;

  localparam real REG_PERIOD = 20.0;
  localparam int CELLS = 6;
  localparam int DOMAINS = 8;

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
  string scenario = "startup";
  real osc_ppm = 13.0;

  // oscillator, with one long period on request
  logic osc_25m = 1'b0;
  bit osc_slip = 1'b0;
  initial forever begin
    if (osc_slip) begin
      osc_slip = 1'b0;
      #(20.0 / (1.0 + osc_ppm * 1.0e-6) + 0.4);
    end else begin
      #(20.0 / (1.0 + osc_ppm * 1.0e-6));
    end
    osc_25m = ~osc_25m;
  end

  logic term_ref = 1'b0;
  always #(1.0e3 / 75.0 / 2.0 / (1.0 - 17.0e-6)) term_ref = ~term_ref;

  logic por_n = 1'b0;

  // unit under test
  logic eclk_rxa, eclk_rxb, eclk_tx, clk_rxa, clk_rxb, clk_tx, clk_reg, clk_core, clk_local_ref;
  logic [2:0] rst_reg_hard, rst_reg, rst_rxa, rst_rxb, rst_core, rst_core_hard, rst_tx, rst_ref;
  logic ddr_rst_rxa, ddr_rst_rxb, ddr_rst_tx;
  logic [2:0] pll_locked;
  logic lock_alarm, startup_done, tmr_err;

  clock_reset u_clock (
    .osc_25m(osc_25m), .term_ref(term_ref), .por_n(por_n),
    .soft_rst_reg(1'b0), .soft_rst_rxa(1'b0), .soft_rst_rxb(1'b0),
    .soft_rst_core(1'b0), .soft_rst_tx(1'b0), .soft_rst_ref(1'b0),
    .pllc_phasesel(2'b00), .pllc_phasedir(1'b0), .pllc_phasestep(1'b0), .pllc_phaseloadreg(1'b0),
    .pllt_phasesel(2'b00), .pllt_phasedir(1'b0), .pllt_phasestep(1'b0), .pllt_phaseloadreg(1'b0),
    .eclk_rxa(eclk_rxa), .eclk_rxb(eclk_rxb), .eclk_tx(eclk_tx),
    .clk_rxa(clk_rxa), .clk_rxb(clk_rxb), .clk_tx(clk_tx),
    .clk_reg(clk_reg), .clk_core(clk_core), .clk_local_ref(clk_local_ref),
    .rst_reg_hard(rst_reg_hard), .rst_reg(rst_reg), .rst_rxa(rst_rxa), .rst_rxb(rst_rxb),
    .rst_core(rst_core), .rst_core_hard(rst_core_hard), .rst_tx(rst_tx), .rst_ref(rst_ref),
    .ddr_rst_rxa(ddr_rst_rxa), .ddr_rst_rxb(ddr_rst_rxb), .ddr_rst_tx(ddr_rst_tx),
    .pll_locked(pll_locked), .lock_alarm(lock_alarm), .startup_done(startup_done), .tmr_err(tmr_err)
  );

  // domain resets
  string domain_names [DOMAINS] = '{"rst_reg_hard", "rst_reg", "rst_rxa", "rst_rxb", "rst_core", "rst_tx", "rst_ref",
                                   "rst_core_hard"};
  logic [DOMAINS-1:0][2:0] domain_resets;
  assign domain_resets = {rst_core_hard, rst_ref, rst_tx, rst_core, rst_rxb, rst_rxa, rst_reg, rst_reg_hard};

  realtime release_time [DOMAINS][3];
  bit released [DOMAINS][3];
  bit locked_at_release [DOMAINS][3];
  int reset_rises = 0;
  int ddr_rises = 0;
  bit watch_resets = 1'b0;

  for (genvar d = 0; d < DOMAINS; d++) begin : domain
    for (genvar k = 0; k < 3; k++) begin : copy
      initial released[d][k] = 1'b0;
      always @(domain_resets[d][k]) begin
        if (domain_resets[d][k] === 1'b0 && !released[d][k] && por_n) begin
          released[d][k] = 1'b1;
          release_time[d][k] = $realtime;
          locked_at_release[d][k] = d < 2 ? model_locked[LOCAL] && pin_locked[LOCAL] :
                                    all_model_locked() && pin_locked[LOCAL] && pin_locked[CORE] && pin_locked[TRANSMIT];
        end
        if (domain_resets[d][k] !== 1'b0 && watch_resets) begin
          reset_rises++;
          $display("%0.3f us: %s[%0d] asserted", $realtime / 1.0e3, domain_names[d], k);
        end
      end
    end
  end

  always @(ddr_rst_rxa or ddr_rst_rxb or ddr_rst_tx)
    if (watch_resets && (ddr_rst_rxa !== 1'b0 || ddr_rst_rxb !== 1'b0 || ddr_rst_tx !== 1'b0)) begin
      ddr_rises++;
      $display("%0.3f us: a ddr reset asserted", $realtime / 1.0e3);
    end

  // transmit edge clock around the ddr release
  realtime ddr_release = 0.0;
  realtime eclk_last = -1.0;
  realtime eclk_first_after = -1.0;
  realtime eclk_last_before = -1.0;
  int eclk_edges_after = 0;
  bit late_release = 1'b0;

  always @(negedge ddr_rst_tx) if (ddr_release == 0.0) begin
    ddr_release = $realtime;
    eclk_last_before = eclk_last;
  end

  always @(posedge eclk_tx) begin
    eclk_last = $realtime;
    if (ddr_release > 0.0) begin
      if (eclk_first_after < 0.0) eclk_first_after = $realtime;
      eclk_edges_after++;
      if (eclk_edges_after == 2) late_release = 1'b1;
    end
  end

  // six transmit cells, each with its own reset route delay
  logic [3:0] pattern = 4'd1;
  always @(posedge clk_tx) pattern <= pattern == 4'd15 ? 4'd1 : pattern + 4'd1;

  logic [CELLS-1:0] cell_rst;
  logic [CELLS-1:0] lane;
  real route [CELLS];

  for (genvar c = 0; c < CELLS; c++) begin : serializer
    // the running-clock fault releases the cells after the edge clock starts, spread over more than one period
    initial begin
      string mode;
      route[c] = 2.0 * real'($urandom % 1001) / 1000.0;
      if ($value$plusargs("fault=%s", mode) && mode == "running_clock") route[c] = 500.0 + 0.7 * real'(c);
      cell_rst[c] = 1'b1;
    end

    // the late-cell fault releases the last cell two edge-clock cycles after the others
    always @(ddr_rst_tx or late_release)
      if (c == CELLS - 1 && fault == "late_cell" && ddr_rst_tx === 1'b0) cell_rst[c] <= !late_release;
      else cell_rst[c] <= #(route[c]) ddr_rst_tx;

    ODDRX2F u_cell (
      .SCLK(clk_tx), .ECLK(eclk_tx), .RST(cell_rst[c]),
      .D3(pattern[3]), .D2(pattern[2]), .D1(pattern[1]), .D0(pattern[0]), .Q(lane[c])
    );
  end

  // lanes compared in the middle of every bit
  int lane_samples = 0;
  int lane_mismatches = 0;
  int lane_toggles = 0;
  logic lane_last = 1'b0;
  bit compare_lanes = 1'b0;
  realtime first_mismatch = 0.0;

  always @(eclk_tx) if (compare_lanes) begin
    #(0.8);
    lane_samples++;
    if (lane !== {CELLS{lane[0]}}) begin
      if (lane_mismatches == 0) first_mismatch = $realtime;
      lane_mismatches++;
    end
    if (lane[0] !== lane_last) lane_toggles++;
    lane_last = lane[0];
  end

  // alarm and lock flags
  int alarm_rises = 0;
  int error_cycles = 0;
  always @(posedge lock_alarm) alarm_rises++;
  always @(posedge clk_reg) if (tmr_err === 1'b1 && startup_done === 1'b1) error_cycles++;

  task automatic wait_for(input string what, input realtime limit, output realtime waited);
    realtime start;
    start = $realtime;
    waited = -1.0;
    while ($realtime - start < limit) begin
      #(5.0);
      if ((what == "alarm" && lock_alarm === 1'b1) || (what == "startup" && startup_done === 1'b1)) begin
        waited = $realtime - start;
        break;
      end
    end
  endtask

  // a pll reports loss of lock for a while, or the oscillator slips
  task automatic lose_lock(input int role, input string how, output realtime alarm_latency, output bit flag_dropped);
    realtime waited;
    int bit_index;
    bit_index = role == LOCAL ? 0 : (role == TRANSMIT ? 1 : 2);
    flag_dropped = 1'b0;
    if (fault != "no_loss") begin
      if (how == "pin") lock_override[role] = FORCE_LOW;
      else osc_slip = 1'b1;
    end
    fork
      wait_for("alarm", 2.0e3, waited);
      begin
        repeat (50) begin
          @(posedge clk_reg);
          if (pll_locked[bit_index] === 1'b0) flag_dropped = 1'b1;
        end
      end
    join
    alarm_latency = waited;
    if (fault == "por_pulse" && role == CORE) begin
      por_n = 1'b0;
      #(200.0);
      por_n = 1'b1;
    end
    #(5.0e3);
    lock_override[role] = RELEASED;
    #(20.0e3);
  endtask

  initial begin
    realtime waited, last_lock, alarm_latency;
    bit dropped;
    int early, early_reg, unreleased, misaligned;
    real earliest, earliest_reg;

    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("fault=%s", fault));
    void'($value$plusargs("scenario=%s", scenario));
    void'($value$plusargs("lock_l_ns=%f", lock_ns[LOCAL]));
    void'($value$plusargs("lock_c_ns=%f", lock_ns[CORE]));
    void'($value$plusargs("lock_t_ns=%f", lock_ns[TRANSMIT]));
    void'($urandom(seed));
    $display("scenario %s, seed %0d, fault %s, lock times %0.0f, %0.0f, %0.0f ns (L, C, T)",
             scenario, seed, fault, lock_ns[LOCAL], lock_ns[CORE], lock_ns[TRANSMIT]);

    // a lying lock pin on pll_t
    if (fault == "early_lock") lock_override[TRANSMIT] = FORCE_HIGH;

    #(2.0e3);
    por_n = 1'b1;
    compare_lanes = 1'b1;

    // lock drop while the start-up sequence runs
    if (scenario == "drop_in_sequence") begin
      for (int n = 0; n < 20000 && !all_model_locked(); n++) #(10.0);
      #(64.0 * REG_PERIOD + 200.0);
      lock_override[CORE] = FORCE_LOW;
      #(1.0e3);
      lock_override[CORE] = RELEASED;
    end

    wait_for("startup", 300.0e3, waited);
    report("PLLs classified", found[LOCAL] == 1 && found[CORE] == 1 && found[TRANSMIT] == 1,
           $sformatf("found %0d PLL_L, %0d PLL_C, %0d PLL_T", found[LOCAL], found[CORE], found[TRANSMIT]));
    report("start-up completes", waited >= 0.0, $sformatf("startup_done at %0.2f us", $realtime / 1.0e3));
    last_lock = last_model_rise();
    #(5.0e3);

    // every domain reset released, the reg domain after pll_l and the others after all three plls
    early = 0;
    early_reg = 0;
    unreleased = 0;
    earliest = 1.0e9;
    earliest_reg = 1.0e9;
    for (int d = 0; d < DOMAINS; d++)
      for (int k = 0; k < 3; k++) begin
        if (!released[d][k]) unreleased++;
        else if (d < 2) begin
          if (!locked_at_release[d][k] || release_time[d][k] < model_rise[LOCAL]) early_reg++;
          if (release_time[d][k] - last_lock < earliest_reg) earliest_reg = release_time[d][k] - last_lock;
        end else begin
          if (!locked_at_release[d][k] || release_time[d][k] < last_lock) begin
            early++;
            $display("%s[%0d] released at %0.3f us, last PLL lock %0.3f us", domain_names[d], k,
                     release_time[d][k] / 1.0e3, last_lock / 1.0e3);
          end
          if (release_time[d][k] - last_lock < earliest) earliest = release_time[d][k] - last_lock;
        end
      end
    report("every domain reset released", unreleased == 0, $sformatf("%0d copies still in reset", unreleased));
    report("rx, core, tx and ref resets released only after all three PLLs lock", early == 0,
           $sformatf("%0d early, last lock at %0.3f us (PLL_L %0.3f, PLL_C %0.3f, PLL_T %0.3f), first release %0.3f us after it",
                     early, last_lock / 1.0e3, model_rise[LOCAL] / 1.0e3, model_rise[CORE] / 1.0e3,
                     model_rise[TRANSMIT] / 1.0e3, earliest / 1.0e3));
    report("reg resets released only after PLL_L locks", early_reg == 0,
           $sformatf("%0d early, first release %0.3f us after PLL_L lock and %0.3f us after the last PLL lock",
                     early_reg, (earliest_reg + last_lock - model_rise[LOCAL]) / 1.0e3, earliest_reg / 1.0e3));
    report("pll_locked shows all three", pll_locked === 3'b111, $sformatf("%b", pll_locked));

    // the stop sequence around the transmit ddr release
    report("transmit edge clock stopped across the ddr release",
           ddr_release > 0.0 && eclk_first_after - ddr_release >= 4.0 * REG_PERIOD &&
           (eclk_last_before < 0.0 || ddr_release - eclk_last_before >= 4.0 * REG_PERIOD),
           $sformatf("release at %0.3f us, last edge before %0.1f ns earlier, first edge after %0.1f ns later",
                     ddr_release / 1.0e3, eclk_last_before < 0.0 ? -1.0 : ddr_release - eclk_last_before,
                     eclk_first_after - ddr_release));
    report("six transmit cells start on one edge-clock edge", lane_mismatches == 0 && lane_toggles > 100,
           $sformatf("%0d samples, %0d mismatches (first at %0.3f us), %0d toggles on lane 0",
                     lane_samples, lane_mismatches, first_mismatch / 1.0e3, lane_toggles));
    misaligned = serializer[0].u_cell.misaligned + serializer[1].u_cell.misaligned + serializer[2].u_cell.misaligned +
                 serializer[3].u_cell.misaligned + serializer[4].u_cell.misaligned + serializer[5].u_cell.misaligned;
    report("cells see their word boundary on SCLK", misaligned == 0, $sformatf("%0d misaligned words", misaligned));

    // later loss of lock raises the alarm only
    if (scenario == "startup") begin
      int missed, flags_missed;
      int rises_before;
      missed = 0;
      flags_missed = 0;
      watch_resets = 1'b1;
      rises_before = alarm_rises;
      for (int role = 0; role < 3; role++) begin
        lose_lock(role, "pin", alarm_latency, dropped);
        $display("%s lock pin low: alarm after %0.3f us, pll_locked dropped %0d", role_names[role],
                 alarm_latency / 1.0e3, dropped);
        if (alarm_latency < 0.0) missed++;
        if (!dropped) flags_missed++;
      end
      lose_lock(LOCAL, "oscillator", alarm_latency, dropped);
      $display("oscillator slip: alarm after %0.3f us, PLL_L lock falls %0d, %0d, %0d (L, C, T)",
               alarm_latency / 1.0e3, pin_falls[LOCAL], pin_falls[CORE], pin_falls[TRANSMIT]);
      if (alarm_latency < 0.0) missed++;
      report("later loss of lock raises the alarm", missed == 0,
             $sformatf("%0d of 4 losses without alarm within 2 us, %0d alarm rises", missed, alarm_rises - rises_before));
      report("pll_locked follows a lock pin", flags_missed == 0, $sformatf("%0d missed", flags_missed));
      report("later loss of lock resets nothing", reset_rises == 0 && ddr_rises == 0 && startup_done === 1'b1,
             $sformatf("%0d domain reset copies and %0d ddr resets asserted", reset_rises, ddr_rises));
      report("transmit cells stay aligned through the losses", lane_mismatches == 0,
             $sformatf("%0d samples, %0d mismatches", lane_samples, lane_mismatches));
    end

    report("no voter disagreement after start-up", error_cycles == 0, $sformatf("%0d reg cycles", error_cycles));
    report("known scenario and fault", (scenario == "startup" || scenario == "drop_in_sequence") &&
           (fault == "none" || fault == "late_cell" || fault == "running_clock" || fault == "early_lock" ||
            fault == "por_pulse" || fault == "no_loss"), {scenario, " ", fault});

    $display("simulated %0.1f us", $realtime / 1.0e3);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "clock_reset_tb failed");
    $finish;
  end

endmodule
