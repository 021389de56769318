module flag_sync #(
  parameter int W = 1
) (
  input  logic         src_clk,
  input  logic [2:0]   src_rst,
  input  logic [W-1:0] flag,
  input  logic         dst_clk,
  input  logic [2:0]   dst_rst,
  output logic [W-1:0] level,
  output logic [W-1:0] pulse,
  output logic         tmr_err
);

  // stretch in the source domain
  // Each flag holds its level for 4 source cycles after it was last raised, which is at least
  // 26.7 ns from rx or tx and longer than two core periods, so every synchronizer copy takes it.
  // A disagreement of the stretch register itself raises its own flag.
  logic [2:0][W-1:0] level_copies;

  for (genvar i = 0; i < W; i++) begin : flag_bit
    // the level crosses as raw copies, so its vote is not used
    /* verilator lint_off UNUSEDSIGNAL */
    logic [2:0]      state;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [2:0]      state_next;
    logic [2:0][2:0] copies;
    logic            flag_held, raise, stage_err, stretch_err;

    // The flag is registered first, because its sources lie apart and the stretch register is
    // drawn towards the synchronizers in the destination.
    /* verilator lint_off PINCONNECTEMPTY */
    tmr_reg #(.W(1)) stage (
      .clk(src_clk), .rst(src_rst), .en(1'b1), .d(flag[i]), .q(flag_held), .copies(), .err(stage_err)
    );
    /* verilator lint_on PINCONNECTEMPTY */

    assign raise = flag_held | stage_err | stretch_err;
    assign state_next = raise ? 3'b111
                      : state[1:0] != 2'd0 ? {1'b1, state[1:0] - 2'd1}
                      : 3'b000;

    tmr_reg #(.W(3)) stretch (
      .clk(src_clk), .rst(src_rst), .en(1'b1), .d(state_next), .q(state),
      .copies(copies), .err(stretch_err)
    );

    for (genvar k = 0; k < 3; k++) begin : copy_level
      assign level_copies[k][i] = copies[k][2];
    end
  end

  // level and rising edge in the destination
  logic [W-1:0] level_last;
  logic         view_err, last_err;

  tmr_sync #(.W(W)) level_view (
    .clk(dst_clk), .rst(dst_rst), .async_in(level_copies), .q(level), .err(view_err)
  );

  /* verilator lint_off PINCONNECTEMPTY */
  tmr_reg #(.W(W)) level_edge (
    .clk(dst_clk), .rst(dst_rst), .en(1'b1), .d(level), .q(level_last),
    .copies(), .err(last_err)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  assign pulse = level & ~level_last;
  assign tmr_err = view_err | last_err;

endmodule
