module container_mux #(
  parameter int CONT_WORDS = 400,
  parameter int CONT_INDEX = 0
) (
  input  logic             clk,
  input  logic [2:0]       rst,
  output logic [3:0]       rd_en,
  input  logic [3:0][31:0] rd_data,
  input  logic [3:0]       rd_valid,
  input  logic [3:0]       empty,
  input  logic [3:0]       los,
  output logic             frame_start,
  input  logic [3:0][8:0]  cm_next,
  input  logic [3:0][2:0]  frac_next,
  input  logic [3:0]       loop_done,
  output logic             word_ready,
  input  logic             word_pop,
  output logic [31:0]      word,
  output logic             underrun,
  output logic             tmr_err,
  output logic             ecc_sec,
  output logic             ecc_ded
);

  import corvina_pkg::CONT_OH;
  import corvina_pkg::CONT_CAS;
  import corvina_pkg::STORE_RD_LAT;
  import corvina_pkg::jc16;
  import ecc_pkg::ecc_encode;
  import ecc_pkg::ecc_syndrome;
  import ecc_pkg::ecc_correct;
  import ecc_pkg::ecc_single;
  import ecc_pkg::ecc_double;

  localparam int POSITIONS = (CONT_WORDS - CONT_OH) / 4;
  localparam int IW = $clog2(CONT_WORDS);
  localparam logic [IW-1:0] LAST_WORD = IW'(CONT_WORDS - 1);
  localparam logic [8:0] CM_MAX = 9'(POSITIONS);

  // The walker runs ahead of the framer by up to DEPTH words, which covers the wait for the
  // tributary loops at the first JC word.
  localparam int DEPTH = 16;
  localparam int PW = $clog2(DEPTH) + 1;

  logic [14:0] err;

  /* verilator lint_off PINCONNECTEMPTY */

  // walker position
  logic [IW-1:0] index;
  logic [11:0]   count;
  logic          go, room, caw_word, jc_wait, payload_word;
  logic [3:0]    done_seen;
  logic [PW-1:0] reserved;

  assign room = reserved < PW'(DEPTH);
  assign caw_word = index == '0;
  assign jc_wait = index == IW'(1) && !(&done_seen);
  assign payload_word = index >= IW'(CONT_OH);
  assign go = room && !jc_wait;

  tmr_reg #(.W(IW)) index_reg (
    .clk(clk), .rst(rst), .en(go), .d(index == LAST_WORD ? '0 : index + 1'b1),
    .q(index), .copies(), .err(err[0])
  );

  tmr_reg #(.W(12)) count_reg (
    .clk(clk), .rst(rst), .en(go && caw_word), .d(count + 12'd1),
    .q(count), .copies(), .err(err[1])
  );

  // The loop results are registered on arrival, because the tributary loops sit next to
  // their multipliers, far from the multiplexer, and the clamp and JC encode follow.
  logic [3:0][8:0] cm_in;
  logic [3:0][2:0] frac_in;
  logic [3:0]      done_in;

  tmr_reg #(.W(52)) loop_in_reg (
    .clk(clk), .rst(rst), .en(1'b1), .d({cm_next, frac_next, loop_done}),
    .q({cm_in, frac_in, done_in}), .copies(), .err(err[12])
  );

  // loop commits since this frame's start
  tmr_reg #(.W(4)) done_reg (
    .clk(clk), .rst(rst), .en(1'b1), .d((go && caw_word ? 4'h0 : done_seen) | done_in),
    .q(done_seen), .copies(), .err(err[2])
  );

  // announced counts
  // Each count is taken when its loop commits and clamped to the slot, and the JC words and the
  // next frame's payload both use this copy.
  logic [3:0][15:0] next_jc, next_jc_d;

  for (genvar s = 0; s < 4; s++) begin : capture
    assign next_jc_d[s] = done_in[s]
      ? jc16(cm_in[s] > CM_MAX ? CM_MAX : cm_in[s], frac_in[s]) : next_jc[s];
  end

  tmr_reg #(.W(64)) next_reg (
    .clk(clk), .rst(rst), .en(|done_in), .d(next_jc_d),
    .q(next_jc), .copies(), .err(err[3])
  );

  // counts of the current frame, with the gap to the slot size for the wrap test
  logic [3:0][8:0] cm, gap, cm_d, gap_d;

  for (genvar s = 0; s < 4; s++) begin : counts
    assign cm_d[s] = next_jc[s][15:7];
    assign gap_d[s] = CM_MAX - next_jc[s][15:7];
  end

  tmr_reg #(.W(72)) count_cm_reg (
    .clk(clk), .rst(rst), .en(go && caw_word), .d({cm_d, gap_d}),
    .q({cm, gap}), .copies(), .err(err[4])
  );

  // wrap thresholds of the frame: after a wrap the next test is acc >= 2 gap, otherwise
  // acc >= gap - cm, which is always true when cm reaches the gap
  logic [3:0][9:0] twice_gap, twice_gap_d;
  logic [3:0][8:0] low, low_d;

  for (genvar s = 0; s < 4; s++) begin : thresholds
    assign twice_gap_d[s] = {gap_d[s], 1'b0};
    assign low_d[s] = gap_d[s] > cm_d[s] ? gap_d[s] - cm_d[s] : '0;
  end

  tmr_reg #(.W(76)) threshold_reg (
    .clk(clk), .rst(rst), .en(go && caw_word), .d({twice_gap_d, low_d}),
    .q({twice_gap, low}), .copies(), .err(err[14])
  );

  // sigma-delta per slot
  logic [3:0][8:0] acc, acc_d;
  logic [3:0]      wrap;
  logic [1:0]      slot;
  logic            data, fetch, starve;

  assign slot = index[1:0];

  // The wrap test is kept in a register of its own (acc >= gap at every edge), so the store
  // read enables do not wait for the comparator. A read enable does not look at the store's
  // empty flag, which the store applies itself, so no path runs from a store through the
  // multiplexer and back.
  logic [3:0] wrap_d;

  for (genvar s = 0; s < 4; s++) begin : slots
    assign acc_d[s] = caw_word ? '0
                    : slot != 2'(s) ? acc[s]
                    : wrap[s] ? acc[s] - gap[s]
                    : acc[s] + cm[s];
    assign wrap_d[s] = caw_word ? gap_d[s] == '0
                     : slot != 2'(s) ? wrap[s]
                     : wrap[s] ? {1'b0, acc[s]} >= twice_gap[s]
                     : acc[s] >= low[s];
    assign rd_en[s] = go && data && slot == 2'(s);
  end

  tmr_reg #(.W(36)) acc_reg (
    .clk(clk), .rst(rst), .en(go && (caw_word || payload_word)), .d(acc_d),
    .q(acc), .copies(), .err(err[5])
  );

  tmr_reg #(.W(4), .INIT(4'hF)) wrap_reg (
    .clk(clk), .rst(rst), .en(go && (caw_word || payload_word)), .d(wrap_d),
    .q(wrap), .copies(), .err(err[13])
  );

