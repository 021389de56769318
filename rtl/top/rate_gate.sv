module rate_gate #(
  parameter int RATE_GATE_LOG2 = 16
) (
  input  logic        clk,
  input  logic [2:0]  rst,
  input  logic [19:0] local_time,
  output logic [2:0]  boundary_copies,
  output logic        tmr_err
);

  localparam int INDEX_W = 20 - RATE_GATE_LOG2;

  // gate boundaries
  // The core view of local time moves by at most one tick per core cycle, but it jumps from 0
  // to the present time when it reloads after a core reset. A change of gate index counts as
  // a boundary only if the time was not 0 in the cycle before, so the reload is never one.
  logic [INDEX_W-1:0] index_last;
  logic [2:0][0:0]    boundary_bits;
  logic               time_zero, index_err, boundary_err;

  /* verilator lint_off PINCONNECTEMPTY */
  tmr_reg #(.W(INDEX_W + 1), .INIT({1'b1, INDEX_W'(0)})) index_reg (
    .clk(clk), .rst(rst), .en(1'b1),
    .d({local_time == '0, local_time[19:RATE_GATE_LOG2]}), .q({time_zero, index_last}),
    .copies(), .err(index_err)
  );

  // one strobe for every tributary, sent as copies so each rate crossing votes it beside itself
  tmr_reg #(.W(1)) boundary_reg (
    .clk(clk), .rst(rst), .en(1'b1), .d(local_time[19:RATE_GATE_LOG2] != index_last && !time_zero),
    .q(), .copies(boundary_bits), .err(boundary_err)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  for (genvar k = 0; k < 3; k++) begin : copy
    assign boundary_copies[k] = boundary_bits[k][0];
  end

  assign tmr_err = index_err | boundary_err;

endmodule
