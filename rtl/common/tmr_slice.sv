module tmr_slice #(
  parameter int W = 1,
  parameter logic [W-1:0] INIT = '0
) (
  input  logic              clk,
  input  logic              rst,
  input  logic [2:0][W-1:0] copies,
  input  logic [W-1:0]      d,
  output logic [W-1:0]      own,
  output logic [W-1:0]      q
);

  // one copy of a register that lives in three places, with a majority voter of its own
  tmr_copy #(.W(W), .INIT(INIT)) copy (.clk(clk), .rst(rst), .en(1'b1), .d(d), .q(own));

  tmr_majority #(.W(W)) voter (.a(copies[0]), .b(copies[1]), .c(copies[2]), .y(q));

endmodule