`ifndef SYNTHESIS
  /* verilator lint_off SYNCASYNCNET */
  always_ff @(posedge clk)
    for (int s = 0; s < 4; s++)
      if (!rst[0] && wrap[s] != (acc[s] >= gap[s]))
        $fatal(1, "%m: wrap register of slot %0d disagrees with its accumulator", s);
  /* verilator lint_on SYNCASYNCNET */
`endif

  assign data = payload_word && wrap[slot];
  assign fetch = data && !empty[slot];
  assign starve = data && empty[slot];

  // word content
  logic [31:0] value;

  assign value = caw_word ? {CONT_CAS, 4'(CONT_INDEX), count}
               : index < IW'(7) ? (index[0] ? {next_jc[0], next_jc[1]} : {next_jc[2], next_jc[3]})
               : index == IW'(7) ? {los, 28'h000_0000}
               : '0;

  // Every word takes the store latency, so words reach the buffer in walk order.
  logic [STORE_RD_LAT-1:0]        issued;
  logic [STORE_RD_LAT-1:0][31:0]  pipe_value;
  logic [STORE_RD_LAT-1:0][1:0]   pipe_slot;
  logic [STORE_RD_LAT-1:0]        pipe_fetch;

  tmr_reg #(.W(STORE_RD_LAT)) issued_reg (
    .clk(clk), .rst(rst), .en(1'b1), .d({issued[STORE_RD_LAT-2:0], go}),
    .q(issued), .copies(), .err(err[6])
  );

  always_ff @(posedge clk) begin
    pipe_value <= {pipe_value[STORE_RD_LAT-2:0], value};
    pipe_slot <= {pipe_slot[STORE_RD_LAT-2:0], slot};
    pipe_fetch <= {pipe_fetch[STORE_RD_LAT-2:0], go && fetch};
  end

  // prefetch buffer
  logic [38:0]   buffer [DEPTH];
  logic [31:0]   arrival;
  logic [38:0]   codeword, stored;
  logic [6:0]    syndrome;
  logic [PW-1:0] write_ptr, read_ptr;
  logic [PW-2:0] read_address;
  logic          pop, arrive, buffered, load;

  assign arrive = issued[STORE_RD_LAT-1];
  assign arrival = pipe_fetch[STORE_RD_LAT-1]
    ? rd_data[pipe_slot[STORE_RD_LAT-1]] : pipe_value[STORE_RD_LAT-1];
  assign codeword = ecc_encode(arrival);

