module pulse_xing #(
  parameter int W = 0
) (
  input  logic                       src_clk,
  input  logic [2:0]                 src_rst,
  input  logic                       src_pulse,
  input  logic [(W > 0 ? W : 1)-1:0] src_data,
  input  logic                       dst_clk,
  input  logic [2:0]                 dst_rst,
  output logic                       dst_pulse,
  output logic [(W > 0 ? W : 1)-1:0] dst_data,
  output logic                       src_err,
  output logic                       dst_err
);

  localparam int DW = W > 0 ? W : 1;

  /* verilator lint_off PINCONNECTEMPTY */

  // source toggle and payload
  logic toggle, toggle_err;
  logic [2:0][0:0] toggle_copies;

  tmr_reg #(.W(1)) source_toggle (
    .clk(src_clk), .rst(src_rst), .en(src_pulse), .d(~toggle),
    .q(toggle), .copies(toggle_copies), .err(toggle_err)
  );

  // the payload travels with one event, so an upset in it corrupts that event only
  // Both payload registers keep their names for the crossing check.
  (* keep *) logic [DW-1:0] payload;

  always_ff @(posedge src_clk or posedge src_rst[0])
    if (src_rst[0])
      payload <= '0;
    else if (src_pulse)
      payload <= src_data;

  // toggle into the destination
  logic synced, sync_err;

  tmr_sync #(.W(1)) toggle_view (
    .clk(dst_clk), .rst(dst_rst), .async_in(toggle_copies), .q(synced), .err(sync_err)
  );

  // After a destination reset the view is reloaded for three cycles without a pulse, because the
  // synchronizers restart from zero and would otherwise report a toggle left at one as an event.
  logic [2:0] warm;
  logic seen, changed, pulse_next;
  logic state_err, pulse_err;

  assign changed = synced != seen;
  assign pulse_next = changed & warm[2];

  tmr_reg #(.W(4)) view_state (
    .clk(dst_clk), .rst(dst_rst), .en(1'b1), .d({warm[1:0], 1'b1, synced}),
    .q({warm, seen}), .copies(), .err(state_err)
  );

  tmr_reg #(.W(1)) pulse_reg (
    .clk(dst_clk), .rst(dst_rst), .en(1'b1), .d(pulse_next),
    .q(dst_pulse), .copies(), .err(pulse_err)
  );

  // the payload has been stable for at least two destination cycles when the view changes
  (* keep *) logic [DW-1:0] captured;

  always_ff @(posedge dst_clk or posedge dst_rst[0])
    if (dst_rst[0])
      captured <= '0;
    else if (pulse_next)
      captured <= payload;

  assign dst_data = captured;

  /* verilator lint_on PINCONNECTEMPTY */

  // each flag belongs to one domain, so the alarm path never samples across a crossing
  assign src_err = toggle_err;
  assign dst_err = sync_err | state_err | pulse_err;

`ifndef SYNTHESIS
  // spacing check: a second pulse before the first has been taken would be merged or lost
  realtime src_period, dst_period, src_edge, dst_edge, last_pulse;

  always @(posedge dst_clk) begin
    if (dst_edge > 0.0) dst_period <= $realtime - dst_edge;
    dst_edge <= $realtime;
  end

  always @(posedge src_clk) begin
    if (src_edge > 0.0) src_period <= $realtime - src_edge;
    src_edge <= $realtime;
    if (src_pulse) begin
      if (last_pulse > 0.0 && $realtime - last_pulse < 4.0 * dst_period + 2.0 * src_period)
        $error("%m: source pulses %0.3f ns apart, at least %0.3f ns needed", $realtime - last_pulse,
               4.0 * dst_period + 2.0 * src_period);
      last_pulse <= $realtime;
    end
  end
`endif

endmodule
