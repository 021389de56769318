(* keep_hierarchy *)
module tmr_copy #(
  parameter int W = 1,
  parameter logic [W-1:0] INIT = '0
) (
  input  logic         clk,
  input  logic         rst,
  input  logic [W-1:0] d,
  output logic [W-1:0] q
);

  // the device loads every flip-flop with its initial value at configuration
`ifndef SYNTHESIS
  initial q = INIT;
`endif

`ifdef CORVINA_INJECT
  int unsigned inject_id;
  initial inject_id = tmr_inject_pkg::enroll($sformatf("%m"), W);

  // upset model: the flip lands just after the edge, so the copy holds a wrong value for one cycle
  always_ff @(posedge clk or posedge rst)
    if (rst)
      q <= INIT;
    else if (tmr_inject_pkg::pending && tmr_inject_pkg::take(inject_id))
      q <= d ^ (W'(1) << tmr_inject_pkg::target_bit);
    else
      q <= d;
`else
  always_ff @(posedge clk or posedge rst)
    if (rst)
      q <= INIT;
    else
      q <= d;
`endif

endmodule
