module loop_copy #(
  parameter int STAGE_W = 1,
  parameter int RECORD_W = 12,
  parameter logic [3:0] PASS_LAST = 4'd0,
  parameter logic [STAGE_W+loop_pkg::STEP_W-1:0] INIT = '0
) (
  input  logic                                         clk,
  input  logic                                         rst,
  input  logic                                         start,
  input  logic [2:0][STAGE_W+loop_pkg::STEP_W-1:0]     state_all,
  input  logic [STAGE_W-1:0]                           staging,
  output logic [STAGE_W+loop_pkg::STEP_W-1:0]          state_own,
  output logic [loop_pkg::STEP_W-1:0]                  step,
  output logic [3:0][11:0]                             results
);

  import loop_pkg::*;

  localparam int STATE_W = STAGE_W + STEP_W;

  // step, announced counts
  logic [2:0][47:0] announced;

  for (genvar k = 0; k < 3; k++) begin : copy
    for (genvar j = 0; j < 4; j++) begin : loop
      assign announced[k][12*j +: 12] = state_all[k][STEP_W + RECORD_W*j +: 12];
    end
  end

  tmr_majority #(.W(STEP_W)) step_vote (
    .a(state_all[0][STEP_W-1:0]), .b(state_all[1][STEP_W-1:0]), .c(state_all[2][STEP_W-1:0]), .y(step)
  );

  tmr_majority #(.W(48)) result_vote (.a(announced[0]), .b(announced[1]), .c(announced[2]), .y(results));

  logic [STEP_W-1:0] step_next;
  logic commit;

  assign step_next = step_after(step, start, PASS_LAST);

  // The commit flag is registered from the next step, which keeps the decode off the clock
  // enable of the records. An upset in it reaches this copy only.
  logic commit_next;
  assign commit_next = step_next == STEP_COMMIT;
  loop_reg #(.W(1)) commit_reg (.clk(clk), .en(1'b1), .d(commit_next), .q(commit));

  // The records are written only at the commit, from staging that the engine computed from the
  // voted records, and hold in between. An upset in a record stays in this copy until the next
  // update rewrites it, which is every container frame.
  tmr_copy #(.W(STEP_W), .INIT(INIT[STEP_W-1:0])) step_reg (
    .clk(clk), .rst(rst), .en(1'b1), .d(step_next), .q(state_own[STEP_W-1:0])
  );

  tmr_copy #(.W(STAGE_W), .INIT(INIT[STATE_W-1:STEP_W]), .HOLD(1'b1)) records (
    .clk(clk), .rst(rst), .en(commit), .d(staging), .q(state_own[STATE_W-1:STEP_W])
  );

endmodule
