module event_trace #(
  parameter int N_SRC = 32
) (
  input  logic                   clk,
  input  logic [2:0]             rst,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [19:0]            local_time,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                   enable,
  input  logic [N_SRC-1:0]       event_pulse,
  input  logic [N_SRC-1:0][31:0] event_word,
  input  logic                   source_lost,
  input  logic                   bus_sel,
  input  logic                   bus_write,
  input  logic [11:0]            bus_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]            bus_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                   bus_ack,
  output logic [31:0]            bus_rdata,
  output logic                   lost_pulse,
  output logic                   ram_sec,
  output logic                   ram_ded,
  output logic                   tmr_err,
  output logic [9:0]             ded_address,
  output logic                   scrub_slot,
  input  logic                   scrub_read,
  input  logic                   scrub_write,
  input  logic [9:0]             scrub_address,
  input  logic [38:0]            scrub_wdata,
  output logic [38:0]            scrub_rdata,
  output logic                   scrub_clash
);

  import ecc_pkg::ecc_encode;
  import ecc_pkg::ecc_syndrome;
  import ecc_pkg::ecc_correct;
  import ecc_pkg::ecc_single;
  import ecc_pkg::ecc_double;

  localparam int SW = N_SRC > 1 ? $clog2(N_SRC) : 1;
  localparam int LW = $clog2(N_SRC + 3);

  logic [15:0] err;

  /* verilator lint_off PINCONNECTEMPTY */

  // owner and scrubber cycles
  logic phase, owner, clearing;

  assign owner = !phase;

  tmr_reg #(.W(1)) phase_reg (
    .clk(clk), .rst(rst), .en(1'b1), .d(!phase), .q(phase), .copies(), .err(err[0])
  );

  // time since reset
  // The core view of local time steps by exactly one tick, so every change of its lowest
  // bit is one tick.
  logic        previous;
  logic [31:0] elapsed;

  tmr_reg #(.W(1)) previous_reg (
    .clk(clk), .rst(rst), .en(1'b1), .d(local_time[0]), .q(previous), .copies(), .err(err[1])
  );

  tmr_reg #(.W(32)) elapsed_reg (
    .clk(clk), .rst(rst), .en(local_time[0] != previous), .d(elapsed + 32'd1), .q(elapsed),
    .copies(), .err(err[2])
  );

  // pointers and fill
  logic [8:0] write_pointer, read_pointer;
  logic [9:0] fill;
  logic       full, entry_write, owner_write, pop;

  assign full = fill[9];
  assign owner_write = owner && (clearing || entry_write);

  tmr_reg #(.W(1), .INIT(1'b1)) clearing_reg (
    .clk(clk), .rst(rst), .en(owner && clearing && write_pointer == 9'h1FF), .d(1'b0), .q(clearing),
    .copies(), .err(err[3])
  );

  tmr_reg #(.W(9)) write_pointer_reg (
    .clk(clk), .rst(rst), .en(owner_write), .d(write_pointer + 9'd1), .q(write_pointer),
    .copies(), .err(err[4])
  );

  tmr_reg #(.W(9)) read_pointer_reg (
    .clk(clk), .rst(rst), .en(pop), .d(read_pointer + 9'd1), .q(read_pointer), .copies(), .err(err[5])
  );

  tmr_reg #(.W(10)) fill_reg (
    .clk(clk), .rst(rst), .en(1'b1), .d(fill + 10'(entry_write && owner) - 10'(pop)), .q(fill),
    .copies(), .err(err[6])
  );

  // pending events
  logic [N_SRC-1:0]       pending, accept, refuse, release_source;
  logic [N_SRC-1:0][31:0] held;

  assign accept = {N_SRC{enable && !full}} & event_pulse & ~pending;
  assign refuse = {N_SRC{enable}} & event_pulse & ({N_SRC{full}} | pending);

  tmr_reg #(.W(N_SRC)) pending_reg (
    .clk(clk), .rst(rst), .en(1'b1), .d((pending & ~release_source) | accept), .q(pending),
    .copies(), .err(err[7])
  );

  always_ff @(posedge clk)
    for (int s = 0; s < N_SRC; s++)
      if (accept[s]) held[s] <= event_word[s];

  // entry pipeline
  // The lowest pending source is chosen on a scrubber cycle, its word is taken on the next
  // owner cycle and the source is released then, and the entry is written on the owner
  // cycle after that.
  logic          choose, chosen, taken, ready, dropped;
  logic [SW-1:0] first, choice;
  logic [31:0]   entry_word;
  logic [38:0]   time_code, event_code;

  always_comb begin
    first = '0;
    for (int s = N_SRC - 1; s >= 0; s--)
      if (pending[s]) first = SW'(s);
  end

  assign choose = phase && !clearing && |pending;
  assign entry_write = ready && !full;
  assign dropped = owner && ready && full;

  tmr_reg #(.W(SW)) choice_reg (
    .clk(clk), .rst(rst), .en(choose), .d(first), .q(choice), .copies(), .err(err[8])
  );

  tmr_reg #(.W(3)) entry_stage_reg (
    .clk(clk), .rst(rst), .en(1'b1), .d({choose, chosen, taken}), .q({chosen, taken, ready}),
    .copies(), .err(err[9])
  );

  always_comb begin
    release_source = '0;
    if (chosen) release_source[choice] = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (chosen)
      entry_word <= held[choice];
    time_code <= ecc_encode(elapsed);
    event_code <= ecc_encode(entry_word);
  end

  // lost events
  logic [LW-1:0] lost_now, lost_add;
  logic [31:0]   lost;
  logic [32:0]   lost_sum;
  logic [15:0]   backlog;
  logic [16:0]   backlog_sum;
  logic [1:0]    beat;
  logic          emit;

  // The refused events and their partial counts are plain registers, because they are the
  // lost count of one cycle on its way into TRACE_LOST and the backlog.
  logic [N_SRC+1:0] refused;

  localparam int PARTS = (N_SRC + 9) / 8;

  logic [PARTS-1:0][3:0] part_now, part;

  always_comb
    for (int g = 0; g < PARTS; g++) begin
      part_now[g] = '0;
      for (int b = 0; b < 8; b++)
        if (g * 8 + b <= N_SRC + 1) part_now[g] = part_now[g] + 4'(refused[g * 8 + b]);
    end

  always_comb begin
    lost_now = '0;
    for (int g = 0; g < PARTS; g++)
      lost_now = lost_now + LW'(part[g]);
  end

  always_ff @(posedge clk or posedge rst[0])
    if (rst[0]) begin
      refused <= '0;
      part <= '0;
      lost_add <= '0;
    end else begin
      refused <= {enable && source_lost, dropped, refuse};
      part <= part_now;
      lost_add <= lost_now;
    end

  assign lost_sum = {1'b0, lost} + 33'(lost_add);
  assign backlog_sum = {1'b0, backlog} + 17'(lost_add);
  assign emit = beat == 2'd0 && backlog != 16'd0;

  tmr_reg #(.W(32)) lost_reg (
    .clk(clk), .rst(rst), .en(1'b1), .d(lost_sum[32] ? 32'hFFFF_FFFF : lost_sum[31:0]), .q(lost),
    .copies(), .err(err[10])
  );

  // Counter 116 takes at most one pulse every four cycles, so the trace keeps a backlog and
  // pays it out at that rate.
  tmr_reg #(.W(16)) backlog_reg (
    .clk(clk), .rst(rst), .en(1'b1),
    .d((backlog_sum[16] ? 16'hFFFF : backlog_sum[15:0]) - 16'(emit)),
    .q(backlog), .copies(), .err(err[11])
  );

  tmr_reg #(.W(3)) beat_reg (
    .clk(clk), .rst(rst), .en(1'b1), .d({beat + 2'd1, emit}), .q({beat, lost_pulse}),
    .copies(), .err(err[12])
  );

  // host reads
  logic       oldest_read, immediate, host_wait, host_event, host_issue;
  logic [2:0] host_stage;

  assign oldest_read = bus_sel && !bus_write && bus_addr[11:1] == 11'h001 && fill != 10'd0;
  assign immediate = bus_sel && !oldest_read;
  assign host_issue = host_wait && owner;
  assign pop = host_stage[2] && host_event;

  tmr_reg #(.W(1)) host_wait_reg (
    .clk(clk), .rst(rst), .en(oldest_read || host_issue), .d(oldest_read), .q(host_wait),
    .copies(), .err(err[13])
  );

  tmr_reg #(.W(1)) host_event_reg (
    .clk(clk), .rst(rst), .en(oldest_read), .d(bus_addr[0]), .q(host_event), .copies(), .err(err[14])
  );

  logic [38:0] time_rdata, event_rdata, host_word, host_held;
  logic [6:0]  host_syndrome;
  logic        host_sec, host_ded;

  tmr_reg #(.W(6)) host_stage_reg (
    .clk(clk), .rst(rst), .en(1'b1),
    .d({host_stage[1:0], host_issue, immediate || host_stage[2],
        host_stage[2] && ecc_single(host_syndrome), host_stage[2] && ecc_double(host_syndrome)}),
    .q({host_stage, bus_ack, host_sec, host_ded}), .copies(), .err(err[15])
  );

  always_ff @(posedge clk) begin
    host_word <= host_event ? event_rdata : time_rdata;
    host_syndrome <= ecc_syndrome(host_word);
    host_held <= host_word;
    if (host_stage[2])
      ded_address <= {host_event, read_pointer};
  end

  always_ff @(posedge clk or posedge rst[0])
    if (rst[0])
      bus_rdata <= '0;
    else if (immediate)
      bus_rdata <= bus_write ? '0
                 : bus_addr == 12'h000 ? {15'd0, full, 6'd0, fill}
                 : bus_addr == 12'h001 ? lost
                 : '0;
    else if (host_stage[2])
      bus_rdata <= ecc_correct(host_held, host_syndrome);

  assign ram_sec = host_sec;
  assign ram_ded = host_ded;

  // entry RAMs
  logic scrub_time, scrub_event, scrub_ram;

  assign scrub_slot = phase && !clearing;
  assign scrub_time = scrub_slot && !scrub_address[9];
  assign scrub_event = scrub_slot && scrub_address[9];

  ecc_ram #(.DEPTH(512), .W(39)) time_ram (
    .wclk(clk), .we(owner_write || (scrub_time && scrub_write)),
    .waddr(phase ? scrub_address[8:0] : write_pointer),
    .wdata(phase ? scrub_wdata : clearing ? 39'd0 : time_code),
    .rclk(clk), .re((host_issue && !host_event) || (scrub_time && scrub_read)),
    .raddr(phase ? scrub_address[8:0] : read_pointer), .rdata(time_rdata)
  );

  ecc_ram #(.DEPTH(512), .W(39)) event_ram (
    .wclk(clk), .we(owner_write || (scrub_event && scrub_write)),
    .waddr(phase ? scrub_address[8:0] : write_pointer),
    .wdata(phase ? scrub_wdata : clearing ? 39'd0 : event_code),
    .rclk(clk), .re((host_issue && host_event) || (scrub_event && scrub_read)),
    .raddr(phase ? scrub_address[8:0] : read_pointer), .rdata(event_rdata)
  );

  always_ff @(posedge clk) begin
    scrub_ram <= scrub_address[9];
    scrub_rdata <= scrub_ram ? event_rdata : time_rdata;
  end

  assign scrub_clash = owner_write && scrub_address[8:0] == write_pointer;
  /* verilator lint_on PINCONNECTEMPTY */

  logic err_merged, err_stages;

  /* verilator lint_off PINCONNECTEMPTY */
  err_collect #(.N(16), .GROUP(4)) collect (
    .clk(clk), .rst(rst), .err_in(err), .err_groups(), .err_out(err_merged), .stage_err(err_stages)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  always_ff @(posedge clk or posedge rst[0])
    if (rst[0])
      tmr_err <= 1'b0;
    else
      tmr_err <= err_merged || err_stages;

endmodule
