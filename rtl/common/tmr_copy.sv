(* keep_hierarchy *)
module tmr_copy #(
  parameter int W = 1,
  parameter logic [W-1:0] INIT = '0,
  parameter bit HOLD = 1'b0
) (
  input  logic         clk,
  input  logic         rst,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         en,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [W-1:0] d,
  output logic [W-1:0] q
);

  // A copy with HOLD loads only while en is high, and the enable then lands on the flip-flop's
  // clock enable inside this kept module. Every other copy ignores en and loads every cycle.
  logic load;
  assign load = !HOLD || en;

  // the device loads every flip-flop with its initial value at configuration
`ifndef SYNTHESIS
  initial q = INIT;
`endif

`ifdef CORVINA_INJECT
  int unsigned inject_id;
  initial inject_id = tmr_inject_pkg::enroll($sformatf("%m"), W);

  // upset model: the flip lands just after the edge, so the copy holds a wrong value until it
  // next loads
  always_ff @(posedge clk or posedge rst)
    if (rst)
      q <= INIT;
    else if (tmr_inject_pkg::pending && tmr_inject_pkg::take(inject_id))
      q <= (load ? d : q) ^ (W'(1) << tmr_inject_pkg::target_bit);
    else if (load)
      q <= d;
`else
  always_ff @(posedge clk or posedge rst)
    if (rst)
      q <= INIT;
    else if (load)
      q <= d;
`endif

endmodule
