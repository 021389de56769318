module tmr_reg #(
  parameter int W = 1,
  parameter logic [W-1:0] INIT = '0
) (
  input  logic              clk,
  input  logic [2:0]        rst,
  input  logic              en,
  input  logic [W-1:0]      d,
  output logic [W-1:0]      q,
  output logic [2:0][W-1:0] copies,
  output logic              err
);

  // every copy reloads the vote when not enabled, so an upset lasts one cycle
  logic [W-1:0] next;
  assign next = en ? d : q;

  tmr_copy #(.W(W), .INIT(INIT)) copy0 (.clk(clk), .rst(rst[0]), .en(1'b1), .d(next), .q(copies[0]));
  tmr_copy #(.W(W), .INIT(INIT)) copy1 (.clk(clk), .rst(rst[1]), .en(1'b1), .d(next), .q(copies[1]));
  tmr_copy #(.W(W), .INIT(INIT)) copy2 (.clk(clk), .rst(rst[2]), .en(1'b1), .d(next), .q(copies[2]));

  tmr_vote #(.W(W)) voter (.a(copies[0]), .b(copies[1]), .c(copies[2]), .y(q), .err(err));

endmodule
