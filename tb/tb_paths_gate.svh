// hierarchical references into the synthesized netlist
`define TB_CORE_CLK dut.netlist.clk_core

// gear_ready is absorbed into the framer logic, so it is rebuilt from the gearbox terms that drive it
`define TB_GEAR_VALID (dut.netlist.gear_valid && dut.netlist.\gear.write_ok && dut.netlist.\gear.running_seen )
`define TB_GEAR_DATA dut.netlist.gear_data

// The justification flip at the framer output is not available on the netlist, so a run
// that asks for it stops rather than passing without the flip.
`define TB_FORCE_GEAR(value) $fatal(1, "gate level: +jc_flip=framer is not supported");
`define TB_RELEASE_GEAR
`define TB_WRAP 4'h0
`define TB_FORCE_WRAP(value) $fatal(1, "gate level: +fault=wrap is not supported");
`define TB_RELEASE_WRAP

`define TB_TMR_FLAG netlist_tmr_flag

// the loop state and the engine inputs are not kept by name in the netlist
`define TB_NO_LOOP_PROBES

// The corrected and uncorrectable read flags have no load in the image and are removed by
// synthesis, so they read as constant zero and no RAM error check means anything here.
`define TB_NO_ECC_FLAGS
`define TB_ECC_SEC 1'b0
`define TB_ECC_DED 1'b0

// The RAM error campaign has no registry in the netlist, so the sweep and scrubber positions
// that place its monitor errors are never read.
`define TB_MON_SWEEP 8'd0
`define TB_SCRUB_TARGET 1'b0
`define TB_SCRUB_ADDRESS 10'd0
`define TB_FORCE_MONITOR_BLIND $fatal(1, "gate level: +fault=monitor is not supported");

`define TB_RESET_DOMAINS 6
`define TB_RESETS {dut.netlist.rst_reg_hard, dut.netlist.rst_rxa, dut.netlist.rst_rxb, dut.netlist.rst_core, \
                   dut.netlist.rst_tx, dut.netlist.rst_ref}
`define TB_STORE_FILL(t) netlist_fill[t]
`define TB_STORE_DROPPED(t) netlist_dropped[t]
`define TB_MODEL_CM(t) u_demux.slot_cm[t]
`define TB_MODEL_CM_KNOWN(t) u_demux.slot_known[t]
`define TB_HOLDOVER_STATE dut.netlist.holdover_reg
`define TB_QUALIFIED_STATE dut.netlist.qualified_reg
`define TB_LOOP_KP dut.netlist.loop_kp

// voter flags
// The top-level OR of the flags is unused and removed by synthesis, so it is rebuilt from the
// flags that survive. The lock synchronizer's two-cycle qualifier merged into its consumer,
// and it is rebuilt here on clk_reg from the raw disagreement.
logic netlist_lock_disagree_last = 1'b0;

always @(posedge dut.netlist.clk_reg) netlist_lock_disagree_last <= dut.netlist.\clocks.lock_sync.disagree ;

wire netlist_tmr_flag = |{dut.netlist.rx_err, dut.netlist.store_err_write, dut.netlist.store_err_read,
                          dut.netlist.rate_err, dut.netlist.loop_err, dut.netlist.mux_err, dut.netlist.cont_timer_err,
                          dut.netlist.cont_loop_err, dut.netlist.outer_timer_err, dut.netlist.framer_err,
                          dut.netlist.gear_err_write, dut.netlist.gear_err_read, dut.netlist.time_err_reg,
                          dut.netlist.time_err_core, dut.netlist.monitor_err_ref, dut.netlist.monitor_err_reg,
                          dut.netlist.monitor_err_core, dut.netlist.timing_err, dut.netlist.\clocks.state_err ,
                          dut.netlist.\clocks.lock_sync.disagree & netlist_lock_disagree_last,
                          dut.netlist.sticky_err, dut.netlist.collect_err, dut.netlist.sync_err, dut.netlist.edge_err};

// voter flag probe
// With +netlist_upset_us one voter input of a core-domain register is held inverted for
// 30 ns, so the rebuilt flag can be seen to rise on the netlist. The rate valid
// flag is used because it stays constant for the first gate after start-up.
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

// store fill
// The live fill of each store feeds the snapshots of all three loop copies, so it keeps its
// name in the netlist.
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

// dropped bits
wire [N_TRIB-1:0][31:0] netlist_dropped;

assign netlist_dropped[0] = dut.netlist.\trib[0].store.dropped_bits ;
assign netlist_dropped[1] = dut.netlist.\trib[1].store.dropped_bits ;
assign netlist_dropped[2] = dut.netlist.\trib[2].store.dropped_bits ;
assign netlist_dropped[3] = dut.netlist.\trib[3].store.dropped_bits ;
assign netlist_dropped[4] = dut.netlist.\trib[4].store.dropped_bits ;
assign netlist_dropped[5] = dut.netlist.\trib[5].store.dropped_bits ;
assign netlist_dropped[6] = dut.netlist.\trib[6].store.dropped_bits ;
assign netlist_dropped[7] = dut.netlist.\trib[7].store.dropped_bits ;
assign netlist_dropped[8] = dut.netlist.\trib[8].store.dropped_bits ;
assign netlist_dropped[9] = dut.netlist.\trib[9].store.dropped_bits ;
assign netlist_dropped[10] = dut.netlist.\trib[10].store.dropped_bits ;
assign netlist_dropped[11] = dut.netlist.\trib[11].store.dropped_bits ;
assign netlist_dropped[12] = dut.netlist.\trib[12].store.dropped_bits ;
assign netlist_dropped[13] = dut.netlist.\trib[13].store.dropped_bits ;
assign netlist_dropped[14] = dut.netlist.\trib[14].store.dropped_bits ;
assign netlist_dropped[15] = dut.netlist.\trib[15].store.dropped_bits ;

// domain reset probes
// The first-cycle probes force nets that synthesis renames or absorbs, so a run that asks
// for a domain reset stops rather than passing without them.
`define TB_NO_DOMAIN_RESET
`define TB_REG_RESET 3'b000
`define TB_SOFT_REQUESTS 6'b000000
`define TB_ALARMS 4'h0
`define TB_FORCE_FLAGGED(domain) $fatal(1, "gate level: +domain_reset is not supported");
`define TB_RELEASE_FLAGGED
`define TB_RX_CLK(domain) dut.netlist.clk_rxa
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
`define TB_GEAR_FETCH 1'b0
`define TB_LANE_BITS 20'h0
`define TB_FORCE_CONFIG_KP(value) $fatal(1, "gate level: +domain_reset is not supported");
`define TB_RELEASE_CONFIG_KP
