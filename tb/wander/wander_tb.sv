`timescale 1ns/1fs

module wander_tb;

  import wander_pkg::*;
  import desync_pkg::*;

`ifdef WANDER_ENGINE
  localparam bit ENGINE_RULE = 1'b1;
`else
  localparam bit ENGINE_RULE = 1'b0;
`endif

  // far-end desynchronizer as the demultiplexer model sets it up
  localparam real DESYNC_BANDWIDTH_HZ = 10.0;
  localparam real DESYNC_ACQUIRE_HZ = 1000.0;
  localparam real DESYNC_DAMPING = 0.707;
  localparam real MTIE_WINDOW_S [WINDOWS] = '{20.0e-6, 100.0e-6, 1.0e-3, 10.0e-3};

  // reference outage, worst-case figures of the holdover sequence
  localparam real LOSS_DELAY_NS = 1920.0;
  localparam real RETURN_DELAY_NS = 52100.0 + 22200.0;

  // tributary LOS, as seen by the loop in core
  localparam real LOS_ASSERT_NS = 260.0 / 0.15 + 2.0 * CORE_NS;
  localparam real LOS_RELEASE_NS = 4.0 / 0.15 + 2.0 * CORE_NS;

  localparam real CLK_NS = CORE_NS;
  localparam real WRITE_DELAY_NS = 40.0;
  localparam int  RTL_MIN_UPDATES = 300;
  localparam int  RTL_TIMEOUT = 80;

  int passed = 0;
  int failed = 0;

  function automatic void report(input string name, input bit ok, input string detail = "");
    if (ok) passed++;
    else failed++;
    $display("%0s  %0s  %0s", ok ? "pass" : "FAIL", name, detail);
  endfunction

  // case settings
  string name = "nominal";
  real offset_ppm = 0.0;
  real drift_ppm_per_ms = 0.0;
  real drift_limit_ppm = 100.0;
  real osc_ppm = -20.0;
  real ref_ppm = 15.0;
  real run_s = 1.5;
  real outage_at_s = -1.0;
  real outage_us = 0.0;
  real los_at_s = -1.0;
  real los_us = 0.0;
  real recovery_s = 0.3;
  real step_at_s = -1.0;
  real step_ppm = 0.0;
  real tolerance_ui = 64.0;
  longint kp = longint'(loop_pkg::TRIB_KP);
  longint ki = longint'(loop_pkg::TRIB_KI);
  longint slew = longint'(loop_pkg::TRIB_SLEW);
  longint rtl_updates = -1;
  int  model_fault = 0;

  // analysis switches, each removes one contribution from the bench arithmetic
  bit  fill_exact = 1'b0;
  bit  sample_uniform = 1'b0;
  bit  latch_uniform = 1'b0;
  bit  feed_nominal = 1'b0;
  bit  feed_unfiltered = 1'b0;
  int  rate_filter_log2 = RATE_FILTER_LOG2;
  int  duration_filter_log2 = DURATION_FILTER_LOG2;

  // loop under comparison
  logic clk = 1'b0;
  always #(CLK_NS / 2.0) clk = ~clk;

  logic [2:0]  rst = '1;
  logic        start = 1'b0;
  logic [17:0] rtl_rate = '0;
  logic        rtl_rate_valid = 1'b0;
  logic [15:0] rtl_duration = '0;
  logic [10:0] rtl_fill = '0;
  logic        rtl_hold = 1'b1;
  logic [17:0] rtl_kp, rtl_ki;
  logic [15:0] rtl_slew;
  logic [8:0]  rtl_cm;
  logic [2:0]  rtl_frac;
  logic        rtl_done;
  logic        rtl_err;

  logic [2:0][24:0] rtl_target, rtl_integral;

