module crossing_probe (
  input  logic       clk_reg,
  input  logic       clk_rxa,
  input  logic       clk_core,
  input  logic       por_n,
  output logic [3:0] seen,
  output logic       err
);

  /* verilator lint_off PINCONNECTEMPTY */

  // start-up in reg releases the other domains
  logic [2:0] rst_reg, rst_rxa, rst_core;
  logic [3:0] count;

  reset_sync3 reg_sync (.clk(clk_reg), .arst(~por_n), .rst(rst_reg));

  tmr_reg #(.W(4)) sequence_state (
    .clk(clk_reg), .rst(rst_reg), .en(~&count), .d(count + 1'b1), .q(count), .copies(), .err()
  );

  reset_sync3 rxa_sync (.clk(clk_rxa), .arst(~&count), .rst(rst_rxa));
  reset_sync3 core_sync (.clk(clk_core), .arst(~&count), .rst(rst_core));

  // rx side
  logic [31:0] word;
  logic [1:0] slip_toggle;
  logic [2:0][1:0] slip_toggle_copies;
  logic los;
  logic [4:0] los_count;

  always_ff @(posedge clk_rxa)
    word <= word + 32'd3;

  tmr_reg #(.W(2)) slip_toggles (
    .clk(clk_rxa), .rst(rst_rxa), .en(1'b1), .d(slip_toggle ^ {word[4] & word[7], word[5] & ~word[7]}),
    .q(slip_toggle), .copies(slip_toggle_copies), .err()
  );

  tmr_reg #(.W(6)) los_state (
    .clk(clk_rxa), .rst(rst_rxa), .en(1'b1), .d({&los_count, los_count + 1'b1}), .q({los, los_count}),
    .copies(), .err()
  );

  // store, rate and local time into core
  logic [31:0] rd_data;
  logic [10:0] fill;
  logic empty, ready, store_err_write, store_err_read;

  trib_store store (
    .wclk(clk_rxa), .wrst(rst_rxa), .wr_valid(word[0]), .wr_data(word), .dropped(),
    .drop_start(), .rclk(clk_core), .rrst(rst_core), .rd_en(~empty), .rd_data(rd_data),
    .rd_valid(), .rd_sec(), .rd_ded(), .rd_address(), .empty(empty), .fill(fill), .ready(ready),
    .tmr_err_write(store_err_write), .tmr_err_read(store_err_read)
  );

  logic [19:0] time_core;
  logic time_err_reg, time_err_core;

  local_time #(.W(20)) time_base (
    .clk_reg(clk_reg), .rst_reg(rst_reg), .clk_core(clk_core), .rst_core(rst_core),
    .time_reg(), .gray_copies(), .time_core(time_core), .time_core_copies(),
    .tmr_err_reg(time_err_reg), .tmr_err_core(time_err_core)
  );

  logic [2:0] boundary_copies;
  logic gate_err;

  rate_gate #(.RATE_GATE_LOG2(4)) gate (
    .clk(clk_core), .rst(rst_core), .local_time(time_core), .boundary_copies(boundary_copies), .tmr_err(gate_err)
  );

  logic [17:0] rate_core;
  logic rate_valid, los_core, capture_err;

  rate_capture #(.RATE_GATE_LOG2(4)) rate_cross (
    .clk(clk_core), .rst(rst_core), .slip_toggle_copies(slip_toggle_copies), .boundary_copies(boundary_copies),
    .restart(~ready), .los_async(los), .rate(rate_core), .rate_valid(rate_valid), .rate_copies(), .valid_copies(),
    .los(los_core), .tmr_err(capture_err)
  );

  // outputs sampled in core
  always_ff @(posedge clk_core)
    seen <= {^rd_data, ^fill ^ ready, ^rate_core ^ rate_valid ^ los_core, ^time_core};

  // the store and local time flag disagreement from both of their domains, as in the image
  logic rxa_store_flagged, rxa_level, reg_level;

  err_collect #(.N(1)) rxa_store_collect (
    .clk(clk_rxa), .rst(rst_rxa), .err_in(store_err_write), .err_groups(), .err_out(rxa_store_flagged),
    .stage_err()
  );

  flag_sync #(.W(1)) rxa_flags (
    .src_clk(clk_rxa), .src_rst(rst_rxa), .flag(rxa_store_flagged),
    .dst_clk(clk_core), .dst_rst(rst_core), .level(rxa_level), .pulse(), .tmr_err()
  );

  flag_sync #(.W(1)) reg_flags (
    .src_clk(clk_reg), .src_rst(rst_reg), .flag(time_err_reg),
    .dst_clk(clk_core), .dst_rst(rst_core), .level(reg_level), .pulse(), .tmr_err()
  );

  err_collect #(.N(6)) core_collect (
    .clk(clk_core), .rst(rst_core),
    .err_in({rxa_level, reg_level, store_err_read, capture_err, time_err_core, gate_err}),
    .err_groups(), .err_out(err), .stage_err()
  );

  /* verilator lint_on PINCONNECTEMPTY */

endmodule
