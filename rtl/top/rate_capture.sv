module rate_capture #(
  parameter int RATE_GATE_LOG2 = 16
) (
  input  logic              clk,
  input  logic [2:0]        rst,
  input  logic [2:0][1:0]   slip_toggle_copies,
  input  logic [2:0]        boundary_copies,
  input  logic              restart,
  input  logic              los_async,
  output logic [17:0]       rate,
  output logic              rate_valid,
  output logic [2:0][17:0]  rate_copies,
  output logic [2:0]        valid_copies,
  output logic              los,
  output logic              tmr_err
);

  localparam logic [17:0] RATE_NOMINAL = 18'(3 << RATE_GATE_LOG2);

  // slip toggles into core
  logic [1:0] toggles, toggles_last, changed;
  logic [9:0] slips, slips_last, slips_gained;
  logic sync_err, toggle_err, count_err;

  tmr_sync #(.W(2)) toggle_sync (
    .clk(clk), .rst(rst), .async_in(slip_toggle_copies), .q(toggles), .err(sync_err)
  );

  /* verilator lint_off PINCONNECTEMPTY */

  tmr_reg #(.W(2)) toggle_reg (
    .clk(clk), .rst(rst), .en(1'b1), .d(toggles), .q(toggles_last), .copies(), .err(toggle_err)
  );

  // slip count
  // An early change counts up and a late change down. Both in one cycle leave the count
  // alone, which only a receiver reset can cause.
  assign changed = toggles ^ toggles_last;

  tmr_reg #(.W(10)) count_reg (
    .clk(clk), .rst(rst), .en(changed[1] ^ changed[0]), .d(changed[1] ? slips + 10'd1 : slips - 10'd1),
    .q(slips), .copies(), .err(count_err)
  );

  // gate boundary, one cycle after the gate index changed
  logic boundary;

  tmr_majority #(.W(1)) boundary_vote (
    .a(boundary_copies[0]), .b(boundary_copies[1]), .c(boundary_copies[2]), .y(boundary)
  );

  // rate over the last gate
  // The first boundary after a reset or a store restart only records the count, because a
  // receiver reset clears its toggles and a core reset the count, and either can read as a slip.
  logic primed;
  logic last_err, primed_err, rate_err, valid_err;

  assign slips_gained = slips - slips_last;

  tmr_reg #(.W(10)) last_reg (
    .clk(clk), .rst(rst), .en(boundary), .d(slips), .q(slips_last), .copies(), .err(last_err)
  );

  tmr_reg #(.W(1)) primed_reg (
    .clk(clk), .rst(rst), .en(1'b1), .d(!restart && (primed || boundary)),
    .q(primed), .copies(), .err(primed_err)
  );

  // The rate register loads only at the end of a valid gate and starts at nominal, so it
  // always holds the last valid rate and the loop can use it whatever the valid flag.
  tmr_reg #(.W(18), .INIT(RATE_NOMINAL)) rate_reg (
    .clk(clk), .rst(rst), .en(boundary && primed && !restart),
    .d(RATE_NOMINAL + {{8{slips_gained[9]}}, slips_gained}),
    .q(rate), .copies(rate_copies), .err(rate_err)
  );

  logic [2:0][0:0] valid_bits;

  tmr_reg #(.W(1)) valid_reg (
    .clk(clk), .rst(rst), .en(1'b1), .d(!restart && (rate_valid || (boundary && primed))),
    .q(rate_valid), .copies(valid_bits), .err(valid_err)
  );

  for (genvar k = 0; k < 3; k++) begin : valid_out
    assign valid_copies[k] = valid_bits[k][0];
  end

  /* verilator lint_on PINCONNECTEMPTY */

  // loss of signal
  logic los_err;

  tmr_sync #(.W(1)) los_sync (
    .clk(clk), .rst(rst), .async_in({3{los_async}}), .q(los), .err(los_err)
  );

  assign tmr_err = sync_err | toggle_err | count_err | last_err | primed_err | rate_err
                 | valid_err | los_err;

endmodule
