// hierarchical references into the synthesized netlist
`define TB_CORE_CLK dut.netlist.clk_core

// gear_ready is absorbed into the framer logic, so it is rebuilt from the gearbox terms that drive it
`define TB_GEAR_VALID (dut.netlist.gear_valid && dut.netlist.\gear.write_ok && dut.netlist.\gear.running_seen )
`define TB_GEAR_DATA dut.netlist.gear_data

// The justification flip at the framer output is not available on the netlist, so a run
// that asks for it stops rather than passing without the flip.
`define TB_FORCE_GEAR(value) $fatal(1, "gate level: +jc_flip=framer is not supported");
`define TB_RELEASE_GEAR
`define TB_GEAR_NEXT_WORD 32'h0
`define TB_WRAP 4'h0
`define TB_FORCE_WRAP(value) $fatal(1, "gate level: +fault=wrap is not supported");
`define TB_RELEASE_WRAP

`define TB_TMR_FLAG netlist_tmr_flag
`define TB_ECC_SEC netlist_ecc_sec
`define TB_ECC_DED netlist_ecc_ded

// the loop state and the engine inputs are not kept by name in the netlist
`define TB_NO_LOOP_PROBES

// The RAM error campaign has no registry in the netlist, so these positions are never used
// to place an error.
`define TB_MON_SWEEP (dut.netlist.\monitoring.monitor.sweep )
`define TB_SCRUB_TARGET (dut.netlist.\monitoring.scrubber.target )
`define TB_SCRUB_ADDRESS (dut.netlist.\monitoring.scrubber.address )
`define TB_FORCE_MONITOR_BLIND $fatal(1, "gate level: +fault=monitor is not supported");

`define TB_RESET_DOMAINS 6
`define TB_RESETS {dut.netlist.rst_reg_hard, dut.netlist.rst_rxa, dut.netlist.rst_rxb, dut.netlist.rst_core, \
                   dut.netlist.rst_tx, dut.netlist.rst_ref}
`define TB_STORE_FILL(t) netlist_fill[t]
`define TB_STORE_DROP(t) netlist_drop_pulse[t]
`define TB_STORE_WCLK(t) (!netlist_drop_clock[t])
`define TB_MODEL_CM(t) u_demux.slot_cm[t]
`define TB_MODEL_CM_KNOWN(t) u_demux.slot_known[t]
`define TB_HOLDOVER_STATE dut.netlist.holdover_reg
`define TB_QUALIFIED_STATE dut.netlist.qualified_reg
`define TB_LOOP_KP dut.netlist.loop_kp

// The power-on accesses time their first read from the lock timer of the PLL_L model by its
// RTL path, so a run that asks for them on the netlist stops.
`define TB_NO_POWER_ON_ACCESS
`define TB_PLL_L_STABLE 0.0
`define TB_PLL_L_LOCK_NS 0.0

// voter flags
// The top-level OR of the unit flags has no load and is removed by synthesis. Every unit
// flag reaches one of the 16 voter groups that set the alarm and feed the monitor, so the
// flag is taken from the group levels, which follow a disagreement by a few core cycles.
wire netlist_tmr_flag = |dut.netlist.group_level;

// voter flag probe
// With +netlist_upset_us one voter input of a core-domain register is held inverted for
// 30 ns, so the flag can be seen to rise on the netlist. The rate valid flag is used because
// it stays constant for the first gate after start-up.
real netlist_upset_us = -1.0;
logic netlist_upset_value = 1'b0;

initial begin
  void'($value$plusargs("netlist_upset_us=%f", netlist_upset_us));
  if (netlist_upset_us >= 0.0) begin
    #(netlist_upset_us * 1000.0);
    netlist_upset_value = ~dut.netlist.\trib[0].rate_cross.valid_reg.copies [1];
    force dut.netlist.\trib[0].rate_cross.valid_reg.copies [0] = netlist_upset_value;
    $display("netlist voter input trib[0].rate_cross.valid_reg copy 0 held at %b from %0.3f us",
             netlist_upset_value, $realtime / 1000.0);
    #30.0;
    release dut.netlist.\trib[0].rate_cross.valid_reg.copies [0];
  end
end

// RAM error flags
// The image's own OR of the flags is removed, so they are taken from the monitor's count
// inputs (stores, container buffers and gearbox) and from the monitor and trace RAM readers.
wire [127:0] netlist_counts = dut.netlist.count_pulse;

wire netlist_ecc_sec = |{netlist_counts[63:48], netlist_counts[83:80], netlist_counts[88],
                         dut.netlist.\monitoring.monitor.sweep_sec , dut.netlist.\monitoring.monitor.host_sec_late ,
                         dut.netlist.\monitoring.trace_sec , dut.netlist.\monitoring.scrub_monitor_sec ,
                         dut.netlist.\monitoring.scrub_trace_sec };
