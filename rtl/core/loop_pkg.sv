package loop_pkg;

  // tributary loop defaults
  // Gains are in 2^-16 words per word of fill error and the slew is in 1/256 words per update.
  localparam logic [17:0] TRIB_KP = 18'd16384;
  localparam logic [17:0] TRIB_KI = 18'd2048;
  localparam logic [15:0] TRIB_SLEW = 16'd256;

  // feed-forward filters
  // Each is an exponential average over 2^LOG2 updates of the deviation from nominal. The duration
  // keeps ten guard bits below its step so that the rounding of the shift leaves a bias under
  // 2^-10 ticks, and the multiplier reads it to DURATION_PRODUCT fraction bits.
  localparam int RATE_FILTER_LOG2 = 12;
  localparam int RATE_FRACTION = RATE_FILTER_LOG2;
  localparam int DURATION_FILTER_LOG2 = 10;
  localparam int DURATION_FRACTION = DURATION_FILTER_LOG2 + 10;
  localparam int DURATION_PRODUCT = 7;
  localparam int TRIB_RATE_W = 15 + RATE_FRACTION;
  localparam int TRIB_DURATION_W = 10 + DURATION_FRACTION;

  // update step, {pass, offset}
  // Pass 0 holds idle, latch, commit and done. Passes 1 to 3 run copies 0 to 2, and the issue
  // at offset o reaches staging at offset o + STAGE_DELAY.
  localparam int STEP_W = 6;
  localparam logic [5:0] STEP_IDLE = 6'h00;
  localparam logic [5:0] STEP_LATCH = 6'h01;
  localparam logic [5:0] STEP_COMMIT = 6'h02;
  localparam logic [5:0] STEP_DONE = 6'h03;

  localparam logic [3:0] TRIB_STAGE_DELAY = 4'd7;
  localparam logic [3:0] CONT_STAGE_DELAY = 4'd3;
  localparam logic [3:0] TRIB_PASS_LAST = TRIB_STAGE_DELAY + 4'd3;
  localparam logic [3:0] CONT_PASS_LAST = CONT_STAGE_DELAY + 4'd3;

  function automatic logic [5:0] step_after(input logic [5:0] step, input logic start,
                                            input logic [3:0] pass_last);
    if (step[5:4] == 2'd0)
      case (step[3:0])
        STEP_IDLE[3:0]: return start ? STEP_LATCH : STEP_IDLE;
        STEP_LATCH[3:0]: return 6'h10;
        STEP_COMMIT[3:0]: return STEP_DONE;
        default: return STEP_IDLE;
      endcase
    if (step[3:0] < pass_last)
      return step + 6'd1;
    if (step[5:4] == 2'd3)
      return STEP_COMMIT;
    return {step[5:4] + 2'd1, 4'h0};
  endfunction

  // the issue made delay cycles before this step
  function automatic logic issue_valid(input logic [5:0] step, input logic [3:0] delay);
    logic [3:0] offset;
    offset = step[3:0] - delay;
    return step[5:4] != 2'd0 && step[3:0] >= delay && offset < 4'd4;
  endfunction

  function automatic logic [1:0] issue_loop(input logic [1:0] offset, input logic [1:0] delay);
    return offset - delay;
  endfunction

  // tributary loop state
  typedef struct packed {
    logic [TRIB_RATE_W-1:0] rate;
    logic [24:0] integral;
    logic [24:0] target;
    logic [15:0] residue;
    logic [8:0]  cm;
    logic [2:0]  frac;
  } trib_record_t;

  localparam int TRIB_RECORD_W = $bits(trib_record_t);
  localparam int TRIB_STAGE_W = 4 * TRIB_RECORD_W + TRIB_DURATION_W;
  localparam int TRIB_STATE_W = TRIB_STAGE_W + STEP_W;

  // Tributary words in a container frame at its nominal 640 Mb/s, CONT_WORDS x 150/640, in
  // 2^-16 words. It is exact for every container size.
  function automatic logic [24:0] target_nominal(input int cont_words);
    return 25'(cont_words * 15360);
  endfunction

  function automatic logic [TRIB_STATE_W-1:0] trib_state_init(input int cont_words);
    trib_record_t record;
    record.rate = '0;
    record.integral = '0;
    record.target = target_nominal(cont_words);
    record.residue = '0;
    record.cm = '0;
    record.frac = '0;
    return {TRIB_DURATION_W'(0), record, record, record, record, STEP_IDLE};
  endfunction

  // container loop state
  typedef struct packed {
    logic [15:0] last;
    logic [2:0]  residue;
    logic        resume;
    logic [8:0]  cm;
    logic [2:0]  frac;
  } cont_record_t;

  localparam int CONT_RECORD_W = $bits(cont_record_t);
  localparam int CONT_STAGE_W = 4 * CONT_RECORD_W;
  localparam int CONT_STATE_W = CONT_STAGE_W + STEP_W;

  // outer frame at 640 Mb/s per container, rounded, in 20 ns ticks
  function automatic logic [15:0] outer_duration_nominal(input int outer_pos);
    return 16'(((4 * outer_pos + corvina_pkg::OUTER_OH) * 8 + 7) / 15);
  endfunction

  function automatic logic [CONT_STATE_W-1:0] cont_state_init(input int outer_pos);
    cont_record_t record;
    record.last = outer_duration_nominal(outer_pos);
    record.residue = '0;
    record.resume = 1'b0;
    record.cm = '0;
    record.frac = '0;
    return {record, record, record, record, STEP_IDLE};
  endfunction

endpackage
