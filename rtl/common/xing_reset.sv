module xing_reset (
  input  logic       aclk,
  input  logic [2:0] arst,
  input  logic       bclk,
  input  logic [2:0] brst,
  output logic [2:0] a_clear,
  output logic       a_ready,
  output logic [2:0] a_ready_copies,
  output logic [2:0] b_clear,
  output logic       b_ready,
  output logic       a_err,
  output logic       b_err
);

  // side a sequences the reset and side b follows. Both state vectors are one-hot, so every
  // level that crosses is a flop output and never glitches.
  localparam logic [4:0] A_STOP = 5'b00001, A_CLEAR = 5'b00010, A_RELEASE = 5'b00100,
                         A_SETTLE = 5'b01000, A_RUN = 5'b10000;
  localparam logic [3:0] B_REQUEST = 4'b0001, B_CLEARING = 4'b0010, B_WAIT = 4'b0100,
                         B_RUN = 4'b1000;

  // side a state
  logic [4:0]      a_state, a_state_next;
  logic [2:0]      dwell, dwell_next;
  logic [2:0][7:0] a_copies;
  logic            a_state_err;

  // side b as seen from a: request, clearing, running
  logic [2:0][2:0] b_levels;
  logic            b_request, b_clearing, b_running;
  logic            b_levels_err;

  // side a as seen from b: clear, run
  logic [2:0][1:0] a_levels;
  logic            a_clearing, a_running;
  logic            a_levels_err;

  // side b state
  logic [3:0]      b_state, b_state_next;
  logic [2:0][3:0] b_copies;
  logic            b_state_err;

  // the synchronized view of b reads zero straight after a reset of a, which would look like a
  // stopped partner, so side a dwells in stop until the view has been reloaded. Every state
  // names its successor, which clears a vector with no bit or several bits set within a cycle.
  assign a_state_next = a_state[0] ? ((dwell[2] && !b_running && !b_clearing) ? A_CLEAR : A_STOP)
                      : a_state[1] ? (b_clearing ? A_RELEASE : A_CLEAR)
                      : a_state[2] ? (b_clearing ? A_RELEASE : A_SETTLE)
                      : a_state[3] ? (b_request ? A_STOP : dwell[2] ? A_RUN : A_SETTLE)
                      : a_state[4] ? (b_request ? A_STOP : A_RUN)
                      : A_STOP;

  // dwell is a thermometer count of the cycles spent in stop or settle. Settle is entered from
  // release, where the count is clear, and only a reset of a needs the count in stop.
  assign dwell_next = (a_state[0] || a_state[3]) ? {dwell[1:0], 1'b1} : 3'b000;

  tmr_reg #(.W(8), .INIT({3'b000, A_STOP})) a_sequencer (
    .clk(aclk), .rst(arst), .en(1'b1),
    .d({dwell_next, a_state_next}), .q({dwell, a_state}),
    .copies(a_copies), .err(a_state_err)
  );

  for (genvar k = 0; k < 3; k++) begin : a_out
    assign a_clear[k] = |(a_copies[k][4:0] & A_CLEAR);
    assign a_ready_copies[k] = |(a_copies[k][4:0] & A_RUN);
    assign a_levels[k] = {|(a_copies[k][4:0] & A_RUN), a_clear[k]};
    assign b_clear[k] = |(b_copies[k] & B_CLEARING);
    assign b_levels[k] = {|(b_copies[k] & B_RUN), b_clear[k], |(b_copies[k] & B_REQUEST)};
  end

  // Each side's levels are registered once per copy before the far synchronizer, so the
  // clear level that resets a side's pointer copies has no sink in the other domain. The stages
  // reset to the levels of their side's reset state.
  logic [2:0][2:0] b_levels_exported;
  logic [2:0][1:0] a_levels_exported;

  tmr_export #(.W(3), .INIT(3'b001)) b_export (.clk(bclk), .rst(brst), .d(b_levels), .q(b_levels_exported));
  tmr_export #(.W(2)) a_export (.clk(aclk), .rst(arst), .d(a_levels), .q(a_levels_exported));

  tmr_sync #(.W(3)) b_view (
    .clk(aclk), .rst(arst), .async_in(b_levels_exported),
    .q({b_running, b_clearing, b_request}), .err(b_levels_err)
  );

  // a_ready is the bare run state, which keeps the synchronizer vote off the paths it gates.
  // Side a therefore stops a cycle after it sees a reset of b, and a transfer made in that cycle
  // is discarded when the pointers are cleared.
  assign a_ready = |(a_state & A_RUN);

  // side b follower
  tmr_sync #(.W(2)) a_view (
    .clk(bclk), .rst(brst), .async_in(a_levels_exported),
    .q({a_running, a_clearing}), .err(a_levels_err)
  );

  assign b_state_next = b_state[0] ? (a_clearing ? B_CLEARING : B_REQUEST)
                      : b_state[1] ? (a_clearing ? B_CLEARING : B_WAIT)
                      : b_state[2] ? (a_clearing ? B_CLEARING : a_running ? B_RUN : B_WAIT)
                      : b_state[3] ? (a_running ? B_RUN : B_WAIT)
                      : B_REQUEST;

  tmr_reg #(.W(4), .INIT(B_REQUEST)) b_follower (
    .clk(bclk), .rst(brst), .en(1'b1), .d(b_state_next), .q(b_state),
    .copies(b_copies), .err(b_state_err)
  );

  assign b_ready = |(b_state & B_RUN) && a_running;

  assign a_err = a_state_err | b_levels_err;
  assign b_err = a_levels_err | b_state_err;

endmodule
