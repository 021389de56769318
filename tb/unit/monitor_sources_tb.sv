`timescale 1ns/1fs

module monitor_sources_tb;

  localparam real CORE_NS = 1000.0 / 93.75;
  localparam real REG_NS = 20.0;
  localparam real RX_NS = 1000.0 / 150.0;
  localparam int SEND = 128;

  localparam logic [14:0] MON_CONTROL = 15'h1000;
  localparam logic [14:0] MON_STATUS = 15'h1001;
  localparam logic [14:0] MON_COUNTER = 15'h1100;
  localparam logic [14:0] TRACE_STATUS = 15'h2000;
  localparam logic [14:0] TRACE_LOST = 15'h2001;
  localparam logic [14:0] TRACE_EVENT = 15'h2003;

  int passed = 0;
  int failed = 0;

  task automatic check_true(input string name, input bit ok, input string detail = "");
    if (ok) passed++;
    else failed++;
    $display("%0s  %0s  %0s", ok ? "pass" : "FAIL", name, detail);
  endtask

  // clocks and resets
  logic clk_core = 1'b0, clk_reg = 1'b0, clk_rxa = 1'b0, clk_rxb = 1'b0, clk_tx = 1'b0;

  always #(CORE_NS / 2.0) clk_core = ~clk_core;
  always #(REG_NS / 2.0) clk_reg = ~clk_reg;
  always #(RX_NS / 2.0) clk_rxa = ~clk_rxa;
  always #(RX_NS / 2.0 + 0.013) clk_rxb = ~clk_rxb;
  always #(RX_NS / 2.0 - 0.011) clk_tx = ~clk_tx;

  logic [2:0] rst = '1;
  longint     cycle = 0;
  logic [19:0] local_time = '0;
  int          time_phase = 0;

  always @(posedge clk_core) begin
    time_phase += 800;
    if (time_phase >= 1500) begin
      time_phase -= 1500;
      local_time <= local_time + 20'd1;
    end
    if (rst[0]) cycle = 0;
    else cycle++;
  end

  // sources and monitor, wired as in the image
  logic [15:0]       store_ded = '0;
  logic [15:0][9:0]  store_address = '0;
  logic [15:0]       group_err_pulse = '0;
  logic [127:0]      count_pulse;
  logic [27:0]       event_pulse;
  logic [27:0][31:0] event_word;
  logic              sources_err, unit_err, ecc_sec, ecc_ded;

  logic        bus_req = 1'b0;
  logic        bus_write = 1'b0;
  logic [14:0] bus_addr = '0;
  logic [31:0] bus_wdata = '0;
  logic        bus_ack;
  logic [31:0] bus_rdata;

  monitor_sources sources (
    .clk_core(clk_core), .rst_core(rst), .clk_reg(clk_reg), .rst_reg(rst),
    .clk_rxa(clk_rxa), .rst_rxa(rst), .clk_rxb(clk_rxb), .rst_rxb(rst), .clk_tx(clk_tx), .rst_tx(rst),
    .store_dropped('0), .store_drop_start('0), .trib_los('0),
    .store_sec('0), .store_ded(store_ded), .store_address(store_address),
    .buffer_sec('0), .buffer_ded('0), .group_err_pulse(group_err_pulse),
    .holdover(1'b0), .frame_idle(1'b0), .gear_sec(1'b0), .gear_ded(1'b0),
    .loss_event(1'b0), .qualify_event(1'b0), .range_event(1'b0),
    .gate_done(1'b0), .gate_pass(1'b0), .holdover_reg(1'b0), .pll_locked(3'b111),
    .soft_rst('0), .alarm_clear('0),
    .count_pulse(count_pulse), .event_pulse(event_pulse), .event_word(event_word), .tmr_err(sources_err)
  );

  monitor_unit #(.N_EXT(28), .SCRUB_INTERVAL(32)) dut (
    .clk(clk_core), .rst(rst), .local_time(local_time), .trace_enable(1'b1),
    .count_pulse(count_pulse), .event_pulse(event_pulse), .event_word(event_word),
    .bus_req(bus_req), .bus_write(bus_write), .bus_addr(bus_addr), .bus_wdata(bus_wdata),
    .bus_ack(bus_ack), .bus_rdata(bus_rdata), .ecc_sec(ecc_sec), .ecc_ded(ecc_ded), .tmr_err(unit_err)
  );

  int voter_cycles = 0;

  always @(negedge clk_core)
    if (!rst[0] && (sources_err || unit_err)) voter_cycles++;

  // core bus
  int bus_timeouts = 0;

  task automatic bus_access(input bit write, input logic [14:0] address, input logic [31:0] data,
                            output logic [31:0] result);
    int waited;
    @(negedge clk_core);
    bus_req = 1'b1;
    bus_write = write;
    bus_addr = address;
    bus_wdata = data;
    @(negedge clk_core);
    bus_req = 1'b0;
    waited = 0;
    while (!bus_ack && waited < 64) begin
      @(negedge clk_core);
      waited++;
    end
    if (!bus_ack) bus_timeouts++;
    result = bus_rdata;
  endtask

  task automatic read(input logic [14:0] address, output logic [31:0] result);
    bus_access(1'b0, address, '0, result);
  endtask

  task automatic write(input logic [14:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    bus_access(1'b1, address, data, ignored);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk_core);
  endtask

  task automatic snapshot();
    logic [31:0] status, earlier;
    int waited;
    read(MON_STATUS, earlier);
    write(MON_CONTROL, 32'h1);
    waited = 0;
    do begin
      wait_cycles(16);
      waited += 16;
      read(MON_STATUS, status);
    end while ((status[0] || status[31:16] == earlier[31:16]) && waited < 5000);
  endtask

  // trace
  logic [31:0] entry_word [$];

  task automatic drain();
    logic [31:0] status, word;
    entry_word.delete();
    read(TRACE_STATUS, status);
    repeat (int'(status[9:0])) begin
      read(TRACE_EVENT, word);
      entry_word.push_back(word);
    end
  endtask

  function automatic logic [31:0] store_entry(input int store, input logic [9:0] address);
    return {8'h10, 2'd0, 6'(store), 6'd0, address};
  endfunction

  function automatic string entries();
    string text;
    text = "";
    foreach (entry_word[k]) text = {text, k == 0 ? "" : " ", $sformatf("%h", entry_word[k])};
    return text;
  endfunction

  // store t reports word address + t
  task automatic store_event(input logic [15:0] stores, input logic [9:0] address);
    @(negedge clk_core);
    store_ded = stores;
    for (int t = 0; t < 16; t++) store_address[t] = address + 10'(t);
    @(negedge clk_core);
    store_ded = '0;
  endtask

  // one pulse of a group at each offset, in cycles from the first
  task automatic group_rises(input int group, input int offsets [$]);
    int at;
    at = 0;
    foreach (offsets[k]) begin
      wait_cycles(offsets[k] - at);
      at = offsets[k];
      group_err_pulse[group] = 1'b1;
      @(negedge clk_core);
      group_err_pulse[group] = 1'b0;
      at++;
    end
  endtask

  // the cycle in which a waiting store leaves the shared source, and the start of a send period
  task automatic wait_send(input int store);
    while (!(sources.emit && int'(sources.chosen) == store)) @(negedge clk_core);
  endtask

  task automatic wait_period();
    while (sources.pace != 7'd4) @(negedge clk_core);
  endtask

  initial begin
    logic [31:0] value, status, lost;
    logic [31:0] counter [128];
    bit ok;

    repeat (6) @(negedge clk_core);
    rst = '0;
    wait_cycles(1200);

    // second event of a waiting input
    wait_period();
    store_event(16'h0020, 10'h123);
    wait_cycles(20);
    store_event(16'h0020, 10'h155);
    wait_cycles(2 * SEND + 40);
    read(TRACE_LOST, lost);
    drain();
    check_true("second event of a waiting input is lost and counted",
               lost == 32'd1 && entry_word.size() == 1 && entry_word[0] == store_entry(5, 10'h128),
               $sformatf("TRACE_LOST %0d, entries %0s", lost, entries()));

    wait_period();
    store_event(16'hFFFF, 10'h200);
    wait_cycles(10);
    store_event(16'hFFFF, 10'h300);
    wait_cycles(17 * SEND + 40);
    read(TRACE_LOST, lost);
    drain();
    ok = entry_word.size() == 16;
    foreach (entry_word[k]) ok &= entry_word[k] == store_entry(k, 10'h200 + 10'(k));
    check_true("sixteen second events in one cycle are all counted", ok && lost == 32'd17,
               $sformatf("TRACE_LOST %0d, %0d entries", lost, entry_word.size()));

    // events around the cycle in which the input leaves
    store_event(16'h0008, 10'h011);
    wait_send(3);
    store_ded[3] = 1'b1;
    store_address[3] = 10'h022;
    @(negedge clk_core);
    store_ded[3] = 1'b0;
    wait_cycles(2 * SEND + 40);
    read(TRACE_LOST, lost);
    drain();
    check_true("event in the cycle that its input leaves waits again with its own address",
               lost == 32'd17 && entry_word.size() == 2 && entry_word[0] == store_entry(3, 10'h014)
               && entry_word[1] == store_entry(3, 10'h022),
               $sformatf("TRACE_LOST %0d, entries %0s", lost, entries()));

    store_event(16'h0008, 10'h033);
    while (!(sources.pace == 7'd127 && sources.waiting && int'(sources.chosen) == 3)) @(negedge clk_core);
    store_ded[3] = 1'b1;
    store_address[3] = 10'h044;
    @(negedge clk_core);
    store_ded[3] = 1'b0;
    wait_cycles(2 * SEND + 40);
    read(TRACE_LOST, lost);
    drain();
    check_true("event one cycle before its input leaves is lost",
               lost == 32'd18 && entry_word.size() == 1 && entry_word[0] == store_entry(3, 10'h036),
               $sformatf("TRACE_LOST %0d, entries %0s", lost, entries()));

    // group rises
    group_rises(3, '{0, 2});
    wait_cycles(40);
    group_rises(4, '{0, 15});
    wait_cycles(40);
    group_rises(5, '{0, 16});
    wait_cycles(40);
    group_rises(6, '{0, 2, 4, 6, 8, 10, 12, 14, 16, 18, 20, 22, 24, 26, 28, 30, 32, 34});
    wait_cycles(40);
    group_rises(7, '{0});
    wait_cycles(SEND * 8);
    snapshot();
    for (int i = 94; i <= 116; i++) read(MON_COUNTER + 15'(i), counter[i]);
    drain();
    check_true("two rises of a group two cycles apart count once", counter[97] == 32'd1,
               $sformatf("counter 97 %0d", counter[97]));
    check_true("a rise 15 cycles after the counted one is not counted, 16 cycles after is",
               counter[98] == 32'd1 && counter[99] == 32'd2,
               $sformatf("counters 98 and 99 %0d %0d", counter[98], counter[99]));
    check_true("a group rising every other cycle counts once in 16 cycles", counter[100] == 32'd3,
               $sformatf("counter 100 %0d", counter[100]));
    ok = counter[101] == 32'd1;
    for (int g = 0; g < 16; g++) ok &= (g >= 3 && g <= 7) || counter[94 + g] == 32'd0;
    check_true("other groups unchanged", ok);
    check_true("first disagreement of each group traced once",
               entry_word.size() == 5 && entry_word[0] == 32'h2000_0003 && entry_word[1] == 32'h2000_0004
               && entry_word[2] == 32'h2000_0005 && entry_word[3] == 32'h2000_0006
               && entry_word[4] == 32'h2000_0007,
               entries());

    read(TRACE_LOST, lost);
    check_true("counter 116 and TRACE_LOST agree", counter[116] == 32'd18 && lost == 32'd18,
               $sformatf("counter 116 %0d, TRACE_LOST %0d", counter[116], lost));
    check_true("no voter disagreement", voter_cycles == 0, $sformatf("%0d cycles", voter_cycles));
    check_true("every bus access answered", bus_timeouts == 0, $sformatf("%0d time-outs", bus_timeouts));

    $display("simulated %0.1f us", $realtime / 1000.0);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "monitor sources test failed");
    $finish;
  end

  initial begin
    #5ms;
    $display("FAIL  watchdog");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "monitor sources test timed out");
  end

endmodule
