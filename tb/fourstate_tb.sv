`timescale 1ns/1fs

module fourstate_probe #(
  parameter int W = 1,
  parameter NAME = "",
  parameter int INDEX = -1,
  parameter SUFFIX = "",
  parameter real PERIOD_NS = 10.0,
  parameter bit BOTH_EDGES = 1'b0,
  parameter bit QUALIFIED = 1'b0
) (
  input logic         clock,
  input logic         armed,
  input logic         qualify,
  input logic         report,
  input logic [W-1:0] value
);

  realtime first_known = -1.0;
  realtime armed_at = -1.0;
  realtime first_unknown = -1.0;
  logic [W-1:0] unknown_value;
  longint samples = 0;
  longint unknown = 0;
  bit closed = 1'b0;

  function automatic void look(input bit sampled);
    if (!$isunknown(value)) begin
      if (first_known < 0.0) first_known = $realtime;
    end else if (armed === 1'b1 && !closed) begin
      if (unknown == 0) begin
        first_unknown = $realtime;
        unknown_value = value;
      end
      unknown++;
    end
    if (sampled && armed === 1'b1 && !closed) samples++;
  endfunction

  // every edge, and every change in between
  always @(posedge clock) if (!QUALIFIED || qualify === 1'b1) look(1'b1);
  always @(negedge clock) if (BOTH_EDGES && !QUALIFIED) look(1'b1);
  always @(value) if (!QUALIFIED) look(1'b0);

  always @(posedge armed) begin
    armed_at = $realtime;
    if (!QUALIFIED) look(1'b0);
  end

  // A qualified signal is data, so it is only read when it is taken and its edge count is not
  // bounded. Every other signal needs nine tenths of its clock's nominal edges to show that the
  // clock ran.
  always @(posedge report) begin
    real expected;
    string label;
    string detail;
    bit ok;
    closed = 1'b1;
    if (INDEX < 0) label = NAME;
    else label = $sformatf("%0s[%0d]%0s", NAME, INDEX, SUFFIX);
    expected = armed_at < 0.0 ? 0.0 : ($realtime - armed_at) / PERIOD_NS * (BOTH_EDGES ? 2.0 : 1.0);
    ok = armed_at >= 0.0 && unknown == 0 && samples > 0 && (QUALIFIED || real'(samples) >= 0.9 * expected);

    if (armed_at < 0.0)
      detail = "never armed";
    else if (first_known < 0.0)
      detail = $sformatf("never known, %0d samples after %0.3f us", samples, armed_at / 1000.0);
    else
      detail = $sformatf("known from %0.3f us, %0d samples after %0.3f us",
                         first_known / 1000.0, samples, armed_at / 1000.0);
    if (!QUALIFIED && real'(samples) < 0.9 * expected)
      detail = $sformatf("%0s, %0.0f edges expected", detail, expected);
    if (unknown != 0)
      detail = $sformatf("%0s, unknown %0d times from %0.3f us (%b)", detail, unknown,
                         first_unknown / 1000.0, unknown_value);

    $display("%0s  %0s  %0s", ok ? "pass" : "FAIL", label, detail);
    if (ok) fourstate_tb.passed++;
    else fourstate_tb.failed++;
  end

endmodule

module fourstate_tb;

  import corvina_pkg::*;

  localparam real OSC_NS = 40.0;
  localparam real REF_NS = 1000.0 / 75.0;
  localparam real BIT_NS = 1000.0 / 150.0;
  localparam real EDGE_NS = 1000.0 / 300.0;
  localparam real RX_NS = 1000.0 / 150.0;
  localparam real TX_NS = 1000.0 / 150.0;
  localparam real CORE_NS = 1000.0 / 93.75;
  localparam real REG_NS = 1000.0 / 50.0;

  // pins
  logic osc_25m = 1'b0;
  wire [N_TRIB-1:0] trib_in;
  logic term_ref = 1'b0;
  wire [N_LANE-1:0] lane_out;
  wire fwd_clk_out;
  logic spi_sclk = 1'b0;
  logic spi_cs_n = 1'b1;
  logic spi_mosi = 1'b0;
  wire spi_miso;
  logic por_n = 1'b0;
  wire alarm_n;
  wire holdover_led;
  wire link_up;

  corvina_top #(.SHORT(1'b1)) dut (
    .osc_25m(osc_25m),
    .trib_in(trib_in),
    .term_ref(term_ref),
    .lane_out(lane_out),
    .fwd_clk_out(fwd_clk_out),
    .spi_sclk(spi_sclk),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .spi_miso(spi_miso),
    .por_n(por_n),
    .alarm_n(alarm_n),
    .holdover_led(holdover_led),
    .link_up(link_up)
  );

  int passed = 0;
  int failed = 0;

  // options
  real osc_ppm = 7.0;
  real ref_ppm = -13.0;
  real por_us = 2.0;
  real check_us = 200.0;
  real deadline_us = 200.0;
  string plant = "";
  real plant_us = 20.0;

  initial begin
    void'($value$plusargs("osc_ppm=%f", osc_ppm));
    void'($value$plusargs("ref_ppm=%f", ref_ppm));
    void'($value$plusargs("check_us=%f", check_us));
    void'($value$plusargs("deadline_us=%f", deadline_us));
    void'($value$plusargs("plant=%s", plant));
    void'($value$plusargs("plant_us=%f", plant_us));
    $display("oscillator %0.2f ppm, term_ref %0.2f ppm, check %0.1f us after release", osc_ppm, ref_ppm, check_us);
  end

  // oscillator and terminal reference
  initial begin
    real edge_ns;
    #0;
    edge_ns = 3.1;
    forever begin
      edge_ns += OSC_NS / 2.0 / (1.0 + osc_ppm * 1.0e-6);
      #(edge_ns - $realtime);
      osc_25m = ~osc_25m;
    end
  end

  initial begin
    real edge_ns;
    #0;
    edge_ns = 1.7;
    forever begin
      edge_ns += REF_NS / 2.0 / (1.0 + ref_ppm * 1.0e-6);
      #(edge_ns - $realtime);
      term_ref = ~term_ref;
    end
  end

  // power-on reset
  initial begin
    #(por_us * 1000.0);
    por_n = 1'b1;
  end

  // tributaries, PRBS15 at -90 to +90 ppm
  for (genvar t = 0; t < N_TRIB; t++) begin : source
    logic level = 1'b0;
    real ppm;
    assign trib_in[t] = level;

    initial begin
      real edge_ns;
      real period;
      logic [14:0] state;
      ppm = -90.0 + 12.0 * t;
      period = BIT_NS / (1.0 + ppm * 1.0e-6);
      state = 15'(16'h1D3 * (t + 1)) | 15'd1;
      edge_ns = 0.43 * t;
      forever begin
        edge_ns += period;
        #(edge_ns - $realtime);
        level = state[14] ^ state[13];
        state = {state[13:0], state[14] ^ state[13]};
      end
    end
  end

  // domain resets, each seen asserted and then released
  localparam int DOMAINS = 7;
  wire [DOMAINS-1:0][2:0] domain_reset = {dut.rst_core_hard, dut.rst_ref, dut.rst_tx, dut.rst_core, dut.rst_rxb,
                                          dut.rst_rxa, dut.rst_reg_hard};
  logic [DOMAINS-1:0] released = '0;
  realtime released_at [DOMAINS];

  function automatic string domain_name(input int d);
    case (d)
      0: return "reg";
      1: return "rx_a";
      2: return "rx_b";
      3: return "core";
      4: return "tx";
      5: return "ref";
      default: return "core (hard)";
    endcase
  endfunction

  for (genvar d = 0; d < DOMAINS; d++) begin : domain
    initial begin
      released_at[d] = -1.0;
      wait (domain_reset[d] === 3'b111);
      wait (domain_reset[d] === 3'b000);
      released[d] = 1'b1;
      released_at[d] = $realtime;
    end
  end

  logic all_released;
  assign all_released = &released;

  // planted fault
  initial begin
    #0;
    if (plant != "" && plant != "frame_idle" && plant != "lane_bits")
      $fatal(1, "unknown plant %0s", plant);
    wait (all_released === 1'b1);
    #(plant_us * 1000.0);
    if (plant == "frame_idle") begin
      $display("planting X on dut.frame_idle at %0.3f us", $realtime / 1000.0);
      force dut.frame_idle = 1'bx;
    end
    if (plant == "lane_bits") begin
      $display("planting X on dut.lane_bits at %0.3f us", $realtime / 1000.0);
      force dut.lane_bits = 'x;
    end
  end

  logic report = 1'b0;

  // ports, read at both edges of the transmit edge clock, which times the lanes
  `define PORT(id, label, signal) \
    fourstate_probe #(.W($bits(signal)), .NAME(label), .PERIOD_NS(EDGE_NS), .BOTH_EDGES(1'b1)) \
      id (.clock(dut.eclk_tx), .armed(all_released), .qualify(1'b1), .report(report), .value(signal));

  for (genvar l = 0; l < N_LANE; l++) begin : lane
    fourstate_probe #(.NAME("port lane_out"), .INDEX(l), .PERIOD_NS(EDGE_NS), .BOTH_EDGES(1'b1)) probe (
      .clock(dut.eclk_tx), .armed(all_released), .qualify(1'b1), .report(report), .value(lane_out[l])
    );
  end
  `PORT(fwd_clk_out_probe, "port fwd_clk_out", fwd_clk_out)
  `PORT(spi_miso_probe, "port spi_miso", spi_miso)
  `PORT(alarm_n_probe, "port alarm_n", alarm_n)
  `PORT(holdover_led_probe, "port holdover_led", holdover_led)
  `PORT(link_up_probe, "port link_up", link_up)

  // control outputs, read on their own domain's clock after its reset
  `define CONTROL(id, label, sample_clock, sample_ns, index, signal) \
    fourstate_probe #(.W($bits(signal)), .NAME(label), .PERIOD_NS(sample_ns)) \
      id (.clock(sample_clock), .armed(released[index]), .qualify(1'b1), .report(report), .value(signal));
  `define DATA(id, label, sample_clock, index, taken, signal) \
    fourstate_probe #(.W($bits(signal)), .NAME(label), .QUALIFIED(1'b1)) \
      id (.clock(sample_clock), .armed(released[index]), .qualify(taken), .report(report), .value(signal));

  // resets
  `CONTROL(rst_reg_probe, "dut.rst_reg_hard", dut.clk_reg, REG_NS, 0, dut.rst_reg_hard)
  `CONTROL(rst_rxa_probe, "dut.rst_rxa", dut.clk_rxa, RX_NS, 1, dut.rst_rxa)
  `CONTROL(rst_rxb_probe, "dut.rst_rxb", dut.clk_rxb, RX_NS, 2, dut.rst_rxb)
  `CONTROL(rst_core_probe, "dut.rst_core", dut.clk_core, CORE_NS, 3, dut.rst_core)
  `CONTROL(rst_tx_probe, "dut.rst_tx", dut.clk_tx, TX_NS, 4, dut.rst_tx)
  `CONTROL(rst_ref_probe, "dut.rst_ref", term_ref, REF_NS, 5, dut.rst_ref)

  // reference and transmit timing
  `CONTROL(local_time_probe, "dut.local_time_core", dut.clk_core, CORE_NS, 3, dut.local_time_core)
  `CONTROL(holdover_probe, "dut.holdover", dut.clk_core, CORE_NS, 3, dut.holdover)
  `CONTROL(qualified_probe, "dut.ref_qualified", dut.clk_core, CORE_NS, 3, dut.ref_qualified)
  `CONTROL(idle_request_probe, "dut.idle_request", dut.clk_core, CORE_NS, 3, dut.idle_request)
  `CONTROL(pllc_phase_probe, "dut.pllc_phase{sel,dir,step,loadreg}", dut.clk_core, CORE_NS, 3,
           ({dut.pllc_phasesel, dut.pllc_phasedir, dut.pllc_phasestep, dut.pllc_phaseloadreg}))
  `CONTROL(pllt_phase_probe, "dut.pllt_phase{sel,dir,step,loadreg}", dut.clk_core, CORE_NS, 3,
           ({dut.pllt_phasesel, dut.pllt_phasedir, dut.pllt_phasestep, dut.pllt_phaseloadreg}))

  // control copies and loop results
  `CONTROL(walker_probe, "dut.walker_state", dut.clk_core, CORE_NS, 3, dut.walker_state)
  `CONTROL(framer_probe, "dut.framer_state", dut.clk_core, CORE_NS, 3, dut.framer_state)
  `CONTROL(timer_probe, "dut.timer_state", dut.clk_core, CORE_NS, 3, dut.timer_state)
  `CONTROL(shadow_probe, "dut.shadow_state", dut.clk_core, CORE_NS, 3, dut.shadow_state)
  `CONTROL(trib_loop_probe, "dut.trib_loop_state", dut.clk_core, CORE_NS, 3, dut.trib_loop_state)
  `CONTROL(cont_loop_probe, "dut.cont_loop_state", dut.clk_core, CORE_NS, 3, dut.cont_loop_state)
  `CONTROL(trib_cm_probe, "dut.trib_cm", dut.clk_core, CORE_NS, 3, dut.trib_cm)
  `CONTROL(trib_frac_probe, "dut.trib_frac", dut.clk_core, CORE_NS, 3, dut.trib_frac)
  `CONTROL(trib_done_probe, "dut.trib_done", dut.clk_core, CORE_NS, 3, dut.trib_done)
  `CONTROL(trib_los_probe, "dut.trib_los", dut.clk_core, CORE_NS, 3, dut.trib_los)
  `CONTROL(cont_cm_probe, "dut.cont_cm", dut.clk_core, CORE_NS, 3, dut.cont_cm)
  `CONTROL(cont_frac_probe, "dut.cont_frac", dut.clk_core, CORE_NS, 3, dut.cont_frac)
  `CONTROL(cont_done_probe, "dut.cont_done", dut.clk_core, CORE_NS, 3, dut.cont_done)

  // stores, containers and framer
  `CONTROL(rd_en_probe, "dut.store_rd_en", dut.clk_core, CORE_NS, 3, dut.store_rd_en)
  `CONTROL(rd_valid_probe, "dut.store_rd_valid", dut.clk_core, CORE_NS, 3, dut.store_rd_valid)
  `CONTROL(empty_probe, "dut.store_empty", dut.clk_core, CORE_NS, 3, dut.store_empty)
  `CONTROL(word_ready_probe, "dut.cont_word_ready", dut.clk_core, CORE_NS, 3, dut.cont_word_ready)
  `CONTROL(word_pop_probe, "dut.cont_word_pop", dut.clk_core, CORE_NS, 3, dut.cont_word_pop)
  `CONTROL(frame_idle_probe, "dut.frame_idle", dut.clk_core, CORE_NS, 3, dut.frame_idle)
  `CONTROL(gear_valid_probe, "dut.gear_valid", dut.clk_core, CORE_NS, 3, dut.gear_valid)
  `CONTROL(gear_ready_probe, "dut.gear.wready", dut.clk_core, CORE_NS, 3, dut.gear.wready)
  `DATA(gear_data_probe, "dut.gear_data when written", dut.clk_core, 3, dut.gear_valid & dut.gear.wready,
        dut.gear_data)
  `CONTROL(lane_bits_probe, "dut.lane_bits", dut.clk_tx, TX_NS, 4, dut.lane_bits)

  for (genvar c = 0; c < N_CONT; c++) begin : container
    fourstate_probe #(.W(32), .NAME("dut.cont_word"), .INDEX(c), .SUFFIX(" when popped"), .QUALIFIED(1'b1)) probe (
      .clock(dut.clk_core), .armed(released[3]), .qualify(dut.cont_word_pop[c]), .report(report),
      .value(dut.cont_word[c])
    );
  end

  // flags and alarms
  `CONTROL(tmr_err_probe, "dut.tmr_err", dut.clk_core, CORE_NS, 3, dut.tmr_err)
  `CONTROL(ecc_probe, "dut.ecc_{sec,ded}", dut.clk_core, CORE_NS, 3, ({dut.ecc_sec, dut.ecc_ded}))
  `CONTROL(alarm_probe, "dut.alarm_{rxa,rxb,reg,core}, lock_alarm", dut.clk_core, CORE_NS, 3,
           ({dut.alarm_rxa, dut.alarm_rxb, dut.alarm_reg, dut.alarm_core, dut.lock_alarm}))

  // tributaries
  for (genvar t = 0; t < N_TRIB; t++) begin : tributary
    localparam int RX = t < 8 ? 1 : 2;

    fourstate_probe #(.NAME("dut.trib"), .INDEX(t), .SUFFIX(".word_valid"), .PERIOD_NS(RX_NS)) word_valid (
      .clock(dut.trib[t].clk_rx), .armed(released[RX]), .qualify(1'b1), .report(report),
      .value(dut.trib[t].word_valid)
    );

    fourstate_probe #(.NAME("dut.trib"), .INDEX(t), .SUFFIX(".los"), .PERIOD_NS(RX_NS)) los (
      .clock(dut.trib[t].clk_rx), .armed(released[RX]), .qualify(1'b1), .report(report), .value(dut.trib[t].los)
    );

    fourstate_probe #(.W(32), .NAME("dut.trib"), .INDEX(t), .SUFFIX(".word when valid"), .QUALIFIED(1'b1)) word (
      .clock(dut.trib[t].clk_rx), .armed(released[RX]), .qualify(dut.trib[t].word_valid), .report(report),
      .value(dut.trib[t].word)
    );

    fourstate_probe #(.W(11), .NAME("dut.trib"), .INDEX(t), .SUFFIX(".fill"), .PERIOD_NS(CORE_NS)) fill (
      .clock(dut.clk_core), .armed(released[3]), .qualify(1'b1), .report(report), .value(dut.trib[t].fill)
    );

    fourstate_probe #(.NAME("dut.trib"), .INDEX(t), .SUFFIX(".ready"), .PERIOD_NS(CORE_NS)) ready (
      .clock(dut.clk_core), .armed(released[3]), .qualify(1'b1), .report(report), .value(dut.trib[t].ready)
    );

    fourstate_probe #(.W(54), .NAME("dut.rate_copies"), .INDEX(t), .PERIOD_NS(CORE_NS)) rate (
      .clock(dut.clk_core), .armed(released[3]), .qualify(1'b1), .report(report), .value(dut.rate_copies[t])
    );

    fourstate_probe #(.W(32), .NAME("dut.store_rd_data"), .INDEX(t), .SUFFIX(" when valid"), .QUALIFIED(1'b1)) rd_data (
      .clock(dut.clk_core), .armed(released[3]), .qualify(dut.store_rd_valid[t]), .report(report),
      .value(dut.store_rd_data[t])
    );
  end

  // run
  initial begin
    realtime last;
    fork
      wait (all_released === 1'b1);
      #(deadline_us * 1000.0);
    join_any

    last = 0.0;
    for (int d = 0; d < DOMAINS; d++) begin
      $display("%0s reset released at %0.3f us", domain_name(d), released_at[d] / 1000.0);
      if (released_at[d] > last) last = released_at[d];
    end
    if (all_released === 1'b1) begin
      passed++;
      $display("pass  domain resets release  last at %0.3f us", last / 1000.0);
      #(check_us * 1000.0);
    end else begin
      failed++;
      $display("FAIL  domain resets release  not all released by %0.1f us (%b)", deadline_us, released);
    end

    report = 1'b1;
    #1;
    $display("simulated %0.1f us", $realtime / 1000.0);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "four-state run failed");
    $finish;
  end

endmodule
