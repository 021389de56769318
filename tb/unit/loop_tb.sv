`timescale 1ns/1fs

// one tributary engine with its three loop copies, every copy fed the same inputs
module loop_tb_trib #(
  parameter int CONT_WORDS = 400,
  parameter int RATE_GATE_LOG2 = 16
) (
  input  logic                                    clk,
  input  logic [2:0]                              rst,
  input  logic                                    start,
  input  logic [3:0][10:0]                        fill,
  input  logic [3:0][17:0]                        rate,
  input  logic [3:0]                              hold,
  input  logic [15:0]                             duration,
  input  logic [17:0]                             kp,
  input  logic [17:0]                             ki,
  input  logic [15:0]                             slew,
  output logic [2:0][loop_pkg::TRIB_STATE_W-1:0]  state,
  output logic [3:0][8:0]                         cm,
  output logic [3:0][2:0]                         frac,
  output logic                                    done,
  output logic                                    tmr_err
);

  import loop_pkg::*;

  logic [2:0][TRIB_STAGE_W-1:0] staging;
  logic [2:0][STEP_W-1:0] step;
  logic [2:0][3:0][11:0] results;

  trib_engine #(.CONT_WORDS(CONT_WORDS), .RATE_GATE_LOG2(RATE_GATE_LOG2)) engine (
    .clk(clk), .state_all(state), .fill({3{fill}}), .rate({3{rate}}),
    .hold({3{hold}}), .duration({3{duration}}), .kp({3{kp}}), .ki({3{ki}}), .slew({3{slew}}),
    .staging(staging)
  );

  for (genvar k = 0; k < 3; k++) begin : copy
    loop_copy #(
      .STAGE_W(TRIB_STAGE_W), .RECORD_W(TRIB_RECORD_W), .PASS_LAST(TRIB_PASS_LAST),
      .INIT(trib_state_init(CONT_WORDS))
    ) loop_copy (
      .clk(clk), .rst(rst[k]), .start(start), .state_all(state), .staging(staging[k]),
      .state_own(state[k]), .step(step[k]), .results(results[k])
    );
  end

  // counts and flag as the design reads them, from the vote of copy 0 and a compare
  for (genvar j = 0; j < 4; j++) begin : result
    assign cm[j] = results[0][j][11:3];
    assign frac[j] = results[0][j][2:0];
  end

  assign done = step[0] == STEP_DONE;
  assign tmr_err = state[0] != state[1] || state[0] != state[2];

endmodule

module loop_tb_cont #(
  parameter int OUTER_POS = 376
) (
  input  logic                                    clk,
  input  logic [2:0]                              rst,
  input  logic                                    start,
  input  logic [15:0]                             duration,
  input  logic                                    hold,
  output logic [2:0][loop_pkg::CONT_STATE_W-1:0]  state,
  output logic [3:0][8:0]                         cm,
  output logic [3:0][2:0]                         frac,
  output logic                                    done,
  output logic                                    tmr_err
);

  import loop_pkg::*;

  logic [2:0][CONT_STAGE_W-1:0] staging;
  logic [2:0][STEP_W-1:0] step;
  logic [2:0][3:0][11:0] results;

  cont_engine #(.OUTER_POS(OUTER_POS)) engine (
    .clk(clk), .state_all(state), .duration({3{duration}}), .hold({3{hold}}), .staging(staging)
  );

  for (genvar k = 0; k < 3; k++) begin : copy
    loop_copy #(
      .STAGE_W(CONT_STAGE_W), .RECORD_W(CONT_RECORD_W), .PASS_LAST(CONT_PASS_LAST),
      .INIT(cont_state_init(OUTER_POS))
    ) loop_copy (
      .clk(clk), .rst(rst[k]), .start(start), .state_all(state), .staging(staging[k]),
      .state_own(state[k]), .step(step[k]), .results(results[k])
    );
  end

  for (genvar j = 0; j < 4; j++) begin : result
    assign cm[j] = results[0][j][11:3];
    assign frac[j] = results[0][j][2:0];
  end

  assign done = step[0] == STEP_DONE;
  assign tmr_err = state[0] != state[1] || state[0] != state[2];

endmodule

module loop_tb;

  import loop_pkg::*;

  localparam real CLK_NS = 1000.0 / 93.75;
  localparam int SETPOINT = corvina_pkg::STORE_SETPOINT;
  localparam int FULL_WORDS = 400;
  localparam int SHORT_WORDS = 144;
  localparam int OUTER_POS = 376;
  localparam int START_GAP = 64;
  localparam int LATENCY = 40;

  int passed = 0;
  int failed = 0;

  function automatic void report(input string name, input bit ok, input string detail = "");
    if (ok) passed++;
    else failed++;
    $display("%0s  %0s  %0s", ok ? "pass" : "FAIL", name, detail);
  endfunction

  logic clk = 1'b0;
  always #(CLK_NS / 2.0) clk = ~clk;

  // stimulus, shared by the engines and their twins
  logic [2:0] rst = '1;
  logic [2:0] twin_rst = '1;
  logic start = 1'b0;
  logic [3:0][10:0] fill;
  logic [3:0][17:0] rate;
  logic [3:0] hold;
  logic [15:0] duration;
  logic [17:0] kp, ki;
  logic [15:0] slew;
  logic [3:0][10:0] short_fill;
  logic [3:0][17:0] short_rate;
  logic [3:0] short_hold;
  logic [15:0] short_duration;
  logic [15:0] outer_duration;
  logic outer_hold;

  logic [2:0][TRIB_STATE_W-1:0] dut_state, twin_state, short_state;
  logic [2:0][CONT_STATE_W-1:0] cont_state, cont_twin_state;
  logic [3:0][8:0] dut_cm, twin_cm, short_cm, cont_cm, cont_twin_cm;
  logic [3:0][2:0] dut_frac, twin_frac, short_frac, cont_frac, cont_twin_frac;
  logic dut_done, twin_done, short_done, cont_done, cont_twin_done;
  logic dut_err, twin_err, short_err, cont_err, cont_twin_err;

  loop_tb_trib #(.CONT_WORDS(FULL_WORDS), .RATE_GATE_LOG2(16)) dut (
    .clk(clk), .rst(rst), .start(start), .fill(fill), .rate(rate),
    .hold(hold), .duration(duration), .kp(kp), .ki(ki), .slew(slew), .state(dut_state),
    .cm(dut_cm), .frac(dut_frac), .done(dut_done), .tmr_err(dut_err)
  );

  loop_tb_trib #(.CONT_WORDS(FULL_WORDS), .RATE_GATE_LOG2(16)) twin (
    .clk(clk), .rst(twin_rst), .start(start), .fill(fill), .rate(rate),
    .hold(hold), .duration(duration), .kp(kp), .ki(ki), .slew(slew), .state(twin_state),
    .cm(twin_cm), .frac(twin_frac), .done(twin_done), .tmr_err(twin_err)
  );

  loop_tb_trib #(.CONT_WORDS(SHORT_WORDS), .RATE_GATE_LOG2(12)) short (
    .clk(clk), .rst(rst), .start(start), .fill(short_fill), .rate(short_rate),
    .hold(short_hold), .duration(short_duration), .kp(kp), .ki(ki),
    .slew(slew), .state(short_state), .cm(short_cm), .frac(short_frac), .done(short_done),
    .tmr_err(short_err)
  );

  loop_tb_cont #(.OUTER_POS(OUTER_POS)) cont (
    .clk(clk), .rst(rst), .start(start), .duration(outer_duration), .hold(outer_hold),
    .state(cont_state), .cm(cont_cm), .frac(cont_frac), .done(cont_done), .tmr_err(cont_err)
  );

  loop_tb_cont #(.OUTER_POS(OUTER_POS)) cont_twin (
    .clk(clk), .rst(twin_rst), .start(start), .duration(outer_duration), .hold(outer_hold),
    .state(cont_twin_state), .cm(cont_twin_cm), .frac(cont_twin_frac), .done(cont_twin_done),
    .tmr_err(cont_twin_err)
  );

  // reference loops, written from the formulas of the specification
  typedef struct {
    longint rate;
    longint integral;
    longint target;
    longint residue;
    int cm;
    int frac;
  } trib_ref_t;

  typedef struct {
    int last;
    int residue;
    bit resume;
    int cm;
    int frac;
  } cont_ref_t;

  function automatic longint saturate(input longint value);
    if (value > (64'sd1 << 24) - 1) return (64'sd1 << 24) - 1;
    if (value < -(64'sd1 << 24)) return -(64'sd1 << 24);
    return value;
  endfunction

  function automatic trib_ref_t trib_reset(input int cont_words, input int gate_log2);
    trib_ref_t state;
    state.rate = 0;
    state.integral = 0;
    state.target = longint'(cont_words) * 150 * 65536 / 640;
    state.residue = 0;
    state.cm = 0;
    state.frac = 0;
    return state;
  endfunction

  // The duration filter belongs to the engine. It is given here as its deviation from the nominal
  // frame in 2^-20 ticks, and the rate filter as the deviation from 3 x 2^G in 2^-12 counts.
  function automatic longint duration_model(input longint last, input int cont_words, input longint ticks);
    longint nominal;
    nominal = longint'(cont_words) * 5 / 2;
    if (ticks < nominal - nominal / 4 || ticks > nominal + nominal / 4) return last;
    return last + ((((ticks - nominal) <<< 20) - last) >>> 10);
  endfunction

  function automatic trib_ref_t trib_model(input trib_ref_t last, input int cont_words, input int gate_log2,
                                           input int fill_words, input longint rate_count, input bit held,
                                           input longint duration_filter, input longint gain_p,
                                           input longint gain_i, input longint slew_step);
    trib_ref_t next;
    longint nominal_rate, nominal_ticks, rate_used, ticks_used;
    longint slot, error, inner, beyond, feed, proportional, integral_new;
    longint raw, upper, lower, target, sum;
    next = last;
    slot = cont_words / 4 - 2;
    nominal_rate = 3 * (64'sd1 << gate_log2);
    nominal_ticks = longint'(cont_words) * 5 / 2;
    if (held) begin
      next.cm = 0;
      next.frac = 0;
      return next;
    end
    error = fill_words;
    error -= SETPOINT;
    inner = error > 2 ? 2 : (error < -2 ? -2 : error);
    beyond = error - inner;
    if (rate_count >= nominal_rate - nominal_rate / 16 && rate_count <= nominal_rate + nominal_rate / 16)
      next.rate = last.rate + ((((rate_count - nominal_rate) <<< 12) - last.rate) >>> 12);
    rate_used = nominal_rate + (next.rate >>> 12);
    ticks_used = (nominal_ticks <<< 7) + (duration_filter >>> 13);
    feed = (rate_used * ticks_used) >>> (gate_log2 - 4);
    proportional = saturate(gain_p * beyond + ((gain_p * inner) >>> 6));
    integral_new = saturate(last.integral + saturate(gain_i * beyond + ((gain_i * inner) >>> 11)));
    raw = feed + proportional + integral_new;
    upper = last.target + slew_step * 256;
    if (upper > slot * 65536) upper = slot * 65536;
    lower = last.target - slew_step * 256;
    if (lower < 0) lower = 0;
    target = raw;
    if (raw > upper) begin
      target = upper;
      if (error > 0) integral_new = last.integral;
    end else if (raw < lower) begin
      target = lower;
      if (error < 0) integral_new = last.integral;
    end
    sum = target + last.residue;
    next.integral = integral_new;
    next.target = target;
    next.cm = int'(sum / 65536);
    next.frac = int'((sum % 65536) / 8192);
    next.residue = sum % 65536;
    return next;
  endfunction

  function automatic cont_ref_t cont_reset();
    cont_ref_t state;
    state.last = ((4 * OUTER_POS + 16) * 8 + 7) / 15;
    state.residue = 0;
    state.resume = 1'b0;
    state.cm = 0;
    state.frac = 0;
    return state;
  endfunction

  function automatic cont_ref_t cont_model(input cont_ref_t last, input int ticks, input bit held);
    cont_ref_t next;
    int nominal, used, count, quotient;
    next = last;
    nominal = ((4 * OUTER_POS + 16) * 8 + 7) / 15;
    used = (ticks >= nominal - nominal / 16 && ticks <= nominal + nominal / 16 && !held && !last.resume)
           ? ticks : last.last;
    count = 2 * used + last.residue;
    quotient = count / 5;
    next.cm = quotient > OUTER_POS ? OUTER_POS : quotient;
    next.frac = 8 * (count % 5) / 5;
    if (!held) next.residue = count % 5;
    next.last = used;
    next.resume = held;
    return next;
  endfunction

  // copies of the state as records
  function automatic trib_record_t trib_record(input logic [2:0][TRIB_STATE_W-1:0] state, input int k,
                                               input int j);
    return state[k][STEP_W + TRIB_RECORD_W*j +: TRIB_RECORD_W];
  endfunction

  function automatic cont_record_t cont_record(input logic [2:0][CONT_STATE_W-1:0] state, input int k,
                                               input int j);
    return state[k][STEP_W + CONT_RECORD_W*j +: CONT_RECORD_W];
  endfunction

  function automatic bit trib_matches(input trib_record_t record, input trib_ref_t expected);
    return record.rate == TRIB_RATE_W'(expected.rate) && record.integral == 25'(expected.integral) && record.target == 25'(expected.target)
        && record.residue == 16'(expected.residue)
        && record.cm == 9'(expected.cm) && record.frac == 3'(expected.frac);
  endfunction

  function automatic bit cont_matches(input cont_record_t record, input cont_ref_t expected);
    return record.last == 16'(expected.last) && record.residue == 3'(expected.residue)
        && record.resume == expected.resume && record.cm == 9'(expected.cm) && record.frac == 3'(expected.frac);
  endfunction

  // twin comparison on every cycle
  bit compare = 1'b0;
  int twin_mismatches = 0;
  real first_mismatch = -1.0;
  bit expect_flags = 1'b0;
  int stray_flags = 0;

  always @(negedge clk) begin
    if (compare && ({dut_cm, dut_frac, dut_done} !== {twin_cm, twin_frac, twin_done}
                    || {cont_cm, cont_frac, cont_done} !== {cont_twin_cm, cont_twin_frac, cont_twin_done})) begin
      if (twin_mismatches == 0) first_mismatch = $realtime;
      twin_mismatches++;
    end
    if (compare && !expect_flags && (dut_err || short_err || cont_err)) stray_flags++;
    if (compare && (twin_err || cont_twin_err)) stray_flags++;
  end

  // record upsets between updates, watched against the twin until the commit
  function automatic logic [TRIB_STATE_W-1:0] majority(input logic [TRIB_STATE_W-1:0] a, b, c);
    return a & b | a & c | b & c;
  endfunction

  function automatic logic [2:0] copies_differing(input bit container);
    logic [2:0] differs;
    for (int k = 0; k < 3; k++)
      differs[k] = container ? cont_state[k] != cont_twin_state[k] : dut_state[k] != twin_state[k];
    return differs;
  endfunction

  function automatic bit vote_differs(input bit container);
    if (container)
      return majority(TRIB_STATE_W'(cont_state[0]), TRIB_STATE_W'(cont_state[1]), TRIB_STATE_W'(cont_state[2]))
          != majority(TRIB_STATE_W'(cont_twin_state[0]), TRIB_STATE_W'(cont_twin_state[1]),
                      TRIB_STATE_W'(cont_twin_state[2]));
    return majority(dut_state[0], dut_state[1], dut_state[2]) != majority(twin_state[0], twin_state[1], twin_state[2]);
  endfunction

  bit watch = 1'b0;
  bit watch_container = 1'b0;
  logic [2:0] watch_copies = '0;
  bit committed = 1'b0;
  int held_misses = 0;
  int vote_misses = 0;
  int commit_misses = 0;

  always @(negedge clk)
    if (watch) begin
      logic [2:0] differs;
      differs = copies_differing(watch_container);
      if ((watch_container ? cont_twin_state[0][STEP_W-1:0] : twin_state[0][STEP_W-1:0]) == STEP_DONE)
        committed = 1'b1;
      if (!committed && differs != watch_copies) held_misses++;
      if (committed && differs != '0) commit_misses++;
      if (vote_differs(watch_container)) vote_misses++;
    end

  // one update
  int latency_max = 0;
  int missing_done = 0;
  int armed = 0;

  task automatic update(input int offset = -1, input int unsigned inject_id = 0);
    int cycles;
    @(posedge clk);
    #0.1;
    start = 1'b1;
    @(posedge clk);
    #0.1;
    start = 1'b0;
    cycles = 1;
    while (cycles <= LATENCY + 8) begin
      if (cycles == offset) begin
        tmr_inject_pkg::arm(inject_id, $urandom % tmr_inject_pkg::widths[inject_id]);
        armed++;
      end
      @(negedge clk);
      if (dut_done) break;
      cycles++;
    end
    if (!dut_done) missing_done++;
    if (cycles > latency_max) latency_max = cycles;
    repeat (START_GAP - cycles) @(posedge clk);
    tmr_inject_pkg::pending = 1'b0;
  endtask

  // registry entries of the record and step copies, -1 where missing
  int record_ids [2][3];
  int step_ids [2][3];

  function automatic int registry_id(input string name);
    for (int unsigned id = 0; id < tmr_inject_pkg::count(); id++)
      if (tmr_inject_pkg::names[id] == name) return int'(id);
    return -1;
  endfunction

  // flip one bit in each chosen copy after a done, then run the next update under the watch
  task automatic record_upset(input bit container, input logic [2:0] copies, input int unsigned bit_index,
                              output bit held, output bit masked, output bit restored);
    int unsigned applied_before;
    random_inputs(1'b0);
    update();
    twin_mismatches = 0;
    held_misses = 0;
    vote_misses = 0;
    commit_misses = 0;
    committed = 1'b0;
    watch_container = container;
    watch_copies = copies;
    applied_before = tmr_inject_pkg::applied;
    expect_flags = 1'b1;
    for (int k = 0; k < 3; k++)
      if (copies[k]) begin
        @(negedge clk);
        tmr_inject_pkg::arm(record_ids[container][k], bit_index);
        @(posedge clk);
        #0.1;
      end
    watch = 1'b1;
    repeat ($urandom % 16) @(posedge clk);
    random_inputs(1'b0);
    update();
    watch = 1'b0;
    expect_flags = 1'b0;
    held = tmr_inject_pkg::applied - applied_before == $countones(copies) && held_misses == 0;
    masked = twin_mismatches == 0 && vote_misses == 0;
    restored = committed && commit_misses == 0;
  endtask

  task automatic step_upset(input bit container, input int k, input int unsigned bit_index,
                            output bit landed, output bit cleared);
    expect_flags = 1'b1;
    @(negedge clk);
    tmr_inject_pkg::arm(step_ids[container][k], bit_index);
    @(negedge clk);
    landed = copies_differing(container) == 3'(1 << k);
    @(negedge clk);
    cleared = copies_differing(container) == '0;
    expect_flags = 1'b0;
  endtask

  task automatic restart();
    compare = 1'b0;
    rst = '1;
    twin_rst = '1;
    repeat (3) @(posedge clk);
    #0.1;
    rst = '0;
    twin_rst = '0;
    repeat (3) @(posedge clk);
    compare = 1'b1;
  endtask

  task automatic nominal_inputs();
    for (int j = 0; j < 4; j++) begin
      fill[j] = 11'(SETPOINT);
      rate[j] = 18'(3 << 16);
      short_fill[j] = 11'(SETPOINT);
      short_rate[j] = 18'(3 << 12);
    end
    hold = '0;
    short_hold = '0;
    duration = 16'd1000;
    short_duration = 16'd360;
    kp = TRIB_KP;
    ki = TRIB_KI;
    slew = TRIB_SLEW;
    outer_duration = 16'd811;
    outer_hold = 1'b0;
  endtask

  function automatic int spread(input int centre, input int width);
    return centre + int'($urandom % (2 * width + 1)) - width;
  endfunction

  // The rate register of rate capture loads only at a valid gate, so an invalid gate leaves
  // the rate of the last update in place.
  task automatic random_inputs(input bit gains);
    logic [3:0] rate_valid, short_valid;
    rate_valid = 4'($urandom) | 4'($urandom) | 4'($urandom);
    short_valid = 4'($urandom) | 4'($urandom);
    for (int j = 0; j < 4; j++) begin
      fill[j] = 11'($urandom % 8 == 0 ? $urandom % 1100 : spread(SETPOINT, 40));
      if (rate_valid[j]) rate[j] = 18'($urandom % 20 == 0 ? spread(3 << 16, 20000) : spread(3 << 16, 40));
      short_fill[j] = 11'($urandom % 8 == 0 ? $urandom % 1100 : spread(SETPOINT, 40));
      if (short_valid[j]) short_rate[j] = 18'($urandom % 20 == 0 ? spread(3 << 12, 1200) : spread(3 << 12, 10));
    end
    hold = 4'($urandom) & 4'($urandom) & 4'($urandom);
    short_hold = 4'($urandom) & 4'($urandom) & 4'($urandom);
    duration = 16'($urandom % 20 == 0 ? spread(1000, 400) : spread(1000, 3));
    short_duration = 16'($urandom % 20 == 0 ? spread(360, 150) : spread(360, 2));
    outer_duration = 16'($urandom % 10 == 0 ? spread(811, 80) : spread(811, 2));
    outer_hold = $urandom % 8 == 0;
    if (gains) begin
      kp = 18'($urandom % 4 == 0 ? $urandom : $urandom % 65536);
      ki = 18'($urandom % 4 == 0 ? $urandom : $urandom % 16384);
      slew = 16'($urandom % 4 == 0 ? $urandom : $urandom % 2048);
    end
  endtask

  // reference state of every loop
  trib_ref_t full_ref [4];
  trib_ref_t short_ref [4];
  cont_ref_t cont_ref [4];
  longint full_duration_ref;
  longint short_duration_ref;

  task automatic reference_reset();
    full_duration_ref = 0;
    short_duration_ref = 0;
    for (int j = 0; j < 4; j++) begin
      full_ref[j] = trib_reset(FULL_WORDS, 16);
      short_ref[j] = trib_reset(SHORT_WORDS, 12);
      cont_ref[j] = cont_reset();
    end
  endtask

  task automatic reference_step(input longint kp_model);
    full_duration_ref = duration_model(full_duration_ref, FULL_WORDS, longint'(duration));
    short_duration_ref = duration_model(short_duration_ref, SHORT_WORDS, longint'(short_duration));
    for (int j = 0; j < 4; j++) begin
      full_ref[j] = trib_model(full_ref[j], FULL_WORDS, 16, int'(fill[j]), longint'(rate[j]), hold[j],
                               full_duration_ref, kp_model, longint'(ki), longint'(slew));
      short_ref[j] = trib_model(short_ref[j], SHORT_WORDS, 12, int'(short_fill[j]), longint'(short_rate[j]),
                                short_hold[j], short_duration_ref, kp_model, longint'(ki), longint'(slew));
      cont_ref[j] = cont_model(cont_ref[j], int'(outer_duration), outer_hold);
    end
  endtask

  // every copy of every loop against the reference, and the voted counts
  function automatic int reference_misses();
    int misses;
    misses = 0;
    for (int k = 0; k < 3; k++) begin
      if (dut_state[k][TRIB_STATE_W-1 -: TRIB_DURATION_W] != TRIB_DURATION_W'(full_duration_ref)) misses++;
      if (short_state[k][TRIB_STATE_W-1 -: TRIB_DURATION_W] != TRIB_DURATION_W'(short_duration_ref)) misses++;
    end
    for (int j = 0; j < 4; j++) begin
      for (int k = 0; k < 3; k++) begin
        if (!trib_matches(trib_record(dut_state, k, j), full_ref[j])) misses++;
        if (!trib_matches(trib_record(short_state, k, j), short_ref[j])) misses++;
        if (!cont_matches(cont_record(cont_state, k, j), cont_ref[j])) misses++;
      end
      if (dut_cm[j] != 9'(full_ref[j].cm) || dut_frac[j] != 3'(full_ref[j].frac)) misses++;
      if (short_cm[j] != 9'(short_ref[j].cm) || short_frac[j] != 3'(short_ref[j].frac)) misses++;
      if (cont_cm[j] != 9'(cont_ref[j].cm) || cont_frac[j] != 3'(cont_ref[j].frac)) misses++;
    end
    return misses;
  endfunction

  // largest target change of loop 0 in one update, checked against the slew window
  function automatic longint target_of(input logic [2:0][TRIB_STATE_W-1:0] state, input int j);
    trib_record_t record;
    record = trib_record(state, 0, j);
    return longint'(record.target);
  endfunction

  // store of loop 0 fed at a fixed rate and drained by the announced counts
  typedef struct {
    int ramp_updates;
    int drain_updates;
    real lowest;
    bit underrun;
    longint step_max;
  } drain_t;

  task automatic drain(input real excess, input longint rate_count, output drain_t result);
    real level, delivered;
    int previous_cm;
    bit drained;
    longint earlier;
    level = real'(SETPOINT) + excess;
    delivered = real'(rate_count) * 1000.0 / 65536.0 / 32.0;
    previous_cm = 94;
    drained = 1'b0;
    result.ramp_updates = -1;
    result.drain_updates = -1;
    result.lowest = level;
    result.underrun = 1'b0;
    result.step_max = 0;
    for (int j = 0; j < 4; j++) rate[j] = 18'(rate_count);
    for (int n = 0; n < 600; n++) begin
      for (int j = 0; j < 4; j++) fill[j] = 11'(int'($floor(level)));
      earlier = target_of(dut_state, 0);
      update();
      if (target_of(dut_state, 0) - earlier > result.step_max) result.step_max = target_of(dut_state, 0) - earlier;
      if (earlier - target_of(dut_state, 0) > result.step_max) result.step_max = earlier - target_of(dut_state, 0);
      if (result.ramp_updates < 0 && dut_cm[0] >= 9'((FULL_WORDS - 8) / 4)) result.ramp_updates = n + 1;
      level += delivered - real'(previous_cm);
      previous_cm = int'(dut_cm[0]);
      if (level < 0.0) begin
        result.underrun = 1'b1;
        level = 0.0;
      end
      if (!drained && level <= real'(SETPOINT) + 0.5) begin
        drained = 1'b1;
        result.drain_updates = n + 1;
      end
      if (drained && level < result.lowest) result.lowest = level;
    end
  endtask

  function automatic bit contains(input string text, input string part);
    for (int i = 0; i + part.len() <= text.len(); i++)
      if (text.substr(i, i + part.len() - 1) == part) return 1'b1;
    return 1'b0;
  endfunction

  int unsigned upset_ids[$];

  initial begin
    trib_record_t record;
    trib_record_t held_before;
    longint earlier;
    int misses;
    int negative_misses;
    longint step_max;
    drain_t designed, slow;
    real spare, bound;

    nominal_inputs();
    #1;
    for (int unsigned id = 0; id < tmr_inject_pkg::count(); id++)
      if (contains(tmr_inject_pkg::names[id], "loop_tb.dut.") || contains(tmr_inject_pkg::names[id], "loop_tb.cont."))
        upset_ids.push_back(id);
    report("registry lists the engine registers and copies", upset_ids.size() >= 50,
           $sformatf("%0d registers", upset_ids.size()));

    // a constant fill error moves the voted count on the first update
    restart();
    reference_reset();
    for (int j = 0; j < 4; j++) fill[j] = 11'(SETPOINT + 40);
    earlier = target_of(dut_state, 0);
    update();
    reference_step(longint'(kp));
    record = trib_record(dut_state, 0, 0);
    report("voted target and Cm move on the first update",
           record.target != 25'(earlier) && reference_misses() == 0,
           $sformatf("target %0d to %0d, Cm %0d.%0d/8", earlier, record.target, dut_cm[0], dut_frac[0]));
    report("commit within the update budget", missing_done == 0 && latency_max <= LATENCY,
           $sformatf("done %0d cycles after start", latency_max));

    // four loops per engine against four reference loops
    misses = 0;
    for (int n = 0; n < 600; n++) begin
      random_inputs(n >= 200);
      update();
      reference_step(longint'(kp));
      misses += reference_misses();
    end
    report("every loop and copy equals the reference over 600 updates", misses == 0,
           $sformatf("%0d mismatching records", misses));

    // the measured rate and duration reach the count through their filters
    restart();
    reference_reset();
    nominal_inputs();
    for (int j = 0; j < 4; j++) begin
      rate[j] = 18'((3 << 16) + 3 * 2048);
      short_rate[j] = 18'((3 << 12) + 3 * 128);
    end
    duration = 16'd1010;
    short_duration = 16'd364;
    misses = 0;
    repeat (64) begin
      update();
      reference_step(longint'(kp));
      misses += reference_misses();
    end
    record = trib_record(dut_state, 0, 0);
    report("filtered rate and duration raise the word target", misses == 0
           && longint'(record.target) > longint'(target_nominal(FULL_WORDS)) + 3000,
           $sformatf("target %0d against nominal %0d, %0d mismatching records", record.target,
                     target_nominal(FULL_WORDS), misses));

    // the comparison sees a gain one count off
    kp = kp ^ 18'h1;
    slew = 16'hFFFF;
    for (int j = 0; j < 4; j++) begin
      fill[j] = 11'(SETPOINT + 7);
      short_fill[j] = 11'(SETPOINT + 7);
    end
    hold = '0;
    short_hold = '0;
    update();
    reference_step(longint'(18'(kp ^ 18'h1)));
    negative_misses = reference_misses();
    report("negative case: reference comparison sees kp off by one", negative_misses > 0,
           $sformatf("%0d mismatching records", negative_misses));

    // first update after reset and after hold stays in the slew window
    restart();
    reference_reset();
    nominal_inputs();
    for (int j = 0; j < 4; j++) begin
      fill[j] = 11'(SETPOINT + 600);
      short_fill[j] = 11'(SETPOINT + 600);
    end
    update();
    reference_step(longint'(kp));
    step_max = target_of(dut_state, 0) - longint'(target_nominal(FULL_WORDS));
    if (target_of(short_state, 0) - longint'(target_nominal(SHORT_WORDS)) > step_max)
      step_max = target_of(short_state, 0) - longint'(target_nominal(SHORT_WORDS));
    report("first update after reset within the slew window", step_max > 0 && step_max <= longint'(slew) * 256
           && reference_misses() == 0, $sformatf("target moved %0d, window %0d", step_max, longint'(slew) * 256));

    for (int j = 0; j < 4; j++) begin
      fill[j] = 11'(SETPOINT);
      short_fill[j] = 11'(SETPOINT);
    end
    repeat (20) begin
      update();
      reference_step(longint'(kp));
    end
    held_before = trib_record(dut_state, 0, 0);
    hold = '1;
    short_hold = '1;
    repeat (3) begin
      update();
      reference_step(longint'(kp));
    end
    record = trib_record(dut_state, 0, 0);
    report("hold announces zero and keeps the loop state",
           dut_cm == '0 && dut_frac == '0 && record.integral == held_before.integral
           && record.target == held_before.target && record.residue == held_before.residue
           && record.rate == held_before.rate,
           $sformatf("Cm %0d, target %0d kept as %0d", dut_cm[0], held_before.target, record.target));
    hold = '0;
    short_hold = '0;
    for (int j = 0; j < 4; j++) begin
      fill[j] = 11'(SETPOINT - 40);
      short_fill[j] = 11'(SETPOINT - 40);
    end
    earlier = target_of(dut_state, 0);
    update();
    reference_step(longint'(kp));
    step_max = earlier - target_of(dut_state, 0);
    report("first update after hold within the slew window",
           step_max > 0 && step_max <= longint'(slew) * 256 && reference_misses() == 0,
           $sformatf("target moved %0d, window %0d", -step_max, longint'(slew) * 256));

    // the same check sees a window 32 times too wide
    restart();
    nominal_inputs();
    slew = 16'(32 * int'(TRIB_SLEW));
    for (int j = 0; j < 4; j++) fill[j] = 11'(SETPOINT + 600);
    update();
    step_max = target_of(dut_state, 0) - longint'(target_nominal(FULL_WORDS));
    report("negative case: slew check sees a window of 32 words", step_max > longint'(TRIB_SLEW) * 256,
           $sformatf("target moved %0d against %0d", step_max, longint'(TRIB_SLEW) * 256));

    // drain of 928 words after an outage, at the fastest tributary
    spare = real'((FULL_WORDS - 8) / 4) - 196632.0 * 1000.0 / 65536.0 / 32.0;
    bound = 928.0 / spare + spare / (real'(TRIB_SLEW) / 256.0);
    restart();
    nominal_inputs();
    drain(928.0, 196632, designed);
    $display("drain at slew %0d: ramp %0d updates, drained after %0d (bound %0.1f), lowest fill %0.2f, largest step %0d",
             TRIB_SLEW, designed.ramp_updates, designed.drain_updates, bound, designed.lowest, designed.step_max);
    report("drain ramps within the slew limit", designed.step_max <= longint'(TRIB_SLEW) * 256
           && designed.ramp_updates > 0 && designed.ramp_updates <= int'($ceil(spare)) + 1,
           $sformatf("ramp to the slot in %0d updates", designed.ramp_updates));
    report("drain time within the derived bound", designed.drain_updates > 0
           && real'(designed.drain_updates) <= bound + 25.0,
           $sformatf("%0d updates against %0.1f plus 25 for settling", designed.drain_updates, bound));
    report("reversal costs less than the setpoint", !designed.underrun && designed.lowest > 0.0,
           $sformatf("lowest fill %0.2f words", designed.lowest));

    restart();
    nominal_inputs();
    slew = 16'd16;
    drain(928.0, 196632, slow);
    $display("drain at slew 16: ramp %0d updates, drained after %0d, lowest fill %0.2f, underrun %0d",
             slow.ramp_updates, slow.drain_updates, slow.lowest, slow.underrun);
    report("negative case: a slew of 1/16 word empties the store on the reversal", slow.underrun,
           $sformatf("lowest fill %0.2f words", slow.lowest));

    // an upset in every engine register and copy at every cycle of an update
    restart();
    nominal_inputs();
    kp = TRIB_KP;
    begin
      int unsigned count_before;
      count_before = tmr_inject_pkg::applied;
      armed = 0;
      twin_mismatches = 0;
      expect_flags = 1'b1;
      // An upset in a record holds until the next commit, so one clean update separates the
      // registers and no two copies are wrong together.
      foreach (upset_ids[i]) begin
        for (int offset = 0; offset <= LATENCY; offset++) begin
          random_inputs(1'b0);
          update(offset, upset_ids[i]);
        end
        random_inputs(1'b0);
        update();
      end
      expect_flags = 1'b0;
      repeat (4) update();
      misses = 0;
      for (int k = 0; k < 3; k++)
        if (dut_state[k] != twin_state[k] || cont_state[k] != cont_twin_state[k]) misses++;
      report("upsets during the passes leave the outputs and state equal to the twin",
             twin_mismatches == 0 && misses == 0,
             $sformatf("%0d mismatching cycles, first at %0.3f us, %0d copies differ", twin_mismatches,
                       first_mismatch / 1000.0, misses));
      report("every upset applied", armed > 0 && tmr_inject_pkg::applied - count_before == armed,
             $sformatf("%0d of %0d", tmr_inject_pkg::applied - count_before, armed));
    end
    // record and step upsets between updates
    begin
      string engines [2];
      string labels [2];
      int found;
      engines = '{"dut", "cont"};
      labels = '{"tributary", "container"};
      found = 0;
      for (int e = 0; e < 2; e++)
        for (int k = 0; k < 3; k++) begin
          record_ids[e][k] = registry_id($sformatf("loop_tb.%0s.copy[%0d].loop_copy.records", engines[e], k));
          step_ids[e][k] = registry_id($sformatf("loop_tb.%0s.copy[%0d].loop_copy.step_reg", engines[e], k));
          if (record_ids[e][k] >= 0 && step_ids[e][k] >= 0) found++;
        end
      report("registry lists the record and step registers of every copy", found == 6,
             $sformatf("%0d of 6 copies", found));

      for (int e = 0; e < 2; e++) begin
        int trials, held_count, masked_count, restored_count, landed_count, cleared_count, width, after_misses;
        bit held, masked, restored, landed, cleared;
        trials = 0;
        held_count = 0;
        masked_count = 0;
        restored_count = 0;
        if (found == 6) begin
          width = tmr_inject_pkg::widths[record_ids[e][0]];

          // one bit from each of 15 equal slices of the register
          for (int k = 0; k < 3; k++)
            for (int slice = 0; slice < 15; slice++) begin
              record_upset(e == 1, 3'(1 << k), (slice * width + $urandom % width) / 15, held, masked, restored);
              trials++;
              held_count += held;
              masked_count += masked;
              restored_count += restored;
            end
        end
        report($sformatf("%0s record upsets between updates stay in their copy until the commit", labels[e]),
               trials > 0 && held_count == trials, $sformatf("%0d of %0d", held_count, trials));
        report($sformatf("%0s record upsets leave Cm, frac, done and the vote equal to the twin", labels[e]),
               trials > 0 && masked_count == trials, $sformatf("%0d of %0d", masked_count, trials));
        report($sformatf("%0s copies equal the twin after the commit that follows a record upset", labels[e]),
               trials > 0 && restored_count == trials, $sformatf("%0d of %0d", restored_count, trials));

        trials = 0;
        landed_count = 0;
        cleared_count = 0;
        twin_mismatches = 0;
        after_misses = 0;
        if (found == 6) begin
          for (int k = 0; k < 3; k++)
            for (int b = 0; b < tmr_inject_pkg::widths[step_ids[e][k]]; b++) begin
              step_upset(e == 1, k, b, landed, cleared);
              trials++;
              landed_count += landed;
              cleared_count += cleared;
            end
          random_inputs(1'b0);
          update();
          after_misses = $countones(copies_differing(e == 1));
        end
        report($sformatf("%0s step upsets between updates are gone on the next clock", labels[e]),
               trials > 0 && landed_count == trials && cleared_count == trials && twin_mismatches == 0
               && after_misses == 0,
               $sformatf("%0d of %0d seen, %0d cleared, %0d mismatching cycles, %0d copies differ after an update",
                         landed_count, trials, cleared_count, twin_mismatches, after_misses));

        // the same bit in two copies outvotes the third
        held = 1'b0;
        masked = 1'b0;
        restored = 1'b0;
        if (found == 6)
          record_upset(e == 1, 3'b011, $urandom % width, held, masked, restored);
        report($sformatf("negative case: record check sees one bit upset in two %0s copies", labels[e]),
               found == 6 && held && !(masked && restored),
               $sformatf("vote off the twin on %0d cycles, outputs on %0d, copies after the commit on %0d",
                         vote_misses, twin_mismatches, commit_misses));
        restart();
      end
    end

    report("no voter disagreement outside upsets", stray_flags == 0, $sformatf("%0d cycles", stray_flags));

    // the twin comparison sees two copies cleared together
    twin_mismatches = 0;
    for (int j = 0; j < 4; j++) fill[j] = 11'(SETPOINT + 20);
    repeat (4) update();
    @(posedge clk);
    #0.1;
    rst = 3'b011;
    @(posedge clk);
    #0.1;
    rst = '0;
    repeat (2) update();
    report("negative case: twin comparison sees two copies cleared", twin_mismatches > 0,
           $sformatf("%0d mismatching cycles", twin_mismatches));

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "loop test failed");
    $finish;
  end

endmodule
