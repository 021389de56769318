module perf_monitor #(
  parameter int N = 128
) (
  input  logic         clk,
  input  logic [2:0]   rst,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [N-1:0] count_pulse,
  input  logic         bus_sel,
  input  logic         bus_write,
  input  logic [11:0]  bus_addr,
  input  logic [31:0]  bus_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         bus_ack,
  output logic [31:0]  bus_rdata,
  output logic         ram_sec,
  output logic         ram_ded,
  output logic         tmr_err,
  output logic [8:0]   ded_address,
  output logic         scrub_slot,
  input  logic         scrub_read,
  input  logic         scrub_write,
  input  logic [8:0]   scrub_address,
  input  logic [38:0]  scrub_wdata,
  output logic [38:0]  scrub_rdata,
  output logic         scrub_clash
);

  import ecc_pkg::ecc_encode;
  import ecc_pkg::ecc_syndrome;
  import ecc_pkg::ecc_correct;
  import ecc_pkg::ecc_single;
  import ecc_pkg::ecc_double;
  import monitor_pkg::*;

  localparam int GROUPS = (N + 15) / 16;
  localparam int STAGES = 6;

  // fields of a visit record
  localparam int VALID = 3;
  localparam int ZERO = 2;
  localparam int COPY = 1;
  localparam int CLEAR = 0;

  logic [12:0] err;
  logic [N-1:0] pending_err;

  /* verilator lint_off PINCONNECTEMPTY */

  // slot and sweep position
  // Even cycles visit one counter each. Slot 1 of every four belongs to the scrubber, and
  // slot 3 is left free for the histogram updates.
  logic [1:0] slot;
  logic [7:0] sweep;
  logic       visit, clear_pass, initialized;

  assign visit = !slot[0];

  tmr_reg #(.W(2)) slot_reg (
    .clk(clk), .rst(rst), .en(1'b1), .d(slot + 2'd1), .q(slot), .copies(), .err(err[0])
  );

  tmr_reg #(.W(8)) sweep_reg (
    .clk(clk), .rst(rst), .en(visit), .d(sweep + 8'd1), .q(sweep), .copies(), .err(err[1])
  );

  // The first pass after reset writes every word of both banks without reading, so no
  // word is read before it has been written.
  tmr_reg #(.W(1), .INIT(1'b1)) clear_pass_reg (
    .clk(clk), .rst(rst), .en(visit && sweep == 8'hFF), .d(1'b0), .q(clear_pass), .copies(), .err(err[2])
  );

  // snapshot requests
  logic control_write, pass_start, take_snapshot, take_clear;
  logic request, request_clear, copying, copying_clear;

  assign control_write = bus_sel && bus_write && bus_addr == 12'h000 && bus_wdata[0];
  assign pass_start = visit && sweep == 8'h00 && !clear_pass;
  assign take_snapshot = request || control_write;
  assign take_clear = (request && request_clear) || (control_write && bus_wdata[1]);

  tmr_reg #(.W(4)) snapshot_reg (
    .clk(clk), .rst(rst), .en(1'b1),
    .d(pass_start ? {2'b00, take_snapshot, take_clear} : {take_snapshot, take_clear, copying, copying_clear}),
    .q({request, request_clear, copying, copying_clear}), .copies(), .err(err[3])
  );

  // visit records
  // A record holds the flags of a visit only. The counter index of stage k is the sweep
  // position less the number of visits since, so it is taken from the voted sweep.
  logic [3:0]             record;
  logic [STAGES:1][3:0]   stage;
  logic [7:0]             rate_index, ded_index, write_index;

  assign record = {visit, clear_pass, pass_start ? take_snapshot : copying, pass_start ? take_clear : copying_clear};

  // The trailing indices and the read address are registers of their own that step with the
  // sweep, so the RAM ports and the scrub clash compare take nothing from the sweep's voter,
  // which has loads all over the monitor.
  logic [7:0] read_index;

  tmr_reg #(.W(32), .INIT({8'h00, 8'hFF, 8'hFE, 8'hFD})) index_reg (
    .clk(clk), .rst(rst), .en(visit), .d({sweep + 8'd1, sweep, sweep - 8'd1, sweep - 8'd2}),
    .q({read_index, rate_index, ded_index, write_index}), .copies(), .err(err[12])
  );

  tmr_reg #(.W(4 * STAGES)) stage_reg (
    .clk(clk), .rst(rst), .en(1'b1), .d({stage[STAGES-1:1], record}), .q(stage), .copies(), .err(err[4])
  );

  logic owner_write, snapshot_write, last_write;

  assign owner_write = stage[6][VALID];
  assign snapshot_write = owner_write && (stage[6][COPY] || stage[6][ZERO]);
  // write index 255 compared as sweep position 2, to keep the subtraction off this path
  assign last_write = owner_write && sweep == 8'd2;

  tmr_reg #(.W(1)) initialized_reg (
    .clk(clk), .rst(rst), .en(last_write && stage[6][ZERO]), .d(1'b1), .q(initialized), .copies(), .err(err[5])
  );

  logic [15:0] snapshots;

  tmr_reg #(.W(16)) snapshots_reg (
    .clk(clk), .rst(rst), .en(last_write && stage[6][COPY]), .d(snapshots + 16'd1), .q(snapshots),
    .copies(), .err(err[6])
  );

  // visit decode
  // The group and member of the next visit are decoded one visit ahead, so each pending
  // counter sees its take as the AND of two registered bits.
  logic [7:0]        upcoming_index;
  logic [15:0]       member_hot;
  logic [GROUPS-1:0] group_hot;

  assign upcoming_index = sweep + 8'd1;

  // groups past the last counter get no bit, because nothing is taken there
  tmr_reg #(.W(GROUPS + 16), .INIT((GROUPS + 16)'(17'h1_0001))) decode_reg (
    .clk(clk), .rst(rst), .en(visit),
    .d({GROUPS'(1) << upcoming_index[7:4], 16'd1 << upcoming_index[3:0]}), .q({group_hot, member_hot}),
    .copies(), .err(err[11])
  );

  // pending increments
  // The pending counters are triplicated, because an upset in one would stay in its
  // counter's value until the host clears it.
  logic own_sec, own_ded;
  logic [COUNTER_SLOTS-1:0][9:0] counts;
  logic [COUNTER_SLOTS-1:0][1:0] adds;

  for (genvar i = 0; i < COUNTER_SLOTS; i++) begin : counter
    if (i < N && counter_used(i)) begin : used
      localparam int PW = pending_width(i);
      logic [PW-1:0] count;
      logic [1:0]    add;
      logic          take;

      assign add = {1'b0, count_pulse[i]} + (i == 90 ? {1'b0, own_sec} : i == 91 ? {1'b0, own_ded} : 2'd0);
      assign take = visit && group_hot[i / 16] && member_hot[i % 16];
      assign counts[i] = 10'(count);
      assign adds[i] = add;

      tmr_reg #(.W(PW)) pending (
        .clk(clk), .rst(rst), .en(1'b1), .d(take ? PW'(add) : count + PW'(add)), .q(count),
        .copies(), .err(pending_err[i])
      );
    end else begin : spare
      assign counts[i] = '0;
      assign adds[i] = '0;
      if (i < N) begin : unused
        assign pending_err[i] = 1'b0;
      end
    end
  end

  // The pending value is picked in two steps. In the odd cycle before a visit each group
  // registers its member at the sweep position with that cycle's pulses, and the visit
  // picks the group and adds the pulses. The member is selected by the registered one-hot
  // decode, which equals the sweep position after every visit, to keep the sweep voter
  // off a wide multiplexer.
  logic [15:0][9:0] member_count, ahead_count;
  logic [15:0][1:0] member_add, ahead_add;
  logic [9:0]       taken;

  always_comb
    for (int g = 0; g < 16; g++) begin
      member_count[g] = '0;
      member_add[g] = '0;
      if (g < GROUPS)
        for (int m = 0; m < 16; m++) begin
          member_count[g] = member_count[g] | (counts[g * 16 + m] & {10{member_hot[m]}});
          member_add[g] = member_add[g] | (adds[g * 16 + m] & {2{member_hot[m]}});
        end
    end

  always_ff @(posedge clk) begin
    ahead_count <= member_count;
    ahead_add <= member_add;
    taken <= ahead_count[sweep[7:4]] + 10'(ahead_add[sweep[7:4]]);
  end

  // counter read-modify-write
  logic [38:0] live_rdata, snapshot_rdata, sweep_word, sweep_held, live_code, snapshot_code;
  logic [6:0]  sweep_syndrome;
  logic [31:0] sweep_value, total;
  logic [32:0] sum;
  logic [15:0] increment, increment_2, increment_3;
  logic        sweep_sec, sweep_ded;

  assign sum = {1'b0, sweep_value} + 33'(increment_3);

  always_ff @(posedge clk) begin
    sweep_word <= live_rdata;
    increment <= counter_weight(int'(rate_index)) == 32 ? 16'({taken, 5'd0}) : 16'(taken);

    sweep_syndrome <= ecc_syndrome(sweep_word);
    sweep_held <= sweep_word;
    increment_2 <= increment;

    sweep_value <= stage[3][ZERO] ? 32'd0 : ecc_correct(sweep_held, sweep_syndrome);
    increment_3 <= increment_2;

    total <= sum[32] ? 32'hFFFF_FFFF : sum[31:0];

    live_code <= ecc_encode(stage[5][CLEAR] ? 32'd0 : total);
    snapshot_code <= ecc_encode(stage[5][ZERO] ? 32'd0 : total);
  end

  tmr_reg #(.W(2)) sweep_flags (
    .clk(clk), .rst(rst), .en(1'b1),
    .d({stage[3][VALID] && !stage[3][ZERO] && ecc_single(sweep_syndrome),
        stage[3][VALID] && !stage[3][ZERO] && ecc_double(sweep_syndrome)}),
    .q({sweep_sec, sweep_ded}), .copies(), .err(err[7])
  );

  // host reads
  logic       counter_read, immediate, host_wait, host_issue, copy_in_flight;
  logic [STAGES:1] copy_stages;
  logic [7:0] host_index;
  logic [2:0] host_stage;

  assign counter_read = bus_sel && !bus_write && bus_addr[11:8] == 4'h1 && initialized
                     && int'(bus_addr[7:0]) < N && counter_used(int'(bus_addr[7:0]));
  assign immediate = bus_sel && !counter_read;
  assign host_issue = host_wait && visit;

  tmr_reg #(.W(1)) host_wait_reg (
    .clk(clk), .rst(rst), .en(counter_read || host_issue), .d(counter_read), .q(host_wait),
    .copies(), .err(err[8])
  );

  tmr_reg #(.W(8)) host_index_reg (
    .clk(clk), .rst(rst), .en(counter_read), .d(bus_addr[7:0]), .q(host_index), .copies(), .err(err[9])
  );

  // The host flags are held one cycle longer than the sweep flags, which puts them on odd
  // cycles while the sweep flags fall on even ones, so the two never coincide.
  logic host_sec, host_ded, host_sec_late, host_ded_late;
  logic [38:0] host_word, host_held;
  logic [6:0]  host_syndrome;

  tmr_reg #(.W(8)) host_stage_reg (
    .clk(clk), .rst(rst), .en(1'b1),
    .d({host_stage[1:0], host_issue, immediate || host_stage[2],
        host_stage[2] && ecc_single(host_syndrome), host_stage[2] && ecc_double(host_syndrome),
        host_sec, host_ded}),
    .q({host_stage, bus_ack, host_sec, host_ded, host_sec_late, host_ded_late}), .copies(), .err(err[10])
  );

  always_ff @(posedge clk) begin
    host_word <= snapshot_rdata;
    host_syndrome <= ecc_syndrome(host_word);
    host_held <= host_word;
  end

  always_ff @(posedge clk or posedge rst[0])
    if (rst[0])
      bus_rdata <= '0;
    else if (immediate)
      bus_rdata <= !bus_write && bus_addr == 12'h001
        ? {snapshots, 15'd0, request || copying || copy_in_flight}
        : '0;
    else if (host_stage[2])
      bus_rdata <= ecc_correct(host_held, host_syndrome);

  for (genvar k = 1; k <= STAGES; k++) begin : flight
    assign copy_stages[k] = stage[k][VALID] && stage[k][COPY];
  end

  assign copy_in_flight = |copy_stages;

  // own error flags
  assign own_sec = sweep_sec || host_sec_late;
  assign own_ded = sweep_ded || host_ded_late;
  assign ram_sec = own_sec;
  assign ram_ded = own_ded;
  assign ded_address = sweep_ded ? {1'b0, ded_index} : {1'b1, host_index};

  // banks
  logic scrub_live, scrub_snapshot, scrub_bank;

  assign scrub_slot = slot == 2'd1 && initialized;
  assign scrub_live = scrub_slot && !scrub_address[8];
  assign scrub_snapshot = scrub_slot && scrub_address[8];

  ecc_ram #(.DEPTH(COUNTER_SLOTS), .W(39)) live_ram (
    .wclk(clk), .we(owner_write || (scrub_live && scrub_write)),
    .waddr(slot[0] ? scrub_address[7:0] : write_index),
    .wdata(slot[0] ? scrub_wdata : live_code),
    .rclk(clk), .re(visit || (scrub_live && scrub_read)),
    .raddr(slot[0] ? scrub_address[7:0] : read_index), .rdata(live_rdata)
  );

  ecc_ram #(.DEPTH(COUNTER_SLOTS), .W(39)) snapshot_ram (
    .wclk(clk), .we(snapshot_write || (scrub_snapshot && scrub_write)),
    .waddr(slot[0] ? scrub_address[7:0] : write_index),
    .wdata(slot[0] ? scrub_wdata : snapshot_code),
    .rclk(clk), .re(host_issue || (scrub_snapshot && scrub_read)),
    .raddr(slot[0] ? scrub_address[7:0] : host_index), .rdata(snapshot_rdata)
  );

  always_ff @(posedge clk) begin
    scrub_bank <= scrub_address[8];
    scrub_rdata <= scrub_bank ? snapshot_rdata : live_rdata;
  end

  assign scrub_clash = owner_write && scrub_address[7:0] == write_index
                    && (!scrub_address[8] || snapshot_write);
  /* verilator lint_on PINCONNECTEMPTY */

  logic err_merged, err_stages;
  logic [GROUPS-1:0] pending_group_err;

  // one flag per group of 16 pending counters, so no OR tree over all of them precedes
  // the first collection stage
  always_comb
    for (int g = 0; g < GROUPS; g++)
      pending_group_err[g] = |pending_err[g * 16 +: 16];

  /* verilator lint_off PINCONNECTEMPTY */
  err_collect #(.N(13 + GROUPS), .GROUP(4)) collect (
    .clk(clk), .rst(rst), .err_in({pending_group_err, err}), .err_groups(), .err_out(err_merged),
    .stage_err(err_stages)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  always_ff @(posedge clk or posedge rst[0])
    if (rst[0])
      tmr_err <= 1'b0;
    else
      tmr_err <= err_merged || err_stages;

endmodule
