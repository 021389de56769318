// Collects the voter disagreement flags of many units into one registered flag for the
// alarm. Each flag is registered first, next to the unit that raised it, and the registered
// flags are then reduced in groups and registered again, so no combinational path runs from
// a voter in one unit through the voters of others. Both stages are triplicated, so a single
// upset in them cannot raise the alarm; their own disagreement is reported on stage_err.
module err_collect #(
  parameter int N = 1,
  parameter int GROUP = 4
) (
  input  logic         clk,
  input  logic [2:0]   rst,
  input  logic [N-1:0] err_in,
  output logic [(N + GROUP - 1) / GROUP - 1:0] err_groups,
  output logic         err_out,
  output logic         stage_err
);

  localparam int G = (N + GROUP - 1) / GROUP;

  logic [N-1:0] first;
  logic [G-1:0] grouped, second;
  logic first_err, second_err;

  /* verilator lint_off PINCONNECTEMPTY */
  tmr_reg #(.W(N)) first_stage (
    .clk(clk), .rst(rst), .en(1'b1), .d(err_in), .q(first), .copies(), .err(first_err)
  );

  always_comb
    for (int g = 0; g < G; g++) begin
      grouped[g] = 1'b0;
      for (int i = 0; i < GROUP; i++)
        if (g * GROUP + i < N) grouped[g] = grouped[g] | first[g * GROUP + i];
    end

  tmr_reg #(.W(G)) second_stage (
    .clk(clk), .rst(rst), .en(1'b1), .d(grouped), .q(second), .copies(), .err(second_err)
  );

  // The stages' own disagreement is registered once more, because the first stage's copies
  // lie beside the units that they watch and its voter flag spans all of them. The register
  // is triplicated, and its own disagreement joins the flag without a register.
  logic stage_seen, seen_err;

  tmr_reg #(.W(1)) stage_view (
    .clk(clk), .rst(rst), .en(1'b1), .d(first_err | second_err), .q(stage_seen), .copies(), .err(seen_err)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  assign err_groups = second;
  assign err_out = |second;
  assign stage_err = stage_seen | seen_err;

endmodule
