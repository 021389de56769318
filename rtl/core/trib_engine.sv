module trib_engine #(
  parameter int CONT_WORDS = 400,
  parameter int RATE_GATE_LOG2 = 16
) (
  input  logic                                    clk,
  input  logic [2:0][loop_pkg::TRIB_STATE_W-1:0]  state_all,
  input  logic [2:0][3:0][10:0]                   fill,
  input  logic [2:0][3:0][17:0]                   rate,
  input  logic [2:0][3:0]                         hold,
  input  logic [2:0][15:0]                        duration,
  input  logic [2:0][17:0]                        kp,
  input  logic [2:0][17:0]                        ki,
  input  logic [2:0][15:0]                        slew,
  output logic [2:0][loop_pkg::TRIB_STAGE_W-1:0]  staging
);

  import loop_pkg::*;

  localparam int SLOT_POS = (CONT_WORDS - corvina_pkg::CONT_OH) / 4;

  // A rate outside 1/16 of nominal or a duration outside 1/4 of the container frame at 640 Mb/s
  // (timer not yet valid, or a frame stretched by idle) leaves its filter unchanged.
  localparam int RATE_NOMINAL_INT = 3 << RATE_GATE_LOG2;
  localparam logic [17:0] RATE_NOMINAL = 18'(RATE_NOMINAL_INT);
  localparam logic [17:0] RATE_LOW = 18'(RATE_NOMINAL_INT - RATE_NOMINAL_INT / 16);
  localparam logic [17:0] RATE_HIGH = 18'(RATE_NOMINAL_INT + RATE_NOMINAL_INT / 16);
  localparam int DURATION_NOMINAL_INT = CONT_WORDS * 5 / 2;
  localparam logic [15:0] DURATION_NOMINAL = 16'(DURATION_NOMINAL_INT);
  localparam logic [15:0] DURATION_LOW = 16'(DURATION_NOMINAL_INT - DURATION_NOMINAL_INT / 4);
  localparam logic [15:0] DURATION_HIGH = 16'(DURATION_NOMINAL_INT + DURATION_NOMINAL_INT / 4);
  localparam int DURATION_W = 11 + DURATION_PRODUCT;
  localparam logic [DURATION_W-1:0] DURATION_BASE = DURATION_W'(DURATION_NOMINAL_INT) << DURATION_PRODUCT;

  // feed-forward in 2^-16 words, rate x duration x 2^11 / 2^RATE_GATE_LOG2
  localparam int FEED_SHIFT = RATE_GATE_LOG2 + DURATION_PRODUCT - 11;

  // Within WINDOW words of the setpoint the gains drop to kp / 2^FINE_P_SHIFT and
  // ki / 2^FINE_I_SHIFT, so the whole-word fill dither is not passed to the link.
  localparam int WINDOW = 2;
  localparam int FINE_P_SHIFT = 6;
  localparam int FINE_I_SHIFT = 11;

  // the multipliers see the error offset by 2048 so that both operands are unsigned
  localparam logic [11:0] ERROR_OFFSET = 12'(2048 - corvina_pkg::STORE_SETPOINT);
  localparam logic [10:0] SETPOINT = 11'(corvina_pkg::STORE_SETPOINT);
  localparam logic [10:0] WINDOW_HIGH = SETPOINT + 11'(WINDOW);
  localparam logic [10:0] WINDOW_LOW = SETPOINT - 11'(WINDOW);
  localparam logic [26:0] TARGET_MAX = 27'(SLOT_POS) << 16;

  function automatic logic [24:0] clip25(input logic [30:0] value);
    if (value[30] && !(&value[29:24]))
      return 25'h100_0000;
    if (!value[30] && (|value[29:24]))
      return 25'h0FF_FFFF;
    return value[24:0];
  endfunction

  // gain times the inner error, which is at most WINDOW = 2 in magnitude
  function automatic logic [19:0] gain_times(input logic [17:0] gain, input logic [1:0] magnitude);
    case (magnitude)
      2'd1: return {2'b00, gain};
      2'd2: return {1'b0, gain, 1'b0};
      default: return '0;
    endcase
  endfunction

  // record without its rate filter, which is staged apart
  typedef struct packed {
    logic [24:0] integral;
    logic [24:0] target;
    logic [15:0] residue;
    logic [8:0]  cm;
    logic [2:0]  frac;
  } result_t;

  // voted state
  // Every pass reads the voted records, so a pass rewrites its copy from the vote at the commit
  // and an upset in one copy's records does not outlast the next update.
  logic [5:0] step;
  logic [4*TRIB_RECORD_W-1:0] records;
  logic [TRIB_DURATION_W-1:0] state_duration;
  result_t result;

  tmr_majority #(.W(STEP_W)) step_vote (
    .a(state_all[0][STEP_W-1:0]), .b(state_all[1][STEP_W-1:0]), .c(state_all[2][STEP_W-1:0]), .y(step)
  );

  tmr_majority #(.W(TRIB_STAGE_W)) record_vote (
    .a(state_all[0][TRIB_STATE_W-1:STEP_W]), .b(state_all[1][TRIB_STATE_W-1:STEP_W]),
    .c(state_all[2][TRIB_STATE_W-1:STEP_W]), .y({state_duration, records})
  );

  // snapshot, one copy per pass
  typedef struct packed {
    logic [15:0] duration;
    logic [17:0] kp;
    logic [17:0] ki;
    logic [15:0] slew;
    logic [43:0] fill;
    logic [71:0] rate;
    logic [3:0]  hold;
  } snapshot_t;

  logic [15:0] snap_duration [3];
  logic [71:0] snap_rate [3];
  logic [17:0] snap_kp [3];
  logic [17:0] snap_ki [3];
  logic [15:0] snap_slew [3];
  logic [43:0] snap_fill [3];
  logic [3:0]  snap_hold [3];
  logic [TRIB_RATE_W-1:0] rate_filter;
  logic [TRIB_DURATION_W-1:0] duration_filter;

  for (genvar k = 0; k < 3; k++) begin : copy
    logic [5:0] own_step;
    logic latch_en, issue_en, filter_en, own_pass;
    logic [1:0] issue_index, filter_index;
    assign latch_en = own_step == STEP_LATCH;
    assign own_pass = own_step[5:4] == 2'(k + 1);
    assign issue_en = issue_valid(own_step, TRIB_STAGE_DELAY);
    assign issue_index = issue_loop(own_step[1:0], 2'(TRIB_STAGE_DELAY));
    assign filter_en = issue_valid(own_step, 4'd2);
    assign filter_index = issue_loop(own_step[1:0], 2'd2);
    snapshot_t snapshot;

    assign own_step = state_all[k][STEP_W-1:0];

    // Copy k latches and writes staging on its own step, so that a fault in one decode reaches
    // one copy only.
    loop_reg #(.W($bits(snapshot_t))) snapshot_reg (
      .clk(clk), .en(latch_en),
      .d({duration[k], kp[k], ki[k], slew[k], fill[k], rate[k], hold[k]}),
      .q(snapshot)
    );

    assign snap_duration[k] = snapshot.duration;
    assign snap_rate[k] = snapshot.rate;
    assign snap_kp[k] = snapshot.kp;
    assign snap_ki[k] = snapshot.ki;
    assign snap_slew[k] = snapshot.slew;
    assign snap_fill[k] = snapshot.fill;
    assign snap_hold[k] = snapshot.hold;

    // The filters leave the pipeline at stage 2 and are staged there, every loop of a pass
    // carrying the same duration.
    for (genvar j = 0; j < 4; j++) begin : loop
      loop_reg #(.W(TRIB_RECORD_W - TRIB_RATE_W)) staging_reg (
        .clk(clk), .en(issue_en && own_pass && issue_index == 2'(j)),
        .d(result), .q(staging[k][TRIB_RECORD_W*j +: TRIB_RECORD_W-TRIB_RATE_W])
      );

      loop_reg #(.W(TRIB_RATE_W)) rate_staging (
        .clk(clk), .en(filter_en && own_pass && filter_index == 2'(j)),
        .d(rate_filter), .q(staging[k][TRIB_RECORD_W*j + TRIB_RECORD_W-TRIB_RATE_W +: TRIB_RATE_W])
      );
    end

    loop_reg #(.W(TRIB_DURATION_W)) duration_staging (
      .clk(clk), .en(filter_en && own_pass && filter_index == 2'd0),
      .d(duration_filter), .q(staging[k][4*TRIB_RECORD_W +: TRIB_DURATION_W])
    );
  end

  // issue
  // The selects are registered from the next step, because the mapper copies a select that is
  // decoded in front of a wide multiplexer into every bit of it.
  typedef struct packed {
    logic [1:0] pass;
    logic [1:0] loop0;
    logic [1:0] loop1;
    logic [1:0] loop2;
    logic [1:0] loop6;
  } select_t;

  select_t select_d, select;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [5:0] step_next;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [1:0] pass, loop0, loop1, loop2, loop6;

  assign step_next = step_after(step, 1'b0, TRIB_PASS_LAST);

  always_comb begin
    select_d.pass = step_next[5:4] - 2'd1;
    select_d.loop0 = issue_loop(step_next[1:0], 2'(0));
    select_d.loop1 = issue_loop(step_next[1:0], 2'(1));
    select_d.loop2 = issue_loop(step_next[1:0], 2'(2));
    select_d.loop6 = issue_loop(step_next[1:0], 2'(6));
  end

  loop_reg #(.W($bits(select_t))) select_reg (.clk(clk), .en(1'b1), .d(select_d), .q(select));

  assign pass = select.pass;
  assign loop0 = select.loop0;
  assign loop1 = select.loop1;
  assign loop2 = select.loop2;
  assign loop6 = select.loop6;

  typedef struct packed {
    logic [10:0] fill;
    logic        hold;
    logic [17:0] rate;
    logic [TRIB_RATE_W-1:0] rate_filter;
    logic [15:0] duration;
    logic [TRIB_DURATION_W-1:0] duration_filter;
    logic [17:0] kp;
    logic [17:0] ki;
  } stage1_t;

  stage1_t s1_d, s1;

  // each read takes one field of the record
  /* verilator lint_off UNUSEDSIGNAL */
  trib_record_t issued0, issued1, issued2, issued6;
  /* verilator lint_on UNUSEDSIGNAL */

  assign issued0 = records[TRIB_RECORD_W*loop0 +: TRIB_RECORD_W];
  assign issued1 = records[TRIB_RECORD_W*loop1 +: TRIB_RECORD_W];
  assign issued2 = records[TRIB_RECORD_W*loop2 +: TRIB_RECORD_W];
  assign issued6 = records[TRIB_RECORD_W*loop6 +: TRIB_RECORD_W];

  always_comb begin
    s1_d.fill = snap_fill[pass][11*loop0 +: 11];
    s1_d.hold = snap_hold[pass][loop0];
    s1_d.rate = snap_rate[pass][18*loop0 +: 18];
    s1_d.rate_filter = issued0.rate;
    s1_d.duration = snap_duration[pass];
    s1_d.duration_filter = state_duration;
    s1_d.kp = snap_kp[pass];
    s1_d.ki = snap_ki[pass];
  end

  loop_reg #(.W($bits(stage1_t))) stage1 (.clk(clk), .en(1'b1), .d(s1_d), .q(s1));

  // filters, error split into the part inside the window and the part beyond it, slew inputs
  // A held loop keeps its rate filter. The duration filter belongs to the engine and runs
  // whatever the hold.
  typedef struct packed {
    logic [TRIB_RATE_W-1:0] rate_filter;
    logic [TRIB_DURATION_W-1:0] duration_filter;
    logic [11:0] error;
    logic        inner_negative;
    logic [1:0]  inner;
    logic        above;
    logic        below;
    logic        hold;
    logic [17:0] kp;
    logic [17:0] ki;
    logic [24:0] target;
    logic [15:0] slew;
  } stage2_t;

  stage2_t s2_d, s2;
  logic [1:0] inner_high, inner_low;
  logic rate_ok, duration_ok;
  logic [TRIB_RATE_W:0] rate_step;
  logic [TRIB_DURATION_W:0] duration_step;

  assign rate_ok = s1.rate >= RATE_LOW && s1.rate <= RATE_HIGH;
  assign duration_ok = s1.duration >= DURATION_LOW && s1.duration <= DURATION_HIGH;
  assign rate_step = (TRIB_RATE_W + 1)'($signed({1'b0, s1.rate} - {1'b0, RATE_NOMINAL}) <<< RATE_FRACTION)
                   - {s1.rate_filter[TRIB_RATE_W-1], s1.rate_filter};
  assign duration_step = (TRIB_DURATION_W + 1)'($signed({1'b0, s1.duration} - {1'b0, DURATION_NOMINAL})
                                                <<< DURATION_FRACTION)
                       - {s1.duration_filter[TRIB_DURATION_W-1], s1.duration_filter};

  assign inner_high = s1.fill > WINDOW_HIGH ? 2'(WINDOW) : 2'(s1.fill - SETPOINT);
  assign inner_low = s1.fill < WINDOW_LOW ? 2'(WINDOW) : 2'(SETPOINT - s1.fill);

  always_comb begin
    s2_d.rate_filter = s1.rate_filter;
    if (rate_ok && !s1.hold)
      s2_d.rate_filter = s1.rate_filter + TRIB_RATE_W'($signed(rate_step) >>> RATE_FILTER_LOG2);
    s2_d.duration_filter = s1.duration_filter;
    if (duration_ok)
      s2_d.duration_filter = s1.duration_filter + TRIB_DURATION_W'($signed(duration_step) >>> DURATION_FILTER_LOG2);
    s2_d.inner_negative = s1.fill < SETPOINT;
    s2_d.inner = s1.fill < SETPOINT ? inner_low : inner_high;
    s2_d.error = s1.fill < SETPOINT ? {1'b0, s1.fill} + ERROR_OFFSET + 12'(inner_low)
                                    : {1'b0, s1.fill} + ERROR_OFFSET - 12'(inner_high);
    s2_d.above = s1.fill > SETPOINT;
    s2_d.below = s1.fill < SETPOINT;
    s2_d.hold = s1.hold;
    s2_d.kp = s1.kp;
    s2_d.ki = s1.ki;
    s2_d.target = issued1.target;
    s2_d.slew = snap_slew[pass];
  end

  loop_reg #(.W($bits(stage2_t))) stage2 (.clk(clk), .en(1'b1), .d(s2_d), .q(s2));

  assign rate_filter = s2.rate_filter;
  assign duration_filter = s2.duration_filter;

  // products, feed-forward operands and the slew window
  typedef struct packed {
    logic [17:0] rate;
    logic [DURATION_W-1:0] duration;
    logic [29:0] prop;
    logic [29:0] integ;
    logic [20:0] fine_p;
    logic [20:0] fine_i;
    logic [17:0] kp;
    logic [17:0] ki;
    logic [26:0] high;
    logic [26:0] low;
    logic        above;
    logic        below;
    logic        hold;
    logic [24:0] target;
    logic [24:0] integral;
  } stage3_t;

  stage3_t s3_d, s3;

  always_comb begin
    s3_d.rate = RATE_NOMINAL + 18'($signed(s2.rate_filter) >>> RATE_FRACTION);
    s3_d.duration = DURATION_BASE
                  + DURATION_W'($signed(s2.duration_filter) >>> (DURATION_FRACTION - DURATION_PRODUCT));
    s3_d.prop = s2.kp * s2.error;
    s3_d.integ = s2.ki * s2.error;
    s3_d.fine_p = s2.inner_negative ? -{1'b0, gain_times(s2.kp, s2.inner)} : {1'b0, gain_times(s2.kp, s2.inner)};
    s3_d.fine_i = s2.inner_negative ? -{1'b0, gain_times(s2.ki, s2.inner)} : {1'b0, gain_times(s2.ki, s2.inner)};
    s3_d.kp = s2.kp;
    s3_d.ki = s2.ki;
    s3_d.high = {2'b00, s2.target} + {3'b000, s2.slew, 8'h00};
    s3_d.low = {2'b00, s2.target} - {3'b000, s2.slew, 8'h00};
    s3_d.above = s2.above;
    s3_d.below = s2.below;
    s3_d.hold = s2.hold;
    s3_d.target = s2.target;
    s3_d.integral = issued2.integral;
  end

  loop_reg #(.W($bits(stage3_t))) stage3 (.clk(clk), .en(1'b1), .d(s3_d), .q(s3));

  // feed-forward product, remove the error offset, add the inner terms, limit the window to the slot
  // Within the rate and duration windows the feed-forward stays below 1.33 times nominal, so it
  // needs no limit.
  typedef struct packed {
    logic [23:0] feed;
    logic [24:0] prop;
    logic [24:0] integ;
    logic [26:0] upper;
    logic [26:0] lower;
    logic        above;
    logic        below;
    logic        hold;
    logic [24:0] target;
    logic [24:0] integral;
  } stage4_t;

  stage4_t s4_d, s4;
  logic [30:0] fine_p_scaled, fine_i_scaled;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [DURATION_W+17:0] feed_product;
  /* verilator lint_on UNUSEDSIGNAL */

  assign feed_product = s3.rate * s3.duration;

  assign fine_p_scaled = 31'($signed(s3.fine_p) >>> FINE_P_SHIFT);
  assign fine_i_scaled = 31'($signed(s3.fine_i) >>> FINE_I_SHIFT);

  always_comb begin
    s4_d.feed = feed_product[FEED_SHIFT +: 24];
    s4_d.prop = clip25({1'b0, s3.prop} - {2'b00, s3.kp, 11'h000} + fine_p_scaled);
    s4_d.integ = clip25({1'b0, s3.integ} - {2'b00, s3.ki, 11'h000} + fine_i_scaled);
    s4_d.upper = $signed(s3.high) > $signed(TARGET_MAX) ? TARGET_MAX : s3.high;
    s4_d.lower = s3.low[26] ? '0 : s3.low;
    s4_d.above = s3.above;
    s4_d.below = s3.below;
    s4_d.hold = s3.hold;
    s4_d.target = s3.target;
    s4_d.integral = s3.integral;
  end

  loop_reg #(.W($bits(stage4_t))) stage4 (.clk(clk), .en(1'b1), .d(s4_d), .q(s4));

  // integrator and partial sum
  typedef struct packed {
    logic [26:0] partial;
    logic [24:0] integral_new;
    logic [26:0] upper;
    logic [26:0] lower;
    logic        above;
    logic        below;
    logic        hold;
    logic [24:0] target;
    logic [24:0] integral;
  } stage5_t;

  stage5_t s5_d, s5;
  logic [25:0] integral_sum;

  assign integral_sum = {s4.integral[24], s4.integral} + {s4.integ[24], s4.integ};

  always_comb begin
    s5_d.partial = {3'b000, s4.feed} + {{2{s4.prop[24]}}, s4.prop};
    s5_d.integral_new = clip25({{5{integral_sum[25]}}, integral_sum});
    s5_d.upper = s4.upper;
    s5_d.lower = s4.lower;
    s5_d.above = s4.above;
    s5_d.below = s4.below;
    s5_d.hold = s4.hold;
    s5_d.target = s4.target;
    s5_d.integral = s4.integral;
  end

  loop_reg #(.W($bits(stage5_t))) stage5 (.clk(clk), .en(1'b1), .d(s5_d), .q(s5));

  // sum
  typedef struct packed {
    logic [26:0] target_raw;
    logic [24:0] integral_new;
    logic [26:0] upper;
    logic [26:0] lower;
    logic        above;
    logic        below;
    logic        hold;
    logic [24:0] target;
    logic [24:0] integral;
  } stage6_t;

  stage6_t s6_d, s6;

  always_comb begin
    s6_d.target_raw = s5.partial + {{2{s5.integral_new[24]}}, s5.integral_new};
    s6_d.integral_new = s5.integral_new;
    s6_d.upper = s5.upper;
    s6_d.lower = s5.lower;
    s6_d.above = s5.above;
    s6_d.below = s5.below;
    s6_d.hold = s5.hold;
    s6_d.target = s5.target;
    s6_d.integral = s5.integral;
  end

  loop_reg #(.W($bits(stage6_t))) stage6 (.clk(clk), .en(1'b1), .d(s6_d), .q(s6));

  // limit
  typedef struct packed {
    logic [24:0] target_new;
    logic        keep;
    logic [24:0] integral_new;
    logic        hold;
    logic [24:0] target;
    logic [24:0] integral;
    logic [15:0] residue;
  } stage7_t;

  // The integrator keeps its old value while the output is limited in the direction the error
  // pushes, to avoid windup, and a held loop keeps all its state.
  stage7_t s7_d, s7;
  logic high, low;

  assign high = $signed(s6.target_raw) > $signed(s6.upper);
  assign low = $signed(s6.target_raw) < $signed(s6.lower);

  always_comb begin
    if (high)
      s7_d.target_new = s6.upper[24:0];
    else if (low)
      s7_d.target_new = s6.lower[24:0];
    else
      s7_d.target_new = s6.target_raw[24:0];
    s7_d.keep = s6.hold || (high && s6.above) || (low && s6.below);
    s7_d.integral_new = s6.integral_new;
    s7_d.hold = s6.hold;
    s7_d.target = s6.target;
    s7_d.integral = s6.integral;
    s7_d.residue = issued6.residue;
  end

  loop_reg #(.W($bits(stage7_t))) stage7 (.clk(clk), .en(1'b1), .d(s7_d), .q(s7));

  // sigma-delta and result
  // A held loop announces no data.
  logic [24:0] sum;

  assign sum = s7.target_new + {9'h000, s7.residue};

  always_comb begin
    result.integral = s7.keep ? s7.integral : s7.integral_new;
    if (s7.hold) begin
      result.target = s7.target;
      result.residue = s7.residue;
      result.cm = '0;
      result.frac = '0;
    end else begin
      result.target = s7.target_new;
      result.residue = sum[15:0];
      result.cm = sum[24:16];
      result.frac = sum[15:13];
    end
  end

endmodule
