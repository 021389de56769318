module cont_engine #(
  parameter int OUTER_POS = 376
) (
  input  logic                                    clk,
  input  logic [2:0][loop_pkg::CONT_STATE_W-1:0]  state_all,
  input  logic [2:0][15:0]                        duration,
  input  logic [2:0]                              hold,
  output logic [2:0][loop_pkg::CONT_STAGE_W-1:0]  staging
);

  import loop_pkg::*;

  // The container takes exactly 2/5 word per tick. The loop counts in fifths of a word and
  // divides by 5 with a reciprocal multiply, which is exact below 2^18.
  localparam logic [15:0] DURATION_NOMINAL = outer_duration_nominal(OUTER_POS);
  localparam logic [15:0] DURATION_LOW = DURATION_NOMINAL - DURATION_NOMINAL / 16;
  localparam logic [15:0] DURATION_HIGH = DURATION_NOMINAL + DURATION_NOMINAL / 16;
  localparam logic [15:0] RECIPROCAL = 16'd52429;
  localparam logic [15:0] CM_MAX = 16'(OUTER_POS);

  // voted state, which every pass reads
  logic [5:0] step;
  logic [CONT_STAGE_W-1:0] records;
  cont_record_t result;

  tmr_majority #(.W(STEP_W)) step_vote (
    .a(state_all[0][STEP_W-1:0]), .b(state_all[1][STEP_W-1:0]), .c(state_all[2][STEP_W-1:0]), .y(step)
  );

  tmr_majority #(.W(CONT_STAGE_W)) record_vote (
    .a(state_all[0][CONT_STATE_W-1:STEP_W]), .b(state_all[1][CONT_STATE_W-1:STEP_W]),
    .c(state_all[2][CONT_STATE_W-1:STEP_W]), .y(records)
  );

  // snapshot, one copy per pass
  logic [2:0][15:0] snap_duration;
  logic [2:0]       snap_hold;

  for (genvar k = 0; k < 3; k++) begin : copy
    logic [5:0] own_step;
    logic latch_en, issue_en;
    logic [1:0] issue_index;
    assign latch_en = own_step == STEP_LATCH;
    assign issue_en = issue_valid(own_step, CONT_STAGE_DELAY);
    assign issue_index = issue_loop(own_step[1:0], 2'(CONT_STAGE_DELAY));

    loop_reg #(.W(17)) snapshot_reg (
      .clk(clk), .en(latch_en),
      .d({hold[k], duration[k]}), .q({snap_hold[k], snap_duration[k]})
    );

    assign own_step = state_all[k][STEP_W-1:0];

    for (genvar j = 0; j < 4; j++) begin : loop
      loop_reg #(.W(CONT_RECORD_W)) staging_reg (
        .clk(clk), .en(issue_en && own_step[5:4] == 2'(k + 1)
            && issue_index == 2'(j)),
        .d(result), .q(staging[k][CONT_RECORD_W*j +: CONT_RECORD_W])
      );
    end
  end

  // issue
  // the selects are registered from the next step to keep the decode out of the multiplexers
  /* verilator lint_off UNUSEDSIGNAL */
  logic [5:0] step_next;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [1:0] pass, loop;

  assign step_next = step_after(step, 1'b0, CONT_PASS_LAST);

  loop_reg #(.W(4)) select_reg (
    .clk(clk), .en(1'b1), .d({step_next[5:4] - 2'd1, step_next[1:0]}), .q({pass, loop})
  );

  typedef struct packed {
    logic [15:0] duration;
    logic        take;
    logic        hold;
    logic [15:0] last;
    logic [2:0]  residue;
  } stage1_t;

  stage1_t s1_d, s1;

  /* verilator lint_off UNUSEDSIGNAL */
  cont_record_t issued;
  /* verilator lint_on UNUSEDSIGNAL */

  assign issued = records[CONT_RECORD_W*loop +: CONT_RECORD_W];

  // Idle and the first update after it use the last accepted duration, because the measured one
  // may span the idle time.
  logic [15:0] measured;
  logic ok;

  assign measured = snap_duration[pass];
  assign ok = measured >= DURATION_LOW && measured <= DURATION_HIGH;

  always_comb begin
    s1_d.duration = measured;
    s1_d.take = ok && !snap_hold[pass] && !issued.resume;
    s1_d.hold = snap_hold[pass];
    s1_d.last = issued.last;
    s1_d.residue = issued.residue;
  end

  loop_reg #(.W($bits(stage1_t))) stage1 (.clk(clk), .en(1'b1), .d(s1_d), .q(s1));

  // count in fifths of a word
  typedef struct packed {
    logic [17:0] count;
    logic [15:0] used;
    logic        hold;
    logic [2:0]  residue;
  } stage2_t;

  stage2_t s2_d, s2;
  logic [15:0] used;

  assign used = s1.take ? s1.duration : s1.last;

  always_comb begin
    s2_d.used = used;
    s2_d.count = {1'b0, used, 1'b0} + {15'h0000, s1.residue};
    s2_d.hold = s1.hold;
    s2_d.residue = s1.residue;
  end

  loop_reg #(.W($bits(stage2_t))) stage2 (.clk(clk), .en(1'b1), .d(s2_d), .q(s2));

  // divide by 5
  typedef struct packed {
    logic [15:0] quotient;
    logic [2:0]  count;
    logic [15:0] used;
    logic        hold;
    logic [2:0]  residue;
  } stage3_t;

  stage3_t s3_d, s3;

  always_comb begin
    s3_d.quotient = 16'((34'(s2.count) * 34'(RECIPROCAL)) >> 18);
    s3_d.count = s2.count[2:0];
    s3_d.used = s2.used;
    s3_d.hold = s2.hold;
    s3_d.residue = s2.residue;
  end

  loop_reg #(.W($bits(stage3_t))) stage3 (.clk(clk), .en(1'b1), .d(s3_d), .q(s3));

  // remainder in fifths, announced in eighths
  // While idle the output is still computed, so the last idle frame announces a usable count, but
  // the remainder does not advance.
  logic [2:0] five, remainder;

  assign five = {s3.quotient[0], 2'b00} + s3.quotient[2:0];
  assign remainder = s3.count - five;

  always_comb begin
    result.last = s3.used;
    result.residue = s3.hold ? s3.residue : remainder;
    result.resume = s3.hold;
    result.cm = s3.quotient > CM_MAX ? CM_MAX[8:0] : s3.quotient[8:0];
    case (remainder)
      3'd1: result.frac = 3'd1;
      3'd2: result.frac = 3'd3;
      3'd3: result.frac = 3'd4;
      3'd4: result.frac = 3'd6;
      default: result.frac = 3'd0;
    endcase
  end

endmodule
