module framer_control #(
  parameter int OUTER_WORDS = 1520
) (
  input  logic                                  clk,
  input  logic                                  rst,
  input  logic [2:0][control_pkg::FRAMER_W-1:0] framer_all,
  output logic [control_pkg::FRAMER_W-1:0]      framer_own,
  input  logic [3:0][8:0]                       cm_next,
  input  logic [3:0][2:0]                       frac_next,
  input  logic [3:0]                            loop_done,
  input  logic                                  idle_request,
  input  logic                                  holdover,
  input  logic                                  gear_ready,
  output logic                                  loop_start
);

  import control_pkg::*;
  import corvina_pkg::OUTER_OH;
  import corvina_pkg::SCR_SEED;
  import corvina_pkg::scr_next;

  localparam int IW = FRAMER_IW;
  localparam int POSITIONS = (OUTER_WORDS - OUTER_OH) / 4;
  localparam logic [IW-1:0] LAST_WORD = IW'(OUTER_WORDS - 1);
  localparam logic [IW-1:0] LOOP_ARM_WORD = IW'(OUTER_WORDS - 65);

  if (OUTER_WORDS > 2 ** IW) begin : too_long
    $error("outer frame longer than the framer index");
  end

  // fields of the three copies
  logic [2:0][IW-1:0]  index_all;
  logic [2:0][2:0]     lane_all;
  logic [2:0][11:0]    multiframe_all;
  logic [2:0][30:0]    scrambler_all;
  logic [2:0][47:0]    latched_all, announced_all;
  logic [2:0][35:0]    ring_all, accumulator_all;
  logic [2:0][1:0]     state_all;
  logic [2:0]          stopped_all;
  logic [2:0][8:0]     flags_all;

  for (genvar k = 0; k < 3; k++) begin : fields
    assign index_all[k] = framer_all[k][FRAMER_INDEX +: IW];
    assign lane_all[k] = framer_all[k][FRAMER_LANE +: 3];
    assign multiframe_all[k] = framer_all[k][FRAMER_MULTIFRAME +: 12];
    assign scrambler_all[k] = framer_all[k][FRAMER_SCRAMBLER +: 31];
    assign latched_all[k] = framer_all[k][FRAMER_LATCHED +: 48];
    assign announced_all[k] = framer_all[k][FRAMER_ANNOUNCED +: 48];
    assign ring_all[k] = framer_all[k][FRAMER_RING +: 36];
    assign accumulator_all[k] = framer_all[k][FRAMER_ACC +: 36];
    assign state_all[k] = framer_all[k][FRAMER_STATE +: 2];
    assign stopped_all[k] = framer_all[k][FRAMER_STOPPED];
    assign flags_all[k] = framer_all[k][FRAMER_FLAGS +: 9];
  end

  // word and lane counters
  logic [IW-1:0] word_index, index_next;
  logic [2:0]    lane, lane_next;
  logic [11:0]   multiframe, multiframe_next;
  logic          frame_end, payload_next;

  assign frame_end = word_index == LAST_WORD;
  assign index_next = frame_end ? '0 : word_index + 1'b1;
  assign payload_next = word_index >= IW'(OUTER_OH - 1) && !frame_end;
  assign lane_next = lane == 3'd4 ? 3'd0 : lane + 3'd1;
  assign multiframe_next = frame_end ? multiframe + 12'd1 : multiframe;

  tmr_slice #(.W(IW)) index_reg (
    .clk(clk), .rst(rst), .copies(index_all), .d(index_next),
    .own(framer_own[FRAMER_INDEX +: IW]), .q(word_index)
  );

  tmr_slice #(.W(3)) lane_reg (
    .clk(clk), .rst(rst), .copies(lane_all), .d(lane_next),
    .own(framer_own[FRAMER_LANE +: 3]), .q(lane)
  );

  tmr_slice #(.W(12)) multiframe_reg (
    .clk(clk), .rst(rst), .copies(multiframe_all), .d(multiframe_next),
    .own(framer_own[FRAMER_MULTIFRAME +: 12]), .q(multiframe)
  );

  // scrambler state of the current word
  logic [30:0] scrambler, scrambler_next;

  assign scrambler_next = frame_end ? SCR_SEED : scr_next(scrambler);

  tmr_slice #(.W(31), .INIT(SCR_SEED)) scrambler_reg (
    .clk(clk), .rst(rst), .copies(scrambler_all), .d(scrambler_next),
    .own(framer_own[FRAMER_SCRAMBLER +: 31]), .q(scrambler)
  );

  // justification counts
  // A Cm above the server area is clamped to it, because the sigma-delta rule
  // only holds for Cm no larger than the number of positions.
  logic [3:0][11:0] cm_latched, cm_announced, cm_latched_next, cm_announced_next;
  logic [3:0][8:0]  cm_ring, cm_ring_next;
  logic [3:0][8:0]  accumulator, accumulator_next;

  for (genvar c = 0; c < 4; c++) begin : latch
    assign cm_latched_next[c] = !loop_done[c] ? cm_latched[c]
      : {(cm_next[c] > 9'(POSITIONS)) ? 9'(POSITIONS) : cm_next[c], frac_next[c]};
  end

  assign cm_announced_next = frame_end ? cm_latched : cm_announced;

  tmr_slice #(.W(48)) latched_reg (
    .clk(clk), .rst(rst), .copies(latched_all), .d(cm_latched_next),
    .own(framer_own[FRAMER_LATCHED +: 48]), .q(cm_latched)
  );

  tmr_slice #(.W(48)) announced_reg (
    .clk(clk), .rst(rst), .copies(announced_all), .d(cm_announced_next),
    .own(framer_own[FRAMER_ANNOUNCED +: 48]), .q(cm_announced)
  );

  // ring entry 0 belongs to the container of the next word, which is
  // (word_index + 1) mod 4 because the payload starts at a multiple of 4
  assign cm_ring_next = frame_end
    ? {cm_announced[0][11:3], cm_announced[3][11:3], cm_announced[2][11:3], cm_announced[1][11:3]}
    : {cm_ring[0], cm_ring[3], cm_ring[2], cm_ring[1]};

  tmr_slice #(.W(36)) cm_ring_reg (
    .clk(clk), .rst(rst), .copies(ring_all), .d(cm_ring_next),
    .own(framer_own[FRAMER_RING +: 36]), .q(cm_ring)
  );

  // sigma-delta decision for the next word
  logic [9:0] sum;
  logic       slot;

  assign sum = {1'b0, accumulator[0]} + {1'b0, cm_ring[0]};
  assign slot = sum >= 10'(POSITIONS);
  assign accumulator_next = payload_next
    ? {slot ? 9'(sum - 10'(POSITIONS)) : sum[8:0], accumulator[3], accumulator[2], accumulator[1]}
    : '0;

  tmr_slice #(.W(36)) accumulator_reg (
    .clk(clk), .rst(rst), .copies(accumulator_all), .d(accumulator_next),
    .own(framer_own[FRAMER_ACC +: 36]), .q(accumulator)
  );

  // gearbox stop within the frame
  // The frame after one in which the gearbox was not ready at any word is idle, because the
  // overhead that announced its Cm may not have reached the lanes.
  logic stopped, stopped_next;

  assign stopped_next = ~frame_end & (stopped | ~gear_ready);

  tmr_slice #(.W(1)) stopped_reg (
    .clk(clk), .rst(rst), .copies(stopped_all), .d(stopped_next),
    .own(framer_own[FRAMER_STOPPED]), .q(stopped)
  );

  // frame state, decided at word 0
  logic [1:0] state, state_next;

  assign state_next = frame_end ? {idle_request | stopped | ~gear_ready, holdover} : state;

  tmr_slice #(.W(2), .INIT(2'b10)) state_reg (
    .clk(clk), .rst(rst), .copies(state_all), .d(state_next),
    .own(framer_own[FRAMER_STATE +: 2]), .q(state)
  );

  // word class and strobes, all for the next word
  // The two valid stages follow the lane 4 word through the output pipeline.
  logic [8:0] flags, flags_next;

  assign flags_next[FLAG_DATA_SLOT] = payload_next & slot;
  assign flags_next[FLAG_LOOP_START] = word_index == LOOP_ARM_WORD;
  assign flags_next[FLAG_VALID_STAGE] = lane == 3'd4;
  assign flags_next[FLAG_GEAR_VALID] = flags[FLAG_VALID_STAGE];
  assign flags_next[FLAG_AW] = frame_end || word_index < IW'(4);
  assign flags_next[FLAG_JC] = word_index >= IW'(4) && word_index < IW'(10);
  assign flags_next[FLAG_STAT] = word_index >= IW'(10) && word_index < IW'(13);
  assign flags_next[FLAG_BIP_HIGH] = word_index == IW'(13);
  assign flags_next[FLAG_BIP_LOW] = word_index == IW'(14);

  tmr_slice #(.W(9), .INIT(9'(1 << FLAG_AW))) flags_reg (
    .clk(clk), .rst(rst), .copies(flags_all), .d(flags_next),
    .own(framer_own[FRAMER_FLAGS +: 9]), .q(flags)
  );

  assign loop_start = flags[FLAG_LOOP_START];

endmodule