`ifdef WANDER_ENGINE
  // loop 0 of one engine, the other three loops see the same inputs
  logic [2:0][loop_pkg::TRIB_STATE_W-1:0] state_all;
  logic [2:0][loop_pkg::TRIB_STAGE_W-1:0] staging;
  logic [2:0][loop_pkg::STEP_W-1:0] step;
  logic [2:0][3:0][11:0] results;
  logic [17:0] held_rate = 18'(RATE_NOMINAL);

  // the rate register of rate capture keeps the last valid rate
  always @(posedge start)
    if (rtl_rate_valid) held_rate = rtl_rate;

  trib_engine #(.CONT_WORDS(CONT_WORDS), .RATE_GATE_LOG2(GATE_LOG2)) u_engine (
    .clk(clk), .state_all(state_all), .fill({12{rtl_fill}}), .rate({12{held_rate}}),
    .hold({12{rtl_hold}}), .duration({3{rtl_duration}}),
    .kp({3{rtl_kp}}), .ki({3{rtl_ki}}), .slew({3{rtl_slew}}), .staging(staging)
  );

  for (genvar k = 0; k < 3; k++) begin : copy
    loop_pkg::trib_record_t record;

    loop_copy #(
      .STAGE_W(loop_pkg::TRIB_STAGE_W), .RECORD_W(loop_pkg::TRIB_RECORD_W), .PASS_LAST(loop_pkg::TRIB_PASS_LAST),
      .INIT(loop_pkg::trib_state_init(CONT_WORDS))
    ) u_copy (
      .clk(clk), .rst(rst[k]), .start(start), .state_all(state_all), .staging(staging[k]),
      .state_own(state_all[k]), .step(step[k]), .results(results[k])
    );

    assign record = state_all[k][loop_pkg::STEP_W +: loop_pkg::TRIB_RECORD_W];
    assign rtl_target[k] = record.target;
    assign rtl_integral[k] = record.integral;
  end

  assign rtl_cm = results[0][0][11:3];
  assign rtl_frac = results[0][0][2:0];
  assign rtl_done = step[0] == loop_pkg::STEP_DONE;
  assign rtl_err = state_all[0] != state_all[1] || state_all[0] != state_all[2];
`else
  trib_loop #(.SLOT_POS(SLOT_POS), .RATE_GATE_LOG2(GATE_LOG2)) u_loop (
    .clk(clk), .rst(rst), .start(start),
    .rate(rtl_rate_valid ? rtl_rate : 18'(RATE_NOMINAL)),
    .duration(rtl_duration), .fill(rtl_fill), .hold(rtl_hold),
    .kp(rtl_kp), .ki(rtl_ki), .slew(rtl_slew),
    .cm(rtl_cm), .frac(rtl_frac), .done(rtl_done), .tmr_err(rtl_err)
  );

  assign rtl_target = u_loop.state_target;
  assign rtl_integral = u_loop.state_integral;
