`timescale 1ns/1fs

module DCCA (
  input  wire CLKI,
  input  wire CE,
  output wire CLKO
);

  // the enable is treated as static, so the glitch-free gating itself is not modelled
  assign CLKO = CE === 1'b1 ? CLKI : 1'b0;

endmodule
