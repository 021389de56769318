// One register stage per copy in front of a crossing. The copies' own voter then has no
// net in common with the far synchronizer, which otherwise drew the voter and the logic
// around it across the die towards the other domain.
module tmr_export #(
  parameter int W = 1
) (
  input  logic              clk,
  input  logic [2:0]        rst,
  input  logic [2:0][W-1:0] d,
  output logic [2:0][W-1:0] q
);

  tmr_copy #(.W(W)) copy0 (.clk(clk), .rst(rst[0]), .en(1'b1), .d(d[0]), .q(q[0]));
  tmr_copy #(.W(W)) copy1 (.clk(clk), .rst(rst[1]), .en(1'b1), .d(d[1]), .q(q[1]));
  tmr_copy #(.W(W)) copy2 (.clk(clk), .rst(rst[2]), .en(1'b1), .d(d[2]), .q(q[2]));

endmodule
