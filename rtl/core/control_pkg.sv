package control_pkg;

  // Counter widths are fixed at the full-size frames, so one layout serves both frame sizes.
  localparam int WALKER_IW = 9;
  localparam int FRAMER_IW = 11;
  localparam int N_TIMER = corvina_pkg::N_CONT + 1;
  localparam int OUTER_TIMER = corvina_pkg::N_CONT;

  // container prefetch buffer
  localparam int PREFETCH_DEPTH = 16;
  localparam int PREFETCH_PW = $clog2(PREFETCH_DEPTH) + 1;

  // walker state, low bits first
  localparam int WALKER_START = 0;
  localparam int WALKER_WRAP = WALKER_START + 1;
  localparam int WALKER_ACC = WALKER_WRAP + 4;
  localparam int WALKER_GAP = WALKER_ACC + 36;
  localparam int WALKER_CM = WALKER_GAP + 36;
  localparam int WALKER_NEXT_JC = WALKER_CM + 36;
  localparam int WALKER_DONE_SEEN = WALKER_NEXT_JC + 64;
  localparam int WALKER_DONE_IN = WALKER_DONE_SEEN + 4;
  localparam int WALKER_COUNT = WALKER_DONE_IN + 1;
  localparam int WALKER_INDEX = WALKER_COUNT + 12;
  localparam int WALKER_W = WALKER_INDEX + WALKER_IW;

  // framer state
  localparam int FRAMER_FLAGS = 0;
  localparam int FRAMER_STATE = FRAMER_FLAGS + 9;
  localparam int FRAMER_ACC = FRAMER_STATE + 2;
  localparam int FRAMER_STOPPED = FRAMER_ACC + 36;
  localparam int FRAMER_RING = FRAMER_STOPPED + 1;
  localparam int FRAMER_ANNOUNCED = FRAMER_RING + 36;
  localparam int FRAMER_LATCHED = FRAMER_ANNOUNCED + 48;
  localparam int FRAMER_SCRAMBLER = FRAMER_LATCHED + 48;
  localparam int FRAMER_MULTIFRAME = FRAMER_SCRAMBLER + 31;
  localparam int FRAMER_LANE = FRAMER_MULTIFRAME + 12;
  localparam int FRAMER_INDEX = FRAMER_LANE + 3;
  localparam int FRAMER_W = FRAMER_INDEX + FRAMER_IW;

  // framer flag bits
  localparam int FLAG_BIP_LOW = 0;
  localparam int FLAG_BIP_HIGH = 1;
  localparam int FLAG_STAT = 2;
  localparam int FLAG_JC = 3;
  localparam int FLAG_AW = 4;
  localparam int FLAG_GEAR_VALID = 5;
  localparam int FLAG_VALID_STAGE = 6;
  localparam int FLAG_LOOP_START = 7;
  localparam int FLAG_DATA_SLOT = 8;

  // frame timer state
  localparam int TIMER_STARTS = 0;
  localparam int TIMER_DURATION = TIMER_STARTS + 2;
  localparam int TIMER_LONG = TIMER_DURATION + 16;
  localparam int TIMER_LAST = TIMER_LONG + 1;
  localparam int TIMER_W = TIMER_LAST + 20;

  // configuration shadow
  localparam int SHADOW_ENABLE = 0;
  localparam int SHADOW_SLEW = SHADOW_ENABLE + 16;
  localparam int SHADOW_KI = SHADOW_SLEW + 16;
  localparam int SHADOW_KP = SHADOW_KI + 18;
  localparam int SHADOW_W = SHADOW_KP + 18;

endpackage
