`timescale 1ns/1fs

module regbus_tb;

  localparam logic [14:0] ADDR_ID = 15'h0000;
  localparam logic [14:0] ADDR_SCRATCH = 15'h0001;
  localparam logic [14:0] ADDR_SOFT_RESET = 15'h0002;
  localparam logic [14:0] ADDR_ENABLE = 15'h0003;
  localparam logic [14:0] ADDR_ALARM_CLEAR = 15'h0004;
  localparam logic [14:0] ADDR_STATUS = 15'h0005;
  localparam logic [14:0] ADDR_LOS = 15'h0006;
  localparam logic [14:0] ADDR_LOOP_KP = 15'h0010;
  localparam logic [14:0] ADDR_LOOP_KI = 15'h0011;
  localparam logic [14:0] ADDR_LOOP_SLEW = 15'h0012;
  localparam logic [7:0] VALID = 8'hA5;
  localparam logic [7:0] NOT_READY = 8'h00;
  localparam int SOFT_CYCLES = 64;
  localparam logic [14:0] UNASSIGNED [5] = '{15'h0007, 15'h000F, 15'h0013, 15'h0200, 15'h0FFF};
  localparam int DELAYS [7] = '{1, 2, 3, 17, 40, 63, 64};
  localparam int WRONG_EDGES [6] = '{55, 57, 1, 16, 40, 100};
  localparam logic [14:0] CONFIG_ADDRS [4] = '{15'h0010, 15'h0011, 15'h0012, 15'h0003};
  localparam real SLOW_MHZ [2] = '{1.0, 0.2};

  // results
  // With +plant=expect every expected value or range is made wrong, so every check must fail.
  string plant = "";
  int passed = 0;
  int failed = 0;

  initial void'($value$plusargs("plant=%s", plant));

  function automatic void report(input string name, input bit ok, input string detail);
    if (ok) passed++;
    else failed++;
    $display("%0s  %0s  %0s", ok ? "pass" : "FAIL", name, detail);
  endfunction

  function automatic void check_value(input string name, input logic [127:0] seen, input logic [127:0] want);
    if (plant == "expect") want ^= 128'd1;
    report(name, seen === want, $sformatf("%0h, expected %0h", seen, want));
  endfunction

  function automatic void check_range(input string name, input real seen, input real low, input real high);
    if (plant == "expect") high = low - 1.0;
    report(name, seen >= low && seen <= high, $sformatf("%0.2f, limits %0.2f to %0.2f", seen, low, high));
  endfunction

  // draws
  logic [63:0] draw_state = 64'h2545_F491_4F6C_DD1D;

  function automatic int unsigned draw();
    draw_state ^= draw_state << 13;
    draw_state ^= draw_state >> 7;
    draw_state ^= draw_state << 17;
    return draw_state[31:0];
  endfunction

  function automatic real draw_real(input real low, input real high);
    return low + (high - low) * real'(draw() % 10001) / 1.0e4;
  endfunction

  // clocks at their rates, offset and out of phase
  localparam real REG_NS = 20.0 / (1.0 + 23.0e-6);
  localparam real CORE_NS = 1000.0 / 93.75 / (1.0 - 41.0e-6);
  localparam real RX_NS = 1000.0 / 150.0 / (1.0 + 67.0e-6);
  localparam real TX_NS = 1000.0 / 150.0 / (1.0 - 12.0e-6);
  localparam real REF_NS = 1000.0 / 75.0 / (1.0 + 9.0e-6);

  logic clk_reg = 1'b0;
  logic clk_core = 1'b0;
  logic clk_rxa = 1'b0;
  logic clk_rxb = 1'b0;
  logic clk_tx = 1'b0;
  logic clk_ref = 1'b0;

  initial begin #3.71; forever #(REG_NS / 2.0) clk_reg = ~clk_reg; end
  initial begin #1.13; forever #(CORE_NS / 2.0) clk_core = ~clk_core; end
  initial begin #0.52; forever #(RX_NS / 2.0) clk_rxa = ~clk_rxa; end
  initial begin #2.87; forever #(RX_NS / 2.0 * (1.0 - 30.0e-6)) clk_rxb = ~clk_rxb; end
  initial begin #4.05; forever #(TX_NS / 2.0) clk_tx = ~clk_tx; end
  initial begin #6.66; forever #(REF_NS / 2.0) clk_ref = ~clk_ref; end

  // domain resets
  // Each domain has a synchronizer as in the clock and reset unit, driven by its soft-reset
  // request or by a hold from the testbench (index 0 reg soft, 1 rx_a, 2 rx_b, 3 core, 4 tx, 5 ref).
  logic hard = 1'b1;
  logic [5:0] hold = '1;
  logic [5:0] soft_rst;
  logic [2:0] rst_reg_hard, rst_reg, rst_rxa, rst_rxb, rst_core, rst_tx, rst_ref;

  reset_sync3 hard_sync (.clk(clk_reg), .arst(hard), .rst(rst_reg_hard));
  reset_sync3 reg_sync (.clk(clk_reg), .arst(hard | hold[0] | soft_rst[0]), .rst(rst_reg));
  reset_sync3 rxa_sync (.clk(clk_rxa), .arst(hold[1] | soft_rst[1]), .rst(rst_rxa));
  reset_sync3 rxb_sync (.clk(clk_rxb), .arst(hold[2] | soft_rst[2]), .rst(rst_rxb));
  reset_sync3 core_sync (.clk(clk_core), .arst(hold[3] | soft_rst[3]), .rst(rst_core));
  reset_sync3 tx_sync (.clk(clk_tx), .arst(hold[4] | soft_rst[4]), .rst(rst_tx));
  reset_sync3 ref_sync (.clk(clk_ref), .arst(hold[5] | soft_rst[5]), .rst(rst_ref));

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
  // Reads answer a word made from the address, and bus_rdata carries noise outside bus_ack.
  int target_delay = 1;
  int target_reads = 0;
  int target_writes = 0;
  int target_overlaps = 0;
  int target_long_requests = 0;
  bit target_mute = 1'b0;
  logic [14:0] last_write_addr;
  logic [31:0] last_write_data;
  logic [14:0] held_addr;
  bit pending = 1'b0;
  int remaining = 0;
  logic bus_req_last = 1'b0;

  function automatic logic [31:0] answer(input logic [14:0] addr);
    return {addr, 2'b10, ~addr};
  endfunction

  always @(posedge clk_core or posedge rst_core[0])
    if (rst_core[0]) begin
      bus_ack <= 1'b0;
      bus_rdata <= '0;
      pending <= 1'b0;
      bus_req_last <= 1'b0;
    end else begin
      bus_ack <= 1'b0;
      bus_rdata <= draw();
      bus_req_last <= bus_req;
      if (bus_req && bus_req_last) target_long_requests++;
      if (bus_req && !bus_req_last) begin
        if (pending) target_overlaps++;
        if (bus_write) begin
          target_writes++;
          last_write_addr <= bus_addr;
          last_write_data <= bus_wdata;
        end else begin
          target_reads++;
        end
        if (target_mute) begin
          target_mute <= 1'b0;
        end else if (target_delay <= 1) begin
          bus_ack <= 1'b1;
          bus_rdata <= answer(bus_addr);
        end else begin
          pending <= 1'b1;
          remaining <= target_delay - 1;
          held_addr <= bus_addr;
        end
      end else if (pending) begin
        if (remaining == 1) begin
          bus_ack <= 1'b1;
          bus_rdata <= answer(held_addr);
          pending <= 1'b0;
        end
        remaining <= remaining - 1;
      end
    end

  // pin rules
  int miso_outside = 0;
  int miso_unknown = 0;
  int miso_early = 0;
  int miso_late = 0;
  int miso_quiet_breaks = 0;
  realtime last_rise = 0.0;
  realtime cs_rise = 0.0;
  real miso_delay_min = 1.0e9;
  real miso_delay_max = 0.0;

  always @(posedge sclk) last_rise = $realtime;
  always @(posedge cs_n) cs_rise = $realtime;

  always @(miso or cs_n) begin
    #0.001;
    if (!hard && miso !== 1'b0 && miso !== 1'b1) miso_unknown++;
    if (cs_n && miso !== 1'b0) miso_outside++;
  end

  always @(miso) if (!cs_n) begin
    real delay;
    delay = $realtime - last_rise;
    if (delay < miso_delay_min) miso_delay_min = delay;
    if (delay > miso_delay_max) miso_delay_max = delay;
  end

  // soft-reset requests and alarm clears, in reg cycles
  longint reg_cycle = 0;
  int soft_count [6];
  int soft_done [6];
  int soft_last [6];
  longint soft_start [6];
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

  // transactions
  int miso_in_command = 0;

  task automatic transact(input logic [55:0] sent, output logic [55:0] received, input int edges = 56);
    #(draw_real(0.0, 97.0));
    host.transfer(sent, received, edges);
    if (sent[55] && received != '0) miso_quiet_breaks++;
    if (!sent[55] && received[55:40] != '0) miso_quiet_breaks++;
  endtask

  task automatic read(input logic [14:0] addr, output logic [7:0] status, output logic [31:0] data);
    logic [55:0] received;
    transact({1'b0, addr, 8'h00, 32'h0}, received);
    status = received[39:32];
    data = received[31:0];
  endtask

  task automatic write(input logic [14:0] addr, input logic [31:0] data, input int edges = 56);
    logic [55:0] received;
    transact({1'b1, addr, 8'h00, data}, received, edges);
  endtask

  task automatic expect_read(input string name, input logic [14:0] addr, input logic [7:0] status_want,
                             input logic [31:0] data_want);
    logic [7:0] status;
    logic [31:0] data;
    read(addr, status, data);
    check_value(name, {status, data}, {status_want, data_want});
  endtask

  task automatic reg_cycles(input int count);
    repeat (count) @(posedge clk_reg);
  endtask

  // planted faults
  initial if (plant == "miso") begin
    wait (!hard);
    force miso = 1'b0;
  end

  initial if (plant == "ack") begin
    wait (!hard);
    target_mute = 1'b1;
  end

  initial if (plant == "soft") begin
    @(posedge soft_rst[1]);
    @(negedge soft_rst[1]);
    force dut.soft_rst = 6'b000010;
    reg_cycles(1);
    #1.0;
    release dut.soft_rst;
  end

  event config_start;

  initial if (plant == "cfg") begin
    @(config_start);
    hold[3] = 1'b1;
  end

  // one register's reset value and access type
  task automatic check_register(input string name, input logic [14:0] addr, input logic [31:0] reset_value,
                                input logic [31:0] writable, input string what = "reset value");
    logic [31:0] pattern;
    expect_read($sformatf("%0s %0s", name, what), addr, VALID, reset_value);
    pattern = draw();
    write(addr, pattern);
    expect_read($sformatf("%0s after writing %08h", name, pattern), addr, VALID,
                (pattern & writable) | (reset_value & ~writable));
    write(addr, ~pattern);
    expect_read($sformatf("%0s after writing %08h", name, ~pattern), addr, VALID,
                (~pattern & writable) | (reset_value & ~writable));
    write(addr, reset_value);
  endtask

  // one core access with the target answering after delay core cycles
  task automatic core_read(input string name, input int delay, input logic [14:0] addr);
    int reads_before;
    target_delay = delay;
    reads_before = target_reads;
    expect_read($sformatf("%0s, answer after %0d core cycles", name, delay), addr, VALID, answer(addr));
    check_value($sformatf("%0s, one bus read", name), target_reads - reads_before, 1);
  endtask

  task automatic core_write(input string name, input int delay, input logic [14:0] addr, input logic [31:0] data);
    int writes_before;
    target_delay = delay;
    writes_before = target_writes;
    write(addr, data);
    #1000.0;
    check_value($sformatf("%0s, answer after %0d core cycles", name, delay),
                {32'(target_writes - writes_before), last_write_addr, last_write_data}, {32'd1, addr, data});
  endtask

  task automatic soft_reset(input string name, input logic [5:0] bits);
    logic [5:0] width_ok;
    int starts_differ;
    longint first_start;
    int widths_before [6];
    for (int k = 0; k < 6; k++) widths_before[k] = soft_done[k];
    write(ADDR_SOFT_RESET, 32'(bits));
    #3000.0;
    width_ok = '0;
    starts_differ = 0;
    first_start = -1;
    for (int k = 0; k < 6; k++)
      if (bits[k]) begin
        width_ok[k] = soft_done[k] == widths_before[k] + 1 && soft_last[k] == SOFT_CYCLES;
        if (first_start < 0) first_start = soft_start[k];
        else if (soft_start[k] != first_start) starts_differ++;
      end else begin
        width_ok[k] = soft_done[k] == widths_before[k];
      end
    for (int k = 0; k < 6; k++)
      if (soft_done[k] != widths_before[k]) begin
        $display("soft-reset request %0d: %0d reg cycles from reg cycle %0d", k, soft_last[k], soft_start[k]);
      end
    check_value($sformatf("%0s: one request of %0d reg cycles per bit written", name, SOFT_CYCLES), width_ok, 6'h3F);
    if ($countones(bits) > 1) check_value($sformatf("%0s: requests start in one cycle", name), starts_differ, 0);
  endtask

  initial begin
    logic [7:0] status;
    logic [31:0] data;
    logic [31:0] value;
    logic [14:0] addr;
    int reads_before;
    int writes_before;
    int updates_before;
    int valid_reads;
    int ready_reads;
    int bad_reads;
    int count_seen;
    real latency;
    realtime released;
    realtime landed;

    // power-on, miso low under the hard reset
    #1000.0;
    expect_read("read under the reg hard reset gives the not-ready word", ADDR_ID, NOT_READY, 32'h0);
    hard = 1'b0;
    hold[0] = 1'b0;
    #1000.0;

    // every other domain still in reset
    expect_read("SOFT_RESET shows rx_a, rx_b, core, tx and ref in reset", ADDR_SOFT_RESET, VALID, 32'h0000_003E);
    expect_read("core read while core is in reset", 15'h1000, NOT_READY, 32'h0);
    writes_before = target_writes;
    write(15'h2002, 32'h1234_5678);
    check_value("core values at their reset values during core reset", cfg_seen,
                {18'd16384, 18'd2048, 16'd256, 16'hFFFF});
    for (int k = 1; k < 6; k++) begin
      hold = 6'(1 << k);
      #1000.0;
      expect_read($sformatf("SOFT_RESET bit %0d alone", k), ADDR_SOFT_RESET, VALID, 32'(1 << k));
    end
    hold = '0;
    #2000.0;
    check_value("core write made during core reset is not replayed", target_writes - writes_before, 0);
    check_value("core values at their reset values once core runs", cfg_seen, {18'd16384, 18'd2048, 16'd256, 16'hFFFF});

    // reset values and access types
    check_register("ID", ADDR_ID, 32'hC0F1_0100, 32'h0);
    check_register("SCRATCH", ADDR_SCRATCH, 32'h0, 32'hFFFF_FFFF);
    check_register("ENABLE", ADDR_ENABLE, 32'h0001_FFFF, 32'h0001_FFFF);
    check_register("ALARM_CLEAR", ADDR_ALARM_CLEAR, 32'h0, 32'h0);
    check_register("LOOP_KP", ADDR_LOOP_KP, 32'd16384, 32'h0003_FFFF);
    check_register("LOOP_KI", ADDR_LOOP_KI, 32'd2048, 32'h0003_FFFF);
    check_register("LOOP_SLEW", ADDR_LOOP_SLEW, 32'd256, 32'h0000_FFFF);
    check_register("STATUS", ADDR_STATUS, 32'h0, 32'h0, "with every input low");
    check_register("LOS", ADDR_LOS, 32'h0, 32'h0, "with every input low");
    for (int i = 0; i < 5; i++) begin
      addr = UNASSIGNED[i];
      check_register($sformatf("unassigned %04h", addr), addr, 32'h0, 32'h0);
    end
    check_value("no core access for local addresses", target_reads + target_writes, 0);
    expect_read("SOFT_RESET reads 0 with every domain running", ADDR_SOFT_RESET, VALID, 32'h0);

    // status bits, one input at a time
    for (int b = 0; b < 13; b++) begin
      {startup_done, alarm_core[0], alarm_reg, alarm_rxb[0], alarm_rxa[0], lock_alarm, pll_locked, settled, link_up,
       qualified, holdover} = 13'(1 << b);
      alarm_core = {3{alarm_core[0]}};
      alarm_rxb = {3{alarm_rxb[0]}};
      alarm_rxa = {3{alarm_rxa[0]}};
      #500.0;
      expect_read($sformatf("STATUS bit %0d alone", b), ADDR_STATUS, VALID, 32'(1 << b));
    end
    {startup_done, pll_locked, settled, qualified} = '1;
    {alarm_core, alarm_reg, alarm_rxb, alarm_rxa, lock_alarm, link_up, holdover} = '0;
    los = 16'hA5C3;
    #500.0;
    expect_read("LOS pattern", ADDR_LOS, VALID, 32'h0000_A5C3);
    los = 16'h5A3C;
    #500.0;
    expect_read("LOS complement pattern", ADDR_LOS, VALID, 32'h0000_5A3C);

    // W1S soft-reset requests
    for (int k = 1; k < 6; k++) soft_reset($sformatf("SOFT_RESET bit %0d", k), 6'(1 << k));
    expect_read("SOFT_RESET self-clearing", ADDR_SOFT_RESET, VALID, 32'h0);
    soft_reset("SOFT_RESET write of 0", 6'h00);
    write(ADDR_SCRATCH, 32'h600D_F00D);
    write(ADDR_LOOP_KP, 32'd12345);
    soft_reset("SOFT_RESET bit 0", 6'h01);
    expect_read("SCRATCH after a reg soft reset", ADDR_SCRATCH, VALID, 32'h0);
    check_value("core kp back at its reset value after a reg soft reset", cfg_kp, 18'd16384);
    write(ADDR_SCRATCH, 32'h600D_F00D);
    soft_reset("SOFT_RESET every bit", 6'h3F);
    expect_read("SCRATCH after every request at once", ADDR_SCRATCH, VALID, 32'h0);

    // W1C alarm-clear pulses
    for (int k = 0; k < 4; k++) begin
      int clears_before [4];
      int pulses;
      for (int j = 0; j < 4; j++) clears_before[j] = clear_done[j];
      write(ADDR_ALARM_CLEAR, 32'(1 << k));
      #500.0;
      pulses = 0;
      for (int j = 0; j < 4; j++) pulses += (clear_done[j] - clears_before[j]) << (4 * j);
      check_value($sformatf("ALARM_CLEAR bit %0d gives one pulse on its own line", k), pulses, 1 << (4 * k));
      check_value($sformatf("ALARM_CLEAR bit %0d pulse of one reg cycle", k), clear_last[k], 1);
    end
    write(ADDR_ALARM_CLEAR, 32'h0000_000F);
    #500.0;
    check_value("ALARM_CLEAR of every bit starts in one cycle",
                {clear_start[0] == clear_start[1], clear_start[1] == clear_start[2], clear_start[2] == clear_start[3]},
                3'b111);
    expect_read("ALARM_CLEAR reads 0", ADDR_ALARM_CLEAR, VALID, 32'h0);

    // core reads and writes, answered after 1 to 64 core cycles
    for (int i = 0; i < 7; i++) begin
      core_read("core read", DELAYS[i], 15'(15'h1000 + draw() % 15'h7000));
      core_write("core write", DELAYS[i], 15'(15'h1000 + draw() % 15'h7000), draw());
    end
    for (int i = 0; i < 6; i++) core_read("core read", 1 + draw() % 64, 15'(15'h1000 + draw() % 15'h7000));
    core_read("core read at the first core address", 64, 15'h1000);
    core_read("core read at the last core address", 64, 15'h7FFF);

    // reads and writes ignored while the register file is in reset
    write(ADDR_SCRATCH, 32'h1357_9BDF);
    hold[0] = 1'b1;
    #500.0;
    expect_read("local read during reg soft reset", ADDR_ID, NOT_READY, 32'h0);
    expect_read("core read during reg soft reset", 15'h2003, NOT_READY, 32'h0);
    reads_before = target_reads;
    writes_before = target_writes;
    write(ADDR_SCRATCH, 32'h2468_ACE0);
    write(ADDR_LOOP_KI, 32'd999);
    write(15'h1000, 32'h3);
    hold[0] = 1'b0;
    #1000.0;
    expect_read("SCRATCH write during reg soft reset ignored", ADDR_SCRATCH, VALID, 32'h0);
    expect_read("LOOP_KI write during reg soft reset ignored", ADDR_LOOP_KI, VALID, 32'd2048);
    check_value("no core access during reg soft reset", {target_reads - reads_before, target_writes - writes_before},
                64'h0);

    // transactions with a wrong edge count are discarded, and the next one works
    write(ADDR_SCRATCH, 32'hCAFE_0001);
    for (int i = 0; i < 6; i++) begin
      int edges;
      edges = WRONG_EDGES[i];
      if (plant == "edges" && edges == 55) edges = 56;
      write(ADDR_SCRATCH, 32'h0BAD_0000 + edges, edges);
      expect_read($sformatf("write of %0d edges discarded", edges), ADDR_SCRATCH, VALID, 32'hCAFE_0001);
    end
    begin
      int widths;
      widths = soft_done[4];
      write(ADDR_SOFT_RESET, 32'h10, 55);
      #2000.0;
      check_value("SOFT_RESET write of 55 edges starts no request", soft_done[4] - widths, 0);
    end
    writes_before = target_writes;
    write(15'h1234, 32'h5555_AAAA, 57);
    #1000.0;
    check_value("core write of 57 edges not issued", target_writes - writes_before, 0);
    reads_before = target_reads;
    begin
      logic [55:0] received;
      transact({1'b0, 15'h2003, 8'h00, 32'h0}, received, 55);
    end
    check_value("core read of 55 edges still made once at bit 40", target_reads - reads_before, 1);

    // reads cut short after their answer (20 edges) and inside the data field (40 edges) leave
    // answer bits in the output register, which must not reach spi_miso in the command bits of
    // the transactions that follow
    begin
      logic [55:0] received;
      int breaks;
      write(ADDR_SCRATCH, 32'hFFFF_FFFF);
      breaks = miso_quiet_breaks;
      transact({1'b0, ADDR_SCRATCH, 8'h00, 32'h0}, received, 20);
      expect_read("SCRATCH after a read cut after its answer", ADDR_SCRATCH, VALID, 32'hFFFF_FFFF);
      transact({1'b0, ADDR_SCRATCH, 8'h00, 32'h0}, received, 40);
      write(ADDR_SCRATCH, 32'hCAFE_0001);
      check_value("spi_miso low in bits 55 to 40 after reads cut short", miso_quiet_breaks - breaks, 0);
    end
    core_read("core read after discarded transactions", 5, 15'h2001);

    // a core reset after bit 40 of a read, and the crossing while core stays in reset
    target_delay = 64;
    reads_before = target_reads;
    fork
      begin
        @(posedge bus_req);
        repeat (3) @(posedge clk_core);
        hold[3] = 1'b1;
      end
    join_none
    expect_read("core read with core reset after bit 40 gives status A5 and data 0", 15'h2222, VALID, 32'h0);
    expect_read("core read while core stays in reset", 15'h2223, NOT_READY, 32'h0);
    writes_before = target_writes;
    write(15'h2224, 32'h0F0F_0F0F);
    hold[3] = 1'b0;
    #2000.0;
    check_value("no request replayed after core leaves reset", {target_reads - reads_before,
                target_writes - writes_before}, {32'd1, 32'd0});
    core_read("core read after core leaves reset", 10, 15'h2225);

    // core leaving reset around bit 40 of a read: not ready, or valid with the answer
    valid_reads = 0;
    ready_reads = 0;
    bad_reads = 0;
    for (int step = 0; step < 40; step++) begin
      real offset;
      offset = -420.0 + 11.0 * step;
      hold[3] = 1'b1;
      #500.0;
      target_delay = 1 + draw() % 64;
      reads_before = target_reads;
      fork
        begin
          wait (!cs_n);
          repeat (12) @(posedge sclk);
          #(800.0 + offset);
          hold[3] = 1'b0;
        end
      join_none
      addr = 15'(15'h1000 + draw() % 15'h7000);
      read(addr, status, data);
      #1000.0;
      if (status == NOT_READY && data == 32'h0 && target_reads == reads_before) ready_reads++;
      else if (status == VALID && data == answer(addr) && target_reads == reads_before + 1) valid_reads++;
      else begin
        bad_reads++;
        $display("core release %0.1f ns from bit 40: status %02h, data %08h, %0d bus reads", offset, status, data,
                 target_reads - reads_before);
      end
    end
    $display("%0d of 40 core reads around the end of core reset were valid, %0d not ready", valid_reads, ready_reads);
    check_value("core reads around the end of core reset are not ready or valid",
                {32'(bad_reads), 32'(valid_reads > 0 && ready_reads > 0)}, {32'd0, 32'd1});

    // core leaving reset around the end of a core write: ignored or made once
    bad_reads = 0;
    count_seen = 0;
    for (int step = 0; step < 20; step++) begin
      real offset;
      offset = -400.0 + 30.0 * step;
      hold[3] = 1'b1;
      #500.0;
      writes_before = target_writes;
      value = draw();
      addr = 15'(15'h1000 + draw() % 15'h7000);
      fork
        begin
          wait (!cs_n);
          repeat (52) @(posedge sclk);
          #(1000.0 + offset);
          hold[3] = 1'b0;
        end
      join_none
      write(addr, value);
      #1500.0;
      if (target_writes == writes_before + 1) begin
        count_seen++;
        if (last_write_addr != addr || last_write_data != value) bad_reads++;
      end else if (target_writes != writes_before) begin
        bad_reads++;
      end
    end
    $display("%0d of 20 core writes around the end of core reset were made", count_seen);
    check_value("core writes around the end of core reset are ignored or made once",
                {32'(bad_reads), 32'(count_seen > 0 && count_seen < 20)}, {32'd0, 32'd1});
    hold[3] = 1'b0;
    #1000.0;

    // every configuration change reaches core with one update
    -> config_start;
    for (int i = 0; i < 4; i++) begin
      logic [67:0] want;
      addr = CONFIG_ADDRS[i];
      value = draw();
      want = cfg_seen;
      case (addr)
        ADDR_LOOP_KP: want[67:50] = value[17:0];
        ADDR_LOOP_KI: want[49:32] = value[17:0];
        ADDR_LOOP_SLEW: want[31:16] = value[15:0];
        default: want[15:0] = value[15:0];
      endcase
      updates_before = updates;
      write(addr, value);
      #1000.0;
      check_value($sformatf("write of %04h reaches core with one update", addr), {updates - updates_before, want},
                  {32'd1, want});
      latency = cfg_change_time - cs_rise;
      check_range($sformatf("write of %04h lands in core, ns after spi_cs_n rises", addr), latency, 0.0,
                  5.0 * REG_NS + 12.0 * CORE_NS);
      if (addr == ADDR_ENABLE) check_value("trace enable follows ENABLE bit 16", trace_enable, value[16]);
    end
    write(ADDR_ENABLE, 32'h0001_FFFF);
    #1000.0;
    check_value("trace enable back on", trace_enable, 1'b1);

    // a change while one is in flight: the reg soft reset lands two reg cycles after a write
    updates_before = updates;
    kp_updates.delete();
    fork
      begin
        @(dut.kp);
        reg_cycles(2);
        hold[0] = 1'b1;
        reg_cycles(8);
        hold[0] = 1'b0;
      end
    join_none
    write(ADDR_LOOP_KP, 32'd7777);
    #2000.0;
    check_value("change in flight lands first, then the reset value follows", {32'(kp_updates.size()),
                kp_updates.size() > 0 ? kp_updates[0] : 18'h0, cfg_kp}, {32'd2, 18'd7777, 18'd16384});

    // resend after a core reset
    write(ADDR_LOOP_KP, 32'd4321);
    write(ADDR_LOOP_SLEW, 32'd99);
    hold[3] = 1'b1;
    #500.0;
    check_value("core copy at the reset values during core reset", {cfg_kp, cfg_slew}, {18'd16384, 16'd256});
    hold[3] = 1'b0;
    wait (!rst_core[0]);
    released = $realtime;
    for (int i = 0; i < 1000 && cfg_kp != 18'd4321; i++) @(posedge clk_core);
    landed = $realtime;
    #1000.0;
    check_value("register values sent again after core reset", {cfg_kp, cfg_slew}, {18'd4321, 16'd99});
    check_range("resend after core reset, core cycles", (landed - released) / CORE_NS, 0.0, 20.0);

    // a configuration write landing around the end of a core reset
    bad_reads = 0;
    for (int step = 0; step < 12; step++) begin
      logic [17:0] kp;
      kp = 18'(1000 + step);
      hold[3] = 1'b1;
      #300.0;
      fork
        begin
          @(dut.kp);
          repeat (step) @(posedge clk_core);
          hold[3] = 1'b0;
        end
      join_none
      write(ADDR_LOOP_KP, 32'(kp));
      #1000.0;
      if (cfg_kp != kp) begin
        bad_reads++;
        $display("configuration write %0d core cycles before core release: core kp %0d, register %0d", step,
                 cfg_kp, kp);
      end
    end
    check_value("configuration writes around the end of core reset reach core", bad_reads, 0);

    // slower sclk
    for (int i = 0; i < 2; i++) begin
      host.sclk_mhz = SLOW_MHZ[i];
      expect_read($sformatf("ID at %0.1f MHz", host.sclk_mhz), ADDR_ID, VALID, 32'hC0F1_0100);
      write(ADDR_SCRATCH, 32'h0F1E_2D3C + i);
      expect_read($sformatf("SCRATCH at %0.1f MHz", host.sclk_mhz), ADDR_SCRATCH, VALID, 32'h0F1E_2D3C + i);
      write(ADDR_SCRATCH, 32'hFFFF_0000, 57);
      expect_read($sformatf("write of 57 edges discarded at %0.1f MHz", host.sclk_mhz), ADDR_SCRATCH, VALID,
                  32'h0F1E_2D3C + i);
      core_read($sformatf("core read at %0.1f MHz", host.sclk_mhz), 64, 15'h3456);
      core_write($sformatf("core write at %0.1f MHz", host.sclk_mhz), 64, 15'h3457, 32'h8765_4321);
    end
    host.sclk_mhz = 5.0;

    // pin and bus rules over the whole run
    check_value("spi_miso low whenever spi_cs_n is high", miso_outside, 0);
    check_value("spi_miso never unknown after the hard reset", miso_unknown, 0);
    check_value("spi_miso low in bits 55 to 40 and in writes", miso_quiet_breaks, 0);
    check_range("spi_miso change after the sampling edge, earliest ns", miso_delay_min, 60.0, 100.0);
    check_range("spi_miso change after the sampling edge, latest ns", miso_delay_max, 60.0, 100.0);
    check_value("bus_req one cycle, one request in flight", {target_long_requests, target_overlaps}, 64'h0);
    check_value("configuration fields change only with cfg_update", torn_changes, 0);
    check_value("no voter flags", {reg_flags, core_flags}, 64'h0);

    $display("simulated %0.1f us", $realtime / 1000.0);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "register bus test failed");
    $finish;
  end

endmodule
