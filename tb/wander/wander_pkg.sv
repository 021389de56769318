`timescale 1ns/1fs

package wander_pkg;

  localparam int OUTER_WORDS = corvina_pkg::OUTER_WORDS_FULL;
  localparam int CONT_WORDS = corvina_pkg::CONT_WORDS_FULL;
  localparam int OUTER_POS = (OUTER_WORDS - corvina_pkg::OUTER_OH) / corvina_pkg::N_CONT;
  localparam int SLOT_POS = (CONT_WORDS - corvina_pkg::CONT_OH) / 4;
  localparam int SETPOINT = corvina_pkg::STORE_SETPOINT;
  localparam longint STORE_DEPTH = longint'(corvina_pkg::STORE_DEPTH);
  localparam int GATE_LOG2 = 16;
  localparam int PREFETCH = 16;
  localparam real TICK_NS = 20.0;
  localparam real CORE_NS = 1000.0 / 93.75;
  localparam real TRIB_BPS = 150.0e6;
  localparam int OUTER_TICKS = (OUTER_WORDS * 8 + 7) / 15;

  // loop arithmetic
  localparam longint RATE_NOMINAL = 3 << GATE_LOG2;
  localparam longint DURATION_NOMINAL = CONT_WORDS * 5 / 2;
  localparam longint TARGET_MAX = longint'(SLOT_POS) << 16;
  localparam longint LIMIT_HIGH = (64'sd1 << 24) - 1;
  localparam longint LIMIT_LOW = -(64'sd1 << 24);
  localparam longint TARGET_NOMINAL = longint'(CONT_WORDS) * 15360;
  localparam longint WINDOW = 2;
  localparam int FINE_P_SHIFT = 6;
  localparam int FINE_I_SHIFT = 11;

  // feed-forward filters, as in the engine
  localparam int RATE_FILTER_LOG2 = loop_pkg::RATE_FILTER_LOG2;
  localparam int RATE_FRACTION = loop_pkg::RATE_FRACTION;
  localparam int DURATION_FILTER_LOG2 = loop_pkg::DURATION_FILTER_LOG2;
  localparam int DURATION_FRACTION = loop_pkg::DURATION_FRACTION;
  localparam int DURATION_PRODUCT = loop_pkg::DURATION_PRODUCT;

  typedef struct {
    longint fill;
    longint fill_bits;
    bit     fill_exact;
    bit     feed_nominal;
    bit     feed_unfiltered;
    int     rate_log2;
    int     duration_log2;
    longint rate;
    bit     rate_valid;
    longint duration;
    bit     hold;
    longint kp;
    longint ki;
    longint slew;
  } loop_input_t;

  typedef struct {
    longint integral;
    longint target;
    longint residue;
    longint rate_last;
    longint rate_filter;
    longint duration_filter;
    bit     primed;
    int     cm;
    int     frac;
  } loop_state_t;

  function automatic longint saturate(longint value);
    if (value > LIMIT_HIGH) return LIMIT_HIGH;
    if (value < LIMIT_LOW) return LIMIT_LOW;
    return value;
  endfunction

  function automatic loop_state_t loop_reset(bit engine_rule, int rate_log2 = RATE_FILTER_LOG2,
                                             int duration_log2 = DURATION_FILTER_LOG2);
    loop_state_t state;
    state.integral = 0;
    state.target = engine_rule ? TARGET_NOMINAL : 0;
    state.residue = 0;
    state.rate_last = RATE_NOMINAL;
    state.rate_filter = RATE_NOMINAL << rate_log2;
    state.duration_filter = DURATION_NOMINAL << (duration_log2 + DURATION_FRACTION - DURATION_FILTER_LOG2);
    state.primed = 1'b0;
    state.cm = 0;
    state.frac = 0;
    return state;
  endfunction

  // The engine rule feeds forward the filtered rate times the filtered duration, lowers the gains
  // within WINDOW words of the setpoint and limits every update to the slew window. The earlier
  // loop feeds forward the measured rate and duration, and opens the window to the whole slot on
  // the first update after a reset or a hold.
  function automatic loop_state_t loop_update(bit engine_rule, loop_input_t in, loop_state_t state);
    longint rate, duration, error, feed, proportional, integral, target, upper, lower, sum;
    longint error_bits, inner, beyond;
    longint rate_fraction, duration_fraction, rate_whole, duration_fine;
    bit     high, low, rate_ok, duration_ok;
    loop_state_t next;

    next = state;

    if (!in.rate_valid)
      rate = engine_rule ? state.rate_last : RATE_NOMINAL;
    else
      rate = in.rate;
    rate_ok = rate >= RATE_NOMINAL - RATE_NOMINAL / 16 && rate <= RATE_NOMINAL + RATE_NOMINAL / 16;
    duration = in.duration;
    duration_ok = duration >= DURATION_NOMINAL - DURATION_NOMINAL / 4
                  && duration <= DURATION_NOMINAL + DURATION_NOMINAL / 4;
    next.rate_last = engine_rule ? rate : (rate_ok ? rate : RATE_NOMINAL);
    if (!rate_ok) rate = RATE_NOMINAL;
    if (!duration_ok) duration = DURATION_NOMINAL;

    // The duration filter belongs to the engine and runs whatever the hold of the loop. Either
    // filter keeps its value on an input outside its window.
    rate_fraction = in.rate_log2;
    duration_fraction = in.duration_log2 + DURATION_FRACTION - DURATION_FILTER_LOG2;
    if (engine_rule && duration_ok)
      next.duration_filter = state.duration_filter
                             + (((in.duration << duration_fraction) - state.duration_filter) >>> in.duration_log2);
    if (engine_rule && rate_ok && !in.hold)
      next.rate_filter = state.rate_filter + (((rate << rate_fraction) - state.rate_filter) >>> in.rate_log2);

    if (in.hold) begin
      next.primed = 1'b0;
      next.cm = 0;
      next.frac = 0;
      return next;
    end

    error = in.fill - longint'(SETPOINT);
    feed = (rate * duration) >>> (GATE_LOG2 - 11);
    if (feed > LIMIT_HIGH) feed = LIMIT_HIGH;
    proportional = saturate(in.kp * error);
    integral = saturate(state.integral + saturate(in.ki * error));

    // error in 1/32 words, which equals the engine for a whole-word fill
    if (engine_rule) begin
      error_bits = in.fill_exact ? in.fill_bits - 32 * longint'(SETPOINT) : 32 * error;
      inner = error_bits > 32 * WINDOW ? 32 * WINDOW : (error_bits < -32 * WINDOW ? -32 * WINDOW : error_bits);
      beyond = error_bits - inner;
      rate_whole = next.rate_filter >>> rate_fraction;
      duration_fine = next.duration_filter >>> (duration_fraction - DURATION_PRODUCT);
      if (in.feed_nominal)
        feed = TARGET_NOMINAL;
      else if (!in.feed_unfiltered)
        feed = (rate_whole * duration_fine) >>> (GATE_LOG2 + DURATION_PRODUCT - 11);
      if (feed > LIMIT_HIGH) feed = LIMIT_HIGH;
      proportional = saturate(((in.kp * beyond) >>> 5) + ((in.kp * inner) >>> (5 + FINE_P_SHIFT)));
      integral = saturate(state.integral + saturate(((in.ki * beyond) >>> 5) + ((in.ki * inner) >>> (5 + FINE_I_SHIFT))));
      if (in.fill_exact) error = error_bits;
    end
    target = feed + proportional + integral;

    upper = state.target + in.slew * 256;
    lower = state.target - in.slew * 256;
    if (upper > TARGET_MAX || (!engine_rule && !state.primed)) upper = TARGET_MAX;
    if (lower < 0 || (!engine_rule && !state.primed)) lower = 0;
    high = target > upper;
    low = target < lower;
    if (high) target = upper;
    if (low) target = lower;

    // no integration while the limit works against the error
    if (!((high && error > 0) || (low && error < 0))) next.integral = integral;
    next.target = target;
    sum = target + state.residue;
    next.residue = sum & 64'hFFFF;
    next.cm = int'(sum >>> 16);
    next.frac = int'((sum >>> 13) & 7);
    next.primed = 1'b1;
    return next;
  endfunction

  // tributary clock, offset against true time, optionally drifting between two limits
  class tributary;
    real offset_ppm;
    real slope;
    real limit;
    real start_position;
    real step_ns;
    real step_ppm;

    function new(real offset, real drift_ppm_per_ms, real limit_ppm, real step_at_ns = -1.0, real step = 0.0);
      offset_ppm = offset;
      step_ns = step_at_ns;
      step_ppm = step;
      slope = (drift_ppm_per_ms < 0.0 ? -drift_ppm_per_ms : drift_ppm_per_ms) * 1.0e-6;
      limit = limit_ppm;
      start_position = drift_ppm_per_ms >= 0.0 ? offset + limit : 3.0 * limit - offset;
    endfunction

    // integral of the triangle over one unfolded coordinate
    function real folded_integral(real position);
      real period;
      real x;
      period = 4.0 * limit;
      x = position - period * $floor(position / period);
      if (x <= 2.0 * limit) return x * x / 2.0 - limit * x;
      return 3.0 * limit * x - x * x / 2.0 - 4.0 * limit * limit;
    endfunction

    function real ppm_at(real time_ns);
      real x;
      real period;
      if (slope == 0.0) return offset_ppm;
      period = 4.0 * limit;
      x = start_position + slope * time_ns;
      x = x - period * $floor(x / period);
      return x <= 2.0 * limit ? x - limit : 3.0 * limit - x;
    endfunction

    function real bits_at(real time_ns);
      real ppm_ns;
      if (slope == 0.0)
        ppm_ns = offset_ppm * time_ns;
      else
        ppm_ns = (folded_integral(start_position + slope * time_ns) - folded_integral(start_position)) / slope;
      if (step_ns >= 0.0 && time_ns > step_ns) ppm_ns += step_ppm * (time_ns - step_ns);
      return TRIB_BPS * 1.0e-9 * (time_ns + 1.0e-6 * ppm_ns);
    endfunction
  endclass

  // outer frames and the container words they carry, in true time
  typedef struct {
    real    start;
    real    core_ns;
    longint first_word;
    longint words;
  } outer_frame_t;

  class outer_map;
    real osc_ppm;
    real ref_ppm;
    real tick_phase;
    real idle_from;
    real idle_to;
    outer_frame_t frames[$];
    int  announced;
    int  pending;
    int  last_duration;
    int  residue;
    bit  resume;
    longint idle_frames;

    function new(real osc, real term_ref, real loss_at_ns, real payload_at_ns);
      osc_ppm = osc;
      ref_ppm = term_ref;
      tick_phase = 0.37;
      idle_from = loss_at_ns;
      idle_to = payload_at_ns;
      announced = 0;
      pending = 0;
      last_duration = OUTER_TICKS;
      residue = 0;
      resume = 1'b0;
      idle_frames = 0;
    endfunction

    function longint local_ticks(real time_ns);
      return longint'($floor(time_ns * (1.0 + osc_ppm * 1.0e-6) / TICK_NS + tick_phase));
    endfunction

    function bit idle_at(real time_ns);
      return time_ns >= idle_from && time_ns < idle_to;
    endfunction

    // core follows term_ref, and runs on the local oscillator while the link is idle in holdover
    function void extend();
      outer_frame_t frame;
      int  m;
      int  duration;
      bit  idle;
      bit  hold;
      bit  take;
      int  count;

      m = frames.size();
      if (m == 0) begin
        frame.start = 0.0;
        frame.first_word = 0;
      end else begin
        frame.start = frames[m - 1].start + OUTER_WORDS * frames[m - 1].core_ns;
        frame.first_word = frames[m - 1].first_word + frames[m - 1].words;
      end
      idle = m == 0 || idle_at(frame.start);
      frame.core_ns = CORE_NS / (1.0 + (idle_at(frame.start) ? osc_ppm : ref_ppm) * 1.0e-6);
      frame.words = idle ? 0 : longint'(announced);
      if (idle) idle_frames++;

      // container loop at word F - 64, announced in the next frame
      duration = m == 0 ? 0 : int'(local_ticks(frame.start) - local_ticks(frames[m - 1].start));
      hold = idle || m == 0;
      take = duration >= OUTER_TICKS - OUTER_TICKS / 16 && duration <= OUTER_TICKS + OUTER_TICKS / 16
             && !hold && !resume;
      count = 2 * (take ? duration : last_duration) + residue;
      announced = pending;
      pending = count / 5 > OUTER_POS ? OUTER_POS : count / 5;
      if (!hold) residue = count % 5;
      if (take) last_duration = duration;
      resume = hold;
      frames.push_back(frame);
    endfunction

    // true time at which container 0 word number `word` is popped, and when it reaches the far end
    function void word_time(longint word, output real pop_ns, output real far_ns);
      int low;
      int high;
      int middle;
      int j;
      int position;
      int index;

      while (frames.size() == 0 || frames[$].first_word + frames[$].words <= word) extend();
      low = 0;
      high = frames.size() - 1;
      while (low < high) begin
        middle = (low + high + 1) / 2;
        if (frames[middle].first_word <= word) low = middle;
        else high = middle - 1;
      end
      while (frames[low].words == 0 || frames[low].first_word + frames[low].words <= word) low++;

      j = int'(word - frames[low].first_word) + 1;
      position = int'((longint'(j) * OUTER_POS + frames[low].words - 1) / frames[low].words);
      index = corvina_pkg::OUTER_OH + corvina_pkg::N_CONT * (position - 1);
      pop_ns = frames[low].start + index * frames[low].core_ns;
      far_ns = frames[low].start + (index / corvina_pkg::N_LANE) * corvina_pkg::N_LANE * frames[low].core_ns;
    endfunction
  endclass

endpackage
