module gearbox (
  input  logic             wclk,
  input  logic [2:0]       wrst,
  input  logic [159:0]     wdata,
  input  logic             wvalid,
  output logic             wready,
  output logic [2:0][1:0]  wready_copies,
  input  logic             rclk,
  input  logic [2:0]       rrst,
  output logic [4:0][3:0]  lane_bits,
  output logic             running,
  output logic             tmr_err_write,
  output logic             tmr_err_read,
  output logic             ecc_sec,
  output logic             ecc_ded
);

  import corvina_pkg::bin2gray;
  import corvina_pkg::gray2bin;
  import ecc_pkg::ecc_encode;
  import ecc_pkg::ecc_syndrome;
  import ecc_pkg::ecc_correct;

  // votes and raw copies are not needed on every register
  /* verilator lint_off PINCONNECTEMPTY */

  localparam int DEPTH = 4;
  localparam int ADDRESS_BITS = 2;
  localparam int POINTER_BITS = ADDRESS_BITS + 1;
  localparam logic [POINTER_BITS-1:0] START_LEVEL = POINTER_BITS'(2);

  // crossing reset
  logic [2:0] write_clear, read_clear, write_ok_copies;
  logic       write_ok, read_ok, crossing_write_err, crossing_read_err;

  xing_reset crossing (
    .aclk(wclk), .arst(wrst), .bclk(rclk), .brst(rrst),
    .a_clear(write_clear), .a_ready(write_ok), .a_ready_copies(write_ok_copies),
    .b_clear(read_clear), .b_ready(read_ok),
    .a_err(crossing_write_err), .b_err(crossing_read_err)
  );

  // pointers and their views across the crossing
  logic [POINTER_BITS-1:0]      write_gray, write_seen, read_seen;
  logic [2:0][POINTER_BITS-1:0] write_copies, read_copies;
  logic [2:0]                   running_copies;
  logic [POINTER_BITS-1:0]      write_count, read_count, write_seen_count, read_seen_count;
  logic [POINTER_BITS-1:0]      write_count_next, read_count_next;
  logic                         running_seen;
  logic [8:0]                   err;

  assign write_count = POINTER_BITS'(gray2bin(32'(write_gray)));
  assign write_count_next = write_count + 1'b1;
  assign read_count_next = read_count + 1'b1;
  assign read_seen_count = POINTER_BITS'(gray2bin(32'(read_seen)));

  // write side
  logic write, full;

  assign full = write_count - read_seen_count == POINTER_BITS'(DEPTH);
  assign write = wvalid & write_ok & ~full;

  tmr_reg #(.W(POINTER_BITS)) write_pointer (
    .clk(wclk), .rst(write_clear), .en(write),
    .d(POINTER_BITS'(bin2gray(32'(write_count_next)))),
    .q(write_gray), .copies(write_copies), .err(err[0])
  );

  tmr_sync #(.W(POINTER_BITS)) read_view (
    .clk(wclk), .rst(wrst), .async_in(read_copies), .q(read_seen), .err(err[1])
  );

  logic [2:0] running_seen_copies;

  tmr_sync #(.W(1)) running_view (
    .clk(wclk), .rst(wrst), .async_in(running_copies), .q(running_seen), .copies(running_seen_copies),
    .err(err[2])
  );

  // Entries are taken whenever the crossing is out of reset, so the read side
  // can reach its start level. wready only rises once the read side runs,
  // because the framer must not start a payload frame in a FIFO that may
  // still be discarded.
  assign wready = write_ok & running_seen;

  // both terms per copy, for consumers that vote them themselves
  for (genvar k = 0; k < 3; k++) begin : ready_copy
    assign wready_copies[k] = {write_ok_copies[k], running_seen_copies[k]};
  end

  // storage
  // The entries are flip-flops written on wclk and read through a multiplexer on
  // rclk. Distributed RAM would pack its read LUT with the rclk register into one
  // slice, whose clock is the RAM write clock, and no such slice can be placed.
  // Each lane word is stored as its own (39,32) codeword in its own array, so an
  // injected mask of 64 bits reaches every stored bit.
  logic [ADDRESS_BITS-1:0]  read_address;
  logic [4:0][38:0]         fetched, staged;
  logic [4:0][6:0]          staged_syndrome;

  for (genvar l = 0; l < 5; l++) begin : lane_store
    (* ram_style = "logic" *)
    logic [38:0] entries [DEPTH];
    logic [38:0] codeword, stored;

    assign codeword = ecc_encode(wdata[159 - 32 * l -: 32]);

