// every hierarchical reference into the design and the model
`define TB_CORE_CLK dut.clk_core
`define TB_GEAR_VALID (dut.gear_valid && dut.gear.wready)
`define TB_GEAR_DATA dut.gear_data
`define TB_FORCE_GEAR(value) force dut.gear_data = value;
`define TB_RELEASE_GEAR release dut.gear_data;
`define TB_GEAR_NEXT_WORD dut.framer.line_word
`define TB_WRAP dut.control0.walker[0].control.wrap
`define TB_FORCE_WRAP(value) force dut.control0.walker[0].control.wrap = value;
`define TB_RELEASE_WRAP release dut.control0.walker[0].control.wrap;
`define TB_TMR_FLAG dut.tmr_err
`define TB_ECC_SEC dut.ecc_sec
`define TB_ECC_DED dut.ecc_ded
`define TB_RESET_DOMAINS 6
`define TB_RESETS {dut.rst_reg_hard, dut.rst_rxa, dut.rst_rxb, dut.rst_core, dut.rst_tx, dut.rst_ref}
`define TB_STORE_FILL(t) dut.trib[t].store.fill
`define TB_STORE_DROP(t) dut.trib[t].store.dropped
`define TB_STORE_WCLK(t) dut.trib[t].store.wclk
`define TB_MODEL_CM(t) u_demux.slot_cm[t]
`define TB_MODEL_CM_KNOWN(t) u_demux.slot_known[t]
`define TB_HOLDOVER_STATE dut.holdover_reg
`define TB_QUALIFIED_STATE dut.qualified_reg
`define TB_LOOP_KP dut.loop_kp
`define TB_PLL_L_STABLE dut.clocks.pll_local.stable_since
`define TB_PLL_L_LOCK_NS dut.clocks.pll_local.lock_time_ns

// loop state and the inputs of each engine's snapshot
`define TB_CORE_RESET dut.rst_core
`define TB_TRIB_LOOP_STATE(c) dut.trib_voted[c]
`define TB_TRIB_FILL(c) dut.cont[c].fill
`define TB_TRIB_RATE(c) dut.cont[c].rate
`define TB_TRIB_HOLD(c) dut.cont[c].hold
`define TB_TRIB_DURATION(c) dut.cont[c].duration
`define TB_TRIB_KP(c) dut.cont[c].kp
`define TB_TRIB_KI(c) dut.cont[c].ki
`define TB_TRIB_SLEW(c) dut.cont[c].slew
`define TB_CONT_LOOP_STATE dut.cont_voted
`define TB_CONT_DURATION dut.outer_duration
`define TB_CONT_HOLD dut.outer_hold
`define TB_LOOP_STAGING dut.trib_staging
`define TB_FORCE_LOOP_STAGING(value) force dut.trib_staging = value;
`define TB_RELEASE_LOOP_STAGING release dut.trib_staging;

// stepped PLLs
`define TB_PLL_CORE dut.clocks.pll_core
`define TB_PLL_TX dut.clocks.pll_tx

// domain reset probes
`define TB_REG_RESET dut.rst_reg
`define TB_SOFT_REQUESTS dut.soft_rst
`define TB_FORCE_SOFT_REQUESTS(value) force dut.soft_rst = value;
`define TB_RELEASE_SOFT_REQUESTS release dut.soft_rst;
`define TB_REG_CLK dut.clk_reg
`define TB_FORCE_SPI_CS_VIEW(value) force dut.bus.slave.cs_n_view = value;
`define TB_RELEASE_SPI_CS_VIEW release dut.bus.slave.cs_n_view;
`define TB_ALARMS {dut.alarm_core, dut.alarm_reg, dut.alarm_rxb, dut.alarm_rxa}
`define TB_FORCE_FLAGGED(domain) \
  if (domain == 1) force dut.rxa_flagged = 1'b1; \
  else if (domain == 2) force dut.rxb_flagged = 1'b1; \
  else force dut.core_flagged = 1'b1;
`define TB_RELEASE_FLAGGED release dut.rxa_flagged; release dut.rxb_flagged; release dut.core_flagged;
`define TB_RX_CLK(domain) (domain == 1 ? dut.clk_rxa : dut.clk_rxb)
`define TB_TX_CLK dut.clk_tx
`define TB_STORE_WRITE_TAKE(t) dut.trib[t].store.take
`define TB_STORE_WRITE_VALID(t) dut.trib[t].store.wr_valid
`define TB_FORCE_STORE_WORD(t, value) force dut.trib[t].word_valid = 1'b1; force dut.trib[t].word = value;
`define TB_RELEASE_STORE_WORD(t) release dut.trib[t].word_valid; release dut.trib[t].word;
`define TB_STORE_READ_EN(t) dut.trib[t].store.read_en
`define TB_STORE_READ_REQUEST(t) dut.trib[t].store.rd_en
`define TB_FORCE_STORE_READS(value) force dut.store_rd_en = value;
`define TB_RELEASE_STORE_READS release dut.store_rd_en;
`define TB_GEAR_WRITE dut.gear.write
`define TB_GEAR_WRITE_VALID dut.gear.wvalid
`define TB_FORCE_GEAR_VALID force dut.gear_valid = 1'b1;
`define TB_RELEASE_GEAR_VALID release dut.gear_valid;
`define TB_GEAR_FETCH dut.gear.fetch
`define TB_LANE_BITS dut.lane_bits
`define TB_FORCE_CONFIG_KP(value) force dut.bus.kp = value;
`define TB_RELEASE_CONFIG_KP release dut.bus.kp;
`define TB_MON_SWEEP dut.monitoring.monitor.sweep
`define TB_SCRUB_TARGET dut.monitoring.scrubber.target
`define TB_SCRUB_ADDRESS dut.monitoring.scrubber.address
`define TB_FORCE_MONITOR_BLIND force dut.count_pulse = '0; force dut.event_pulse = '0;
`define TB_FRAMER_INDEX dut.framer.word_index
`define TB_FRAMER_MULTIFRAME dut.framer.multiframe
`define TB_FRAMER_IDLE dut.framer.idle
`define TB_FRAMER_READY dut.control0.gear_ready
`define TB_FRAMER_COUNTS dut.framer.cm_announced
`define TB_FRAMER_POPS dut.cont_word_pop
`define TB_FRAMER_GEAR_VALID dut.framer.flags[control_pkg::FLAG_GEAR_VALID]
