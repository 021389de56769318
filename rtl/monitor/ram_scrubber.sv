module ram_scrubber #(
  parameter int INTERVAL = 32
) (
  input  logic        clk,
  input  logic [2:0]  rst,
  input  logic        monitor_slot,
  output logic        monitor_read,
  output logic        monitor_write,
  output logic [8:0]  monitor_address,
  output logic [38:0] monitor_wdata,
  input  logic [38:0] monitor_rdata,
  input  logic        monitor_clash,
  input  logic        trace_slot,
  output logic        trace_read,
  output logic        trace_write,
  output logic [9:0]  trace_address,
  output logic [38:0] trace_wdata,
  input  logic [38:0] trace_rdata,
  input  logic        trace_clash,
  output logic        monitor_sec,
  output logic        monitor_ded,
  output logic        trace_sec,
  output logic        trace_ded,
  output logic [31:0] error_word,
  output logic        tmr_err
);

  import ecc_pkg::ecc_encode;
  import ecc_pkg::ecc_syndrome;
  import ecc_pkg::ecc_correct;
  import ecc_pkg::ecc_single;
  import ecc_pkg::ecc_double;
  import monitor_pkg::CODE_RAM_ERROR;
  import monitor_pkg::MONITOR_RAM_ID;
  import monitor_pkg::TRACE_RAM_ID;

  localparam int TW = $clog2(INTERVAL);

  typedef enum logic [2:0] {IDLE, READ, WAIT, CAPTURE, DECODE, WRITE} state_t;

  logic [4:0] err;

  /* verilator lint_off PINCONNECTEMPTY */

  // pace
  logic [TW-1:0] timer;

  tmr_reg #(.W(TW)) timer_reg (
    .clk(clk), .rst(rst), .en(1'b1), .d(timer == TW'(INTERVAL - 1) ? '0 : timer + 1'b1), .q(timer),
    .copies(), .err(err[0])
  );

  // position in the walk, monitor words first
  logic       target, last, slot, clash, advance;
  logic [9:0] address;

  assign slot = target ? trace_slot : monitor_slot;
  assign clash = target ? trace_clash : monitor_clash;
  assign last = address == (target ? 10'h3FF : 10'h1FF);

  tmr_reg #(.W(11)) position_reg (
    .clk(clk), .rst(rst), .en(advance), .d({last ? !target : target, last ? 10'd0 : address + 10'd1}),
    .q({target, address}), .copies(), .err(err[1])
  );

  // word sequence
  logic [2:0] state_bits;
  state_t     state, state_next;
  logic       single, double, clash_seen, write_back;

  assign state = state_t'(state_bits);
  assign write_back = state == WRITE && slot && !clash_seen;

  always_comb begin
    state_next = state;
    advance = 1'b0;
    case (state)
      IDLE: if (timer == '0) state_next = READ;
      READ: if (slot) state_next = WAIT;
      WAIT: state_next = CAPTURE;
      CAPTURE: state_next = DECODE;
      DECODE:
        if (single || double) begin
          state_next = WRITE;
        end else begin
          state_next = IDLE;
          advance = 1'b1;
        end
      WRITE:
        if (slot) begin
          state_next = IDLE;
          advance = 1'b1;
        end
      default: state_next = IDLE;
    endcase
  end

  tmr_reg #(.W(3)) state_reg (
    .clk(clk), .rst(rst), .en(1'b1), .d(state_next), .q(state_bits), .copies(), .err(err[2])
  );

  // The owner reports each of its writes to the word under scrub. A report from any cycle
  // after the read cancels the write-back, because the owner's word is newer.
  tmr_reg #(.W(1)) clash_reg (
    .clk(clk), .rst(rst), .en(1'b1), .d(state == READ ? 1'b0 : clash_seen || clash), .q(clash_seen),
    .copies(), .err(err[3])
  );

  // decode
  // An uncorrectable word is written back with its data as read and check bits that give
  // syndrome 0x7F, which no single or double error can produce. Later passes skip such a
  // word, so it is counted and traced once until its owner rewrites it.
  localparam logic [6:0] REPORTED = 7'h7F;

  logic [38:0] word, rewrite;
  logic [6:0]  syndrome;

  assign single = ecc_single(syndrome);
  assign double = ecc_double(syndrome) && syndrome != REPORTED;

  always_ff @(posedge clk) begin
    if (state == CAPTURE) begin
      word <= target ? trace_rdata : monitor_rdata;
      syndrome <= ecc_syndrome(target ? trace_rdata : monitor_rdata);
    end
    if (state == DECODE) begin
      rewrite <= single ? ecc_encode(ecc_correct(word, syndrome))
                          : {word[38:32] ^ syndrome ^ REPORTED, word[31:0]};
      error_word <= {CODE_RAM_ERROR, target ? TRACE_RAM_ID : MONITOR_RAM_ID, 6'd0, address};
    end
  end

  tmr_reg #(.W(4)) flag_reg (
    .clk(clk), .rst(rst), .en(1'b1),
    .d({state == DECODE && !target && single, state == DECODE && !target && double,
        state == DECODE && target && single, state == DECODE && target && double}),
    .q({monitor_sec, monitor_ded, trace_sec, trace_ded}), .copies(), .err(err[4])
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // owner ports
  assign monitor_read = state == READ && !target && monitor_slot;
  assign trace_read = state == READ && target && trace_slot;
  assign monitor_write = write_back && !target;
  assign trace_write = write_back && target;
  assign monitor_address = address[8:0];
  assign trace_address = address;
  assign monitor_wdata = rewrite;
  assign trace_wdata = rewrite;

  always_ff @(posedge clk or posedge rst[0])
    if (rst[0])
      tmr_err <= 1'b0;
    else
      tmr_err <= |err;

endmodule
