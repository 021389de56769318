module container_mux #(
  parameter int CONT_WORDS = 400,
  parameter int CONT_INDEX = 0
) (
  input  logic                                        clk,
  input  logic [2:0]                                  rst,
  input  logic [2:0][control_pkg::WALKER_W-1:0]       walker_copies,
  output logic [2:0][control_pkg::PREFETCH_PW-1:0]    reserved_copies,
  output logic [3:0]                                  rd_en,
  input  logic [3:0][31:0]                            rd_data,
  input  logic [3:0]                                  rd_valid,
  input  logic [3:0]                                  empty,
  input  logic [3:0]                                  los,
  output logic                                        word_ready,
  input  logic                                        word_pop,
  output logic [31:0]                                 word,
  output logic                                        underrun,
  output logic                                        tmr_err,
  output logic                                        ecc_sec,
  output logic                                        ecc_ded
);

  import control_pkg::*;
  import corvina_pkg::CONT_OH;
  import corvina_pkg::CONT_CAS;
  import corvina_pkg::STORE_RD_LAT;
  import ecc_pkg::ecc_encode;
  import ecc_pkg::ecc_syndrome;
  import ecc_pkg::ecc_correct;
  import ecc_pkg::ecc_single;
  import ecc_pkg::ecc_double;

  localparam int IW = WALKER_IW;
  localparam int DEPTH = PREFETCH_DEPTH;
  localparam int PW = PREFETCH_PW;

  logic [12:0] err;

  /* verilator lint_off PINCONNECTEMPTY */

  // walker state, voted beside the datapath
  logic [2:0][IW-1:0]  index_all;
  logic [2:0][11:0]    count_all;
  logic [2:0][3:0]     done_seen_all, wrap_all;
  logic [2:0][63:0]    next_jc_all;

  for (genvar k = 0; k < 3; k++) begin : fields
    assign index_all[k] = walker_copies[k][WALKER_INDEX +: IW];
    assign count_all[k] = walker_copies[k][WALKER_COUNT +: 12];
    assign done_seen_all[k] = walker_copies[k][WALKER_DONE_SEEN +: 4];
    assign next_jc_all[k] = walker_copies[k][WALKER_NEXT_JC +: 64];
    assign wrap_all[k] = walker_copies[k][WALKER_WRAP +: 4];
  end

  logic [IW-1:0]    index;
  logic [11:0]      count;
  logic [3:0]       done_seen, wrap;
  logic [3:0][15:0] next_jc;

  tmr_vote #(.W(IW)) index_vote (
    .a(index_all[0]), .b(index_all[1]), .c(index_all[2]), .y(index), .err(err[0])
  );

  tmr_vote #(.W(12)) count_vote (
    .a(count_all[0]), .b(count_all[1]), .c(count_all[2]), .y(count), .err(err[1])
  );

  tmr_vote #(.W(4)) done_vote (
    .a(done_seen_all[0]), .b(done_seen_all[1]), .c(done_seen_all[2]), .y(done_seen), .err(err[2])
  );

  tmr_vote #(.W(64)) next_jc_vote (
    .a(next_jc_all[0]), .b(next_jc_all[1]), .c(next_jc_all[2]), .y(next_jc), .err(err[3])
  );

  tmr_vote #(.W(4)) wrap_vote (
    .a(wrap_all[0]), .b(wrap_all[1]), .c(wrap_all[2]), .y(wrap), .err(err[4])
  );

  // walker step, the same decision that every control copy takes from its own vote
  logic [PW-1:0] reserved;
  logic          go, room, caw_word, jc_wait, payload_word;

  assign room = reserved < PW'(DEPTH);
  assign caw_word = index == '0;
  assign jc_wait = index == IW'(1) && !(&done_seen);
  assign payload_word = index >= IW'(CONT_OH);
  assign go = room && !jc_wait;

  // The read request is registered, because the walker vote that decides it and the store's
  // read counter are far apart. It includes the empty flag seen here, and the store still
  // applies its own, which cannot turn empty in the cycle between, because a store is read at
  // most every fourth word. Every word takes one cycle more through the arrival pipeline.
  logic [1:0] slot;
  logic [3:0] request;
  logic       data, fetch, starve;

  assign slot = index[1:0];
  assign data = payload_word && wrap[slot];
  assign fetch = data && !empty[slot];
  assign starve = data && empty[slot];

  for (genvar s = 0; s < 4; s++) begin : slots
    assign request[s] = go && fetch && slot == 2'(s);
  end

  tmr_reg #(.W(4)) request_reg (
    .clk(clk), .rst(rst), .en(1'b1), .d(request), .q(rd_en), .copies(), .err(err[12])
  );

  // word content
  logic [31:0] value;

  assign value = caw_word ? {CONT_CAS, 4'(CONT_INDEX), count}
               : index < IW'(7) ? (index[0] ? {next_jc[0], next_jc[1]} : {next_jc[2], next_jc[3]})
               : index == IW'(7) ? {los, 28'h000_0000}
               : '0;

  // Every word takes the request register and the store latency, so words reach the buffer in
  // walk order.
  localparam int LATENCY = STORE_RD_LAT + 1;

  logic [LATENCY-1:0]        issued;
  logic [LATENCY-1:0][31:0]  pipe_value;
  logic [LATENCY-1:0][1:0]   pipe_slot;
  logic [LATENCY-1:0]        pipe_fetch;

  tmr_reg #(.W(LATENCY)) issued_reg (
    .clk(clk), .rst(rst), .en(1'b1), .d({issued[LATENCY-2:0], go}),
    .q(issued), .copies(), .err(err[5])
  );

  always_ff @(posedge clk) begin
    pipe_value <= {pipe_value[LATENCY-2:0], value};
    pipe_slot <= {pipe_slot[LATENCY-2:0], slot};
    pipe_fetch <= {pipe_fetch[LATENCY-2:0], go && fetch};
  end

  // prefetch buffer
  logic [38:0]   buffer [DEPTH];
  logic [31:0]   arrival;
  logic [38:0]   codeword, stored;
  logic [6:0]    syndrome;
  logic [PW-1:0] write_ptr, read_ptr;
  logic [PW-2:0] read_address;
  logic          pop, arrive, buffered, load;

  assign arrive = issued[LATENCY-1];
  // A store whose crossing is reset in the cycle after the request refuses it, and the
  // position then carries the zero word of a starved one.
  assign arrival = pipe_fetch[LATENCY-1] && rd_valid[pipe_slot[LATENCY-1]]
    ? rd_data[pipe_slot[LATENCY-1]] : pipe_value[LATENCY-1];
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
    .q(write_ptr), .copies(), .err(err[6])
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

  // The head reads zero whenever no word is ready, so the framer can take it without the
  // ready flag, which would otherwise run from the framer's pop decision out to the
  // multiplexer and back within one cycle.
  logic word_reset;

  assign word_reset = (rst[0] & rst[1]) | (rst[0] & rst[2]) | (rst[1] & rst[2]);

  /* verilator lint_off SYNCASYNCNET */
  always_ff @(posedge clk)
    if (word_reset)
      word <= '0;
    else if (load)
      word <= buffered ? ecc_correct(stored, syndrome) : arrival;
    else if (pop)
      word <= '0;
  /* verilator lint_on SYNCASYNCNET */

  // The read address is a plain copy of the next read pointer, which keeps the voter out of
  // the decode path. It is reloaded every cycle, so an upset misreads one word at most.
  always_ff @(posedge clk)
    read_address <= load ? read_ptr[PW-2:0] + 1'b1 : read_ptr[PW-2:0];

  tmr_reg #(.W(1)) ready_reg (
    .clk(clk), .rst(rst), .en(1'b1), .d((word_ready && !word_pop) || buffered || arrive),
    .q(word_ready), .copies(), .err(err[7])
  );

  tmr_reg #(.W(PW)) read_reg (
    .clk(clk), .rst(rst), .en(load), .d(read_ptr + 1'b1),
    .q(read_ptr), .copies(), .err(err[8])
  );

  // A pop gives its reservation back a cycle late, which keeps the framer's pop decision out
  // of the count and only delays the next fetch when the buffer is full.
  logic popped;

  tmr_reg #(.W(1)) popped_reg (
    .clk(clk), .rst(rst), .en(1'b1), .d(pop), .q(popped), .copies(), .err(err[11])
  );

  tmr_reg #(.W(PW)) reserved_reg (
    .clk(clk), .rst(rst), .en(go != popped), .d(go ? reserved + 1'b1 : reserved - 1'b1),
    .q(reserved), .copies(reserved_copies), .err(err[9])
  );

  tmr_reg #(.W(1)) underrun_reg (
    .clk(clk), .rst(rst), .en(1'b1), .d(go && starve),
    .q(underrun), .copies(), .err(err[10])
  );
  /* verilator lint_on PINCONNECTEMPTY */

`ifndef SYNTHESIS
  always @(posedge clk)
    if (arrive && pipe_fetch[LATENCY-1] && !rd_valid[pipe_slot[LATENCY-1]] && !empty[pipe_slot[LATENCY-1]])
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
