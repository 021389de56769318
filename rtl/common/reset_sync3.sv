module reset_sync3 #(
  parameter int STAGES = 3
) (
  input  logic       clk,
  input  logic       arst,
  output logic [2:0] rst
);

  logic [2:0] chain;

  reset_chain #(.STAGES(STAGES)) copy0 (.clk(clk), .arst(arst), .rst(chain[0]));
  reset_chain #(.STAGES(STAGES)) copy1 (.clk(clk), .arst(arst), .rst(chain[1]));
  reset_chain #(.STAGES(STAGES)) copy2 (.clk(clk), .arst(arst), .rst(chain[2]));

  // One voted reset net per domain drives every copy. A slice carries one set/reset
  // signal and a logic tile only a few, so three reset nets per domain left flip-flops
  // with no legal site. A single upset in one chain is still outvoted.
  logic voted;
  /* verilator lint_off PINCONNECTEMPTY */
  tmr_vote #(.W(1)) voter (.a(chain[0]), .b(chain[1]), .c(chain[2]), .y(voted), .err());
  /* verilator lint_on PINCONNECTEMPTY */

  // The voted reset leaves on a global network through a clock buffer: in fabric routing a
  // net of up to 20,000 loads took the wires that the domain's data paths needed.
  logic global_rst;
  DCCA buffer (.CLKI(voted), .CE(1'b1), .CLKO(global_rst));

  assign rst = {3{global_rst}};

endmodule
