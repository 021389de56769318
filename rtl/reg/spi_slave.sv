module spi_slave (
  input  logic        clk,
  input  logic [2:0]  rst,
  input  logic        sclk,
  input  logic        cs_n,
  input  logic        mosi,
  output logic        miso,

  output logic        req,
  output logic        req_write,
  output logic [14:0] req_addr,
  output logic [31:0] req_wdata,
  input  logic        local_ready,
  input  logic        remote_ready,
  input  logic        ack,
  input  logic        ack_valid,
  input  logic [31:0] ack_rdata,

  output logic        tmr_err
);

  localparam logic [7:0] STATUS_VALID = 8'hA5;
  localparam logic [5:0] COMMAND_BITS = 6'd16;
  localparam logic [5:0] DATA_START = 6'd24;
  localparam logic [5:0] TRANSACTION_BITS = 6'd56;

  /* verilator lint_off PINCONNECTEMPTY */

  // pins into reg
  logic sclk_view, cs_n_view, mosi_view, pin_err;

  tmr_sync #(.W(3)) pin_sync (
    .clk(clk), .rst(rst), .async_in({3{{sclk, cs_n, mosi}}}),
    .q({sclk_view, cs_n_view, mosi_view}), .err(pin_err)
  );

  // transaction state
  typedef struct packed {
    logic       sclk_last;
    logic       cs_n_last;
    logic       active;
    logic [5:0] count;
    logic       step;
    logic       read_ok;
    logic       waiting;
    logic       answered;
    logic       req;
    logic       miso;
  } slave_t;

  slave_t state, state_next;
  logic state_err;

  // The shift registers, the command and the answer travel with one transaction, so they are
  // plain registers. An upset in them corrupts that transaction only.
  logic [31:0] shift_in, shift_out;
  logic [15:0] command;

  logic start, finish, rise, load_data, accept_now, accept_end;

  // A transaction starts only on a fall of cs_n. The last level resets to low, so a transaction
  // that is already under way when the reset ends is ignored until cs_n has been high.
  assign start = state.cs_n_last && !cs_n_view && !state.active;
  assign finish = cs_n_view && state.active;
  assign rise = state.active && !cs_n_view && sclk_view && !state.sclk_last;
  assign load_data = state.step && state.count == DATA_START;

  // the command is complete in shift_in on the step after the sixteenth edge
  assign accept_now = shift_in[14:12] == 3'd0 ? local_ready : remote_ready;
  assign accept_end = command[14:12] == 3'd0 ? local_ready : remote_ready;

  always_comb begin
    state_next = state;
    state_next.sclk_last = sclk_view;
    state_next.cs_n_last = cs_n_view;
    state_next.step = rise;
    state_next.req = 1'b0;

    // an answer in the cycle that loads the data word is too late and is dropped
    if (state.waiting && ack && !load_data) begin
      state_next.waiting = 1'b0;
      state_next.answered = ack_valid;
    end

    if (start) begin
      state_next.active = 1'b1;
      state_next.count = '0;
      state_next.read_ok = 1'b0;
      state_next.waiting = 1'b0;
      state_next.answered = 1'b0;
      state_next.miso = 1'b0;
    end else if (finish) begin
      state_next.active = 1'b0;
      state_next.waiting = 1'b0;
      state_next.miso = 1'b0;
      state_next.req = state.count == TRANSACTION_BITS && command[15] && accept_end;
    end else if (rise) begin
      state_next.count = state.count + {5'd0, state.count != 6'd63};
    end else if (state.step) begin
      if (state.count == COMMAND_BITS) begin
        state_next.read_ok = !shift_in[15] && accept_now;
        state_next.req = !shift_in[15] && accept_now;
        state_next.waiting = !shift_in[15] && accept_now;
        state_next.miso = !shift_in[15] && accept_now && STATUS_VALID[7];
      end else if (state.count > COMMAND_BITS && state.count < DATA_START) begin
        state_next.miso = state.read_ok && STATUS_VALID[3'(DATA_START - 6'd1 - state.count)];
      end else if (load_data) begin
        state_next.waiting = 1'b0;
        state_next.miso = state.answered && shift_out[31];
      end else if (state.count > DATA_START && state.count < TRANSACTION_BITS) begin
        state_next.miso = shift_out[31];
      end else begin
        state_next.miso = 1'b0;
      end
    end
  end

  tmr_reg #(.W($bits(slave_t))) slave_state (
    .clk(clk), .rst(rst), .en(1'b1), .d(state_next),
    .q(state), .copies(), .err(state_err)
  );

  // data path
  always_ff @(posedge clk or posedge rst[0])
    if (rst[0]) begin
      shift_in <= '0;
      command <= '0;
      shift_out <= '0;
    end else begin
      if (rise)
        shift_in <= {shift_in[30:0], mosi_view};

      if (state.step && state.count == COMMAND_BITS)
        command <= shift_in[15:0];

      if (load_data && !state.answered)
        shift_out <= '0;
      else if (state.step && state.count >= DATA_START && state.count < TRANSACTION_BITS)
        shift_out <= {shift_out[30:0], 1'b0};
      else if (state.waiting && ack)
        shift_out <= ack_rdata;
    end

  /* verilator lint_on PINCONNECTEMPTY */

  // miso is low whenever cs_n is high, without waiting for the synchronizers
  assign miso = state.miso & ~cs_n;

  assign req = state.req;
  assign req_write = command[15];
  assign req_addr = command[14:0];
  assign req_wdata = shift_in;
  assign tmr_err = pin_err | state_err;

endmodule
