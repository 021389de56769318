`timescale 1ns/1fs

module ref_monitor_tb;

  localparam int COUNT_W = 16;
  localparam real REG_PERIOD = 20.0;
  localparam real CORE_PERIOD = 1.0e3 / 93.75 * (1.0 + 37.0e-6);
  localparam real REF_PERIOD = 1.0e3 / 75.0;

  // distance of the true gate count from its nominal 3,750 edges at which the specification
  // always keeps (266 ppm), never qualifies (1,333 ppm) and always declares (2,400 ppm)
  localparam real GATE_EDGES = 3750.0;
  localparam real ALWAYS_KEPT_EDGES = 1.0;
  localparam real NEVER_QUALIFIED_EDGES = 5.0;
  localparam real ALWAYS_DECLARED_EDGES = 9.0;

  // allowance on top of 2 us for the synchronizers and output registers
  localparam real LOSS_ALLOWANCE_REG = 100.0;
  localparam real LOSS_ALLOWANCE_CORE = 150.0;

  int passed = 0;
  int failed = 0;

  function automatic void report(input string name, input bit ok, input string detail = "");
    if (ok) passed++;
    else failed++;
    $display("%s  %s  %s", ok ? "pass" : "FAIL", name, detail);
  endfunction

  real stray_spacings[2] = '{1000.0, 500.0};
  real gap_lengths[2] = '{300.0, 1000.0};

  // run options
  string part = "loss";
  real part_ppm = 0.0;
  string verdict = "accept";
  int seed = 1;
  int gates_per_offset = 2000;
  int stops = 20;
  string fault = "none";

  // clocks
  logic clk_reg = 1'b0;
  logic clk_core = 1'b0;
  always #(REG_PERIOD / 2.0) clk_reg = ~clk_reg;
  always #(CORE_PERIOD / 2.0) clk_core = ~clk_core;

  logic [2:0] rst_ref = '1;
  logic [2:0] rst_reg = '1;
  logic [2:0] rst_core = '1;

  // terminal reference
  localparam int RUNNING = 0, STOPPED = 1, STRAY = 2;

  logic term_ref = 1'b0;
  int reference_mode = STOPPED;
  real reference_ppm = 0.0;
  real sweep_ppm = 0.0;
  real stray_ns = 1000.0;
  realtime last_edge = 0.0;

  function automatic real jitter(input real amplitude);
    return amplitude * (real'($urandom % 2001) - 1000.0) / 1000.0;
  endfunction

  initial begin : reference
    realtime ideal, period, edge_time;
    ideal = $realtime;
    forever begin
      if (reference_mode == STOPPED) begin
        wait (reference_mode != STOPPED);
        // restart at an arbitrary phase
        ideal = $realtime + REF_PERIOD * real'($urandom % 1000) / 1000.0;
      end
      if (reference_mode == RUNNING) begin
        period = REF_PERIOD / (1.0 + (reference_ppm + sweep_ppm) * 1.0e-6);
        ideal = ideal + period;
      end else begin
        period = 2.0 * REF_PERIOD;
        ideal = ideal + stray_ns + jitter(20.0);
      end
      edge_time = ideal + jitter(0.05);
      if (edge_time > $realtime) #(edge_time - $realtime);
      if (reference_mode == STOPPED) continue;
      term_ref = 1'b1;
      last_edge = $realtime;
      #(period / 2.0);
      term_ref = 1'b0;
    end
  end

  // the sweep moves the phase through whole reference periods while the mean offset stays 0
  bit sweeping = 1'b0;
  initial forever begin
    wait (sweeping);
    sweep_ppm = 1.0;
    #(20.0e6);
    sweep_ppm = -1.0;
    #(20.0e6);
    sweep_ppm = 0.0;
  end

  // unit under test
  logic [2:0][COUNT_W-1:0] ref_count_copies;
  logic holdover_reg, qualified_reg, loss_event, qualify_event, range_event;
  logic gate_done, gate_pass;
  logic [COUNT_W-1:0] gate_edges;
  logic holdover, ref_qualified, tmr_err_ref, tmr_err_reg, tmr_err_core;
  wire tmr_err = tmr_err_ref | tmr_err_reg | tmr_err_core;

  ref_monitor u_monitor (
    .clk_ref(term_ref), .rst_ref(rst_ref),
    .clk_reg(clk_reg), .rst_reg(rst_reg),
    .clk_core(clk_core), .rst_core(rst_core),
    .ref_count_copies(ref_count_copies),
    .holdover_reg(holdover_reg), .qualified_reg(qualified_reg),
    .loss_event(loss_event), .qualify_event(qualify_event), .range_event(range_event),
    .gate_done(gate_done), .gate_pass(gate_pass), .gate_edges(gate_edges),
    .holdover(holdover), .ref_qualified(ref_qualified),
    .tmr_err_ref(tmr_err_ref), .tmr_err_reg(tmr_err_reg), .tmr_err_core(tmr_err_core)
  );

  // the band as the unit states it
  int gate_length = u_monitor.GATE;
  int band_min = u_monitor.GATE_MIN;
  int band_max = u_monitor.GATE_MAX;
  int window_length = u_monitor.WINDOW;

  // gate results
  int gates = 0;
  int accepts = 0;
  int rejects = 0;
  int band_mismatches = 0;
  int count_outliers = 0;
  int edges_min = 0;
  int edges_max = 0;
  real expected_edges = 0.0;
  int loss_events = 0;
  int range_events = 0;
  realtime range_time = 0.0;
  real range_ppm = 0.0;
  int error_cycles = 0;

  always @(posedge clk_reg) begin
    if (gate_done) begin
      bit in_band;
      int count;
      count = int'(gate_edges);
      in_band = count >= band_min && count <= band_max;
      if (gates == 0 || count < edges_min) edges_min = count;
      if (gates == 0 || count > edges_max) edges_max = count;
      gates++;
      if (gate_pass) accepts++;
      else rejects++;
      if (gate_pass != in_band) band_mismatches++;
      if (real'(count) < expected_edges - 2.0 || real'(count) > expected_edges + 2.0) count_outliers++;
    end
    if (loss_event) loss_events++;
    if (range_event) begin
      range_events++;
      range_time = $realtime;
      range_ppm = reference_ppm;
    end
  end

  always @(posedge clk_core) if (tmr_err === 1'b1) error_cycles++;

  function automatic void clear_gates(input real ppm);
    gates = 0;
    accepts = 0;
    rejects = 0;
    band_mismatches = 0;
    count_outliers = 0;
    expected_edges = real'(gate_length) * REG_PERIOD / REF_PERIOD * (1.0 + ppm * 1.0e-6);
  endfunction

  task automatic wait_gates(input int count);
    repeat (count) begin
      @(posedge clk_reg);
      while (!gate_done) @(posedge clk_reg);
    end
  endtask

  // the swap fault runs every offset at the other class of frequency
  function automatic real stimulus(input real ppm, input bit accept);
    if (fault == "swap") return accept ? 1600.0 : 0.0;
    return ppm;
  endfunction

  // qualification of one offset over many gates
  task automatic gate_run(input real ppm, input bit accept);
    string name;
    int losses_before;
    real stimulus_ppm;
    stimulus_ppm = stimulus(ppm, accept);
    reference_ppm = stimulus_ppm;
    wait_gates(2);
    clear_gates(stimulus_ppm);
    losses_before = loss_events;
    wait_gates(gates_per_offset);
    name = $sformatf("%0.0f ppm %s in every gate", ppm, accept ? "accepted" : "rejected");
    report(name, accept ? accepts == gates : rejects == gates,
           $sformatf("%0d gates, %0d accepted, %0d rejected, edges %0d to %0d, band %0d to %0d",
                     gates, accepts, rejects, edges_min, edges_max, band_min, band_max));
    report($sformatf("%0.0f ppm gate_pass agrees with the band", ppm), band_mismatches == 0,
           $sformatf("%0d disagreements", band_mismatches));
    report($sformatf("%0.0f ppm count within 2 edges of %0.2f", ppm, expected_edges), count_outliers == 0,
           $sformatf("%0d outliers", count_outliers));
    if (accept)
      report($sformatf("%0.0f ppm no loss and qualified throughout", ppm),
             loss_events == losses_before && range_events == 0 && qualified_reg && !holdover_reg
             && ref_qualified && !holdover,
             $sformatf("%0d losses, %0d out of range", loss_events - losses_before, range_events));
  endtask

  // a slow ramp away from a qualified frequency, at most 1 ppm per step
  task automatic ramp(input real target, input real ppm_per_us);
    real step;
    step = target > reference_ppm ? 1.0 : -1.0;
    while ((target - reference_ppm) * step > 0.0) begin
      #(1.0e3 / ppm_per_us);
      reference_ppm = (target - reference_ppm) * step < 1.0 ? target : reference_ppm + step;
    end
  endtask

  // every change of the reg-domain state and every event, from the end of reset
  bit watching = 1'b0;
  logic [1:0] state_seen = 2'b00;
  realtime record_time[$];
  string record_kind[$];
  logic [1:0] record_state[$];
  int record_edges[$];
  realtime gate_times[$];
  int gate_counts[$];

  always @(posedge clk_reg) if (watching) begin
    if (gate_done) begin
      gate_times.push_back($realtime);
      gate_counts.push_back(int'(gate_edges));
    end
    if ({qualified_reg, holdover_reg} != state_seen) begin
      record_time.push_back($realtime);
      record_kind.push_back("state");
      record_state.push_back({qualified_reg, holdover_reg});
      record_edges.push_back(int'(gate_edges));
      state_seen = {qualified_reg, holdover_reg};
    end
    if (qualify_event || range_event || loss_event) begin
      record_time.push_back($realtime);
      record_kind.push_back(qualify_event ? "qualify_event" : range_event ? "range_event" : "loss_event");
      record_state.push_back({qualified_reg, holdover_reg});
      record_edges.push_back(int'(gate_edges));
    end
  end

  function automatic int records_after(input string kind, input realtime from);
    int count;
    count = 0;
    foreach (record_time[n]) if (record_time[n] > from && (kind == "any" || record_kind[n] == kind)) count++;
    return count;
  endfunction

  // the records themselves, so that a failing run shows what happened
  task automatic list_records(input realtime from, input int limit);
    int listed;
    listed = 0;
    foreach (record_time[n]) begin
      if (record_time[n] <= from) continue;
      if (listed == limit) begin
        $display("note  %0d more records", records_after("any", from) - limit);
        break;
      end
      $display("note  %10.3f us  gate %0d  %-13s  qualified %b holdover %b  last gate %0d edges",
               record_time[n] / 1.0e3, gates_before(record_time[n]), record_kind[n], record_state[n][1],
               record_state[n][0], record_edges[n]);
      listed++;
    end
  endtask

  function automatic int gates_before(input realtime at);
    int count;
    count = 0;
    foreach (gate_times[n]) if (gate_times[n] <= at) count++;
    return count;
  endfunction

  // gate counts seen after a time, as count:gates pairs
  function automatic string count_spread(input realtime from, output int outliers, input real expected);
    int spread[int];
    string text;
    outliers = 0;
    foreach (gate_times[n]) begin
      if (gate_times[n] <= from) continue;
      if (spread.exists(gate_counts[n])) spread[gate_counts[n]]++;
      else spread[gate_counts[n]] = 1;
      if (real'(gate_counts[n]) < expected - 2.0 || real'(gate_counts[n]) > expected + 2.0) outliers++;
    end
    text = "";
    foreach (spread[count]) text = {text, $sformatf(" %0d:%0d", count, spread[count])};
    return text;
  endfunction

  // flag edges
  realtime holdover_reg_rise = 0.0;
  realtime holdover_rise = 0.0;
  realtime loss_event_time = 0.0;
  always @(posedge holdover_reg) holdover_reg_rise = $realtime;
  always @(posedge holdover) holdover_rise = $realtime;
  always @(posedge clk_reg) if (loss_event) loss_event_time = $realtime;

  function automatic real since(input realtime flagged, input realtime stopped);
    return flagged > stopped ? flagged - stopped : -1.0;
  endfunction

  // a stop, and the time to each loss flag
  task automatic stop_reference(input int mode, input real spacing,
                                output real reg_latency, output real core_latency, output real event_latency);
    realtime stopped;
    if (fault == "nostop") begin
      #(($urandom % 1000) * 1.0);
      stopped = $realtime;
    end else begin
      @(negedge term_ref);
      #(($urandom % 1000) * REF_PERIOD / 1000.0);
      stray_ns = spacing;
      reference_mode = mode;
      stopped = last_edge;
    end
    #(10.0e3);
    reg_latency = since(holdover_reg_rise, stopped);
    core_latency = since(holdover_rise, stopped);
    event_latency = since(loss_event_time, stopped);
  endtask

  task automatic restore_reference(input real ppm, output real latency);
    realtime returned;
    reference_ppm = ppm;
    reference_mode = RUNNING;
    @(posedge term_ref);
    returned = $realtime;
    latency = -1.0;
    repeat (3 * gate_length) begin
      @(posedge clk_reg);
      if (qualified_reg === 1'b1 && holdover_reg === 1'b0 && ref_qualified === 1'b1 && holdover === 1'b0) begin
        latency = $realtime - returned;
        break;
      end
    end
  endtask

  initial begin
    real reg_latency, core_latency, event_latency, latency;
    real worst_reg, worst_core, worst_event, worst_return, qualify_limit, best_reg;
    realtime released;
    int late, missing, slow_returns;

    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("gates=%d", gates_per_offset));
    void'($value$plusargs("stops=%d", stops));
    void'($value$plusargs("fault=%s", fault));
    void'($value$plusargs("part=%s", part));
    void'($value$plusargs("ppm=%f", part_ppm));
    void'($value$plusargs("expect=%s", verdict));
    void'($urandom(seed));
    $display("part %s, seed %0d, fault %s, band %0d to %0d edges per gate of %0d reg cycles",
             part, seed, fault, band_min, band_max, gate_length);
    qualify_limit = 2.0 * real'(gate_length) * REG_PERIOD + 1.0e3;

    // start-up, at the run's offset when it settles from power-up
    reference_ppm = part == "settle" ? part_ppm : 0.0;
    reference_mode = RUNNING;
    #(200.0);
    @(negedge clk_reg) rst_reg = '0;
    released = $realtime;
    watching = 1'b1;
    @(negedge clk_core) rst_core = '0;
    @(negedge term_ref) rst_ref = '0;
    if (part != "settle") begin
      repeat (4 * gate_length) begin
        @(posedge clk_reg);
        if (qualified_reg === 1'b1 && ref_qualified === 1'b1) break;
      end
      report("qualified after reset", qualified_reg === 1'b1 && ref_qualified === 1'b1 && !holdover,
             $sformatf("at %0.1f us", $realtime / 1.0e3));
    end

    report("known part", part == "loss" || part == "range" || part == "settle" || part == "drift"
           || (part == "gates" && (verdict == "accept" || verdict == "reject")),
           $sformatf("%s %s", part, part == "gates" ? verdict : ""));

    // one constant offset from power-up
    if (part == "settle") begin
      real offset_edges, expected;
      realtime first_gate, settled, last_change;
      int state_changes, qualifies, ranges, losses, outliers, early, settled_gate;
      bit start_ok, class_ok;
      string spread, rule;

      offset_edges = GATE_EDGES * part_ppm * 1.0e-6;
      expected = GATE_EDGES + offset_edges;
      if (offset_edges < 0.0) offset_edges = -offset_edges;
      wait_gates(1);
      @(negedge clk_reg);
      first_gate = gate_times[0];
      wait_gates(gates_per_offset);
      #(10.0 * REG_PERIOD);

      state_changes = records_after("state", released);
      qualifies = records_after("qualify_event", released);
      ranges = records_after("range_event", released);
      losses = records_after("loss_event", released);
      last_change = 0.0;
      foreach (record_time[n]) if (record_kind[n] == "state") last_change = record_time[n];

      // the state settles at the first gate, at power-up or at the first qualification. Between
      // 266 and 1,333 ppm the first gate in the band can come at any time, so no fixed time is used.
      if (offset_edges <= ALWAYS_KEPT_EDGES) begin
        settled = first_gate;
        rule = "qualified by the first gate";
      end else if (offset_edges > NEVER_QUALIFIED_EDGES) begin
        settled = released;
        rule = "never qualified";
      end else begin
        settled = released;
        foreach (record_time[n]) if (record_kind[n] == "qualify_event") begin
          settled = record_time[n];
          break;
        end
        rule = "either state";
      end
      settled_gate = gates_before(settled);

      // up to the settling point only the qualification itself may be seen
      early = 0;
      start_ok = 1'b1;
      foreach (record_time[n]) if (record_time[n] <= settled) begin
        early++;
        if (record_time[n] != settled || !(record_kind[n] == "qualify_event"
            || (record_kind[n] == "state" && record_state[n] == 2'b10))) start_ok = 1'b0;
      end
      start_ok = start_ok && (early == 0 || early == 2);

      if (offset_edges <= ALWAYS_KEPT_EDGES)
        class_ok = early == 2 && qualified_reg && !holdover_reg;
      else if (offset_edges > NEVER_QUALIFIED_EDGES)
        class_ok = qualifies == 0 && !qualified_reg && !holdover_reg;
      else
        class_ok = 1'b1;

      list_records(released, 20);
      spread = count_spread(first_gate - 1.0, outliers, expected);
      report($sformatf("%0.0f ppm no loss or range event at a constant offset", part_ppm),
             losses == 0 && ranges == 0,
             $sformatf("%0d loss_event, %0d range_event", losses, ranges));
      report($sformatf("%0.0f ppm no change of state after settling", part_ppm),
             start_ok && records_after("any", settled) == 0,
             $sformatf("%0d state changes, %0d qualify_event, settled at %0.1f us (gate %0d), last change at %0.1f us, %0d gates after the first",
                       state_changes, qualifies, settled / 1.0e3, settled_gate, last_change / 1.0e3,
                       gates_before($realtime) - 1));
      report($sformatf("%0.0f ppm settled state allowed, %s", part_ppm, rule), class_ok,
             $sformatf("true count %0.3f edges from %0.0f, qualified %b holdover %b", offset_edges, GATE_EDGES,
                       qualified_reg, holdover_reg));
      report($sformatf("%0.0f ppm count within 2 edges of %0.3f", part_ppm, expected), outliers == 0,
             $sformatf("edges:gates%s", spread));
      report($sformatf("%0.0f ppm core state follows reg", part_ppm),
             ref_qualified === qualified_reg && holdover === holdover_reg,
             $sformatf("core qualified %b holdover %b", ref_qualified, holdover));
    end

    // a reference qualified at 0 ppm stepped to a constant offset
    if (part == "drift") begin
      real offset_edges;
      realtime stepped, whole_gate_end, declared;
      int qualifies, ranges, losses, state_changes, later, step_gate;
      bit kept_before, declared_once;
      string rule;

      offset_edges = GATE_EDGES * part_ppm * 1.0e-6;
      if (offset_edges < 0.0) offset_edges = -offset_edges;
      wait_gates(4);
      #(real'($urandom % 50000));
      @(negedge clk_reg);
      kept_before = qualified_reg && !holdover_reg && records_after("any", gate_times[0]) == 0;
      stepped = $realtime;
      step_gate = gates_before(stepped);
      reference_ppm = part_ppm;
      wait_gates(gates_per_offset);
      #(10.0 * REG_PERIOD);

      qualifies = records_after("qualify_event", stepped);
      ranges = records_after("range_event", stepped);
      losses = records_after("loss_event", stepped);
      state_changes = records_after("state", stepped);
      declared = 0.0;
      foreach (record_time[n]) if (record_time[n] > stepped && record_kind[n] == "range_event") begin
        declared = record_time[n];
        break;
      end

      // the gate that holds the step ends first, and the next one lies wholly beyond it
      whole_gate_end = gate_times[step_gate + 1];
      later = declared > 0.0 ? records_after("any", declared) : 0;
      declared_once = ranges == 1 && state_changes == 1 && later == 0 && holdover_reg && !qualified_reg;

      list_records(released, 20);
      report($sformatf("qualified at 0 ppm until the step to %0.0f ppm", part_ppm), kept_before,
             $sformatf("step at %0.1f us in gate %0d", stepped / 1.0e3, step_gate + 1));
      report($sformatf("%0.0f ppm no loss after the step", part_ppm), losses == 0,
             $sformatf("%0d loss_event", losses));
      if (offset_edges > ALWAYS_DECLARED_EDGES) begin
        rule = "declared by the first gate wholly beyond the offset";
        report($sformatf("%0.0f ppm %s", part_ppm, rule),
               declared_once && declared <= whole_gate_end && declared - stepped <= 2.0 * real'(gate_length) * REG_PERIOD + 100.0,
               $sformatf("%0d range_event, %0d state changes, declared %0.2f us after the step, that gate ended %0.2f us after it",
                         ranges, state_changes, declared > 0.0 ? (declared - stepped) / 1.0e3 : -1.0,
                         (whole_gate_end - stepped) / 1.0e3));
        report($sformatf("%0.0f ppm never qualified again", part_ppm), qualifies == 0 && later == 0,
               $sformatf("%0d qualify_event, %0d changes after the declaration, %0d gates after the step",
                         qualifies, later, gates_before($realtime) - step_gate));
      end else if (offset_edges <= NEVER_QUALIFIED_EDGES) begin
        rule = "stays qualified";
        report($sformatf("%0.0f ppm %s", part_ppm, rule),
               records_after("any", stepped) == 0 && qualified_reg && !holdover_reg,
               $sformatf("%0d state changes, %0d range_event, %0d qualify_event over %0d gates after the step",
                         state_changes, ranges, qualifies, gates_before($realtime) - step_gate));
      end else begin
        rule = "declared at most once and not qualified again";
        report($sformatf("%0.0f ppm %s", part_ppm, rule),
               qualifies == 0 && ranges <= 1 && state_changes == ranges && later == 0,
               $sformatf("%0d range_event, %0d state changes, %0d qualify_event", ranges, state_changes, qualifies));
      end
      report($sformatf("%0.0f ppm core state follows reg", part_ppm),
             ref_qualified === qualified_reg && holdover === holdover_reg,
             $sformatf("core qualified %b holdover %b", ref_qualified, holdover));
    end

    // acceptance over many gates
    if (part == "gates" && verdict == "accept") begin
      sweeping = 1'b1;
      gate_run(part_ppm, 1'b1);
    end

    // far off frequency after a loss, never qualified
    if (part == "gates" && verdict == "reject") begin
      int qualified_cycles;
      stop_reference(STOPPED, 0.0, reg_latency, core_latency, event_latency);
      reference_ppm = stimulus(part_ppm, 1'b0);
      reference_mode = RUNNING;
      sweeping = 1'b1;
      qualified_cycles = 0;
      fork
        gate_run(part_ppm, 1'b0);
        forever begin
          @(posedge clk_reg);
          if (qualified_reg || ref_qualified || !holdover_reg) qualified_cycles++;
        end
      join_any
      disable fork;
      report($sformatf("%0.0f ppm never qualified after a loss", part_ppm), qualified_cycles == 0,
             $sformatf("%0d cycles qualified or out of holdover", qualified_cycles));
      restore_reference(0.0, latency);
      report($sformatf("requalified at 0 ppm after %0.0f ppm", part_ppm),
             latency >= 0.0 && latency <= qualify_limit, $sformatf("%0.2f us", latency / 1.0e3));
    end

    // a qualified reference that drifts out of the tracking range
    if (part == "range") begin
      localparam real RAMP_RATE = 4.0;
      localparam real KEPT_PPM = 1333.0;
      localparam real REJECTED_PPM = 2400.0;
      int losses_before, qualified_cycles, pulse_cycles;
      realtime rejected_time;
      bit ramp_done;
      real target;
      losses_before = loss_events;
      target = fault == "noramp" ? 0.0 : part_ppm;
      rejected_time = 0.0;
      ramp_done = 1'b0;
      pulse_cycles = 0;
      fork
        begin
          ramp(target, RAMP_RATE);
          ramp_done = 1'b1;
        end
        while (!ramp_done) begin
          @(posedge clk_reg);
          if (range_event) pulse_cycles++;
          if (rejected_time == 0.0 && (reference_ppm >= REJECTED_PPM || reference_ppm <= -REJECTED_PPM))
            rejected_time = $realtime;
        end
      join
      wait_gates(3);
      report($sformatf("ramp to %0.0f ppm declared out of range once", part_ppm),
             range_events == 1 && pulse_cycles == 1 && loss_events == losses_before,
             $sformatf("%0d declarations, %0d pulse cycles, %0d losses", range_events, pulse_cycles,
                       loss_events - losses_before));
      report("declared beyond the offset that is never declared",
             range_events == 1 && (range_ppm > KEPT_PPM || range_ppm < -KEPT_PPM),
             $sformatf("at %0.0f ppm", range_ppm));
      report("declared within two gates of the offset that is always declared",
             range_events == 1 && rejected_time > 0.0
             && range_time <= rejected_time + 2.0 * real'(gate_length) * REG_PERIOD + 1.0e3,
             $sformatf("%0.1f us after %0.0f ppm was reached", (range_time - rejected_time) / 1.0e3,
                       REJECTED_PPM));
      report("holdover in reg and core after the declaration",
             holdover_reg && !qualified_reg && holdover && !ref_qualified,
             $sformatf("reg holdover %b qualified %b, core holdover %b qualified %b", holdover_reg,
                       qualified_reg, holdover, ref_qualified));

      qualified_cycles = 0;
      repeat (10 * gate_length) begin
        @(posedge clk_reg);
        if (qualified_reg || ref_qualified || !holdover_reg) qualified_cycles++;
      end
      report($sformatf("never requalified at %0.0f ppm", part_ppm), qualified_cycles == 0,
             $sformatf("%0d cycles qualified or out of holdover", qualified_cycles));

      restore_reference(0.0, latency);
      report("requalified at 0 ppm after out of range",
             latency >= 0.0 && latency <= qualify_limit && range_events == 1,
             $sformatf("%0.2f us", latency / 1.0e3));
    end

    if (part == "loss") begin
      // clean stops at random phase, each followed by a return
      worst_reg = 0.0;
      worst_core = 0.0;
      worst_event = 0.0;
      worst_return = 0.0;
      best_reg = 1.0e9;
      late = 0;
      missing = 0;
      slow_returns = 0;
      for (int n = 0; n < stops; n++) begin
        #(($urandom % 20000) * 1.0);
        stop_reference(STOPPED, 0.0, reg_latency, core_latency, event_latency);
        if (reg_latency < 0.0 || core_latency < 0.0 || event_latency < 0.0) missing++;
        else if (reg_latency > 2000.0 + LOSS_ALLOWANCE_REG || event_latency > 2000.0 + LOSS_ALLOWANCE_REG ||
                 core_latency > 2000.0 + LOSS_ALLOWANCE_CORE) late++;
        if (reg_latency > worst_reg) worst_reg = reg_latency;
        if (reg_latency >= 0.0 && reg_latency < best_reg) best_reg = reg_latency;
        if (core_latency > worst_core) worst_core = core_latency;
        if (event_latency > worst_event) worst_event = event_latency;
        restore_reference(0.0, latency);
        if (latency < 0.0 || latency > qualify_limit) slow_returns++;
        if (latency > worst_return) worst_return = latency;
      end
      report("clean stop declared within 2 us plus allowance", missing == 0 && late == 0,
             $sformatf("%0d stops, %0d missed, %0d late, worst %0.1f ns reg, %0.1f ns loss_event, %0.1f ns core, earliest %0.1f ns reg",
                       stops, missing, late, worst_reg, worst_event, worst_core, best_reg));
      report("requalified within two gates of return", slow_returns == 0,
             $sformatf("%0d slow or missing, worst %0.2f us", slow_returns, worst_return / 1.0e3));

      // a failed reference that still gives stray edges
      foreach (stray_spacings[s]) begin
        int held;
        worst_reg = 0.0;
        worst_core = 0.0;
        missing = 0;
        late = 0;
        held = 0;
        for (int n = 0; n < 5; n++) begin
          int qualified_cycles, released_cycles;
          stop_reference(STRAY, stray_spacings[s], reg_latency, core_latency, event_latency);
          if (reg_latency < 0.0 || core_latency < 0.0) missing++;
          else if (reg_latency > 2.0 * real'(window_length) * REG_PERIOD + LOSS_ALLOWANCE_REG ||
                   core_latency > 2.0 * real'(window_length) * REG_PERIOD + LOSS_ALLOWANCE_CORE) late++;
          if (reg_latency > worst_reg) worst_reg = reg_latency;
          if (core_latency > worst_core) worst_core = core_latency;

          // stays in holdover over two whole gates of stray edges
          qualified_cycles = 0;
          released_cycles = 0;
          repeat (2 * gate_length + 100) begin
            @(posedge clk_reg);
            if (qualified_reg) qualified_cycles++;
            if (!holdover_reg || !holdover) released_cycles++;
          end
          if (qualified_cycles == 0 && released_cycles == 0) held++;
          restore_reference(0.0, latency);
        end
        report($sformatf("stray edge every %0.1f us declared lost", stray_spacings[s] / 1.0e3),
               missing == 0 && late == 0,
               $sformatf("5 failures, %0d missed, %0d late, worst %0.1f ns reg, %0.1f ns core, limit two windows",
                         missing, late, worst_reg, worst_core));
        report($sformatf("stray edge every %0.1f us holds over", stray_spacings[s] / 1.0e3), held == 5,
               $sformatf("%0d of 5 held for two gates", held));
      end

      // gaps shorter than 2 us, recorded but not judged
      foreach (gap_lengths[g]) begin
        int declared;
        declared = 0;
        for (int n = 0; n < 5; n++) begin
          realtime stopped;
          @(negedge term_ref);
          #(($urandom % 1000) * REF_PERIOD / 1000.0);
          reference_mode = STOPPED;
          stopped = last_edge;
          #(gap_lengths[g]);
          reference_mode = RUNNING;
          #(5.0e3);
          if (holdover_reg_rise > stopped) declared++;
          restore_reference(0.0, latency);
        end
        $display("note  gap of %0.1f us without edges declared lost in %0d of 5 cases", gap_lengths[g] / 1.0e3, declared);
      end
    end

    report("no voter disagreement", error_cycles == 0, $sformatf("%0d core cycles with tmr_err", error_cycles));

    $display("simulated %0.1f us", $realtime / 1.0e3);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "ref_monitor_tb failed");
    $finish;
  end

endmodule
