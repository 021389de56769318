`timescale 1ns/1fs

module regmap_tb;

  // register map
  localparam int REGISTERS = 10;
  localparam int ID = 0;
  localparam int SCRATCH = 1;
  localparam int SOFT_RESET = 2;
  localparam int ENABLE = 3;
  localparam int ALARM_CLEAR = 4;
  localparam int STATUS = 5;
  localparam int LOS = 6;
  localparam int LOOP_KP = 7;
  localparam int LOOP_KI = 8;
  localparam int LOOP_SLEW = 9;

  localparam logic [14:0] ADDRESS [REGISTERS] = '{15'h0000, 15'h0001, 15'h0002, 15'h0003, 15'h0004, 15'h0005,
                                                  15'h0006, 15'h0010, 15'h0011, 15'h0012};
  localparam logic [31:0] RESET_VALUE [REGISTERS] = '{32'hC0F1_0100, 32'h0, 32'h0, 32'h0001_FFFF, 32'h0, 32'h0,
                                                      32'h0, 32'd16384, 32'd2048, 32'd256};
  localparam logic [31:0] WRITABLE [REGISTERS] = '{32'h0, 32'hFFFF_FFFF, 32'h0, 32'h0001_FFFF, 32'h0, 32'h0, 32'h0,
                                                   32'h0003_FFFF, 32'h0003_FFFF, 32'h0000_FFFF};
  localparam int RW_REGISTERS [5] = '{SCRATCH, ENABLE, LOOP_KP, LOOP_KI, LOOP_SLEW};
  localparam int RO_REGISTERS [3] = '{ID, STATUS, LOS};
  localparam logic [14:0] UNASSIGNED [8] = '{15'h0007, 15'h0008, 15'h000F, 15'h0013, 15'h001F, 15'h0100, 15'h0800,
                                             15'h0FFF};
  localparam logic [14:0] CORE_ADDRESS = 15'h1000;
  localparam logic [7:0] VALID = 8'hA5;
  localparam logic [7:0] NOT_READY = 8'h00;
  localparam int SOFT_CYCLES = 64;
  localparam logic [12:0] STATUS_PATTERN = 13'h1536;
  localparam logic [15:0] LOS_PATTERN = 16'hC3A5;

  function automatic string name_of(input int index);
    case (index)
      ID: return "ID";
      SCRATCH: return "SCRATCH";
      SOFT_RESET: return "SOFT_RESET";
      ENABLE: return "ENABLE";
      ALARM_CLEAR: return "ALARM_CLEAR";
      STATUS: return "STATUS";
      LOS: return "LOS";
      LOOP_KP: return "LOOP_KP";
      LOOP_KI: return "LOOP_KI";
      default: return "LOOP_SLEW";
    endcase
  endfunction

  function automatic string status_field(input int b);
    case (b)
      0: return "holdover (bit 0)";
      1: return "qualified (bit 1)";
      2: return "link_up (bit 2)";
      3: return "timing settled (bit 3)";
      4: return "PLL_L locked (bit 4)";
      5: return "PLL_T locked (bit 5)";
      6: return "PLL_C locked (bit 6)";
      7: return "lock alarm (bit 7)";
      8: return "rx_a alarm (bit 8)";
      9: return "rx_b alarm (bit 9)";
      10: return "reg alarm (bit 10)";
      11: return "core alarm (bit 11)";
      default: return "start-up done (bit 12)";
    endcase
  endfunction

  function automatic string domain_name(input int k);
    case (k)
      0: return "reg";
      1: return "rx_a";
      2: return "rx_b";
      3: return "core";
      4: return "tx";
      default: return "ref";
    endcase
  endfunction

  // results
  // With +plant=expect every expected value or range is made wrong, so every check must fail. The
  // top bit is flipped because no compared value is that wide.
  string plant = "";
  int passed = 0;
  int failed = 0;

  // A fault that stalls the bus must end the run as a failure. The whole test simulates
  // about 33 ms.
  initial begin
    #100.0e6;
    failed++;
    $display("FAIL  watchdog  run still going at %0.1f us", $realtime / 1000.0);
    $display("%0d passed, %0d failed", passed, failed);
    $fatal(1, "register map test stopped by the watchdog");
  end

  initial void'($value$plusargs("plant=%s", plant));

  function automatic void report(input string name, input bit ok, input string detail);
    if (ok) passed++;
    else failed++;
    $display("%0s  %0s  %0s", ok ? "pass" : "FAIL", name, detail);
  endfunction

  function automatic void check_value(input string name, input logic [127:0] seen, input logic [127:0] want);
    if (plant == "expect") want ^= 128'd1 << 127;
    report(name, seen === want, $sformatf("%0h, expected %0h", seen, want));
  endfunction

  function automatic void check_range(input string name, input real seen, input real low, input real high);
    if (plant == "expect") high = low - 1.0;
    report(name, seen >= low && seen <= high, $sformatf("%0.2f, limits %0.2f to %0.2f", seen, low, high));
  endfunction

  // draws
  logic [63:0] draw_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic int unsigned draw();
    draw_state ^= draw_state << 13;
    draw_state ^= draw_state >> 7;
    draw_state ^= draw_state << 17;
    return draw_state[31:0];
  endfunction

  // clocks at their rates, offset and out of phase
  localparam real REG_NS = 20.0 / (1.0 - 31.0e-6);
  localparam real CORE_NS = 1000.0 / 93.75 / (1.0 + 57.0e-6);
  localparam real RX_NS = 1000.0 / 150.0 / (1.0 - 44.0e-6);
  localparam real TX_NS = 1000.0 / 150.0 / (1.0 + 18.0e-6);
  localparam real REF_NS = 1000.0 / 75.0 / (1.0 - 7.0e-6);
  localparam real DOMAIN_NS [6] = '{REG_NS, RX_NS, RX_NS * (1.0 + 25.0e-6), CORE_NS, TX_NS, REF_NS};

  logic clk_reg = 1'b0;
  logic clk_core = 1'b0;
  logic clk_rxa = 1'b0;
  logic clk_rxb = 1'b0;
  logic clk_tx = 1'b0;
  logic clk_ref = 1'b0;

  initial begin #2.29; forever #(REG_NS / 2.0) clk_reg = ~clk_reg; end
  initial begin #0.61; forever #(CORE_NS / 2.0) clk_core = ~clk_core; end
  initial begin #1.94; forever #(DOMAIN_NS[1] / 2.0) clk_rxa = ~clk_rxa; end
  initial begin #3.08; forever #(DOMAIN_NS[2] / 2.0) clk_rxb = ~clk_rxb; end
  initial begin #4.47; forever #(TX_NS / 2.0) clk_tx = ~clk_tx; end
  initial begin #5.33; forever #(REF_NS / 2.0) clk_ref = ~clk_ref; end

  // domain resets
  // Each domain has a synchronizer as in the clock and reset unit, driven by its soft-reset
  // request or by a hold from the testbench (index 0 reg soft, 1 rx_a, 2 rx_b, 3 core, 4 tx, 5 ref).
  logic hard = 1'b1;
  logic [5:0] hold = '1;
  logic [5:0] soft_rst;
  logic [2:0] rst_reg_hard, rst_reg, rst_rxa, rst_rxb, rst_core, rst_tx, rst_ref;
  logic [5:0] domain_rst;

  reset_sync3 hard_sync (.clk(clk_reg), .arst(hard), .rst(rst_reg_hard));
  reset_sync3 reg_sync (.clk(clk_reg), .arst(hard | hold[0] | soft_rst[0]), .rst(rst_reg));
  reset_sync3 rxa_sync (.clk(clk_rxa), .arst(hold[1] | soft_rst[1]), .rst(rst_rxa));
  reset_sync3 rxb_sync (.clk(clk_rxb), .arst(hold[2] | soft_rst[2]), .rst(rst_rxb));
  reset_sync3 core_sync (.clk(clk_core), .arst(hold[3] | soft_rst[3]), .rst(rst_core));
  reset_sync3 tx_sync (.clk(clk_tx), .arst(hold[4] | soft_rst[4]), .rst(rst_tx));
  reset_sync3 ref_sync (.clk(clk_ref), .arst(hold[5] | soft_rst[5]), .rst(rst_ref));

  assign domain_rst = {rst_ref[0], rst_tx[0], rst_core[0], rst_rxb[0], rst_rxa[0], rst_reg[0]};

  // status inputs
  logic holdover = 1'b0;
  logic qualified = 1'b0;
  logic [2:0] pll_locked = '0;
  logic lock_alarm = 1'b0;
  logic alarm_reg = 1'b0;
  logic startup_done = 1'b0;
  logic link_up = 1'b0;
  logic settled = 1'b0;
  logic [2:0] alarm_rxa = '0;
  logic [2:0] alarm_rxb = '0;
  logic [2:0] alarm_core = '0;
  logic [15:0] los = '0;

  task automatic set_status(input logic [12:0] bits);
    {startup_done, alarm_core[0], alarm_reg, alarm_rxb[0], alarm_rxa[0], lock_alarm, pll_locked, settled, link_up,
     qualified, holdover} = bits;
    alarm_core = {3{alarm_core[0]}};
    alarm_rxb = {3{alarm_rxb[0]}};
    alarm_rxa = {3{alarm_rxa[0]}};
  endtask

  // unit under test
  wire sclk, cs_n, mosi, miso;
  logic [3:0] alarm_clear;
  logic [17:0] cfg_kp, cfg_ki;
  logic [15:0] cfg_slew, cfg_trib_enable;
  logic cfg_update, trace_enable;
  logic bus_req, bus_write, bus_ack;
  logic [14:0] bus_addr;
  logic [31:0] bus_wdata, bus_rdata;
  logic reg_err, core_err;

  reg_bus dut (
    .clk_reg(clk_reg), .rst_reg_hard(rst_reg_hard), .rst_reg(rst_reg), .clk_core(clk_core), .rst_core(rst_core),
    .spi_sclk(sclk), .spi_cs_n(cs_n), .spi_mosi(mosi), .spi_miso(miso),
    .holdover(holdover), .qualified(qualified), .pll_locked(pll_locked), .lock_alarm(lock_alarm),
    .alarm_reg(alarm_reg), .startup_done(startup_done), .link_up(link_up), .settled(settled),
    .alarm_rxa(alarm_rxa), .alarm_rxb(alarm_rxb), .alarm_core(alarm_core), .los(los),
    .reset_rxa(rst_rxa), .reset_rxb(rst_rxb), .reset_tx(rst_tx), .reset_ref(rst_ref),
    .soft_rst(soft_rst), .alarm_clear(alarm_clear),
    .cfg_kp(cfg_kp), .cfg_ki(cfg_ki), .cfg_slew(cfg_slew), .cfg_trib_enable(cfg_trib_enable),
    .cfg_update(cfg_update), .trace_enable(trace_enable),
    .bus_req(bus_req), .bus_write(bus_write), .bus_addr(bus_addr), .bus_wdata(bus_wdata),
    .bus_ack(bus_ack), .bus_rdata(bus_rdata),
    .reg_err(reg_err), .core_err(core_err)
  );

  spi_host host (.sclk(sclk), .cs_n(cs_n), .mosi(mosi), .miso(miso));

  // core target
  // Reads answer a word made from the address, or target_word when it is set, one cycle after bus_req.
  int target_reads = 0;
  int target_writes = 0;
  bit target_fixed = 1'b0;
  logic [31:0] target_word = '0;
  logic [14:0] last_addr;
  logic [31:0] last_write_data;
  logic answer_due = 1'b0;

  function automatic logic [31:0] answer(input logic [14:0] addr);
    return target_fixed ? target_word : {addr, 2'b01, ~addr};
  endfunction

  always @(posedge clk_core or posedge rst_core[0])
    if (rst_core[0]) begin
      bus_ack <= 1'b0;
      bus_rdata <= '0;
      answer_due <= 1'b0;
    end else begin
      bus_ack <= answer_due;
      bus_rdata <= answer_due ? answer(last_addr) : draw();
      answer_due <= 1'b0;
      if (bus_req) begin
        last_addr <= bus_addr;
        answer_due <= 1'b1;
        if (bus_write) begin
          target_writes++;
          last_write_data <= bus_wdata;
        end else begin
          target_reads++;
        end
      end
    end

  // transaction timing: the 16th rising edge (bit 40) and the rise of spi_cs_n
  int edges = 0;
  realtime bit40_time = 0.0;
  realtime cs_rise = 0.0;

  always @(negedge cs_n) edges = 0;
  always @(posedge sclk) if (!cs_n) begin
    edges++;
    if (edges == 16) bit40_time = $realtime;
  end
  always @(posedge cs_n) cs_rise = $realtime;

  // reg soft reset edges
  realtime reg_assert_time = 0.0;
  realtime reg_release_time = 0.0;

  always @(posedge rst_reg[0]) reg_assert_time = $realtime;
  always @(negedge rst_reg[0]) reg_release_time = $realtime;

  // soft-reset requests and alarm clears, in reg cycles
  longint reg_cycle = 0;
  int soft_count [6];
  int soft_done [6];
  int soft_last [6];
  longint soft_start [6];
  realtime soft_end [6];
  int clear_count [4];
  int clear_done [4];
  int clear_last [4];
  longint clear_start [4];

  initial for (int k = 0; k < 6; k++) {soft_count[k], soft_done[k], soft_last[k]} = '0;
  initial for (int k = 0; k < 4; k++) {clear_count[k], clear_done[k], clear_last[k]} = '0;

  always @(posedge clk_reg) begin
    reg_cycle++;
    for (int k = 0; k < 6; k++)
      if (soft_rst[k]) begin
        if (soft_count[k] == 0) soft_start[k] = reg_cycle;
        soft_count[k]++;
      end else if (soft_count[k] != 0) begin
        soft_last[k] = soft_count[k];
        soft_done[k]++;
        soft_count[k] = 0;
      end
    for (int k = 0; k < 4; k++)
      if (alarm_clear[k]) begin
        if (clear_count[k] == 0) clear_start[k] = reg_cycle;
        clear_count[k]++;
      end else if (clear_count[k] != 0) begin
        clear_last[k] = clear_count[k];
        clear_done[k]++;
        clear_count[k] = 0;
      end
  end

  for (genvar k = 0; k < 6; k++) begin : request_end
    always @(negedge soft_rst[k]) soft_end[k] = $realtime;
  end

  // domain reset releases
  realtime domain_release [6];

  for (genvar k = 0; k < 6; k++) begin : release_time
    always @(negedge domain_rst[k]) domain_release[k] = $realtime;
  end

  // configuration in core
  int updates = 0;
  int torn_changes = 0;
  logic [67:0] cfg_seen;
  logic [67:0] cfg_last = '0;
  logic core_reset_last = 1'b1;
  realtime cfg_change_time = 0.0;
  logic [17:0] kp_updates [$];

  assign cfg_seen = {cfg_kp, cfg_ki, cfg_slew, cfg_trib_enable};

  always @(posedge clk_core) begin
    if (cfg_update) begin
      updates++;
      kp_updates.push_back(cfg_kp);
    end
    if (cfg_seen != cfg_last) begin
      cfg_change_time = $realtime;
      if (!cfg_update && !rst_core[0] && !core_reset_last) torn_changes++;
    end
    cfg_last = cfg_seen;
    core_reset_last = rst_core[0];
  end

  // voter flags outside reset
  int reg_flags = 0;
  int core_flags = 0;

  always @(posedge clk_reg) if (reg_err && !rst_reg_hard[0]) reg_flags++;
  always @(posedge clk_core) if (core_err && !rst_core[0]) core_flags++;

  // register model
  logic [31:0] stored [REGISTERS];

  task automatic model_reset();
    for (int i = 0; i < REGISTERS; i++) stored[i] = RESET_VALUE[i];
  endtask

  function automatic logic [31:0] expected(input int index);
    case (index)
      SOFT_RESET: return 32'({domain_rst[5:1], 1'b0});
      ALARM_CLEAR: return 32'h0;
      STATUS: return 32'({startup_done, alarm_core[0], alarm_reg, alarm_rxb[0], alarm_rxa[0], lock_alarm, pll_locked,
                          settled, link_up, qualified, holdover});
      LOS: return 32'(los);
      default: return stored[index];
    endcase
  endfunction

  function automatic logic [68:0] core_expected();
    return {stored[LOOP_KP][17:0], stored[LOOP_KI][17:0], stored[LOOP_SLEW][15:0], stored[ENABLE][15:0],
            stored[ENABLE][16]};
  endfunction

  // transactions
  task automatic transact(input logic [55:0] sent, output logic [55:0] received, input bit now = 1'b0);
    if (!now) #(real'(draw() % 97));
    host.transfer(sent, received);
  endtask

  task automatic read(input logic [14:0] addr, output logic [7:0] status, output logic [31:0] data,
                      input bit now = 1'b0);
    logic [55:0] received;
    transact({1'b0, addr, 8'h00, 32'h0}, received, now);
    status = received[39:32];
    data = received[31:0];
  endtask

  task automatic write(input logic [14:0] addr, input logic [31:0] data, input bit now = 1'b0);
    logic [55:0] received;
    transact({1'b1, addr, 8'h00, data}, received, now);
  endtask

  task automatic expect_read(input string name, input logic [14:0] addr, input logic [7:0] status_want,
                             input logic [31:0] data_want, input bit now = 1'b0);
    logic [7:0] status;
    logic [31:0] data;
    read(addr, status, data, now);
    check_value(name, {status, data}, {status_want, data_want});
  endtask

  task automatic expect_register(input string name, input int index, input bit now = 1'b0);
    logic [7:0] status;
    logic [31:0] data;
    read(ADDRESS[index], status, data, now);
    check_value(name, {status, data}, {VALID, expected(index)});
  endtask

  task automatic check_all(input string when);
    for (int i = 0; i < REGISTERS; i++) expect_register($sformatf("%0s %0s", name_of(i), when), i);
  endtask

  // a write to a read/write register, with the core copy checked when core runs
  task automatic write_field(input string name, input int index, input logic [31:0] pattern);
    logic [68:0] previous;
    int updates_before;
    previous = core_expected();
    updates_before = updates;
    write(ADDRESS[index], pattern);
    stored[index] = pattern & WRITABLE[index];
    expect_register(name, index);
    // trace enable is a level of its own and takes no configuration update
    if (index != SCRATCH && !rst_core[0])
      check_value($sformatf("%0s, core copy and updates", name),
                  {32'(updates - updates_before), cfg_seen, trace_enable},
                  {32'(core_expected() >> 1 != previous >> 1), core_expected()});
  endtask

  task automatic reg_cycles(input int count);
    repeat (count) @(posedge clk_reg);
  endtask

  task automatic power_on();
    hard = 1'b1;
    hold = '1;
    #600.0;
    hard = 1'b0;
    hold[0] = 1'b0;
    @(negedge rst_reg_hard[0]);
    model_reset();
  endtask

  // the count of requests and pulses since a snapshot
  int soft_before [6];
  int clear_before [4];

  task automatic snapshot();
    for (int k = 0; k < 6; k++) soft_before[k] = soft_done[k];
    for (int k = 0; k < 4; k++) clear_before[k] = clear_done[k];
  endtask

  function automatic logic [23:0] requests_since();
    logic [23:0] counts;
    for (int k = 0; k < 6; k++) counts[4 * k +: 4] = 4'(soft_done[k] - soft_before[k]);
    return counts;
  endfunction

  function automatic logic [15:0] pulses_since();
    logic [15:0] counts;
    for (int k = 0; k < 4; k++) counts[4 * k +: 4] = 4'(clear_done[k] - clear_before[k]);
    return counts;
  endfunction

  function automatic logic [23:0] one_each(input logic [5:0] bits);
    logic [23:0] counts;
    for (int k = 0; k < 6; k++) counts[4 * k +: 4] = 4'(bits[k]);
    return counts;
  endfunction

  // sweeps of one access around a reset edge
  // d is the distance in reg cycles from the reset edge to the access (bit 40 or the rise of
  // spi_cs_n). Outcome 0 means the reset won (not ready, or the write was ignored), 1 that the
  // access was made, and 2 anything else.
  real sweep_d [$];
  int sweep_outcome [$];

  task automatic judge(input string name, input real reset_until, input real access_from);
    int whole_misses;
    int misplaced;
    int count [2];
    real last_reset;
    real first_access;
    whole_misses = 0;
    misplaced = 0;
    count = '{0, 0};
    last_reset = -1.0e9;
    first_access = 1.0e9;
    foreach (sweep_d[i]) begin
      if (sweep_outcome[i] == 2) begin
        whole_misses++;
      end else begin
        count[sweep_outcome[i]]++;
        if (sweep_outcome[i] == 0 && sweep_d[i] > last_reset) last_reset = sweep_d[i];
        if (sweep_outcome[i] == 1 && sweep_d[i] < first_access) first_access = sweep_d[i];
        if (sweep_outcome[i] == 0 && sweep_d[i] >= access_from) misplaced++;
        if (sweep_outcome[i] == 1 && sweep_d[i] <= reset_until) misplaced++;
      end
    end
    $display("%0s: %0d trials, reset won up to d = %0.2f, access made from d = %0.2f reg cycles", name,
             sweep_d.size(), last_reset, first_access);
    foreach (sweep_d[i]) $display("  d %6.2f  outcome %0d", sweep_d[i], sweep_outcome[i]);
    check_value($sformatf("%0s: every outcome whole", name), whole_misses, 0);
    check_value($sformatf("%0s: reset wins up to %0.0f and access from %0.0f reg cycles", name, reset_until,
                          access_from), misplaced, 0);
    check_value($sformatf("%0s: outcome changes once, both seen", name),
                {last_reset < first_access, count[0] > 0, count[1] > 0}, 3'b111);
    sweep_d.delete();
    sweep_outcome.delete();
  endtask

  task automatic settle_reg_reset();
    wait (rst_reg[0]);
    #200.0;
    hold[0] = 1'b0;
    wait (!rst_reg[0]);
    #300.0;
    model_reset();
  endtask

  initial begin
    logic [7:0] status;
    logic [31:0] data;
    logic [31:0] value;
    logic [14:0] addr;
    int reads_before;
    int writes_before;
    int updates_before;
    real latency;

    // power-on: every address reads the not-ready word and every write is ignored
    set_status(STATUS_PATTERN);
    los = LOS_PATTERN;
    model_reset();
    #800.0;
    for (int i = 0; i < REGISTERS; i++)
      expect_read($sformatf("%0s under the reg hard reset reads the not-ready word", name_of(i)), ADDRESS[i],
                  NOT_READY, 32'h0);
    expect_read("unassigned 0007 under the reg hard reset reads the not-ready word", 15'h0007, NOT_READY, 32'h0);
    expect_read("core 1000 under the reg hard reset reads the not-ready word", CORE_ADDRESS, NOT_READY, 32'h0);
    snapshot();
    write(ADDRESS[SOFT_RESET], 32'h0000_003F);
    write(ADDRESS[ALARM_CLEAR], 32'h0000_000F);
    write(ADDRESS[LOOP_KP], 32'd5555);
    write(ADDRESS[SCRATCH], 32'h1111_2222);
    check_value("writes under the reg hard reset start no request and no clear", {requests_since(), pulses_since()},
                40'h0);

    // first access in the first reg cycles after the reg hard reset ends, other domains still in reset
    // The slave sees spi_cs_n from the first reg edge after the reset, so a fall before that edge
    // is ignored and reads the not-ready word.
    power_on();
    #1.0;
    expect_read("ID read starting before the first reg edge after the reg hard reset reads the not-ready word",
                ADDRESS[ID], NOT_READY, 32'h0, 1'b1);
    for (int gap = 1; gap < 5; gap++) begin
      int index;
      index = gap == 1 ? ID : gap == 2 ? SOFT_RESET : gap == 3 ? STATUS : LOOP_KP;
      power_on();
      reg_cycles(gap);
      #1.0;
      expect_register($sformatf("%0s read starting %0d reg cycles after the reg hard reset ends", name_of(index), gap),
                      index, 1'b1);
    end
    power_on();
    #1.0;
    write(ADDRESS[SCRATCH], 32'h5EED_0001, 1'b1);
    expect_register("SCRATCH write starting before the first reg edge after the reg hard reset is ignored", SCRATCH);
    power_on();
    reg_cycles(1);
    #1.0;
    write(ADDRESS[SCRATCH], 32'h5EED_0001, 1'b1);
    stored[SCRATCH] = 32'h5EED_0001;
    expect_register("SCRATCH written in the first reg cycle after the reg hard reset ends", SCRATCH);

    // reset values after power-on, with the other domains still in reset and once they run
    power_on();
    #1000.0;
    check_all("reset value after power-on, other domains in reset");
    hold = '0;
    #2000.0;
    check_all("reset value after power-on");
    check_value("core copy at the reset values after power-on", {cfg_seen, trace_enable}, core_expected());

    // read/write fields: walking one and walking zero over all 32 bits
    foreach (RW_REGISTERS[r]) begin
      int index;
      index = RW_REGISTERS[r];
      for (int zeros = 0; zeros < 2; zeros++)
        for (int b = 0; b < 32; b++)
          write_field($sformatf("%0s walking %0s at bit %0d", name_of(index), zeros ? "zero" : "one", b), index,
                      zeros ? ~(32'h1 << b) : 32'h1 << b);
      write_field($sformatf("%0s all ones", name_of(index)), index, 32'hFFFF_FFFF);
      write_field($sformatf("%0s unused bits only", name_of(index)), index, ~WRITABLE[index]);
      write_field($sformatf("%0s all zeros", name_of(index)), index, 32'h0);
      write_field($sformatf("%0s back to its reset value", name_of(index)), index, RESET_VALUE[index]);
    end
    check_all("after the walks");

    // read-only registers ignore writes
    foreach (RO_REGISTERS[r]) begin
      int index;
      index = RO_REGISTERS[r];
      write(ADDRESS[index], 32'hFFFF_FFFF);
      expect_register($sformatf("%0s after a write of all ones", name_of(index)), index);
      write(ADDRESS[index], 32'h0);
      expect_register($sformatf("%0s after a write of all zeros", name_of(index)), index);
      write(ADDRESS[index], ~expected(index));
      expect_register($sformatf("%0s after a write of its complement", name_of(index)), index);
    end
    check_all("after writes to the read-only registers");

    // STATUS fields, walking one and walking zero over the inputs
    for (int zeros = 0; zeros < 2; zeros++)
      for (int b = 0; b < 13; b++) begin
        set_status(zeros ? ~(13'h1 << b) : 13'h1 << b);
        #200.0;
        expect_register($sformatf("STATUS %0s walking %0s", status_field(b), zeros ? "zero" : "one"), STATUS);
      end
    set_status(STATUS_PATTERN);

    // LOS, walking one and walking zero
    for (int zeros = 0; zeros < 2; zeros++)
      for (int b = 0; b < 16; b++) begin
        los = zeros ? ~(16'h1 << b) : 16'h1 << b;
        #200.0;
        expect_register($sformatf("LOS tributary %0d walking %0s", b, zeros ? "zero" : "one"), LOS);
      end
    los = LOS_PATTERN;

    // SOFT_RESET read side, one domain held in reset and all but one
    for (int zeros = 0; zeros < 2; zeros++)
      for (int k = 1; k < 6; k++) begin
        hold = zeros ? 6'h3E & ~6'(1 << k) : 6'(1 << k);
        #1000.0;
        expect_register($sformatf("SOFT_RESET %0s bit %0d walking %0s", domain_name(k), k, zeros ? "zero" : "one"),
                        SOFT_RESET);
      end
    hold = 6'h3E;
    #1000.0;
    expect_register("SOFT_RESET with every other domain in reset", SOFT_RESET);
    hold = '0;
    #2000.0;

    // registers keep their values and answer through a reset of each other domain
    stored[SCRATCH] = 32'h3C5A_96E1;
    stored[ENABLE] = 32'h0000_A5F0;
    stored[LOOP_KP] = 32'd100_001;
    stored[LOOP_KI] = 32'd777;
    stored[LOOP_SLEW] = 32'd4_095;
    foreach (RW_REGISTERS[r]) write(ADDRESS[RW_REGISTERS[r]], stored[RW_REGISTERS[r]]);
    for (int k = 1; k < 6; k++) begin
      hold[k] = 1'b1;
      #1000.0;
      check_all($sformatf("during the %0s reset", domain_name(k)));
      expect_read($sformatf("unassigned 0007 during the %0s reset", domain_name(k)), 15'h0007, VALID, 32'h0);
      hold[k] = 1'b0;
      @(negedge domain_rst[k]);
      @(posedge clk_reg);
      expect_register($sformatf("SOFT_RESET read starting in the first reg cycle after the %0s reset ends",
                                domain_name(k)), SOFT_RESET, 1'b1);
    end
    check_value("core copy sent again after the core reset", {cfg_seen, trace_enable}, core_expected());

    // SOFT_RESET write side, walking one over bits 31:1
    for (int b = 1; b < 32; b++) begin
      snapshot();
      write(ADDRESS[SOFT_RESET], 32'h1 << b);
      #3000.0;
      check_value($sformatf("SOFT_RESET write of bit %0d: one request of %0d reg cycles on its own domain", b,
                            SOFT_CYCLES), {requests_since(), b < 6 ? soft_last[b] : SOFT_CYCLES},
                  {one_each(b < 6 ? 6'(1 << b) : 6'h0), SOFT_CYCLES});
      expect_register($sformatf("SOFT_RESET after a write of bit %0d", b), SOFT_RESET);
      if (b == 3) check_value("core copy sent again after a SOFT_RESET core request", {cfg_seen, trace_enable},
                              core_expected());
    end
    check_all("after a request of every domain but reg");
    snapshot();
    write(ADDRESS[SOFT_RESET], 32'h0);
    write(ADDRESS[SOFT_RESET], 32'hFFFF_FFC0);
    #3000.0;
    check_value("SOFT_RESET writes of zero and of the unused bits start no request", requests_since(), 24'h0);

    // a request while the domain is already held in reset: it ends 3 domain cycles after the later
    for (int k = 1; k < 6; k++)
      for (int late = 0; late < 2; late++) begin
        realtime released;
        hold[k] = 1'b1;
        #500.0;
        fork
          begin
            @(posedge soft_rst[k]);
            reg_cycles(late ? SOFT_CYCLES + 100 : 20);
            hold[k] = 1'b0;
            released = $realtime;
          end
          write(ADDRESS[SOFT_RESET], 32'h1 << k);
        join
        #3000.0;
        if (!late) released = soft_end[k];
        check_range($sformatf("SOFT_RESET bit %0d with the %0s reset held %0s: release after the later, %0s cycles",
                              k, domain_name(k), late ? "longer" : "shorter", domain_name(k)),
                    (domain_release[k] - released) / DOMAIN_NS[k], 2.0, 3.0);
      end

    // a reg request alone and with every other bit: the file resets, the timers run on
    foreach (RW_REGISTERS[r]) write(ADDRESS[RW_REGISTERS[r]], ~RESET_VALUE[RW_REGISTERS[r]]);
    snapshot();
    write(ADDRESS[SOFT_RESET], 32'h1);
    #3000.0;
    check_value("SOFT_RESET write of bit 0: one request of 64 reg cycles", {requests_since(), soft_last[0]},
                {one_each(6'h01), SOFT_CYCLES});
    model_reset();
    check_all("reset value after a SOFT_RESET reg request");
    check_value("core copy at the reset values after a SOFT_RESET reg request", {cfg_seen, trace_enable},
                core_expected());
    foreach (RW_REGISTERS[r]) write(ADDRESS[RW_REGISTERS[r]], ~RESET_VALUE[RW_REGISTERS[r]]);
    snapshot();
    write(ADDRESS[SOFT_RESET], 32'hFFFF_FFFF);
    #3000.0;
    check_value("SOFT_RESET write of all ones: one request of every domain",
                {requests_since(), 8'(soft_last[0]), 8'(soft_last[1]), 8'(soft_last[2]), 8'(soft_last[3]),
                 8'(soft_last[4]), 8'(soft_last[5])}, {one_each(6'h3F), {6{8'(SOFT_CYCLES)}}});
    check_value("SOFT_RESET write of all ones: every request starts in one cycle",
                {soft_start[0] == soft_start[1], soft_start[0] == soft_start[2], soft_start[0] == soft_start[3],
                 soft_start[0] == soft_start[4], soft_start[0] == soft_start[5]}, 5'h1F);
    model_reset();
    check_all("reset value after a SOFT_RESET write of all ones");
    check_value("core copy at the reset values after a SOFT_RESET write of all ones", {cfg_seen, trace_enable},
                core_expected());

    // ALARM_CLEAR, walking one over all 32 bits and walking zero over the field
    for (int b = 0; b < 32; b++) begin
      snapshot();
      write(ADDRESS[ALARM_CLEAR], 32'h1 << b);
      #500.0;
      check_value($sformatf("ALARM_CLEAR write of bit %0d: one pulse of one reg cycle on its own group", b),
                  {pulses_since(), b < 4 ? clear_last[b] : 1}, {16'(b < 4 ? 1 << (4 * b) : 0), 32'd1});
      expect_register($sformatf("ALARM_CLEAR after a write of bit %0d", b), ALARM_CLEAR);
    end
    for (int b = 0; b < 4; b++) begin
      snapshot();
      write(ADDRESS[ALARM_CLEAR], ~(32'h1 << b));
      #500.0;
      check_value($sformatf("ALARM_CLEAR walking zero at bit %0d: one pulse on every other group", b),
                  pulses_since(), 16'h1111 & ~16'(1 << (4 * b)));
    end
    snapshot();
    write(ADDRESS[ALARM_CLEAR], 32'h0000_000F);
    #500.0;
    check_value("ALARM_CLEAR write of the field: four pulses in one cycle",
                {pulses_since(), clear_start[0] == clear_start[1], clear_start[0] == clear_start[2],
                 clear_start[0] == clear_start[3]}, {16'h1111, 3'b111});
    snapshot();
    write(ADDRESS[ALARM_CLEAR], 32'h0);
    write(ADDRESS[ALARM_CLEAR], 32'hFFFF_FFF0);
    #500.0;
    check_value("ALARM_CLEAR writes of zero and of the unused bits clear nothing", pulses_since(), 16'h0);
    expect_register("ALARM_CLEAR reads 0", ALARM_CLEAR);

    // unassigned local addresses, and every assigned address with one address bit flipped
    foreach (RW_REGISTERS[r]) write(ADDRESS[RW_REGISTERS[r]], stored[RW_REGISTERS[r]]);
    reads_before = target_reads;
    writes_before = target_writes;
    updates_before = updates;
    snapshot();
    foreach (UNASSIGNED[i]) begin
      write(UNASSIGNED[i], 32'hFFFF_FFFF);
      expect_read($sformatf("unassigned %04h reads 0 after a write of all ones", UNASSIGNED[i]), UNASSIGNED[i], VALID,
                  32'h0);
    end
    for (int b = 0; b < 12; b++) begin
      for (int i = 0; i < REGISTERS; i++) begin
        bit assigned;
        addr = ADDRESS[i] ^ 15'(1 << b);
        assigned = 1'b0;
        for (int j = 0; j < REGISTERS; j++) if (ADDRESS[j] == addr) assigned = 1'b1;
        if (!assigned) begin
          write(addr, 32'hFFFF_FFFF);
          expect_read($sformatf("%04h, %0s with address bit %0d flipped, reads 0 after a write of all ones", addr,
                                name_of(i), b), addr, VALID, 32'h0);
        end
      end
      check_all($sformatf("after writes to addresses %0d away", 1 << b));
    end
    check_value("writes to unassigned addresses: no request, clear, update or core access",
                {requests_since(), pulses_since(), 16'(updates - updates_before), 16'(target_reads - reads_before),
                 16'(target_writes - writes_before)}, 88'h0);

    // core targets: the address and both data directions
    for (int b = 0; b < 15; b++) begin
      int reads_then;
      addr = b < 12 ? 15'h1000 | 15'(1 << b) : 15'(1 << b);
      reads_then = target_reads;
      expect_read($sformatf("core read at %04h", addr), addr, VALID, answer(addr));
      check_value($sformatf("core read at %04h: one bus read at that address", addr),
                  {32'(target_reads - reads_then), last_addr}, {32'd1, addr});
    end
    expect_read("core read at 7fff", 15'h7FFF, VALID, answer(15'h7FFF));
    target_fixed = 1'b1;
    for (int zeros = 0; zeros < 2; zeros++)
      for (int b = 0; b < 32; b++) begin
        target_word = zeros ? ~(32'h1 << b) : 32'h1 << b;
        expect_read($sformatf("core read data walking %0s at bit %0d", zeros ? "zero" : "one", b), 15'h2001, VALID,
                    target_word);
      end
    target_fixed = 1'b0;
    for (int zeros = 0; zeros < 2; zeros++)
      for (int b = 0; b < 32; b++) begin
        int writes_then;
        value = zeros ? ~(32'h1 << b) : 32'h1 << b;
        writes_then = target_writes;
        write(15'h1000, value);
        #1000.0;
        check_value($sformatf("core write data walking %0s at bit %0d", zeros ? "zero" : "one", b),
                    {32'(target_writes - writes_then), last_addr, last_write_data}, {32'd1, 15'h1000, value});
      end

    // core targets during a core reset, and the first access after it
    hold[3] = 1'b1;
    #1000.0;
    reads_before = target_reads;
    writes_before = target_writes;
    expect_read("core read during the core reset reads the not-ready word", 15'h1001, NOT_READY, 32'h0);
    expect_read("core read at 7fff during the core reset reads the not-ready word", 15'h7FFF, NOT_READY, 32'h0);
    write(15'h1002, 32'h0BAD_C0DE);
    check_all("during the core reset");
    hold[3] = 1'b0;
    @(negedge rst_core[0]);
    @(posedge clk_reg);
    expect_read("core read starting in the first reg cycle after the core reset ends", 15'h2002, VALID,
                answer(15'h2002), 1'b1);
    #1000.0;
    check_value("core accesses during the core reset never reach the bus, the first after it does",
                {32'(target_reads - reads_before), 32'(target_writes - writes_before)}, {32'd1, 32'd0});

    // configuration writes during a core reset land once core runs
    hold[3] = 1'b1;
    #500.0;
    stored[ENABLE] = 32'h0000_5A0F;
    stored[LOOP_KP] = 32'd200_000;
    stored[LOOP_KI] = 32'd65_537;
    stored[LOOP_SLEW] = 32'd1;
    for (int index = ENABLE; index <= LOOP_SLEW; index++)
      if (WRITABLE[index] != 0) write(ADDRESS[index], stored[index]);
    check_value("core copy at the reset values during the core reset", {cfg_seen, trace_enable},
                {18'd16384, 18'd2048, 16'd256, 16'hFFFF, 1'b0});
    hold[3] = 1'b0;
    @(negedge rst_core[0]);
    latency = $realtime;
    for (int i = 0; i < 200 && {cfg_seen, trace_enable} != core_expected(); i++) @(posedge clk_core);
    latency = ($realtime - latency) / CORE_NS;
    check_value("register values sent again after the core reset", {cfg_seen, trace_enable}, core_expected());
    check_range("register values after the core reset, core cycles", latency, 0.0, 15.0);

    // latency of each configuration write
    foreach (RW_REGISTERS[r]) begin
      int index;
      index = RW_REGISTERS[r];
      if (index == SCRATCH) continue;
      stored[index] = RESET_VALUE[index] ^ 32'h0000_0155;
      write(ADDRESS[index], stored[index]);
      #1000.0;
      check_range($sformatf("%0s write reaches core, ns after spi_cs_n rises", name_of(index)),
                  cfg_change_time - cs_rise, 0.0, 5.0 * REG_NS + 12.0 * CORE_NS);
    end

    // reg soft reset: the not-ready word at every address, and every write ignored
    foreach (RW_REGISTERS[r]) write(ADDRESS[RW_REGISTERS[r]], ~RESET_VALUE[RW_REGISTERS[r]]);
    hold[0] = 1'b1;
    #500.0;
    for (int i = 0; i < REGISTERS; i++)
      expect_read($sformatf("%0s during the reg soft reset reads the not-ready word", name_of(i)), ADDRESS[i],
                  NOT_READY, 32'h0);
    expect_read("unassigned 0007 during the reg soft reset reads the not-ready word", 15'h0007, NOT_READY, 32'h0);
    expect_read("core 1000 during the reg soft reset reads the not-ready word", CORE_ADDRESS, NOT_READY, 32'h0);
    reads_before = target_reads;
    writes_before = target_writes;
    snapshot();
    kp_updates.delete();
    foreach (RW_REGISTERS[r]) write(ADDRESS[RW_REGISTERS[r]], 32'h7E57_0000 + r);
    write(ADDRESS[SOFT_RESET], 32'h0000_003E);
    write(ADDRESS[ALARM_CLEAR], 32'h0000_000F);
    write(CORE_ADDRESS, 32'h1234_5678);
    settle_reg_reset();
    check_all("reset value after the reg soft reset, writes during it ignored");
    check_value("core copy at the reset values after the reg soft reset", {cfg_seen, trace_enable}, core_expected());
    check_value("configuration written during the reg soft reset never reaches core", kp_updates.size(), 0);
    check_value("writes during the reg soft reset: no request, clear or core access",
                {requests_since(), pulses_since(), 32'(target_reads - reads_before),
                 32'(target_writes - writes_before)}, 104'h0);

    // reads around the end of the reg soft reset, at every address
    for (int i = 0; i < REGISTERS + 2; i++) begin
      string name;
      addr = i < REGISTERS ? ADDRESS[i] : i == REGISTERS ? 15'h0007 : CORE_ADDRESS;
      name = i < REGISTERS ? name_of(i) : i == REGISTERS ? "unassigned 0007" : "core 1000";
      for (int step = 0; step < 25; step++) begin
        real offset;
        logic [31:0] want;
        offset = -260.0 + 15.0 * step;
        if (i < REGISTERS && WRITABLE[i] != 0) write(addr, ~RESET_VALUE[i]);
        hold[0] = 1'b1;
        #300.0;
        fork
          begin
            wait (!cs_n);
            repeat (12) @(posedge sclk);
            #(800.0 + offset);
            hold[0] = 1'b0;
          end
          read(addr, status, data);
        join
        model_reset();
        want = i < REGISTERS ? expected(i) : i == REGISTERS ? 32'h0 : answer(addr);
        sweep_d.push_back((bit40_time - reg_release_time) / REG_NS);
        // a reset less than 8 reg cycles after bit 40 may leave the data field at 0
        sweep_outcome.push_back({status, data} == {NOT_READY, 32'h0} ? 0 : {status, data} == {VALID, want} ? 1
                                : {status, data} == {VALID, 32'h0} && sweep_d[$] < 8.0 ? 0 : 2);
        if (sweep_outcome[$] == 2)
          $display("%0s read %0.2f reg cycles after the reset ends: %02h %08h", name, sweep_d[$], status, data);
        #300.0;
      end
      judge($sformatf("%0s read around the end of the reg soft reset", name), -5.0, 1.0);
    end

    // writes around the end of the reg soft reset
    for (int i = 0; i < 7; i++) begin
      int index;
      index = i < 5 ? RW_REGISTERS[i] : i == 5 ? SOFT_RESET : ALARM_CLEAR;
      for (int step = 0; step < 25; step++) begin
        real offset;
        realtime rise;
        int made;
        value = index == SOFT_RESET ? 32'h2 : index == ALARM_CLEAR ? 32'h1 : ~RESET_VALUE[index];
        offset = -260.0 + 15.0 * step;
        hold[0] = 1'b1;
        #300.0;
        snapshot();
        fork
          begin
            wait (!cs_n);
            repeat (52) @(posedge sclk);
            #(1000.0 + offset);
            hold[0] = 1'b0;
          end
          write(ADDRESS[index], value);
        join
        rise = cs_rise;
        wait (!rst_reg[0]);
        #3000.0;
        model_reset();
        read(ADDRESS[index], status, data);
        if (index == SOFT_RESET) made = requests_since() == one_each(6'h02) ? 1 : requests_since() == 0 ? 0 : 2;
        else if (index == ALARM_CLEAR) made = pulses_since() == 16'h1 ? 1 : pulses_since() == 0 ? 0 : 2;
        else made = data == (value & WRITABLE[index]) ? 1 : data == RESET_VALUE[index] ? 0 : 2;
        if (status != VALID) made = 2;
        sweep_d.push_back((rise - reg_release_time) / REG_NS);
        sweep_outcome.push_back(made);
        if (index != SOFT_RESET && index != ALARM_CLEAR) write(ADDRESS[index], RESET_VALUE[index]);
      end
      judge($sformatf("%0s write around the end of the reg soft reset", name_of(index)), -6.0, 1.0);
    end

    // reads with a reg soft reset starting around bit 40: a local answer is never cut
    for (int i = 0; i < 3; i++) begin
      int index;
      index = i == 0 ? ID : i == 1 ? SCRATCH : LOOP_KP;
      for (int step = 0; step < 25; step++) begin
        real offset;
        logic [31:0] want;
        offset = -60.0 + 15.0 * step;
        if (index != ID) write(ADDRESS[index], 32'h0002_A5C3);
        want = index == ID ? RESET_VALUE[ID] : 32'h0002_A5C3 & WRITABLE[index];
        fork
          begin
            wait (!cs_n);
            repeat (12) @(posedge sclk);
            #(800.0 + offset);
            hold[0] = 1'b1;
          end
          read(ADDRESS[index], status, data);
        join
        settle_reg_reset();
        sweep_d.push_back((reg_assert_time - bit40_time) / REG_NS);
        // a reset less than 8 reg cycles after bit 40 may leave the data field at 0
        sweep_outcome.push_back({status, data} == {NOT_READY, 32'h0} ? 0 : {status, data} == {VALID, want} ? 1
                                : {status, data} == {VALID, 32'h0} && sweep_d[$] < 8.0 ? 0 : 2);
        if (sweep_outcome[$] == 2)
          $display("%0s read, reset %0.2f reg cycles after bit 40: %02h %08h", name_of(index), sweep_d[$], status,
                   data);
      end
      judge($sformatf("%0s read with the reg soft reset starting around bit 40", name_of(index)), 0.0, 8.0);
    end

    // writes with a reg soft reset starting around the rise of spi_cs_n
    for (int i = 0; i < 3; i++) begin
      int index;
      index = i == 0 ? LOOP_KP : i == 1 ? SOFT_RESET : ALARM_CLEAR;
      for (int step = 0; step < 25; step++) begin
        real offset;
        int made;
        offset = -60.0 + 15.0 * step;
        value = index == SOFT_RESET ? 32'h4 : index == ALARM_CLEAR ? 32'h2 : 32'd54_321;
        kp_updates.delete();
        snapshot();
        fork
          begin
            wait (!cs_n);
            repeat (52) @(posedge sclk);
            #(1000.0 + offset);
            hold[0] = 1'b1;
          end
          write(ADDRESS[index], value);
        join
        settle_reg_reset();
        #3000.0;
        if (index == SOFT_RESET)
          made = requests_since() == one_each(6'h04) && soft_last[2] == SOFT_CYCLES ? 1 :
                 requests_since() == 0 ? 0 : 2;
        else if (index == ALARM_CLEAR)
          made = pulses_since() == 16'h0010 && clear_last[1] == 1 ? 1 : pulses_since() == 0 ? 0 : 2;
        else
          made = kp_updates.size() == 2 && kp_updates[0] == 18'(value) && kp_updates[1] == 18'd16384 ? 1 :
                 kp_updates.size() == 0 ? 0 : 2;
        if (cfg_kp != 18'd16384) made = 2;
        sweep_d.push_back((reg_assert_time - cs_rise) / REG_NS);
        sweep_outcome.push_back(made);
        if (made == 2)
          $display("%0s write, reset %0.2f reg cycles after spi_cs_n rises: requests %06h, clears %04h, kp updates %0d",
                   name_of(index), sweep_d[$], requests_since(), pulses_since(), kp_updates.size());
      end
      judge($sformatf("%0s write with the reg soft reset starting around the rise of spi_cs_n", name_of(index)),
            0.0, 8.0);
    end

    // a second power-on returns every field to its reset value
    foreach (RW_REGISTERS[r]) write(ADDRESS[RW_REGISTERS[r]], ~RESET_VALUE[RW_REGISTERS[r]]);
    power_on();
    hold = '0;
    #2000.0;
    check_all("reset value after a second power-on");
    check_value("core copy at the reset values after a second power-on", {cfg_seen, trace_enable}, core_expected());

    // bus rules over the whole run
    check_value("configuration fields change only with cfg_update", torn_changes, 0);
    check_value("no voter flags", {reg_flags, core_flags}, 64'h0);

    $display("simulated %0.1f us", $realtime / 1000.0);
    $display("%0d passed, %0d failed", passed, failed);
    // $fatal skips writing coverage data, so a coverage run ends normally and its log keeps the failures
    if (failed != 0 && !$test$plusargs("coverage")) $fatal(1, "register map test failed");
    $finish;
  end

endmodule