`ifdef CORVINA_INJECT
  int unsigned inject_id;
  initial inject_id = ram_inject_pkg::enroll($sformatf("%m.buffer"), DEPTH, 39);

  // injected errors land in the array between accesses
  always_ff @(posedge clk) begin
    if (arrive)
      buffer[write_ptr[PW-2:0]] <= codeword;
    if (ram_inject_pkg::pending && ram_inject_pkg::take(inject_id, arrive, int'(write_ptr[PW-2:0])))
      buffer[ram_inject_pkg::target_address[PW-2:0]] <=
        ((arrive && write_ptr[PW-2:0] == ram_inject_pkg::target_address[PW-2:0]) ? codeword
           : buffer[ram_inject_pkg::target_address[PW-2:0]]) ^ ram_inject_pkg::target_mask[38:0];
  end
`else
  always_ff @(posedge clk)
    if (arrive)
      buffer[write_ptr[PW-2:0]] <= codeword;
`endif

  tmr_reg #(.W(PW)) write_reg (
    .clk(clk), .rst(rst), .en(arrive), .d(write_ptr + 1'b1),
    .q(write_ptr), .copies(), .err(err[7])
  );

  // head of the buffer
  // The oldest word is decoded into a register, so the decoder stays out of the framer's
  // paths. A word that finds the buffer empty and the head free goes straight to the head,
  // which keeps the latency of the plain buffer, and its buffer entry is skipped.
  assign buffered = write_ptr != read_ptr;
  assign load = (!word_ready || word_pop) && (buffered || arrive);
  assign pop = word_pop && word_ready;
  assign stored = buffer[read_address];
  assign syndrome = ecc_syndrome(stored);

  always_ff @(posedge clk)
    if (load)
      word <= buffered ? ecc_correct(stored, syndrome) : arrival;

  // The read address is a plain copy of the next read pointer, which keeps the voter out of
  // the decode path. It is reloaded every cycle, so an upset misreads one word at most.
  always_ff @(posedge clk)
    read_address <= load ? read_ptr[PW-2:0] + 1'b1 : read_ptr[PW-2:0];

  tmr_reg #(.W(1)) ready_reg (
    .clk(clk), .rst(rst), .en(1'b1), .d((word_ready && !word_pop) || buffered || arrive),
    .q(word_ready), .copies(), .err(err[11])
  );

  tmr_reg #(.W(PW)) read_reg (
    .clk(clk), .rst(rst), .en(load), .d(read_ptr + 1'b1),
    .q(read_ptr), .copies(), .err(err[8])
  );

  tmr_reg #(.W(PW)) reserved_reg (
    .clk(clk), .rst(rst), .en(go != pop), .d(go ? reserved + 1'b1 : reserved - 1'b1),
    .q(reserved), .copies(), .err(err[9])
  );

  // strobes
  tmr_reg #(.W(2)) strobe_reg (
    .clk(clk), .rst(rst), .en(1'b1), .d({go && caw_word, go && starve}),
    .q({frame_start, underrun}), .copies(), .err(err[10])
  );
  /* verilator lint_on PINCONNECTEMPTY */

`ifndef SYNTHESIS
  always @(posedge clk)
    if (arrive && pipe_fetch[STORE_RD_LAT-1] && !rd_valid[pipe_slot[STORE_RD_LAT-1]])
      $error("container_mux: store word missing at the read latency");
`endif

  always_ff @(posedge clk or posedge rst[0])
    if (rst[0])
      tmr_err <= 1'b0;
    else
      tmr_err <= |err;

  // code flags
  // The syndrome of a word taken from the buffer is registered before it is classified, so
  // the flags follow the word's first cycle at the head by one cycle. They travel with the
  // word and are not triplicated.
  logic [6:0] checked;
  logic       decoded;

  always_ff @(posedge clk)
    checked <= syndrome;

  always_ff @(posedge clk or posedge rst[0])
    if (rst[0]) begin
      decoded <= 1'b0;
      ecc_sec <= 1'b0;
      ecc_ded <= 1'b0;
    end else begin
      decoded <= load && buffered;
      ecc_sec <= decoded && ecc_single(checked);
      ecc_ded <= decoded && ecc_double(checked);
    end

endmodule
