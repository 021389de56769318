module host_xing #(
  parameter int TIMEOUT = 128
) (
  input  logic        clk_reg,
  input  logic [2:0]  rst_reg,
  input  logic        req,
  input  logic        req_write,
  input  logic [14:0] req_addr,
  input  logic [31:0] req_wdata,
  output logic        busy,
  output logic        ack,
  output logic        ack_valid,
  output logic [31:0] ack_rdata,

  input  logic        clk_core,
  input  logic [2:0]  rst_core,
  output logic        bus_req,
  output logic        bus_write,
  output logic [14:0] bus_addr,
  output logic [31:0] bus_wdata,
  input  logic        bus_ack,
  input  logic [31:0] bus_rdata,

  output logic        reg_err,
  output logic        core_err
);

  localparam int TIMER_W = $clog2(TIMEOUT);

  /* verilator lint_off PINCONNECTEMPTY */

  // reg side
  typedef struct packed {
    logic               request;
    logic               waiting;
    logic               settle;
    logic               ack;
    logic [TIMER_W-1:0] timer;
  } reg_state_t;

  reg_state_t state, state_next;
  logic [2:0][$bits(reg_state_t)-1:0] state_copies;
  logic [2:0][0:0] request_copies, answer_copies;
  logic answer_view, accept, answered, expired;
  logic state_err, answer_err;

  // After a time-out the toggles stay apart until core answers or leaves its reset, and
  // requests are refused until then.
  assign busy = state.waiting | state.settle | (state.request != answer_view);
  assign accept = req & ~busy;
  assign answered = state.waiting && state.request == answer_view;
  assign expired = state.waiting && !answered && state.timer == TIMER_W'(TIMEOUT - 1);

  always_comb begin
    state_next = state;
    state_next.settle = answered;
    state_next.ack = state.settle | expired;

    if (accept) begin
      state_next.request = ~state.request;
      state_next.waiting = 1'b1;
      state_next.timer = '0;
    end else if (answered || expired) begin
      state_next.waiting = 1'b0;
    end else if (state.waiting) begin
      state_next.timer = state.timer + 1'b1;
    end
  end

  tmr_reg #(.W($bits(reg_state_t))) reg_state (
    .clk(clk_reg), .rst(rst_reg), .en(1'b1), .d(state_next),
    .q(state), .copies(state_copies), .err(state_err)
  );

  for (genvar k = 0; k < 3; k++) begin : request_out
    assign request_copies[k] = state_copies[k][$bits(reg_state_t)-1];
  end

  tmr_sync #(.W(1)) answer_sync (
    .clk(clk_reg), .rst(rst_reg), .async_in(answer_copies), .q(answer_view), .err(answer_err)
  );

  // request and answer words are held for one transfer, so they are plain registers
  // The words keep their names through synthesis, because the crossing check finds the held
  // crossings by them.
  (* keep *) logic [47:0] request_word;
  (* keep *) logic [32:0] answer_word, reply;

  always_ff @(posedge clk_reg or posedge rst_reg[0])
    if (rst_reg[0])
      request_word <= '0;
    else if (accept)
      request_word <= {req_write, req_addr, req_wdata};

  always_ff @(posedge clk_reg or posedge rst_reg[0])
    if (rst_reg[0])
      reply <= '0;
    else if (state.settle)
      reply <= answer_word;
    else if (expired)
      reply <= '0;

  assign ack = state.ack;
  assign {ack_valid, ack_rdata} = reply;
  assign reg_err = state_err | answer_err;

  // core side
  // For three cycles after a core reset the answer follows the request, so a request made
  // before or during the reset is dropped rather than replayed.
  logic request_view, answer, go, issue, pending;
  logic [2:0] warm;
  logic [2:0][6:0] core_copies;
  logic view_err, core_state_err;
  logic answer_next, go_next, pending_next;

  tmr_sync #(.W(1)) request_sync (
    .clk(clk_core), .rst(rst_core), .async_in(request_copies), .q(request_view), .err(view_err)
  );

  assign go_next = warm[2] && !go && !pending && request_view != answer;
  assign pending_next = go | (pending & ~bus_ack);
  assign answer_next = warm[2] ? answer ^ (pending & bus_ack) : request_view;

  tmr_reg #(.W(7)) core_state (
    .clk(clk_core), .rst(rst_core), .en(1'b1),
    .d({warm[1:0], 1'b1, answer_next, go_next, go, pending_next}),
    .q({warm, answer, go, issue, pending}), .copies(core_copies), .err(core_state_err)
  );

  for (genvar k = 0; k < 3; k++) begin : answer_out
    assign answer_copies[k] = core_copies[k][3];
  end

  (* keep *) logic [47:0] bus_word;

  always_ff @(posedge clk_core or posedge rst_core[0])
    if (rst_core[0])
      bus_word <= '0;
    else if (go)
      bus_word <= request_word;

  // valid is cleared by a core reset, so an answer that only realigns the toggles reads not ready
  always_ff @(posedge clk_core or posedge rst_core[0])
    if (rst_core[0])
      answer_word <= '0;
    else if (pending && bus_ack)
      answer_word <= {1'b1, bus_rdata};

  /* verilator lint_on PINCONNECTEMPTY */

  assign bus_req = issue;
  assign {bus_write, bus_addr, bus_wdata} = bus_word;
  assign core_err = view_err | core_state_err;

endmodule
