module local_time #(
  parameter int W = 20
) (
  input  logic              clk_reg,
  input  logic [2:0]        rst_reg,
  input  logic              clk_core,
  input  logic [2:0]        rst_core,
  output logic [W-1:0]      time_reg,
  output logic [2:0][W-1:0] gray_copies,
  output logic [W-1:0]      time_core,
  output logic [2:0][W-1:0] time_core_copies,
  output logic              tmr_err_reg,
  output logic              tmr_err_core
);

  import corvina_pkg::*;

  // gray counter in reg
  logic [W-1:0] gray, gray_next, binary_next;
  logic count_err;

  assign binary_next = W'(gray2bin(32'(gray))) + 1'b1;
  assign gray_next = W'(bin2gray(32'(binary_next)));

  tmr_reg #(.W(W)) counter (
    .clk(clk_reg), .rst(rst_reg), .en(1'b1), .d(gray_next),
    .q(gray), .copies(gray_copies), .err(count_err)
  );

  assign time_reg = W'(gray2bin(32'(gray)));

  // into core, voted, then binary
  logic [W-1:0] gray_core;
  logic sync_err, binary_err;

  tmr_sync #(.W(W)) core_sync (
    .clk(clk_core), .rst(rst_core), .async_in(gray_copies),
    .q(gray_core), .err(sync_err)
  );

  // The Gray code is converted in two registered halves, because the whole conversion is a
  // chain of W LUTs. The upper half is converted first and its lowest bit continues the
  // chain through the lower half in the next cycle, so the core view is one cycle later.
  localparam int HALF = W / 2;

  logic [W-1:0] half_converted;
  logic         half_err;

  /* verilator lint_off PINCONNECTEMPTY */
  tmr_reg #(.W(W)) core_half (
    .clk(clk_core), .rst(rst_core), .en(1'b1),
    .d({(W - HALF)'(gray2bin(32'(gray_core[W-1:HALF]))), gray_core[HALF-1:0]}),
    .q(half_converted), .copies(), .err(half_err)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  tmr_reg #(.W(W)) core_binary (
    .clk(clk_core), .rst(rst_core), .en(1'b1),
    .d({half_converted[W-1:HALF], HALF'(gray2bin(32'(half_converted[HALF:0])))}),
    .q(time_core), .copies(time_core_copies), .err(binary_err)
  );

  assign tmr_err_reg = count_err;
  assign tmr_err_core = sync_err | half_err | binary_err;

endmodule
