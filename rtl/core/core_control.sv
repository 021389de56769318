(* keep_hierarchy *)
module core_control #(
  parameter int COPY = 0,
  parameter int CONT_WORDS = 400,
  parameter int OUTER_WORDS = 1520
) (
  input  logic                                                         clk,
  input  logic                                                         rst,
  input  logic [2:0][corvina_pkg::N_CONT-1:0][control_pkg::WALKER_W-1:0] walker_all,
  output logic [corvina_pkg::N_CONT-1:0][control_pkg::WALKER_W-1:0]      walker_own,
  input  logic [2:0][control_pkg::FRAMER_W-1:0]                         framer_all,
  output logic [control_pkg::FRAMER_W-1:0]                              framer_own,
  input  logic [2:0][control_pkg::N_TIMER-1:0][control_pkg::TIMER_W-1:0] timer_all,
  output logic [control_pkg::N_TIMER-1:0][control_pkg::TIMER_W-1:0]      timer_own,
  input  logic [2:0][control_pkg::SHADOW_W-1:0]                         shadow_all,
  output logic [control_pkg::SHADOW_W-1:0]                              shadow_own,
  input  logic [2:0][corvina_pkg::N_CONT-1:0][loop_pkg::TRIB_STATE_W-1:0] trib_loop_all,
  output logic [corvina_pkg::N_CONT-1:0][loop_pkg::TRIB_STATE_W-1:0]      trib_loop_own,
  input  logic [2:0][corvina_pkg::N_CONT-1:0][loop_pkg::TRIB_STAGE_W-1:0] trib_staging,
  input  logic [2:0][loop_pkg::CONT_STATE_W-1:0]                        cont_loop_all,
  output logic [loop_pkg::CONT_STATE_W-1:0]                             cont_loop_own,
  input  logic [2:0][loop_pkg::CONT_STAGE_W-1:0]                        cont_staging,
  input  logic [corvina_pkg::N_CONT-1:0][2:0][control_pkg::PREFETCH_PW-1:0] reserved_copies,
  input  logic [2:0][19:0]                                              time_copies,
  input  logic [2:0]                                                    idle_request_copies,
  input  logic [2:0]                                                    holdover_copies,
  input  logic [2:0][1:0]                                               gear_ready_copies,
  input  logic [2:0]                                                    cfg_update_copies,
  input  logic [2:0][control_pkg::SHADOW_W-1:0]                         cfg_copies
);

  import control_pkg::*;
  import loop_pkg::*;
  import corvina_pkg::N_CONT;
  import corvina_pkg::OUTER_OH;

  localparam int OUTER_POS = (OUTER_WORDS - OUTER_OH) / 4;

  // triplicated inputs
  // No voter in this block raises a flag. Every input is flagged at its source, and
  // control_check compares the state copies once for all three instances.
  logic [19:0]         local_time;
  logic [SHADOW_W-1:0] cfg;
  logic [1:0]          gear_terms;
  logic                cfg_update, idle_request, holdover, gear_ready;

  tmr_majority #(.W(20)) time_vote (.a(time_copies[0]), .b(time_copies[1]), .c(time_copies[2]), .y(local_time));

  tmr_majority #(.W(SHADOW_W)) cfg_vote (.a(cfg_copies[0]), .b(cfg_copies[1]), .c(cfg_copies[2]), .y(cfg));

  tmr_majority #(.W(1)) cfg_update_vote (
    .a(cfg_update_copies[0]), .b(cfg_update_copies[1]), .c(cfg_update_copies[2]), .y(cfg_update)
  );

  tmr_majority #(.W(1)) idle_request_vote (
    .a(idle_request_copies[0]), .b(idle_request_copies[1]), .c(idle_request_copies[2]), .y(idle_request)
  );

  tmr_majority #(.W(1)) holdover_vote (
    .a(holdover_copies[0]), .b(holdover_copies[1]), .c(holdover_copies[2]), .y(holdover)
  );

  // gearbox ready is the crossing run state and the synchronized running flag
  tmr_majority #(.W(2)) gear_ready_vote (
    .a(gear_ready_copies[0]), .b(gear_ready_copies[1]), .c(gear_ready_copies[2]), .y(gear_terms)
  );

  assign gear_ready = &gear_terms;

  // container walkers, their frame timers and tributary loops
  // Every engine writes staging for all three copies, and this instance takes its own.
  // Each walker takes the announced counts from this instance's own vote, so the commit does
  // not come back from the engine.
  logic [N_CONT-1:0] frame_start;

  for (genvar c = 0; c < N_CONT; c++) begin : walker
    logic [STEP_W-1:0] loop_step;
    logic [3:0][11:0]  loop_results;
    logic [3:0][8:0]   cm;
    logic [3:0][2:0]   frac;
    logic              loop_done;

    for (genvar j = 0; j < 4; j++) begin : result
      assign cm[j] = loop_results[j][11:3];
      assign frac[j] = loop_results[j][2:0];
    end

    assign loop_done = loop_step == STEP_DONE;

    walker_control #(.CONT_WORDS(CONT_WORDS)) control (
      .clk(clk), .rst(rst),
      .walker_all({walker_all[2][c], walker_all[1][c], walker_all[0][c]}), .walker_own(walker_own[c]),
      .reserved_copies(reserved_copies[c]),
      .cm_next(cm), .frac_next(frac), .loop_done(loop_done),
      .frame_start(frame_start[c])
    );

    frame_timer timer (
      .clk(clk), .rst(rst),
      .timer_all({timer_all[2][c], timer_all[1][c], timer_all[0][c]}), .timer_own(timer_own[c]),
      .start(frame_start[c]), .local_time(local_time)
    );

    loop_copy #(
      .STAGE_W(TRIB_STAGE_W), .RECORD_W(TRIB_RECORD_W), .PASS_LAST(TRIB_PASS_LAST),
      .INIT(trib_state_init(CONT_WORDS))
    ) loop (
      .clk(clk), .rst(rst), .start(frame_start[c]),
      .state_all({trib_loop_all[2][c], trib_loop_all[1][c], trib_loop_all[0][c]}),
      .staging(trib_staging[COPY][c]), .state_own(trib_loop_own[c]), .step(loop_step),
      .results(loop_results)
    );
  end

  // outer framer, its frame timer and the container loops
  logic [STEP_W-1:0] cont_step;
  logic [3:0][11:0]  cont_results;
  logic [3:0][8:0]   cont_cm;
  logic [3:0][2:0]   cont_frac;
  logic              loop_start, cont_done;

  for (genvar j = 0; j < 4; j++) begin : cont_result
    assign cont_cm[j] = cont_results[j][11:3];
    assign cont_frac[j] = cont_results[j][2:0];
  end

  assign cont_done = cont_step == STEP_DONE;

  framer_control #(.OUTER_WORDS(OUTER_WORDS)) framer (
    .clk(clk), .rst(rst), .framer_all(framer_all), .framer_own(framer_own),
    .cm_next(cont_cm), .frac_next(cont_frac), .loop_done({4{cont_done}}),
    .idle_request(idle_request), .holdover(holdover), .gear_ready(gear_ready),
    .loop_start(loop_start)
  );

  frame_timer outer_timer (
    .clk(clk), .rst(rst),
    .timer_all({timer_all[2][OUTER_TIMER], timer_all[1][OUTER_TIMER], timer_all[0][OUTER_TIMER]}),
    .timer_own(timer_own[OUTER_TIMER]),
    .start(loop_start), .local_time(local_time)
  );

  loop_copy #(
    .STAGE_W(CONT_STAGE_W), .RECORD_W(CONT_RECORD_W), .PASS_LAST(CONT_PASS_LAST),
    .INIT(cont_state_init(OUTER_POS))
  ) cont_loop (
    .clk(clk), .rst(rst), .start(loop_start), .state_all(cont_loop_all), .staging(cont_staging[COPY]),
    .state_own(cont_loop_own), .step(cont_step), .results(cont_results)
  );

  // configuration shadow
  // It holds the register reset values until the first completed transfer after a core reset.
  localparam logic [SHADOW_W-1:0] SHADOW_INIT = {loop_pkg::TRIB_KP, loop_pkg::TRIB_KI, loop_pkg::TRIB_SLEW, 16'hFFFF};

  logic [SHADOW_W-1:0] shadow;

  tmr_slice #(.W(SHADOW_W), .INIT(SHADOW_INIT)) shadow_reg (
    .clk(clk), .rst(rst), .copies(shadow_all), .d(cfg_update ? cfg : shadow),
    .own(shadow_own), .q(shadow)
  );

endmodule
