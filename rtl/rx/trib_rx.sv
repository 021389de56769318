module trib_rx #(
  parameter int LOS_CYCLES = 256
) (
  input  logic              clk,
  input  logic [2:0]        rst,
  input  logic [3:0]        samples,
  output logic              word_valid,
  output logic [31:0]       word,
  output logic              los,
  output logic [2:0][1:0]   slip_toggle_copies,
  output logic              tmr_err
);

  // raw tmr copies are taken only where a value crosses into another domain
  /* verilator lint_off PINCONNECTEMPTY */

  localparam int LOS_WIDTH = $clog2(LOS_CYCLES + 1);

  // input samples
  logic [3:0] sample;
  logic       last;

  always_ff @(posedge clk) begin
    sample <= samples;
    last <= sample[3];
  end

  // transitions, edge[k] lies between sample k-1 and sample k
  logic [3:0] edge_at;
  assign edge_at = sample ^ {sample[2:0], last};

  // phase tracking
  // the score is one-hot over -3 to +3, so a phase moves on the fourth net vote in one
  // direction, which filters edge jitter. A late vote is an edge just before the sampled phase
  // and an early vote one just after it. Edges two or three samples away leave the score alone.
  localparam logic [6:0] SCORE_ZERO = 7'b0001000;
  logic [1:0] phase, phase_next;
  logic       wrap_early, wrap_early_next;
  logic       wrap_late, wrap_late_next;
  logic       moved;
  logic [6:0] score, score_next;
  logic       vote_early, vote_late, step_early, step_late, hit_early, hit_late;
  logic       vote_err, phase_err;

  tmr_reg #(.W(2)) votes (
    .clk(clk), .rst(rst), .en(1'b1),
    .d({edge_at[phase + 2'd1] && !edge_at[phase], edge_at[phase] && !edge_at[phase + 2'd1]}),
    .q({vote_early, vote_late}),
    .copies(),
    .err(vote_err)
  );

  // votes taken in the cycle of a move refer to the old phase and are dropped
  assign step_late = vote_late && !moved;
  assign step_early = vote_early && !moved;
  assign hit_late = step_late && score[6];
  assign hit_early = step_early && score[0];

  assign score_next = (hit_late || hit_early) ? SCORE_ZERO
                    : step_late ? {score[5:0], 1'b0}
                    : step_early ? {1'b0, score[6:1]} : score;
  assign phase_next = hit_late ? phase + 2'd1 : hit_early ? phase - 2'd1 : phase;
  assign wrap_late_next = hit_late && phase == 2'd3;
  assign wrap_early_next = hit_early && phase == 2'd0;

  tmr_reg #(.W(12), .INIT({5'd0, SCORE_ZERO})) phase_state (
    .clk(clk), .rst(rst), .en(1'b1),
    .d({phase_next, wrap_early_next, wrap_late_next, hit_late || hit_early, score_next}),
    .q({phase, wrap_early, wrap_late, moved, score}),
    .copies(),
    .err(phase_err)
  );

  // bit emission
  // a phase that wraps from 0 back to 3 has skipped the last sample of the previous cycle,
  // so that sample is sent first. A wrap from 3 to 0 sends nothing for one cycle.
  logic [1:0] bit_count, bit_count_next;
  logic       first_bit;
  logic       emit_err;

  assign bit_count_next = wrap_early ? 2'd2 : wrap_late ? 2'd0 : 2'd1;

  // the second bit of a pair is the sample that last holds in the following cycle
  always_ff @(posedge clk)
    first_bit <= wrap_early ? last : sample[phase];

  tmr_reg #(.W(2)) emitted (
    .clk(clk), .rst(rst), .en(1'b1), .d(bit_count_next), .q(bit_count),
    .copies(),
    .err(emit_err)
  );

  // word packing
  logic [4:0]  packed_count, packed_count_next;
  logic [5:0]  packed_total;
  logic [31:0] shift, shift_next;
  logic        word_done;
  logic        packer_err, valid_err;

  assign packed_total = {1'b0, packed_count} + {4'd0, bit_count};
  assign word_done = packed_total[5];
  assign packed_count_next = packed_total[4:0];

  assign shift_next = bit_count[1] ? {shift[29:0], first_bit, last}
                    : bit_count[0] ? {shift[30:0], first_bit} : shift;

  always_ff @(posedge clk) begin
    shift <= shift_next;
    if (word_done)
      word <= packed_total[0] ? {shift[30:0], first_bit} : shift_next;
  end

  tmr_reg #(.W(5)) packer_count (
    .clk(clk), .rst(rst), .en(1'b1), .d(packed_count_next), .q(packed_count),
    .copies(),
    .err(packer_err)
  );

  tmr_reg #(.W(1)) word_strobe (
    .clk(clk), .rst(rst), .en(1'b1), .d(word_done), .q(word_valid),
    .copies(),
    .err(valid_err)
  );

  // loss of signal
  logic [LOS_WIDTH-1:0] quiet, quiet_next;
  logic                 los_next;
  logic                 los_err;

  assign quiet_next = (|edge_at) ? '0 : los ? quiet : quiet + 1'b1;
  assign los_next = !(|edge_at) && (los || quiet == LOS_WIDTH'(LOS_CYCLES - 1));

  tmr_reg #(.W(LOS_WIDTH + 1)) los_state (
    .clk(clk), .rst(rst), .en(1'b1), .d({los_next, quiet_next}), .q({los, quiet}),
    .copies(),
    .err(los_err)
  );

  // slip toggles
  // The copies leave for core straight from these flip-flops, with no export stage, so that
  // the long wire to core is the crossing. They toggle on the registered wrap flags, a cycle
  // after the wrap, because the placer draws them towards core and the phase logic in front
  // of the wrap left no time for that wire.
  logic [1:0] slip_toggle;
  logic       toggle_err;

  tmr_reg #(.W(2)) slip_toggles (
    .clk(clk), .rst(rst), .en(1'b1), .d(slip_toggle ^ {wrap_early, wrap_late}),
    .q(slip_toggle), .copies(slip_toggle_copies), .err(toggle_err)
  );

`ifndef SYNTHESIS
  // core sees every change only while one toggle changes at most once in 10 rx cycles
  localparam int TOGGLE_SPACING = 10;
  logic [1:0] toggle_last;
  logic [1:0] toggle_changed;
  int         early_age, late_age;

  assign toggle_changed = slip_toggle ^ toggle_last;

  /* verilator lint_off SYNCASYNCNET */
  always @(posedge clk) begin
    toggle_last <= slip_toggle;
    if (rst[0]) begin
      early_age <= TOGGLE_SPACING;
      late_age <= TOGGLE_SPACING;
    end else begin
      if (toggle_changed[1] && early_age < TOGGLE_SPACING)
        $error("%m: early slip toggle changed %0d rx cycles after its last change", early_age);
      if (toggle_changed[0] && late_age < TOGGLE_SPACING)
        $error("%m: late slip toggle changed %0d rx cycles after its last change", late_age);
      early_age <= toggle_changed[1] ? 1 : early_age + int'(early_age < TOGGLE_SPACING);
      late_age <= toggle_changed[0] ? 1 : late_age + int'(late_age < TOGGLE_SPACING);
    end
  end
  /* verilator lint_on SYNCASYNCNET */
`endif

  // the flags are registered in two halves beside their voters, and an upset here raises the flag once
  logic [1:0] err_halves;

  always_ff @(posedge clk or posedge rst[0])
    if (rst[0])
      err_halves <= '0;
    else
      err_halves <= {vote_err | phase_err | emit_err, packer_err | valid_err | los_err | toggle_err};

  assign tmr_err = |err_halves;

  /* verilator lint_on PINCONNECTEMPTY */

endmodule
