(* keep_hierarchy *)
module flow_control (
  input  logic            clk,
  input  logic            rst,
  input  logic [7:0]      step,
  input  logic [2:0][7:0] copies,
  output logic [7:0]      total
);

  logic [7:0] voted;
  assign voted = (copies[0] & copies[1]) | (copies[0] & copies[2]) | (copies[1] & copies[2]);

  always_ff @(posedge clk)
    if (rst) total <= '0;
    else total <= voted + step;

endmodule
