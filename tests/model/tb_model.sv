`timescale 1ns/1fs

module tb_model #(
  parameter int OUTER_WORDS = 160,
  parameter int CONT_WORDS = 144
);

  localparam int TRIBS = 16;
  localparam int LANES = 5;

  logic [4:0] lane;
  logic fwd_clk;
  logic out_clk;
  logic [15:0] trib_valid;
  logic [15:0][31:0] trib_word;
  logic [15:0] trib_gap;
  logic [4:0] lane_locked;
  logic frame_locked;
  logic [3:0] cont_locked;
  logic link_idle;
  logic link_holdover;
  logic [15:0] trib_los;

  frame_gen #(.OUTER_WORDS(OUTER_WORDS), .CONT_WORDS(CONT_WORDS)) generator (
    .lane(lane),
    .fwd_clk(fwd_clk)
  );

  demux_model #(.OUTER_WORDS(OUTER_WORDS), .CONT_WORDS(CONT_WORDS)) demux (
    .fwd_clk(fwd_clk),
    .lane(lane),
    .out_clk(out_clk),
    .trib_valid(trib_valid),
    .trib_word(trib_word),
    .trib_gap(trib_gap),
    .lane_locked(lane_locked),
    .frame_locked(frame_locked),
    .cont_locked(cont_locked),
    .link_idle(link_idle),
    .link_holdover(link_holdover),
    .trib_los(trib_los)
  );

  int window;
  int loss_frames;

  // received words (sized indices, see lane_queue in frame_gen)
  logic [31:0] received [TRIBS][$];
  bit received_gap [TRIBS][$];

  always @(negedge out_clk)
    for (int t = 0; t < TRIBS; t++)
      if (trib_valid[t]) begin
        received[4'(t)].push_back(trib_word[t]);
        received_gap[4'(t)].push_back(trib_gap[t]);
      end

  // lock history
  bit ever_locked = 1'b0;
  int lock_drops = 0;
  real first_lock_ns = -1.0;
  always @(frame_locked) begin
    if (frame_locked && !ever_locked) first_lock_ns = $realtime;
    if (ever_locked) $display("frame lock %s at %0.3f us", frame_locked ? "regained" : "lost", $realtime / 1.0e3);
    if (frame_locked) ever_locked = 1'b1;
    else if (ever_locked) lock_drops++;
  end

  // frame lock needs every lane in lock, sampled between the model's sample points
  int lock_violations = 0;
  always @(fwd_clk)
    if (frame_locked && lane_locked != '1) begin
      if (lock_violations == 0)
        $display("frame lock high with lanes locked %05b at %0.3f us", lane_locked, $realtime / 1.0e3);
      lock_violations++;
    end

  // expectations
  string test_name;
  string target = "";
  int lost_trib = -1;
  int lost_cont_frame = -1;
  int failures = 0;
  int target_failures = 0;
  bit trib_may_gap [TRIBS] = '{default: 1'b0};
  bit expect_clean = 1'b1;
  bit expect_skew_error = 1'b0;
  bit expect_loss = 1'b0;
  int expect_outer_jc [4] = '{default: 0};
  int expect_slot_jc [TRIBS] = '{default: 0};
  int expect_stat = 0;
  int expect_copy = 0;
  int expect_reserved = 0;
  int expect_parity [LANES] = '{default: 0};
  int expect_pattern [LANES] = '{default: 0};
  bit check_pattern = 1'b0;
  bit check_parity = 1'b0;
  bit check_los = 1'b0;
  logic [15:0] expect_los = '0;
  bit expect_complete = 1'b1;
  bit cont_may_lose [4] = '{default: 1'b0};
  int expect_skip [TRIBS] = '{default: -1};
  bit expect_words = 1'b1;
  bit check_runs = 1'b0;

  // longest run of equal bits on lanes 0 to 4 over idle frames that announce Cm = 0
  function automatic int run_bound(int l);
    int short_bound [LANES] = '{19, 13, 14, 14, 14};
    int full_bound [LANES] = '{19, 13, 14, 14, 16};
    if (OUTER_WORDS == 160) return short_bound[l];
    if (OUTER_WORDS == 1520) return full_bound[l];
    return 0;
  endfunction

  function automatic void check(bit condition, string category, string what);
    if (condition) return;
    if (category == target) target_failures++;
    else failures++;
    $display("check failed (%s): %s", category, what);
  endfunction

  function automatic string locate(logic [31:0] word);
    for (int t = 0; t < TRIBS; t++)
      for (int j = 0; j < generator.trib_record[4'(t)].size(); j++)
        if (generator.trib_record[4'(t)][j] == word) return $sformatf("trib %0d word %0d", t, j);
    return "not generated";
  endfunction

  // word compare: the first word after a flagged gap may resume later in the record
  function automatic void compare_trib(int t, output int mismatches, output int skipped,
                                       output int gap_count, output int reached);
    int index = 0;
    bit searching = 1'b0;
    mismatches = 0;
    skipped = 0;
    gap_count = 0;
    if (received[4'(t)].size() > 0 && generator.trib_record[4'(t)].size() > 0 &&
        received[4'(t)][0] != generator.trib_record[4'(t)][0])
      $display("trib %0d: first word received is %s", t, locate(received[4'(t)][0]));

    for (int r = 0; r < received[4'(t)].size(); r++) begin
      logic [31:0] word = received[4'(t)][r];
      if (received_gap[4'(t)][r]) begin
        gap_count++;
        searching = 1'b1;
      end

      if (searching) begin
        int found = -1;
        for (int j = index; j < generator.trib_record[4'(t)].size(); j++)
          if (generator.trib_record[4'(t)][j] == word) begin
            found = j;
            break;
          end
        if (found < 0) begin
          mismatches++;
          if (mismatches <= 3)
            $display("trib %0d word %0d after a gap: %08h not expected (%s)", t, r, word, locate(word));
          continue;
        end
        skipped += found - index;
        index = found;
        searching = 1'b0;
      end

      if (index >= generator.trib_record[4'(t)].size()) begin
        mismatches++;
        if (mismatches <= 3)
          $display("trib %0d word %0d: %08h beyond the record", t, r, word);
        continue;
      end
      if (generator.trib_record[4'(t)][index] != word) begin
        mismatches++;
        if (mismatches <= 3)
          $display("trib %0d word %0d: got %08h expected %08h (%s)", t, r, word,
                   generator.trib_record[4'(t)][index], locate(word));
      end
      index++;
    end
    reached = index;
  endfunction

  task automatic evaluate();
    int total_words = 0;

    // tributary data
    for (int t = 0; t < TRIBS; t++) begin
      int mismatches, skipped, gap_count, reached;
      compare_trib(t, mismatches, skipped, gap_count, reached);
      total_words += reached;
      check(mismatches == 0, "data", $sformatf("trib %0d: %0d words differ from the record", t, mismatches));
      if (expect_complete)
        check(reached >= generator.trib_measured[t], "count",
              $sformatf("trib %0d: recovered %0d of %0d words", t, reached, generator.trib_measured[t]));
      if (expect_words)
        check(generator.trib_measured[t] > 0, "count", $sformatf("trib %0d: no words generated", t));
      if (!trib_may_gap[t])
        check(gap_count == 0 && skipped == 0, "data",
              $sformatf("trib %0d: %0d gaps, %0d words skipped", t, gap_count, skipped));
      else
        $display("trib %0d: %0d gaps, %0d words skipped", t, gap_count, skipped);
      if (expect_skip[t] >= 0)
        check(gap_count == 1 && skipped == expect_skip[t], "data",
              $sformatf("trib %0d: %0d gaps and %0d words skipped, expected one gap of %0d words",
                        t, gap_count, skipped, expect_skip[t]));
    end
    if (first_lock_ns > 0.0)
      $display("frame lock in outer frame %0.2f, payload from frame %0d",
               (first_lock_ns - generator.frame_end_ns(-1)) / (generator.frame_end_ns(0) - generator.frame_end_ns(-1)),
               generator.lead_idle_frames);
    $display("words compared %0d, container frames generated %0d %0d %0d %0d", total_words,
             generator.cont_frame[0], generator.cont_frame[1], generator.cont_frame[2],
             generator.cont_frame[3]);

    // counters
    if (expect_clean) begin
      check(demux.error_count() == 0, "errors", $sformatf("model error count %0d", demux.error_count()));
      check(cont_locked == '1, "errors", "containers not locked at the end");
      check(demux.holdover_frames == longint'(generator.holdover_frames_sent), "errors",
            $sformatf("holdover frames %0d, sent %0d", demux.holdover_frames,
                      generator.holdover_frames_sent));
    end
    for (int c = 0; c < 4; c++)
      check(demux.outer_jc_errors[c] == longint'(expect_outer_jc[c]), "jc",
            $sformatf("container %0d JC errors %0d, expected %0d", c, demux.outer_jc_errors[c],
                      expect_outer_jc[c]));
    for (int t = 0; t < TRIBS; t++)
      check(demux.slot_jc_errors[t] == longint'(expect_slot_jc[t]), "jc",
            $sformatf("trib %0d JC errors %0d, expected %0d", t, demux.slot_jc_errors[t],
                      expect_slot_jc[t]));
    check(demux.stat_errors == longint'(expect_stat), "jc",
          $sformatf("status errors %0d, expected %0d", demux.stat_errors, expect_stat));
    check(demux.outer_copy_errors == longint'(expect_copy), "overhead",
          $sformatf("outvoted outer JC and STAT copies %0d, expected %0d", demux.outer_copy_errors, expect_copy));
    check(demux.outer_reserved_errors == longint'(expect_reserved), "overhead",
          $sformatf("overhead words with reserved bits set %0d, expected %0d", demux.outer_reserved_errors,
                    expect_reserved));
    if (expect_skew_error) begin
      check(demux.skew_errors > 0, "skew", "skew beyond the window not reported");
      check(lane_locked == '1, "errors", $sformatf("lanes locked %05b", lane_locked));
    end else
      check(demux.skew_errors == 0, "skew", $sformatf("skew errors %0d", demux.skew_errors));
    check(lock_violations == 0, "loss",
          $sformatf("frame lock high while a lane was out of lock (%0d samples)", lock_violations));
    if (expect_loss) begin
      check(demux.loss_count() > 0, "loss", "loss of frame not counted");
      check(lock_drops > 0, "loss", "frame lock never dropped");
      check(frame_locked, "errors", "frame lock not regained");
    end else if (!expect_skew_error) begin
      for (int l = 0; l < LANES; l++)
        check(demux.lane_losses[l] == 0, "loss", $sformatf("lane %0d losses %0d", l, demux.lane_losses[l]));
      check(lock_drops == 0 && frame_locked && lane_locked == '1, "loss",
            $sformatf("frame lock dropped %0d times or lost at the end", lock_drops));
    end
    if (!expect_loss)
      for (int c = 0; c < 4; c++)
        if (!cont_may_lose[c])
          check(demux.cont_losses[c] == 0, "loss",
                $sformatf("container %0d losses %0d", c, demux.cont_losses[c]));
    if (check_parity)
      for (int l = 0; l < LANES; l++)
        check(demux.parity_errors[l] == longint'(expect_parity[l]), "parity",
              $sformatf("lane %0d parity errors %0d, expected %0d", l, demux.parity_errors[l],
                        expect_parity[l]));
    if (check_pattern)
      for (int l = 0; l < LANES; l++)
        check(demux.pattern_errors[l] == longint'(expect_pattern[l]), "pattern",
              $sformatf("lane %0d pattern errors %0d, expected %0d", l, demux.pattern_errors[l],
                        expect_pattern[l]));
    if (check_los)
      check(trib_los == expect_los, "los", $sformatf("LOS %04h, expected %04h", trib_los, expect_los));
    if (check_runs) begin
      check(demux.frame_count() >= 30, "errors",
            $sformatf("%0d frames received, too few to pass the count wrap", demux.frame_count()));
      for (int l = 0; l < LANES; l++)
        check(demux.longest_run[l] > 0 && demux.longest_run[l] <= run_bound(l), "runs",
              $sformatf("lane %0d longest run %0d bits, bound %0d", l, demux.longest_run[l], run_bound(l)));
    end

    // every planned fault reached the wire
    foreach (generator.faults[f])
      check(generator.faults[f].hits > 0, "fault", $sformatf("fault %0d was never applied", f));
  endtask

  // fault placement
  function automatic int payload_frame(int low, int high);
    return generator.lead_idle_frames + generator.random_range(low, high);
  endfunction

  function automatic int two_copies();
    int pairs [3] = '{3, 5, 6};
    return pairs[generator.random_below(3)];
  endfunction

  function automatic int one_copy();
    return 1 << generator.random_below(3);
  endfunction

  task automatic configure();
    int last = generator.payload_frames - generator.tail_frames - 3;
    int cont_frames = CONT_WORDS == 144 ? 7 : 30;

    // losses are placed after every container has locked, about three container frames in
    int settled = CONT_WORDS == 144 ? 12 : 6;

    case (test_name)
      "clean": begin
        generator.random_skew(window);
        generator.multiframe_start = 12'(4096 - 20);
      end

      // a link bit error must reach the error count
      "selftest_errors": begin
        generator.random_skew(window);
        generator.add_fault(generator.FAULT_LANE_BIT, payload_frame(1, 1), generator.random_below(LANES),
                            0, 0, 0, 8);
        target = "errors";
      end

      // words recorded but sent as idle must show as missing
      "selftest_count": begin
        generator.random_skew(window);
        generator.add_fault(generator.FAULT_CUT, payload_frame(last - 2, last - 2), 0, 0, 0, 0, 1000);
        target = "count";
      end

      "selftest_fault": begin
        generator.random_skew(window);
        generator.add_fault(generator.FAULT_DATA, 100000, 0, 0, 0, 0);
        target = "fault";
      end

      "random_cm": begin
        generator.outer_cm_mode = 1;
        generator.slot_cm_mode = 1;
        generator.random_skew(window);
      end

      // one bad copy in every field, data must be exact
      "jc_single": begin
        generator.random_skew(window);
        for (int c = 0; c < 4; c++)
          generator.add_fault(generator.FAULT_OUTER_JC, payload_frame(1, last), c, 0, one_copy(),
                              generator.random_below(2));
        generator.add_fault(generator.FAULT_STAT, payload_frame(1, last / 2), 0, 0, one_copy(),
                            generator.BAD_CRC);
        generator.add_fault(generator.FAULT_STAT, payload_frame(last / 2 + 1, last), 0, 0, one_copy(),
                            generator.WRONG_VALUE);
        for (int t = 0; t < TRIBS; t++)
          generator.add_fault(generator.FAULT_CONT_JC, generator.random_range(1, cont_frames),
                              t / 4, t % 4, one_copy(), generator.random_below(2));
        // the four outer JC faults and the two STAT faults each leave one copy outvoted
        expect_copy = 6;
      end

      // one reserved overhead bit set: the data stays exact and the word is counted; the
      // self-test sets one and expects none
      "reserved", "selftest_reserved": begin
        generator.random_skew(window);
        generator.add_fault(generator.FAULT_RESERVED, payload_frame(1, last), 0, 0, 0, 0);
        if (test_name == "reserved") expect_reserved = 1;
        else target = "overhead";
      end

      // one wrong STAT copy that keeps a valid crc, which the far end outvotes; the self-test
      // expects none
      "selftest_copy": begin
        generator.random_skew(window);
        generator.add_fault(generator.FAULT_STAT, payload_frame(1, last), 0, 0, one_copy(),
                            generator.WRONG_VALUE);
        target = "overhead";
      end

      // two bad copies of one field; the self-tests send one and still expect the error
      "jc_double_outer", "selftest_jc_double_outer": begin
        int c = generator.random_below(4);
        generator.random_skew(window);
        generator.idle_percent = 0;
        generator.add_fault(generator.FAULT_OUTER_JC, payload_frame(settled, last / 2), c, 0,
                            test_name == "jc_double_outer" ? two_copies() : one_copy(),
                            generator.random_below(2));
        expect_clean = 1'b0;
        expect_outer_jc[c] = 1;
        cont_may_lose[c] = 1'b1;
        for (int s = 0; s < 4; s++) trib_may_gap[4 * c + s] = 1'b1;
        if (test_name != "jc_double_outer") begin
          target = "jc";
          expect_copy = 1;
        end
      end

      "jc_double_slot", "selftest_jc_double_slot", "selftest_skip": begin
        int t = generator.random_below(TRIBS);
        lost_trib = t;
        lost_cont_frame = generator.random_range(2, cont_frames);
        generator.random_skew(window);
        generator.add_fault(generator.FAULT_CONT_JC, lost_cont_frame, t / 4, t % 4,
                            test_name == "selftest_jc_double_slot" ? one_copy() : two_copies(),
                            generator.random_below(2));
        expect_clean = 1'b0;
        expect_slot_jc[t] = 1;
        trib_may_gap[t] = 1'b1;
        if (test_name == "selftest_jc_double_slot") target = "jc";

        // the next frame is lost too, so the gap is one frame longer than expected
        if (test_name == "selftest_skip") begin
          generator.add_fault(generator.FAULT_CONT_JC, lost_cont_frame + 1, t / 4, t % 4,
                              two_copies(), generator.random_below(2));
          expect_slot_jc[t] = 2;
          target = "data";
        end
      end

      "stat_double", "selftest_stat_double": begin
        generator.random_skew(window);
        generator.idle_percent = 0;
        generator.add_fault(generator.FAULT_STAT, payload_frame(settled, last / 2), 0, 0,
                            test_name == "stat_double" ? two_copies() : one_copy(), generator.BAD_CRC);
        if (test_name != "stat_double") begin
          target = "jc";
          expect_copy = 1;
        end
        expect_clean = 1'b0;
        expect_stat = 1;
        trib_may_gap = '{default: 1'b1};
        cont_may_lose = '{default: 1'b1};
      end

      // widest skew inside the window, then one UI beyond
      "skew_edge": begin
        int early = generator.random_below(LANES);
        int late = (early + 1 + generator.random_below(LANES - 1)) % LANES;
        for (int l = 0; l < LANES; l++) generator.skew_ui[l] = real'(generator.random_range(0, window));
        generator.skew_ui[early] = 0.2;
        generator.skew_ui[late] = real'(window) - 0.2;
      end

      "skew_beyond", "selftest_skew_beyond": begin
        int wide = generator.random_below(LANES);
        for (int l = 0; l < LANES; l++) generator.skew_ui[l] = 0.0;
        generator.skew_ui[wide] = test_name == "skew_beyond" ? real'(window + 1) : real'(window);
        expect_clean = 1'b0;
        expect_skew_error = 1'b1;
        expect_complete = 1'b0;
        trib_may_gap = '{default: 1'b1};
        if (test_name != "skew_beyond") target = "skew";
      end

      // wrong alignment pattern on one lane, late or before the containers lock
      "aw_loss", "aw_loss_early", "selftest_aw_loss": begin
        generator.random_skew(window);
        if (test_name == "aw_loss")
          generator.add_fault(generator.FAULT_AW, payload_frame(settled, settled + 4), 0, 0,
                              1 << generator.random_below(LANES), 0, 2 * loss_frames + 2);
        if (test_name == "aw_loss_early")
          generator.add_fault(generator.FAULT_AW, payload_frame(0, 1), 0, 0,
                              1 << generator.random_below(LANES), 0, 2 * loss_frames + 2);
        expect_clean = 1'b0;
        expect_loss = 1'b1;
        trib_may_gap = '{default: 1'b1};
        if (test_name == "selftest_aw_loss") target = "loss";
      end

      "aw_short", "selftest_aw_short": begin
        int bad = generator.random_below(LANES);
        generator.random_skew(window);
        if (test_name == "aw_short")
          generator.add_fault(generator.FAULT_AW, payload_frame(4, 8), 0, 0, 1 << bad, 0,
                              loss_frames - 1);
        else
          target = "pattern";
        expect_clean = 1'b0;
        check_pattern = 1'b1;
        expect_pattern[bad] = loss_frames - 1;
      end

      // link bit errors on stuff, counted by the parity of the next frame
      "parity", "selftest_parity": begin
        generator.random_skew(window);
        for (int l = 0; l < LANES; l++)
          for (int n = 0; n < 2; n++)
            generator.add_fault(generator.FAULT_LANE_BIT, generator.lead_idle_frames + 1 + 8 * n, l, 0, 0, 0, 8);
        expect_clean = 1'b0;
        check_parity = 1'b1;
        for (int l = 0; l < LANES; l++) expect_parity[l] = test_name == "parity" ? 2 : 0;
        if (test_name != "parity") target = "parity";
      end

      "los", "selftest_los": begin
        generator.random_skew(window);
        for (int c = 0; c < 4; c++) begin
          generator.los_pattern[c] = 4'(generator.random_range(1, 14));
          expect_los[4 * c +: 4] = generator.los_pattern[c];
        end
        if (test_name != "los") begin
          for (int c = 0; c < 4; c++) generator.los_pattern[c] = ~generator.los_pattern[c];
          target = "los";
        end
        check_los = 1'b1;
      end

      // idle frames through a multiframe count wrap, with one plain payload in the self-test
      "idle_runs", "selftest_idle_runs": begin
        generator.random_skew(window);
        generator.outer_cm_mode = 2;
        generator.lead_idle_frames = 40;
        generator.payload_frames = 0;
        generator.multiframe_start = 12'(4096 - 20);
        expect_clean = 1'b0;
        expect_words = 1'b0;
        check_runs = 1'b1;
        if (run_bound(0) == 0) $fatal(1, "no run bound for a frame of %0d words", OUTER_WORDS);
        if (test_name != "idle_runs") begin
          generator.add_fault(generator.FAULT_PLAIN, 30, 0, 0, 0, 0);
          target = "runs";
        end
      end

      // a data bit flipped on the link must show as a mismatch
      "selftest_data": begin
        generator.random_skew(window);
        generator.add_fault(generator.FAULT_DATA, payload_frame(2, last), 0,
                            generator.random_below(TRIBS), 0, 0, generator.payload_frames);
        target = "data";
      end

      default: begin
        $display("RESULT %s UNKNOWN", test_name);
        $fatal(1, "unknown test %s", test_name);
      end
    endcase
  endtask

  initial begin : run
    automatic longint unsigned seed = 1;
    automatic real settle_ns;
    automatic bit passed;
    automatic string verdict;

    if (!$value$plusargs("test=%s", test_name)) $fatal(1, "no +test given");
    void'($value$plusargs("seed=%d", seed));
    generator.seed_from(seed);
    window = demux.DESKEW_WINDOW_UI;
    loss_frames = demux.LOSS_FRAMES;
    // the tail covers two container frames, which bounds the far end's delivery delay
    if (OUTER_WORDS == 1520) begin
      generator.payload_frames = 64;
      generator.tail_frames = 5;
    end else begin
      generator.payload_frames = 72;
      generator.tail_frames = test_name == "random_cm" ? 24 : 12;
    end
    generator.ui_ns = 1000.0 / 600.0 * (1.0 + real'(generator.random_range(-100, 100)) * 1.0e-6);
    configure();
    $display("test %s seed %0d outer %0d container %0d window %0d UI, skew %0.2f %0.2f %0.2f %0.2f %0.2f",
             test_name, seed, OUTER_WORDS, CONT_WORDS, window, generator.skew_ui[0],
             generator.skew_ui[1], generator.skew_ui[2], generator.skew_ui[3], generator.skew_ui[4]);
    generator.start();

    // run out the payload and a few idle frames
    /* verilator lint_off ZERODLY */
    settle_ns = generator.frame_end_ns(generator.lead_idle_frames + generator.payload_frames + 4);
    #(settle_ns - $realtime);
    for (int poll = 0; poll < 1000; poll++) begin
      automatic int pending = 0;
      for (int t = 0; t < TRIBS; t++) pending += demux.pending_words(t);
      if (pending == 0) break;
      #100.0;
    end
    #50.0;
    /* verilator lint_on ZERODLY */

    // a lost slot JC costs exactly the next container frame of that tributary
    if (lost_trib >= 0 && test_name != "selftest_jc_double_slot")
      expect_skip[lost_trib] = generator.trib_frame_start[4'(lost_trib)][lost_cont_frame + 2] -
                               generator.trib_frame_start[4'(lost_trib)][lost_cont_frame + 1];
    evaluate();
    demux.report();

    // a self-test passes only when its own check caught the planted fault
    if (target != "") begin
      passed = target_failures > 0 && failures == 0;
      verdict = passed ? $sformatf("PASS (fault detected by the %s check)", target) :
                         $sformatf("FAIL (%s check failures %0d, other failures %0d)", target,
                                   target_failures, failures);
    end else begin
      passed = failures == 0;
      verdict = passed ? "PASS" : $sformatf("FAIL (%0d checks)", failures);
    end
    $display("RESULT %s %s", test_name, verdict);
    if (passed) $finish;
    else $fatal(1, "%s failed", test_name);
  end

  // watchdog
  initial begin
    #(5.0e6);
    $display("RESULT %s TIMEOUT", test_name);
    $fatal(1, "time-out");
  end

endmodule
