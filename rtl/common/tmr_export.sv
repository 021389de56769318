// One register stage per copy, in front of a crossing or of a voter far from the copies. The
// copies' own voter then has no net in common with the far reader, which otherwise drew the
// copies, or the voter and the logic around it, across the die towards that reader. Each
// stage reloads every cycle, so an upset in it lasts one cycle in one copy.
module tmr_export #(
  parameter int W = 1,
  parameter logic [W-1:0] INIT = '0
) (
  input  logic              clk,
  input  logic [2:0]        rst,
  input  logic [2:0][W-1:0] d,
  output logic [2:0][W-1:0] q
);

  tmr_copy #(.W(W), .INIT(INIT)) copy0 (.clk(clk), .rst(rst[0]), .en(1'b1), .d(d[0]), .q(q[0]));
  tmr_copy #(.W(W), .INIT(INIT)) copy1 (.clk(clk), .rst(rst[1]), .en(1'b1), .d(d[1]), .q(q[1]));
  tmr_copy #(.W(W), .INIT(INIT)) copy2 (.clk(clk), .rst(rst[2]), .en(1'b1), .d(d[2]), .q(q[2]));

endmodule