wire netlist_ecc_ded = |{netlist_counts[79:64], netlist_counts[87:84], netlist_counts[89],
                         dut.netlist.\monitoring.monitor.sweep_ded , dut.netlist.\monitoring.monitor.host_ded_late ,
                         dut.netlist.\monitoring.trace_ded , dut.netlist.\monitoring.scrub_monitor_ded ,
                         dut.netlist.\monitoring.scrub_trace_ded };

// store read fault probe
// With +netlist_ram_fault_us one read data bit of store 5 is held at zero for 20 us, so the
// corrected-error flags can be seen to rise on the netlist.
real netlist_ram_fault_us = -1.0;

initial begin
  void'($value$plusargs("netlist_ram_fault_us=%f", netlist_ram_fault_us));
  if (netlist_ram_fault_us >= 0.0) begin
    #(netlist_ram_fault_us * 1000.0);
    force dut.netlist.\trib[5].store.stored [3] = 1'b0;
    $display("netlist store 5 read bit 3 held at 0 from %0.3f us", $realtime / 1000.0);
    #20000.0;
    release dut.netlist.\trib[5].store.stored [3];
  end
end

// store fill
wire [N_TRIB-1:0][10:0] netlist_fill;

assign netlist_fill[0] = dut.netlist.\trib[0].store.fill ;
assign netlist_fill[1] = dut.netlist.\trib[1].store.fill ;
assign netlist_fill[2] = dut.netlist.\trib[2].store.fill ;
assign netlist_fill[3] = dut.netlist.\trib[3].store.fill ;
assign netlist_fill[4] = dut.netlist.\trib[4].store.fill ;
assign netlist_fill[5] = dut.netlist.\trib[5].store.fill ;
assign netlist_fill[6] = dut.netlist.\trib[6].store.fill ;
assign netlist_fill[7] = dut.netlist.\trib[7].store.fill ;
assign netlist_fill[8] = dut.netlist.\trib[8].store.fill ;
assign netlist_fill[9] = dut.netlist.\trib[9].store.fill ;
assign netlist_fill[10] = dut.netlist.\trib[10].store.fill ;
assign netlist_fill[11] = dut.netlist.\trib[11].store.fill ;
assign netlist_fill[12] = dut.netlist.\trib[12].store.fill ;
assign netlist_fill[13] = dut.netlist.\trib[13].store.fill ;
assign netlist_fill[14] = dut.netlist.\trib[14].store.fill ;
assign netlist_fill[15] = dut.netlist.\trib[15].store.fill ;

// dropped words
// Each dropped word is a one-cycle pulse on store_dropped in its rx domain, the pulse that
// the monitor counts. The bench takes it on the falling edge, away from the netlist's own
// updates.
wire [N_TRIB-1:0] netlist_drop_pulse = dut.netlist.store_dropped;
wire [N_TRIB-1:0] netlist_drop_clock;

for (genvar t = 0; t < N_TRIB; t++) begin : g_netlist_drop
  assign netlist_drop_clock[t] = t < N_TRIB / 2 ? dut.netlist.clk_rxa : dut.netlist.clk_rxb;
end

// The phase ports are watched on the RTL only. At gate level the PLL models still stop the
// run on a violation.
`define TB_NO_PLL_PROBES

// domain reset probes
// The first-cycle probes force nets that synthesis renames or absorbs, so a run that asks
// for a domain reset stops rather than passing without them.
`define TB_NO_DOMAIN_RESET
`define TB_REG_RESET dut.netlist.rst_reg
`define TB_SOFT_REQUESTS dut.netlist.soft_rst
`define TB_ALARMS {dut.netlist.alarm_core, dut.netlist.alarm_reg, dut.netlist.alarm_rxb, dut.netlist.alarm_rxa}
`define TB_FORCE_FLAGGED(domain) $fatal(1, "gate level: +domain_reset is not supported");
`define TB_RELEASE_FLAGGED
`define TB_RX_CLK(domain) (domain == 1 ? dut.netlist.clk_rxa : dut.netlist.clk_rxb)
`define TB_TX_CLK dut.netlist.clk_tx
`define TB_STORE_WRITE_TAKE(t) 1'b0
`define TB_STORE_WRITE_VALID(t) 1'b0
`define TB_FORCE_STORE_WORD(t, value) $fatal(1, "gate level: +domain_reset is not supported");
`define TB_RELEASE_STORE_WORD(t)
`define TB_STORE_READ_EN(t) 1'b0
`define TB_STORE_READ_REQUEST(t) 1'b0
`define TB_FORCE_STORE_READS(value) $fatal(1, "gate level: +domain_reset is not supported");
`define TB_RELEASE_STORE_READS
`define TB_GEAR_WRITE 1'b0
`define TB_GEAR_WRITE_VALID 1'b0
`define TB_FORCE_GEAR_VALID $fatal(1, "gate level: +domain_reset is not supported");
`define TB_RELEASE_GEAR_VALID
`define TB_GEAR_FETCH (dut.netlist.\gear.fetch )
`define TB_LANE_BITS dut.netlist.lane_bits
`define TB_FORCE_CONFIG_KP(value) $fatal(1, "gate level: +domain_reset is not supported");
`define TB_RELEASE_CONFIG_KP
