module corvina_top #(
  parameter bit SHORT = 1'b0
) (
  input  logic        osc_25m,
  input  logic [15:0] trib_in,
  input  logic        term_ref,
  output logic [4:0]  lane_out,
  output logic        fwd_clk_out,
  input  logic        spi_sclk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  input  logic        por_n,
  output logic        alarm_n,
  output logic        holdover_led,
  output logic        link_up
);

  import corvina_pkg::*;
  import control_pkg::*;

  // frame sizes
  localparam int OUTER_WORDS = SHORT ? OUTER_WORDS_SHORT : OUTER_WORDS_FULL;
  localparam int CONT_WORDS = SHORT ? CONT_WORDS_SHORT : CONT_WORDS_FULL;
  localparam int RATE_GATE_LOG2 = SHORT ? 12 : 16;
  localparam int SLOT_POS = (CONT_WORDS - CONT_OH) / 4;
  localparam int OUTER_POS = (OUTER_WORDS - OUTER_OH) / 4;

  /* verilator lint_off PINCONNECTEMPTY */

  // clocks and resets
  logic eclk_rxa, eclk_rxb, eclk_tx;
  logic clk_rxa, clk_rxb, clk_tx, clk_reg, clk_core;
  // kept by name for its frequency constraint
  /* verilator lint_off UNUSEDSIGNAL */
  logic clk_local_ref;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [2:0] rst_reg_hard, rst_reg, rst_rxa, rst_rxb, rst_core, rst_core_hard, rst_tx, rst_ref;
  logic ddr_rst_rxa, ddr_rst_rxb, ddr_rst_tx;
  logic lock_alarm, startup_done, clock_err;
  logic [2:0] pll_locked;
  logic [5:0] soft_rst;
  logic [1:0] pllc_phasesel, pllt_phasesel;
  logic pllc_phasedir, pllc_phasestep, pllc_phaseloadreg;
  logic pllt_phasedir, pllt_phasestep, pllt_phaseloadreg;

  clock_reset clocks (
    .osc_25m(osc_25m), .term_ref(term_ref), .por_n(por_n),
    .soft_rst_reg(soft_rst[0]), .soft_rst_rxa(soft_rst[1]), .soft_rst_rxb(soft_rst[2]),
    .soft_rst_core(soft_rst[3]), .soft_rst_tx(soft_rst[4]), .soft_rst_ref(soft_rst[5]),
    .pllc_phasesel(pllc_phasesel), .pllc_phasedir(pllc_phasedir),
    .pllc_phasestep(pllc_phasestep), .pllc_phaseloadreg(pllc_phaseloadreg),
    .pllt_phasesel(pllt_phasesel), .pllt_phasedir(pllt_phasedir),
    .pllt_phasestep(pllt_phasestep), .pllt_phaseloadreg(pllt_phaseloadreg),
    .eclk_rxa(eclk_rxa), .eclk_rxb(eclk_rxb), .eclk_tx(eclk_tx),
    .clk_rxa(clk_rxa), .clk_rxb(clk_rxb), .clk_tx(clk_tx),
    .clk_reg(clk_reg), .clk_core(clk_core), .clk_local_ref(clk_local_ref),
    .rst_reg_hard(rst_reg_hard), .rst_reg(rst_reg), .rst_rxa(rst_rxa), .rst_rxb(rst_rxb),
    .rst_core(rst_core), .rst_core_hard(rst_core_hard), .rst_tx(rst_tx), .rst_ref(rst_ref),
    .ddr_rst_rxa(ddr_rst_rxa), .ddr_rst_rxb(ddr_rst_rxb), .ddr_rst_tx(ddr_rst_tx),
    .pll_locked(pll_locked), .lock_alarm(lock_alarm), .startup_done(startup_done), .tmr_err(clock_err)
  );

  // local time
  logic [19:0] local_time_core;
  logic [2:0][19:0] local_time_copies;
  logic time_err_reg, time_err_core, time_base_err, gate_err;

  local_time #(.W(20)) time_base (
    .clk_reg(clk_reg), .rst_reg(rst_reg_hard), .clk_core(clk_core), .rst_core(rst_core),
    .time_reg(), .gray_copies(), .time_core(local_time_core), .time_core_copies(local_time_copies),
    .tmr_err_reg(time_err_reg), .tmr_err_core(time_base_err)
  );

  // rate gate boundaries for every tributary
  logic [2:0] gate_boundary_copies;

  rate_gate #(.RATE_GATE_LOG2(RATE_GATE_LOG2)) gate (
    .clk(clk_core), .rst(rst_core), .local_time(local_time_core), .boundary_copies(gate_boundary_copies),
    .tmr_err(gate_err)
  );

  assign time_err_core = time_base_err | gate_err;

  // terminal reference and transmit timing
  logic [2:0][15:0] ref_count_copies;
  logic holdover, ref_qualified, holdover_reg, qualified_reg, timing_settled;
  logic [2:0] holdover_copies, idle_request_copies;
  // the framer's control copies vote the raw copies, so the voted request has no load in the image
  /* verilator lint_off UNUSEDSIGNAL */
  logic idle_request;
  /* verilator lint_on UNUSEDSIGNAL */
  logic loss_event, qualify_event, range_event, gate_done, gate_pass;
  logic monitor_err_ref, monitor_err_reg, monitor_err_core, timing_err;

  ref_monitor monitor (
    .clk_ref(term_ref), .rst_ref(rst_ref), .clk_reg(clk_reg), .rst_reg(rst_reg_hard),
    .clk_core(clk_core), .rst_core(rst_core),
    .ref_count_copies(ref_count_copies),
    .holdover_reg(holdover_reg), .qualified_reg(qualified_reg), .loss_event(loss_event),
    .qualify_event(qualify_event), .range_event(range_event), .gate_done(gate_done), .gate_pass(gate_pass),
    .gate_edges(),
    .holdover(holdover), .holdover_copies(holdover_copies), .ref_qualified(ref_qualified),
    .tmr_err_ref(monitor_err_ref), .tmr_err_reg(monitor_err_reg), .tmr_err_core(monitor_err_core)
  );

  tx_timing timing (
    .clk(clk_core), .rst(rst_core), .port_rst(rst_core_hard),
    .ref_count_copies(ref_count_copies), .holdover(holdover), .ref_qualified(ref_qualified),
    .idle_request(idle_request), .idle_request_copies(idle_request_copies), .settled(timing_settled),
    .tracking(), .phase_error(),
    .pllc_phasesel(pllc_phasesel), .pllc_phasedir(pllc_phasedir),
    .pllc_phasestep(pllc_phasestep), .pllc_phaseloadreg(pllc_phaseloadreg),
    .pllt_phasesel(pllt_phasesel), .pllt_phasedir(pllt_phasedir),
    .pllt_phasestep(pllt_phasestep), .pllt_phaseloadreg(pllt_phaseloadreg),
    .tmr_err(timing_err)
  );

  // tributaries
  logic [N_TRIB-1:0] store_rd_en, store_rd_valid, store_empty, trib_los, store_ready;
  logic [N_TRIB-1:0][31:0] store_rd_data;
  logic [N_TRIB-1:0][10:0] store_fill;
  logic [N_TRIB-1:0][2:0][17:0] rate_copies;
  logic [N_TRIB-1:0] rx_err, store_err_write, store_err_read, rate_err, store_sec, store_ded, trib_los_rx;
  logic [17:0] loop_kp, loop_ki;
  logic [15:0] loop_slew, trib_enable;
  logic config_update;
  logic [N_TRIB-1:0] store_dropped, store_drop_start;
  logic [N_TRIB-1:0][9:0] store_address;

  for (genvar t = 0; t < N_TRIB; t++) begin : trib
    // tributaries 0 to 7 sit in bank 7 on rx_a, 8 to 15 in bank 6 on rx_b
    logic clk_rx, eclk_rx, ddr_rst;
    logic [2:0] rst_rx;
    assign clk_rx = t < 8 ? clk_rxa : clk_rxb;
    assign eclk_rx = t < 8 ? eclk_rxa : eclk_rxb;
    assign ddr_rst = t < 8 ? ddr_rst_rxa : ddr_rst_rxb;
    assign rst_rx = t < 8 ? rst_rxa : rst_rxb;

    logic [3:0] samples;
    IDDRX2F sampler (
      .D(trib_in[t]), .SCLK(clk_rx), .ECLK(eclk_rx), .RST(ddr_rst), .ALIGNWD(1'b0),
      .Q0(samples[0]), .Q1(samples[1]), .Q2(samples[2]), .Q3(samples[3])
    );

    logic word_valid, los;
    logic [31:0] word;
    logic [2:0][1:0] slip_toggle_copies;

    assign trib_los_rx[t] = los;

    trib_rx receiver (
      .clk(clk_rx), .rst(rst_rx), .samples(samples),
      .word_valid(word_valid), .word(word), .los(los),
      .slip_toggle_copies(slip_toggle_copies), .tmr_err(rx_err[t])
    );

    logic [10:0] fill;
    logic ready;

    trib_store store (
      .wclk(clk_rx), .wrst(rst_rx), .wr_valid(word_valid), .wr_data(word),
      .dropped(store_dropped[t]), .drop_start(store_drop_start[t]),
      .rclk(clk_core), .rrst(rst_core), .rd_en(store_rd_en[t]), .rd_data(store_rd_data[t]),
      .rd_valid(store_rd_valid[t]), .rd_sec(store_sec[t]), .rd_ded(store_ded[t]), .rd_address(store_address[t]),
      .empty(), .empty_seen(store_empty[t]),
      .fill(fill), .ready(ready), .tmr_err_write(store_err_write[t]), .tmr_err_read(store_err_read[t])
    );

    rate_capture #(.RATE_GATE_LOG2(RATE_GATE_LOG2)) rate_cross (
      .clk(clk_core), .rst(rst_core), .slip_toggle_copies(slip_toggle_copies), .boundary_copies(gate_boundary_copies),
      .restart(~ready), .los_async(los), .rate(), .rate_valid(),
      .rate_copies(rate_copies[t]), .valid_copies(), .los(trib_los[t]),
      .tmr_err(rate_err[t])
    );

    assign store_fill[t] = fill;
    assign store_ready[t] = ready;
  end

  // core control, three kept copies
  logic [2:0][N_CONT-1:0][WALKER_W-1:0] walker_state;
  logic [2:0][FRAMER_W-1:0] framer_state;
  logic [2:0][N_TIMER-1:0][TIMER_W-1:0] timer_state;
  logic [2:0][SHADOW_W-1:0] shadow_state;
  logic [N_CONT-1:0][2:0][PREFETCH_PW-1:0] reserved_copies;
  logic [2:0][N_CONT-1:0][loop_pkg::TRIB_STATE_W-1:0] trib_loop_state;
  logic [2:0][N_CONT-1:0][loop_pkg::TRIB_STAGE_W-1:0] trib_staging;
  logic [2:0][loop_pkg::CONT_STATE_W-1:0] cont_loop_state;
  logic [2:0][loop_pkg::CONT_STAGE_W-1:0] cont_staging;
  logic control_err;
  logic [2:0][1:0] gear_ready_copies;

  // configuration as the register bus delivers it into core
  logic [SHADOW_W-1:0] config_value;
  assign config_value = {loop_kp, loop_ki, loop_slew, trib_enable};

  core_control #(.COPY(0), .CONT_WORDS(CONT_WORDS), .OUTER_WORDS(OUTER_WORDS)) control0 (
    .clk(clk_core), .rst(rst_core[0]),
    .walker_all(walker_state), .walker_own(walker_state[0]),
    .framer_all(framer_state), .framer_own(framer_state[0]),
    .timer_all(timer_state), .timer_own(timer_state[0]),
    .shadow_all(shadow_state), .shadow_own(shadow_state[0]),
    .trib_loop_all(trib_loop_state), .trib_loop_own(trib_loop_state[0]), .trib_staging(trib_staging),
    .cont_loop_all(cont_loop_state), .cont_loop_own(cont_loop_state[0]), .cont_staging(cont_staging),
    .reserved_copies(reserved_copies),
    .time_copies(local_time_copies), .idle_request_copies(idle_request_copies),
    .holdover_copies(holdover_copies), .gear_ready_copies(gear_ready_copies),
    .cfg_update_copies({3{config_update}}), .cfg_copies({3{config_value}})
  );

  core_control #(.COPY(1), .CONT_WORDS(CONT_WORDS), .OUTER_WORDS(OUTER_WORDS)) control1 (
    .clk(clk_core), .rst(rst_core[1]),
    .walker_all(walker_state), .walker_own(walker_state[1]),
    .framer_all(framer_state), .framer_own(framer_state[1]),
    .timer_all(timer_state), .timer_own(timer_state[1]),
    .shadow_all(shadow_state), .shadow_own(shadow_state[1]),
    .trib_loop_all(trib_loop_state), .trib_loop_own(trib_loop_state[1]), .trib_staging(trib_staging),
    .cont_loop_all(cont_loop_state), .cont_loop_own(cont_loop_state[1]), .cont_staging(cont_staging),
    .reserved_copies(reserved_copies),
    .time_copies(local_time_copies), .idle_request_copies(idle_request_copies),
    .holdover_copies(holdover_copies), .gear_ready_copies(gear_ready_copies),
    .cfg_update_copies({3{config_update}}), .cfg_copies({3{config_value}})
  );

  core_control #(.COPY(2), .CONT_WORDS(CONT_WORDS), .OUTER_WORDS(OUTER_WORDS)) control2 (
    .clk(clk_core), .rst(rst_core[2]),
    .walker_all(walker_state), .walker_own(walker_state[2]),
    .framer_all(framer_state), .framer_own(framer_state[2]),
    .timer_all(timer_state), .timer_own(timer_state[2]),
    .shadow_all(shadow_state), .shadow_own(shadow_state[2]),
    .trib_loop_all(trib_loop_state), .trib_loop_own(trib_loop_state[2]), .trib_staging(trib_staging),
    .cont_loop_all(cont_loop_state), .cont_loop_own(cont_loop_state[2]), .cont_staging(cont_staging),
    .reserved_copies(reserved_copies),
    .time_copies(local_time_copies), .idle_request_copies(idle_request_copies),
    .holdover_copies(holdover_copies), .gear_ready_copies(gear_ready_copies),
    .cfg_update_copies({3{config_update}}), .cfg_copies({3{config_value}})
  );

  // disagreement of the control copies, compared once for the three instances
  control_check check (
    .clk(clk_core), .rst(rst_core[0]),
    .walker_all(walker_state), .framer_all(framer_state), .timer_all(timer_state), .shadow_all(shadow_state),
    .trib_loop_all(trib_loop_state), .cont_loop_all(cont_loop_state), .tmr_err(control_err)
  );

