module tmr_reg_split #(
  parameter int W = 1,
  parameter logic [W-1:0] INIT = '0
) (
  input  logic              clk,
  input  logic [2:0]        rst,
  input  logic              en,
  input  logic [2:0][W-1:0] d,
  output logic [W-1:0]      q,
  output logic [2:0][W-1:0] copies,
  output logic              err
);

  // copy k commits its own staging value, otherwise reloads the vote
  tmr_copy #(.W(W), .INIT(INIT)) copy0 (.clk(clk), .rst(rst[0]), .en(1'b1), .d(en ? d[0] : q), .q(copies[0]));
  tmr_copy #(.W(W), .INIT(INIT)) copy1 (.clk(clk), .rst(rst[1]), .en(1'b1), .d(en ? d[1] : q), .q(copies[1]));
  tmr_copy #(.W(W), .INIT(INIT)) copy2 (.clk(clk), .rst(rst[2]), .en(1'b1), .d(en ? d[2] : q), .q(copies[2]));

  tmr_vote #(.W(W)) voter (.a(copies[0]), .b(copies[1]), .c(copies[2]), .y(q), .err(err));

endmodule
