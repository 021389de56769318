`timescale 1ns/1fs

module store_reset_tb;

  localparam real WCLK_NS = 1000.0 / 150.0 / (1.0 + 47.0e-6);
  localparam real RCLK_NS = 1000.0 / 93.75 / (1.0 - 31.0e-6);
  localparam int TARGET = 682;
  localparam int ROUNDS = 4;

  int passed = 0;
  int failed = 0;

  function automatic void report(input string name, input bit ok, input string detail = "");
    if (ok) passed++;
    else failed++;
    $display("%0s  %0s  %0s", ok ? "pass" : "FAIL", name, detail);
  endfunction

  // clocks
  logic wclk = 1'b0;
  logic rclk = 1'b0;

  initial begin
    real edge_ns;
    edge_ns = 0.37;
    forever begin
      edge_ns += WCLK_NS / 2.0;
      #(edge_ns - $realtime);
      wclk = ~wclk;
    end
  end

  initial begin
    real edge_ns;
    edge_ns = 2.11;
    forever begin
      edge_ns += RCLK_NS / 2.0;
      #(edge_ns - $realtime);
      rclk = ~rclk;
    end
  end

  // domain resets, as the top level builds them
  logic write_request = 1'b1;
  logic read_request = 1'b1;
  logic [2:0] wrst;
  logic [2:0] rrst;

  reset_sync3 u_write_reset (.clk(wclk), .arst(write_request), .rst(wrst));
  reset_sync3 u_read_reset (.clk(rclk), .arst(read_request), .rst(rrst));

  // store under test
  logic wr_valid = 1'b0;
  logic [31:0] wr_data = '0;
  logic dropped;
  longint dropped_bits = 0;
  logic rd_en = 1'b0;
  logic [31:0] rd_data;
  logic rd_valid;
  logic rd_sec;
  logic rd_ded;
  logic empty, empty_seen;
  logic [10:0] fill;
  logic ready;
  logic tmr_err_write, tmr_err_read;

  trib_store u_store (
    .wclk(wclk), .wrst(wrst), .wr_valid(wr_valid), .wr_data(wr_data),
    .dropped(dropped), .drop_start(), .rclk(rclk), .rrst(rrst), .rd_en(rd_en), .rd_data(rd_data), .rd_valid(rd_valid),
    .rd_sec(rd_sec), .rd_ded(rd_ded), .rd_address(), .empty(empty), .empty_seen(empty_seen),
    .fill(fill), .ready(ready),
    .tmr_err_write(tmr_err_write), .tmr_err_read(tmr_err_read)
  );

  always @(posedge wclk)
    if (dropped === 1'b1)
      dropped_bits += 32;

  // every reset request opens a new epoch of sequence numbers
  int epoch = 0;
  int sequence_number = 0;
  int write_limit = -1;
  int writes_in_epoch = 0;
  bit write_traffic = 1'b0;
  int first_cycle_side = -1;
  bit first_cycle_offered = 1'b0;
  int write_percent = 50;
  logic [2:0] wrst_last = '1;
  logic [2:0] rrst_seen = '1;
  int ready_age = 0;
  bit certain [int][int];
  real write_time [int][int];
  int write_age [int][int];
  int first_cycle_side_of [int];
  int first_cycle_sequence [int];
  int first_cycle_writes [2] = '{0, 0};

  // words count as certain only once the crossing has gone down and come back since the last request
  bit waiting_low = 1'b0;

  always @(posedge rclk)
    if (waiting_low) begin
      ready_age = 0;
      if (!ready) waiting_low = 1'b0;
    end else begin
      ready_age = ready ? ready_age + 1 : 0;
    end

  always @(posedge wclk) begin
    bit write;
    #0.1;
    wr_valid = 1'b0;
    write = 1'b0;
    // a word in the first cycle after the reset of either side ends, as seen by the writer
    if ((first_cycle_side == 0 && wrst == '0 && wrst_last != '0)
        || (first_cycle_side == 1 && rrst == '0 && rrst_seen != '0)) begin
      write = 1'b1;
      first_cycle_writes[first_cycle_side]++;
      first_cycle_side_of[epoch] = first_cycle_side;
      first_cycle_sequence[epoch] = sequence_number;
      first_cycle_side = -1;
      first_cycle_offered = 1'b1;
    end else if (write_traffic && wrst == '0 && (write_limit < 0 || writes_in_epoch < write_limit)) begin
      write = ($urandom % 100) < write_percent;
    end
    if (write) begin
      wr_valid = 1'b1;
      wr_data = {8'(epoch), 24'(sequence_number)};
      certain[epoch][sequence_number] = ready_age > 12;
      write_time[epoch][sequence_number] = $realtime;
      write_age[epoch][sequence_number] = ready_age;
      sequence_number++;
      writes_in_epoch++;
    end
    wrst_last = wrst;
    rrst_seen = rrst;
  end

  // reader
  bit read_traffic = 1'b0;
  bit first_cycle_read = 1'b0;
  int read_percent = 90;
  logic [2:0] rrst_last = '1;
  int first_cycle_reads = 0;
  int first_cycle_read_chances = 0;
  int empty_violations = 0;

  // the registered empty flag follows the live one by exactly one read cycle
  logic empty_last = 1'b1;
  logic [2:0] rrst_read_seen = '1;
  int empty_seen_errors = 0;
  int empty_seen_checks = 0;

  always @(posedge rclk) begin
    #0.1;
    if (rrst == '0 && rrst_read_seen == '0) begin
      empty_seen_checks++;
      if (empty_seen !== empty_last) empty_seen_errors++;
    end
    empty_last = empty;
    rrst_read_seen = rrst;
  end

  always @(posedge rclk) begin
    #0.1;
    rd_en = 1'b0;
    if (!ready && !empty) empty_violations++;
    if (first_cycle_read && rrst == '0 && rrst_last != '0) begin
      first_cycle_read_chances++;
      if (!empty) begin
        rd_en = 1'b1;
        first_cycle_reads++;
      end
    end else if (read_traffic && rrst == '0 && !empty) begin
      rd_en = ($urandom % 100) < read_percent;
    end
    rrst_last = rrst;
  end

  // crossing timing, measured for the store event table of the specification
  // kind 0: both sides reset, 1: write side alone, 2: read side alone
  int kind = 0;
  int write_ready_age = -1;
  int read_age = -1;
  int after_write = -1;
  int stop_age = -1;
  int write_ready_min[3] = '{999, 999, 999};
  int write_ready_max[3] = '{0, 0, 0};
  int read_ready_min[3] = '{999, 999, 999};
  int read_ready_max[3] = '{0, 0, 0};
  int follow_min = 999, follow_max = 0;
  int stop_min = 999, stop_max = 0;

  always @(write_request or read_request)
    if (write_request || read_request)
      kind = (write_request && read_request) ? 0 : write_request ? 1 : 2;

  always @(posedge wclk) begin
    if (wrst != '0) write_ready_age = 0;
    else if (write_ready_age >= 0) begin
      write_ready_age++;
      if (u_store.write_ready) begin
        write_ready_min[kind] = write_ready_age < write_ready_min[kind] ? write_ready_age : write_ready_min[kind];
        write_ready_max[kind] = write_ready_age > write_ready_max[kind] ? write_ready_age : write_ready_max[kind];
        write_ready_age = -1;
        after_write = 0;
      end
    end
    if (rrst != '0 && wrst == '0 && stop_age < 0 && u_store.write_ready) stop_age = 0;
    else if (stop_age >= 0) begin
      stop_age++;
      if (!u_store.write_ready) begin
        stop_min = stop_age < stop_min ? stop_age : stop_min;
        stop_max = stop_age > stop_max ? stop_age : stop_max;
        stop_age = -1;
      end
    end
  end

  always @(posedge rclk) begin
    if (rrst != '0) read_age = 0;
    else if (read_age >= 0) begin
      read_age++;
      if (ready) begin
        read_ready_min[kind] = read_age < read_ready_min[kind] ? read_age : read_ready_min[kind];
        read_ready_max[kind] = read_age > read_ready_max[kind] ? read_age : read_ready_max[kind];
        read_age = -1;
      end
    end
    if (after_write >= 0) begin
      after_write++;
      if (ready) begin
        if (kind == 1) begin
          follow_min = after_write < follow_min ? after_write : follow_min;
          follow_max = after_write > follow_max ? after_write : follow_max;
        end
        after_write = -1;
      end
    end
  end

  // delivery checks
  int delivering_epoch = 0;
  int expected = 0;
  bit guard = 1'b0;
  int guard_epoch = 0;
  int stale_words = 0;
  int order_errors = 0;
  int lost_words = 0;
  int refused_words = 0;
  int delivered = 0;
  int delivered_in_epoch = 0;
  int valid_in_reset = 0;
  int flag_errors = 0;
  int tmr_events = 0;
  int first_cycle_delivered [2] = '{0, 0};

  function automatic void deliver(input logic [31:0] word);
    int word_epoch;
    int word_sequence;
    word_epoch = int'(word[31:24]);
    word_sequence = int'(word[23:0]);
    delivered++;

    if (guard && word_epoch < guard_epoch) begin
      stale_words++;
      if (stale_words <= 5)
        $display("%0.3f us: stale word from epoch %0d (sequence %0d) after reset into epoch %0d",
                 $realtime / 1000.0, word_epoch, word_sequence, guard_epoch);
      return;
    end

    if (first_cycle_sequence.exists(word_epoch) && first_cycle_sequence[word_epoch] == word_sequence)
      first_cycle_delivered[first_cycle_side_of[word_epoch]]++;

    // words skipped in a new epoch, or after the first word of an epoch, must have been refused
    if (word_epoch == delivering_epoch && word_sequence == expected) begin
      expected++;
      delivered_in_epoch++;
    end else if (word_epoch > delivering_epoch
                 || (word_epoch == delivering_epoch && delivered_in_epoch == 1 && word_sequence > expected)) begin
      for (int s = word_epoch > delivering_epoch ? 0 : expected; s < word_sequence; s++)
        if (certain[word_epoch].exists(s) && certain[word_epoch][s]) begin
          lost_words++;
          if (lost_words <= 5)
            $display("%0.3f us: epoch %0d sequence %0d written at %0.3f us, %0d cycles after ready, never delivered",
                     $realtime / 1000.0, word_epoch, s, write_time[word_epoch][s] / 1000.0, write_age[word_epoch][s]);
        end else begin
          refused_words++;
        end
      if (word_epoch > delivering_epoch) delivered_in_epoch = 0;
      delivering_epoch = word_epoch;
      expected = word_sequence + 1;
      delivered_in_epoch++;
    end else begin
      order_errors++;
      if (order_errors <= 5)
        $display("%0.3f us: epoch %0d sequence %0d delivered, expected epoch %0d sequence %0d",
                 $realtime / 1000.0, word_epoch, word_sequence, delivering_epoch, expected);
      if (word_epoch == delivering_epoch && word_sequence > expected) expected = word_sequence + 1;
    end
  endfunction

  always @(posedge rclk) begin
    if (rd_valid) begin
      if (rrst != '0) valid_in_reset++;
      deliver(rd_data);
      if (rd_sec || rd_ded) flag_errors++;
    end
  end

  always @(posedge tmr_err_write) tmr_events++;
  always @(posedge tmr_err_read) tmr_events++;

  // once the crossing has dropped ready, no older word may leave the store
  int ready_low_cycles = 0;
  bit watch_fall = 1'b0;
  int fall_cycles = 0;
  int slow_falls = 0;

  always @(posedge rclk) begin
    if (watch_fall) begin
      fall_cycles++;
      if (!ready || rrst != '0) ready_low_cycles++;
      if (ready_low_cycles >= 4) begin
        guard = 1'b1;
        guard_epoch = epoch;
        watch_fall = 1'b0;
      end else if (fall_cycles > 40) begin
        slow_falls++;
        watch_fall = 1'b0;
      end
    end
  end

  task automatic wait_ready(input int margin);
    int timeout;
    timeout = 0;
    while (ready_age < margin && timeout < 2000) begin
      @(posedge rclk);
      timeout++;
    end
  endtask

  task automatic request(input bit write_side, input bit read_side, input int cycles);
    epoch++;
    sequence_number = 0;
    writes_in_epoch = 0;
    ready_low_cycles = 0;
    fall_cycles = 0;
    watch_fall = 1'b1;
    ready_age = 0;
    waiting_low = 1'b1;
    if (write_side) write_request = 1'b1;
    if (read_side) read_request = 1'b1;
    repeat (cycles) @(posedge rclk);
    #($urandom % 7);
    write_request = 1'b0;
    read_request = 1'b0;
  endtask

  int trial_count = 0;
  int slow_ready = 0;
  int short_epochs = 0;
  int pointer_misses = 0;

  task automatic trial(input bit write_side, input int writes);
    int dropped_before;

    // quiet clean start, so that the pointer count is known
    write_traffic = 1'b0;
    read_traffic = 1'b0;
    first_cycle_side = -1;
    first_cycle_read = 1'b0;
    repeat (4) @(posedge rclk);
    request(1'b1, 1'b1, 6);
    wait_ready(20);
    repeat (20) @(posedge wclk);

    // traffic up to the target pointer
    dropped_before = int'(dropped_bits);
    write_limit = writes;
    write_traffic = 1'b1;
    read_traffic = 1'b1;
    while (writes_in_epoch < writes) @(posedge wclk);
    if (int'(dropped_bits) != dropped_before || ready_age < 20) pointer_misses++;

    // reset one side with the pointer there and the other side still busy
    // In a read-side reset the writer goes on for up to one cycle, so that words in flight meet
    // the reset, and then waits for the first cycle after the reset ends.
    #($urandom % 6);
    first_cycle_offered = 1'b0;
    write_limit = -1;
    if (write_side) begin
      write_traffic = 1'b0;
      first_cycle_side = 0;
      request(1'b1, 1'b0, 2 + $urandom % 10);
    end else begin
      first_cycle_read = 1'b1;
      first_cycle_side = 1;
      fork
        begin
          repeat ($urandom % 2) @(posedge wclk);
          write_traffic = 1'b0;
        end
      join_none
      request(1'b0, 1'b1, 2 + $urandom % 10);
    end

    // traffic after the reset, two cycles after the first word
    wait (first_cycle_offered);
    repeat (2) @(posedge wclk);
    write_traffic = 1'b1;
    wait_ready(1);
    if (ready_age < 1) slow_ready++;
    while (writes_in_epoch < 300) @(posedge wclk);
    repeat (40) @(posedge rclk);
    if (delivered_in_epoch < 250 || delivering_epoch != epoch) short_epochs++;
    first_cycle_side = -1;
    first_cycle_read = 1'b0;
    trial_count++;
  endtask

  initial begin
    repeat (10) @(posedge rclk);
    write_request = 1'b0;
    read_request = 1'b0;
    wait_ready(20);

    for (int round = 0; round < ROUNDS; round++)
      for (int offset = -2; offset <= 2; offset++) begin
        trial(1'b1, TARGET + offset);
        trial(1'b0, TARGET + offset);
      end

    report("pointer reached the target before each reset", pointer_misses == 0,
           $sformatf("%0d trials missed", pointer_misses));
    report("crossing drops ready after each reset request", slow_falls == 0,
           $sformatf("%0d of %0d trials slow", slow_falls, trial_count));
    report("no stale word leaves the store after a reset", stale_words == 0,
           $sformatf("%0d stale words", stale_words));
    report("no word delivered while the read side is in reset", valid_in_reset == 0,
           $sformatf("%0d words", valid_in_reset));
    report("store shows empty while the crossing is in reset", empty_violations == 0,
           $sformatf("%0d cycles", empty_violations));
    report("registered empty flag one read cycle behind the live flag",
           empty_seen_checks > 1000 && empty_seen_errors == 0,
           $sformatf("%0d of %0d cycles differ", empty_seen_errors, empty_seen_checks));
    report("words after a reset delivered in order, none lost", order_errors == 0 && lost_words == 0,
           $sformatf("%0d order errors, %0d lost, %0d refused while not ready", order_errors, lost_words, refused_words));
    report("crossing returns to ready and carries traffic", slow_ready == 0 && short_epochs == 0,
           $sformatf("%0d slow, %0d short epochs", slow_ready, short_epochs));
    report("no ecc flags or voter disagreement", flag_errors == 0 && tmr_events == 0,
           $sformatf("%0d ecc, %0d voter", flag_errors, tmr_events));
    $display("timing: both reset, write ready %0d to %0d rx cycles, read ready %0d to %0d core cycles after the resets end",
             write_ready_min[0], write_ready_max[0], read_ready_min[0], read_ready_max[0]);
    $display("timing: rx reset alone, write ready %0d to %0d rx cycles after it ends, read ready %0d to %0d core cycles after write ready",
             write_ready_min[1], write_ready_max[1], follow_min, follow_max);
    $display("timing: core reset alone, write side stops %0d to %0d rx cycles after it starts, read ready %0d to %0d core cycles after it ends",
             stop_min, stop_max, read_ready_min[2], read_ready_max[2]);
    $display("first-cycle reads issued: %0d of %0d, dropped bits %0d", first_cycle_reads,
             first_cycle_read_chances, dropped_bits);
    report("an access in the first cycle after every reset",
           first_cycle_writes[0] == ROUNDS * 5 && first_cycle_writes[1] == ROUNDS * 5
           && first_cycle_read_chances == ROUNDS * 5,
           $sformatf("%0d and %0d writes, %0d read chances", first_cycle_writes[0], first_cycle_writes[1],
                     first_cycle_read_chances));
    report("first word after a write-side reset accepted and delivered",
           first_cycle_writes[0] > 0 && first_cycle_delivered[0] == first_cycle_writes[0],
           $sformatf("%0d of %0d", first_cycle_delivered[0], first_cycle_writes[0]));
    report("first word after a read-side reset accepted and delivered",
           first_cycle_writes[1] > 0 && first_cycle_delivered[1] == first_cycle_writes[1],
           $sformatf("%0d of %0d", first_cycle_delivered[1], first_cycle_writes[1]));

    // negative case with a forged stale word
    begin
      int stale_before;
      stale_before = stale_words;
      deliver({8'(guard_epoch - 1), 24'd5});
      report("negative case: a stale word is flagged", stale_words == stale_before + 1);
    end

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "store reset test failed");
    $finish;
  end

  initial begin
    #5ms;
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "store reset test timed out");
  end

endmodule