`endif

  task automatic rtl_update(input loop_input_t in, output bit timed_out);
    int cycles;
    @(negedge clk);
    rtl_fill = 11'(in.fill);
    rtl_rate = 18'(in.rate);
    rtl_rate_valid = in.rate_valid;
    rtl_duration = 16'(in.duration);
    rtl_hold = in.hold;
    rtl_kp = 18'(in.kp);
    rtl_ki = 18'(in.ki);
    rtl_slew = 16'(in.slew);
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    cycles = 0;
    while (!rtl_done && cycles < RTL_TIMEOUT) begin
      @(negedge clk);
      cycles++;
    end
    timed_out = !rtl_done;
  endtask

  // statistics of one stretch of the run
  typedef struct {
    string  label;
    real    from_s;
    real    to_s;
    longint samples;
    real    pp;
    real    rms;
    real    mtie [WINDOWS];
    bit     mtie_done [WINDOWS];
    bit     checked;
  } stretch_t;

  stretch_t stretches[$];

  // output phase of the desynchronizer against the tributary itself
  extreme_window output_windows [WINDOWS];
  real    output_min;
  real    output_max;
  longint output_samples = 0;

  function automatic void output_sample(real time_s, real phase_ui);
    if (output_samples == 0 || phase_ui < output_min) output_min = phase_ui;
    if (output_samples == 0 || phase_ui > output_max) output_max = phase_ui;
    output_samples++;
    for (int w = 0; w < WINDOWS; w++) output_windows[w].add(time_s, phase_ui);
  endfunction

  function automatic stretch_t output_stretch(real from_s, real to_s);
    stretch_t result;
    result.label = "output";
    result.from_s = from_s;
    result.to_s = to_s;
    result.samples = output_samples;
    result.pp = output_max - output_min;
    result.rms = 0.0;
    for (int w = 0; w < WINDOWS; w++) begin
      result.mtie[w] = output_windows[w].worst;
      result.mtie_done[w] = output_windows[w].complete();
    end
    result.checked = 1'b0;
    return result;
  endfunction

  function automatic stretch_t capture(desync_loop loop, string label, real from_s, real to_s, bit checked);
    stretch_t result;
    result.label = label;
    result.from_s = from_s;
    result.to_s = to_s;
    result.samples = loop.samples;
    result.pp = loop.peak_to_peak();
    result.rms = loop.rms();
    for (int w = 0; w < WINDOWS; w++) begin
      result.mtie[w] = loop.mtie(w);
      result.mtie_done[w] = loop.mtie_complete(w);
    end
    result.checked = checked;
    return result;
  endfunction

  function automatic void print_stretch(stretch_t s);
    string line;
    line = $sformatf("  %-9s %7.3f %7.3f %8d %8.2f %7.2f", s.label, s.from_s, s.to_s, s.samples, s.pp, s.rms);
    for (int w = 0; w < WINDOWS; w++)
      line = {line, s.mtie_done[w] ? $sformatf(" %10.2f", s.mtie[w]) : "        n/a"};
    $display("%s", line);
  endfunction

  initial begin
    tributary    source;
    outer_map    map;
    desync_loop  mapped;
    desync_loop  reference;
    loop_state_t state;
    loop_state_t next;
    loop_input_t in;
    real    run_ns;
    real    loss_at_ns;
    real    payload_at_ns;
    real    hold_from_ns;
    real    hold_to_ns;
    real    event_from_ns;
    real    event_to_ns;
    real    drained_ns;
    longint hold_updates;
    real    walk_ns;
    real    latch_ns;
    real    pop_ns;
    real    far_ns;
    real    far_first_ns;
    real    walk_first_ns;
    real    frame_ns;
    real    stretch_from;
    real    last_far_s;
    longint ticks;
    longint last_ticks;
    longint gate;
    longint written;
    longint read_total;
    longint phase_words;
    longint updates;
    longint compared;
    longint mismatches;
    longint overflows;
    int     stage;
    int     cm_now;
    int     frac_now;
    longint fill_raw;
    longint fill_min;
    longint fill_max;
    longint settled_min;
    longint settled_max;
    int     cm_min;
    int     cm_max;
    bit     timed_out;
    string  line;

    void'($value$plusargs("name=%s", name));
    void'($value$plusargs("offset_ppm=%f", offset_ppm));
    void'($value$plusargs("drift_ppm_per_ms=%f", drift_ppm_per_ms));
    void'($value$plusargs("drift_limit_ppm=%f", drift_limit_ppm));
    void'($value$plusargs("osc_ppm=%f", osc_ppm));
    void'($value$plusargs("ref_ppm=%f", ref_ppm));
    void'($value$plusargs("run_s=%f", run_s));
    void'($value$plusargs("outage_at_s=%f", outage_at_s));
    void'($value$plusargs("los_at_s=%f", los_at_s));
    void'($value$plusargs("los_us=%f", los_us));
    void'($value$plusargs("outage_us=%f", outage_us));
    void'($value$plusargs("recovery_s=%f", recovery_s));
    void'($value$plusargs("tolerance_ui=%f", tolerance_ui));
    void'($value$plusargs("kp=%d", kp));
    void'($value$plusargs("ki=%d", ki));
    void'($value$plusargs("slew=%d", slew));
    void'($value$plusargs("rtl_updates=%d", rtl_updates));
    void'($value$plusargs("model_fault=%d", model_fault));
    void'($value$plusargs("fill_exact=%d", fill_exact));
    void'($value$plusargs("sample_uniform=%d", sample_uniform));
    void'($value$plusargs("latch_uniform=%d", latch_uniform));
    void'($value$plusargs("feed_nominal=%d", feed_nominal));
    void'($value$plusargs("feed_unfiltered=%d", feed_unfiltered));
    void'($value$plusargs("rate_filter_log2=%d", rate_filter_log2));
    void'($value$plusargs("duration_filter_log2=%d", duration_filter_log2));
    void'($value$plusargs("step_at_s=%f", step_at_s));
    void'($value$plusargs("step_ppm=%f", step_ppm));

    run_ns = run_s * 1.0e9;
    frame_ns = real'(DURATION_NOMINAL) * TICK_NS / (1.0 + osc_ppm * 1.0e-6);
    loss_at_ns = -1.0;
    payload_at_ns = -1.0;
    if (outage_at_s >= 0.0) begin
      loss_at_ns = outage_at_s * 1.0e9 + LOSS_DELAY_NS;
      payload_at_ns = outage_at_s * 1.0e9 + outage_us * 1.0e3 + RETURN_DELAY_NS;
    end
    hold_from_ns = -1.0;
    hold_to_ns = -1.0;
    if (los_at_s >= 0.0) begin
      hold_from_ns = los_at_s * 1.0e9 + LOS_ASSERT_NS;
      hold_to_ns = los_at_s * 1.0e9 + los_us * 1.0e3 + LOS_RELEASE_NS;
    end
    event_from_ns = outage_at_s >= 0.0 ? loss_at_ns : hold_from_ns;
    event_to_ns = outage_at_s >= 0.0 ? payload_at_ns : hold_to_ns;

    $display("case %0s: tributary %0.1f ppm, drift %0.2f ppm/ms within %0.0f ppm, oscillator %0.1f ppm, term_ref %0.1f ppm",
             name, offset_ppm, drift_ppm_per_ms, drift_limit_ppm, osc_ppm, ref_ppm);
    $display("  %0.3f s, %0s rule, kp %0d, ki %0d, slew %0d, tolerance %0.1f UI p-p", run_s,
             ENGINE_RULE ? "engine" : "trib_loop", kp, ki, slew, tolerance_ui);
    if (fill_exact || sample_uniform || latch_uniform || feed_nominal || feed_unfiltered
        || rate_filter_log2 != RATE_FILTER_LOG2 || duration_filter_log2 != DURATION_FILTER_LOG2)
      $display({"  analysis: fill exact %0d, far-end samples uniform %0d, latch uniform %0d, nominal feed-forward %0d, ",
                "unfiltered feed-forward %0d, rate filter 2^%0d, duration filter 2^%0d"},
               fill_exact, sample_uniform, latch_uniform, feed_nominal, feed_unfiltered, rate_filter_log2,
               duration_filter_log2);
    if (step_at_s >= 0.0)
      $display("  tributary offset steps by %0.1f ppm at %0.3f s", step_ppm, step_at_s);
    if (outage_at_s >= 0.0)
      $display("  reference outage of %0.1f us at %0.3f s, idle from %0.3f us to %0.3f us", outage_us, outage_at_s,
               loss_at_ns / 1.0e3, payload_at_ns / 1.0e3);
    if (los_at_s >= 0.0)
      $display("  tributary LOS of %0.1f us at %0.3f s, loop held from %0.3f us to %0.3f us", los_us, los_at_s,
               hold_from_ns / 1.0e3, hold_to_ns / 1.0e3);

    source = new(offset_ppm, drift_ppm_per_ms, drift_limit_ppm, step_at_s * 1.0e9, step_ppm);
    map = new(osc_ppm, ref_ppm, loss_at_ns, payload_at_ns);
    mapped = new(DESYNC_BANDWIDTH_HZ, DESYNC_ACQUIRE_HZ, DESYNC_DAMPING, TRIB_BPS / 32.0, tolerance_ui, MTIE_WINDOW_S);
    reference = new(DESYNC_BANDWIDTH_HZ, DESYNC_ACQUIRE_HZ, DESYNC_DAMPING, TRIB_BPS / 32.0, tolerance_ui,
                    MTIE_WINDOW_S);
    state = loop_reset(ENGINE_RULE, rate_filter_log2, duration_filter_log2);
    for (int w = 0; w < WINDOWS; w++) output_windows[w] = new(MTIE_WINDOW_S[w]);

    repeat (3) @(posedge clk);
    #0.1;
    rst = '0;
    repeat (3) @(posedge clk);

    cm_now = 0;
    frac_now = 0;
    read_total = 0;
    phase_words = 0;
    last_ticks = 0;
    updates = 0;
    compared = 0;
    mismatches = 0;
    overflows = 0;
    fill_min = STORE_DEPTH;
    fill_max = 0;
    settled_min = STORE_DEPTH;
    settled_max = 0;
    cm_min = SLOT_POS;
    cm_max = 0;
    stage = 0;
    stretch_from = 0.0;
    last_far_s = 0.0;
    drained_ns = -1.0;
    hold_updates = 0;

    for (longint n = 0; ; n++) begin
      // walker reaches word 0 of frame n, PREFETCH words ahead of the framer
      if (n == 0) walk_ns = 0.0;
      else begin
        map.word_time(longint'(CONT_WORDS) * n - longint'(PREFETCH), pop_ns, far_ns);
        walk_ns = pop_ns + CORE_NS;
      end
      if (walk_ns > run_ns) break;
      if (latch_uniform && n == 1) walk_first_ns = walk_ns;
      if (latch_uniform && n > 1) walk_ns = walk_first_ns + real'(n - 1) * frame_ns;
      latch_ns = walk_ns + CORE_NS;

      // loop inputs at the latch cycle
      ticks = map.local_ticks(walk_ns);
      in.duration = n == 0 ? 0 : (ticks - last_ticks > 65535 ? 65535 : ticks - last_ticks);
      last_ticks = ticks;

      written = longint'($floor(source.bits_at(latch_ns - WRITE_DELAY_NS) / 32.0));
      fill_raw = written - read_total;
      if (fill_raw > STORE_DEPTH) overflows++;
      in.fill = fill_raw < 0 ? 0 : (fill_raw > STORE_DEPTH ? STORE_DEPTH : fill_raw);
      in.fill_exact = fill_exact;
      in.feed_nominal = feed_nominal;
      in.feed_unfiltered = feed_unfiltered;
      in.rate_log2 = rate_filter_log2;
      in.duration_log2 = duration_filter_log2;
      in.fill_bits = longint'($floor(source.bits_at(latch_ns - WRITE_DELAY_NS))) - 32 * read_total;
      if (n > 0 && fill_raw < fill_min) fill_min = fill_raw;
      if (fill_raw > fill_max) fill_max = fill_raw;
      if (mapped.settled && fill_raw < settled_min) settled_min = fill_raw;
      if (mapped.settled && fill_raw > settled_max) settled_max = fill_raw;

      gate = map.local_ticks(latch_ns) >> GATE_LOG2;
      in.rate_valid = gate >= 2;
      in.rate = RATE_NOMINAL;
      if (in.rate_valid) begin
        real gate_end_ns;
        real gate_start_ns;
        gate_end_ns = (real'(gate << GATE_LOG2) - map.tick_phase) * TICK_NS / (1.0 + osc_ppm * 1.0e-6);
        gate_start_ns = (real'((gate - 1) << GATE_LOG2) - map.tick_phase) * TICK_NS / (1.0 + osc_ppm * 1.0e-6);
        in.rate = longint'($floor(source.bits_at(gate_end_ns))) - longint'($floor(source.bits_at(gate_start_ns)));
      end
      in.hold = n == 0 || (latch_ns >= hold_from_ns && latch_ns < hold_to_ns);
      if (n > 0 && in.hold) hold_updates++;
      if (event_to_ns >= 0.0 && drained_ns < 0.0 && latch_ns > event_to_ns && fill_raw <= longint'(SETPOINT) + 2)
        drained_ns = latch_ns;
      in.kp = kp;
      in.ki = ki;
      in.slew = slew;

      // model update, and the same update in the RTL
      next = loop_update(ENGINE_RULE, in, state);
      if (model_fault != 0) begin
        loop_input_t changed;
        changed = in;
        changed.ki = ki + 1;
        next = loop_update(ENGINE_RULE, changed, state);
      end
      updates++;

      if (rtl_updates < 0 || n < rtl_updates) begin
        rtl_update(in, timed_out);
        compared++;
        if (timed_out || int'(rtl_cm) != next.cm || int'(rtl_frac) != next.frac
            || rtl_target[0] != 25'(next.target) || rtl_target[1] != 25'(next.target)
            || rtl_target[2] != 25'(next.target) || rtl_integral[0] != 25'(next.integral)) begin
          if (mismatches < 5)
            $display("  update %0d: RTL Cm %0d frac %0d target %0d integral %0d, model Cm %0d frac %0d target %0d integral %0d%0s",
                     n, rtl_cm, rtl_frac, rtl_target[0], $signed(rtl_integral[0]), next.cm, next.frac, next.target,
                     next.integral, timed_out ? ", no done strobe" : "");
          mismatches++;
        end
      end
      state = next;
      if (n > 0 && next.cm < cm_min) cm_min = next.cm;
      if (next.cm > cm_max) cm_max = next.cm;

      // frame n ends at the far end with the alignment word of frame n + 1
      read_total += longint'(cm_now);
      phase_words += longint'(cm_now);
      map.word_time(longint'(CONT_WORDS) * (n + 1), pop_ns, far_ns);
      if (sample_uniform) begin
        if (n == 0) far_first_ns = far_ns;
        far_ns = far_first_ns + real'(n) * frame_ns;
      end

      // stretches around an outage: before it, the hit and its recovery, after
      if (stage == 0 && mapped.settled) begin
        stage = 1;
        stretch_from = mapped.settle_time;
      end
      if (event_from_ns >= 0.0 && stage == 1 && far_ns >= event_from_ns) begin
        stretches.push_back(capture(mapped, "before", stretch_from, last_far_s, 1'b1));
        mapped.clear();
        stretch_from = last_far_s;
        stage = 2;
      end
      if (stage == 2 && far_ns >= event_to_ns + recovery_s * 1.0e9) begin
        stretches.push_back(capture(mapped, "outage", stretch_from, last_far_s, 1'b0));
        mapped.clear();
        stretch_from = last_far_s;
        stage = 3;
      end

      mapped.sample(far_ns * 1.0e-9, real'(phase_words) + real'(frac_now) / 8.0);
      reference.sample(far_ns * 1.0e-9, source.bits_at(far_ns) / 32.0);
      if (mapped.settled) output_sample(far_ns * 1.0e-9, 32.0 * (mapped.phase_out - source.bits_at(far_ns) / 32.0));
      last_far_s = far_ns * 1.0e-9;

      cm_now = next.cm;
      frac_now = next.frac;
    end

    if (stage != 0)
      stretches.push_back(capture(mapped, stage == 1 ? "whole" : (stage == 2 ? "outage" : "after"), stretch_from,
                                  last_far_s, stage != 2));

    // results
    $display("  %0d updates, %0d outer frames (%0d idle), Cm %0d to %0d", updates, map.frames.size(),
             map.idle_frames, cm_min, cm_max);
    $display("  fill %0d to %0d words over the run, %0d to %0d words once the desynchronizer settled",
             fill_min, fill_max, settled_min, settled_max);
    line = "  stretch      from_s    to_s  samples    pp_ui  rms_ui";
    for (int w = 0; w < WINDOWS; w++)
      line = {line, $sformatf(" %10s", $sformatf("mtie_%0dus", int'(MTIE_WINDOW_S[w] * 1.0e6)))};
    $display("%s", line);
    foreach (stretches[i]) print_stretch(stretches[i]);
    print_stretch(capture(reference, "source", reference.settle_time, last_far_s, 1'b0));
    print_stretch(output_stretch(mapped.settle_time, last_far_s));
    $display("  output offset %0.3f ppm, desynchronizer settled at %0.3f s", mapped.offset_ppm(TRIB_BPS),
             mapped.settle_time);
    if (event_from_ns >= 0.0)
      $display("  %0d held updates, fill back within 2 words of the setpoint %0.3f ms after the event ended",
               hold_updates, drained_ns < 0.0 ? -1.0 : (drained_ns - event_to_ns) / 1.0e6);

    report($sformatf("%0s desynchronizer settled", name), mapped.settled && stretches.size() != 0,
           $sformatf("at %0.3f s of %0.3f s", mapped.settle_time, run_s));
    foreach (stretches[i])
      if (stretches[i].checked)
        report($sformatf("%0s wander within tolerance, %0s", name, stretches[i].label),
               stretches[i].samples > 0 && stretches[i].pp <= tolerance_ui,
               $sformatf("%0.2f UI p-p over %0.3f s, tolerance %0.1f UI", stretches[i].pp,
                         stretches[i].to_s - stretches[i].from_s, tolerance_ui));
    report($sformatf("%0s store neither empty nor full", name), fill_min > 0 && overflows == 0,
           $sformatf("fill %0d to %0d words, %0d updates above %0d", fill_min, fill_max, overflows, STORE_DEPTH));
    report($sformatf("%0s loop agrees with the RTL", name), mismatches == 0 && compared >= longint'(RTL_MIN_UPDATES),
           $sformatf("%0d of %0d updates compared, %0d mismatches", compared, updates, mismatches));

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "wander check failed");
    $finish;
  end

endmodule
