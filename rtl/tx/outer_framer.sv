module outer_framer #(
  parameter int OUTER_WORDS = 1520
) (
  input  logic                                  clk,
  input  logic [2:0]                            rst,
  input  logic [2:0][control_pkg::FRAMER_W-1:0] framer_copies,
  input  logic [3:0]                            word_ready,
  output logic [3:0]                            word_pop,
  input  logic [3:0][31:0]                      word,
  output logic                                  loop_start,
  output logic                                  frame_idle,
  output logic [159:0]                          gear_data,
  output logic                                  gear_valid,
  output logic                                  underrun,
  output logic                                  tmr_err
);

  import control_pkg::*;
  import corvina_pkg::OUTER_FAS;
  import corvina_pkg::jc16;
  import corvina_pkg::stat16;
  import corvina_pkg::scr_word;
  import corvina_pkg::bip8;

  localparam int IW = FRAMER_IW;

  // every frame must hold whole gearbox entries and whole container rounds
  if (OUTER_WORDS % 20 != 0 || OUTER_WORDS < 120) begin : bad_length
    $error("outer frame length must be a multiple of 20 and at least 120 words");
  end

  // framer state, voted beside the word assembly
  // The fields that the word assembly reads are registered once per copy at the framer's
  // input, so each copy reaches its voter here from a register beside it and has a whole
  // cycle to cross from its control block. The framer therefore works one cycle behind the
  // control blocks. Its outputs (container pops, gearbox data and valid, the idle flag) move
  // together. Each stage resets to the value that the control blocks reset to.
  logic [2:0][IW-1:0] index_in, index_all;
  logic [2:0][11:0]   multiframe_in, multiframe_all;
  logic [2:0][30:0]   scrambler_in, scrambler_all;
  logic [2:0][47:0]   announced_in, announced_all;
  logic [2:0][1:0]    state_in, state_all;
  logic [2:0][8:0]    flags_in, flags_all;

  for (genvar k = 0; k < 3; k++) begin : fields
    assign index_in[k] = framer_copies[k][FRAMER_INDEX +: IW];
    assign multiframe_in[k] = framer_copies[k][FRAMER_MULTIFRAME +: 12];
    assign scrambler_in[k] = framer_copies[k][FRAMER_SCRAMBLER +: 31];
    assign announced_in[k] = framer_copies[k][FRAMER_ANNOUNCED +: 48];
    assign state_in[k] = framer_copies[k][FRAMER_STATE +: 2];
    assign flags_in[k] = framer_copies[k][FRAMER_FLAGS +: 9];
  end

  tmr_export #(.W(IW)) index_stage (.clk(clk), .rst(rst), .d(index_in), .q(index_all));
  tmr_export #(.W(12)) multiframe_stage (.clk(clk), .rst(rst), .d(multiframe_in), .q(multiframe_all));
  tmr_export #(.W(31), .INIT(corvina_pkg::SCR_SEED)) scrambler_stage (
    .clk(clk), .rst(rst), .d(scrambler_in), .q(scrambler_all)
  );
  tmr_export #(.W(48)) announced_stage (.clk(clk), .rst(rst), .d(announced_in), .q(announced_all));
  tmr_export #(.W(2), .INIT(2'b10)) state_stage (.clk(clk), .rst(rst), .d(state_in), .q(state_all));
  tmr_export #(.W(9), .INIT(9'(1 << FLAG_AW))) flags_stage (.clk(clk), .rst(rst), .d(flags_in), .q(flags_all));

  logic [IW-1:0]    word_index;
  logic [11:0]      multiframe;
  logic [30:0]      scrambler;
  logic [3:0][11:0] cm_announced;
  logic [8:0]       flags;
  logic [5:0]       err;
  logic             idle, holdover_flag;

  tmr_vote #(.W(IW)) index_vote (
    .a(index_all[0]), .b(index_all[1]), .c(index_all[2]), .y(word_index), .err(err[0])
  );

  tmr_vote #(.W(12)) multiframe_vote (
    .a(multiframe_all[0]), .b(multiframe_all[1]), .c(multiframe_all[2]), .y(multiframe), .err(err[1])
  );

  tmr_vote #(.W(31)) scrambler_vote (
    .a(scrambler_all[0]), .b(scrambler_all[1]), .c(scrambler_all[2]), .y(scrambler), .err(err[2])
  );

  tmr_vote #(.W(48)) announced_vote (
    .a(announced_all[0]), .b(announced_all[1]), .c(announced_all[2]), .y(cm_announced), .err(err[3])
  );

  tmr_vote #(.W(2)) state_vote (
    .a(state_all[0]), .b(state_all[1]), .c(state_all[2]), .y({idle, holdover_flag}), .err(err[4])
  );

  tmr_vote #(.W(9)) flags_vote (
    .a(flags_all[0]), .b(flags_all[1]), .c(flags_all[2]), .y(flags), .err(err[5])
  );

  // data_slot marks the current word as a data position
  logic data_slot, word_aw, word_jc, word_stat, word_bip_high, word_bip_low;

  assign data_slot = flags[FLAG_DATA_SLOT];
  assign word_aw = flags[FLAG_AW];
  assign word_jc = flags[FLAG_JC];
  assign word_stat = flags[FLAG_STAT];
  assign word_bip_high = flags[FLAG_BIP_HIGH];
  assign word_bip_low = flags[FLAG_BIP_LOW];
  assign loop_start = flags[FLAG_LOOP_START];
  assign frame_idle = idle;
  assign gear_valid = flags[FLAG_GEAR_VALID];

  // container pops
  logic [1:0] container;
  logic       take;

  assign container = word_index[1:0];
  // A payload frame pops at every position that the justification selects, also while the
  // gearbox is not ready and drops the word. The far end keeps frame lock through a short stop
  // and takes a word at each of these positions, so a skipped pop would shift the container.
  assign take = data_slot & ~idle;

  // The pop and the word leave out the container's ready flag. The multiplexer applies it to
  // the pop and holds a zero word while not ready, so the flag does not travel to the framer
  // and back in one cycle.
  always_comb
    for (int c = 0; c < 4; c++)
      word_pop[c] = take && container == 2'(c);

  // plain data from here on
  // An upset in these flops corrupts at most the word or the parity report it
  // travels with, so they are not triplicated.
  logic data_reset, data_reset_hold;

  assign data_reset = (rst[0] & rst[1]) | (rst[0] & rst[2]) | (rst[1] & rst[2]);

  // the domain reset is sampled as data here on purpose, as well as clearing the copies
  /* verilator lint_off SYNCASYNCNET */
  always_ff @(posedge clk)
    data_reset_hold <= data_reset;
  /* verilator lint_on SYNCASYNCNET */