`ifndef SYNTHESIS
  // loop results, voted for the testbench only
  /* verilator lint_off UNUSEDSIGNAL */
  logic [N_TRIB-1:0][8:0] trib_cm;
  logic [N_TRIB-1:0][2:0] trib_frac;
  logic [N_CONT-1:0] trib_done;
  logic [N_CONT-1:0][8:0] cont_cm;
  logic [N_CONT-1:0][2:0] cont_frac;
  logic cont_done;
  logic [N_CONT-1:0][loop_pkg::TRIB_STATE_W-1:0] trib_voted;
  logic [loop_pkg::CONT_STATE_W-1:0] cont_voted;
  /* verilator lint_on UNUSEDSIGNAL */

  assign trib_voted = (trib_loop_state[0] & trib_loop_state[1]) | (trib_loop_state[0] & trib_loop_state[2])
                    | (trib_loop_state[1] & trib_loop_state[2]);
  assign cont_voted = (cont_loop_state[0] & cont_loop_state[1]) | (cont_loop_state[0] & cont_loop_state[2])
                    | (cont_loop_state[1] & cont_loop_state[2]);

  for (genvar c = 0; c < N_CONT; c++) begin : trib_result
    assign trib_done[c] = trib_voted[c][loop_pkg::STEP_W-1:0] == loop_pkg::STEP_DONE;
    for (genvar j = 0; j < 4; j++) begin : loop
      assign trib_cm[4*c + j] = trib_voted[c][loop_pkg::STEP_W + loop_pkg::TRIB_RECORD_W*j + 3 +: 9];
      assign trib_frac[4*c + j] = trib_voted[c][loop_pkg::STEP_W + loop_pkg::TRIB_RECORD_W*j +: 3];
    end
  end

  assign cont_done = cont_voted[loop_pkg::STEP_W-1:0] == loop_pkg::STEP_DONE;

  for (genvar j = 0; j < 4; j++) begin : cont_result
    assign cont_cm[j] = cont_voted[loop_pkg::STEP_W + loop_pkg::CONT_RECORD_W*j + 3 +: 9];
    assign cont_frac[j] = cont_voted[loop_pkg::STEP_W + loop_pkg::CONT_RECORD_W*j +: 3];
  end
`endif

  // containers
  logic [N_CONT-1:0] cont_word_ready, cont_word_pop;
  logic [N_CONT-1:0][31:0] cont_word;
  logic [N_CONT-1:0] mux_err, mux_sec, mux_ded;
  logic frame_idle;

  for (genvar c = 0; c < N_CONT; c++) begin : cont
    container_mux #(.CONT_WORDS(CONT_WORDS), .CONT_INDEX(c)) mux (
      .clk(clk_core), .rst(rst_core),
      .walker_copies({walker_state[2][c], walker_state[1][c], walker_state[0][c]}),
      .reserved_copies(reserved_copies[c]),
      .rd_en(store_rd_en[4*c +: 4]), .rd_data(store_rd_data[4*c +: 4]), .rd_valid(store_rd_valid[4*c +: 4]),
      .empty(store_empty[4*c +: 4]), .los(trib_los[4*c +: 4]),
      .word_ready(cont_word_ready[c]), .word_pop(cont_word_pop[c]), .word(cont_word[c]),
      .underrun(), .tmr_err(mux_err[c]), .ecc_sec(mux_sec[c]), .ecc_ded(mux_ded[c])
    );

    // inputs of snapshot copy k, each from copy k of its source
    logic [2:0][3:0][10:0] fill;
    logic [2:0][3:0][17:0] rate;
    logic [2:0][3:0] hold;
    logic [2:0][15:0] duration, slew;
    logic [2:0][17:0] kp, ki;

    for (genvar k = 0; k < 3; k++) begin : snapshot_copy
      for (genvar j = 0; j < 4; j++) begin : loop
        assign fill[k][j] = store_fill[4*c + j];
        assign rate[k][j] = rate_copies[4*c + j][k];
        assign hold[k][j] = ~store_ready[4*c + j] | trib_los[4*c + j] | ~timer_state[k][c][TIMER_STARTS + 1]
                          | ~shadow_state[k][SHADOW_ENABLE + 4*c + j];
      end
      assign duration[k] = timer_state[k][c][TIMER_DURATION +: 16];
      assign kp[k] = shadow_state[k][SHADOW_KP +: 18];
      assign ki[k] = shadow_state[k][SHADOW_KI +: 18];
      assign slew[k] = shadow_state[k][SHADOW_SLEW +: 16];
    end

    trib_engine #(.CONT_WORDS(CONT_WORDS), .RATE_GATE_LOG2(RATE_GATE_LOG2)) engine (
      .clk(clk_core), .state_all({trib_loop_state[2][c], trib_loop_state[1][c], trib_loop_state[0][c]}),
      .fill(fill), .rate(rate), .hold(hold), .duration(duration),
      .kp(kp), .ki(ki), .slew(slew), .staging({trib_staging[2][c], trib_staging[1][c], trib_staging[0][c]})
    );
  end

  // container loops
  logic [2:0][15:0] outer_duration;
  logic [2:0] outer_hold;

  for (genvar k = 0; k < 3; k++) begin : outer_copy
    assign outer_duration[k] = timer_state[k][OUTER_TIMER][TIMER_DURATION +: 16];
    assign outer_hold[k] = framer_state[k][FRAMER_STATE + 1] | ~timer_state[k][OUTER_TIMER][TIMER_STARTS + 1];
  end

  cont_engine #(.OUTER_POS(OUTER_POS)) outer_engine (
    .clk(clk_core), .state_all(cont_loop_state), .duration(outer_duration), .hold(outer_hold),
    .staging(cont_staging)
  );

  // outer frame
  logic framer_err, gear_err_write, gear_err_read, gear_sec, gear_ded;
  logic [159:0] gear_data;
  logic gear_valid;

  outer_framer #(.OUTER_WORDS(OUTER_WORDS)) framer (
    .clk(clk_core), .rst(rst_core), .framer_copies(framer_state),
    .word_ready(cont_word_ready), .word_pop(cont_word_pop), .word(cont_word),
    .loop_start(), .frame_idle(frame_idle),
    .gear_data(gear_data), .gear_valid(gear_valid),
    .underrun(), .tmr_err(framer_err)
  );

  // lanes
  logic [4:0][3:0] lane_bits;

  gearbox gear (
    .wclk(clk_core), .wrst(rst_core), .wdata(gear_data), .wvalid(gear_valid), .wready(),
    .wready_copies(gear_ready_copies),
    .rclk(clk_tx), .rrst(rst_tx), .lane_bits(lane_bits), .running(),
    .tmr_err_write(gear_err_write), .tmr_err_read(gear_err_read), .ecc_sec(gear_sec), .ecc_ded(gear_ded)
  );

  for (genvar l = 0; l < N_LANE; l++) begin : lane
    ODDRX2F serializer (
      .SCLK(clk_tx), .ECLK(eclk_tx), .RST(ddr_rst_tx),
      .D0(lane_bits[l][3]), .D1(lane_bits[l][2]), .D2(lane_bits[l][1]), .D3(lane_bits[l][0]),
      .Q(lane_out[l])
    );
  end

  ODDRX2F forward_clock (
    .SCLK(clk_tx), .ECLK(eclk_tx), .RST(ddr_rst_tx),
    .D0(1'b1), .D1(1'b0), .D2(1'b1), .D3(1'b0), .Q(fwd_clk_out)
  );

  // host register bus
  logic alarm_reg;
  // voted rx and core alarms, read by the testbench
  /* verilator lint_off UNUSEDSIGNAL */
  logic alarm_rxa, alarm_rxb, alarm_core;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [2:0] alarm_rxa_copies, alarm_rxb_copies, alarm_core_copies;
  logic [3:0] alarm_clear;
  logic bus_req, bus_ack, bus_reg_err, bus_core_err, bus_write, trace_enable;
  logic [14:0] bus_addr;
  logic [31:0] bus_wdata, bus_rdata;

  reg_bus bus (
    .clk_reg(clk_reg), .rst_reg_hard(rst_reg_hard), .rst_reg(rst_reg), .clk_core(clk_core), .rst_core(rst_core),
    .spi_sclk(spi_sclk), .spi_cs_n(spi_cs_n), .spi_mosi(spi_mosi), .spi_miso(spi_miso),
    .holdover(holdover_reg), .qualified(qualified_reg), .pll_locked(pll_locked), .lock_alarm(lock_alarm),
    .alarm_reg(alarm_reg), .startup_done(startup_done), .link_up(~frame_idle), .settled(timing_settled),
    .alarm_rxa(alarm_rxa_copies), .alarm_rxb(alarm_rxb_copies), .alarm_core(alarm_core_copies),
    .los(trib_los_rx), .reset_rxa(rst_rxa), .reset_rxb(rst_rxb), .reset_tx(rst_tx), .reset_ref(rst_ref),
    .soft_rst(soft_rst), .alarm_clear(alarm_clear),
    .cfg_kp(loop_kp), .cfg_ki(loop_ki), .cfg_slew(loop_slew), .cfg_trib_enable(trib_enable),
    .cfg_update(config_update), .trace_enable(trace_enable),
    .bus_req(bus_req), .bus_write(bus_write), .bus_addr(bus_addr), .bus_wdata(bus_wdata),
    .bus_ack(bus_ack), .bus_rdata(bus_rdata),
    .reg_err(bus_reg_err), .core_err(bus_core_err)
  );

  // performance monitor and event trace
  logic [127:0] count_pulse;
  logic [27:0] event_pulse;
  logic [27:0][31:0] event_word;
  logic monitor_sec, monitor_ded, monitor_unit_err, sources_err, monitor_err;
  logic [15:0] group_err_pulse;

  monitor_sources sources (
    .clk_core(clk_core), .rst_core(rst_core), .clk_reg(clk_reg), .rst_reg(rst_reg_hard),
    .clk_rxa(clk_rxa), .rst_rxa(rst_rxa), .clk_rxb(clk_rxb), .rst_rxb(rst_rxb), .clk_tx(clk_tx), .rst_tx(rst_tx),
    .store_dropped(store_dropped), .store_drop_start(store_drop_start), .trib_los(trib_los),
    .store_sec(store_sec), .store_ded(store_ded), .store_address(store_address),
    .buffer_sec(mux_sec), .buffer_ded(mux_ded), .group_err_pulse(group_err_pulse),
    .holdover(holdover), .frame_idle(frame_idle), .gear_sec(gear_sec), .gear_ded(gear_ded),
    .loss_event(loss_event), .qualify_event(qualify_event), .range_event(range_event),
    .gate_done(gate_done), .gate_pass(gate_pass), .holdover_reg(holdover_reg), .pll_locked(pll_locked),
    .soft_rst(soft_rst), .alarm_clear(alarm_clear),
    .count_pulse(count_pulse), .event_pulse(event_pulse), .event_word(event_word), .tmr_err(sources_err)
  );

  monitor_unit #(.N_EXT(28), .SCRUB_INTERVAL(32)) monitoring (
    .clk(clk_core), .rst(rst_core), .local_time(local_time_core), .trace_enable(trace_enable),
    .count_pulse(count_pulse), .event_pulse(event_pulse), .event_word(event_word),
    .bus_req(bus_req), .bus_write(bus_write), .bus_addr(bus_addr), .bus_wdata(bus_wdata),
    .bus_ack(bus_ack), .bus_rdata(bus_rdata), .ecc_sec(monitor_sec), .ecc_ded(monitor_ded),
    .tmr_err(monitor_unit_err)
  );

  assign monitor_err = monitor_unit_err | sources_err;

  // alarm clears into the alarm domains
  logic clear_rxa, clear_rxb, clear_core;
  logic [2:0] clear_src_err, clear_dst_err;

  pulse_xing clear_rxa_xing (
    .src_clk(clk_reg), .src_rst(rst_reg_hard), .src_pulse(alarm_clear[0]), .src_data(1'b0),
    .dst_clk(clk_rxa), .dst_rst(rst_rxa), .dst_pulse(clear_rxa), .dst_data(),
    .src_err(clear_src_err[0]), .dst_err(clear_dst_err[0])
  );

  pulse_xing clear_rxb_xing (
    .src_clk(clk_reg), .src_rst(rst_reg_hard), .src_pulse(alarm_clear[1]), .src_data(1'b0),
    .dst_clk(clk_rxb), .dst_rst(rst_rxb), .dst_pulse(clear_rxb), .dst_data(),
    .src_err(clear_src_err[1]), .dst_err(clear_dst_err[1])
  );

  pulse_xing clear_core_xing (
    .src_clk(clk_reg), .src_rst(rst_reg_hard), .src_pulse(alarm_clear[3]), .src_data(1'b0),
    .dst_clk(clk_core), .dst_rst(rst_core), .dst_pulse(clear_core), .dst_data(),
    .src_err(clear_src_err[2]), .dst_err(clear_dst_err[2])
  );

  // voter disagreement, read by the testbench
  logic alarm_err;
  /* verilator lint_off UNUSEDSIGNAL */
  logic tmr_err;
  /* verilator lint_on UNUSEDSIGNAL */
  assign tmr_err = |{rx_err, store_err_write, store_err_read, rate_err, mux_err, control_err, framer_err, gear_err_write, gear_err_read, time_err_reg,
                     time_err_core, monitor_err_ref, monitor_err_reg, monitor_err_core, timing_err, clock_err,
                     bus_reg_err, bus_core_err, monitor_err, clear_src_err, clear_dst_err, alarm_err};

  // corrected and uncorrectable reads, read by the testbench
  /* verilator lint_off UNUSEDSIGNAL */
  logic ecc_sec, ecc_ded;
  /* verilator lint_on UNUSEDSIGNAL */
  assign ecc_sec = |{store_sec, mux_sec, gear_sec, monitor_sec};
  assign ecc_ded = |{store_ded, mux_ded, gear_ded, monitor_ded};

  // rx flags
  // the flags of each domain are registered and reduced in two triplicated stages before
  // they set an alarm or cross, so the alarm follows a disagreement two cycles later
  logic rxa_flagged, rxb_flagged, rxa_store_flagged, rxb_store_flagged;
  logic [6:0] collect_err;

  err_collect #(.N(N_TRIB / 2)) rxa_collect (
    .clk(clk_rxa), .rst(rst_rxa), .err_in(rx_err[N_TRIB/2-1:0]), .err_groups(), .err_out(rxa_flagged),
    .stage_err(collect_err[0])
  );

  err_collect #(.N(N_TRIB / 2)) rxb_collect (
    .clk(clk_rxb), .rst(rst_rxb), .err_in(rx_err[N_TRIB-1:N_TRIB/2]), .err_groups(), .err_out(rxb_flagged),
    .stage_err(collect_err[1])
  );

  err_collect #(.N(N_TRIB / 2)) rxa_store_collect (
    .clk(clk_rxa), .rst(rst_rxa), .err_in(store_err_write[N_TRIB/2-1:0]), .err_groups(),
    .err_out(rxa_store_flagged), .stage_err(collect_err[2])
  );

  err_collect #(.N(N_TRIB / 2)) rxb_store_collect (
    .clk(clk_rxb), .rst(rst_rxb), .err_in(store_err_write[N_TRIB-1:N_TRIB/2]), .err_groups(),
    .err_out(rxb_store_flagged), .stage_err(collect_err[3])
  );

  // flags from other domains into core
  logic [2:0] rxa_levels, rxb_levels;
  logic [5:0] reg_levels;
  logic tx_level, ref_level;
  logic reg_flagged;
  logic [3:0] sticky_err;
  logic [4:0] sync_err;
  logic discrete_err;

  flag_sync #(.W(3)) rxa_flags (
    .src_clk(clk_rxa), .src_rst(rst_rxa),
    .flag({collect_err[0] | collect_err[2] | sticky_err[0] | clear_dst_err[0], rxa_store_flagged, rxa_flagged}),
    .dst_clk(clk_core), .dst_rst(rst_core), .level(rxa_levels), .pulse(), .tmr_err(sync_err[0])
  );

  flag_sync #(.W(3)) rxb_flags (
    .src_clk(clk_rxb), .src_rst(rst_rxb),
    .flag({collect_err[1] | collect_err[3] | sticky_err[1] | clear_dst_err[1], rxb_store_flagged, rxb_flagged}),
    .dst_clk(clk_core), .dst_rst(rst_core), .level(rxb_levels), .pulse(), .tmr_err(sync_err[1])
  );

  flag_sync #(.W(6)) reg_flags (
    .src_clk(clk_reg), .src_rst(rst_reg_hard),
    .flag({|clear_src_err, bus_reg_err, sticky_err[2] | discrete_err, monitor_err_reg, time_err_reg, clock_err}),
    .dst_clk(clk_core), .dst_rst(rst_core), .level(reg_levels), .pulse(), .tmr_err(sync_err[2])
  );

  flag_sync #(.W(1)) tx_flags (
    .src_clk(clk_tx), .src_rst(rst_tx), .flag(gear_err_read),
    .dst_clk(clk_core), .dst_rst(rst_core), .level(tx_level), .pulse(), .tmr_err(sync_err[3])
  );

  flag_sync #(.W(1)) ref_flags (
    .src_clk(term_ref), .src_rst(rst_ref), .flag(monitor_err_ref),
    .dst_clk(clk_core), .dst_rst(rst_core), .level(ref_level), .pulse(), .tmr_err(sync_err[4])
  );

  // core flags
  logic control_flagged, store_flagged, edge_err;
  logic [6:0] unit_flagged;

  err_collect #(.N(N_TRIB + N_CONT + 2)) core_collect (
    .clk(clk_core), .rst(rst_core),
    .err_in({rate_err, mux_err, control_err, framer_err}),
    .err_groups(), .err_out(control_flagged), .stage_err(collect_err[4])
  );

  err_collect #(.N(N_TRIB)) store_collect (
    .clk(clk_core), .rst(rst_core), .err_in(store_err_read), .err_groups(), .err_out(store_flagged),
    .stage_err(collect_err[5])
  );

  err_collect #(.N(7), .GROUP(1)) unit_collect (
    .clk(clk_core), .rst(rst_core),
    .err_in({|{collect_err[6:4], sync_err, edge_err, sticky_err[3], clear_dst_err[2]}, monitor_err, bus_core_err,
             timing_err, monitor_err_core, time_err_core, gear_err_write}),
    .err_groups(unit_flagged), .err_out(), .stage_err(collect_err[6])
  );

  // voter groups
  // Each group is a level in core, and its rising edge is a pulse for the monitor counters.
  // Group 12 is the monitor and trace with their sources, and group 15 is spare.
  logic [15:0] group_level, group_last;

  assign group_level = {1'b0,
                        unit_flagged[6] | rxa_levels[2] | rxb_levels[2] | reg_levels[3] | reg_levels[5],
                        unit_flagged[4],
                        unit_flagged[5],
                        reg_levels[4],
                        unit_flagged[3],
                        unit_flagged[2] | reg_levels[2] | ref_level,
                        unit_flagged[1] | reg_levels[1],
                        tx_level,
                        unit_flagged[0],
                        store_flagged,
                        rxa_levels[1] | rxb_levels[1],
                        control_flagged,
                        reg_levels[0],
                        rxb_levels[0],
                        rxa_levels[0]};

  tmr_reg #(.W(16)) group_edge (
    .clk(clk_core), .rst(rst_core), .en(1'b1), .d(group_level), .q(group_last), .copies(), .err(edge_err)
  );

  assign group_err_pulse = group_level & ~group_last;

  // the core alarm takes every group collected in core, and the receivers and the clock
  // unit keep alarms of their own
  logic core_flagged;
  assign core_flagged = |group_level[15:3];

  // sticky alarms, cleared by ALARM_CLEAR, and a disagreement in the clear cycle keeps them set

  assign reg_flagged = clock_err | bus_reg_err;

  tmr_reg #(.W(1)) alarm_rxa_reg (
    .clk(clk_rxa), .rst(rst_rxa), .en(rxa_flagged | clear_rxa), .d(rxa_flagged),
    .q(alarm_rxa), .copies(alarm_rxa_copies), .err(sticky_err[0])
  );

  tmr_reg #(.W(1)) alarm_rxb_reg (
    .clk(clk_rxb), .rst(rst_rxb), .en(rxb_flagged | clear_rxb), .d(rxb_flagged),
    .q(alarm_rxb), .copies(alarm_rxb_copies), .err(sticky_err[1])
  );

  tmr_reg #(.W(1)) alarm_reg_reg (
    .clk(clk_reg), .rst(rst_reg_hard), .en(reg_flagged | alarm_clear[2]), .d(reg_flagged),
    .q(alarm_reg), .copies(), .err(sticky_err[2])
  );

  tmr_reg #(.W(1)) alarm_core_reg (
    .clk(clk_core), .rst(rst_core), .en(core_flagged | clear_core), .d(core_flagged),
    .q(alarm_core), .copies(alarm_core_copies), .err(sticky_err[3])
  );

  // alarm discrete
  // The alarms of the other domains are taken into reg and the pin is the vote of one reg
  // register, so alarm_n changes only after a reg edge and never glitches when one alarm clears
  // as another is raised. The register holds the active-low level, so it resets to no alarm.
  logic [2:0] alarm_view;
  logic view_err, pin_err;

  tmr_sync #(.W(3)) alarm_view_sync (
    .clk(clk_reg), .rst(rst_reg_hard),
    .async_in({{alarm_core_copies[2], alarm_rxb_copies[2], alarm_rxa_copies[2]},
               {alarm_core_copies[1], alarm_rxb_copies[1], alarm_rxa_copies[1]},
               {alarm_core_copies[0], alarm_rxb_copies[0], alarm_rxa_copies[0]}}),
    .q(alarm_view), .copies(), .err(view_err)
  );

  tmr_reg #(.W(1), .INIT(1'b1)) alarm_pin (
    .clk(clk_reg), .rst(rst_reg_hard), .en(1'b1), .d(~(|alarm_view | alarm_reg | lock_alarm)),
    .q(alarm_n), .copies(), .err(pin_err)
  );

  assign discrete_err = view_err | pin_err;
  assign alarm_err = |{sticky_err, collect_err, sync_err, edge_err, discrete_err};

  /* verilator lint_on PINCONNECTEMPTY */

  // discretes
  assign holdover_led = holdover;
  assign link_up = ~frame_idle;

endmodule
