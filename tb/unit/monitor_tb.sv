`timescale 1ns/1fs

module monitor_tb;

  import ecc_pkg::ecc_encode;

  localparam real CLK_NS = 1000.0 / 93.75;
  localparam int N_EXT = 28;
  localparam int SWEEP = 512;
  localparam int SNAPSHOT_LIMIT = 1030;
  localparam int SCRUB_PASS = 49152;
  localparam int PASS_LIMIT = 93750;
  localparam int TRACE_DELAY = 2 * 32 + 4;

  localparam logic [14:0] MON_CONTROL = 15'h1000;
  localparam logic [14:0] MON_STATUS = 15'h1001;
  localparam logic [14:0] MON_COUNTER = 15'h1100;
  localparam logic [14:0] TRACE_STATUS = 15'h2000;
  localparam logic [14:0] TRACE_LOST = 15'h2001;
  localparam logic [14:0] TRACE_TIME = 15'h2002;
  localparam logic [14:0] TRACE_EVENT = 15'h2003;

  int passed = 0;
  int failed = 0;
  string perturb = "";

  // +perturb=<check> adds one to that check's expected value, to show that it can fail
  task automatic check(input string name, input longint actual, input longint expected, input string detail = "");
    bit ok;
    if (name == perturb) expected++;
    ok = actual == expected;
    if (ok) passed++;
    else failed++;
    $display("%0s  %0s  %0s", ok ? "pass" : "FAIL", name, detail);
  endtask

  task automatic check_true(input string name, input bit ok, input string detail = "");
    check(name, longint'(ok), 1, detail);
  endtask

  // clock, core cycle count and local time
  logic clk = 1'b0;
  always #(CLK_NS / 2.0) clk = ~clk;

  logic [2:0]  rst = '1;
  longint      cycle = 0;
  longint      ticks = 0;
  logic [19:0] local_time = 20'hFFF00;
  int          time_phase = 0;

  // Local time starts near the top of its 20-bit range, so that a time word copied from
  // local_time instead of counted from the reset cannot pass.
  always @(posedge clk) begin
    time_phase += 800;
    if (time_phase >= 1500) begin
      time_phase -= 1500;
      local_time <= local_time + 20'd1;
      if (!rst[0]) ticks++;
    end
    if (rst[0]) begin
      cycle = 0;
      ticks = 0;
    end else
      cycle++;
  end

  function automatic bit pass_ok(input longint length, input bit first);
    return first ? length <= SCRUB_PASS && length > SCRUB_PASS - 32 : length == SCRUB_PASS;
  endfunction

  function automatic bit stamp_ok(input longint stamp, input longint low, input int cycles);
    return stamp + 1 >= low && stamp <= low + (longint'(cycles) * 800 + 1499) / 1500 + 1;
  endfunction

  // unit under test
  logic                   trace_enable = 1'b1;
  logic [127:0]           count_pulse = '0;
  logic [N_EXT-1:0]       event_pulse = '0;
  logic [N_EXT-1:0][31:0] event_word = '0;
  logic                   bus_req = 1'b0;
  logic                   bus_write = 1'b0;
  logic [14:0]            bus_addr = '0;
  logic [31:0]            bus_wdata = '0;
  logic                   bus_ack;
  logic [31:0]            bus_rdata;
  logic                   ecc_sec, ecc_ded, tmr_err;

  monitor_unit #(.N_EXT(N_EXT)) dut (
    .clk(clk), .rst(rst), .local_time(local_time), .trace_enable(trace_enable),
    .count_pulse(count_pulse), .event_pulse(event_pulse), .event_word(event_word),
    .bus_req(bus_req), .bus_write(bus_write), .bus_addr(bus_addr), .bus_wdata(bus_wdata),
    .bus_ack(bus_ack), .bus_rdata(bus_rdata), .ecc_sec(ecc_sec), .ecc_ded(ecc_ded), .tmr_err(tmr_err)
  );

  // flags and voters
  int            sec_cycles = 0;
  int            ded_cycles = 0;
  int            voter_cycles = 0;
  longint        last_sec = -1;

  always @(negedge clk)
    if (!rst[0]) begin
      if (ecc_sec) begin
        sec_cycles++;
        last_sec = cycle;
      end
      if (ecc_ded) ded_cycles++;
      if (tmr_err) voter_cycles++;
    end

  // core bus, one request in flight, address and data held until the answer
  int     bus_errors = 0;
  int     bus_slowest = 0;
  bit     bus_waiting = 1'b0;
  longint issued = 0;
  string  bus_problem = "";

  always @(negedge clk) begin
    if (bus_ack && !bus_waiting) begin
      bus_errors++;
      bus_problem = "answer with no request";
    end
    if (!bus_ack && bus_rdata != '0) begin
      bus_errors++;
      bus_problem = $sformatf("bus_rdata %h without bus_ack", bus_rdata);
    end
  end

  task automatic bus_access(input bit write, input logic [14:0] address, input logic [31:0] data,
                            output logic [31:0] result, input bit now = 1'b0);
    int latency;
    if (!now) @(negedge clk);
    bus_req = 1'b1;
    bus_write = write;
    bus_addr = address;
    bus_wdata = data;
    bus_waiting = 1'b1;
    issued = cycle;
    @(negedge clk);
    bus_req = 1'b0;
    while (!bus_ack && cycle - issued < 64) @(negedge clk);
    latency = int'(cycle - issued);
    result = bus_rdata;
    if (!bus_ack) begin
      bus_errors++;
      bus_problem = $sformatf("no answer to %h", address);
    end else if (latency < 1 || latency > 6) begin
      bus_errors++;
      bus_problem = $sformatf("answer to %h after %0d cycles", address, latency);
    end
    if (latency > bus_slowest) bus_slowest = latency;
    @(negedge clk);
    if (bus_ack) begin
      bus_errors++;
      bus_problem = "answer longer than one cycle";
    end
    bus_waiting = 1'b0;
  endtask

  task automatic read(input logic [14:0] address, output logic [31:0] result);
    bus_access(1'b0, address, '0, result);
  endtask

  task automatic write(input logic [14:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    bus_access(1'b1, address, data, ignored);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_until(input longint target);
    while (cycle < target) @(negedge clk);
  endtask

  // counter pulses and the count sent to each index
  int     period [128];
  int     phase [128];
  int     remaining [128];
  longint sent [128];

  function automatic longint weight(input int index);
    return index < 16 ? 32 : 1;
  endfunction

  function automatic bit outside(input int index);
    return index < 90 || (index >= 94 && index <= 115);
  endfunction

  always @(negedge clk) begin
    logic [127:0] next;
    next = '0;
    if (!rst[0])
      for (int i = 0; i < 128; i++)
        if (period[i] != 0 && remaining[i] != 0) begin
          if (phase[i] == 0) begin
            next[i] = 1'b1;
            sent[i] += weight(i);
            if (remaining[i] > 0) remaining[i]--;
          end
          phase[i] = (phase[i] + 1) % period[i];
        end
    count_pulse = next;
  end

  task automatic pulses(input int index, input int count, input int every, input int offset = 0);
    period[index] = every;
    phase[index] = offset % every;
    remaining[index] = count;
  endtask

  task automatic stop_pulses();
    for (int i = 0; i < 128; i++) remaining[i] = 0;
  endtask

  task automatic forget_pulses();
    for (int i = 0; i < 128; i++) sent[i] = 0;
  endtask

  task automatic wait_pulses_done();
    bit busy;
    do begin
      @(negedge clk);
      busy = 1'b0;
      for (int i = 0; i < 128; i++) busy |= remaining[i] != 0;
    end while (busy);
  endtask

  // snapshots
  int          watch_index [$];
  logic [31:0] watch_value [$];
  int          status_errors = 0;
  int          late_snapshots = 0;
  longint      slowest_snapshot = 0;
  logic [31:0] counter [256];
  string       status_problem = "";

  task automatic status_error(input string text);
    status_errors++;
    if (status_problem == "") status_problem = text;
  endtask

  // Each status read that still shows the request running was issued before the pass
  // ended, so a read issued 1,030 cycles or more after the request must show it done.
  task automatic snapshot(input bit clear, input bit watch = 1'b0);
    logic [31:0] status, value;
    logic [15:0] earlier;
    longint requested;
    int index;
    read(MON_STATUS, status);
    earlier = status[31:16];
    if (status[0]) status_error("snapshot already running");
    write(MON_CONTROL, clear ? 32'h3 : 32'h1);
    requested = issued;
    index = 0;
    do begin
      read(MON_STATUS, status);
      if (status[15:1] != '0) status_error($sformatf("MON_STATUS %h", status));
      if (status[31:16] == earlier) begin
        if (!status[0]) status_error("bit 0 clear while the request waits");
        else begin
          if (issued - requested > slowest_snapshot) slowest_snapshot = issued - requested;
          if (issued - requested >= SNAPSHOT_LIMIT) late_snapshots++;
        end
        if (watch) begin
          while (!outside(index)) index = (index + 1) % 128;
          read(MON_COUNTER + 15'(index), value);
          watch_index.push_back(index);
          watch_value.push_back(value);
          index = (index + 7) % 128;
        end
      end
    end while (status[31:16] == earlier && cycle - requested < 5000);
    if (status[31:16] != earlier + 16'd1) status_error($sformatf("count %0d after %0d", status[31:16], earlier));
    if (status[0]) status_error("bit 0 set after the count stepped");
  endtask

  task automatic read_counters(input int count);
    for (int i = 0; i < count; i++)
      read(MON_COUNTER + 15'(i), counter[i]);
  endtask

  // trace
  longint      lost = 0;
  logic [31:0] entry_time [$];
  logic [31:0] entry_word [$];
  longint      fired_ticks = 0;

  function automatic logic [31:0] word_of(input int source, input int tag);
    return {8'(8'h40 + source), 8'(tag), 16'(source * 257)};
  endfunction

  // one event of source 6 at a chosen cycle
  longint pulse_at = -1;

  always @(negedge clk)
    if (cycle == pulse_at) begin
      event_pulse[6] = 1'b1;
      event_word[6] = word_of(6, 16);
    end else if (cycle == pulse_at + 1)
      event_pulse[6] = 1'b0;

  task automatic fire(input logic [N_EXT-1:0] sources, input int tag);
    @(negedge clk);
    event_pulse = sources;
    for (int s = 0; s < N_EXT; s++)
      if (sources[s]) event_word[s] = word_of(s, tag);
    fired_ticks = ticks;
    @(negedge clk);
    event_pulse = '0;
  endtask

  task automatic drain();
    logic [31:0] status, stamp, word;
    entry_time.delete();
    entry_word.delete();
    read(TRACE_STATUS, status);
    repeat (int'(status[9:0])) begin
      read(TRACE_TIME, stamp);
      read(TRACE_EVENT, word);
      entry_time.push_back(stamp);
      entry_word.push_back(word);
    end
  endtask

  function automatic bit times_rise();
    for (int k = 1; k < entry_time.size(); k++)
      if (entry_time[k] < entry_time[k - 1]) return 1'b0;
    return 1'b1;
  endfunction

  // trace entry writes, seen at the time RAM write port
  int entries_written = 0;
  int last_entry_address = -1;

  always @(negedge clk)
    if (!rst[0] && dut.trace.time_ram.we && !dut.trace.scrub_write) begin
      entries_written++;
      last_entry_address = int'(dut.trace.time_ram.waddr);
    end

  // RAM errors through the injection registry
  int live_id = -1;
  int snapshot_id = -1;
  int time_id = -1;
  int event_id = -1;

  function automatic int ram_id(input string suffix);
    string name;
    for (int id = 0; id < int'(ram_inject_pkg::count()); id++) begin
      name = ram_inject_pkg::names[id];
      if (name.len() >= suffix.len() && name.substr(name.len() - suffix.len(), name.len() - 1) == suffix)
        return id;
    end
    return -1;
  endfunction

  task automatic plant(input int id, input int address, input logic [63:0] mask);
    int unsigned earlier;
    earlier = ram_inject_pkg::applied;
    ram_inject_pkg::arm(id, address, mask);
    while (ram_inject_pkg::applied == earlier) @(posedge clk);
    @(negedge clk);
  endtask

  // scrub ports of both owners, checked against the write-back rule
  scrub_observer #(.AW(9), .SPACING(4)) monitor_scrub (
    .clk(clk), .active(!rst[0]), .cycle(cycle),
    .slot(dut.monitor.scrub_slot), .read(dut.monitor.scrub_read), .write(dut.monitor.scrub_write),
    .address(dut.monitor.scrub_address), .wdata(dut.monitor.scrub_wdata), .rdata(dut.monitor.scrub_rdata),
    .low_we(dut.monitor.live_ram.we), .low_waddr(dut.monitor.live_ram.waddr),
    .low_wdata(dut.monitor.live_ram.wdata), .low_re(dut.monitor.live_ram.re), .low_raddr(dut.monitor.live_ram.raddr),
    .high_we(dut.monitor.snapshot_ram.we), .high_waddr(dut.monitor.snapshot_ram.waddr),
    .high_wdata(dut.monitor.snapshot_ram.wdata), .high_re(dut.monitor.snapshot_ram.re),
    .high_raddr(dut.monitor.snapshot_ram.raddr)
  );

  scrub_observer #(.AW(10), .SPACING(2)) trace_scrub (
    .clk(clk), .active(!rst[0]), .cycle(cycle),
    .slot(dut.trace.scrub_slot), .read(dut.trace.scrub_read), .write(dut.trace.scrub_write),
    .address(dut.trace.scrub_address), .wdata(dut.trace.scrub_wdata), .rdata(dut.trace.scrub_rdata),
    .low_we(dut.trace.time_ram.we), .low_waddr(dut.trace.time_ram.waddr),
    .low_wdata(dut.trace.time_ram.wdata), .low_re(dut.trace.time_ram.re), .low_raddr(dut.trace.time_ram.raddr),
    .high_we(dut.trace.event_ram.we), .high_waddr(dut.trace.event_ram.waddr),
    .high_wdata(dut.trace.event_ram.wdata), .high_re(dut.trace.event_ram.re),
    .high_raddr(dut.trace.event_ram.raddr)
  );

  // A live word whose scrub read falls inside a sweep read-modify-write is learned on one
  // pass, and on later passes it gets a single error 32 cycles before its scrub read, so
  // the sweep and the scrubber both find it and the write-back must be dropped.
  bit plant_collisions = 1'b0;
  int collision_plants = 0;

  always @(negedge clk)
    if (plant_collisions && !rst[0] && dut.monitor.scrub_read && !dut.monitor.scrub_address[8]
        && dut.monitor.scrub_address[7:0] != 8'hFF
        && monitor_scrub.collide[int'(dut.monitor.scrub_address) + 1] && !ram_inject_pkg::pending) begin
      ram_inject_pkg::arm(live_id, int'(dut.monitor.scrub_address) + 1, 64'd1 << ($urandom % 39));
      collision_plants++;
    end

  initial begin
    logic [31:0] value, status, stamp, word, hold_status;
    logic [31:0] last_snapshot [128];
    bit kept [10];
    longint sums [128];
    longint low, planted_at, hold;
    int count, mismatches, wrong, first, burst_lost, sec_before, ded_before, drops_before, base_entry;
    logic [31:0] base [4];
    bit ok;
    string detail;

    void'($value$plusargs("perturb=%s", perturb));
    for (int i = 0; i < 128; i++) begin
      period[i] = 0;
      phase[i] = 0;
      remaining[i] = 0;
      sent[i] = 0;
      sums[i] = 0;
    end

    live_id = ram_id(".live_ram");
    snapshot_id = ram_id(".snapshot_ram");
    time_id = ram_id(".time_ram");
    event_id = ram_id(".event_ram");
    check_true("monitor and trace RAMs enrolled for injection",
               live_id >= 0 && snapshot_id >= 0 && time_id >= 0 && event_id >= 0);

    // access in the first cycle after reset
    repeat (8) @(negedge clk);
    rst = '0;
    bus_access(1'b0, MON_COUNTER + 15'd17, '0, value, 1'b1);
    read(TRACE_STATUS, status);
    check_true("access in the first cycle after reset", value == 32'd0 && status == 32'd0 && bus_errors == 0,
               $sformatf("counter 17 %h, trace status %h", value, status));

    // increments and events during the clear passes
    pulses(17, 10, 4);
    fire(28'd1 << 6, 1);
    wait_cycles(8);
    fire(28'd1 << 6, 2);
    lost++;
    wait_until(300);
    read(MON_COUNTER + 15'd17, value);
    check("counters read 0 during the first pass", value, 0, $sformatf("counter 17 %h", value));
    read(TRACE_STATUS, hold_status);
    wait_until(1024);
    low = ticks;
    wait_until(1100);
    read(TRACE_STATUS, status);
    read(TRACE_LOST, value);
    read(TRACE_TIME, stamp);
    read(TRACE_EVENT, word);
    check_true("events during the trace clear wait one per source",
               hold_status == 32'd0 && status == 32'd1 && value == 32'd1 && word == word_of(6, 1)
               && stamp_ok(stamp, low, TRACE_DELAY),
               $sformatf("%0d entries, %0d lost, word %h, time %0d from %0d", status, value, word, stamp, low));

    // unassigned and read-only addresses
    ok = 1'b1;
    begin
      logic [14:0] unassigned [11];
      unassigned = '{15'h0000, 15'h0FFF, 15'h1002, 15'h10FF, 15'h1200, 15'h1FFF,
                     15'h2004, 15'h2FFF, 15'h3000, 15'h4123, 15'h7FFF};
      read(MON_CONTROL, value);
      count = value != 32'd0 ? 1 : 0;
      foreach (unassigned[k]) begin
        read(unassigned[k], value);
        if (value != 32'd0) count++;
      end
      check("unassigned addresses and MON_CONTROL read 0", count, 0);

      fire(28'd1 << 7, 3);
      wait_cycles(10);
      foreach (unassigned[k]) write(unassigned[k], 32'hFFFF_FFFF);
      write(TRACE_STATUS, 32'hFFFF_FFFF);
      write(TRACE_LOST, 32'd0);
      write(TRACE_TIME, 32'hFFFF_FFFF);
      write(TRACE_EVENT, 32'hFFFF_FFFF);
      write(MON_STATUS, 32'hFFFF_FFFF);
      write(MON_COUNTER + 15'd17, 32'hFFFF_FFFF);
    end
    read(TRACE_STATUS, status);
    read(TRACE_LOST, value);
    read(TRACE_EVENT, word);
    check_true("writes to read-only and unassigned addresses are ignored",
               status == 32'd1 && value == 32'd1 && word == word_of(7, 3),
               $sformatf("%0d entries, %0d lost, word %h", status, value, word));

    // MON_CONTROL bit 1 alone
    write(MON_CONTROL, 32'h2);
    read(MON_STATUS, status);
    wait_cycles(1100);
    read(MON_STATUS, value);
    check_true("clear bit alone starts nothing", status == 32'd0 && value == 32'd0,
               $sformatf("MON_STATUS %h then %h", status, value));

    // weights, spares and reserved indices
    for (int i = 0; i < 128; i++) pulses(i, 1 + (i * 7) % 13, 4, i);
    wait_pulses_done();
    lost += sent[116];
    wait_cycles(SWEEP + 100);
    snapshot(1'b0);
    read_counters(256);
    mismatches = 0;
    for (int i = 0; i < 128; i++)
      if (outside(i) && longint'(counter[i]) != sent[i]) begin
        if (mismatches == 0) detail = $sformatf("counter %0d reads %0d, %0d sent", i, counter[i], sent[i]);
        mismatches++;
      end
    check("every counter counts its weight per pulse", mismatches, 0, detail);
    count = 0;
    for (int i = 117; i < 256; i++) if (counter[i] != 32'd0) count++;
    check("spare and reserved counters read 0", count, 0);
    check_true("pulse inputs 90 to 93 are not counted and input 116 counts as lost events",
               counter[90] == 0 && counter[91] == 0 && counter[92] == 0 && counter[93] == 0 && counter[116] == 32'(lost),
               $sformatf("90..93 %0d %0d %0d %0d, 116 %0d", counter[90], counter[91], counter[92], counter[93], counter[116]));

    // priority, one pending per source, free after release
    fire('1, 4);
    low = fired_ticks;
    @(negedge clk);
    event_pulse[27] = 1'b1;
    event_word[27] = 32'h7F00_0000;
    @(negedge clk);
    event_pulse[27] = 1'b0;
    lost++;
    wait_cycles(6);
    event_pulse[0] = 1'b1;
    event_word[0] = 32'h7E00_0000;
    @(negedge clk);
    event_pulse[0] = 1'b0;
    wait_cycles(100);
    read(TRACE_LOST, value);
    drain();
    ok = entry_word.size() == 29;
    first = -1;
    count = 0;
    foreach (entry_word[k]) begin
      if (entry_word[k] == 32'h7E00_0000) first = k;
      else begin
        if (entry_word[k] != word_of(count, 4)) ok = 1'b0;
        count++;
      end
    end
    check_true("simultaneous events are written lowest source first", ok && count == 28,
               $sformatf("%0d entries", entry_word.size()));
    check("second event of a pending source is lost", value, lost, $sformatf("TRACE_LOST %0d", value));
    check_true("source takes a new event once released", first > 0, $sformatf("at entry %0d", first));
    ok = times_rise();
    foreach (entry_time[k]) ok &= stamp_ok(entry_time[k], low, TRACE_DELAY);
    check_true("time words count local time from the reset and never decrease", ok,
               $sformatf("first %0d, last %0d, fired at %0d", entry_time[0], entry_time[28], low));

    // time word stays, event word pops, empty reads 0
    fire(28'd1 << 12, 5);
    fire(28'd1 << 13, 5);
    wait_cycles(20);
    read(TRACE_TIME, stamp);
    read(TRACE_TIME, value);
    read(TRACE_STATUS, status);
    ok = stamp == value && status == 32'd2;
    read(TRACE_EVENT, word);
    ok &= word == word_of(12, 5);
    read(TRACE_STATUS, status);
    ok &= status == 32'd1;
    read(TRACE_EVENT, word);
    ok &= word == word_of(13, 5);
    check_true("TRACE_TIME keeps the entry and TRACE_EVENT removes it", ok);
    read(TRACE_STATUS, status);
    read(TRACE_TIME, stamp);
    read(TRACE_EVENT, word);
    check_true("empty trace reads 0", status == 32'd0 && stamp == 32'd0 && word == 32'd0,
               $sformatf("%h %h %h", status, stamp, word));

    // trace enable
    trace_enable = 1'b0;
    fire(28'h0F0_0F00, 6);
    wait_cycles(40);
    read(TRACE_STATUS, status);
    read(TRACE_LOST, value);
    check_true("disabled trace neither keeps nor counts events", status == 32'd0 && value == 32'(lost),
               $sformatf("%0d entries, %0d lost", status, value));
    trace_enable = 1'b1;
    fire('1, 7);
    trace_enable = 1'b0;
    wait_cycles(100);
    trace_enable = 1'b1;
    drain();
    ok = entry_word.size() == 28;
    foreach (entry_word[k]) ok &= entry_word[k] == word_of(k, 7);
    check_true("events accepted before the disable are written", ok, $sformatf("%0d entries", entry_word.size()));

    // full trace
    for (int k = 0; k < 510; k++) begin
      @(negedge clk);
      event_pulse[1] = 1'b1;
      event_word[1] = {8'h11, 24'(k)};
      @(negedge clk);
      event_pulse[1] = 1'b0;
      wait_cycles(4);
    end
    wait_cycles(20);
    read(TRACE_STATUS, status);
    ok = status == 32'd510;
    read(TRACE_LOST, value);
    burst_lost = int'(value);
    fire('1, 8);
    lost += 26;
    wait_cycles(100);
    read(TRACE_STATUS, status);
    read(TRACE_LOST, value);
    check_true("trace stops at 512 entries", ok && status == 32'h0001_0200, $sformatf("status %h", status));
    check("pending events that meet a full trace are lost", longint'(value) - burst_lost, 26,
          $sformatf("%0d lost in the burst", longint'(value) - burst_lost));
    for (int k = 0; k < 3; k++) begin
      fire(28'd1 << 2, 9);
      wait_cycles(8);
      lost++;
    end
    read(TRACE_LOST, value);
    check("events arriving at a full trace are lost", value, lost, $sformatf("TRACE_LOST %0d", value));
    read(TRACE_EVENT, word);
    read(TRACE_STATUS, status);
    ok = word == 32'h1100_0000 && status == 32'd511;
    fire(28'd1 << 5, 10);
    wait_cycles(20);
    read(TRACE_STATUS, status);
    check_true("place freed by a pop takes the next event", ok && status == 32'h0001_0200,
               $sformatf("status %h", status));
    drain();
    ok = entry_word.size() == 512 && times_rise();
    for (int k = 0; k < 509 && ok; k++) ok &= entry_word[k] == {8'h11, 24'(k + 1)};
    if (ok) ok = entry_word[509] == word_of(0, 8) && entry_word[510] == word_of(1, 8) && entry_word[511] == word_of(5, 10);
    check_true("full trace drains in order", ok, $sformatf("%0d entries", entry_word.size()));

    // An event in the cycle of a pop still meets the full trace, and the freed place is
    // usable from the next cycle, so the outcome over the offset is lost, then kept.
    for (int k = 0; k < 512; k++) begin
      @(negedge clk);
      event_pulse[1] = 1'b1;
      event_word[1] = {8'h12, 24'(k)};
      @(negedge clk);
      event_pulse[1] = 1'b0;
      wait_cycles(4);
    end
    wait_cycles(20);
    read(TRACE_STATUS, status);
    ok = status == 32'h0001_0200;
    foreach (kept[d]) begin
      pulse_at = cycle + 1 + d;
      read(TRACE_EVENT, word);
      wait_cycles(20);
      read(TRACE_STATUS, status);
      kept[d] = status == 32'h0001_0200;
      if (!kept[d]) begin
        lost++;
        fire(28'd1 << 6, 15);
        wait_cycles(10);
        read(TRACE_STATUS, status);
        ok &= status == 32'h0001_0200;
      end
    end
    detail = "";
    foreach (kept[d]) begin
      detail = {detail, kept[d] ? "1" : "0"};
      if (d > 0 && kept[d - 1] && !kept[d]) ok = 1'b0;
    end
    check_true("pop and event in one cycle: event lost, freed place usable next cycle",
               ok && !kept[0] && kept[7] && kept[8] && kept[9], $sformatf("kept by offset %0s", detail));
    drain();

    wait_cycles(300);
    snapshot(1'b0);
    read(MON_COUNTER + 15'd116, value);
    read(TRACE_LOST, word);
    check_true("counter 116 and TRACE_LOST count every lost event", value == 32'(lost) && word == 32'(lost),
               $sformatf("counter 116 %0d, TRACE_LOST %0d, expected %0d", value, word, lost));

    // saturation, from values planted away from the sweep
    snapshot(1'b1);
    forget_pulses();
    begin
      int index [6];
      logic [31:0] start [6];
      int count_of [6];
      index = '{2, 3, 4, 50, 51, 52};
      start = '{32'hFFFF_FFF0, 32'hFFFF_FFE0, 32'hFFFF_F000, 32'hFFFF_FFFD, 32'hFFFF_FFFE, 32'hFFFF_FFFD};
      count_of = '{5, 1, 200, 5, 1, 1};
      foreach (index[k]) begin
        @(negedge clk);
        while (!(dut.monitor.live_ram.we && int'(dut.monitor.live_ram.waddr) == (index[k] + 128) % 256))
          @(negedge clk);
        plant(live_id, index[k], 64'(ecc_encode(32'd0) ^ ecc_encode(start[k])));
      end
      foreach (index[k]) pulses(index[k], count_of[k], 4);
      wait_pulses_done();
      wait_cycles(SWEEP + 100);
      snapshot(1'b0);
      ok = 1'b1;
      foreach (index[k]) begin
        read(MON_COUNTER + 15'(index[k]), value);
        ok &= value == (k == 5 ? 32'hFFFF_FFFE : 32'hFFFF_FFFF);
        if (k == 0) detail = $sformatf("counter 2 %h", value);
      end
      check_true("counter saturates at 2^32 - 1", ok, detail);
      foreach (index[k]) pulses(index[k], 3, 4);
      wait_pulses_done();
      wait_cycles(SWEEP + 100);
      snapshot(1'b1);
      ok = 1'b1;
      foreach (index[k]) begin
        read(MON_COUNTER + 15'(index[k]), value);
        ok &= value == 32'hFFFF_FFFF;
      end
      snapshot(1'b0);
      foreach (index[k]) begin
        read(MON_COUNTER + 15'(index[k]), value);
        ok &= value == 32'd0;
      end
      check_true("saturated counter stays until cleared", ok);
    end
    forget_pulses();

    // the last snapshot holds while increments arrive at the highest rate
    for (int i = 0; i < 128; i++) pulses(i, 1 + (i * 5) % 11, 4, i);
    wait_pulses_done();
    wait_cycles(SWEEP + 100);
    snapshot(1'b0);
    read_counters(128);
    for (int i = 0; i < 128; i++) last_snapshot[i] = counter[i];
    plant_collisions = 1'b1;
    for (int i = 0; i < 128; i++) pulses(i, 10000, 4, int'($urandom % 4));
    wrong = 0;
    count = 0;
    while (remaining[0] > 100) begin
      for (int i = 0; i < 128; i += 9) begin
        read(MON_COUNTER + 15'(i), value);
        if (value != last_snapshot[i]) wrong++;
        count++;
      end
      read(MON_STATUS, status);
      if (status[0]) wrong++;
    end
    check("read meeting increments returns the last snapshot", wrong, 0, $sformatf("%0d reads", count));
    wait_pulses_done();
    wait_cycles(SWEEP + 100);
    snapshot(1'b0);
    read_counters(128);
    mismatches = 0;
    for (int i = 0; i < 128; i++)
      if (outside(i) ? longint'(counter[i]) != sent[i] : i > 116 && counter[i] != 32'd0) begin
        if (mismatches == 0) detail = $sformatf("counter %0d reads %0d, %0d sent", i, counter[i], sent[i]);
        mismatches++;
      end
    check("no increment lost at one pulse every 4 cycles on every counter", mismatches, 0,
          mismatches == 0 ? $sformatf("%0d per counter of weight 1", sent[20]) : detail);

    // snapshots with clear under traffic
    snapshot(1'b1);
    read_counters(128);
    for (int i = 0; i < 128; i++) sums[i] = longint'(counter[i]);
    for (int i = 0; i < 128; i++) pulses(i, -1, 4 + int'($urandom % 8), int'($urandom % 8));
    wrong = 0;
    mismatches = 0;
    for (int round = 0; round < 10; round++) begin
      wait_cycles(2000 + int'($urandom % 3000));
      if (round == 3 || round == 7) begin
        read(MON_STATUS, status);
        snapshot(1'b0);
        write(MON_CONTROL, 32'h1);
        write(MON_CONTROL, 32'h3);
        do read(MON_STATUS, value); while (value[0] && cycle - issued < 3000);
        wait_cycles(SWEEP + 100);
        read(MON_STATUS, word);
        if (value[31:16] != status[31:16] + 16'd2 || word != value) wrong++;
      end else begin
        for (int i = 0; i < 128; i++) last_snapshot[i] = counter[i];
        watch_index.delete();
        watch_value.delete();
        snapshot(1'b1, 1'b1);
      end
      read_counters(128);
      if (!(round == 3 || round == 7))
        foreach (watch_index[k])
          if (watch_value[k] != last_snapshot[watch_index[k]] && watch_value[k] != counter[watch_index[k]])
            mismatches++;
      for (int i = 0; i < 128; i++) sums[i] += longint'(counter[i]);
    end
    check("merged requests take one pass and keep the clear", wrong, 0);
    check("read during a copying pass returns the old or the new snapshot", mismatches, 0);

    // a request made while a pass copies is served by the next pass
    read(MON_STATUS, status);
    snapshot(1'b0);
    write(MON_CONTROL, 32'h1);
    hold = issued;
    wrong = 0;
    wait_until(hold + SWEEP + 200);
    write(MON_CONTROL, 32'h1);
    planted_at = issued;
    do begin
      read(MON_STATUS, value);
      if (value[31:16] != status[31:16] + 16'd3 && !value[0]) wrong++;
    end while (value[31:16] != status[31:16] + 16'd3 && cycle - hold < 4000);
    check_true("request during a copying pass is served by the next pass",
               value[31:16] == status[31:16] + 16'd3 && wrong == 0 && issued - planted_at < SNAPSHOT_LIMIT + 8,
               $sformatf("count %0d from %0d, %0d reads with bit 0 clear early", value[31:16], status[31:16], wrong));

    stop_pulses();
    wait_cycles(SWEEP + 100);
    plant_collisions = 1'b0;
    snapshot(1'b1);
    read_counters(128);
    mismatches = 0;
    for (int i = 0; i < 128; i++) begin
      sums[i] += longint'(counter[i]);
      if (outside(i) ? sums[i] != sent[i] : i > 116 && sums[i] != 0) begin
        if (mismatches == 0) detail = $sformatf("counter %0d: %0d in snapshots, %0d sent", i, sums[i], sent[i]);
        mismatches++;
      end
    end
    check("snapshots with clear under traffic add up to the pulses sent", mismatches, 0,
          mismatches == 0 ? $sformatf("%0d for counter 20", sent[20]) : detail);
    check("no uncorrectable flag before errors are planted", ded_cycles, 0);

    // single and double errors in every monitor and trace RAM
    forget_pulses();
    snapshot(1'b1);
    pulses(20, 100, 4);
    pulses(21, 50, 4);
    pulses(30, 70, 4);
    pulses(31, 80, 4);
    wait_pulses_done();
    wait_cycles(SWEEP + 100);
    snapshot(1'b0);
    foreach (base[k]) read(MON_COUNTER + 15'(90 + k), base[k]);
    drain();
    fire(28'h38, 11);
    wait_cycles(20);
    base_entry = (last_entry_address + 510) % 512;

    while (!(dut.monitor.scrub_read && dut.monitor.scrub_address == 9'd276)) @(negedge clk);
    planted_at = cycle;
    sec_before = sec_cycles;
    ded_before = ded_cycles;
    plant(snapshot_id, 20, 64'd1 << 5);
    plant(snapshot_id, 21, (64'd1 << 3) | (64'd1 << 17));
    plant(event_id, base_entry, 64'd1 << 10);
    plant(time_id, (base_entry + 5) % 512, (64'd1 << 2) | (64'd1 << 38));
    while (!(dut.monitor.live_ram.we && dut.monitor.live_ram.waddr == 8'd160)) @(negedge clk);
    plant(live_id, 30, 64'd1 << 36);
    plant(live_id, 31, 64'd3);
    wait_until(planted_at + SCRUB_PASS + 8);
    check_true("every planted error is found within one scrub pass",
               sec_cycles - sec_before == 3 && ded_cycles - ded_before == 3,
               $sformatf("%0d corrected, %0d uncorrectable flags", sec_cycles - sec_before, ded_cycles - ded_before));
    check_true("scrubber finds the snapshot word again after exactly one pass",
               last_sec >= planted_at + SCRUB_PASS && last_sec <= planted_at + SCRUB_PASS + 8,
               $sformatf("last corrected flag %0d cycles after the plant", last_sec - planted_at));
    sec_before = sec_cycles;
    read(MON_COUNTER + 15'd20, value);
    wait_cycles(8);
    check_true("scrubber corrects a snapshot word before the host reads it",
               value == 32'd100 && sec_cycles == sec_before, $sformatf("counter 20 %0d", value));

    wait_until(planted_at + 3 * SCRUB_PASS + 64);
    check("uncorrectable words are reported once in three scrub passes", ded_cycles - ded_before, 3);
    check_true("scrubber marks an uncorrectable word and keeps its data",
               ecc_pkg::ecc_syndrome(dut.monitor.snapshot_ram.mem[21]) == 7'h7F
               && dut.monitor.snapshot_ram.mem[21][31:0] == (32'd50 ^ (32'd1 << 3) ^ (32'd1 << 17)),
               $sformatf("word %h", dut.monitor.snapshot_ram.mem[21]));
    read(MON_COUNTER + 15'd21, value);
    wait_cycles(8);
    check_true("host read of a marked word returns it uncorrected and flags it",
               value == (32'd50 ^ (32'd1 << 3) ^ (32'd1 << 17)) && ded_cycles - ded_before == 4,
               $sformatf("counter 21 %h", value));
    sec_before = sec_cycles;
    drain();
    ok = entry_word.size() == 7 && sec_cycles == sec_before;
    if (ok) begin
      ok = entry_word[0] == word_of(3, 11) && entry_word[1] == word_of(4, 11) && entry_word[2] == word_of(5, 11);
      ok &= (entry_word[3] == 32'h1015_001F && entry_word[4] == 32'h1015_0115)
            || (entry_word[3] == 32'h1015_0115 && entry_word[4] == 32'h1015_001F);
      ok &= entry_word[5] == {16'h1016, 16'((base_entry + 5) % 512)} && entry_word[6] == 32'h1015_0115;
    end
    detail = "";
    foreach (entry_word[k]) detail = {detail, k == 0 ? "" : " ", $sformatf("%h", entry_word[k])};
    check_true("uncorrectable words are traced with RAM id and address", ok, detail);

    snapshot(1'b0);
    read_counters(128);
    check_true("counters keep their values through corrected errors",
               counter[20] == 32'd100 && counter[21] == 32'd50 && counter[30] == 32'd70,
               $sformatf("%0d %0d %0d", counter[20], counter[21], counter[30]));
    check("uncorrectable live word keeps its uncorrected data", counter[31], 80 ^ 3, $sformatf("counter 31 %0d", counter[31]));
    check_true("counters 90 to 93 count the RAM errors",
               counter[90] == base[0] + 2 && counter[91] == base[1] + 3 && counter[92] == base[2] + 1
               && counter[93] == base[3] + 1,
               $sformatf("%0d %0d %0d %0d from %0d %0d %0d %0d", counter[90], counter[91], counter[92], counter[93],
                         base[0], base[1], base[2], base[3]));
    ded_before = ded_cycles;
    @(negedge clk);
    while (!(dut.monitor.scrub_read && dut.monitor.scrub_address == 9'd277)) @(negedge clk);
    wait_cycles(8);
    check("overwritten uncorrectable word is not traced again", ded_cycles - ded_before, 0);
    drain();
    plant(snapshot_id, 21, (64'd1 << 4) | (64'd1 << 9));
    wait_cycles(SCRUB_PASS);
    drain();
    check_true("new uncorrectable error in a rewritten word is reported again",
               ded_cycles - ded_before == 1 && entry_word.size() == 1 && entry_word[0] == 32'h1015_0115,
               $sformatf("%0d flags, %0d entries", ded_cycles - ded_before, entry_word.size()));

    // host reads of uncorrectable words, planted where the scrubber has just been
    drain();
    fire(28'd1 << 8, 17);
    wait_cycles(20);
    first = last_entry_address;
    ded_before = ded_cycles;
    plant(snapshot_id, 20, 64'h11);
    read(MON_COUNTER + 15'd20, value);
    plant(event_id, first, 64'h6);
    read(TRACE_TIME, stamp);
    read(TRACE_EVENT, word);
    plant(event_id, first, 64'h6);
    plant(snapshot_id, 20, 64'h11);
    wait_cycles(20);
    drain();
    check_true("host read of an uncorrectable counter returns it uncorrected and traces it",
               value == (32'd100 ^ 32'h11) && entry_word.size() == 2 && entry_word[0] == 32'h1015_0114,
               $sformatf("counter 20 %0d, entry %h", value, entry_word.size() > 0 ? entry_word[0] : 32'd0));
    check_true("host read of an uncorrectable trace word returns it uncorrected and traces it",
               word == (word_of(8, 17) ^ 32'h6) && entry_word.size() == 2
               && entry_word[1] == {16'h1016, 16'(512 + first)} && ded_cycles - ded_before == 2,
               $sformatf("event word %h, entry %h", word, entry_word.size() > 1 ? entry_word[1] : 32'd0));
    snapshot(1'b0);
    read(MON_COUNTER + 15'd91, value);
    read(MON_COUNTER + 15'd93, word);
    check_true("host reads count in 91 and 93", value == base[1] + 5 && word == base[3] + 2,
               $sformatf("91 %0d, 93 %0d", value, word));

    // entry written between a scrub read and its write-back
    fire(28'd1 << 9, 12);
    wait_cycles(20);
    drain();
    first = (last_entry_address + 1) % 512;
    drops_before = trace_scrub.drops;
    while (!(dut.trace.scrub_read && int'(dut.trace.scrub_address) == (first + 511) % 512)) @(negedge clk);
    hold = cycle;
    ok = 1'b1;
    begin
      longint fired [10];
      for (int k = 0; k < 10; k++) begin
        wait_until(hold + 32 * k);
        ram_inject_pkg::arm(time_id, (first + k) % 512, 64'd1 << (3 * k));
        wait_until(hold + 32 * (k + 1) + (k - 6) - 1);
        event_pulse[10] = 1'b1;
        event_word[10] = word_of(10, k);
        fired[k] = ticks;
        @(negedge clk);
        event_pulse[10] = 1'b0;
      end
      wait_cycles(40);
      drain();
      ok = entry_word.size() == 10;
      foreach (entry_word[k]) ok &= entry_word[k] == word_of(10, k) && stamp_ok(entry_time[k], fired[k], 16);
    end
    check_true("entry written between a scrub read and its write-back survives",
               ok && trace_scrub.drops > drops_before,
               $sformatf("%0d write-backs dropped", trace_scrub.drops - drops_before));

    // scrub ports
    check("scrub accesses follow the slot and write-back rules", monitor_scrub.violations + trace_scrub.violations, 0,
          monitor_scrub.first_problem != "" ? monitor_scrub.first_problem : trace_scrub.first_problem);
    check_true("monitor write-back meeting a sweep write is dropped", monitor_scrub.drops > 0,
               $sformatf("%0d planted, %0d meetings, %0d dropped", collision_plants, monitor_scrub.clashes,
                         monitor_scrub.drops));
    ok = monitor_scrub.zero_reads.size() >= 3 && trace_scrub.zero_reads.size() >= 3;
    // the first pass after reset starts on the first free slot and may end a few cycles early
    for (int k = 1; k < monitor_scrub.zero_reads.size() && ok; k++)
      ok &= pass_ok(monitor_scrub.zero_reads[k] - monitor_scrub.zero_reads[k - 1], k == 1)
            && monitor_scrub.covered[k] == 512 && monitor_scrub.visits[k] == 512;
    for (int k = 1; k < trace_scrub.zero_reads.size() && ok; k++)
      ok &= pass_ok(trace_scrub.zero_reads[k] - trace_scrub.zero_reads[k - 1], k == 1)
            && trace_scrub.covered[k] == 1024 && trace_scrub.visits[k] == 1024;
    check_true("scrub pass visits all 1,536 words in 49,152 cycles, under 1 ms",
               ok && SCRUB_PASS < PASS_LIMIT, $sformatf("%0d passes seen", monitor_scrub.zero_reads.size() - 1));
    check_true("scrubber waits for the clear after reset",
               monitor_scrub.first_read >= SWEEP && trace_scrub.first_read >= 1024,
               $sformatf("first reads at %0d and %0d", monitor_scrub.first_read, trace_scrub.first_read));

    // core reset in mid-traffic
    for (int i = 0; i < 128; i++) pulses(i, -1, 4, i);
    fire('1, 13);
    wait_cycles(1000);
    @(negedge clk);
    rst = '1;
    stop_pulses();
    wait_cycles(6);
    rst = '0;
    forget_pulses();
    lost = 0;
    bus_access(1'b0, MON_STATUS, '0, status, 1'b1);
    read(MON_COUNTER + 15'd20, value);
    read(TRACE_STATUS, word);
    read(TRACE_LOST, stamp);
    ok = status == 32'd0 && value == 32'd0 && word == 32'd0 && stamp == 32'd0;
    pulses(5, 3, 4);
    fire(28'd1 << 2, 14);
    wait_until(1024);
    low = ticks;
    wait_until(1100);
    read(TRACE_STATUS, status);
    read(TRACE_TIME, stamp);
    read(TRACE_EVENT, word);
    ok &= status == 32'd1 && word == word_of(2, 14) && stamp_ok(stamp, low, TRACE_DELAY);
    snapshot(1'b0);
    read_counters(256);
    count = 0;
    for (int i = 0; i < 256; i++) if (counter[i] != (i == 5 ? 32'd96 : 32'd0)) count++;
    check_true("core reset clears counters, snapshot count and trace", ok && count == 0,
               $sformatf("%0d counters wrong, trace word %h time %0d from %0d", count, word, stamp, low));
    while (trace_scrub.first_read < 0 && cycle < SCRUB_PASS) @(negedge clk);
    check_true("scrubber waits for the clear after a later reset",
               monitor_scrub.first_read >= SWEEP && trace_scrub.first_read >= 1024,
               $sformatf("first reads at %0d and %0d", monitor_scrub.first_read, trace_scrub.first_read));

    check("snapshot status and completion", status_errors + late_snapshots, 0,
          $sformatf("longest running read issued %0d cycles after the request%0s", slowest_snapshot,
                    status_problem == "" ? "" : {", ", status_problem}));
    check("core bus answers once, 1 to 6 cycles after the request, data 0 otherwise", bus_errors, 0,
          $sformatf("slowest %0d cycles%0s", bus_slowest, bus_problem == "" ? "" : {", ", bus_problem}));
    check("no voter disagreement", voter_cycles, 0);

    $display("simulated %0.1f us", $realtime / 1000.0);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "monitor unit test failed");
    $finish;
  end

  initial begin
    #20ms;
    $display("FAIL  watchdog");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "monitor unit test timed out");
  end

endmodule

module scrub_observer #(
  parameter int AW = 9,
  parameter int SPACING = 4
) (
  input logic          clk,
  input logic          active,
  input longint        cycle,
  input logic          slot,
  input logic          read,
  input logic          write,
  input logic [AW-1:0] address,
  input logic [38:0]   wdata,
  input logic [38:0]   rdata,
  input logic          low_we,
  input logic [AW-2:0] low_waddr,
  input logic [38:0]   low_wdata,
  input logic          low_re,
  input logic [AW-2:0] low_raddr,
  input logic          high_we,
  input logic [AW-2:0] high_waddr,
  input logic [38:0]   high_wdata,
  input logic          high_re,
  input logic [AW-2:0] high_raddr
);

  import ecc_pkg::*;

  int     violations = 0;
  int     drops = 0;
  int     clashes = 0;
  longint first_read = -1;
  string  first_problem = "";
  longint zero_reads [$];
  int     covered [$];
  int     visits [$];
  bit     collide [1 << AW];

  bit          seen [1 << AW];
  int          distinct = 0;
  int          reads = 0;
  longint      last_slot = -100;
  longint      read_at = -100;
  logic [AW-1:0] word = '0;
  bit          clash = 1'b0;
  bit          single = 1'b0;
  bit          double = 1'b0;
  bit          written = 1'b0;
  logic [38:0] codeword = '0;
  logic [6:0]  syndrome = '0;

  task automatic problem(input string text);
    violations++;
    if (first_problem == "") first_problem = $sformatf("%m: %0s at cycle %0d", text, cycle);
  endtask

  always @(negedge clk)
    if (!active) begin
      read_at = -100;
      last_slot = -100;
      first_read = -1;
    end else begin
      if (slot) begin
        if (cycle - last_slot < SPACING) problem("slot too often");
        last_slot = cycle;
      end
      if ((read || write) && !slot) problem("access outside the slot");

      // the scrubber owns the RAM port in its slot
      if (read && !(address[AW-1] ? high_re && high_raddr == address[AW-2:0] : low_re && low_raddr == address[AW-2:0]))
        problem("scrub read not on the RAM port");
      if (write && !(address[AW-1] ? high_we && high_waddr == address[AW-2:0] && high_wdata == wdata
                                   : low_we && low_waddr == address[AW-2:0] && low_wdata == wdata))
        problem("write-back not on the RAM port");

      // owner write of the word under scrub
      if (cycle > read_at && cycle < read_at + 4) begin
        if (address != word) problem("address not held");
        if (!write && ((!word[AW-1] && low_we && low_waddr == word[AW-2:0])
                       || (word[AW-1] && high_we && high_waddr == word[AW-2:0]))) begin
          if (!clash) clashes++;
          clash = 1'b1;
          collide[word] = 1'b1;
        end
      end

      if (cycle == read_at + 2) begin
        codeword = rdata;
        syndrome = ecc_syndrome(rdata);
        single = ecc_single(syndrome);
        double = ecc_double(syndrome) && syndrome != 7'h7F;
      end

      if (write) begin
        if (cycle != read_at + 4 || address != word) problem("write-back not 4 cycles after its read");
        else if (clash) problem("write-back after an owner write");
        else if (!single && !double) problem("write-back of a word without a new error");
        else if (single && wdata != ecc_encode(ecc_correct(codeword, syndrome))) problem("write-back data");
        else if (double && (wdata[31:0] != codeword[31:0] || ecc_syndrome(wdata) != 7'h7F))
          problem("uncorrectable word not marked with its data as read");
        written = 1'b1;
      end

      if (cycle == read_at + 5 && (single || double) && !written) begin
        if (clash) drops++;
        else problem(single ? "single error not written back" : "uncorrectable word not marked");
      end

      if (read) begin
        if (first_read < 0) first_read = cycle;
        if (address == '0) begin
          zero_reads.push_back(cycle);
          covered.push_back(distinct);
          visits.push_back(reads);
          foreach (seen[k]) seen[k] = 1'b0;
          distinct = 0;
          reads = 0;
        end
        if (!seen[address]) distinct++;
        seen[address] = 1'b1;
        reads++;
        read_at = cycle;
        word = address;
        clash = 1'b0;
        single = 1'b0;
        double = 1'b0;
        written = 1'b0;
      end
    end

endmodule