`ifndef SYNTHESIS
  // the prefetch buffers must cover the wait for the loop commit
  always @(posedge clk)
    if (!data_reset && take && !word_ready[container])
      $error("outer_framer: container %0d had no word ready at a data position", container);

  // a container that is not ready must offer a zero word, which the word assembly takes as is
  always @(posedge clk)
    for (int c = 0; c < 4; c++)
      if (!data_reset && !data_reset_hold && !word_ready[c] && word[c] != '0)
        $error("outer_framer: container %0d offers a word while not ready", c);
`endif

  logic [3:0][15:0] jc_field;
  logic [39:0]      bip_ring, bip_prev;

  for (genvar c = 0; c < 4; c++) begin : jc
    always_ff @(posedge clk)
      jc_field[c] <= jc16(cm_announced[c][11:3], cm_announced[c][2:0]);
  end

  // word assembly
  logic [31:0] raw_word, raw_q, key_q, line_word;

  assign raw_word =
      word_aw       ? {OUTER_FAS, 4'(word_index), multiframe}
    : word_jc       ? (word_index[0] ? {jc_field[0], jc_field[1]} : {jc_field[2], jc_field[3]})
    : word_stat     ? {stat16(idle, holdover_flag), 16'h0000}
    : word_bip_high ? bip_prev[39:8]
    : word_bip_low  ? {bip_prev[7:0], 24'h000000}
    : take          ? word[container]
    :                 32'h0;

  always_ff @(posedge clk) begin
    raw_q <= raw_word;
    key_q <= word_aw ? '0 : scr_word(scrambler);
  end

  assign line_word = raw_q ^ key_q;

  // five words per gearbox entry, lane 0 ends up on top
  always_ff @(posedge clk)
    gear_data <= {gear_data[127:0], line_word};

  // lane parity
  // The ring turns every word, so its head always holds the lane of the word
  // in hand, and word 0 of a frame is there when word_index reads 1.
  always_ff @(posedge clk)
    if (data_reset || data_reset_hold) begin
      bip_ring <= '0;
      bip_prev <= '0;
    end else if (word_index == IW'(1)) begin
      bip_prev <= bip_ring;
      bip_ring <= {32'h0, bip8(line_word)};
    end else
      bip_ring <= {bip_ring[31:0], bip_ring[39:32] ^ bip8(line_word)};

  // status
  // The disagreement flags are registered per register before they are
  // merged, because the full compare tree does not fit in one cycle.
  logic [5:0] err_q;

  always_ff @(posedge clk)
    if (data_reset) begin
      underrun <= 1'b0;
      err_q <= '0;
      tmr_err <= 1'b0;
    end else begin
      underrun <= take & ~word_ready[container];
      err_q <= err;
      tmr_err <= |err_q;
    end

endmodule
