`timescale 1ns/1fs

module EHXPLLL #(
  parameter integer CLKI_DIV = 1,
  parameter integer CLKFB_DIV = 1,
  parameter integer CLKOP_DIV = 8,
  parameter integer CLKOS_DIV = 8,
  parameter integer CLKOS2_DIV = 8,
  parameter integer CLKOS3_DIV = 8,
  parameter CLKOP_ENABLE = "ENABLED",
  parameter CLKOS_ENABLE = "DISABLED",
  parameter CLKOS2_ENABLE = "DISABLED",
  parameter CLKOS3_ENABLE = "DISABLED",
  parameter integer CLKOP_CPHASE = 0,
  parameter integer CLKOS_CPHASE = 0,
  parameter integer CLKOS2_CPHASE = 0,
  parameter integer CLKOS3_CPHASE = 0,
  parameter integer CLKOP_FPHASE = 0,
  parameter integer CLKOS_FPHASE = 0,
  parameter integer CLKOS2_FPHASE = 0,
  parameter integer CLKOS3_FPHASE = 0,
  parameter FEEDBK_PATH = "CLKOP",
  parameter CLKOP_TRIM_POL = "RISING",
  parameter integer CLKOP_TRIM_DELAY = 0,
  parameter CLKOS_TRIM_POL = "RISING",
  parameter integer CLKOS_TRIM_DELAY = 0,
  parameter OUTDIVIDER_MUXA = "DIVA",
  parameter OUTDIVIDER_MUXB = "DIVB",
  parameter OUTDIVIDER_MUXC = "DIVC",
  parameter OUTDIVIDER_MUXD = "DIVD",
  parameter integer PLL_LOCK_MODE = 0,
  parameter integer PLL_LOCK_DELAY = 200,
  parameter STDBY_ENABLE = "DISABLED",
  parameter REFIN_RESET = "DISABLED",
  parameter SYNC_ENABLE = "DISABLED",
  parameter INT_LOCK_STICKY = "ENABLED",
  parameter DPHASE_SOURCE = "DISABLED",
  parameter PLLRST_ENA = "DISABLED",
  parameter INTFB_WAKE = "DISABLED",

  // simulation only
  // The lock time is cut to 10 us so that runs stay short. The data sheet's tLOCK is 15 ms at most,
  // and a run can set it with +ehxplll_lock_ns=15000000.
  parameter real LOCK_TIME_NS = 10000.0,
  // PHASESTEP must be high for 5 ns, and PHASESEL and PHASEDIR stable for 5 ns before the falling edge
  // that applies the step (Project Trellis, ecppll). No minimum interval between steps is published,
  // so 250 ns is assumed.
  parameter real STEP_MIN_INTERVAL_NS = 250.0,
  parameter real STEP_PULSE_MIN_NS = 5.0,
  parameter real STEP_SETUP_MIN_NS = 5.0,
  // a reference period that moves by more than this fraction drops LOCK
  parameter real LOCK_TOLERANCE = 0.002
) (
  input  wire CLKI,
  input  wire CLKFB,
  input  wire PHASESEL1,
  input  wire PHASESEL0,
  input  wire PHASEDIR,
  input  wire PHASESTEP,
  input  wire PHASELOADREG,
  input  wire STDBY,
  input  wire PLLWAKESYNC,
  input  wire RST,
  input  wire ENCLKOP,
  input  wire ENCLKOS,
  input  wire ENCLKOS2,
  input  wire ENCLKOS3,
  output wire CLKOP,
  output wire CLKOS,
  output wire CLKOS2,
  output wire CLKOS3,
  output reg  LOCK,
  output wire INTLOCK,
  output wire REFCLK,
  output wire CLKINTFB
);

  // output index: 0 CLKOP, 1 CLKOS, 2 CLKOS2, 3 CLKOS3
  integer feedback;
  integer vco_per_pfd;
  longint span;

  // string parameters are copied to variables, which every simulator compares alike
  string text;
  reg reset_enable;
  reg standby_enable;
  reg dynamic_phase;

  integer divide [0:3];
  integer offset [0:3];
  reg     enabled [0:3];
  reg     level [0:3];
  longint next_pos [0:3];
  integer pending [0:3];

  // observable by a testbench
  integer net_advance [0:3];
  integer step_count = 0;
  integer step_violations = 0;
  real    pfd_period_ns = 0.0;
  real    vco_mhz = 0.0;

  real lock_time_ns = LOCK_TIME_NS;

  initial begin
    text = FEEDBK_PATH;
    if (text == "CLKOP" || text == "INT_OP") feedback = 0;
    else if (text == "CLKOS" || text == "INT_OS") feedback = 1;
    else if (text == "CLKOS2" || text == "INT_OS2") feedback = 2;
    else if (text == "CLKOS3" || text == "INT_OS3") feedback = 3;
    else $fatal(1, "%m: FEEDBK_PATH %s is not modelled", text);
    text = PLLRST_ENA;
    reset_enable = text == "ENABLED";
    text = STDBY_ENABLE;
    standby_enable = text == "ENABLED";
    text = DPHASE_SOURCE;
    dynamic_phase = text == "ENABLED";
    if ($value$plusargs("ehxplll_lock_ns=%f", lock_time_ns))
      $display("%m: lock time %0.1f ns", lock_time_ns);
    divide[0] = CLKOP_DIV;
    divide[1] = CLKOS_DIV;
    divide[2] = CLKOS2_DIV;
    divide[3] = CLKOS3_DIV;
    offset[0] = 8 * CLKOP_CPHASE + CLKOP_FPHASE;
    offset[1] = 8 * CLKOS_CPHASE + CLKOS_FPHASE;
    offset[2] = 8 * CLKOS2_CPHASE + CLKOS2_FPHASE;
    offset[3] = 8 * CLKOS3_CPHASE + CLKOS3_FPHASE;
    text = CLKOP_ENABLE;
    enabled[0] = text == "ENABLED";
    text = CLKOS_ENABLE;
    enabled[1] = text == "ENABLED";
    text = CLKOS2_ENABLE;
    enabled[2] = text == "ENABLED";
    text = CLKOS3_ENABLE;
    enabled[3] = text == "ENABLED";
    enabled[feedback] = 1'b1;
    vco_per_pfd = CLKFB_DIV * divide[feedback];
    span = 64'(8 * vco_per_pfd);
    // The feedback output's rising edges sit on the phase detector edges, and every other output is
    // placed by its CPHASE and FPHASE relative to the feedback output's.
    for (int k = 0; k < 4; k++)
      if (k != feedback) offset[k] = offset[k] - offset[feedback];
    offset[feedback] = 0;
    for (int k = 0; k < 4; k++) begin
      level[k] = 1'b0;
      pending[k] = 0;
      net_advance[k] = 0;
      next_pos[k] = 0;
    end
    LOCK = 1'b0;
  end

  wire held = (reset_enable && RST === 1'b1) || (standby_enable && STDBY === 1'b1);

  assign CLKOP = level[0] & ~held;
  assign CLKOS = level[1] & ~held;
  assign CLKOS2 = level[2] & ~held;
  assign CLKOS3 = level[3] & ~held;
  assign INTLOCK = LOCK;
  assign REFCLK = CLKI;
  assign CLKINTFB = level[feedback] & ~held;

  // anchors: phase detector edges, real or free-running
  localparam integer DEPTH = 8;
  realtime anchor_time [0:DEPTH-1];
  realtime anchor_period [0:DEPTH-1];
  integer anchor_write = 0;
  integer anchor_read = 0;

  realtime last_anchor = -1.0;
  realtime last_edge = -1.0;
  realtime stable_since = -1.0;
  integer prescale = 0;

  task automatic push_anchor(input realtime at, input realtime period);
    anchor_time[anchor_write % DEPTH] = at;
    anchor_period[anchor_write % DEPTH] = period;
    anchor_write = anchor_write + 1;
    last_anchor = at;
  endtask

  // reference measurement and lock
  always @(posedge CLKI) begin : measure
    realtime now, measured;
    if (prescale == 0) begin
      now = $realtime;
      if (last_edge >= 0.0) begin
        measured = now - last_edge;
        if (pfd_period_ns == 0.0) begin
          pfd_period_ns = measured;
          stable_since = now;
          push_anchor(now, pfd_period_ns);
        end else if (measured > 1.5 * pfd_period_ns) begin
          // reference returned after a gap; keep the free-running period
          LOCK = 1'b0;
          stable_since = now;
          push_anchor(now, pfd_period_ns);
        end else begin
          if (measured > pfd_period_ns * (1.0 + LOCK_TOLERANCE) || measured < pfd_period_ns * (1.0 - LOCK_TOLERANCE)) begin
            LOCK = 1'b0;
            stable_since = now;
          end
          pfd_period_ns = measured;
          push_anchor(now, pfd_period_ns);
        end
        vco_mhz = 1.0e3 * vco_per_pfd / pfd_period_ns;
        if (held) begin
          LOCK = 1'b0;
          stable_since = now;
        end else if (stable_since >= 0.0 && now - stable_since >= lock_time_ns) begin
          LOCK = 1'b1;
        end
      end
      last_edge = now;
    end
    prescale = (prescale + 1) % CLKI_DIV;
  end

  // a missing reference lets the vco run on at its last period
  always begin : watchdog
    if (pfd_period_ns == 0.0) begin
      @(posedge CLKI);
    end else begin
      /* verilator lint_off ZERODLY */
      #(pfd_period_ns);
      /* verilator lint_on ZERODLY */
      if ($realtime - last_anchor > 1.125 * pfd_period_ns) begin
        LOCK = 1'b0;
        stable_since = -1.0;
        push_anchor($realtime, pfd_period_ns);
      end
    end
  end

  reg checked = 1'b0;
  always @(posedge LOCK) if (!checked) begin
    checked = 1'b1;
    if (vco_mhz < 400.0 || vco_mhz > 800.0)
      $warning("%m: VCO %0.3f MHz outside 400 to 800 MHz", vco_mhz);
    if (1.0e3 / pfd_period_ns < 10.0)
      $warning("%m: phase detector at %0.3f MHz, below 10 MHz", 1.0e3 / pfd_period_ns);
  end

  // output edges, placed by vco position in eighths of a vco cycle
  initial begin : scheduler
    longint base;
    longint earliest;
    integer first;
    realtime anchor, period, edge_time;
    reg started;
    started = 1'b0;
    base = 0;
    forever begin
      wait (anchor_write != anchor_read);
      anchor = anchor_time[anchor_read % DEPTH];
      period = anchor_period[anchor_read % DEPTH];
      anchor_read = anchor_read + 1;

      if (!started) begin
        started = 1'b1;
        for (int k = 0; k < 4; k++) begin
          first = offset[k] % (8 * divide[k]);
          if (first < 0) first = first + 8 * divide[k];
          next_pos[k] = 64'(first);
        end
      end

      // Steps take effect at the next phase detector edge. The documents give no latency, so this one is assumed.
      for (int k = 0; k < 4; k++) begin
        next_pos[k] = next_pos[k] + longint'(pending[k]);
        pending[k] = 0;
      end

      forever begin
        earliest = base + span;
        for (int k = 0; k < 4; k++)
          if (enabled[k] && next_pos[k] < earliest) earliest = next_pos[k];
        if (earliest >= base + span) break;
        edge_time = anchor + (earliest - base) * period / span;
        /* verilator lint_off ZERODLY */
        if (edge_time > $realtime) #(edge_time - $realtime);
        /* verilator lint_on ZERODLY */
        for (int k = 0; k < 4; k++)
          if (enabled[k] && next_pos[k] == earliest) begin
            level[k] = ~level[k];
            next_pos[k] = next_pos[k] + longint'(4 * divide[k]);
          end
      end
      base = base + span;
    end
  end

  // dynamic phase port
  // PHASESEL 00, 01, 10 and 11 select CLKOS, CLKOS2, CLKOS3 and CLKOP. PHASEDIR 1 advances the output
  // and 0 delays it, by one eighth of a VCO cycle per step. The output phase rotates without limit.
  realtime select_change = 0.0;
  realtime direction_change = 0.0;
  realtime step_rise = -1.0;
  realtime last_step = -1.0e9;
  realtime load_rise = -1.0;

  // Edges are named, because Verilator runs a block with a plain sensitivity list only when a
  // signal that the block reads changes, which left both times at zero.
  always @(posedge PHASESEL1 or negedge PHASESEL1 or posedge PHASESEL0 or negedge PHASESEL0)
    select_change = $realtime;
  always @(posedge PHASEDIR or negedge PHASEDIR) direction_change = $realtime;
  always @(posedge PHASESTEP) step_rise = $realtime;
  always @(posedge PHASELOADREG) load_rise = $realtime;

  function automatic integer selected_output();
    case ({PHASESEL1, PHASESEL0})
      2'b00: return 1;
      2'b01: return 2;
      2'b10: return 3;
      default: return 0;
    endcase
  endfunction

  always @(negedge PHASESTEP) if (dynamic_phase && step_rise >= 0.0) begin : phase_step
    realtime now;
    integer k;
    now = $realtime;
    k = selected_output();
    step_rise = -1.0;
    if (now - last_step < STEP_MIN_INTERVAL_NS) begin
      step_violations = step_violations + 1;
      $error("%m: phase steps %0.3f ns apart, minimum %0.1f ns", now - last_step, STEP_MIN_INTERVAL_NS);
    end
    if (now - select_change < STEP_SETUP_MIN_NS || now - direction_change < STEP_SETUP_MIN_NS) begin
      step_violations = step_violations + 1;
      $error("%m: PHASESEL or PHASEDIR changed less than %0.1f ns before the step", STEP_SETUP_MIN_NS);
    end
    last_step = now;
    if (k == feedback) begin
      step_violations = step_violations + 1;
      $error("%m: feedback output stepped, step ignored");
    end else begin
      pending[k] = pending[k] + (PHASEDIR ? -1 : 1);
      net_advance[k] = net_advance[k] + (PHASEDIR ? 1 : -1);
      step_count = step_count + 1;
    end
  end

  always @(posedge PHASESTEP) if (dynamic_phase) begin
    #(STEP_PULSE_MIN_NS);
    if (PHASESTEP !== 1'b1) begin
      step_violations = step_violations + 1;
      $error("%m: PHASESTEP high for less than %0.1f ns", STEP_PULSE_MIN_NS);
    end
  end

  // reload returns the selected output to its static phase
  always @(negedge PHASELOADREG) if (dynamic_phase && load_rise >= 0.0) begin : phase_load
    integer k;
    k = selected_output();
    load_rise = -1.0;
    if (k != feedback) begin
      pending[k] = pending[k] + net_advance[k];
      net_advance[k] = 0;
    end
  end

endmodule
