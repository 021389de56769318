module clock_reset #(
  parameter int LOCK_SETTLE = 64,
  parameter int DDR_WAIT = 16
) (
  input  logic       osc_25m,
  input  logic       term_ref,
  input  logic       por_n,

  input  logic       soft_rst_reg,
  input  logic       soft_rst_rxa,
  input  logic       soft_rst_rxb,
  input  logic       soft_rst_core,
  input  logic       soft_rst_tx,
  input  logic       soft_rst_ref,

  input  logic [1:0] pllc_phasesel,
  input  logic       pllc_phasedir,
  input  logic       pllc_phasestep,
  input  logic       pllc_phaseloadreg,
  input  logic [1:0] pllt_phasesel,
  input  logic       pllt_phasedir,
  input  logic       pllt_phasestep,
  input  logic       pllt_phaseloadreg,

  output logic       eclk_rxa,
  output logic       eclk_rxb,
  output logic       eclk_tx,
  output logic       clk_rxa,
  output logic       clk_rxb,
  output logic       clk_tx,
  output logic       clk_reg,
  output logic       clk_core,
  output logic       clk_local_ref,

  output logic [2:0] rst_reg_hard,
  output logic [2:0] rst_reg,
  output logic [2:0] rst_rxa,
  output logic [2:0] rst_rxb,
  output logic [2:0] rst_core,
  output logic [2:0] rst_core_hard,
  output logic [2:0] rst_tx,
  output logic [2:0] rst_ref,

  output logic       ddr_rst_rxa,
  output logic       ddr_rst_rxb,
  output logic       ddr_rst_tx,

  output logic [2:0] pll_locked,
  output logic       lock_alarm,
  output logic       startup_done,
  output logic       tmr_err
);

  localparam int COUNT_W = $clog2(LOCK_SETTLE > DDR_WAIT ? LOCK_SETTLE : DDR_WAIT) + 1;

  // unused primitive outputs and raw copies stay open
  /* verilator lint_off PINCONNECTEMPTY */

  // local PLL: 25 MHz in, VCO 600 MHz
  logic rx_edge;
  logic lock_local;

  (* ICP_CURRENT = "12", LPF_RESISTOR = "8", MFG_ENABLE_FILTEROPAMP = "1", MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .PLLRST_ENA("DISABLED"),
    .INTFB_WAKE("DISABLED"),
    .STDBY_ENABLE("DISABLED"),
    .DPHASE_SOURCE("DISABLED"),
    .OUTDIVIDER_MUXA("DIVA"),
    .OUTDIVIDER_MUXB("DIVB"),
    .OUTDIVIDER_MUXC("DIVC"),
    .OUTDIVIDER_MUXD("DIVD"),
    .CLKI_DIV(1),
    .CLKFB_DIV(12),
    .FEEDBK_PATH("CLKOP"),
    .CLKOP_ENABLE("ENABLED"),
    .CLKOP_DIV(2),
    .CLKOP_CPHASE(1),
    .CLKOP_FPHASE(0),
    .CLKOS_ENABLE("ENABLED"),
    .CLKOS_DIV(12),
    .CLKOS_CPHASE(1),
    .CLKOS_FPHASE(0),
    .CLKOS2_ENABLE("ENABLED"),
    .CLKOS2_DIV(8),
    .CLKOS2_CPHASE(1),
    .CLKOS2_FPHASE(0)
  ) pll_local (
    .CLKI(osc_25m), .CLKFB(rx_edge),
    .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0),
    .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0),
    .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(rx_edge), .CLKOS(clk_reg), .CLKOS2(clk_local_ref), .CLKOS3(),
    .LOCK(lock_local), .INTLOCK(), .REFCLK(), .CLKINTFB()
  );

  // transmit PLL: local_ref in, VCO 600 MHz, CLKOS stepped
  logic tx_feedback;
  logic tx_edge;
  logic lock_tx;

  (* ICP_CURRENT = "12", LPF_RESISTOR = "8", MFG_ENABLE_FILTEROPAMP = "1", MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .PLLRST_ENA("DISABLED"),
    .INTFB_WAKE("DISABLED"),
    .STDBY_ENABLE("DISABLED"),
    .DPHASE_SOURCE("ENABLED"),
    .OUTDIVIDER_MUXA("DIVA"),
    .OUTDIVIDER_MUXB("DIVB"),
    .OUTDIVIDER_MUXC("DIVC"),
    .OUTDIVIDER_MUXD("DIVD"),
    .CLKI_DIV(1),
    .CLKFB_DIV(4),
    .FEEDBK_PATH("CLKOP"),
    .CLKOP_ENABLE("ENABLED"),
    .CLKOP_DIV(2),
    .CLKOP_CPHASE(1),
    .CLKOP_FPHASE(0),
    .CLKOS_ENABLE("ENABLED"),
    .CLKOS_DIV(2),
    .CLKOS_CPHASE(1),
    .CLKOS_FPHASE(0)
  ) pll_tx (
    .CLKI(clk_local_ref), .CLKFB(tx_feedback),
    .PHASESEL1(pllt_phasesel[1]), .PHASESEL0(pllt_phasesel[0]), .PHASEDIR(pllt_phasedir),
    .PHASESTEP(pllt_phasestep), .PHASELOADREG(pllt_phaseloadreg),
    .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0),
    .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(tx_feedback), .CLKOS(tx_edge), .CLKOS2(), .CLKOS3(),
    .LOCK(lock_tx), .INTLOCK(), .REFCLK(), .CLKINTFB()
  );

  // core PLL: local_ref / 4 x 5, VCO 562.5 MHz, CLKOS stepped
  logic core_feedback;
  logic lock_core;

  (* ICP_CURRENT = "12", LPF_RESISTOR = "8", MFG_ENABLE_FILTEROPAMP = "1", MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .PLLRST_ENA("DISABLED"),
    .INTFB_WAKE("DISABLED"),
    .STDBY_ENABLE("DISABLED"),
    .DPHASE_SOURCE("ENABLED"),
    .OUTDIVIDER_MUXA("DIVA"),
    .OUTDIVIDER_MUXB("DIVB"),
    .OUTDIVIDER_MUXC("DIVC"),
    .OUTDIVIDER_MUXD("DIVD"),
    .CLKI_DIV(4),
    .CLKFB_DIV(5),
    .FEEDBK_PATH("CLKOP"),
    .CLKOP_ENABLE("ENABLED"),
    .CLKOP_DIV(6),
    .CLKOP_CPHASE(3),
    .CLKOP_FPHASE(0),
    .CLKOS_ENABLE("ENABLED"),
    .CLKOS_DIV(6),
    .CLKOS_CPHASE(3),
    .CLKOS_FPHASE(0)
  ) pll_core (
    .CLKI(clk_local_ref), .CLKFB(core_feedback),
    .PHASESEL1(pllc_phasesel[1]), .PHASESEL0(pllc_phasesel[0]), .PHASEDIR(pllc_phasedir),
    .PHASESTEP(pllc_phasestep), .PHASELOADREG(pllc_phaseloadreg),
    .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0),
    .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(core_feedback), .CLKOS(clk_core), .CLKOS2(), .CLKOS3(),
    .LOCK(lock_core), .INTLOCK(), .REFCLK(), .CLKINTFB()
  );

  // power-on reset in reg
  logic [2:0] rst_por;
  reset_sync3 por_sync (.clk(clk_reg), .arst(~por_n), .rst(rst_por));

  // lock, three synchronizers
  logic [2:0] locked;
  logic lock_err;
  tmr_sync #(.W(3)) lock_sync (
    .clk(clk_reg), .rst(rst_por),
    .async_in({3{{lock_core, lock_tx, lock_local}}}),
    .q(locked), .err(lock_err)
  );

  logic all_locked;
  assign all_locked = &locked;

  // start-up sequence
  // Each step forward changes one flag, and the flags drive asynchronous resets and STOP directly from their votes.
  typedef struct packed {
    logic               reg_ready;
    logic               done;
    logic               alarm;
    logic               stop;
    logic               ddr_reset;
    logic [COUNT_W-1:0] count;
  } sequence_t;

  // reg_ready, done, alarm, stop, ddr_reset, count
  localparam logic [$bits(sequence_t)-1:0] SEQUENCE_INIT = {1'b0, 1'b0, 1'b0, 1'b1, 1'b1, COUNT_W'(0)};

  sequence_t state, state_next;
  logic state_err;

  always_comb begin
    state_next = state;
    state_next.reg_ready = state.reg_ready | locked[0];
    state_next.alarm = state.done & ~all_locked;

    if (!state.done) begin
      if (!all_locked) begin
        state_next.stop = 1'b1;
        state_next.ddr_reset = 1'b1;
        state_next.count = '0;
      end else begin
        state_next.count = state.count + 1'b1;
        if (state.ddr_reset) begin
          if (state.count == COUNT_W'(LOCK_SETTLE - 1)) begin
            state_next.ddr_reset = 1'b0;
            state_next.count = '0;
          end
        end else if (state.stop) begin
          if (state.count == COUNT_W'(DDR_WAIT - 1)) begin
            state_next.stop = 1'b0;
            state_next.count = '0;
          end
        end else if (state.count == COUNT_W'(DDR_WAIT - 1)) begin
          state_next.done = 1'b1;
          state_next.count = '0;
        end
      end
    end
  end

  tmr_reg #(.W($bits(sequence_t)), .INIT(SEQUENCE_INIT)) sequence_state (
    .clk(clk_reg), .rst(rst_por), .en(1'b1), .d(state_next),
    .q(state), .copies(), .err(state_err)
  );

  // edge clocks and divided clocks
  logic stop;
  logic ddr_reset;
  assign stop = state.stop;
  assign ddr_reset = state.ddr_reset;

  // bank 6 takes rx_edge through the edge-clock bridge so that the packer gives it ECLK1,
  // because nextpnr pairs each CLKDIVF with the edge clock of its own index and banks 6 and 7 would both get ECLK0
  logic rx_edge_bridged;

  ECLKBRIDGECS bridge_rxb (.CLK0(rx_edge), .CLK1(rx_edge), .SEL(1'b0), .ECSOUT(rx_edge_bridged));

  ECLKSYNCB eclk_sync_rxa (.ECLKI(rx_edge), .STOP(stop), .ECLKO(eclk_rxa));
  ECLKSYNCB eclk_sync_rxb (.ECLKI(rx_edge_bridged), .STOP(stop), .ECLKO(eclk_rxb));
  ECLKSYNCB eclk_sync_tx (.ECLKI(tx_edge), .STOP(stop), .ECLKO(eclk_tx));

  CLKDIVF #(.DIV("2.0")) divide_rxa (.CLKI(eclk_rxa), .RST(ddr_reset), .ALIGNWD(1'b0), .CDIVX(clk_rxa));
  CLKDIVF #(.DIV("2.0")) divide_rxb (.CLKI(eclk_rxb), .RST(ddr_reset), .ALIGNWD(1'b0), .CDIVX(clk_rxb));
  CLKDIVF #(.DIV("2.0")) divide_tx (.CLKI(eclk_tx), .RST(ddr_reset), .ALIGNWD(1'b0), .CDIVX(clk_tx));

  assign ddr_rst_rxa = ddr_reset;
  assign ddr_rst_rxb = ddr_reset;
  assign ddr_rst_tx = ddr_reset;

  // domain resets
  reset_sync3 reg_hard_sync (.clk(clk_reg), .arst(~state.reg_ready), .rst(rst_reg_hard));
  reset_sync3 reg_sync (.clk(clk_reg), .arst(~state.reg_ready | soft_rst_reg), .rst(rst_reg));
  reset_sync3 rxa_sync (.clk(clk_rxa), .arst(~state.done | soft_rst_rxa), .rst(rst_rxa));
  reset_sync3 rxb_sync (.clk(clk_rxb), .arst(~state.done | soft_rst_rxb), .rst(rst_rxb));
  reset_sync3 core_sync (.clk(clk_core), .arst(~state.done | soft_rst_core), .rst(rst_core));
  reset_sync3 core_hard_sync (.clk(clk_core), .arst(~state.done), .rst(rst_core_hard));
  reset_sync3 tx_sync (.clk(clk_tx), .arst(~state.done | soft_rst_tx), .rst(rst_tx));
  reset_sync3 ref_sync (.clk(term_ref), .arst(~state.done | soft_rst_ref), .rst(rst_ref));

  // status in reg
  assign pll_locked = locked;
  assign lock_alarm = state.alarm;
  assign startup_done = state.done;
  assign tmr_err = lock_err | state_err;

endmodule
