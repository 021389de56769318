module monitor_sources (
  input  logic                  clk_core,
  input  logic [2:0]            rst_core,
  input  logic                  clk_reg,
  input  logic [2:0]            rst_reg,
  input  logic                  clk_rxa,
  input  logic [2:0]            rst_rxa,
  input  logic                  clk_rxb,
  input  logic [2:0]            rst_rxb,
  input  logic                  clk_tx,
  input  logic [2:0]            rst_tx,
  input  logic [15:0]           store_dropped,
  input  logic [15:0]           store_drop_start,
  input  logic [15:0]           trib_los,
  input  logic [15:0]           store_sec,
  input  logic [15:0]           store_ded,
  input  logic [15:0][9:0]      store_address,
  input  logic [3:0]            buffer_sec,
  input  logic [3:0]            buffer_ded,
  input  logic [15:0]           group_err_pulse,
  input  logic                  holdover,
  input  logic                  frame_idle,
  input  logic                  gear_sec,
  input  logic                  gear_ded,
  input  logic                  loss_event,
  input  logic                  qualify_event,
  input  logic                  range_event,
  input  logic                  gate_done,
  input  logic                  gate_pass,
  input  logic                  holdover_reg,
  input  logic [2:0]            pll_locked,
  input  logic [5:0]            soft_rst,
  input  logic [3:0]            alarm_clear,
  output logic [127:0]          count_pulse,
  output logic [27:0]           event_pulse,
  output logic [27:0][31:0]     event_word,
  output logic                  tmr_err
);

  import monitor_pkg::CODE_RAM_ERROR;

  localparam logic [2:0] NO_RESET = 3'b000;

  /* verilator lint_off PINCONNECTEMPTY */

  // dropped words from rx
  // One pulse per dropped word, and a word takes at least 16 rx cycles (107 ns), against the
  // 56 ns that the crossing needs. The toggles are never reset, so an rx reset cannot raise a
  // false drop, and the flag of the first word of a run rides along as payload.
  logic [15:0] drop_pulse, drop_first;
  logic [15:0] drop_src_err, drop_dst_err;

  for (genvar t = 0; t < 16; t++) begin : trib
    logic clk_rx;
    assign clk_rx = t < 8 ? clk_rxa : clk_rxb;

    pulse_xing #(.W(1)) drop_xing (
      .src_clk(clk_rx), .src_rst(NO_RESET),
      .src_pulse(store_dropped[t]), .src_data(store_drop_start[t]),
      .dst_clk(clk_core), .dst_rst(rst_core), .dst_pulse(drop_pulse[t]), .dst_data(drop_first[t]),
      .src_err(drop_src_err[t]), .dst_err(drop_dst_err[t])
    );
  end

  // gearbox flags from tx
  // The gearbox can flag five words in five consecutive tx cycles, so the flags wait in
  // saturating counts of 7 and leave one of each kind every 16 tx cycles (107 ns).
  logic [2:0] sec_waiting, ded_waiting, sec_next, ded_next;
  logic [3:0] gap;
  logic       gap_done, send_sec, send_ded, pace_err;
  logic [3:0] sec_sum, ded_sum;

  assign gap_done = gap == 4'd0;
  assign send_sec = gap_done && sec_waiting != 3'd0;
  assign send_ded = gap_done && ded_waiting != 3'd0;
  assign sec_sum = {1'b0, sec_waiting} + {3'd0, gear_sec} - {3'd0, send_sec};
  assign ded_sum = {1'b0, ded_waiting} + {3'd0, gear_ded} - {3'd0, send_ded};
  assign sec_next = sec_sum[3] ? 3'd7 : sec_sum[2:0];
  assign ded_next = ded_sum[3] ? 3'd7 : ded_sum[2:0];

  tmr_reg #(.W(10)) gear_pace (
    .clk(clk_tx), .rst(rst_tx), .en(1'b1), .d({sec_next, ded_next, gap + 4'd1}),
    .q({sec_waiting, ded_waiting, gap}), .copies(), .err(pace_err)
  );

  logic gear_sec_pulse, gear_ded_pulse;
  logic [1:0] gear_src_err, gear_dst_err;

  pulse_xing gear_sec_xing (
    .src_clk(clk_tx), .src_rst(NO_RESET), .src_pulse(send_sec), .src_data(1'b0),
    .dst_clk(clk_core), .dst_rst(rst_core), .dst_pulse(gear_sec_pulse), .dst_data(),
    .src_err(gear_src_err[0]), .dst_err(gear_dst_err[0])
  );

  pulse_xing gear_ded_xing (
    .src_clk(clk_tx), .src_rst(NO_RESET), .src_pulse(send_ded), .src_data(1'b0),
    .dst_clk(clk_core), .dst_rst(rst_core), .dst_pulse(gear_ded_pulse), .dst_data(),
    .src_err(gear_src_err[1]), .dst_err(gear_dst_err[1])
  );

  // reference events from reg
  // Loss, qualification and range events are at least one 2,500-cycle gate apart from their
  // own kind, and so are gate results.
  logic gate_failed;

  assign gate_failed = gate_done && !gate_pass && !range_event;

  // holdover time, one tick per 50 reg cycles in holdover
  logic [5:0] tick_count;
  logic       tick, tick_err;

  assign tick = holdover_reg && tick_count == 6'd49;

  tmr_reg #(.W(6)) tick_counter (
    .clk(clk_reg), .rst(rst_reg), .en(holdover_reg), .d(tick ? 6'd0 : tick_count + 6'd1), .q(tick_count),
    .copies(), .err(tick_err)
  );

  // lock losses
  // A lock may chatter, so a loss is taken at most once every 8 reg cycles (160 ns) and
  // a loss within that time of the one before is not counted.
  logic [2:0] locked_last, holdoff;
  logic       lock_loss, lock_err;

  assign lock_loss = |(locked_last & ~pll_locked) && holdoff == 3'd0;

  tmr_reg #(.W(6)) lock_state (
    .clk(clk_reg), .rst(rst_reg), .en(1'b1),
    .d({pll_locked, lock_loss ? 3'd7 : holdoff != 3'd0 ? holdoff - 3'd1 : 3'd0}),
    .q({locked_last, holdoff}), .copies(), .err(lock_err)
  );

  // soft-reset requests, at most one per SPI write (11.2 us)
  logic [5:0] soft_last;
  logic       soft_start, soft_err;

  assign soft_start = |(soft_rst & ~soft_last);

  tmr_reg #(.W(6)) soft_state (
    .clk(clk_reg), .rst(rst_reg), .en(1'b1), .d(soft_rst), .q(soft_last), .copies(), .err(soft_err)
  );

  localparam int REG_EVENTS = 8;

  logic [REG_EVENTS-1:0] reg_pulse, reg_src_err, reg_dst_err;
  logic [2:0]            unlocked;
  logic [5:0]            reset_mask;
  logic [3:0]            cleared;

  pulse_xing loss_xing (
    .src_clk(clk_reg), .src_rst(rst_reg), .src_pulse(loss_event), .src_data(1'b0),
    .dst_clk(clk_core), .dst_rst(rst_core), .dst_pulse(reg_pulse[0]), .dst_data(),
    .src_err(reg_src_err[0]), .dst_err(reg_dst_err[0])
  );

  pulse_xing qualify_xing (
    .src_clk(clk_reg), .src_rst(rst_reg), .src_pulse(qualify_event), .src_data(1'b0),
    .dst_clk(clk_core), .dst_rst(rst_core), .dst_pulse(reg_pulse[1]), .dst_data(),
    .src_err(reg_src_err[1]), .dst_err(reg_dst_err[1])
  );

  pulse_xing gate_xing (
    .src_clk(clk_reg), .src_rst(rst_reg), .src_pulse(gate_failed), .src_data(1'b0),
    .dst_clk(clk_core), .dst_rst(rst_core), .dst_pulse(reg_pulse[2]), .dst_data(),
    .src_err(reg_src_err[2]), .dst_err(reg_dst_err[2])
  );

  pulse_xing tick_xing (
    .src_clk(clk_reg), .src_rst(rst_reg), .src_pulse(tick), .src_data(1'b0),
    .dst_clk(clk_core), .dst_rst(rst_core), .dst_pulse(reg_pulse[3]), .dst_data(),
    .src_err(reg_src_err[3]), .dst_err(reg_dst_err[3])
  );

  pulse_xing #(.W(3)) lock_xing (
    .src_clk(clk_reg), .src_rst(rst_reg), .src_pulse(lock_loss), .src_data(~pll_locked),
    .dst_clk(clk_core), .dst_rst(rst_core), .dst_pulse(reg_pulse[4]), .dst_data(unlocked),
    .src_err(reg_src_err[4]), .dst_err(reg_dst_err[4])
  );

  pulse_xing range_xing (
    .src_clk(clk_reg), .src_rst(rst_reg), .src_pulse(range_event), .src_data(1'b0),
    .dst_clk(clk_core), .dst_rst(rst_core), .dst_pulse(reg_pulse[5]), .dst_data(),
    .src_err(reg_src_err[5]), .dst_err(reg_dst_err[5])
  );

  pulse_xing #(.W(6)) reset_xing (
    .src_clk(clk_reg), .src_rst(rst_reg), .src_pulse(soft_start), .src_data(soft_rst),
    .dst_clk(clk_core), .dst_rst(rst_core), .dst_pulse(reg_pulse[6]), .dst_data(reset_mask),
    .src_err(reg_src_err[6]), .dst_err(reg_dst_err[6])
  );

  // ALARM_CLEAR writes are at least one SPI transaction apart
  pulse_xing #(.W(4)) clear_xing (
    .src_clk(clk_reg), .src_rst(rst_reg), .src_pulse(|alarm_clear), .src_data(alarm_clear),
    .dst_clk(clk_core), .dst_rst(rst_core), .dst_pulse(reg_pulse[7]), .dst_data(cleared),
    .src_err(reg_src_err[7]), .dst_err(reg_dst_err[7])
  );

  // loss-of-signal declarations
  logic [15:0] los_last, los_rise;
  logic        los_err;

  assign los_rise = trib_los & ~los_last;

  tmr_reg #(.W(16)) los_edge (
    .clk(clk_core), .rst(rst_core), .en(1'b1), .d(trib_los), .q(los_last), .copies(), .err(los_err)
  );

  // group rises
  // A rise less than 16 cycles after the last counted rise of its group is not counted,
  // because the flags of one upset can reach a group by paths of different length.
  logic [15:0]      group_rise;
  logic [15:0][3:0] quiet, quiet_next;
  logic             quiet_err;

  always_comb
    for (int g = 0; g < 16; g++) begin
      group_rise[g] = group_err_pulse[g] && quiet[g] == 4'd0;
      quiet_next[g] = group_rise[g] ? 4'd15 : quiet[g] != 4'd0 ? quiet[g] - 4'd1 : 4'd0;
    end

  tmr_reg #(.W(64)) quiet_reg (
    .clk(clk_core), .rst(rst_core), .en(1'b1), .d(quiet_next), .q(quiet), .copies(), .err(quiet_err)
  );

  // first disagreement of each group
  // ALARM_CLEAR re-arms the groups of the alarm it clears: rx_a group 0, rx_b group 1,
  // reg group 2 and core groups 3 to 15.
  logic [15:0] armed, first_err, rearm;
  logic        armed_err;

  assign first_err = group_rise & armed;
  assign rearm = reg_pulse[7] ? {{13{cleared[3]}}, cleared[2:0]} : 16'd0;

  tmr_reg #(.W(16), .INIT(16'hFFFF)) armed_reg (
    .clk(clk_core), .rst(rst_core), .en(1'b1), .d((armed & ~first_err) | rearm), .q(armed),
    .copies(), .err(armed_err)
  );

  // holdover exit, the first payload frame after a holdover
  logic exit_armed, idle_last, holdover_exit, exit_err;

  assign holdover_exit = exit_armed && idle_last && !frame_idle && !holdover;

  tmr_reg #(.W(2)) exit_state (
    .clk(clk_core), .rst(rst_core), .en(1'b1), .d({(exit_armed || holdover) && !holdover_exit, frame_idle}),
    .q({exit_armed, idle_last}), .copies(), .err(exit_err)
  );

  // shared trace source
  // Uncorrectable words of the stores, buffers and gearbox, store overflows and first
  // disagreements wait in one pending bit each and leave lowest first, one every 128 core
  // cycles. That is longer than the trace takes to write every source once, so the shared
  // source is always free when it fires.
  localparam int MERGED = 53;
  localparam int FIRST_GEAR = 20;
  localparam int FIRST_OVERFLOW = 21;
  localparam int FIRST_GROUP = 37;

  logic [MERGED-1:0] merge_in, pending, chosen_hot;
  logic [5:0]        lowest, chosen;
  logic [6:0]        pace;
  logic              emit, waiting, merged_pulse, pending_err, pace_core_err, merged_err, chosen_err;
  logic [31:0]       merged_word, chosen_word;
  logic [15:0][9:0]  held_address;

  assign merge_in = {first_err, drop_pulse & drop_first, gear_ded_pulse, buffer_ded, store_ded};

  // an event in the cycle that its input leaves waits again, with its own address
  always_ff @(posedge clk_core)
    for (int store = 0; store < 16; store++)
      if (store_ded[store] && (!pending[store] || chosen_hot[store]))
        held_address[store] <= store_address[store];

  // The pick takes two registered steps, the lowest waiting bit of each group of eight and
  // then the lowest group, because one priority encoder over all inputs mapped to a chain of
  // 19 LUTs. Pending bits clear only when they leave, and a source leaves at most once in
  // 128 cycles, so a bit picked two cycles earlier still waits when it is sent.
  localparam int PICK_GROUPS = (MERGED + 7) / 8;

  logic [PICK_GROUPS-1:0]      group_any, group_seen;
  logic [PICK_GROUPS-1:0][2:0] group_low, group_low_seen;
  logic                        group_err;

  always_comb
    for (int g = 0; g < PICK_GROUPS; g++) begin
      group_any[g] = 1'b0;
      group_low[g] = '0;
      for (int i = 7; i >= 0; i--)
        if (8 * g + i < MERGED && pending[8 * g + i]) begin
          group_any[g] = 1'b1;
          group_low[g] = 3'(i);
        end
    end

  tmr_reg #(.W(4 * PICK_GROUPS)) group_reg (
    .clk(clk_core), .rst(rst_core), .en(1'b1), .d({group_any, group_low}), .q({group_seen, group_low_seen}),
    .copies(), .err(group_err)
  );

  always_comb begin
    lowest = '0;
    for (int g = PICK_GROUPS - 1; g >= 0; g--)
      if (group_seen[g]) lowest = {3'(g), group_low_seen[g]};
  end

  tmr_reg #(.W(7)) chosen_reg (
    .clk(clk_core), .rst(rst_core), .en(1'b1), .d({|group_seen, lowest}), .q({waiting, chosen}),
    .copies(), .err(chosen_err)
  );

  assign emit = pace == 7'd0 && waiting;
  assign chosen_hot = emit ? MERGED'(1) << chosen : '0;

  tmr_reg #(.W(MERGED)) pending_reg (
    .clk(clk_core), .rst(rst_core), .en(1'b1), .d((pending & ~chosen_hot) | merge_in), .q(pending),
    .copies(), .err(pending_err)
  );

  tmr_reg #(.W(7)) pace_reg (
    .clk(clk_core), .rst(rst_core), .en(1'b1), .d(pace + 7'd1), .q(pace), .copies(), .err(pace_core_err)
  );

  logic [9:0] chosen_address;

  assign chosen_address = held_address[chosen[3:0]];
  assign chosen_word = chosen < 6'd16 ? {CODE_RAM_ERROR, 2'd0, chosen, 6'd0, chosen_address}
                     : chosen <= 6'(FIRST_GEAR) ? {CODE_RAM_ERROR, 2'd0, chosen, 16'd0}
                     : chosen < 6'(FIRST_GROUP) ? {8'h11, 16'd0, 2'd0, chosen - 6'(FIRST_OVERFLOW)}
                     : {8'h20, 16'd0, 2'd0, chosen - 6'(FIRST_GROUP)};

  tmr_reg #(.W(1)) merged_pulse_reg (
    .clk(clk_core), .rst(rst_core), .en(1'b1), .d(emit), .q(merged_pulse), .copies(), .err(merged_err)
  );

  always_ff @(posedge clk_core)
    if (emit) merged_word <= chosen_word;

  // second events of a waiting input
  // Such an event is lost. The losses of a cycle pass three plain registers, as in the
  // trace, and a backlog sends them to the trace's lost count at one per cycle.
  localparam int REFUSED_PARTS = (MERGED + 7) / 8;

  logic [MERGED-1:0]             refused_now, refused;
  logic [REFUSED_PARTS-1:0][3:0] refused_part_now, refused_part;
  logic [5:0]                    refused_now_count, refused_add;
  logic [15:0]                   refused_backlog;
  logic [16:0]                   refused_sum;
  logic                          refused_send, refused_pulse, backlog_err, refused_pulse_err;

  assign refused_now = merge_in & pending & ~chosen_hot;

  always_comb
    for (int g = 0; g < REFUSED_PARTS; g++) begin
      refused_part_now[g] = '0;
      for (int b = 0; b < 8; b++)
        if (g * 8 + b < MERGED) refused_part_now[g] = refused_part_now[g] + 4'(refused[g * 8 + b]);
    end

  always_comb begin
    refused_now_count = '0;
    for (int g = 0; g < REFUSED_PARTS; g++)
      refused_now_count = refused_now_count + 6'(refused_part[g]);
  end

  always_ff @(posedge clk_core or posedge rst_core[0])
    if (rst_core[0]) begin
      refused <= '0;
      refused_part <= '0;
      refused_add <= '0;
    end else begin
      refused <= refused_now;
      refused_part <= refused_part_now;
      refused_add <= refused_now_count;
    end

  assign refused_sum = {1'b0, refused_backlog} + 17'(refused_add);
  assign refused_send = refused_backlog != 16'd0;

  tmr_reg #(.W(16)) refused_backlog_reg (
    .clk(clk_core), .rst(rst_core), .en(1'b1),
    .d((refused_sum[16] ? 16'hFFFF : refused_sum[15:0]) - 16'(refused_send)),
    .q(refused_backlog), .copies(), .err(backlog_err)
  );

  tmr_reg #(.W(1)) refused_pulse_reg (
    .clk(clk_core), .rst(rst_core), .en(1'b1), .d(refused_send), .q(refused_pulse), .copies(),
    .err(refused_pulse_err)
  );

  // trace sources, lowest first
  assign event_pulse = {20'd0, merged_pulse, reg_pulse[4], reg_pulse[6], holdover_exit, reg_pulse[5],
                        reg_pulse[0], reg_pulse[1], reg_pulse[0]};

  assign event_word[0] = {8'h01, 24'd0};
  assign event_word[1] = {8'h02, 24'd0};
  assign event_word[2] = {8'h03, 24'd0};
  assign event_word[3] = {8'h03, 24'd1};
  assign event_word[4] = {8'h04, 24'd0};
  assign event_word[5] = {8'h05, 18'd0, reset_mask};
  assign event_word[6] = {8'h06, 21'd0, unlocked};
  assign event_word[7] = merged_word;
  assign event_word[27:8] = '0;

  // counters
  // the input of counter 116 carries the losses of the shared source into the trace
  assign count_pulse = {11'd0, refused_pulse, reg_pulse[5], reg_pulse[4], reg_pulse[3], reg_pulse[2],
                        reg_pulse[1], reg_pulse[0], group_rise, 4'd0, gear_ded_pulse, gear_sec_pulse,
                        buffer_ded, buffer_sec, store_ded, store_sec, los_rise, drop_pulse & drop_first,
                        drop_pulse};

  // disagreement of the source-side state, into core
  logic rxa_flagged, rxb_flagged;
  logic [1:0] stage_err;
  logic [3:0] level, level_err;

  err_collect #(.N(8)) rxa_collect (
    .clk(clk_rxa), .rst(rst_rxa), .err_in(drop_src_err[7:0]), .err_groups(), .err_out(rxa_flagged),
    .stage_err(stage_err[0])
  );

  err_collect #(.N(8)) rxb_collect (
    .clk(clk_rxb), .rst(rst_rxb), .err_in(drop_src_err[15:8]), .err_groups(), .err_out(rxb_flagged),
    .stage_err(stage_err[1])
  );

  flag_sync rxa_flags (
    .src_clk(clk_rxa), .src_rst(rst_rxa), .flag(rxa_flagged | stage_err[0]),
    .dst_clk(clk_core), .dst_rst(rst_core), .level(level[0]), .pulse(), .tmr_err(level_err[0])
  );

  flag_sync rxb_flags (
    .src_clk(clk_rxb), .src_rst(rst_rxb), .flag(rxb_flagged | stage_err[1]),
    .dst_clk(clk_core), .dst_rst(rst_core), .level(level[1]), .pulse(), .tmr_err(level_err[1])
  );

  flag_sync tx_flags (
    .src_clk(clk_tx), .src_rst(rst_tx), .flag(pace_err | |gear_src_err),
    .dst_clk(clk_core), .dst_rst(rst_core), .level(level[2]), .pulse(), .tmr_err(level_err[2])
  );

  flag_sync reg_flags (
    .src_clk(clk_reg), .src_rst(rst_reg), .flag(tick_err | lock_err | soft_err | |reg_src_err),
    .dst_clk(clk_core), .dst_rst(rst_core), .level(level[3]), .pulse(), .tmr_err(level_err[3])
  );

  // the flags of each row of crossings are merged before they are registered
  logic core_flagged, core_stage_err;

  err_collect #(.N(17), .GROUP(4)) core_collect (
    .clk(clk_core), .rst(rst_core),
    .err_in({|level, |level_err, |drop_dst_err[7:0], |drop_dst_err[15:8], |gear_dst_err, |reg_dst_err,
             los_err, armed_err, exit_err, pending_err, pace_core_err, merged_err,
             chosen_err, group_err, quiet_err, backlog_err, refused_pulse_err}),
    .err_groups(), .err_out(core_flagged), .stage_err(core_stage_err)
  );

  /* verilator lint_on PINCONNECTEMPTY */

  assign tmr_err = core_flagged | core_stage_err;

endmodule