`ifdef CORVINA_INJECT
    int unsigned inject_id;
    initial inject_id = ram_inject_pkg::enroll($sformatf("%m.entries"), DEPTH, 39);

    // injected errors land in the array between accesses
    always_ff @(posedge wclk) begin
      if (write)
        entries[write_count[ADDRESS_BITS-1:0]] <= codeword;
      if (ram_inject_pkg::pending && ram_inject_pkg::take(inject_id, write, int'(write_count[ADDRESS_BITS-1:0])))
        entries[ram_inject_pkg::target_address[ADDRESS_BITS-1:0]] <=
          ((write && write_count[ADDRESS_BITS-1:0]
                       == ram_inject_pkg::target_address[ADDRESS_BITS-1:0])
             ? codeword : entries[ram_inject_pkg::target_address[ADDRESS_BITS-1:0]])
          ^ ram_inject_pkg::target_mask[38:0];
    end
`else
    always_ff @(posedge wclk)
      if (write)
        entries[write_count[ADDRESS_BITS-1:0]] <= codeword;
`endif

    assign stored = entries[read_address];

    always_ff @(posedge rclk) begin
      fetched[l] <= stored;
      staged[l] <= fetched[l];
      staged_syndrome[l] <= ecc_syndrome(fetched[l]);
    end
  end

  // read side
  // Every decision is registered, so the read pointer enable and the fetch
  // strobe that reaches the lane flops come straight from flops. An entry
  // is fetched in the cycle that shows the last nibble of the one before.
  logic [POINTER_BITS-1:0] distance, level;
  logic [2:0]              phase, phase_next;
  logic                    read_ok_q, armed, fetch, drop, advanced, settled;
  logic                    begin_run, underflow, running_next;
  logic [2:0][8:0]         control_copies;

  tmr_sync #(.W(POINTER_BITS)) write_view (
    .clk(rclk), .rst(rrst), .async_in(write_copies), .q(write_seen), .err(err[3])
  );

  // The level is registered to keep the Gray decode and the subtraction out
  // of the decision paths. Taking off the advance that the register has not
  // seen yet makes it exact for the read pointer and one cycle late for the
  // write pointer, which only adds to the margin.
  tmr_reg #(.W(POINTER_BITS)) write_seen_reg (
    .clk(rclk), .rst(rrst), .en(1'b1), .d(POINTER_BITS'(gray2bin(32'(write_seen)))),
    .q(write_seen_count), .copies(), .err(err[6])
  );

  tmr_reg #(.W(POINTER_BITS)) distance_reg (
    .clk(rclk), .rst(rrst), .en(1'b1), .d(write_seen_count - read_count),
    .q(distance), .copies(), .err(err[7])
  );

  tmr_reg #(.W(POINTER_BITS)) read_counter (
    .clk(rclk), .rst(read_clear), .en(fetch | drop), .d(read_count_next),
    .q(read_count), .copies(), .err(err[8])
  );

  tmr_reg #(.W(POINTER_BITS)) read_pointer (
    .clk(rclk), .rst(read_clear), .en(fetch | drop),
    .d(POINTER_BITS'(bin2gray(32'(read_count_next)))),
    .q(), .copies(read_copies), .err(err[4])
  );
  /* verilator lint_on PINCONNECTEMPTY */

  assign level = distance - POINTER_BITS'(advanced);

  // The read address is a plain copy of the next read count, reloaded every
  // cycle, which keeps the voter out of the RAM read. Every fetch and every
  // start comes at least two cycles after the last change of the read count,
  // so the staging register already holds the entry and its syndrome when the
  // fetch takes it, and the lane latency is unchanged. The RAM is read two
  // cycles (13.3 ns) before the fetch, which the write-to-read bound must allow.
  always_ff @(posedge rclk)
    read_address <= fetch | drop ? read_count_next[ADDRESS_BITS-1:0] : read_count[ADDRESS_BITS-1:0];

  // Start only in the cycle after a new entry made the start level visible.
  // Older surplus entries are dropped first, one every other cycle because
  // the level shows a drop one cycle late. Every start therefore gives the
  // entries the same age, and the latency stays fixed.
  assign settled = read_ok_q & ~running & ~drop;
  assign begin_run = settled & armed & level == START_LEVEL;
  assign underflow = running & phase == 3'd6 & level == '0;
  assign running_next = read_ok_q & (begin_run | (running & ~underflow));
  assign phase_next = fetch ? 3'd0 : running ? phase + 3'd1 : 3'd7;

  // read_ok is taken one cycle late to keep the crossing reset logic out of
  // the decision paths. The clear that follows a falling read_ok comes
  // several cycles later, after a handshake through both synchronizers.
  tmr_reg #(.W(9), .INIT(9'b000000111)) control (
    .clk(rclk), .rst(rrst), .en(1'b1),
    .d({read_ok,
        running_next,
        settled & level < START_LEVEL,
        begin_run | (read_ok_q & running & phase == 3'd6 & level != '0),
        settled & ~begin_run & level >= START_LEVEL,
        fetch | drop,
        phase_next}),
    .q({read_ok_q, running, armed, fetch, drop, advanced, phase}),
    .copies(control_copies), .err(err[5])
  );

  logic [2:0][0:0] running_state, running_published;

  for (genvar k = 0; k < 3; k++) begin : running_copy
    assign running_state[k] = control_copies[k][7];
    assign running_copies[k] = running_published[k][0];
  end

  // the running level leaves through a stage of its own, one cycle later
  tmr_export #(.W(1)) running_export (.clk(rclk), .rst(rrst), .d(running_state), .q(running_published));

  // lane shift registers
  // Cleared asynchronously by the voted tx reset so that the lanes send zeros
  // from the first moment of a reset. Each lane votes the fetch and running
  // copies itself, so the voter sits next to the 32 flops it steers.
  logic       lane_reset;
  logic [4:0] sec_class, ded_class, sec_flags, ded_flags;

  assign lane_reset = (rrst[0] & rrst[1]) | (rrst[0] & rrst[2]) | (rrst[1] & rrst[2]);

  for (genvar l = 0; l < 5; l++) begin : lane
    logic        lane_fetch, lane_running;
    logic [31:0] serial;

    /* verilator lint_off PINCONNECTEMPTY */
    tmr_vote #(.W(2)) voter (
      .a({control_copies[0][7], control_copies[0][5]}),
      .b({control_copies[1][7], control_copies[1][5]}),
      .c({control_copies[2][7], control_copies[2][5]}),
      .y({lane_running, lane_fetch}), .err()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    always_ff @(posedge rclk or posedge lane_reset)
      if (lane_reset)
        serial <= '0;
      else if (lane_fetch)
        serial <= ecc_correct(staged[l], staged_syndrome[l]);
      else if (lane_running)
        serial <= {serial[27:0], 4'h0};
      else
        serial <= '0;

    assign lane_bits[l] = serial[31:28];
  end

  // code flags
  // The syndrome of an entry is classified in two registered steps, a weight count and then
  // the decision, because the whole function of seven bits takes too many levels for one tx
  // cycle. The flags are loaded at phase 2, while the staging register still holds the entry
  // fetched at phase 7, and they then leave one per cycle, lane 0 first, so every flagged word gives
  // its own pulse before the next load.
  logic [4:0][2:0] weight_low;
  logic [4:0][1:0] weight_high;
  logic [4:0]      unused_column;

  for (genvar l = 0; l < 5; l++) begin : weigh
    logic [6:0] syndrome;

    assign syndrome = staged_syndrome[l];

    always_ff @(posedge rclk) begin
      weight_low[l] <= 3'($countones(syndrome[3:0]));
      weight_high[l] <= 2'($countones(syndrome[6:4]));
      unused_column[l] <= syndrome == 7'h07 || syndrome == 7'h38 || syndrome == 7'h49;
    end
  end

  logic [4:0][2:0] weight;
  logic [4:0]      correctable;

  always_comb
    for (int l = 0; l < 5; l++) begin
      weight[l] = weight_low[l] + 3'(weight_high[l]);
      correctable[l] = weight[l] == 3'd1 || (weight[l] == 3'd3 && !unused_column[l]);
    end

  always_ff @(posedge rclk)
    for (int l = 0; l < 5; l++) begin
      sec_class[4 - l] <= correctable[l];
      ded_class[4 - l] <= weight[l] != 3'd0 && !correctable[l];
    end

  always_ff @(posedge rclk or posedge lane_reset)
    if (lane_reset) begin
      sec_flags <= '0;
      ded_flags <= '0;
    end else if (phase == 3'd2) begin
      sec_flags <= sec_class;
      ded_flags <= ded_class;
    end else begin
      sec_flags <= {sec_flags[3:0], 1'b0};
      ded_flags <= {ded_flags[3:0], 1'b0};
    end

  assign ecc_sec = sec_flags[4];
  assign ecc_ded = ded_flags[4];

  // status
  // Pointer errors count only while the crossing runs. Before the first clear
  // the pointers hold their power-up value, which simulation shows as unknown.
  logic write_err, read_err;

  always_ff @(posedge wclk or posedge wrst[0])
    if (wrst[0])
      write_err <= 1'b0;
    else
      write_err <= write_ok & |err[2:0];

  always_ff @(posedge rclk or posedge rrst[0])
    if (rrst[0])
      read_err <= 1'b0;
    else
      read_err <= err[5] | (read_ok & |{err[8:6], err[4:3]});

  assign tmr_err_write = write_err | crossing_write_err;
  assign tmr_err_read = read_err | crossing_read_err;

endmodule
