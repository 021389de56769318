module control_check (
  input  logic                                                             clk,
  input  logic                                                             rst,
  input  logic [2:0][corvina_pkg::N_CONT-1:0][control_pkg::WALKER_W-1:0]     walker_all,
  input  logic [2:0][control_pkg::FRAMER_W-1:0]                             framer_all,
  input  logic [2:0][control_pkg::N_TIMER-1:0][control_pkg::TIMER_W-1:0]     timer_all,
  input  logic [2:0][control_pkg::SHADOW_W-1:0]                             shadow_all,
  input  logic [2:0][corvina_pkg::N_CONT-1:0][loop_pkg::TRIB_STATE_W-1:0]     trib_loop_all,
  input  logic [2:0][loop_pkg::CONT_STATE_W-1:0]                            cont_loop_all,
  output logic                                                              tmr_err
);

  import control_pkg::*;
  import corvina_pkg::N_CONT;

  // Fields that the container multiplexer or the framer word assembly vote with a flag of
  // their own are left out (walker index, frame count, commit flags, next JC words and wrap
  // flags, framer word and multiframe counters, scrambler, announced counts, frame state and
  // strobes), and so are the inputs, whose sources flag them.
  localparam int WALKER_CHECKED = WALKER_NEXT_JC - WALKER_ACC + 2;
  localparam int FRAMER_CHECKED = FRAMER_ANNOUNCED - FRAMER_ACC + 48 + 3;
  localparam int W = N_CONT * (WALKER_CHECKED + loop_pkg::TRIB_STATE_W) + FRAMER_CHECKED + N_TIMER * TIMER_W
                   + SHADOW_W + loop_pkg::CONT_STATE_W;
  localparam int N = (W + 63) / 64;

  logic [2:0][W-1:0] copies;

  for (genvar k = 0; k < 3; k++) begin : copy
    logic [N_CONT-1:0][WALKER_CHECKED-1:0] walker;

    for (genvar c = 0; c < N_CONT; c++) begin : container
      assign walker[c] = {walker_all[k][c][WALKER_DONE_IN], walker_all[k][c][WALKER_NEXT_JC-1:WALKER_ACC],
                          walker_all[k][c][WALKER_START]};
    end

    assign copies[k] = {walker, framer_all[k][FRAMER_LANE +: 3], framer_all[k][FRAMER_LATCHED +: 48],
                        framer_all[k][FRAMER_ANNOUNCED-1:FRAMER_ACC], timer_all[k], shadow_all[k],
                        trib_loop_all[k], cont_loop_all[k]};
  end

  // The chunk flags are registered before they are merged, because the compare tree over
  // every copy does not fit in one cycle.
  logic [N-1:0] err, err_q;

  tmr_compare #(.W(W), .CHUNK(64)) compare (.a(copies[0]), .b(copies[1]), .c(copies[2]), .err(err));

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      err_q <= '0;
      tmr_err <= 1'b0;
    end else begin
      err_q <= err;
      tmr_err <= |err_q;
    end

endmodule
