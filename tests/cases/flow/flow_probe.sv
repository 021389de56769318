module flow_probe (
  input  logic       clk_core,
  input  logic       clk_reg,
  input  logic       arst,
  input  logic       en,
  input  logic [7:0] step,
  output logic [7:0] count,
  output logic [7:0] mirror,
  output logic       err
);

  logic [2:0] rst_core, rst_reg;
  reset_sync3 core_reset (.clk(clk_core), .arst(arst), .rst(rst_core));
  reset_sync3 reg_reset (.clk(clk_reg), .arst(arst), .rst(rst_reg));

  logic [2:0][7:0] count_copies;
  logic count_err;
  tmr_reg #(.W(8)) count_reg (
    .clk(clk_core), .rst(rst_core), .en(en), .d(count + step),
    .q(count), .copies(count_copies), .err(count_err)
  );

  logic mirror_err;
  tmr_sync #(.W(8)) mirror_sync (
    .clk(clk_reg), .rst(rst_reg), .async_in(count_copies), .q(mirror), .err(mirror_err)
  );

  // three kept control instances for the floorplan check
  logic [2:0][7:0] totals;
  flow_control control0 (.clk(clk_core), .rst(rst_core[0]), .step(step), .copies(totals), .total(totals[0]));
  flow_control control1 (.clk(clk_core), .rst(rst_core[1]), .step(step), .copies(totals), .total(totals[1]));
  flow_control control2 (.clk(clk_core), .rst(rst_core[2]), .step(step), .copies(totals), .total(totals[2]));

  assign err = count_err | mirror_err | ^(totals[0] ^ totals[1] ^ totals[2]);

endmodule
