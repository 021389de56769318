`timescale 1ns/1fs

module discrete_check (
  input logic alarm_n,
  input logic active,
  input real  end_ns
);

  // reg clock, by its name in the design or in the netlist
`ifdef CORVINA_NETLIST_SHORT
  wire clock = dut.netlist.clk_reg;
`else
  wire clock = dut.clk_reg;
`endif

  // The simulation has no cell delays, so a register's output changes in the time step of its
  // clock edge. A change more than 1 ps after the last reg edge was launched by another clock.
  localparam real SLACK_NS = 0.001;

  real edge_ns = -1.0;
  int cycle_changes = 0;
  longint changes = 0;
  longint off_clock = 0;
  longint repeats = 0;
  real off_first_ns = -1.0;
  real off_first_after_ns = 0.0;
  real repeat_first_ns = -1.0;
  bit reported = 1'b0;
  bit late_failed = 1'b0;

  always @(posedge clock) begin
    edge_ns = $realtime;
    cycle_changes = 0;
  end

  always @(alarm_n) if (active) begin
    bit off, repeated;
    changes++;
    cycle_changes++;
    off = edge_ns < 0.0 || $realtime - edge_ns > SLACK_NS;
    repeated = cycle_changes > 1;

    if (off) begin
      if (off_clock == 0) begin
        off_first_ns = $realtime;
        off_first_after_ns = $realtime - edge_ns;
      end
      off_clock++;
    end

    if (repeated) begin
      if (repeats == 0) repeat_first_ns = $realtime;
      repeats++;
    end

    // a change after the verdict, during the readout, still fails the run
    if (reported && (off || repeated) && !late_failed) begin
      late_failed = 1'b1;
      tb_top.check("alarm_n changes only on the reg clock, once per cycle", 1'b0,
                   $sformatf("%0s change at %0.6f us, after the verdict", off ? "off-clock" : "second",
                             $realtime / 1000.0));
    end
  end

  // The verdict is given just before the end of the run, because the summary follows in the
  // same time step as the end.
  initial begin
    #0;
    #(end_ns - SLACK_NS);
    tb_top.check("alarm_n changes only on the reg clock", off_clock == 0,
                 off_clock == 0
                   ? $sformatf("%0d changes after start-up, none off the reg clock", changes)
                   : $sformatf("%0d of %0d changes more than 1 ps after a reg edge, first at %0.6f us, %0.3f ns after the edge",
                               off_clock, changes, off_first_ns / 1000.0, off_first_after_ns));
    tb_top.check("alarm_n changes at most once per reg cycle", repeats == 0,
                 repeats == 0
                   ? $sformatf("%0d changes after start-up", changes)
                   : $sformatf("%0d changes within the reg cycle of another, first at %0.6f us", repeats,
                               repeat_first_ns / 1000.0));
    reported = 1'b1;
  end

endmodule
