`timescale 1ns/1fs

module tb_top #(
  parameter bit SHORT = 1'b1
);

  import corvina_pkg::*;
  import prbs_pkg::*;

  localparam int OUTER_WORDS = SHORT ? OUTER_WORDS_SHORT : OUTER_WORDS_FULL;
  localparam int CONT_WORDS = SHORT ? CONT_WORDS_SHORT : CONT_WORDS_FULL;
  localparam real BIT_NS = 1000.0 / 150.0;
  localparam real OSC_NS = 40.0;
  localparam real REF_NS = 1000.0 / 75.0;
  localparam real UI_NS = 1000.0 / 600.0;
  localparam real CORE_NS = 1000.0 / 93.75;

  `include "tb_paths.svh"

  // pins
  logic osc_25m = 1'b0;
  logic [N_TRIB-1:0] trib_in = '0;
  logic term_ref = 1'b0;
  wire [N_LANE-1:0] lane_out;
  wire fwd_clk_out;
  wire spi_sclk;
  wire spi_cs_n;
  wire spi_mosi;
  wire spi_miso;
  logic por_n = 1'b0;
  wire alarm_n;
  wire holdover_led;
  wire link_up;

  corvina_top #(.SHORT(SHORT)) dut (
    .osc_25m(osc_25m),
    .trib_in(trib_in),
    .term_ref(term_ref),
    .lane_out(lane_out),
    .fwd_clk_out(fwd_clk_out),
    .spi_sclk(spi_sclk),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .spi_miso(spi_miso),
    .por_n(por_n),
    .alarm_n(alarm_n),
    .holdover_led(holdover_led),
    .link_up(link_up)
  );

  // results
  int passed = 0;
  int failed = 0;

  function automatic void check(input string name, input bit ok, input string detail = "");
    if (ok) passed++;
    else failed++;
    $display("%0s  %0s  %0s", ok ? "pass" : "FAIL", name, detail);
  endfunction

  // options
  int unsigned seed = 1;
  real run_us = SHORT ? 400.0 : 10500.0;
  real settle_us = 150.0;
  longint min_bits = -1;
  real osc_ppm = 1.0e9;
  real ref_ppm = 1.0e9;
  real drift_ppm_per_ms = 40.0;
  int lane_skew_ui = 2;
  real por_us = 2.0;
  real outage_at_us = -1.0;
  real outage_us = 0.0;
  int outage_stray = 0;
  int outage_frame_word = -1;
  real hitless_us = 100.0;
  int upsets = 0;
  int upset_stride = 1;
  int upset_offset = 0;
  string upset_match = "";
  real upset_at_us = 200.0;
  real upset_spacing_ns = 500.0;
  real upset_window_ns = 400.0;
  string digest_out = "";
  string digest_in = "";
  string jc_flip = "";
  int jc_flip_lane = 0;
  int jc_flip_count = 4;
  real jc_flip_at_us = 200.0;
  int stats = SHORT ? 0 : 1;
  string fault = "";
  longint fault_bit = 15000;
  real stats_from_us = SHORT ? 150.0 : 6000.0;
  int ram_error_bits = 0;
  int ram_error_first = 0;
  int ram_error_count = -1;
  real ram_error_at_us = 200.0;
  real ref_ramp_at_us = -1.0;
  real ref_ramp_ppm_per_us = 20.0;
  real ref_ramp_to_ppm = 3200.0;
  int power_on_access = 0;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("run_us=%f", run_us));
    void'($value$plusargs("settle_us=%f", settle_us));
    void'($value$plusargs("min_bits=%d", min_bits));
    void'($value$plusargs("osc_ppm=%f", osc_ppm));
    void'($value$plusargs("ref_ppm=%f", ref_ppm));
    void'($value$plusargs("drift_ppm_per_ms=%f", drift_ppm_per_ms));
    void'($value$plusargs("lane_skew_ui=%d", lane_skew_ui));
    void'($value$plusargs("outage_at_us=%f", outage_at_us));
    void'($value$plusargs("outage_us=%f", outage_us));
    void'($value$plusargs("outage_stray=%d", outage_stray));
    void'($value$plusargs("outage_frame_word=%d", outage_frame_word));
    void'($value$plusargs("hitless_us=%f", hitless_us));
    void'($value$plusargs("upsets=%d", upsets));
    void'($value$plusargs("upset_stride=%d", upset_stride));
    void'($value$plusargs("upset_offset=%d", upset_offset));
    void'($value$plusargs("upset_match=%s", upset_match));
    void'($value$plusargs("upset_at_us=%f", upset_at_us));
    void'($value$plusargs("upset_spacing_ns=%f", upset_spacing_ns));
    void'($value$plusargs("upset_window_ns=%f", upset_window_ns));
    void'($value$plusargs("digest_out=%s", digest_out));
    void'($value$plusargs("digest_in=%s", digest_in));
    void'($value$plusargs("jc_flip=%s", jc_flip));
    void'($value$plusargs("jc_flip_lane=%d", jc_flip_lane));
    void'($value$plusargs("jc_flip_count=%d", jc_flip_count));
    void'($value$plusargs("jc_flip_at_us=%f", jc_flip_at_us));
    void'($value$plusargs("stats=%d", stats));
    void'($value$plusargs("fault=%s", fault));
    void'($value$plusargs("fault_bit=%d", fault_bit));
    void'($value$plusargs("stats_from_us=%f", stats_from_us));
    void'($value$plusargs("ram_error_bits=%d", ram_error_bits));
    void'($value$plusargs("ram_error_first=%d", ram_error_first));
    void'($value$plusargs("ram_error_count=%d", ram_error_count));
    void'($value$plusargs("ram_error_at_us=%f", ram_error_at_us));
    void'($value$plusargs("ref_ramp_at_us=%f", ref_ramp_at_us));
    void'($value$plusargs("ref_ramp_ppm_per_us=%f", ref_ramp_ppm_per_us));
    void'($value$plusargs("ref_ramp_to_ppm=%f", ref_ramp_to_ppm));
    void'($value$plusargs("por_us=%f", por_us));
    void'($value$plusargs("power_on_access=%d", power_on_access));
  end

  // private generator, so that campaign draws never disturb the models' random streams
  logic [63:0] draw_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic int unsigned draw();
    draw_state ^= draw_state << 13;
    draw_state ^= draw_state >> 7;
    draw_state ^= draw_state << 17;
    return draw_state[31:0];
  endfunction

  function automatic real draw_real(input real low, input real high);
    return low + (high - low) * real'(draw() % 1000001) / 1.0e6;
  endfunction

  // clock offsets
  real trib_ppm [N_TRIB];
  real trib_drift [N_TRIB];
  real trib_phase_ns [N_TRIB];
  logic [22:0] trib_seed [N_TRIB];
  real lane_skew_ns [N_LANE];
  longint trib_bits_sent [N_TRIB];

  initial begin
    #0;
    draw_state = {32'h6A09_E667, seed};
    repeat (4) void'(draw());

    if (osc_ppm > 1.0e8) osc_ppm = draw_real(-20.0, 20.0);
    if (ref_ppm > 1.0e8)
      ref_ppm = osc_ppm >= 0.0 ? draw_real(-20.0, osc_ppm - 20.0) : draw_real(osc_ppm + 20.0, 20.0);

    for (int t = 0; t < N_TRIB; t++) begin
      bit repeated;
      do begin
        trib_seed[t] = 23'(draw()) | 23'd1;
        repeated = 1'b0;
        for (int u = 0; u < t; u++) if (trib_seed[u] == trib_seed[t]) repeated = 1'b1;
      end while (repeated);
      trib_phase_ns[t] = draw_real(0.0, BIT_NS);
      trib_ppm[t] = draw_real(-95.0, 95.0);
      trib_drift[t] = draw_real(0.25, 1.0) * drift_ppm_per_ms * ((draw() % 2) != 0 ? 1.0 : -1.0);
      trib_bits_sent[t] = 0;
    end

    // the extremes of the range stay put
    trib_ppm[0] = 100.0;
    trib_drift[0] = 0.0;
    trib_ppm[1] = -100.0;
    trib_drift[1] = 0.0;

    for (int l = 0; l < N_LANE; l++)
      lane_skew_ns[l] = UI_NS * (real'(lane_skew_ui > 0 ? draw() % (lane_skew_ui + 1) : 0) + draw_real(-0.2, 0.2))
                        + UI_NS * 0.25;

    $display("seed %0d, oscillator %0.2f ppm, term_ref %0.2f ppm, run %0.1f us, %0s frames",
             seed, osc_ppm, ref_ppm, run_us, SHORT ? "short" : "full");
    for (int t = 0; t < N_TRIB; t++)
      $display("tributary %2d  seed %06h  %7.2f ppm  drift %6.2f ppm/ms", t, trib_seed[t], trib_ppm[t], trib_drift[t]);
    for (int l = 0; l < N_LANE; l++)
      $display("lane %0d  skew %0.3f ns", l, lane_skew_ns[l]);
  end

  // oscillator
  initial begin
    real edge_ns;
    #0;
    #0;
    edge_ns = 3.1;
    forever begin
      edge_ns += OSC_NS / 2.0 / (1.0 + osc_ppm * 1.0e-6);
      #(edge_ns - $realtime);
      osc_25m = ~osc_25m;
    end
  end

  // terminal reference with outage and frequency ramp
  real outage_start_ns = -1.0;
  real outage_end_ns = -1.0;

  function automatic real ref_offset_ppm();
    real direction, ramped;
    if (ref_ramp_at_us < 0.0 || $realtime < ref_ramp_at_us * 1000.0) return ref_ppm;
    direction = ref_ramp_to_ppm >= ref_ppm ? 1.0 : -1.0;
    ramped = ref_ppm + direction * ref_ramp_ppm_per_us * ($realtime / 1000.0 - ref_ramp_at_us);
    return (ref_ramp_to_ppm - ramped) * direction > 0.0 ? ramped : ref_ramp_to_ppm;
  endfunction

  initial begin
    real edge_ns;
    real stray_ns;
    #0;
    #0;
    edge_ns = 1.7;
    stray_ns = -1.0;
    forever begin
      edge_ns += REF_NS / 2.0 / (1.0 + ref_offset_ppm() * 1.0e-6);
      #(edge_ns - $realtime);
      if (outage_start_ns >= 0.0 && $realtime >= outage_start_ns && $realtime < outage_end_ns) begin
        term_ref = 1'b0;
        if (outage_stray != 0) begin
          if (stray_ns < outage_start_ns) stray_ns = outage_start_ns + 370.0;
          if (stray_ns < edge_ns + REF_NS / 2.0) begin
            #(stray_ns - $realtime);
            term_ref = 1'b1;
            #(REF_NS / 2.0);
            term_ref = 1'b0;
            stray_ns += 1000.0;
            edge_ns = $realtime;
          end
        end
      end else begin
        term_ref = ~term_ref;
      end
    end
  end

  // power-on reset
  initial begin
    por_n = 1'b0;
    #(por_us * 1000.0);
    por_n = 1'b1;
  end

  // tributaries
  task automatic drive_tributary(input int t);
    prbs_source source;
    real edge_ns;
    real ppm;
    real drift;
    real period;
    logic value;
    logic next;
    source = new(trib_seed[t]);
    edge_ns = trib_phase_ns[t];
    ppm = trib_ppm[t];
    drift = trib_drift[t];
    value = 1'b0;
    forever begin
      period = BIT_NS / (1.0 + ppm * 1.0e-6);
      ppm += drift * period * 1.0e-6;
      if (ppm > 100.0 || ppm < -100.0) begin
        drift = -drift;
        ppm = ppm > 0.0 ? 100.0 : -100.0;
      end
      next = source.next_bit();
      if (fault == "source" && t == 5 && trib_bits_sent[t] == fault_bit)
        next = ~next;
      if (next != value) begin
        #(edge_ns - $realtime);
        trib_in[t] = next;
        value = next;
      end
      edge_ns += period;
      trib_bits_sent[t]++;
    end
  endtask

  initial begin
    #0;
    #0;
    for (int t = 0; t < N_TRIB; t++)
      fork
        automatic int index = t;
        drive_tributary(index);
      join_none
  end

  // link, with per-lane skew ahead of the demultiplexer
  logic [N_LANE-1:0] lane_flip = '0;
  wire [N_LANE-1:0] lane_tap = lane_out ^ lane_flip;
  wire [N_LANE-1:0] lane_skewed;
  wire fwd_clk_skewed;
  real clock_delay_ns = UI_NS * 0.25;

  for (genvar l = 0; l < N_LANE; l++) begin : g_skew
    transport_delay u_lane (.in(lane_tap[l]), .delay_ns(lane_skew_ns[l]), .out(lane_skewed[l]));
  end

  transport_delay u_clock (.in(fwd_clk_out), .delay_ns(clock_delay_ns), .out(fwd_clk_skewed));

  wire model_clk;
  wire [N_TRIB-1:0] model_valid;
  wire [N_TRIB-1:0][31:0] model_word;
  wire [N_TRIB-1:0] model_gap;
  wire [N_LANE-1:0] model_lane_locked;
  wire model_frame_locked;
  wire [N_CONT-1:0] model_cont_locked;
  wire model_idle;
  wire model_holdover;
  wire [N_TRIB-1:0] model_los;

  demux_model #(
    .OUTER_WORDS(OUTER_WORDS),
    .CONT_WORDS(CONT_WORDS)
  ) u_demux (
    .fwd_clk(fwd_clk_skewed),
    .lane(lane_skewed),
    .out_clk(model_clk),
    .trib_valid(model_valid),
    .trib_word(model_word),
    .trib_gap(model_gap),
    .lane_locked(model_lane_locked),
    .frame_locked(model_frame_locked),
    .cont_locked(model_cont_locked),
    .link_idle(model_idle),
    .link_holdover(model_holdover),
    .trib_los(model_los)
  );

  // prbs checkers on the recovered words
  prbs_checker trib_check [N_TRIB];
  longint gap_count [N_TRIB];
  longint missing_bits [N_TRIB];
  longint resyncs [N_TRIB];
  longint splices [N_TRIB];

  initial
    for (int t = 0; t < N_TRIB; t++) begin
      trib_check[t] = new();
      gap_count[t] = 0;
      missing_bits[t] = 0;
      resyncs[t] = 0;
      splices[t] = 0;
    end


  // the history before a gap is run forward to the first 23 bits after it, which counts the missing bits exactly
  function automatic longint gap_steps(input logic [22:0] history, input logic [22:0] target, input longint limit);
    logic [22:0] state;
    logic out;
    state = history;
    for (longint k = 0; k < limit; k++) begin
      if (state == target) return k;
      state = prbs23_next(state, out);
    end
    return -1;
  endfunction

  function automatic logic [31:0] next_word(input logic [22:0] history);
    logic [22:0] state;
    logic [31:0] word;
    state = history;
    for (int i = 31; i >= 0; i--) state = prbs23_next(state, word[i]);
    return word;
  endfunction

  // words dropped by a full store leave no mark on the link, so a failing word is tried
  // as a jump of whole words before its bits count as errors
  function automatic bit spliced(input logic [22:0] history, input logic [31:0] word, output longint steps);
    logic [22:0] state;
    logic out;
    steps = gap_steps(history, word[31:9], longint'(STORE_DEPTH) * 64 + 23);
    if (steps < 55 || (steps - 23) % 32 != 0) return 1'b0;
    state = word[31:9];
    for (int i = 8; i >= 0; i--) begin
      state = prbs23_next(state, out);
      if (out != word[i]) return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic void resume_after(input prbs_checker check, input logic [31:0] word, input longint steps,
                                       inout longint missing);
    missing += steps - 23;
    check.history = word[31:9];
    check.compared += 23;
    for (int i = 8; i >= 0; i--) check.push_bit(word[i], word, $realtime);
  endfunction

  function automatic void receive(input prbs_checker check, input logic [31:0] word, input bit gap,
                                  inout longint missing, inout longint splice_count, inout longint resync_count);
    longint steps;
    if (!check.in_sync || word == next_word(check.history)) begin
      check.push_word(word, $realtime);
    end else if (gap) begin
      steps = gap_steps(check.history, word[31:9], longint'(1) << 23);
      if (steps >= 23) begin
        resume_after(check, word, steps, missing);
      end else begin
        resync_count++;
        check.errors++;
        check.in_sync = 1'b0;
        check.loaded = 0;
        check.run = 0;
        check.push_word(word, $realtime);
      end
    end else if (spliced(check.history, word, steps)) begin
      splice_count++;
      resume_after(check, word, steps, missing);
    end else begin
      check.push_word(word, $realtime);
    end
  endfunction

  always @(posedge model_clk)
    for (int t = 0; t < N_TRIB; t++)
      if (model_valid[t]) begin
        if (model_gap[t]) gap_count[t]++;
        receive(trib_check[t], model_word[t], model_gap[t], missing_bits[t], splices[t], resyncs[t]);
      end

  // link tap, sampled like the far end
  logic [N_LANE-1:0][31:0] tap_shift = '0;
  longint tap_edges = 0;
  logic [63:0] digest = 64'hCBF2_9CE4_8422_2325;
  localparam longint DIGEST_EDGES = 4096;
  int digest_file = 0;
  longint digest_blocks = 0;
  longint digest_compared = 0;
  longint digest_mismatches = 0;
  real digest_first_mismatch = -1.0;
  logic [63:0] golden [$];

  initial begin
    #0;
    if (digest_out != "") begin
      digest_file = $fopen(digest_out, "w");
      if (digest_file == 0) $fatal(1, "cannot write %s", digest_out);
    end
    if (digest_in != "") begin
      int file;
      logic [63:0] value;
      longint index;
      file = $fopen(digest_in, "r");
      if (file == 0) $fatal(1, "cannot read %s", digest_in);
      while ($fscanf(file, "%d %h", index, value) == 2) golden.push_back(value);
      $fclose(file);
      if (golden.size() == 0) $fatal(1, "%s holds no digests", digest_in);
    end
  end

  // the tap runs only for campaigns that need it, because it costs two events per bit
  event tap_sample;

  initial begin
    #0;
    if (digest_out != "" || digest_in != "" || jc_flip == "lane")
      forever begin
        @(fwd_clk_out);
        #(UI_NS / 2.0);
        -> tap_sample;
      end
  end

  always @(tap_sample) begin
    for (int l = 0; l < N_LANE; l++) tap_shift[l] = {tap_shift[l][30:0], lane_tap[l]};
    digest = (digest ^ 64'(lane_tap)) * 64'h0000_0100_0000_01B3;
    tap_edges++;
    // blocks end with the run, so the readout after it never enters the comparison
    if (tap_edges % DIGEST_EDGES == 0 && $realtime <= run_us * 1000.0) begin
      if (digest_file != 0) $fdisplay(digest_file, "%0d %016h", digest_blocks, digest);
      if (longint'(golden.size()) > digest_blocks) begin
        digest_compared++;
        if (golden[digest_blocks] != digest) begin
          if (digest_mismatches == 0) digest_first_mismatch = $realtime;
          digest_mismatches++;
        end
      end
      digest_blocks++;
    end
  end

  // framer output, for the justification announced in each frame
  event frame_seen;
  int gear_entry = -1;
  logic [11:0] gear_count = '0;
  logic [N_CONT-1:0][8:0] announced = '0;
  bit announced_valid = 1'b0;
  longint cm_changes = 0;
  bit change_frame [4096];
  real change_time [4096];
  logic [N_CONT-1:0][8:0] change_old [4096];
  logic [N_CONT-1:0][8:0] change_new [4096];
  int framer_flips = 0;
  int lane_flips = 0;
  logic [159:0] forced_gear;

  function automatic logic [31:0] descramble(input int index, input logic [31:0] word);
    logic [30:0] state;
    state = SCR_SEED;
    for (int i = 0; i < index; i++) state = scr_next(state);
    return word ^ scr_word(state);
  endfunction

  // gearbox latency
  // The time from the gearbox write of a lane-0 alignment word to its first bit at the
  // pin must stay within the specification's figures for the gearbox plus one tx cycle
  // for the ODDRX2F, so the FIFO start level and read order are checked from outside.
  localparam real GEAR_LATENCY_MIN_NS = 86.7;
  localparam real GEAR_LATENCY_MAX_NS = 100.0 + 1000.0 / 150.0 + CORE_NS / 2.0;
  real gear_write_times[$];
  logic [31:0] gear_write_words[$];
  real gear_latency_min = 1.0e9;
  real gear_latency_max = 0.0;
  int gear_latency_count = 0;
  logic [31:0] lane0_bits = '0;

  always @(negedge `TB_CORE_CLK)
    if (`TB_GEAR_VALID && `TB_GEAR_DATA[159:140] == {OUTER_FAS, 4'd0}) begin
      gear_write_times.push_back($realtime + CORE_NS / 2.0);
      gear_write_words.push_back(`TB_GEAR_DATA[159:128]);
    end

  // entries dropped before the read side starts never reach the pin
  always @(fwd_clk_out) begin
    real start;
    #(UI_NS / 2.0);
    lane0_bits = {lane0_bits[30:0], lane_out[0]};
    start = $realtime - 31.0 * UI_NS - UI_NS / 2.0;
    while (gear_write_times.size() != 0 && start - gear_write_times[0] > 1000.0) begin
      void'(gear_write_times.pop_front());
      void'(gear_write_words.pop_front());
    end
    if (gear_write_times.size() != 0 && lane0_bits == gear_write_words[0]) begin
      real latency;
      latency = start - gear_write_times.pop_front();
      void'(gear_write_words.pop_front());
      gear_latency_count++;
      if (latency < gear_latency_min) gear_latency_min = latency;
      if (latency > gear_latency_max) gear_latency_max = latency;
    end
  end

  function automatic logic [8:0] lowest_bit(input logic [8:0] value);
    return value & (~value + 9'd1);
  endfunction

  // One gearbox entry replaced at the negative edge before the gearbox takes it. gear_data is
  // the framer's shift register, which keeps a forced value after the release and loses the
  // shift of the forced edge, so the force is handed over after that edge to the value that
  // the shift would have made, and released before the next edge.
  task automatic force_gear_entry(input logic [159:0] value);
    logic [159:0] shifted;
    shifted = {`TB_GEAR_DATA[127:0], `TB_GEAR_NEXT_WORD};
    `TB_FORCE_GEAR(value)
    @(posedge `TB_CORE_CLK);
    #0.5;
    `TB_FORCE_GEAR(shifted)
    @(negedge `TB_CORE_CLK);
    `TB_RELEASE_GEAR
  endtask

  // +fault=stat_copy flips the lowest bit of STAT copy 1 (word 11, lane 1) in one frame ahead
  // of the gearbox, which the far end outvotes
  bit stat_copy_flipped = 1'b0;

  always @(negedge `TB_CORE_CLK) if (`TB_GEAR_VALID) begin
    logic [159:0] entry;
    logic [31:0] word5;
    logic [31:0] word6;
    logic [N_CONT-1:0][8:0] cm;
    bit changed;
    entry = `TB_GEAR_DATA;
    if (entry[159:144] == OUTER_FAS && entry[143:140] == 4'd0) begin
      gear_entry = 0;
      gear_count = entry[139:128];
      -> frame_seen;
    end else if (gear_entry >= 0) begin
      gear_entry++;
    end

    if (gear_entry == 1) begin
      word5 = descramble(5, entry[159:128]);
      word6 = descramble(6, entry[127:96]);
      cm[0] = word5[31:23];
      cm[1] = word5[15:7];
      cm[2] = word6[31:23];
      cm[3] = word6[15:7];
      changed = announced_valid && cm != announced;
      if (changed) cm_changes++;
      change_frame[gear_count] = changed;
      change_time[gear_count] = $realtime;
      change_old[gear_count] = announced;
      change_new[gear_count] = cm;
      announced = cm;
      announced_valid = 1'b1;

      // one bit of copy 0 of a changing count, ahead of the gearbox
      if (jc_flip == "framer" && changed && framer_flips < jc_flip_count && $realtime > jc_flip_at_us * 1000.0) begin
        forced_gear = entry;
        for (int c = 0; c < N_CONT; c++)
          if (cm[c] != announced_before(c, gear_count)) begin
            forced_gear[159 - 32 * (c / 2) - 16 * (c % 2) - 8 +: 9] ^= lowest_bit(cm[c] ^ announced_before(c, gear_count));
            break;
          end
        framer_flips++;
        force_gear_entry(forced_gear);
      end
    end

    if (fault == "stat_copy" && gear_entry == 2 && !stat_copy_flipped && $realtime > 200000.0) begin
      forced_gear = entry;
      forced_gear[112] = ~forced_gear[112];
      stat_copy_flipped = 1'b1;
      force_gear_entry(forced_gear);
    end
  end

  function automatic logic [8:0] announced_before(input int c, input logic [11:0] count);
    return change_old[count][c];
  endfunction

  // the same flip on one lane, inside the justification word of a changing count
  int flip_countdown = -1;
  bit flip_active = 1'b0;

  always @(tap_sample) if (jc_flip == "lane" && lane_flips < jc_flip_count && $realtime > jc_flip_at_us * 1000.0) begin
    logic [11:0] count;
    int half;
    int position;
    count = tap_shift[jc_flip_lane][11:0];
    half = jc_flip_lane % 2;
    if (flip_countdown < 0 && !flip_active && tap_shift[jc_flip_lane][31:12] == {OUTER_FAS, 4'(jc_flip_lane)}
        && change_frame[count] && $realtime - change_time[count] < 5000.0)
      for (int c = 2 * half; c < 2 * half + 2; c++)
        if (change_old[count][c] != change_new[count][c]) begin
          position = (c % 2 == 0 ? 23 : 7) + $clog2(32'(lowest_bit(change_old[count][c] ^ change_new[count][c])));
          flip_countdown = 31 - position;
          break;
        end
  end

  initial begin
    #0;
    if (jc_flip == "lane")
      forever begin
        @(fwd_clk_out);
        if (flip_active) begin
          lane_flip[jc_flip_lane] = 1'b0;
          flip_active = 1'b0;
          lane_flips++;
        end else if (flip_countdown == 0) begin
          lane_flip[jc_flip_lane] = 1'b1;
          flip_active = 1'b1;
          flip_countdown = -1;
        end else if (flip_countdown > 0) begin
          flip_countdown--;
        end
      end
  end

  // control upsets through the injection registry
  int upset_planned = 0;
  int upset_done = 0;
  int upset_lost = 0;
  bit upset_window = 1'b0;
  longint flag_events = 0;
  longint flag_excused = 0;
  real flag_first_time = -1.0;
  wire tmr_flag = `TB_TMR_FLAG;

  always @(posedge tmr_flag)
    if (upset_window) begin
      flag_excused++;
    end else begin
      if (flag_events == 0) flag_first_time = $realtime;
      flag_events++;
    end

  function automatic bit contains(input string text, input string part);
    for (int i = 0; i + part.len() <= text.len(); i++)
      if (text.substr(i, i + part.len() - 1) == part) return 1'b1;
    return 1'b0;
  endfunction

  initial if (upsets != 0) begin
    int unsigned ids[$];
    #(upset_at_us * 1000.0);
    for (int unsigned id = upset_offset; id < tmr_inject_pkg::count(); id += upset_stride)
      if (upset_match == "" || contains(tmr_inject_pkg::names[id], upset_match)) ids.push_back(id);
    if (upsets > 0 && ids.size() > upsets) ids = ids[0:upsets-1];
    upset_planned = ids.size();
    $display("upset campaign: %0d of %0d registered copies, from %0.1f us", upset_planned,
             tmr_inject_pkg::count(), $realtime / 1000.0);
    foreach (ids[i]) begin
      int unsigned count_before;
      int unsigned bit_index;
      real armed;
      count_before = tmr_inject_pkg::applied;
      bit_index = draw() % tmr_inject_pkg::widths[ids[i]];
      upset_window = 1'b1;
      armed = $realtime;
      if (upsets > 0 && upsets <= 4) $display("upset in %s bit %0d", tmr_inject_pkg::names[ids[i]], bit_index);
      tmr_inject_pkg::arm(ids[i], bit_index);
      while (tmr_inject_pkg::applied == count_before && $realtime - armed < 2000.0) #10;
      if (tmr_inject_pkg::applied == count_before) begin
        tmr_inject_pkg::pending = 1'b0;
        upset_lost++;
        $display("upset not applied: %s bit %0d", tmr_inject_pkg::names[ids[i]], bit_index);
      end else begin
        upset_done++;
      end
      #(upset_window_ns);
      upset_window = 1'b0;
      #(upset_spacing_ns - upset_window_ns);
    end
    $display("upset campaign done at %0.1f us: %0d applied, %0d lost", $realtime / 1000.0, upset_done, upset_lost);
  end

  // a wrong wrap register in the first multiplexer, which its own check must stop
  initial begin
    logic [3:0] wrong;
    #(150.0 * 1000.0);
    if (fault == "wrap") begin
      wrong = ~`TB_WRAP;
      `TB_FORCE_WRAP(wrong)
      #200.0;
      `TB_RELEASE_WRAP
    end
  end

  // one or two flipped bits in a word just written to each RAM in turn
  int ram_planned = 0;
  int ram_applied = 0;
  int ram_flagged = 0;
  string ram_hit_names [$];
  int ram_hit_addresses [$];
  longint sec_events = 0;
  longint ded_events = 0;
  wire ecc_sec_flag = `TB_ECC_SEC;
  wire ecc_ded_flag = `TB_ECC_DED;

  always @(posedge ecc_sec_flag) sec_events++;
  always @(posedge ecc_ded_flag) ded_events++;

  initial if (ram_error_bits != 0) begin
    #(ram_error_at_us * 1000.0);
    ram_planned = ram_inject_pkg::count() - ram_error_first;
    if (ram_error_count >= 0 && ram_error_count < ram_planned) ram_planned = ram_error_count;
    $display("ram error campaign: %0d-bit errors in %0d RAMs, from %0.1f us", ram_error_bits, ram_planned,
             $realtime / 1000.0);
    for (int unsigned id = ram_error_first; id < ram_error_first + ram_planned; id++) begin
      int unsigned width;
      int unsigned first;
      int unsigned applied_before;
      logic [63:0] mask;
      longint flags_before;
      real armed;
      width = ram_inject_pkg::widths[id];
      first = draw() % width;
      mask = 64'd1 << first;
      if (ram_error_bits == 2) mask |= 64'd1 << ((first + 1 + draw() % (width - 1)) % width);
      flags_before = ram_error_bits == 1 ? sec_events : ded_events;
      applied_before = ram_inject_pkg::applied;
      armed = $realtime;
      if (monitor_ram(ram_inject_pkg::names[id]))
        ram_inject_pkg::arm(id, monitor_ram_address(ram_inject_pkg::names[id]), mask);
      else
        ram_inject_pkg::arm_write(id, mask);
      while (ram_inject_pkg::applied == applied_before && $realtime - armed < 20000.0) #10;
      if (ram_inject_pkg::applied == applied_before) begin
        ram_inject_pkg::pending = 1'b0;
        $display("ram error not applied: %s", ram_inject_pkg::names[id]);
        continue;
      end
      ram_applied++;
      ram_hit_names.push_back(ram_inject_pkg::names[id]);
      ram_hit_addresses.push_back(int'(ram_inject_pkg::target_address));
      armed = $realtime;
      // the scrubber reaches a monitor or trace word within one pass of 524 us
      while ((ram_error_bits == 1 ? sec_events : ded_events) == flags_before
             && $realtime - armed < (monitor_ram(ram_inject_pkg::names[id]) ? 600000.0 : 100000.0)) #10;
      if ((ram_error_bits == 1 ? sec_events : ded_events) != flags_before) begin
        ram_flagged++;
        $display("ram error in %s mask %h flagged %0.3f us after it was written", ram_inject_pkg::names[id], mask,
                 ($realtime - armed) / 1000.0);
      end else begin
        $display("ram error not flagged: %s mask %h", ram_inject_pkg::names[id], mask);
      end
      #2000.0;
    end
    $display("ram error campaign done at %0.1f us: %0d applied, %0d flagged, %0d corrected, %0d uncorrectable",
             $realtime / 1000.0, ram_applied, ram_flagged, sec_events, ded_events);
  end

  // outage of the terminal reference
  bit outage_seen_idle = 1'b0;
  bit outage_seen_led = 1'b0;
  bit outage_done = 1'b0;

  initial if (outage_at_us >= 0.0 && outage_us > 0.0) begin
    real start;
    #(outage_at_us * 1000.0);
    start = $realtime;
    if (outage_frame_word >= 0) begin
      @(frame_seen);
      start = $realtime + 2.0 * OUTER_WORDS * CORE_NS + outage_frame_word * CORE_NS - 2000.0;
    end
    outage_start_ns = start;
    outage_end_ns = start + outage_us * 1000.0;
    $display("term_ref outage from %0.3f us for %0.3f us, %0s", start / 1000.0, outage_us,
             outage_stray != 0 ? "one stray edge per microsecond" : "clean stop");
    #(outage_end_ns - $realtime);
    #(20000.0);
    outage_done = 1'b1;
  end

  always @(posedge model_idle) if (outage_start_ns >= 0.0 && $realtime > outage_start_ns) outage_seen_idle = 1'b1;

  // holdover after the ramp leaves the tracking range
  bit ramp_seen_idle = 1'b0;
  bit ramp_seen_led = 1'b0;

  always @(posedge model_idle) if (ref_ramp_at_us >= 0.0 && $realtime > ref_ramp_at_us * 1000.0) ramp_seen_idle = 1'b1;

  always @(posedge holdover_led) if (ref_ramp_at_us >= 0.0 && $realtime > ref_ramp_at_us * 1000.0 && !ramp_seen_led) begin
    ramp_seen_led = 1'b1;
    $display("holdover declared at %0.3f us with term_ref at %0.1f ppm", $realtime / 1000.0, ref_offset_ppm());
  end
  // frame position of the loss declaration, as seen at the framer output
  real last_frame_time = -1.0;
  int holdover_word = -1;

  always @(frame_seen) last_frame_time = $realtime;

  always @(posedge holdover_led) if (outage_start_ns >= 0.0 && $realtime > outage_start_ns && !outage_seen_led) begin
    outage_seen_led = 1'b1;
    holdover_word = int'(($realtime - last_frame_time) / CORE_NS) % OUTER_WORDS;
    $display("holdover declared %0.3f us after the outage began, near word %0d of the outer frame",
             ($realtime - outage_start_ns) / 1000.0, holdover_word);
  end

  // resets after start-up
  wire [`TB_RESET_DOMAINS-1:0][2:0] domain_resets = `TB_RESETS;
  bit resets_released = 1'b0;
  longint reset_events = 0;
  longint copy_reset_events = 0;

  // one copy in reset is a masked upset, two are a domain reset
  always @(domain_resets or posedge por_n)
    if (domain_resets == '0 && por_n) begin
      resets_released = 1'b1;
    end else if (resets_released) begin
      for (int d = 0; d < `TB_RESET_DOMAINS; d++)
        if ($countones(domain_resets[d]) >= 2) reset_events++;
        else if (domain_resets[d] != '0) copy_reset_events++;
    end

  // phase ports of the stepped PLLs
  // Every pulse is measured at the PLL pins against the model's limits. A core reset that rises
  // while PHASESTEP is high, or in the instant that it falls, meets that pulse. The port follows
  // the sequencers through a synchronizer, so a pulse that the sequencer began before the reset
  // reaches the pins up to two core cycles after it, and only a later one counts as begun in reset.
  localparam real PORT_LAG_NS = 3.0 * 1.0e3 / 93.75;
  localparam string PLL_NAMES [2] = '{"pll_core", "pll_tx"};
  longint step_pulses [2] = '{0, 0};
  longint step_faults [2] = '{0, 0};
  longint steps_met [2] = '{0, 0};
  longint steps_begun_in_reset [2] = '{0, 0};
  real step_narrowest [2] = '{1.0e9, 1.0e9};
  real step_setup_least [2] = '{1.0e9, 1.0e9};
  string step_first_fault [2] = '{"", ""};

`ifndef TB_NO_PLL_PROBES
  wire core_reset_seen = $countones(`TB_CORE_RESET) >= 2;
  realtime core_reset_rise = -1.0;
  always @(posedge core_reset_seen) core_reset_rise = $realtime;
  real step_pulse_min_ns;
  real step_setup_min_ns;
  wire [1:0] phase_step = {`TB_PLL_TX.PHASESTEP, `TB_PLL_CORE.PHASESTEP};
  wire [1:0] phase_dir = {`TB_PLL_TX.PHASEDIR, `TB_PLL_CORE.PHASEDIR};
  wire [1:0][1:0] phase_select = {{`TB_PLL_TX.PHASESEL1, `TB_PLL_TX.PHASESEL0},
                                  {`TB_PLL_CORE.PHASESEL1, `TB_PLL_CORE.PHASESEL0}};
  realtime step_rise [2] = '{-1.0, -1.0};

  initial begin
    step_pulse_min_ns = `TB_PLL_CORE.STEP_PULSE_MIN_NS;
    step_setup_min_ns = `TB_PLL_CORE.STEP_SETUP_MIN_NS;
  end

  for (genvar p = 0; p < 2; p++) begin : g_phase_port
    realtime moved = 0.0;
    realtime fell = -1.0;
    bit high = 1'b0;

    // Edges are named, because Verilator runs a block with a plain sensitivity list only when
    // a signal that the block reads changes.
    always @(posedge phase_dir[p] or negedge phase_dir[p] or posedge phase_select[p][0] or negedge phase_select[p][0]
             or posedge phase_select[p][1] or negedge phase_select[p][1])
      moved = $realtime;

    always @(posedge phase_step[p]) begin
      step_rise[p] = $realtime;
      high = 1'b1;
      step_pulses[p]++;
      if (core_reset_seen && $realtime - core_reset_rise > PORT_LAG_NS) steps_begun_in_reset[p]++;
    end

    // The pulse is judged 1 ps after it falls, so that a PHASEDIR change in the same instant is
    // seen whatever order the simulator runs the two in.
    always @(negedge phase_step[p]) if (high) begin
      realtime width, setup;
      high = 1'b0;
      fell = $realtime;
      #0.001;
      width = fell - step_rise[p];
      setup = fell - moved;
      if (width < step_narrowest[p]) step_narrowest[p] = width;
      if (setup < step_setup_least[p]) step_setup_least[p] = setup;
      if (width < step_pulse_min_ns || setup < step_setup_min_ns) begin
        if (step_faults[p] == 0)
          step_first_fault[p] = $sformatf(", first at %0.3f us, %0.3f ns high with %0.3f ns of setup",
                                          fell / 1000.0, width, setup);
        step_faults[p]++;
      end
    end

    always @(posedge core_reset_seen) if (resets_released && (high || fell == $realtime)) begin
      steps_met[p]++;
      $display("core reset at %0.3f us met a phase step of %0s %0.3f ns after its rise", $realtime / 1000.0,
               PLL_NAMES[p], $realtime - step_rise[p]);
    end
  end
`endif

  // the alarm discrete after start-up, sampled every 50 ns
  bit alarm_seen = 1'b0;
  real alarm_first = -1.0;

  always #50.0 if (resets_released && alarm_n !== 1'b1 && !alarm_seen) begin
    alarm_seen = 1'b1;
    alarm_first = $realtime;
  end
  discrete_check alarm_timing (.alarm_n(alarm_n), .active(resets_released), .end_ns(run_us * 1000.0));

  // register check after start-up
  spi_host host (.sclk(spi_sclk), .cs_n(spi_cs_n), .mosi(spi_mosi), .miso(spi_miso));

  bit reg_check_done = 1'b0;

  initial begin
    logic [7:0] status;
    logic [31:0] data, pattern, kp;
    logic [1:0] state_before, state_after;
    wait (resets_released && power_on_access == 0);
    #20000.0;
    if (fault == "miso") force spi_miso = 1'b0;

    host.spi_read(15'h0000, status, data);
    check("register ID", status == 8'hA5 && data == 32'hC0F1_0100, $sformatf("status %02h, data %08h", status, data));

    pattern = draw() | 32'h8000_0001;
    host.spi_write(15'h0001, pattern);
    host.spi_read(15'h0001, status, data);
    check("register SCRATCH", status == 8'hA5 && data == pattern,
          $sformatf("status %02h, wrote %08h, read %08h", status, pattern, data));

    // the state may change during the read, so either side of it is accepted
    state_before = {`TB_QUALIFIED_STATE, `TB_HOLDOVER_STATE};
    host.spi_read(15'h0005, status, data);
    state_after = {`TB_QUALIFIED_STATE, `TB_HOLDOVER_STATE};
    check("register STATUS holdover and qualified", status == 8'hA5
          && (data[1:0] == state_before || data[1:0] == state_after),
          $sformatf("status %02h, bits 1:0 %02b, design %02b then %02b", status, data[1:0], state_before, state_after));

    host.spi_read(15'h0010, status, kp);
    host.spi_write(15'h0010, kp);
    host.spi_read(15'h0010, status, data);
    check("register LOOP_KP", status == 8'hA5 && data == kp && kp == 32'(`TB_LOOP_KP),
          $sformatf("status %02h, read %0d, read back %0d, core %0d", status, kp, data, `TB_LOOP_KP));
    reg_check_done = 1'b1;
  end

  // SPI accesses across the end of the reg hard reset
  // The first reset ends when PLL_L locks and every later one when por_n rises after a new
  // pulse, because nothing else asserts the reg hard reset.
  localparam int POWER_ON_CASES = 6;
  localparam int CASE_EDGES [POWER_ON_CASES] = '{30, 4, 20, 0, 0, 12};
  localparam bit CASE_WRITE [POWER_ON_CASES] = '{1'b0, 1'b0, 1'b0, 1'b0, 1'b1, 1'b1};
  localparam real POR_LOW_NS = 1500.0;

  // The reset ends six reg cycles after LOCK of PLL_L rises (two synchronizer stages, the
  // sequencer and three chain stages), and nine after por_n rises, with the three stages of
  // the por synchronizer. LOCK comes on the first oscillator edge after the lock time, up to
  // 40 ns late, and 10 ns is allowed for that.
  localparam real LOCK_LATENCY_NS = 6 * 20.0 + 10.0;
  localparam real POR_LATENCY_NS = 9 * 20.0;

  wire reg_hard_reset = $countones(domain_resets[`TB_RESET_DOMAINS-1]) >= 2;
  int host_edges = 0;
  real last_edge_time = 0.0;
  int edges_at_release = -2;
  real release_after_edge = 0.0;

  always @(negedge spi_cs_n) begin
    host_edges = 0;
    last_edge_time = $realtime;
  end

  always @(posedge spi_sclk) if (!spi_cs_n) begin
    host_edges++;
    last_edge_time = $realtime;
  end

  always @(negedge reg_hard_reset) begin
    edges_at_release = spi_cs_n ? -1 : host_edges;
    release_after_edge = $realtime - last_edge_time;
  end

  function automatic string placement(input int k);
    if (edges_at_release == -1) return "reset ended with spi_cs_n high";
    if (edges_at_release == -2) return "reset did not end";
    return $sformatf("reset ended %0.0f ns after %0s, planned after %0d edges", release_after_edge,
                     edges_at_release == 0 ? "the fall of spi_cs_n" : $sformatf("edge %0d", edges_at_release),
                     CASE_EDGES[k]);
  endfunction

`ifndef TB_NO_POWER_ON_ACCESS
  // first-cycle accesses after the reg hard reset
  // The reset leaves the slave's flip-flops on a reg edge, so the pins are first sampled on the
  // edge after it. Early cases let spi_cs_n fall half-way to that edge, late cases a tenth of a
  // reg period after it.
  localparam real RESET_WAIT_NS = POR_LATENCY_NS + 1000.0;
  real reg_edge_last = -1.0;
  real reg_period = 20.0;
  int reset_ends = 0;
  real reset_end_time = -1.0;
  real edges_after_end [2] = '{-1.0, -1.0};
  bit cs_high_at_end = 1'b0;
  real cs_fall_time = -1.0;

  always @(posedge `TB_REG_CLK) begin
    if (reg_edge_last >= 0.0) reg_period = $realtime - reg_edge_last;
    reg_edge_last = $realtime;
    if (reset_end_time >= 0.0 && $realtime > reset_end_time) begin
      if (edges_after_end[0] < 0.0) edges_after_end[0] = $realtime;
      else if (edges_after_end[1] < 0.0) edges_after_end[1] = $realtime;
    end
  end

  always @(posedge reg_hard_reset) reset_end_time = -1.0;

  always @(negedge reg_hard_reset) begin
    reset_end_time = $realtime;
    edges_after_end = '{-1.0, -1.0};
    cs_high_at_end = spi_cs_n;
    reset_ends++;
  end

  always @(negedge spi_cs_n) cs_fall_time = $realtime;

  task automatic first_cycle_access(input bit write, input bit late);
    logic [7:0] status;
    logic [31:0] data, pattern;
    int ends_before;
    bit misplace, ended, placed, served;
    real deadline, fall, after_end, after_edge;
    string name, where;

    pattern = draw() | 32'h8000_0001;
    name = $sformatf("SPI %0s with spi_cs_n falling %0s after the reg hard reset %0s", write ? "write" : "read",
                     late ? "in the first reg cycle" : "before the first reg edge",
                     write ? (late ? "sets SCRATCH" : "leaves SCRATCH at its reset value")
                           : (late ? "returns ID" : "returns the not-ready word"));

    // reset end placed by a por_n pulse
    ends_before = reset_ends;
    if (fault == "cs_view_high") `TB_FORCE_SPI_CS_VIEW(1'b1)
    por_n = 1'b0;
    #(POR_LOW_NS);
    por_n = 1'b1;

    // fall of spi_cs_n against the reset end and the next reg edge
    // The planted fault first_cycle_place moves every fall out of its window without changing its
    // outcome, an early one to two reg cycles before the reset end and a late one into the second
    // reg cycle after it.
    misplace = fault == "first_cycle_place";
    if (misplace && !late) begin
      #(POR_LATENCY_NS - 2.0 * reg_period);
    end else begin
      deadline = $realtime + RESET_WAIT_NS;
      while (reset_ends == ends_before && $realtime < deadline) #1.0;
      if (reset_ends != ends_before) begin
        if (late) begin
          do @(posedge `TB_REG_CLK); while ($realtime <= reset_end_time);
          #(reg_period / 10.0 + (misplace ? reg_period : 0.0));
        end else begin
          #((reset_end_time + reg_edge_last + reg_period) / 2.0 - $realtime);
        end
      end
    end

    fork
      if (fault == "cs_view_high") begin
        wait (edges_after_end[0] >= 0.0);
        #(reg_period / 2.0);
        `TB_RELEASE_SPI_CS_VIEW
      end
      if (write) host.spi_write(15'h0001, pattern);
      else host.spi_read(15'h0000, status, data);
    join
    fall = cs_fall_time;
    ended = reset_ends != ends_before;
    if (write) host.spi_read(15'h0001, status, data);

    // The planted fault first_cycle_expect swaps the outcomes that the cases expect.
    served = late ^ (fault == "first_cycle_expect");
    after_end = fall - reset_end_time;
    after_edge = fall - edges_after_end[0];
    placed = ended && cs_high_at_end && (late ? after_edge > 0.0 && fall < edges_after_end[1]
                                              : after_end > 0.0 && after_edge < 0.0);
    if (!ended)
      where = $sformatf("reg hard reset did not end during the transaction");
    else
      where = $sformatf("spi_cs_n fell %0.3f ns after the reset end and %0.3f ns after the first reg edge, planned %0s it",
                        after_end, after_edge, late ? "after" : "before");
    if (ended && !cs_high_at_end) where = {where, ", with spi_cs_n low at the reset end"};
    if (write)
      check(name, placed && status == 8'hA5 && data == (served ? pattern : 32'h0),
            $sformatf("%0s, wrote %08h, then status %02h, data %08h", where, pattern, status, data));
    else
      check(name, placed && (served ? status == 8'hA5 && data == 32'hC0F1_0100 : status == 8'h00 && data == 32'h0),
            $sformatf("%0s, status %02h, data %08h", where, status, data));
  endtask
`endif

  initial if (power_on_access != 0) begin
    logic [7:0] status;
    logic [31:0] data;
    logic [31:0] pattern;
    real period;
    real reset_end;
    real start;
    bit placed;
`ifdef TB_NO_POWER_ON_ACCESS
    $fatal(1, "gate level: +power_on_access is not supported");
`endif
    if (fault == "miso") force spi_miso = 1'b0;
    period = 1000.0 / host.sclk_mhz;

    // the reset is planned to end three quarters of a period after the chosen edge, which
    // leaves about 100 ns to the slave's synchronized views of that edge and the next
    for (int k = 0; k < POWER_ON_CASES; k++) begin
      edges_at_release = -2;
      if (k == 0) begin
        wait (`TB_PLL_L_STABLE >= 0.0);
        reset_end = `TB_PLL_L_STABLE + `TB_PLL_L_LOCK_NS + LOCK_LATENCY_NS;
        start = reset_end - period * CASE_EDGES[k] - period / 4.0;
        if (start < $realtime || por_us * 1000.0 > reset_end - POR_LATENCY_NS)
          $fatal(1, "no room for the first power-on access: reg hard reset ends at %0.3f us, por_n rises at %0.3f us",
                 reset_end / 1000.0, por_us);
      end else begin
        por_n = 1'b0;
        start = $realtime + POR_LOW_NS;
        reset_end = start + period * CASE_EDGES[k] + period / 4.0;
      end
      pattern = draw() | 32'h8000_0001;

      fork
        if (k != 0) begin
          #(reset_end - POR_LATENCY_NS - $realtime);
          por_n = 1'b1;
        end
        begin
          #(start - $realtime);
          if (CASE_WRITE[k]) host.spi_write(15'h0001, pattern);
          else host.spi_read(15'h0002, status, data);
        end
      join
      placed = edges_at_release == CASE_EDGES[k];

      if (CASE_WRITE[k]) begin
        host.spi_read(15'h0001, status, data);
        check($sformatf("SPI write with the reg hard reset ending after %0d edges leaves SCRATCH at its reset value",
                        CASE_EDGES[k]), placed && status == 8'hA5 && data == 32'h0,
              $sformatf("%0s, wrote %08h, then status %02h, data %08h", placement(k), pattern, status, data));
      end else begin
        check($sformatf("SPI read with the reg hard reset ending after %0d edges returns the not-ready word",
                        CASE_EDGES[k]), placed && status == 8'h00 && data == 32'h0,
              $sformatf("%0s, status %02h, data %08h", placement(k), status, data));
        host.spi_read(15'h0000, status, data);
        check($sformatf("first whole SPI read after a reset ending %0d edges into a read returns ID",
                        CASE_EDGES[k]),
              status == 8'hA5 && data == 32'hC0F1_0100, $sformatf("status %02h, data %08h", status, data));
      end
    end

`ifndef TB_NO_POWER_ON_ACCESS
    for (int write = 0; write < 2; write++)
      for (int late = 0; late < 2; late++)
        first_cycle_access(write[0], late[0]);
`endif

    check("no voter disagreement outside injected upsets", flag_events == 0,
          $sformatf("%0d events, first at %0.3f us", flag_events, flag_first_time / 1000.0));
    $display("skip  tributary, link, register and monitor checks, because this run ends after its power-on accesses");
    $display("simulated %0.1f us", $realtime / 1000.0);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "top-level testbench failed");
    $finish;
  end

  // forwarded clock frequency over the last part of the run
  localparam real TRACK_WINDOW_US = 100.0;
  real track_first = -1.0;
  real track_last = -1.0;
  longint track_edges = 0;

  always @(posedge fwd_clk_out)
    if ($realtime >= (run_us - TRACK_WINDOW_US) * 1000.0) begin
      if (track_first < 0.0) track_first = $realtime;
      track_last = $realtime;
      track_edges++;
    end

  function automatic real distance(input real a, input real b);
    return a > b ? a - b : b - a;
  endfunction

  function automatic real track_ppm();
    real period;
    if (track_edges < 2) return 1.0e9;
    period = (track_last - track_first) / real'(track_edges - 1);
    return (UI_NS * 2.0 / period - 1.0) * 1.0e6;
  endfunction

  // frame lock
  bit frame_seen_locked = 1'b0;
  longint frame_drops = 0;
  real frame_lock_time = -1.0;

  always @(model_frame_locked)
    if (model_frame_locked) begin
      if (!frame_seen_locked) frame_lock_time = $realtime;
      frame_seen_locked = 1'b1;
    end else if (frame_seen_locked) begin
      frame_drops++;
    end

  // store fill and justification statistics
  longint fill_samples [N_TRIB];
  longint fill_sum [N_TRIB];
  int fill_min [N_TRIB];
  int fill_max [N_TRIB];
  longint cm_samples [N_TRIB];
  longint cm_sum [N_TRIB];
  int cm_min [N_TRIB];
  int cm_max [N_TRIB];
  longint cont_frames_seen [N_CONT];
  event stat_tick;

  initial begin
    for (int t = 0; t < N_TRIB; t++) begin
      fill_samples[t] = 0;
      fill_sum[t] = 0;
      fill_min[t] = 1 << 30;
      fill_max[t] = -1;
      cm_samples[t] = 0;
      cm_sum[t] = 0;
      cm_min[t] = 1 << 30;
      cm_max[t] = -1;
    end
    for (int c = 0; c < N_CONT; c++) cont_frames_seen[c] = 0;
    #(stats_from_us * 1000.0);
    forever begin
      #500.0;
      -> stat_tick;
      for (int c = 0; c < N_CONT; c++)
        if (u_demux.cont_frame_count(c) != cont_frames_seen[c]) begin
          cont_frames_seen[c] = u_demux.cont_frame_count(c);
          for (int s = 0; s < 4; s++)
            if (`TB_MODEL_CM_KNOWN(4 * c + s)) begin
              int value;
              value = `TB_MODEL_CM(4 * c + s);
              cm_samples[4 * c + s]++;
              cm_sum[4 * c + s] += longint'(value);
              if (value < cm_min[4 * c + s]) cm_min[4 * c + s] = value;
              if (value > cm_max[4 * c + s]) cm_max[4 * c + s] = value;
            end
        end
    end
  end

  // every drop flag stands for one 32-bit word
  longint dropped_now [N_TRIB];

  real first_drop [N_TRIB];
  real last_drop [N_TRIB];

  for (genvar t = 0; t < N_TRIB; t++) begin : g_fill
    initial begin
      dropped_now[t] = 0;
      first_drop[t] = -1.0;
    end

    always @(posedge `TB_STORE_WCLK(t)) if (`TB_STORE_DROP(t) === 1'b1) begin
      dropped_now[t] += 32;
      if (first_drop[t] < 0.0) first_drop[t] = $realtime;
      last_drop[t] = $realtime;
    end

    always @(stat_tick) begin
      int value;
      value = int'(`TB_STORE_FILL(t));
      fill_samples[t]++;
      fill_sum[t] += longint'(value);
      if (value < fill_min[t]) fill_min[t] = value;
      if (value > fill_max[t]) fill_max[t] = value;
    end
  end

  function automatic longint store_dropped(input int t);
    return dropped_now[t];
  endfunction

  // checker self-test
  function automatic void self_test();
    prbs_source source;
    prbs_checker clean;
    prbs_checker flipped;
    prbs_checker zeros;
    prbs_checker gapped;
    prbs_checker cut;
    logic [31:0] word;
    longint gap_missing;
    longint cut_missing;
    longint gap_splices;
    longint cut_splices;
    longint resync_count;
    source = new(23'h2A_5F31);
    clean = new();
    flipped = new();
    zeros = new();
    gapped = new();
    cut = new();
    gap_missing = 0;
    cut_missing = 0;
    gap_splices = 0;
    cut_splices = 0;
    resync_count = 0;
    for (int i = 0; i < 2000; i++) begin
      word = '0;
      for (int b = 31; b >= 0; b--) word[b] = source.next_bit();
      clean.push_word(word, 0.0);
      flipped.push_word(i == 1000 ? word ^ 32'h0001_0000 : word, 0.0);
      zeros.push_word('0, 0.0);
      if (i < 1200 || i >= 1205) receive(gapped, word, i == 1205, gap_missing, gap_splices, resync_count);
      if (i < 1300 || i >= 1307) receive(cut, word, 1'b0, cut_missing, cut_splices, resync_count);
    end
    check("checker locks on a clean stream", clean.in_sync && clean.errors == 0 && clean.compared > 63000,
          $sformatf("%0d bits, %0d errors", clean.compared, clean.errors));
    check("negative case: checker counts one flipped bit", flipped.errors == 3,
          $sformatf("%0d errors", flipped.errors));
    check("negative case: checker never locks on zeros", !zeros.in_sync);
    check("checker counts the bits of a flagged gap", gap_missing == 160 && gapped.errors == 0 && gap_splices == 0,
          $sformatf("%0d missing, %0d errors", gap_missing, gapped.errors));
    check("checker counts the bits of an unflagged cut", cut_missing == 224 && cut.errors == 0 && cut_splices == 1
          && resync_count == 0, $sformatf("%0d missing, %0d errors, %0d cuts", cut_missing, cut.errors, cut_splices));
  endfunction

  // progress
  initial begin
    #0;
    self_test();
    forever begin
      #(50000.0);
      $display("%0.1f us: frame %0s, idle %b, compared %0d..%0d bits", $realtime / 1000.0,
               model_frame_locked ? "locked" : "hunting", model_idle, min_compared(), max_compared());
    end
  end

  function automatic longint min_compared();
    longint value;
    value = trib_check[0].compared;
    for (int t = 1; t < N_TRIB; t++) if (trib_check[t].compared < value) value = trib_check[t].compared;
    return value;
  endfunction

  function automatic longint max_compared();
    longint value;
    value = trib_check[0].compared;
    for (int t = 1; t < N_TRIB; t++) if (trib_check[t].compared > value) value = trib_check[t].compared;
    return value;
  endfunction

  // soft reset of one domain in mid-traffic
  // +domain_reset names the domain (reg, rx_a, rx_b, core, tx, ref), which is reset through a
  // SPI write of its SOFT_RESET bit. The tributaries behind it are judged from recovery_us after
  // the reset ends, and every port behind it takes an access in the first cycle after the reset.
  string domain_reset = "";
  real domain_reset_at_us = 200.0;
  real recovery_us = 200.0;
  int reset_domain = -1;
  localparam string DOMAIN_NAMES [6] = '{"reg", "rx_a", "rx_b", "core", "tx", "ref"};
  localparam int PROBE_TRIB_A = 3;
  localparam int PROBE_TRIB_B = 11;
  localparam int PROBE_READ_TRIB = 5;
  localparam logic [17:0] PROBE_KP = 18'd16385;

  // With +reset_repeat the core reset is repeated at intervals of reset_gap_min_us to
  // reset_gap_max_us, and every reset_aim_every-th one is placed inside a phase step.
  int reset_repeat = 1;
  real reset_gap_min_us = 12.0;
  real reset_gap_max_us = 15.0;
  int reset_aim_every = 0;

  initial begin
    void'($value$plusargs("domain_reset=%s", domain_reset));
    void'($value$plusargs("domain_reset_at_us=%f", domain_reset_at_us));
    void'($value$plusargs("recovery_us=%f", recovery_us));
    void'($value$plusargs("reset_repeat=%d", reset_repeat));
    void'($value$plusargs("reset_gap_min_us=%f", reset_gap_min_us));
    void'($value$plusargs("reset_gap_max_us=%f", reset_gap_max_us));
    void'($value$plusargs("reset_aim_every=%d", reset_aim_every));
    for (int k = 0; k < 6; k++) if (domain_reset == DOMAIN_NAMES[k]) reset_domain = k;
    if (domain_reset != "" && reset_domain < 0) $fatal(1, "unknown domain %s", domain_reset);
    if ((reset_repeat != 1 || reset_aim_every != 0) && reset_domain != 3)
      $fatal(1, "+reset_repeat and +reset_aim_every need +domain_reset=core");
    if (reset_repeat < 1 || reset_gap_min_us > reset_gap_max_us) $fatal(1, "no reset train from these options");
`ifdef TB_NO_DOMAIN_RESET
    if (reset_domain >= 0) $fatal(1, "gate level: +domain_reset is not supported");
`endif
  end

  // the reset of the chosen domain, and reset activity in every domain
  logic watched_reset;
  logic [5:0] domain_view;
  int domain_reset_count [6];
  realtime reset_start = -1.0;
  realtime reset_end = -1.0;
  realtime reset_last_start = -1.0;
  realtime reset_shortest = 1.0e12;

  assign domain_view = {domain_resets[0][0], domain_resets[1][0], domain_resets[2][0], domain_resets[3][0],
                        domain_resets[4][0], `TB_REG_RESET[0]};
  assign watched_reset = reset_domain >= 0 && domain_view[reset_domain];

  initial for (int k = 0; k < 6; k++) domain_reset_count[k] = 0;

  for (genvar k = 0; k < 6; k++) begin : g_domain_watch
    always @(posedge domain_view[k]) if (resets_released) domain_reset_count[k]++;
  end

  // reset_start is the first reset and reset_end the end of the latest
  always @(posedge watched_reset) if (resets_released) begin
    if (reset_start < 0.0) reset_start = $realtime;
    reset_last_start = $realtime;
  end

  always @(negedge watched_reset) if (reset_last_start >= 0.0) begin
    reset_end = $realtime;
    if (reset_end - reset_last_start < reset_shortest) reset_shortest = reset_end - reset_last_start;
  end

  function automatic bit reset_affects(input int t);
    case (reset_domain)
      1: return t < N_TRIB / 2;
      2: return t >= N_TRIB / 2;
      3, 4: return 1'b1;
      default: return 1'b0;
    endcase
  endfunction

  function automatic bit link_lost_by_reset();
    return reset_domain == 3 || reset_domain == 4;
  endfunction

  // the alarm discrete outside the planted alarm
  bit alarm_excused = 1'b0;
  bit alarm_unexcused = 1'b0;
  real alarm_unexcused_first = -1.0;

  always #50.0 if (reset_domain >= 0 && resets_released && alarm_n !== 1'b1 && !alarm_excused
                   && !alarm_unexcused) begin
    alarm_unexcused = 1'b1;
    alarm_unexcused_first = $realtime;
  end

  // state after recovery
  bit recovered = 1'b0;
  real recovered_at = -1.0;
  longint recovered_errors [N_TRIB];
  longint recovered_resyncs [N_TRIB];
  longint recovered_gaps [N_TRIB];
  longint recovered_missing [N_TRIB];
  longint recovered_dropped [N_TRIB];
  longint recovered_compared [N_TRIB];
  longint recovered_frame_drops = 0;
  longint recovered_losses = 0;
  longint recovered_jc_errors = 0;
  longint recovered_link_errors = 0;
  longint recovered_overhead_errors = 0;

  function automatic void take_recovery_snapshot();
    for (int t = 0; t < N_TRIB; t++) begin
      recovered_errors[t] = trib_check[t].errors;
      recovered_resyncs[t] = resyncs[t];
      recovered_gaps[t] = gap_count[t];
      recovered_missing[t] = missing_bits[t];
      recovered_dropped[t] = store_dropped(t);
      recovered_compared[t] = trib_check[t].compared;
    end
    recovered_frame_drops = frame_drops;
    recovered_losses = u_demux.loss_count();
    recovered_jc_errors = u_demux.jc_error_count();
    recovered_link_errors = u_demux.error_count();
    recovered_overhead_errors = u_demux.overhead_error_count();
    recovered = 1'b1;
    recovered_at = $realtime;
  endfunction

  function automatic void check_after_recovery(input int t);
    longint least;
    longint errors;
    longint gaps;
    longint missing;
    longint dropped;
    longint compared;
    least = longint'((run_us * 1000.0 - recovered_at) / 1000.0 * 150.0 * 0.5);
    errors = trib_check[t].errors - recovered_errors[t];
    gaps = gap_count[t] - recovered_gaps[t];
    missing = missing_bits[t] - recovered_missing[t];
    dropped = store_dropped(t) - recovered_dropped[t];
    compared = trib_check[t].compared - recovered_compared[t];
    check($sformatf("tributary %0d bit-exact after recovery from the %0s reset", t, domain_reset),
          recovered && trib_check[t].in_sync && errors == 0 && resyncs[t] == recovered_resyncs[t] && gaps == 0
          && missing == dropped && compared >= least,
          $sformatf("from %0.1f us: %0d bits compared (minimum %0d), %0d errors, %0d gaps, %0d missing, %0d dropped",
                    recovered_at / 1000.0, compared, least, errors, gaps, missing, dropped));
  endfunction

  // first-cycle probes
  // Each waits for the end of the reset, offers a transfer in the first cycle of the port's
  // clock, samples the port in the middle of that cycle and releases on the next edge. With
  // +fault=late_probe they act 2 us late instead, when the ports may accept.
  task automatic probe_wait();
    @(negedge watched_reset);
    if (fault == "late_probe") #2000.0;
  endtask

  task automatic probe_store_write(input int domain);
    logic offered;
    logic taken;
    longint dropped_before;
    probe_wait();
    if (domain == 1) begin
      dropped_before = store_dropped(PROBE_TRIB_A);
      `TB_FORCE_STORE_WORD(PROBE_TRIB_A, 32'hC0DE_0001)
      @(negedge `TB_RX_CLK(domain));
      offered = `TB_STORE_WRITE_VALID(PROBE_TRIB_A);
      taken = `TB_STORE_WRITE_TAKE(PROBE_TRIB_A);
      @(posedge `TB_RX_CLK(domain));
      #0.1;
      `TB_RELEASE_STORE_WORD(PROBE_TRIB_A)
      #100.0;
      dropped_before = store_dropped(PROBE_TRIB_A) - dropped_before;
    end else begin
      dropped_before = store_dropped(PROBE_TRIB_B);
      `TB_FORCE_STORE_WORD(PROBE_TRIB_B, 32'hC0DE_0001)
      @(negedge `TB_RX_CLK(domain));
      offered = `TB_STORE_WRITE_VALID(PROBE_TRIB_B);
      taken = `TB_STORE_WRITE_TAKE(PROBE_TRIB_B);
      @(posedge `TB_RX_CLK(domain));
      #0.1;
      `TB_RELEASE_STORE_WORD(PROBE_TRIB_B)
      #100.0;
      dropped_before = store_dropped(PROBE_TRIB_B) - dropped_before;
    end
    check($sformatf("store write side takes a word offered in the first rx cycle after the %0s reset", domain_reset),
          offered && taken, $sformatf("offered %b, accepted %b, %0d bits counted dropped", offered, taken,
                                      dropped_before));
  endtask

  task automatic probe_core_side();
    logic read_requested;
    logic read_made;
    logic gear_offered;
    logic gear_written;
    probe_wait();
    `TB_FORCE_STORE_READS(N_TRIB'(1) << PROBE_READ_TRIB)
    `TB_FORCE_GEAR_VALID
    @(negedge `TB_CORE_CLK);
    read_requested = `TB_STORE_READ_REQUEST(PROBE_READ_TRIB);
    read_made = `TB_STORE_READ_EN(PROBE_READ_TRIB);
    gear_offered = `TB_GEAR_WRITE_VALID;
    gear_written = `TB_GEAR_WRITE;
    @(posedge `TB_CORE_CLK);
    #0.1;
    `TB_RELEASE_STORE_READS
    `TB_RELEASE_GEAR_VALID
    check("store read side ignores a read request in the first core cycle after the core reset",
          read_requested && !read_made, $sformatf("requested %b, read %b", read_requested, read_made));
    check("gearbox write side refuses a word in the first core cycle after the core reset",
          gear_offered && !gear_written, $sformatf("offered %b, written %b", gear_offered, gear_written));
  endtask

  // The reg side flips its request toggle within a reg cycle of the change, and the core
  // reset ends three core cycles after the request, so the change reaches the core
  // synchronizer as it leaves reset.
  task automatic probe_config();
    real forced_at;
    logic [17:0] landed;
    @(negedge `TB_SOFT_REQUESTS[3]);
    if (fault != "late_probe") `TB_FORCE_CONFIG_KP(PROBE_KP)
    forced_at = $realtime;
    @(negedge watched_reset);
    $display("configuration change made %0.1f ns before the core reset ended", ($realtime - forced_at));
    if (fault == "late_probe") begin
      #1990.0;
      `TB_FORCE_CONFIG_KP(PROBE_KP)
      #10.0;
    end else begin
      #2000.0;
    end
    landed = 18'(`TB_LOOP_KP);
    `TB_RELEASE_CONFIG_KP
    check("configuration change landing as the core reset ends reaches core", landed == PROBE_KP,
          $sformatf("core kp %0d, register side %0d", landed, PROBE_KP));
  endtask

  task automatic probe_tx_side();
    logic fetched;
    logic [19:0] lanes;
    logic gear_offered;
    logic gear_written;
    fork
      begin
        probe_wait();
        @(negedge `TB_TX_CLK);
        fetched = `TB_GEAR_FETCH;
        lanes = 20'(`TB_LANE_BITS);
      end
      begin
        probe_wait();
        @(posedge `TB_CORE_CLK);
        #0.1;
        gear_valid_forced = 1'b1;
        `TB_FORCE_GEAR_VALID
        @(negedge `TB_CORE_CLK);
        gear_offered = `TB_GEAR_WRITE_VALID;
        gear_written = `TB_GEAR_WRITE;
        @(posedge `TB_CORE_CLK);
        #0.1;
        `TB_RELEASE_GEAR_VALID
        gear_valid_forced = 1'b0;
      end
    join
    check("gearbox read side idle with lanes at zero in the first tx cycle after the tx reset",
          !fetched && lanes == '0, $sformatf("fetch %b, lane bits %05h", fetched, lanes));
    check("gearbox write side refuses a word in the first core cycle after the tx reset",
          gear_offered && !gear_written, $sformatf("offered %b, written %b", gear_offered, gear_written));
  endtask

  // A reset placed in a phase step raises the core request at the first reg clock edge that
  // comes 1 ns or more into a PHASESTEP pulse of the chosen PLL, a timing that no host write can
  // be aimed at, and holds it for the 64 reg cycles of a SOFT_RESET request. When no pulse comes
  // within 20 us the host writes the reset instead.
  localparam int SOFT_REQUEST_CYCLES = 64;
  localparam real AIM_WAIT_NS = 20000.0;
  int aims_placed [2] = '{0, 0};
  int aims_missed [2] = '{0, 0};

  task automatic aimed_reset(input int p);
`ifdef TB_NO_PLL_PROBES
    $fatal(1, "gate level: +reset_aim_every is not supported");
`else
    real deadline;
    real offset;
    bit placed;
    placed = 1'b0;
    deadline = $realtime + AIM_WAIT_NS;
    while (!placed && $realtime < deadline) begin
      @(posedge `TB_REG_CLK);
      offset = $realtime - step_rise[p];
      placed = phase_step[p] === 1'b1 && offset >= 1.0 && offset <= 2.0 * CORE_NS - 1.0;
    end

    if (placed) begin
      `TB_FORCE_SOFT_REQUESTS(6'b00_1000)
      aims_placed[p]++;
      $display("core reset requested %0.3f ns into a phase step of %0s with PHASEDIR %b at %0.3f us", offset,
               PLL_NAMES[p], phase_dir[p], $realtime / 1000.0);
      repeat (SOFT_REQUEST_CYCLES) @(posedge `TB_REG_CLK);
      `TB_RELEASE_SOFT_REQUESTS
    end else begin
      aims_missed[p]++;
      $display("no phase step of %0s within %0.0f us, core reset written instead", PLL_NAMES[p],
               AIM_WAIT_NS / 1000.0);
      host.spi_write(15'h0002, 32'(1 << reset_domain));
    end
`endif
  endtask

  // outer frames across a tx reset
  // From the SOFT_RESET write on, every framer frame is logged with its idle flag, its own
  // counts, the word at which the gearbox was first not ready and its pops. Every entry
  // offered to the gearbox is looked for at the pins, so a frame counts as sent whole only
  // when all of its entries reached the lanes.
  localparam int FRAME_ENTRIES = OUTER_WORDS / N_LANE;
  localparam real FRAME_NS = OUTER_WORDS * CORE_NS;
  localparam int POSITIONS = (OUTER_WORDS - OUTER_OH) / N_CONT;
  localparam int SLOT_WORDS = (CONT_WORDS - CONT_OH) / 4;
  // a SOFT_RESET write asserts the reset 56 sclk periods and the request pipeline after it starts
  localparam real SOFT_RESET_DELAY_NS = 11362.0;

  // loss bound
  // A word popped less than the lane 0 latency (168.0 ns) and one lane word before the tx
  // reset has not wholly left the pins and is lost with the gearbox. These in-flight words are
  // consecutive, and a container takes at most one of any four.
  localparam real IN_FLIGHT_NS = 168.0 + 32.0 * UI_NS;
  localparam int IN_FLIGHT_WORDS = int'($ceil(IN_FLIGHT_NS / CORE_NS));
  localparam int IN_FLIGHT_CONT_WORDS = (IN_FLIGHT_WORDS + N_CONT - 1) / N_CONT;

  typedef struct {
    logic [11:0] multiframe;
    real         start;
    bit          idle;
    int          counts [N_CONT];
    bit          counts_known;
    int          announced [N_CONT];
    longint      pops_before [N_CONT];
    int          pops [N_CONT];
    int          misplaced;
    int          not_ready_word;
    int          not_ready_selected;
    int          not_ready_pops;
    int          entries_sent;
    bit          received;
  } frame_record_t;

  typedef struct {
    int           frame;
    int           entry;
    logic [159:0] data;
    real          written;
  } entry_record_t;

  real reset_phase_us = -1.0;
  string stop_meets = "";
  string stop_clips = "none";
  bit frame_watch = 1'b0;
  bit gear_valid_forced = 1'b0;
  event framer_frame_start;
  frame_record_t frame_log [$];
  entry_record_t entries_in_flight [$];
  int entry_frame = -1;
  int entry_number = 0;
  logic [N_LANE-1:0][31:0] pin_shift = '0;
  logic control_ready = 1'b1;
  longint pops_total [N_CONT];
  longint pops_at_reset [N_CONT];
  longint pops_at_ready [N_CONT];
  bit stop_open = 1'b0;
  bit stop_seen = 1'b0;
  bit stop_closed = 1'b0;
  real frame_lock_lost_at = -1.0;
  real watch_end = -1.0;
  longint missing_at_reset [N_TRIB];
  longint dropped_at_reset [N_TRIB];
  longint errors_at_reset [N_TRIB];
  longint lost_in_reset [N_TRIB];
  longint errors_in_reset [N_TRIB];
  bit loss_measured = 1'b0;
  longint cont_losses_at_reset = -1;
  longint caw_errors_at_reset [N_CONT];
  longint caw_rejects_at_reset [N_CONT];
  longint lane_errors_at_reset = -1;
  longint lane_rejects_at_reset = -1;
  longint cont_gaps_at_reset = -1;
  logic [N_CONT-1:0] cont_locked_at_recovery = '0;
  int zero_run [N_LANE] = '{default: 0};
  int stop_ui [N_LANE] = '{default: 0};
  int last_sent_frame = -1;
  int last_sent_entry = -1;
  int run_after_frame = -1;
  int run_after_entry = -1;
  int stop_after_frame = -1;
  int stop_after_entry = -1;
  int stop_resumed_frame = -1;
  int stop_resumed_entry = -1;
  bit stop_pending = 1'b0;
  longint stat_errors_at_reset = 0;
  longint outer_jc_at_reset [N_CONT];
  longint slot_jc_at_reset [N_TRIB];

  initial begin
    void'($value$plusargs("reset_phase_us=%f", reset_phase_us));
    void'($value$plusargs("stop_meets=%s", stop_meets));
    void'($value$plusargs("stop_clips=%s", stop_clips));
    for (int c = 0; c < N_CONT; c++) pops_total[c] = 0;
  end

`ifndef TB_NO_DOMAIN_RESET
  // framer side
  // The framer works one core cycle behind the control blocks, so it is paired with the
  // gearbox ready that the control blocks saw one cycle earlier.
  always @(negedge `TB_CORE_CLK) if (frame_watch) begin
    int last;
    int word;
    int c;
    bit ready;
    bit selected;
    logic [N_CONT-1:0] pops;

    ready = control_ready;
    control_ready = `TB_FRAMER_READY;
    word = int'(`TB_FRAMER_INDEX);
    pops = `TB_FRAMER_POPS;

    if (word == 0) begin
      frame_record_t record;
      last = frame_log.size() - 1;
      record.multiframe = 12'(`TB_FRAMER_MULTIFRAME);
      record.start = $realtime;
      record.idle = `TB_FRAMER_IDLE;
      record.counts_known = last >= 0;
      for (int k = 0; k < N_CONT; k++) begin
        record.counts[k] = last >= 0 ? frame_log[last].announced[k] : 0;
        record.announced[k] = 0;
        record.pops_before[k] = pops_total[k];
        record.pops[k] = 0;
      end
      record.misplaced = 0;
      record.not_ready_word = -1;
      record.not_ready_selected = 0;
      record.not_ready_pops = 0;
      record.entries_sent = 0;
      record.received = 1'b0;
      frame_log.push_back(record);
      -> framer_frame_start;
    end

    last = frame_log.size() - 1;
    if (last >= 0) begin
      if (word == OUTER_OH)
        for (int k = 0; k < N_CONT; k++) frame_log[last].announced[k] = int'(`TB_FRAMER_COUNTS[k][11:3]);
      if (!ready && frame_log[last].not_ready_word < 0) frame_log[last].not_ready_word = word;

      c = word >= OUTER_OH ? (word - OUTER_OH) % N_CONT : 0;
      selected = word >= OUTER_OH && !frame_log[last].idle
                 && demux_pkg::carries_data((word - OUTER_OH) / N_CONT + 1, frame_log[last].counts[c], POSITIONS);
      if (frame_log[last].counts_known && pops != (selected ? N_CONT'(1) << c : '0)) frame_log[last].misplaced++;
      if (!ready && selected) begin
        frame_log[last].not_ready_selected++;
        if (pops[c]) frame_log[last].not_ready_pops++;
      end
      for (int k = 0; k < N_CONT; k++) if (pops[k]) frame_log[last].pops[k]++;
    end

    for (int k = 0; k < N_CONT; k++) if (pops[k]) pops_total[k]++;

    // the stop runs from the tx reset until the framer sees the gearbox ready again
    if (stop_open && !ready) stop_seen = 1'b1;
    if (stop_open && stop_seen && ready) begin
      pops_at_ready = pops_total;
      stop_open = 1'b0;
      stop_closed = 1'b1;
    end
  end

  // Entries offered to the gearbox, numbered from the lane 0 alignment word. While the tx reset
  // probe forces the gearbox valid, the framer's own valid tells whether the cycle offers an entry.
  always @(negedge `TB_CORE_CLK) if (frame_watch && (gear_valid_forced ? `TB_FRAMER_GEAR_VALID
                                                                       : `TB_GEAR_WRITE_VALID)) begin
    logic [159:0] entry;
    entry = `TB_GEAR_DATA;
    if (entry[159:140] == {OUTER_FAS, 4'd0} && (entry_frame < 0 || entry_number == FRAME_ENTRIES - 1)) begin
      entry_frame = -1;
      for (int f = frame_log.size() - 1; f >= 0 && entry_frame < 0; f--)
        if (frame_log[f].multiframe == entry[139:128]) entry_frame = f;
      entry_number = 0;
    end else if (entry_frame >= 0) begin
      entry_number++;
    end
    if (entry_frame >= 0 && entry_number < FRAME_ENTRIES)
      entries_in_flight.push_back('{frame: entry_frame, entry: entry_number, data: entry, written: $realtime});
  end

  // Entries reach the pins in the order written. One that a later entry overtakes, or that
  // is not seen within 1 us, was dropped in the gearbox.
  always @(fwd_clk_out) if (frame_watch) begin
    logic [159:0] pins;
    #(UI_NS / 2.0);
    for (int l = 0; l < N_LANE; l++) pin_shift[l] = {pin_shift[l][30:0], lane_out[l]};
    pins = {pin_shift[0], pin_shift[1], pin_shift[2], pin_shift[3], pin_shift[4]};
    for (int k = 0; k < entries_in_flight.size(); k++)
      if (entries_in_flight[k].data == pins) begin
        entry_record_t sent;
        repeat (k) void'(entries_in_flight.pop_front());
        sent = entries_in_flight.pop_front();
        frame_log[sent.frame].entries_sent++;
        last_sent_frame = sent.frame;
        last_sent_entry = sent.entry;
        break;
      end
    // the stop at the pins: the longest run of zeros on each lane that ends after the tx reset
    for (int l = 0; l < N_LANE; l++)
      if (lane_out[l] === 1'b0) begin
        if (zero_run[l] == 0 && l == 0) begin
          run_after_frame = last_sent_frame;
          run_after_entry = last_sent_entry;
        end
        zero_run[l]++;
      end else begin
        if ((stop_open || stop_closed) && zero_run[l] > stop_ui[l]) begin
          stop_ui[l] = zero_run[l];
          if (l == 0) begin
            stop_after_frame = run_after_frame;
            stop_after_entry = run_after_entry;
            stop_resumed_frame = last_sent_frame;
            stop_resumed_entry = last_sent_entry;
            stop_pending = 1'b1;
          end
        end
        zero_run[l] = 0;
      end
    // the first entry matched after the stop is the one that the lanes resumed with
    if (stop_pending && (last_sent_frame != stop_resumed_frame || last_sent_entry != stop_resumed_entry)) begin
      stop_resumed_frame = last_sent_frame;
      stop_resumed_entry = last_sent_entry;
      stop_pending = 1'b0;
    end
    while (entries_in_flight.size() != 0 && $realtime - entries_in_flight[0].written > 1000.0)
      void'(entries_in_flight.pop_front());
  end

  // frames that the far end assembled
  always @(u_demux.frames) if (frame_watch)
    for (int f = frame_log.size() - 1; f >= 0; f--)
      if (frame_log[f].multiframe == 12'(u_demux.last_frame_count())) begin
        frame_log[f].received = 1'b1;
        break;
      end

  // counts at the start of the reset
  always @(posedge watched_reset) if (reset_domain == 4 && resets_released && !loss_measured && !stop_closed
                                      && !stop_open) begin
    for (int t = 0; t < N_TRIB; t++) begin
      missing_at_reset[t] = missing_bits[t];
      dropped_at_reset[t] = store_dropped(t);
      errors_at_reset[t] = longint'(trib_check[t].errors);
    end
    pops_at_reset = pops_total;
    cont_losses_at_reset = u_demux.cont_loss_count();
    for (int c = 0; c < N_CONT; c++) caw_errors_at_reset[c] = u_demux.cont_pattern_errors[c];
    for (int c = 0; c < N_CONT; c++) caw_rejects_at_reset[c] = u_demux.cont_pattern_rejects[c];
    lane_errors_at_reset = lane_pattern_errors();
    lane_rejects_at_reset = lane_pattern_rejects();
    cont_gaps_at_reset = u_demux.cont_gap_count();
    stat_errors_at_reset = u_demux.stat_errors;
    for (int c = 0; c < N_CONT; c++) outer_jc_at_reset[c] = u_demux.outer_jc_errors[c];
    for (int t = 0; t < N_TRIB; t++) slot_jc_at_reset[t] = u_demux.slot_jc_errors[t];
    stop_open = 1'b1;
  end

  always @(negedge model_frame_locked) if (frame_watch && (stop_open || stop_closed) && frame_lock_lost_at < 0.0)
    frame_lock_lost_at = $realtime;
`endif

  // outer alignment words that differ from the expected word
  function automatic longint lane_pattern_errors();
    return u_demux.pattern_errors.sum();
  endfunction

  // outer alignment words that the far end refused, being more than its allowance off
  function automatic longint lane_pattern_rejects();
    return u_demux.pattern_rejects.sum();
  endfunction

  // taken at the recovery point
  function automatic void measure_reset_loss();
    for (int t = 0; t < N_TRIB; t++) begin
      lost_in_reset[t] = missing_bits[t] - missing_at_reset[t] - (store_dropped(t) - dropped_at_reset[t]);
      errors_in_reset[t] = longint'(trib_check[t].errors) - errors_at_reset[t];
    end
    cont_locked_at_recovery = model_cont_locked;
    watch_end = $realtime;
    loss_measured = 1'b1;
    frame_watch = 1'b0;
    $display("frame  mfc   start us  idle  counts          pops            misplaced  not ready at  selected  popped  entries sent  far end");
    foreach (frame_log[f])
      $display("%5d  %4d  %9.3f  %4d  %3d %3d %3d %3d %3d %3d %3d %3d  %9d  %12d  %8d  %6d  %12d  %7d", f,
               frame_log[f].multiframe, frame_log[f].start / 1000.0, frame_log[f].idle, frame_log[f].counts[0],
               frame_log[f].counts[1], frame_log[f].counts[2], frame_log[f].counts[3], frame_log[f].pops[0],
               frame_log[f].pops[1], frame_log[f].pops[2], frame_log[f].pops[3], frame_log[f].misplaced,
               frame_log[f].not_ready_word, frame_log[f].not_ready_selected, frame_log[f].not_ready_pops,
               frame_log[f].entries_sent, frame_log[f].received);
  endfunction

  function automatic void report_frame_checks();
    int cut;
    int resumed;
    int first_lost;
    int relock;
    int missed;
    int done;
    int misplaced;
    int short_count;
    real phase;
    bit placed;
    bit counted;
    bit bounded;
    bit contiguous;
    longint bound [N_CONT];
    longint span [N_CONT];
    longint most_lost;
    longint most_errors;
    int worst;
    longint cont_losses;
    longint cont_gaps;
    longint stop_words [N_CONT];
    longint error_bound [N_CONT];
    longint lane_errors;
    longint lane_rejects;
    logic [N_CONT-1:0] container_met;
    logic [N_CONT-1:0] container_clipped;
    string clipped;
    logic [N_CONT-1:0] overhead_taken;
    logic [N_TRIB-1:0] jc_taken;
    longint trib_bound [N_TRIB];
    bit stat_taken;
    int stop_frame;
    bit outer_met;
    string met;
    int stop_shortest;
    int stop_longest;

    cut = -1;
    resumed = -1;
    misplaced = 0;
    foreach (frame_log[f]) begin
      if (frame_log[f].start <= reset_start && frame_log[f].start + FRAME_NS > reset_start) cut = f;
      if (resumed < 0 && f > 0 && frame_log[f].start > reset_start && !frame_log[f].idle) resumed = f;
      misplaced += frame_log[f].misplaced;
    end

    // pops of the cut frame
    phase = cut >= 0 ? (reset_start - frame_log[cut].start) / 1000.0 : -1.0;
    placed = cut >= 0 && !frame_log[cut].idle && frame_log[cut].counts_known && phase >= 0.0
             && (reset_phase_us < 0.0 || distance(phase, reset_phase_us) <= 0.5);
    short_count = 0;
    for (int c = 0; c < N_CONT && cut >= 0; c++)
      if (frame_log[cut].pops[c] != frame_log[cut].counts[c]) short_count++;
    check("frame cut by the tx reset pops every position that its counts select, also while the gearbox is not ready",
          placed && frame_log[cut].not_ready_word >= 0 && frame_log[cut].not_ready_selected > 0
          && frame_log[cut].not_ready_pops == frame_log[cut].not_ready_selected && short_count == 0 && misplaced == 0,
          cut < 0 ? "reset not inside a logged frame"
                  : $sformatf("frame %0d idle %0d, reset %0.3f us after its start%0s, not ready from word %0d, counts %0d %0d %0d %0d, pops %0d %0d %0d %0d, %0d of %0d selected positions popped while not ready, %0d words of all logged frames popped off the selected positions",
                              frame_log[cut].multiframe, frame_log[cut].idle, phase,
                              reset_phase_us < 0.0 ? "" : $sformatf(" (%0.3f us asked)", reset_phase_us),
                              frame_log[cut].not_ready_word, frame_log[cut].counts[0], frame_log[cut].counts[1],
                              frame_log[cut].counts[2], frame_log[cut].counts[3], frame_log[cut].pops[0],
                              frame_log[cut].pops[1], frame_log[cut].pops[2], frame_log[cut].pops[3],
                              frame_log[cut].not_ready_pops, frame_log[cut].not_ready_selected, misplaced));

    check("first payload frame after the tx reset follows a whole idle frame on the lanes",
          resumed > 0 && frame_log[resumed - 1].idle && frame_log[resumed - 1].entries_sent == FRAME_ENTRIES,
          resumed <= 0 ? "no payload frame after the reset"
                       : $sformatf("payload from frame %0d at %0.3f us, frame %0d before it idle %0d with %0d of %0d entries on the lanes",
                                   frame_log[resumed].multiframe, frame_log[resumed].start / 1000.0,
                                   frame_log[resumed - 1].multiframe, frame_log[resumed - 1].idle,
                                   frame_log[resumed - 1].entries_sent, FRAME_ENTRIES));

    // The far end keeps frame alignment only through a stop shorter than a frame (Outer frame).
    stop_shortest = stop_ui[0];
    stop_longest = stop_ui[0];
    for (int l = 1; l < N_LANE; l++) begin
      if (stop_ui[l] < stop_shortest) stop_shortest = stop_ui[l];
      if (stop_ui[l] > stop_longest) stop_longest = stop_ui[l];
    end
    check("lanes stopped by the tx reset for less than a frame",
          stop_closed && stop_shortest >= 32 && stop_longest < FRAME_ENTRIES * 32 && stop_after_frame >= 0
          && !stop_pending,
          $sformatf("every lane low for %0d to %0d UI (%0.3f to %0.3f us) against a frame of %0d UI, lane 0 low after lane word %0d of frame %0d and resumed with lane word %0d of frame %0d",
                    stop_shortest, stop_longest, stop_shortest * UI_NS / 1000.0, stop_longest * UI_NS / 1000.0,
                    FRAME_ENTRIES * 32, stop_after_entry,
                    stop_after_frame < 0 ? -1 : int'(frame_log[stop_after_frame].multiframe), stop_resumed_entry,
                    stop_resumed_frame < 0 ? -1 : int'(frame_log[stop_resumed_frame].multiframe)));

    $display("far-end JC and STAT errors in the tx reset: STAT %0d, outer JC %0d %0d %0d %0d, slot JC %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d, container gaps %0d, frame lock lost at %0.3f us",
             u_demux.stat_errors - stat_errors_at_reset,
             u_demux.outer_jc_errors[0] - outer_jc_at_reset[0], u_demux.outer_jc_errors[1] - outer_jc_at_reset[1],
             u_demux.outer_jc_errors[2] - outer_jc_at_reset[2], u_demux.outer_jc_errors[3] - outer_jc_at_reset[3],
             u_demux.slot_jc_errors[0] - slot_jc_at_reset[0], u_demux.slot_jc_errors[1] - slot_jc_at_reset[1],
             u_demux.slot_jc_errors[2] - slot_jc_at_reset[2], u_demux.slot_jc_errors[3] - slot_jc_at_reset[3],
             u_demux.slot_jc_errors[4] - slot_jc_at_reset[4], u_demux.slot_jc_errors[5] - slot_jc_at_reset[5],
             u_demux.slot_jc_errors[6] - slot_jc_at_reset[6], u_demux.slot_jc_errors[7] - slot_jc_at_reset[7],
             u_demux.slot_jc_errors[8] - slot_jc_at_reset[8], u_demux.slot_jc_errors[9] - slot_jc_at_reset[9],
             u_demux.slot_jc_errors[10] - slot_jc_at_reset[10], u_demux.slot_jc_errors[11] - slot_jc_at_reset[11],
             u_demux.slot_jc_errors[12] - slot_jc_at_reset[12], u_demux.slot_jc_errors[13] - slot_jc_at_reset[13],
             u_demux.slot_jc_errors[14] - slot_jc_at_reset[14], u_demux.slot_jc_errors[15] - slot_jc_at_reset[15],
             u_demux.cont_gap_count() - cont_gaps_at_reset, frame_lock_lost_at / 1000.0);

    // frames that the far end assembled, up to those still in flight at the recovery point
    done = 0;
    first_lost = -1;
    relock = -1;
    missed = 0;
    foreach (frame_log[f])
      if (frame_log[f].start + FRAME_NS + 1000.0 < watch_end) begin
        done = f + 1;
        if (!frame_log[f].received) begin
          missed++;
          if (first_lost < 0) first_lost = f;
        end else if (first_lost >= 0 && relock < 0) begin
          relock = f;
        end
      end
    contiguous = first_lost >= 0 && relock > first_lost && missed == relock - first_lost;

    // What the stop met, as the far end saw it (Outer frame, Justification control). The far end
    // delivers the words of the stop as errored data, 32 bits a word, except where the stop
    // meets an alignment word or takes two of the three copies of a JC or STAT field. Words lost
    // at the far end map onto the slots of their container frame, so a tributary loses at most a
    // quarter of its container's lost words, rounded up.
    // - outer alignment words: the far end drops the two outer frames around them, and every
    //   container frame that those touch is lost, with the first whole one after them, whose
    //   counts were announced in a lost frame.
    // - STAT copies, or a container's JC copies in the outer overhead: the far end takes no data
    //   of the container in the frame that the STAT belongs to or that the JC announces, and
    //   loses the container frames that those frames touch and the next, as for a dropped frame.
    // - a container alignment word: the container frames on both sides of it and the next.
    // - a slot's JC copies in a container frame: the next container frame of that tributary.
    // An alignment word that the stop clipped by no more than the far end's allowance is taken
    // by the far end, so it counts as clipped and not as met; its bits are overhead, not data.
    lane_errors = lane_errors_at_reset < 0 ? -1 : lane_pattern_errors() - lane_errors_at_reset;
    lane_rejects = lane_rejects_at_reset < 0 ? -1 : lane_pattern_rejects() - lane_rejects_at_reset;
    outer_met = lane_rejects > 0;
    stat_taken = u_demux.stat_errors > stat_errors_at_reset;
    overhead_taken = '0;
    container_met = '0;
    container_clipped = '0;
    jc_taken = '0;
    for (int c = 0; c < N_CONT; c++) begin
      overhead_taken[c] = stat_taken || u_demux.outer_jc_errors[c] > outer_jc_at_reset[c];
      container_met[c] = u_demux.cont_pattern_rejects[c] > caw_rejects_at_reset[c];
      container_clipped[c] = u_demux.cont_pattern_errors[c] - caw_errors_at_reset[c]
                             > u_demux.cont_pattern_rejects[c] - caw_rejects_at_reset[c];
    end
    for (int t = 0; t < N_TRIB; t++) jc_taken[t] = u_demux.slot_jc_errors[t] > slot_jc_at_reset[t];
    // the first frame that the stop reached at the pins, and the one after it, whose counts its
    // overhead announced
    stop_frame = stop_after_frame < 0 ? -1
               : stop_after_entry == FRAME_ENTRIES - 1 ? stop_after_frame + 1 : stop_after_frame;
    counted = loss_measured && stop_closed && lane_errors >= 0 && lane_rejects >= 0 && (!outer_met || contiguous)
              && (overhead_taken == '0 || (stop_frame >= 0 && stop_frame + 2 < frame_log.size()));
    for (int c = 0; c < N_CONT; c++) begin
      stop_words[c] = counted ? pops_at_ready[c] - pops_at_reset[c] + IN_FLIGHT_CONT_WORDS : 0;
      error_bound[c] = 32 * ((stop_words[c] + 3) / 4);
      if (!counted) begin
        span[c] = -1;
        bound[c] = -1;
      end else if (outer_met) begin
        span[c] = frame_log[relock].pops_before[c] - frame_log[first_lost].pops_before[c];
        bound[c] = 32 * SLOT_WORDS * ((span[c] + CONT_WORDS - 1) / CONT_WORDS + 2);
      end else if (overhead_taken[c]) begin
        span[c] = frame_log[stop_frame + 2].pops_before[c] - frame_log[stop_frame].pops_before[c];
        bound[c] = error_bound[c] + 32 * SLOT_WORDS * ((span[c] + CONT_WORDS - 1) / CONT_WORDS + 2);
      end else begin
        span[c] = stop_words[c];
        bound[c] = error_bound[c] + (container_met[c] ? 32 * 3 * SLOT_WORDS : 0);
      end
    end
    met = outer_met ? "outer" : overhead_taken != '0 ? "overhead" : container_met != '0 ? "container"
        : jc_taken != '0 ? "jc" : "none";

    clipped = lane_errors > lane_rejects ? (container_clipped != '0 ? "outer+container" : "outer")
            : container_clipped != '0 ? "container" : "none";

    if (stop_meets != "")
      check("tx reset stop meets the words that its phase was chosen for, and clips only those asked",
            loss_measured && stop_closed && lane_errors >= 0 && lane_rejects >= 0 && met == stop_meets
            && clipped == stop_clips,
            $sformatf("%0s asked, %0s met, clipped %0s asked, %0s clipped, %0d lane alignment word errors of which %0d refused, STAT taken %b, outer JC taken %b, container alignment words refused %b and clipped %b, slot JC taken %b",
                      stop_meets, met, stop_clips, clipped, lane_errors, lane_rejects, stat_taken, overhead_taken,
                      container_met, container_clipped, jc_taken));

    bounded = counted;
    most_lost = -1;
    most_errors = 0;
    worst = 0;
    for (int t = 0; t < N_TRIB && counted; t++) begin
      trib_bound[t] = bound[t / 4] + (jc_taken[t] && !outer_met && !overhead_taken[t / 4] && !container_met[t / 4]
                                      ? 32 * SLOT_WORDS : 0);
      if (lost_in_reset[t] < 0 || errors_in_reset[t] < 0 || errors_in_reset[t] > error_bound[t / 4]
          || lost_in_reset[t] + errors_in_reset[t] > trib_bound[t])
        bounded = 1'b0;
      if (lost_in_reset[t] + errors_in_reset[t] - trib_bound[t]
          > lost_in_reset[worst] + errors_in_reset[worst] - trib_bound[worst])
        worst = t;
      if (lost_in_reset[t] > most_lost) most_lost = lost_in_reset[t];
      if (errors_in_reset[t] > most_errors) most_errors = errors_in_reset[t];
    end
    check("tributary bits lost or errored in the tx reset within the words of the stop and the container frames that the far end could not take",
          bounded,
          !counted ? $sformatf("not measured (stop closed %b, %0d lane alignment words refused, %0d frames missed at the far end from frame %0d, stop reached the pins in frame %0d)",
                               stop_closed, lane_rejects, missed, first_lost, stop_frame)
                   : $sformatf("stop met %0s, up to %0d bits lost and %0d checker errors per tributary, tributary %0d lost %0d bits with %0d errors against %0d (errors against %0d), words of the stop %0d %0d %0d %0d with %0d in flight%0s",
                               met, most_lost, most_errors, worst, lost_in_reset[worst], errors_in_reset[worst],
                               trib_bound[worst], error_bound[worst / 4], stop_words[0], stop_words[1],
                               stop_words[2], stop_words[3], IN_FLIGHT_CONT_WORDS,
                               outer_met ? $sformatf(", container words %0d %0d %0d %0d in dropped frames %0d to %0d",
                                                     span[0], span[1], span[2], span[3],
                                                     frame_log[first_lost].multiframe,
                                                     frame_log[relock - 1].multiframe)
                               : overhead_taken != '0 ? $sformatf(", container words %0d %0d %0d %0d in frames %0d and %0d",
                                                                  span[0], span[1], span[2], span[3],
                                                                  frame_log[stop_frame].multiframe,
                                                                  frame_log[stop_frame + 1].multiframe)
                               : ""));

    // far-end alignment
    cont_losses = cont_losses_at_reset < 0 ? -1 : u_demux.cont_loss_count() - cont_losses_at_reset;
    cont_gaps = cont_gaps_at_reset < 0 ? -1 : u_demux.cont_gap_count() - cont_gaps_at_reset;
    if (outer_met)
      check("far end keeps frame alignment through the tx reset and drops the two outer frames around the alignment words that the stop met",
            cont_losses_at_reset >= 0 && done > cut + 2 && contiguous && missed == 2 && cut >= 0
            && (first_lost == cut || first_lost == cut - 1) && frame_lock_lost_at < 0.0 && cont_losses == 0
            && cont_gaps == N_CONT && model_cont_locked == '1,
            $sformatf("%0d of %0d frames missed at the far end from frame %0d (reset in frame %0d), frame lock lost at %0.3f us, %0d container alignment losses, %0d containers dropped with the frame, containers locked %b at recovery and %b at the end",
                      missed, done, first_lost < 0 ? -1 : int'(frame_log[first_lost].multiframe),
                      cut < 0 ? -1 : int'(frame_log[cut].multiframe), frame_lock_lost_at / 1000.0, cont_losses,
                      cont_gaps, cont_locked_at_recovery, model_cont_locked));
    else
      check("far end keeps frame alignment through the tx reset, and container alignment in every container whose overhead copies the stop did not take",
            cont_losses_at_reset >= 0 && done > cut + 2 && missed == 0 && frame_lock_lost_at < 0.0
            && cont_losses == 0 && cont_gaps == $countones(overhead_taken) && model_cont_locked == '1,
            $sformatf("%0d of %0d frames missed at the far end, frame lock lost at %0.3f us, %0d container alignment losses, %0d containers dropped with their frame data against %0d whose STAT or JC copies the stop took, containers locked %b",
                      missed, done, frame_lock_lost_at / 1000.0, cont_losses, cont_gaps,
                      $countones(overhead_taken), model_cont_locked));
  endfunction

  // the reset, the planted alarm and the SPI access after a reg reset
  bit holdover_seen_after_reset = 1'b0;

  always @(posedge holdover_led) if (reset_start >= 0.0) holdover_seen_after_reset = 1'b1;

  bit alarm_planted = 1'b0;
  bit alarm_cleared = 1'b0;
  bit reset_sequence_done = 1'b0;
  bit payload_before_reset = 1'b0;

  initial if (reset_domain >= 0) begin
    logic [7:0] status;
    logic [31:0] data;
    logic [31:0] pattern;
    logic [3:0] alarm_bit;
    real write_began;
    real write_ns;
    wait (reg_check_done);
    if ($realtime < domain_reset_at_us * 1000.0) #(domain_reset_at_us * 1000.0 - $realtime);

    // an alarm in the domain, which its reset must clear
    alarm_bit = reset_domain == 1 ? 4'b0001 : reset_domain == 2 ? 4'b0010 : 4'b1000;
    if (reset_domain inside {1, 2, 3}) begin
      alarm_excused = 1'b1;
      `TB_FORCE_FLAGGED(reset_domain)
      #20.0;
      `TB_RELEASE_FLAGGED
      #200.0;
      alarm_planted = (`TB_ALARMS & alarm_bit) != '0 && alarm_n === 1'b0;
    end

    case (reset_domain)
      1, 2: fork probe_store_write(reset_domain); join_none
      3: fork probe_core_side(); probe_config(); join_none
      4: fork probe_tx_side(); join_none
      default: ;
    endcase

    // placed so that the reset is asserted reset_phase_us after an outer frame starts, and never
    // in the first logged frame, whose counts were announced before the log began
    if (reset_domain == 4) begin
      frame_watch = 1'b1;
      if (reset_phase_us >= 0.0) begin
        real delay_ns;
        wait (monitor_base_done);
        @(framer_frame_start);
        delay_ns = reset_phase_us * 1000.0 - SOFT_RESET_DELAY_NS;
        while (delay_ns < 0.0 || delay_ns + SOFT_RESET_DELAY_NS < FRAME_NS) delay_ns += FRAME_NS;
        #(delay_ns);
      end
    end

    $display("%0s soft reset requested at %0.3f us", domain_reset, $realtime / 1000.0);
    payload_before_reset = model_frame_locked && !model_idle && min_compared() > 0;
    write_began = $realtime;
    host.spi_write(15'h0002, 32'(1 << reset_domain));

    if (reset_domain == 0) begin
      if (watched_reset) @(negedge watched_reset);
      host.spi_read(15'h0001, status, data);
      check("SPI read starting as the reg reset ends returns SCRATCH at its reset value",
            status == 8'hA5 && data == 32'h0, $sformatf("status %02h, data %08h", status, data));
      pattern = draw();
      host.spi_write(15'h0001, pattern);
      host.spi_read(15'h0001, status, data);
      check("SCRATCH written and read back after the reg reset", status == 8'hA5 && data == pattern,
            $sformatf("status %02h, wrote %08h, read %08h", status, pattern, data));
    end else begin
      wait (reset_end >= 0.0);
    end

    // a disagreement flagged after the reset, which the clear check must catch
    if (fault == "alarm" && reset_domain inside {1, 2, 3}) begin
      `TB_FORCE_FLAGGED(reset_domain)
      #20.0;
      `TB_RELEASE_FLAGGED
    end

    #1000.0;
    alarm_cleared = (`TB_ALARMS & alarm_bit) == '0 && alarm_n === 1'b1;
    alarm_excused = 1'b0;
    $display("%0s reset from %0.3f us to %0.3f us", domain_reset, reset_start / 1000.0, reset_end / 1000.0);

    // the rest of the train, each request a drawn gap after the one before
    write_ns = reset_start - write_began;
    for (int k = 1; k < reset_repeat; k++) begin
      real gap;
      int resets_before;
      gap = draw_real(reset_gap_min_us, reset_gap_max_us) * 1000.0;
      resets_before = domain_reset_count[reset_domain];
      if (reset_aim_every > 0 && k % reset_aim_every == 0) begin
        if ($realtime < reset_last_start + gap) #(reset_last_start + gap - $realtime);
        aimed_reset((k / reset_aim_every - 1) % 2);
      end else begin
        if ($realtime < reset_last_start + gap - write_ns) #(reset_last_start + gap - write_ns - $realtime);
        host.spi_write(15'h0002, 32'(1 << reset_domain));
      end
      wait (domain_reset_count[reset_domain] != resets_before && !watched_reset);
    end
    if (reset_repeat > 1)
      $display("%0d %0s resets from %0.3f us to %0.3f us", domain_reset_count[reset_domain], domain_reset,
               reset_start / 1000.0, reset_end / 1000.0);
    reset_sequence_done = 1'b1;

    #(reset_end + recovery_us * 1000.0 - $realtime);
    take_recovery_snapshot();
    if (reset_domain == 4) measure_reset_loss();
    $display("recovery point at %0.1f us", $realtime / 1000.0);
  end

  function automatic void report_domain_reset();
    string others;
    int stray;
    others = "";
    stray = 0;
    for (int k = 0; k < 6; k++) begin
      others = {others, $sformatf(" %0s %0d", DOMAIN_NAMES[k], domain_reset_count[k])};
      if (k != reset_domain && domain_reset_count[k] != 0) stray++;
    end
    if (reset_repeat == 1)
      check($sformatf("one %0s reset issued through SOFT_RESET and no other domain reset", domain_reset),
            reset_sequence_done && domain_reset_count[reset_domain] == 1 && stray == 0 && reset_shortest >= 1280.0,
            $sformatf("%0.3f us long, resets seen:%0s", reset_shortest / 1000.0, others));
    else
      check($sformatf("%0d %0s resets in traffic and no other domain reset", reset_repeat, domain_reset),
            reset_sequence_done && payload_before_reset && domain_reset_count[reset_domain] == reset_repeat
            && stray == 0 && reset_shortest >= 1280.0,
            $sformatf("payload before the first %b, shortest %0.3f us, resets seen:%0s", payload_before_reset,
                      reset_shortest / 1000.0, others));
    if (reset_domain inside {1, 2, 3})
      check($sformatf("alarm of %0s set before its reset and cleared by it", domain_reset), alarm_planted
            && alarm_cleared, $sformatf("set %b, cleared %b", alarm_planted, alarm_cleared));
    check("no alarm outside the planted one", !alarm_unexcused,
          $sformatf("first low at %0.3f us", alarm_unexcused_first / 1000.0));
    if (reset_domain == 5)
      check("ref reset runs through holdover and back", holdover_seen_after_reset && !holdover_led && !model_idle,
            $sformatf("holdover seen %b, holdover now %b, idle now %b", holdover_seen_after_reset, holdover_led,
                      model_idle));
    if (reset_domain == 4) report_frame_checks();
    if (link_lost_by_reset())
      check($sformatf("link regains frame after the %0s reset", domain_reset), recovered && model_frame_locked
            && frame_drops == recovered_frame_drops && u_demux.loss_count() == recovered_losses
            && u_demux.jc_error_count() == recovered_jc_errors && u_demux.error_count() == recovered_link_errors,
            $sformatf("after recovery %0d drops, %0d losses, %0d justification errors, %0d errors",
                      frame_drops - recovered_frame_drops, u_demux.loss_count() - recovered_losses,
                      u_demux.jc_error_count() - recovered_jc_errors, u_demux.error_count() - recovered_link_errors));
  endfunction


  // spi_miso quiet rule
  // Reads cut short after the answer arrived (20 edges) and inside the data field (40 edges)
  // leave answer bits in the slave's output register, and the transactions after them must
  // still keep spi_miso low in bits 55 to 40. They run after every other SPI access of the
  // run, so that they shift no reset or readout in time, and the rule is then judged over
  // every transaction of the run. The power-on runs end before this readout.
  task automatic spi_quiet_checks();
    logic [55:0] cut;
    logic [7:0] status;
    logic [31:0] data;
    if (!reg_check_done) begin
      check("spi_miso low in bits 55 to 40 and in writes", 1'b0, "not judged, because the register check did not run");
      return;
    end
    // the monitor baseline and the reset sequence use the same host
    wait (monitor_base_done && (reset_domain < 0 || reset_sequence_done));
    host.spi_write(15'h0001, 32'hFFFF_FFFF);
    host.transfer({1'b0, 15'h0001, 8'h00, 32'h0}, cut, 20);
    if (fault == "miso_command") force spi_miso = 1'b1;
    host.spi_read(15'h0001, status, data);
    if (fault == "miso_command") release spi_miso;
    check("register SCRATCH read after a read cut after its answer", status == 8'hA5 && data == 32'hFFFF_FFFF,
          $sformatf("status %02h, data %08h", status, data));
    host.transfer({1'b0, 15'h0001, 8'h00, 32'h0}, cut, 40);
    host.spi_read(15'h0001, status, data);
    check("register SCRATCH read after a read cut in its data field", status == 8'hA5 && data == 32'hFFFF_FFFF,
          $sformatf("status %02h, data %08h", status, data));
    check("spi_miso low in bits 55 to 40 and in writes", host.transfers > 0 && host.quiet_breaks == 0,
          $sformatf("%0d of %0d transactions broke the rule", host.quiet_breaks, host.transfers));
  endtask

  // performance monitor and event trace over SPI
  // The counters are snapshot and cleared once the reference is first qualified, and the
  // entries held then are skipped at the readout, so it sees only what the run itself did.
  localparam logic [14:0] MON_CONTROL = 15'h1000;
  localparam logic [14:0] MON_STATUS = 15'h1001;
  localparam logic [14:0] MON_COUNTER = 15'h1100;
  localparam logic [14:0] TRACE_STATUS = 15'h2000;
  localparam logic [14:0] TRACE_LOST = 15'h2001;
  localparam logic [14:0] TRACE_TIME = 15'h2002;
  localparam logic [14:0] TRACE_EVENT = 15'h2003;

  int monitor_upsets = 1;
  bit monitor_base_done = 1'b0;
  bit monitor_base_ok = 1'b0;
  real monitor_base_time = -1.0;
  real monitor_snapshot_time = -1.0;
  bit snapshot_pending = 1'b0;
  // drops after the readout's snapshot are not in the counters it reads
  bit readout_taken = 1'b0;
  int monitor_invalid = 0;
  int snapshots_taken = 0;
  int snapshots_cleared = 0;
  int base_entries = 0;
  logic [31:0] counters [128];
  logic [31:0] trace_times [$];
  logic [31:0] trace_events [$];

  initial void'($value$plusargs("monitor_upsets=%d", monitor_upsets));

  // a monitor cut off from its sources, which the readout must catch
  initial begin
    #1.0;
    if (fault == "monitor") begin
      `TB_FORCE_MONITOR_BLIND
    end
  end

  task automatic monitor_read(input logic [14:0] address, output logic [31:0] data);
    logic [7:0] status;
    host.spi_read(address, status, data);
    if (status != 8'hA5) monitor_invalid++;
  endtask

  // a snapshot is done when MON_STATUS shows the pass finished and counts every snapshot
  // taken since the last core reset
  task automatic monitor_snapshot(input bit clear, output bit done);
    logic [31:0] status;
    snapshot_pending = 1'b1;
    host.spi_write(MON_CONTROL, {30'd0, clear, 1'b1});
    snapshots_taken++;
    done = 1'b0;
    for (int poll = 0; poll < 4 && !done; poll++) begin
      monitor_read(MON_STATUS, status);
      done = !status[0] && status[31:16] == 16'(snapshots_taken - snapshots_cleared);
    end
    monitor_snapshot_time = $realtime;
    snapshot_pending = 1'b0;
  endtask

  task automatic read_counters(input int first, input int last);
    for (int i = first; i <= last; i++) monitor_read(MON_COUNTER + 15'(i), counters[i]);
  endtask

  // the first entries are popped without their time word
  task automatic drain_trace(output int entries, input int skip = 0);
    logic [31:0] status, time_word, event_word;
    monitor_read(TRACE_STATUS, status);
    entries = int'(status[9:0]);
    for (int e = 0; e < entries; e++) begin
      if (e >= skip) monitor_read(TRACE_TIME, time_word);
      monitor_read(TRACE_EVENT, event_word);
      if (e >= skip) begin
        trace_times.push_back(time_word);
        trace_events.push_back(event_word);
      end
    end
    entries -= skip < entries ? skip : entries;
  endtask

  // argument -1 matches any argument
  function automatic int trace_find(input logic [7:0] code, input int argument = -1, input int from = 0);
    for (int e = from; e < trace_events.size(); e++)
      if (trace_events[e][31:24] == code && (argument < 0 || trace_events[e][23:0] == 24'(argument))) return e;
    return -1;
  endfunction

  function automatic int trace_count(input logic [7:0] code, input int argument = -1);
    int found;
    found = 0;
    foreach (trace_events[e])
      if (trace_events[e][31:24] == code && (argument < 0 || trace_events[e][23:0] == 24'(argument))) found++;
    return found;
  endfunction

  function automatic bit has_text(input string text, input string part);
    for (int i = 0; i + part.len() <= text.len(); i++)
      if (text.substr(i, i + part.len() - 1) == part) return 1'b1;
    return 1'b0;
  endfunction

  function automatic int index_after(input string text, input string part);
    for (int i = 0; i + part.len() <= text.len(); i++)
      if (text.substr(i, i + part.len() - 1) == part) return text.substr(i + part.len(), text.len() - 1).atoi();
    return -1;
  endfunction

  // counters, RAM id and trace address of the RAM that an injected error hit
  function automatic void ram_figures(input string name, input int address, output int sec_index,
                                      output int ded_index, output int id, output int traced);
    sec_index = -1;
    ded_index = -1;
    id = -1;
    traced = 0;
    if (has_text(name, ".store.memory")) begin
      id = index_after(name, "trib[");
      sec_index = 48 + id;
      ded_index = 64 + id;
      traced = address;
    end else if (has_text(name, ".mux.buffer")) begin
      id = 16 + index_after(name, "cont[");
      sec_index = 64 + id;
      ded_index = 68 + id;
    end else if (has_text(name, "gear.lane_store")) begin
      id = 20;
      sec_index = 88;
      ded_index = 89;
    end else if (has_text(name, "live_ram") || has_text(name, "snapshot_ram")) begin
      id = 21;
      sec_index = 90;
      ded_index = 91;
      traced = (has_text(name, "snapshot_ram") ? 256 : 0) + address;
    end else if (has_text(name, "time_ram") || has_text(name, "event_ram")) begin
      id = 22;
      sec_index = 92;
      ded_index = 93;
      traced = (has_text(name, "event_ram") ? 512 : 0) + address;
    end
  endfunction

  function automatic bit monitor_ram(input string name);
    return has_text(name, "monitoring.");
  endfunction

  // The monitor and trace RAMs are written too rarely for an error armed on the next write,
  // so the error is placed at an address that the sweep or the scrubber reads soon. Trace
  // words from 256 on stay clear of the few entries that a run writes.
  function automatic int monitor_ram_address(input string name);
    int sweep;
    int scrub;
    bit trace_walk;
    sweep = int'(`TB_MON_SWEEP);
    scrub = int'(`TB_SCRUB_ADDRESS);
    trace_walk = `TB_SCRUB_TARGET;
    if (has_text(name, "live_ram")) return 128 + (sweep + 64) % 128;
    if (has_text(name, "snapshot_ram")) return !trace_walk && scrub >= 248 && scrub < 500 ? scrub - 248 : 0;
    if (has_text(name, "time_ram")) return trace_walk && scrub >= 248 && scrub < 496 ? scrub + 8 : 256;
    return trace_walk && scrub >= 760 && scrub < 1008 ? scrub - 504 : 256;
  endfunction

  // drops as the monitor must count them
  // Each drop is sorted as it happens: lost in a core reset, uncertain during a snapshot pass
  // or in the two core cycles after a core reset, and counted otherwise. A drop more than one
  // and a half words after the previous one of its tributary starts a run.
  localparam real RUN_GAP_NS = 48.0 * BIT_NS;

  longint drops_counted [N_TRIB];
  longint drops_uncertain [N_TRIB];
  longint runs_counted [N_TRIB];
  longint runs_uncertain [N_TRIB];
  longint drops_lost [N_TRIB];
  real previous_drop [N_TRIB];

  function automatic void clear_drop_tallies();
    for (int t = 0; t < N_TRIB; t++) begin
      drops_counted[t] = 0;
      drops_uncertain[t] = 0;
      runs_counted[t] = 0;
      runs_uncertain[t] = 0;
      drops_lost[t] = 0;
    end
  endfunction

  function automatic bit core_reset_edge();
    return reset_domain == 3 && reset_end >= 0.0 && $realtime <= reset_end + 2.0 * CORE_NS;
  endfunction

  initial begin
    clear_drop_tallies();
    for (int t = 0; t < N_TRIB; t++) previous_drop[t] = -1.0e9;
  end

  for (genvar t = 0; t < N_TRIB; t++) begin : g_drop_tally
    always @(posedge `TB_STORE_WCLK(t)) if (`TB_STORE_DROP(t) === 1'b1 && !readout_taken) begin
      bit start;
      start = $realtime - previous_drop[t] > RUN_GAP_NS;
      previous_drop[t] = $realtime;
      if (reset_domain == 3 && watched_reset) begin
        drops_lost[t]++;
      end else if (snapshot_pending || core_reset_edge()) begin
        drops_uncertain[t]++;
        if (start) runs_uncertain[t]++;
      end else begin
        drops_counted[t]++;
        if (start) runs_counted[t]++;
      end
    end
  end

  // a core reset clears every counter and the snapshot count
  always @(posedge watched_reset) if (resets_released && reset_domain == 3) begin
    clear_drop_tallies();
    snapshots_cleared = snapshots_taken;
  end

  // baseline
  initial begin
    bit done;
    logic [31:0] status;
    real waited;
    wait (reg_check_done);
    waited = $realtime;
    while (!`TB_QUALIFIED_STATE && $realtime - waited < 150000.0) #1000.0;
    clear_drop_tallies();
    monitor_snapshot(1'b1, done);
    monitor_read(TRACE_STATUS, status);
    base_entries = int'(status[9:0]);
    $display("monitor baseline at %0.1f us: counters cleared %0s, %0d trace entries held", $realtime / 1000.0,
             done ? "yes" : "NO", base_entries);
    monitor_base_time = $realtime;
    monitor_base_ok = done;
    monitor_base_done = 1'b1;
  end

  // readout after the run
  task automatic monitor_checks();
    bit done;
    bit any_drop;
    bit quiet;
    bit ok;
    int entries;
    int first_group;
    int planted_group;
    int traced;
    int zero_first;
    int zero_last;
    string zero_name;
    longint overflows_lost;
    logic [31:0] lost;
    logic [31:0] expected_events [$];
    int expected [128];
    string detail;

    if (failed != 0) begin
      $display("skip  monitor readout, because the run has already failed");
      return;
    end
    check("monitor baseline after start-up", monitor_base_done && monitor_base_ok,
          $sformatf("done %b at %0.1f us", monitor_base_done, monitor_base_time / 1000.0));
    if (reset_domain >= 0) begin
      check($sformatf("monitor baseline taken before the %0s reset", domain_reset),
            monitor_base_done && reset_start >= 0.0 && monitor_base_time < reset_start,
            $sformatf("baseline at %0.1f us, reset at %0.3f us", monitor_base_time / 1000.0, reset_start / 1000.0));
      // the expected values cover one domain reset in an otherwise quiet run
      if (outage_start_ns >= 0.0 || ref_ramp_at_us >= 0.0 || upsets != 0 || ram_error_bits != 0) begin
        check($sformatf("monitor readout across the %0s reset", domain_reset), 1'b0,
              "no expected values with an outage, a reference ramp, upsets or RAM errors in the same run");
        return;
      end
    end

    monitor_snapshot(1'b0, done);
    readout_taken = 1'b1;
    any_drop = 1'b0;
    for (int t = 0; t < N_TRIB; t++) if (drops_counted[t] + drops_uncertain[t] != 0) any_drop = 1'b1;
    for (int i = 0; i < 128; i++) counters[i] = '0;
    // loss of signal restarts in an rx reset, a tx reset drops the waiting gearbox flags and a
    // core reset clears every counter
    zero_first = reset_domain == 4 ? 88 : 32;
    zero_last = reset_domain == 3 ? 93 : reset_domain == 4 ? 89 : 47;
    zero_name = reset_domain == 3 ? "loss of signal or RAM error" : reset_domain == 4 ? "gearbox RAM error"
               : "loss of signal";
    read_counters(0, 15);
    if (any_drop) read_counters(16, 31);
    if (reset_domain inside {1, 2, 3, 4}) read_counters(zero_first, zero_last);
    if (ram_error_bits != 0) read_counters(48, 93);
    read_counters(94, 116);
    // a core reset has emptied the trace, the entries held at the baseline too
    drain_trace(entries, reset_domain == 3 ? 0 : base_entries);
    monitor_read(TRACE_LOST, lost);

    $display("monitor snapshot at %0.1f us, counters other than 0:", monitor_snapshot_time / 1000.0);
    for (int i = 0; i < 128; i++) if (counters[i] != 0) $display("  counter %3d  %0d", i, counters[i]);
    $display("trace, %0d entries, %0d lost:", entries, lost);
    foreach (trace_events[e])
      $display("  trace %0d  time %08h  event %08h", e, trace_times[e], trace_events[e]);

    check("monitor snapshot and readout valid", done && monitor_invalid == 0,
          $sformatf("snapshot done %b, %0d since the last core reset, %0d reads not valid", done,
                    snapshots_taken - snapshots_cleared, monitor_invalid));

    // stores
    ok = 1'b1;
    detail = "";
    if (any_drop || reset_domain == 3) begin
      longint counted_words;
      longint uncertain_words;
      longint lost_words;
      counted_words = 0;
      uncertain_words = 0;
      lost_words = 0;
      for (int t = 0; t < N_TRIB; t++) begin
        counted_words += drops_counted[t];
        uncertain_words += drops_uncertain[t];
        lost_words += drops_lost[t];
      end
      detail = $sformatf(" %0d words to count, %0d uncertain, %0d dropped in the core reset;", counted_words,
                         uncertain_words, lost_words);
    end
    for (int t = 0; t < N_TRIB; t++)
      if (longint'(counters[t]) < 32 * drops_counted[t]
          || longint'(counters[t]) > 32 * (drops_counted[t] + drops_uncertain[t])) begin
        ok = 1'b0;
        detail = {detail, $sformatf(" tributary %0d counted %0d, store %0d and %0d uncertain;", t, counters[t],
                                    32 * drops_counted[t], 32 * drops_uncertain[t])};
      end
    check("dropped bits counted as the stores dropped them", ok, detail == "" ? "no drops" : detail);
    overflows_lost = 0;
    if (any_drop) begin
      ok = 1'b1;
      detail = "";
      for (int t = 0; t < N_TRIB; t++) begin
        traced = trace_count(8'h11, t);
        overflows_lost += longint'(counters[16 + t]) - longint'(traced);
        // A reset run holds the overflows to the runs, because a core reset can take the start
        // of a run and leave the rest. The trace clear after it can lose the first overflow.
        if (reset_domain >= 0 ? longint'(counters[16 + t]) < runs_counted[t]
                                || longint'(counters[16 + t]) > runs_counted[t] + runs_uncertain[t]
                                || traced > int'(counters[16 + t])
                                || (reset_domain != 3 && counters[16 + t] != 0 && traced == 0)
                              : (drops_counted[t] + drops_uncertain[t] != 0) != (counters[16 + t] != 0)
                                || (counters[16 + t] != 0 && traced == 0)) begin
          ok = 1'b0;
          detail = {detail, $sformatf(" tributary %0d counted %0d, traced %0d, %0d runs and %0d uncertain;", t,
                                      counters[16 + t], traced, runs_counted[t], runs_uncertain[t])};
        end
      end
      check("store overflows counted and traced for every tributary that dropped", ok, detail);
    end

    if (reset_domain inside {1, 2, 3, 4}) begin
      ok = 1'b1;
      for (int i = zero_first; i <= zero_last; i++) ok &= counters[i] == 0;
      check($sformatf("no %0s counted", zero_name), ok, $sformatf("counters %0d to %0d", zero_first, zero_last));
    end

    // reference
    quiet = outage_start_ns < 0.0 && ref_ramp_at_us < 0.0;
    if (reset_domain == 5) begin
      // a gate that ends before the window that sees the jump declares the range instead of a loss
      int entry;
      entry = counters[115] != 0 ? trace_find(8'h03, 1) : trace_find(8'h03, 0);
      check("ref reset counted and traced as one holdover",
            counters[110] + counters[115] == 1 && counters[111] == 1 && counters[112] == 0
            && counters[113] >= 49 && real'(counters[113]) <= (reset_end - reset_start) / 1000.0 + 52.1 + 1.0
            && (counters[115] != 0 || trace_find(8'h01) >= 0 && trace_find(8'h01) < entry)
            && trace_find(8'h05) >= 0 && trace_find(8'h05) < entry && entry < trace_find(8'h02)
            && trace_find(8'h02) < trace_find(8'h04),
            $sformatf("%0d losses, %0d out of range, %0d returns, %0d failed gates, %0d us in holdover (%0.1f us allowed), positions %0d, %0d, %0d, %0d, %0d",
                      counters[110], counters[115], counters[111], counters[112], counters[113],
                      (reset_end - reset_start) / 1000.0 + 53.1, trace_find(8'h05), trace_find(8'h01), entry,
                      trace_find(8'h02), trace_find(8'h04)));
    end else if (outage_start_ns >= 0.0) begin
      check("outage counted as one loss and one return", counters[110] == 1 && counters[111] == 1
            && counters[115] == 0 && counters[112] == 0,
            $sformatf("%0d losses, %0d returns, %0d out of range, %0d failed gates", counters[110], counters[111],
                      counters[115], counters[112]));
      check("holdover time within the outage and the qualification",
            real'(counters[113]) >= outage_us && real'(counters[113]) <= outage_us + 52.1 + 1.0,
            $sformatf("%0d us for an outage of %0.1f us", counters[113], outage_us));
      check("outage traced as loss, holdover entry, qualification and holdover exit",
            trace_find(8'h01) >= 0 && trace_find(8'h03, 0) > trace_find(8'h01)
            && trace_find(8'h02) > trace_find(8'h03, 0) && trace_find(8'h04) > trace_find(8'h02)
            && trace_count(8'h01) == 1 && trace_count(8'h03) == 1 && trace_count(8'h02) == 1 && trace_count(8'h04) == 1,
            $sformatf("positions %0d, %0d, %0d, %0d", trace_find(8'h01), trace_find(8'h03, 0), trace_find(8'h02),
                      trace_find(8'h04)));
    end else if (ref_ramp_at_us >= 0.0) begin
      check("reference out of range counted and traced", counters[115] == 1 && counters[110] == 0
            && counters[111] == 0 && counters[113] > 0
            && real'(counters[113]) <= (monitor_snapshot_time / 1000.0 - ref_ramp_at_us)
            && trace_count(8'h03, 1) == 1 && trace_count(8'h01) == 0,
            $sformatf("%0d out of range, %0d losses, %0d returns, %0d us in holdover", counters[115], counters[110],
                      counters[111], counters[113]));
    end else begin
      check("no reference event counted or traced", counters[110] == 0 && counters[111] == 0 && counters[112] == 0
            && counters[113] == 0 && counters[115] == 0 && trace_count(8'h01) + trace_count(8'h02)
            + trace_count(8'h03) + trace_count(8'h04) == 0,
            $sformatf("%0d losses, %0d returns, %0d failed gates, %0d us in holdover, %0d out of range",
                      counters[110], counters[111], counters[112], counters[113], counters[115]));
    end
    if (reset_domain >= 0)
      check("no PLL lock loss counted or traced", counters[114] == 0 && trace_count(8'h06) == 0);
    else
      check("no PLL lock loss or domain reset counted or traced", counters[114] == 0 && trace_count(8'h06) == 0
            && trace_count(8'h05) == 0);

    // disagreements
    // The flag planted before an rx reset is one rise of its receivers' group. The core plant
    // forces the alarm input behind the groups, so nothing is counted.
    planted_group = alarm_planted && reset_domain inside {1, 2} ? reset_domain - 1 : -1;
    if (upsets == 0) begin
      ok = trace_count(8'h20) == (planted_group >= 0 ? 1 : 0)
           && (planted_group < 0 || trace_count(8'h20, planted_group) == 1);
      for (int g = 0; g < 16; g++) ok &= counters[94 + g] == (g == planted_group ? 1 : 0);
      if (planted_group < 0)
        check("no voter disagreement counted or traced", ok);
      else
        check($sformatf("flag planted in %0s counted and traced once in group %0d, no other disagreement",
                        domain_reset, planted_group), ok,
              $sformatf("group %0d counted %0d, %0d first disagreements traced", planted_group,
                        counters[94 + planted_group], trace_count(8'h20)));
    end else begin
      ok = counters[109] == 0;
      first_group = 0;
      for (int g = 0; g < 16; g++) begin
        ok &= trace_count(8'h20, g) == (counters[94 + g] != 0 ? 1 : 0);
        if (counters[94 + g] != 0) first_group++;
      end
      check("upsets counted by group, first of each group traced once", ok && first_group > 0,
            $sformatf("%0d groups counted", first_group));
    end

    // RAM errors
    if (ram_error_bits != 0) begin
      int sec_index;
      int ded_index;
      int id;
      foreach (expected[i]) expected[i] = 0;
      ok = 1'b1;
      detail = "";
      foreach (ram_hit_names[h]) begin
        ram_figures(ram_hit_names[h], ram_hit_addresses[h], sec_index, ded_index, id, traced);
        if (id < 0) begin
          ok = 1'b0;
          detail = {detail, " unknown RAM ", ram_hit_names[h], ";"};
          continue;
        end
        expected[ram_error_bits == 1 ? sec_index : ded_index]++;
        if (ram_error_bits == 2 && trace_count(8'h10, (id << 16) | traced) == 0) begin
          ok = 1'b0;
          detail = {detail, $sformatf(" no trace of RAM %0d word %0d;", id, traced)};
        end
      end
      // the monitor and trace RAMs count an error again for each reader that finds it
      for (int i = 48; i < 94; i++)
        if (i >= 90 ? (counters[i] < expected[i] || (expected[i] == 0) != (counters[i] == 0))
                    : counters[i] != expected[i]) begin
          ok = 1'b0;
          detail = {detail, $sformatf(" counter %0d is %0d, expected %0d;", i, counters[i], expected[i])};
        end
      check(ram_error_bits == 1 ? "corrected errors counted for every RAM hit"
                                : "uncorrectable errors counted and traced for every RAM hit",
            ok && ram_hit_names.size() > 0, $sformatf("%0d RAMs hit;%0s", ram_hit_names.size(), detail));
    end

    // trace
    if (reset_domain >= 0) begin
      if (reset_domain != 3) expected_events.push_back({8'h05, 24'(1 << reset_domain)});
      if (planted_group >= 0) expected_events.push_back({8'h20, 24'(planted_group)});
      if (reset_domain == 5) begin
        if (counters[115] != 0) begin
          expected_events.push_back({8'h03, 24'd1});
        end else begin
          expected_events.push_back({8'h01, 24'd0});
          expected_events.push_back({8'h03, 24'd0});
        end
        expected_events.push_back({8'h02, 24'd0});
        expected_events.push_back({8'h04, 24'd0});
      end
      detail = "";
      foreach (trace_events[e])
        if (trace_events[e][31:24] != 8'h11) begin
          int found;
          found = -1;
          foreach (expected_events[x]) if (found < 0 && expected_events[x] == trace_events[e]) found = x;
          if (found >= 0) expected_events.delete(found);
          else detail = {detail, $sformatf(" unexpected %08h;", trace_events[e])};
        end
      foreach (expected_events[x]) detail = {detail, $sformatf(" missing %08h;", expected_events[x])};
      check($sformatf("trace holds the entries of the %0s reset and no other", domain_reset), detail == "",
            $sformatf("%0d entries;%0s", entries, detail));
      check("events lost by the trace counted in TRACE_LOST and counter 116",
            longint'(lost) == overflows_lost && counters[116] == lost,
            $sformatf("TRACE_LOST %0d, counter 116 %0d, overflows not traced %0d", lost, counters[116],
                      overflows_lost));
    end

    ok = reset_domain >= 0 || lost == 0;
    for (int e = 1; e < trace_times.size(); e++) ok &= trace_times[e] >= trace_times[e - 1];
    check(reset_domain >= 0 ? "trace entries in time order" : "trace kept every event in time order", ok,
          $sformatf("%0d lost", lost));
    if (quiet && upsets == 0 && ram_error_bits == 0 && !any_drop && reset_domain < 0)
      check("trace empty after the baseline in a quiet run", entries == 0, $sformatf("%0d entries", entries));

    if (monitor_upsets != 0) monitor_upset_checks();
  endtask

  // single upsets in chosen units, after ALARM_CLEAR has re-armed every group's first trace
  task automatic monitor_upset_checks();
    string targets [4] = '{"dut.trib[0].receiver.los_state.copy1", "dut.control2.walker[0].timer.duration_reg.copy",
                           "dut.monitor.monitor_state.copy0", "dut.monitoring.monitor.slot_reg.copy1"};
    int groups [4] = '{0, 3, 9, 12};
    int repeats [4] = '{2, 1, 1, 1};
    logic [31:0] counted [16];
    int ids [4];
    int entries;
    bit done;
    bit ok;
    string detail;

    if (tmr_inject_pkg::count() == 0) begin
      $display("skip  monitor upset check, no upset registry in this build");
      return;
    end
    foreach (ids[k]) begin
      ids[k] = -1;
      for (int id = 0; id < tmr_inject_pkg::count(); id++)
        if (has_text(tmr_inject_pkg::names[id], targets[k])) ids[k] = id;
    end
    for (int g = 0; g < 16; g++) counted[g] = counters[94 + g];
    trace_times.delete();
    trace_events.delete();

    host.spi_write(15'h0004, 32'h0000_000F);
    foreach (ids[k])
      for (int r = 0; r < repeats[k] && ids[k] >= 0; r++) begin
        int unsigned applied_before;
        applied_before = tmr_inject_pkg::applied;
        tmr_inject_pkg::arm(ids[k], draw() % tmr_inject_pkg::widths[ids[k]]);
        #2000.0;
        if (tmr_inject_pkg::applied == applied_before) tmr_inject_pkg::pending = 1'b0;
      end
    #2000.0;

    monitor_snapshot(1'b0, done);
    foreach (groups[k]) read_counters(94 + groups[k], 94 + groups[k]);
    drain_trace(entries);
    ok = done && trace_count(8'h20) == 4;
    detail = "";
    foreach (groups[k]) begin
      int g;
      g = groups[k];
      if (counters[94 + g] - counted[g] != 32'(repeats[k]) || trace_count(8'h20, g) != 1) begin
        ok = 1'b0;
        detail = {detail, $sformatf(" group %0d counted %0d, traced %0d;", g, counters[94 + g] - counted[g],
                                    trace_count(8'h20, g))};
      end
    end
    foreach (ids[k])
      if (ids[k] < 0) begin
        ok = 1'b0;
        detail = {detail, " no register ", targets[k], ";"};
      end
    check("single upsets counted in their groups, first of each traced after ALARM_CLEAR", ok,
          $sformatf("groups 0 (twice), 3, 9 and 12, %0d first disagreements traced;%0s", trace_count(8'h20), detail));
  endtask

  // loop values
  // Every committed update is recomputed from the inputs that the snapshot latched, and the
  // reference runs on from its own reset state, so a wrong initial value is seen as well.
  // Inputs and results are taken as the majority of the three copies, so a masked upset does
  // not count.
  localparam int LOOP_GATE_LOG2 = SHORT ? 12 : 16;
  localparam int SLOT_POS = (CONT_WORDS - CONT_OH) / 4;
  localparam int OUTER_POS = (OUTER_WORDS - OUTER_OH) / 4;
  localparam longint RATE_NOMINAL = 3 * (64'sd1 << LOOP_GATE_LOG2);
  localparam longint TRIB_TICKS_NOMINAL = longint'(CONT_WORDS) * 5 / 2;
  localparam longint OUTER_TICKS_NOMINAL = (OUTER_WORDS * 16 + 15) / 30;
  localparam longint LIMIT_HIGH = (64'sd1 << 24) - 1;
  localparam longint LIMIT_LOW = -(64'sd1 << 24);
  localparam longint WINDOW = 2;

  typedef struct {
    longint fill;
    longint rate;
    bit     hold;
    longint duration;
    longint kp;
    longint ki;
    longint slew;
  } trib_input_t;

  typedef struct {
    longint rate_filter;
    longint integral;
    longint target;
    longint residue;
    longint cm;
    longint frac;
  } trib_expect_t;

  typedef struct {
    longint last;
    longint residue;
    bit     resume;
    longint cm;
    longint frac;
  } cont_expect_t;

  function automatic longint vote3(input longint a, input longint b, input longint c);
    return (a & b) | (a & c) | (b & c);
  endfunction

  function automatic longint limit25(input longint value);
    if (value > LIMIT_HIGH) return LIMIT_HIGH;
    if (value < LIMIT_LOW) return LIMIT_LOW;
    return value;
  endfunction

  // division by a power of two, rounded towards minus infinity
  function automatic longint floor_div(input longint value, input int log2);
    longint divisor, quotient;
    divisor = 64'sd1 << log2;
    quotient = value / divisor;
    if (value % divisor != 0 && value < 0) quotient -= 1;
    return quotient;
  endfunction

  function automatic trib_expect_t trib_initial();
    trib_expect_t state;
    state.rate_filter = 0;
    state.integral = 0;
    state.target = longint'(CONT_WORDS) * 15360;
    state.residue = 0;
    state.cm = 0;
    state.frac = 0;
    return state;
  endfunction

  // the duration filter of one engine, shared by its four loops
  function automatic longint duration_update(input longint last, input longint duration);
    if (duration < TRIB_TICKS_NOMINAL - TRIB_TICKS_NOMINAL / 4 || duration > TRIB_TICKS_NOMINAL + TRIB_TICKS_NOMINAL / 4)
      return last;
    return last + floor_div((duration - TRIB_TICKS_NOMINAL) * (64'sd1 << 20) - last, 10);
  endfunction

  function automatic trib_expect_t trib_update(input trib_expect_t last, input trib_input_t in,
                                               input longint duration_filter);
    trib_expect_t next;
    longint rate, duration, error, inner, beyond, feed, proportional, integral, target, upper, lower, sum;
    next = last;
    if (in.hold) begin
      next.cm = 0;
      next.frac = 0;
      return next;
    end

    if (in.rate >= RATE_NOMINAL - RATE_NOMINAL / 16 && in.rate <= RATE_NOMINAL + RATE_NOMINAL / 16)
      next.rate_filter = last.rate_filter + floor_div((in.rate - RATE_NOMINAL) * 4096 - last.rate_filter, 12);
    rate = RATE_NOMINAL + floor_div(next.rate_filter, 12);
    duration = TRIB_TICKS_NOMINAL * 128 + floor_div(duration_filter, 13);
    feed = floor_div(rate * duration, LOOP_GATE_LOG2 - 4);

    error = in.fill - longint'(STORE_SETPOINT);
    inner = error > WINDOW ? WINDOW : error < -WINDOW ? -WINDOW : error;
    beyond = error - inner;
    proportional = limit25(in.kp * beyond + floor_div(in.kp * inner, 6));
    integral = limit25(last.integral + limit25(in.ki * beyond + floor_div(in.ki * inner, 11)));
    target = feed + proportional + integral;
    upper = last.target + in.slew * 256;
    if (upper > longint'(SLOT_POS) * 65536) upper = longint'(SLOT_POS) * 65536;
    lower = last.target - in.slew * 256;
    if (lower < 0) lower = 0;
    if (target > upper) begin
      target = upper;
      if (error > 0) integral = last.integral;
    end else if (target < lower) begin
      target = lower;
      if (error < 0) integral = last.integral;
    end

    sum = target + last.residue;
    next.integral = integral;
    next.target = target;
    next.residue = sum % 65536;
    next.cm = sum / 65536;
    next.frac = (sum % 65536) / 8192;
    return next;
  endfunction

  function automatic cont_expect_t cont_initial();
    cont_expect_t state;
    state.last = OUTER_TICKS_NOMINAL;
    state.residue = 0;
    state.resume = 1'b0;
    state.cm = 0;
    state.frac = 0;
    return state;
  endfunction

  function automatic cont_expect_t cont_update(input cont_expect_t last, input longint duration, input bit hold);
    cont_expect_t next;
    longint used, count;
    bit valid;
    valid = duration >= OUTER_TICKS_NOMINAL - OUTER_TICKS_NOMINAL / 16
            && duration <= OUTER_TICKS_NOMINAL + OUTER_TICKS_NOMINAL / 16;
    used = valid && !hold && !last.resume ? duration : last.last;
    count = 2 * used + last.residue;
    next.last = used;
    next.residue = hold ? last.residue : count % 5;
    next.resume = hold;
    next.cm = count / 5 > longint'(OUTER_POS) ? longint'(OUTER_POS) : count / 5;
    next.frac = 8 * (count % 5) / 5;
    return next;
  endfunction

  function automatic bit trib_equal(input loop_pkg::trib_record_t record, input trib_expect_t expected);
    return record.rate == loop_pkg::TRIB_RATE_W'(expected.rate_filter)
        && record.integral == 25'(expected.integral) && record.target == 25'(expected.target)
        && record.residue == 16'(expected.residue) && record.cm == 9'(expected.cm)
        && record.frac == 3'(expected.frac);
  endfunction

  function automatic bit cont_equal(input loop_pkg::cont_record_t record, input cont_expect_t expected);
    return record.last == 16'(expected.last) && record.residue == 3'(expected.residue)
        && record.resume == expected.resume && record.cm == 9'(expected.cm) && record.frac == 3'(expected.frac);
  endfunction

  trib_expect_t trib_expected [N_TRIB];
  longint duration_expected [N_CONT];
  cont_expect_t cont_expected [4];
  longint trib_updates [N_CONT];
  longint trib_misses [N_CONT];
  longint duration_misses [N_CONT];
  longint cont_updates = 0;
  longint cont_misses = 0;
  string trib_first_miss = "";
  string cont_first_miss = "";

`ifndef TB_NO_LOOP_PROBES
  wire [2:0] core_resets = `TB_CORE_RESET;
  wire core_in_reset = $countones(core_resets) >= 2;

  for (genvar c = 0; c < N_CONT; c++) begin : g_trib_loop
    trib_input_t latched [4];
    bit pending = 1'b0;

    initial begin
      trib_updates[c] = 0;
      trib_misses[c] = 0;
      duration_misses[c] = 0;
    end

    always @(negedge `TB_CORE_CLK) begin
      logic [loop_pkg::TRIB_STATE_W-1:0] state;
      state = `TB_TRIB_LOOP_STATE(c);
      if (core_in_reset) begin
        for (int j = 0; j < 4; j++) trib_expected[4*c + j] = trib_initial();
        duration_expected[c] = 0;
        pending = 1'b0;
      end else if (state[loop_pkg::STEP_W-1:0] == loop_pkg::STEP_LATCH) begin
        for (int j = 0; j < 4; j++) begin
          latched[j].fill = longint'(`TB_TRIB_FILL(c)[0][j]);
          latched[j].rate = vote3(longint'(`TB_TRIB_RATE(c)[0][j]), longint'(`TB_TRIB_RATE(c)[1][j]),
                                  longint'(`TB_TRIB_RATE(c)[2][j]));
          latched[j].hold = 1'(vote3(longint'(`TB_TRIB_HOLD(c)[0][j]), longint'(`TB_TRIB_HOLD(c)[1][j]),
                                     longint'(`TB_TRIB_HOLD(c)[2][j])));
          latched[j].duration = vote3(longint'(`TB_TRIB_DURATION(c)[0]), longint'(`TB_TRIB_DURATION(c)[1]),
                                      longint'(`TB_TRIB_DURATION(c)[2]));
          latched[j].kp = vote3(longint'(`TB_TRIB_KP(c)[0]), longint'(`TB_TRIB_KP(c)[1]),
                                longint'(`TB_TRIB_KP(c)[2]));
          latched[j].ki = vote3(longint'(`TB_TRIB_KI(c)[0]), longint'(`TB_TRIB_KI(c)[1]),
                                longint'(`TB_TRIB_KI(c)[2]));
          latched[j].slew = vote3(longint'(`TB_TRIB_SLEW(c)[0]), longint'(`TB_TRIB_SLEW(c)[1]),
                                  longint'(`TB_TRIB_SLEW(c)[2]));
        end
        pending = 1'b1;
      end else if (state[loop_pkg::STEP_W-1:0] == loop_pkg::STEP_DONE && pending) begin
        logic [loop_pkg::TRIB_DURATION_W-1:0] duration_filter;
        pending = 1'b0;
        duration_expected[c] = duration_update(duration_expected[c], latched[0].duration);
        duration_filter = state[loop_pkg::TRIB_STATE_W-1 -: loop_pkg::TRIB_DURATION_W];
        if (duration_filter != loop_pkg::TRIB_DURATION_W'(duration_expected[c])) begin
          if (trib_first_miss == "")
            trib_first_miss = $sformatf("engine %0d at %0.3f us: duration filter %0d, expected %0d", c,
                                        $realtime / 1000.0, $signed(duration_filter), duration_expected[c]);
          duration_misses[c]++;
        end
        for (int j = 0; j < 4; j++) begin
          loop_pkg::trib_record_t record;
          trib_expected[4*c + j] = trib_update(trib_expected[4*c + j], latched[j], duration_expected[c]);
          record = state[loop_pkg::STEP_W + loop_pkg::TRIB_RECORD_W*j +: loop_pkg::TRIB_RECORD_W];
          trib_updates[c]++;
          if (!trib_equal(record, trib_expected[4*c + j])) begin
            if (trib_first_miss == "")
              trib_first_miss = $sformatf("tributary %0d at %0.3f us: rate filter %0d integral %0d target %0d Cm %0d.%0d/8, expected %0d %0d %0d %0d.%0d/8",
                                          4*c + j, $realtime / 1000.0, $signed(record.rate), $signed(record.integral),
                                          record.target, record.cm, record.frac, trib_expected[4*c + j].rate_filter,
                                          trib_expected[4*c + j].integral, trib_expected[4*c + j].target,
                                          trib_expected[4*c + j].cm, trib_expected[4*c + j].frac);
            trib_misses[c]++;
          end
        end
      end
    end
  end

  bit cont_pending = 1'b0;
  longint cont_duration;
  bit cont_hold;

  always @(negedge `TB_CORE_CLK) begin
    logic [loop_pkg::CONT_STATE_W-1:0] state;
    state = `TB_CONT_LOOP_STATE;
    if (core_in_reset) begin
      for (int j = 0; j < 4; j++) cont_expected[j] = cont_initial();
      cont_pending = 1'b0;
    end else if (state[loop_pkg::STEP_W-1:0] == loop_pkg::STEP_LATCH) begin
      cont_duration = vote3(longint'(`TB_CONT_DURATION[0]), longint'(`TB_CONT_DURATION[1]),
                            longint'(`TB_CONT_DURATION[2]));
      cont_hold = 1'(vote3(longint'(`TB_CONT_HOLD[0]), longint'(`TB_CONT_HOLD[1]), longint'(`TB_CONT_HOLD[2])));
      cont_pending = 1'b1;
    end else if (state[loop_pkg::STEP_W-1:0] == loop_pkg::STEP_DONE && cont_pending) begin
      cont_pending = 1'b0;
      for (int j = 0; j < 4; j++) begin
        loop_pkg::cont_record_t record;
        cont_expected[j] = cont_update(cont_expected[j], cont_duration, cont_hold);
        record = state[loop_pkg::STEP_W + loop_pkg::CONT_RECORD_W*j +: loop_pkg::CONT_RECORD_W];
        cont_updates++;
        if (!cont_equal(record, cont_expected[j])) begin
          if (cont_misses == 0)
            cont_first_miss = $sformatf("loop %0d at %0.3f us: last %0d residue %0d Cm %0d.%0d/8, expected %0d %0d %0d.%0d/8",
                                        j, $realtime / 1000.0, record.last, record.residue, record.cm, record.frac,
                                        cont_expected[j].last, cont_expected[j].residue, cont_expected[j].cm,
                                        cont_expected[j].frac);
          cont_misses++;
        end
      end
    end
  end

  // staging of every copy held at a stale value with integral bit 23 of loop 0 flipped, which
  // the comparison must see
  initial begin
    logic [2:0][N_CONT-1:0][loop_pkg::TRIB_STAGE_W-1:0] wrong;
    #(150.0 * 1000.0);
    if (fault == "loop") begin
      wrong = `TB_LOOP_STAGING;
      for (int k = 0; k < 3; k++)
        for (int c = 0; c < N_CONT; c++) wrong[k][c][loop_pkg::TRIB_RECORD_W - loop_pkg::TRIB_RATE_W - 2] ^= 1'b1;
      `TB_FORCE_LOOP_STAGING(wrong)
      #(5000.0);
      `TB_RELEASE_LOOP_STAGING
    end
  end
`else
  initial if (fault == "loop") $fatal(1, "gate level: +fault=loop is not supported");
`endif

  function automatic void loop_checks();
    longint updates, misses, filter_misses;
    bit every_engine;
`ifdef TB_NO_LOOP_PROBES
    $display("skip  loop values, because the netlist has no loop probes");
`else
    updates = 0;
    misses = 0;
    filter_misses = 0;
    every_engine = 1'b1;
    for (int c = 0; c < N_CONT; c++) begin
      updates += trib_updates[c];
      misses += trib_misses[c];
      filter_misses += duration_misses[c];
      every_engine &= trib_updates[c] > 0;
    end
    check("tributary loops follow the reference arithmetic", every_engine && misses == 0 && filter_misses == 0,
          $sformatf("%0d updates, %0d differ, %0d duration filters differ%0s%0s", updates, misses, filter_misses,
                    trib_first_miss == "" ? "" : ", first ", trib_first_miss));
    check("container loops follow the reference arithmetic", cont_updates > 0 && cont_misses == 0,
          $sformatf("%0d updates, %0d differ%0s%0s", cont_updates, cont_misses, cont_first_miss == "" ? "" : ", first ",
                    cont_first_miss));
`endif
  endfunction

  // PLL phase ports
  // The models count their own violations as well, and with Verilator their $error stops
  // the run first unless +verilator+error+limit is raised.
  function automatic void phase_port_checks();
`ifdef TB_NO_PLL_PROBES
    $display("skip  PLL phase ports, because the netlist has no PLL probes");
`else
    int model_violations [2];
    model_violations[0] = `TB_PLL_CORE.step_violations;
    model_violations[1] = `TB_PLL_TX.step_violations;
    for (int p = 0; p < 2; p++) begin
      check($sformatf("phase steps of %0s meet the pulse and setup rules", PLL_NAMES[p]),
            step_faults[p] == 0 && steps_begun_in_reset[p] == 0 && model_violations[p] == 0,
            $sformatf("%0d pulses, %0d short or without setup%0s, %0d begun in a core reset, %0d model violations, narrowest %0.3f ns, least setup %0.3f ns",
                      step_pulses[p], step_faults[p], step_first_fault[p], steps_begun_in_reset[p],
                      model_violations[p], step_narrowest[p], step_setup_least[p]));
      if (reset_aim_every > 0)
        check($sformatf("core reset asserted inside a phase step of %0s", PLL_NAMES[p]), steps_met[p] > 0,
              $sformatf("%0d pulses met by a reset, %0d resets placed, %0d not placed", steps_met[p], aims_placed[p],
                        aims_missed[p]));
    end
`endif
  endfunction

  // end of run
  initial begin
    longint expected_parity;
    longint expected_copies;
    bit long_outage;
    #0;
    #(run_us * 1000.0);

    if (min_bits < 0) min_bits = longint'((run_us - settle_us) * 150.0 * 0.5);
    if (min_bits < 1000) min_bits = 1000;
    long_outage = outage_start_ns >= 0.0 && outage_us > hitless_us;

    $display("tributary  sent       compared   errors  gaps  cuts  missing  dropped  hunt");
    for (int t = 0; t < N_TRIB; t++)
      $display("%9d  %9d  %9d  %6d  %4d  %4d  %7d  %7d  %4d", t, trib_bits_sent[t], trib_check[t].compared,
               trib_check[t].errors, gap_count[t], splices[t], missing_bits[t], store_dropped(t),
               trib_check[t].hunt_bits);

    for (int t = 0; t < N_TRIB; t++)
      if (first_drop[t] >= 0.0)
        $display("tributary %0d store dropped words from %0.3f us to %0.3f us", t, first_drop[t] / 1000.0,
                 last_drop[t] / 1000.0);

    // a double error is delivered uncorrected by design, so that run checks sync and counts bits instead
    if (ram_error_bits == 2) begin
      longint total_errors = 0;
      bit held = 1'b1;
      for (int t = 0; t < N_TRIB; t++) begin
        total_errors += trib_check[t].errors;
        held &= trib_check[t].in_sync && resyncs[t] == 0 && trib_check[t].compared >= min_bits;
      end
      // the checker counts each flipped bit three times, once for each tap that sees it
      check("tributaries hold sync through uncorrectable words", held && total_errors <= 6 * ram_applied,
            $sformatf("%0d checker errors in all tributaries, at most %0d from %0d words", total_errors,
                      6 * ram_applied, ram_applied));
      $display("skip  tributary bit-exact checks, because double-bit RAM errors pass on by design");
    end

    for (int t = 0; t < N_TRIB && ram_error_bits != 2; t++) begin
      bit ok;
      if (reset_affects(t)) begin
        check_after_recovery(t);
        continue;
      end
      ok = trib_check[t].in_sync && trib_check[t].errors == 0 && resyncs[t] == 0 && trib_check[t].compared >= min_bits;
      if (long_outage) ok &= missing_bits[t] == store_dropped(t);
      else ok &= missing_bits[t] == 0 && gap_count[t] == 0;
      check($sformatf("tributary %0d bit-exact", t), ok,
            $sformatf("%0d bits compared (minimum %0d), %0d errors, %0d gaps, %0d missing, %0d dropped",
                      trib_check[t].compared, min_bits, trib_check[t].errors, gap_count[t], missing_bits[t],
                      store_dropped(t)));
    end

    check("register check ran", reg_check_done);
    check("no voter disagreement outside injected upsets", flag_events == 0,
          $sformatf("%0d events, first at %0.3f us, %0d excused", flag_events, flag_first_time / 1000.0, flag_excused));
    if (!link_lost_by_reset())
      check("link keeps frame",
            frame_seen_locked && model_frame_locked && frame_drops == 0 && u_demux.loss_count() == 0,
            $sformatf("locked at %0.3f us, %0d drops, %0d losses", frame_lock_time / 1000.0, frame_drops,
                      u_demux.loss_count()));
    if (!link_lost_by_reset())
      check("no justification errors", u_demux.jc_error_count() == 0,
            $sformatf("%0d", u_demux.jc_error_count()));
    expected_parity = longint'(framer_flips) + longint'(lane_flips);
    // An uncorrectable lane word also fails its lane parity, once or twice depending on where it
    // lands, and an uncorrectable word that lands on a stuff position is also a stuff error.
    if (!link_lost_by_reset())
      check("no other link errors",
            ram_error_bits == 2
              ? u_demux.error_count() - u_demux.parity_error_count() - u_demux.stuff_error_count() == 0
                && u_demux.parity_error_count() <= expected_parity + 2 * ram_applied
                && u_demux.stuff_error_count() <= longint'(ram_applied)
              : u_demux.error_count() - u_demux.parity_error_count() == 0
                && u_demux.parity_error_count() == expected_parity,
            $sformatf("%0d errors, %0d parity (%0d expected), %0d stuff", u_demux.error_count(),
                      u_demux.parity_error_count(), expected_parity, u_demux.stuff_error_count()));
    // The far end outvotes one bad copy of a JC or STAT field without a loss, so the copies and
    // the reserved overhead bits are compared apart. Each planted JC flip leaves one copy
    // outvoted; nothing else may, and after a link reset nothing may once the link is back. An
    // uncorrectable gearbox word can land on an overhead word, whose two copies, or copy and
    // reserved bits, it can spoil.
    expected_copies = longint'(framer_flips) + longint'(lane_flips);
    if (ram_error_bits == 2)
      check("outer JC and STAT copies equal their voted fields, reserved bits zero",
            u_demux.overhead_error_count() <= expected_copies + 2 * longint'(ram_applied),
            $sformatf("%0d outvoted copies and %0d words with reserved bits set, at most %0d with %0d flips and %0d uncorrectable words",
                      u_demux.outer_copy_errors, u_demux.outer_reserved_errors,
                      expected_copies + 2 * longint'(ram_applied), expected_copies, ram_applied));
    else if (link_lost_by_reset())
      check("outer JC and STAT copies equal their voted fields, reserved bits zero",
            recovered && u_demux.overhead_error_count() == recovered_overhead_errors,
            $sformatf("after recovery %0d outvoted copies or reserved words set, %0d in all",
                      u_demux.overhead_error_count() - recovered_overhead_errors,
                      u_demux.overhead_error_count()));
    else
      check("outer JC and STAT copies equal their voted fields, reserved bits zero",
            u_demux.outer_copy_errors == expected_copies && u_demux.outer_reserved_errors == 0,
            $sformatf("%0d outvoted copies (%0d expected), %0d words with reserved bits set",
                      u_demux.outer_copy_errors, expected_copies, u_demux.outer_reserved_errors));
    if (ref_ramp_at_us < 0.0)
      check("transmit timing follows term_ref", distance(track_ppm(), ref_ppm) < distance(track_ppm(), osc_ppm),
            $sformatf("forwarded clock %0.2f ppm over the last %0.0f us, term_ref %0.2f ppm, oscillator %0.2f ppm",
                      track_ppm(), TRACK_WINDOW_US, ref_ppm, osc_ppm));
    else
      check("reference out of range held over in framed idle",
            ramp_seen_led && ramp_seen_idle && holdover_led && model_idle && frame_seen_locked
            && distance(track_ppm(), osc_ppm) < distance(track_ppm(), ref_offset_ppm()),
            $sformatf("holdover %b, idle %b, forwarded clock %0.2f ppm over the last %0.0f us, term_ref %0.2f ppm, oscillator %0.2f ppm",
                      ramp_seen_led, ramp_seen_idle, track_ppm(), TRACK_WINDOW_US, ref_offset_ppm(), osc_ppm));
    check("gearbox latency within its figures", gear_latency_count >= 4
          && gear_latency_min >= GEAR_LATENCY_MIN_NS && gear_latency_max <= GEAR_LATENCY_MAX_NS,
          $sformatf("%0d frames, %0.1f to %0.1f ns, limits %0.1f to %0.1f ns", gear_latency_count,
                    gear_latency_min, gear_latency_max, GEAR_LATENCY_MIN_NS, GEAR_LATENCY_MAX_NS));
    if (reset_domain < 0)
      check("no domain reset after start-up",
            resets_released && reset_events == 0 && (upsets != 0 || copy_reset_events == 0),
            $sformatf("%0d domain resets, %0d single-copy resets", reset_events, copy_reset_events));

`ifdef TB_NO_ECC_FLAGS
    $display("skip  RAM error flags, removed by synthesis");
`else
    if (ram_error_bits == 0)
      check("no RAM error flags without injected errors", sec_events == 0 && ded_events == 0,
            $sformatf("%0d corrected, %0d uncorrectable", sec_events, ded_events));
    else if (ram_error_bits == 1)
      check("every single-bit RAM error corrected and flagged", ram_planned > 0 && ram_applied == ram_planned
            && ram_flagged == ram_planned && ded_events == 0,
            $sformatf("%0d RAMs, %0d applied, %0d flagged, %0d corrected, %0d uncorrectable", ram_planned,
                      ram_applied, ram_flagged, sec_events, ded_events));
    else
      check("every double-bit RAM error flagged", ram_planned > 0 && ram_applied == ram_planned
            && ram_flagged == ram_planned && sec_events == 0,
            $sformatf("%0d RAMs, %0d applied, %0d flagged, %0d corrected, %0d uncorrectable", ram_planned,
                      ram_applied, ram_flagged, sec_events, ded_events));
`endif
    if (reset_domain >= 0)
      report_domain_reset();
    else if (upsets == 0)
      check("alarm output clear without upsets", !alarm_seen,
            $sformatf("first low at %0.3f us", alarm_first / 1000.0));
    else
      check("alarm output raised by the upsets", alarm_seen && alarm_first >= upset_at_us * 1000.0,
            $sformatf("seen %b, first low at %0.3f us", alarm_seen, alarm_first / 1000.0));
    if (digest_in != "")
      check("link output identical to the reference run", digest_compared >= longint'(golden.size()) - 2
            && digest_compared > 0 && digest_mismatches == 0,
            $sformatf("%0d of %0d blocks compared, %0d differ, first at %0.3f us", digest_compared, golden.size(),
                      digest_mismatches, digest_first_mismatch / 1000.0));
    if (upsets != 0)
      check("every planned upset applied", upset_planned > 0 && upset_done == upset_planned && upset_lost == 0
            && flag_excused > 0,
            $sformatf("%0d planned, %0d applied, %0d lost, %0d flags seen", upset_planned, upset_done, upset_lost,
                      flag_excused));
    if (jc_flip == "framer")
      check("justification bits flipped at the framer output", framer_flips == jc_flip_count,
            $sformatf("%0d of %0d, %0d count changes seen", framer_flips, jc_flip_count, cm_changes));
    if (jc_flip == "lane")
      check($sformatf("justification bits flipped on lane %0d", jc_flip_lane), lane_flips == jc_flip_count,
            $sformatf("%0d of %0d, %0d count changes seen", lane_flips, jc_flip_count, cm_changes));
    if (outage_start_ns >= 0.0)
      check("outage ran through holdover and back", outage_done && outage_seen_idle && outage_seen_led && !model_idle,
            $sformatf("idle seen %b, holdover seen %b, idle now %b", outage_seen_idle, outage_seen_led, model_idle));
    if (outage_frame_word >= 0)
      check("loss declared after the overhead of its frame", holdover_word > OUTER_OH,
            $sformatf("word %0d", holdover_word));

    if (stats != 0) begin
      $display("store fill and received Cm from %0.1f us to %0.1f us", stats_from_us, $realtime / 1000.0);
      $display("tributary  fill_min  fill_mean  fill_max  cm_min  cm_mean  cm_max");
      for (int t = 0; t < N_TRIB; t++)
        $display("%9d  %8d  %9.2f  %8d  %6d  %7.3f  %6d", t, fill_min[t],
                 fill_samples[t] > 0 ? real'(fill_sum[t]) / real'(fill_samples[t]) : 0.0, fill_max[t],
                 cm_min[t], cm_samples[t] > 0 ? real'(cm_sum[t]) / real'(cm_samples[t]) : 0.0, cm_max[t]);
      check("statistics sampled", fill_samples[0] > 0 && cm_samples[0] > 0,
            $sformatf("%0d fill and %0d justification samples", fill_samples[0], cm_samples[0]));
      if (!SHORT && outage_start_ns < 0.0) begin
        int far;
        far = 0;
        for (int t = 0; t < N_TRIB; t++)
          if (fill_samples[t] == 0 || real'(fill_sum[t]) / real'(fill_samples[t]) > real'(STORE_SETPOINT + 16)
              || real'(fill_sum[t]) / real'(fill_samples[t]) < real'(STORE_SETPOINT - 16)) far++;
        check("every store holds its fill near the setpoint", far == 0,
              $sformatf("%0d tributaries with a mean more than 16 words off %0d", far, STORE_SETPOINT));
      end
    end

    phase_port_checks();
    loop_checks();
    monitor_checks();
    spi_quiet_checks();

    u_demux.report();
    if (digest_file != 0) $fclose(digest_file);
    $display("simulated %0.1f us", $realtime / 1000.0);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "top-level testbench failed");
    $finish;
  end

endmodule
