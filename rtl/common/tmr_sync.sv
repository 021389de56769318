module tmr_sync #(
  parameter int W = 1,
  parameter int STAGES = 2
) (
  input  logic              clk,
  input  logic [2:0]        rst,
  input  logic [2:0][W-1:0] async_in,
  output logic [W-1:0]      q,
  output logic [2:0][W-1:0] copies,
  output logic              err
);

  logic [2:0][STAGES-1:0][W-1:0] stage;

  // one synchronizer per source copy
  for (genvar k = 0; k < 3; k++) begin : chain
    for (genvar index = 0; index < STAGES; index++) begin : flop
      if (index == 0) begin : first
        tmr_copy #(.W(W)) copy (.clk(clk), .rst(rst[k]), .en(1'b1), .d(async_in[k]), .q(stage[k][index]));
      end else begin : next
        tmr_copy #(.W(W)) copy (.clk(clk), .rst(rst[k]), .en(1'b1), .d(stage[k][index-1]), .q(stage[k][index]));
      end
    end
  end

  for (genvar k = 0; k < 3; k++) begin : last
    assign copies[k] = stage[k][STAGES-1];
  end

  logic disagree;
  tmr_vote #(.W(W)) voter (
    .a(stage[0][STAGES-1]), .b(stage[1][STAGES-1]), .c(stage[2][STAGES-1]),
    .y(q), .err(disagree)
  );

  // copies resolve a changing bit on different edges, so only a two-cycle disagreement counts
  logic disagree_last;
  always_ff @(posedge clk or posedge rst[0])
    if (rst[0])
      disagree_last <= 1'b0;
    else
      disagree_last <= disagree;

  assign err = disagree & disagree_last;

endmodule
