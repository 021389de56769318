module trib_store (
  input  logic        wclk,
  input  logic [2:0]  wrst,
  input  logic        wr_valid,
  input  logic [31:0] wr_data,
  output logic        dropped,
  output logic        drop_start,
  input  logic        rclk,
  input  logic [2:0]  rrst,
  input  logic        rd_en,
  output logic [31:0] rd_data,
  output logic        rd_valid,
  output logic        rd_sec,
  output logic        rd_ded,
  output logic [$clog2(corvina_pkg::STORE_DEPTH)-1:0] rd_address,
  output logic        empty,
  output logic        empty_seen,
  output logic [10:0] fill,
  output logic        ready,
  output logic        tmr_err_write,
  output logic        tmr_err_read
);

  // raw tmr copies are taken only where a value crosses into another domain
  /* verilator lint_off PINCONNECTEMPTY */

  localparam int ADDR = $clog2(corvina_pkg::STORE_DEPTH);
  localparam int PTR = ADDR + 1;

  // crossing reset
  logic [2:0] write_clear, read_clear;
  logic       write_ready, read_ready;
  logic       crossing_write_err, crossing_read_err;

  xing_reset crossing (
    .aclk(wclk), .arst(wrst), .bclk(rclk), .brst(rrst),
    .a_clear(write_clear), .a_ready(write_ready),
    .b_clear(read_clear), .b_ready(read_ready),
    .a_err(crossing_write_err), .b_err(crossing_read_err)
  );

  // write pointer
  logic [PTR-1:0]        write_count, write_count_skip, write_gray_ahead;
  logic [2:0][PTR-1:0]   write_gray_copies, write_ahead_copies;
  // the crossing and the admission flag take the write pointer as raw copies
  /* verilator lint_off UNUSEDSIGNAL */
  logic [PTR-1:0]        write_gray;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [PTR-1:0]        read_gray_seen, full_pattern;
  logic                  write_open, write_en;
  logic                  write_count_err, write_gray_err, write_ahead_err;
  logic                  read_seen_err;
  logic                  held, take, held_err;
  logic [31:0]           held_data;

  // input register
  // A word is taken whenever the rx domain is out of reset and the register is free or is
  // written in the same cycle, so the first word after a reset is accepted while the crossing
  // still sequences. The register keeps it until the crossing is ready and the store has room.
  assign write_en = held && write_open;
  assign take = wr_valid && (!held || write_en);

  tmr_reg #(.W(1)) input_flag (
    .clk(wclk), .rst(wrst), .en(1'b1), .d(take || (held && !write_en)), .q(held),
    .copies(),
    .err(held_err)
  );

  always_ff @(posedge wclk)
    if (take)
      held_data <= wr_data;

  // pointers
  assign write_count_skip = write_count + PTR'(2);

  tmr_reg #(.W(PTR)) write_counter (
    .clk(wclk), .rst(write_clear), .en(write_en), .d(write_count + 1'b1), .q(write_count),
    .copies(),
    .err(write_count_err)
  );

  tmr_reg #(.W(PTR)) write_pointer (
    .clk(wclk), .rst(write_clear), .en(write_en), .d(write_gray_ahead), .q(write_gray),
    .copies(write_gray_copies), .err(write_gray_err)
  );

  tmr_reg #(.W(PTR), .INIT(PTR'(1))) write_pointer_ahead (
    .clk(wclk), .rst(write_clear), .en(write_en),
    .d(PTR'(corvina_pkg::bin2gray(32'(write_count_skip)))), .q(write_gray_ahead),
    .copies(write_ahead_copies),
    .err(write_ahead_err)
  );

  // write admission
  // The store is open when the crossing is ready and the pointer that the next cycle will hold
  // leaves room, judged against a registered view of the read pointer. That view can only lag,
  // so it errs towards full, and a reset of the read side takes effect a cycle late, which the
  // crossing clear covers. Each flag copy compares raw copies in two kept halves, because
  // synthesis otherwise chains the compare behind the pointer voters, which is too slow at the
  // rx clock.
  localparam int HALF = PTR / 2;
  logic [2:0][PTR-1:0] pattern_copies;
  logic [2:0]          open_copies_next;
  logic                pattern_err, open_err;
  (* keep *) logic [2:0][1:0] full_if_write, full_if_idle;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [PTR-1:0]      pattern;
  /* verilator lint_on UNUSEDSIGNAL */

  assign full_pattern = {~read_gray_seen[PTR-1:PTR-2], read_gray_seen[PTR-3:0]};

  tmr_reg #(.W(PTR)) full_pattern_view (
    .clk(wclk), .rst(wrst), .en(1'b1), .d(full_pattern), .q(pattern),
    .copies(pattern_copies), .err(pattern_err)
  );

  for (genvar k = 0; k < 3; k++) begin : open_copy
    assign full_if_write[k] = {write_ahead_copies[k][PTR-1:HALF] == pattern_copies[k][PTR-1:HALF],
                               write_ahead_copies[k][HALF-1:0] == pattern_copies[k][HALF-1:0]};
    assign full_if_idle[k] = {write_gray_copies[k][PTR-1:HALF] == pattern_copies[k][PTR-1:HALF],
                              write_gray_copies[k][HALF-1:0] == pattern_copies[k][HALF-1:0]};
    assign open_copies_next[k] = write_ready
                              && !(write_en ? &full_if_write[k] : &full_if_idle[k]);
  end

  tmr_reg_split #(.W(1)) open_flag (
    .clk(wclk), .rst(wrst), .en(1'b1), .d(open_copies_next), .q(write_open),
    .copies(),
    .err(open_err)
  );

  // overflow flags
  // Words that arrive while the input register waits for the crossing are lost as well and are
  // flagged with the overflow. The monitor counts the flags, so the store keeps no count.
  logic dropping, drop_err, run_err;

  // a run of drops lasts until an offered word is taken again
  tmr_reg #(.W(1)) drop_run (
    .clk(wclk), .rst(wrst), .en(wr_valid), .d(!take), .q(dropping),
    .copies(),
    .err(run_err)
  );

  tmr_reg #(.W(2)) drop_flag (
    .clk(wclk), .rst(wrst), .en(1'b1), .d({wr_valid && !take && !dropping, wr_valid && !take}),
    .q({drop_start, dropped}),
    .copies(),
    .err(drop_err)
  );

  // storage
  logic [PTR-1:0] read_count;
  logic [38:0]    stored;
  logic           read_en;

  ecc_ram #(.DEPTH(corvina_pkg::STORE_DEPTH), .W(39)) memory (
    .wclk(wclk), .we(write_en), .waddr(write_count[ADDR-1:0]),
    .wdata(ecc_pkg::ecc_encode(held_data)),
    .rclk(rclk), .re(read_en), .raddr(read_count[ADDR-1:0]), .rdata(stored)
  );

  // read pointer
  logic [PTR-1:0]      read_gray, read_count_next;
  logic [2:0][PTR-1:0] read_gray_copies;
  logic [PTR-1:0]      write_gray_seen;
  logic [PTR-1:0]      stored_words;
  logic                read_count_err, read_gray_err, write_seen_err;

  assign empty = !read_ready || read_gray == write_gray_seen;
  assign read_en = rd_en && !empty;

  // A multiplexer decides its request from a registered empty flag, because the pointer compare
  // and the request logic do not fit in one cycle together. The flag is a cycle late, which a
  // reader that reads a store at most every fourth cycle never sees after its own read.
  logic empty_err;

  tmr_reg #(.W(1), .INIT(1'b1)) empty_view (
    .clk(rclk), .rst(rrst), .en(1'b1), .d(empty), .q(empty_seen), .copies(), .err(empty_err)
  );
  assign read_count_next = read_count + 1'b1;
  assign ready = read_ready;

  // The fill is registered twice, after the pointer decode and after the subtraction,
  // because together they leave no time for the route to a loop engine's snapshot. The
  // loops sample it once per update. A read needs the present pointer view, so the
  // decoded count can only lead the read count, and the fill never goes negative.
  logic [PTR-1:0] write_count_seen;
  logic seen_count_err, fill_err;

  tmr_reg #(.W(PTR)) write_count_view (
    .clk(rclk), .rst(rrst), .en(1'b1), .d(PTR'(corvina_pkg::gray2bin(32'(write_gray_seen)))),
    .q(write_count_seen), .copies(), .err(seen_count_err)
  );

  assign stored_words = write_count_seen - read_count;

  tmr_reg #(.W(PTR)) fill_reg (
    .clk(rclk), .rst(rrst), .en(1'b1), .d(read_ready ? stored_words : '0), .q(fill),
    .copies(),
    .err(fill_err)
  );

  tmr_reg #(.W(PTR)) read_counter (
    .clk(rclk), .rst(read_clear), .en(read_en), .d(read_count_next), .q(read_count),
    .copies(),
    .err(read_count_err)
  );

  tmr_reg #(.W(PTR)) read_pointer (
    .clk(rclk), .rst(read_clear), .en(read_en),
    .d(PTR'(corvina_pkg::bin2gray(32'(read_count_next)))), .q(read_gray),
    .copies(read_gray_copies), .err(read_gray_err)
  );

  // pointer crossings
  // Each pointer copy is registered once more in its own domain before the synchronizer, so
  // the copies, their voter and their clear have no net in common with the far domain.
  // Without the stage the placer drew pointer copies tens of tiles from their voter towards
  // the other side's synchronizer. The stage takes the domain reset rather than the crossing
  // clear for the same reason, and follows a cleared pointer one cycle later, while the
  // partner is not yet clearing.
  logic [2:0][PTR-1:0] write_gray_exported, read_gray_exported;

  tmr_export #(.W(PTR)) write_export (
    .clk(wclk), .rst(wrst), .d(write_gray_copies), .q(write_gray_exported)
  );

  tmr_export #(.W(PTR)) read_export (
    .clk(rclk), .rst(rrst), .d(read_gray_copies), .q(read_gray_exported)
  );

  tmr_sync #(.W(PTR)) write_sync (
    .clk(rclk), .rst(rrst), .async_in(write_gray_exported), .q(write_gray_seen),
    .err(write_seen_err)
  );

  tmr_sync #(.W(PTR)) read_sync (
    .clk(wclk), .rst(wrst), .async_in(read_gray_exported), .q(read_gray_seen),
    .err(read_seen_err)
  );

  // decode pipeline
  // the block RAM output is registered in fabric before the decode, because its clock-to-output
  // time leaves too little of the core period for the syndrome
  logic [2:0]  read_stage;
  logic [38:0] codeword;
  logic [6:0]  syndrome;
  logic        stage_err;
  logic [2:0][ADDR-1:0] address_stage;

  tmr_reg #(.W(3)) read_valid (
    .clk(rclk), .rst(rrst), .en(1'b1), .d({read_stage[1:0], read_en}), .q(read_stage),
    .copies(),
    .err(stage_err)
  );

  assign syndrome = ecc_pkg::ecc_syndrome(codeword);

  // The flags are classified from a registered syndrome, a cycle after the word, because the
  // syndrome and its classification together are too deep for one core cycle. The word
  // address travels with them, for the trace of an uncorrectable word.
  logic [6:0] checked;

  always_ff @(posedge rclk) begin
    address_stage <= {address_stage[1:0], read_count[ADDR-1:0]};
    rd_address <= address_stage[2];
  end

  always_ff @(posedge rclk) begin
    codeword <= stored;
    rd_data <= ecc_pkg::ecc_correct(codeword, syndrome);
    checked <= syndrome;
    rd_sec <= read_stage[2] && ecc_pkg::ecc_single(checked);
    rd_ded <= read_stage[2] && ecc_pkg::ecc_double(checked);
  end

  assign rd_valid = read_stage[2];

  // The write-side flags are registered in two halves beside their voters, so the alarm's
  // first stage is not at the end of every voter tree. An upset here raises the flag once.
  logic [1:0] write_err_halves;

  always_ff @(posedge wclk or posedge wrst[0])
    if (wrst[0])
      write_err_halves <= '0;
    else
      write_err_halves <= {crossing_write_err | held_err | write_count_err | write_gray_err | write_ahead_err,
                           pattern_err | open_err | read_seen_err | drop_err | run_err};

  assign tmr_err_write = |write_err_halves;
  assign tmr_err_read = crossing_read_err | read_count_err | read_gray_err | write_seen_err
                      | stage_err | seen_count_err | fill_err | empty_err;

  /* verilator lint_on PINCONNECTEMPTY */

endmodule
