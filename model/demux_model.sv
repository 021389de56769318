`timescale 1ns/1fs
/* verilator lint_off UNUSEDSIGNAL */

module demux_model
  import demux_pkg::*;
  import desync_pkg::*;
#(
  parameter int  OUTER_WORDS = 1520,
  parameter int  CONT_WORDS = 400,
  parameter real UI_NS = 1000.0 / 600.0,
  parameter real SAMPLE_DELAY_NS = UI_NS / 2.0,
  parameter int  DESKEW_WINDOW_UI = 8,
  parameter int  LOCK_FRAMES = 3,
  parameter int  LOSS_FRAMES = 3,
  parameter int  CONT_LOCK_FRAMES = 2,
  parameter int  CONT_LOSS_FRAMES = 3,
  parameter int  ALIGN_ERROR_BITS = 2,
  parameter real TRIB_RATE_BPS = 150.0e6,
  parameter real DESYNC_BANDWIDTH_HZ = 10.0,
  parameter real DESYNC_ACQUIRE_HZ = 1000.0,
  parameter real DESYNC_DAMPING = 0.707,
  parameter real WANDER_TOLERANCE_UI = 64.0,
  parameter real MTIE_WINDOW_S [WINDOWS] = '{20.0e-6, 100.0e-6, 1.0e-3, 10.0e-3},
  parameter real OUT_CLK_NS = 4.0,
  parameter bit  VERBOSE = 1'b0
) (
  input  logic              fwd_clk,
  input  logic [4:0]        lane,
  output logic              out_clk,
  output logic [15:0]       trib_valid,
  output logic [15:0][31:0] trib_word,
  output logic [15:0]       trib_gap,
  output logic [4:0]        lane_locked,
  output logic              frame_locked,
  output logic [3:0]        cont_locked,
  output logic              link_idle,
  output logic              link_holdover,
  output logic [15:0]       trib_los
);

  localparam int LANE_WORDS = OUTER_WORDS / LANES;
  localparam int LANE_BITS = 32 * LANE_WORDS;
  localparam int OUTER_POSITIONS = (OUTER_WORDS - OUTER_OVERHEAD) / CONTAINERS;
  localparam int SLOT_POSITIONS = (CONT_WORDS - CONT_OVERHEAD) / SLOTS;
  localparam int BIT_HISTORY = (LOCK_FRAMES + 1) * LANE_BITS;
  localparam int WORD_HISTORY = (CONT_LOCK_FRAMES + 1) * CONT_WORDS;
  localparam longint STALE_BITS = (longint'(LOCK_FRAMES) + 64'sd2) * longint'(LANE_BITS);
  localparam longint BIT_HISTORY_L = longint'(BIT_HISTORY);
  localparam longint LANE_BITS_L = longint'(LANE_BITS);
  localparam longint WORD_HISTORY_L = longint'(WORD_HISTORY);
  localparam longint CONT_WORDS_L = longint'(CONT_WORDS);

  // counters
  longint frames;
  longint idle_frames;
  longint holdover_frames;
  longint dropped_lane_frames;
  longint skew_errors;
  longint stat_errors;
  longint outer_stuff_errors;
  // Copies that the far end outvotes, and bits that the outer frame sets to zero. Neither costs
  // data, so neither is part of error_count().
  longint outer_copy_errors;           // JC and STAT copies that differ from their voted field
  longint outer_reserved_errors;       // STAT words and word 15 with a reserved bit set
  longint lane_losses [LANES];
  longint pattern_errors [LANES];
  longint pattern_rejects [LANES];     // alignment words more than ALIGN_ERROR_BITS off
  longint parity_errors [LANES];
  longint parity_error_bits [LANES];
  int     skew_bits [LANES];
  int     longest_run [LANES];
  int     max_skew_bits;
  int     reported_skew;
  real    eye_margin_ns [LANES];
  longint outer_jc_errors [CONTAINERS];
  longint cont_frames [CONTAINERS];
  longint cont_losses [CONTAINERS];
  longint cont_gap_losses [CONTAINERS];
  longint cont_pattern_errors [CONTAINERS];
  longint cont_pattern_rejects [CONTAINERS];
  longint cont_stuff_errors [CONTAINERS];
  longint slot_jc_errors [TRIBUTARIES];
  longint words [TRIBUTARIES];
  longint gaps [TRIBUTARIES];
  longint lost_frames [TRIBUTARIES];
  longint los_frames [TRIBUTARIES];

  desync_loop desync [TRIBUTARIES];

  // sampling
  logic   sample_clk;
  real    last_edge;
  longint bit_count;
  real    sample_time [BIT_HISTORY];
  bit     bit_history [LANES][BIT_HISTORY];
  logic [31:0] bit_shift [LANES];
  bit     run_bit [LANES];
  int     run_length [LANES];

  // lane alignment
  candidate_list lane_candidates [LANES];
  bit          lane_lock [LANES];
  longint      lane_cursor [LANES];
  logic [31:0] lane_shift [LANES];
  int          lane_bit [LANES];
  int          lane_word [LANES];
  int          lane_count [LANES];
  int          lane_bad_run [LANES];
  longint      lane_origin [LANES];
  lane_frame   lane_building [LANES];
  frame_list   lane_pending [LANES];

  // outer frame
  word_array_t scramble;
  bit          have_last;
  int          last_count;
  logic [7:0]  last_parity [LANES];
  bit          announced_known [CONTAINERS];
  int          announced_cm [CONTAINERS];

  // container alignment
  longint      cont_count [CONTAINERS];
  logic [31:0] word_history [CONTAINERS][WORD_HISTORY];
  real         word_time [CONTAINERS][WORD_HISTORY];
  candidate_list cont_candidates [CONTAINERS];
  bit          cont_lock [CONTAINERS];
  longint      cont_cursor [CONTAINERS];
  int          cont_position [CONTAINERS];
  int          cont_expected [CONTAINERS];
  int          cont_bad_run [CONTAINERS];
  longint      cont_origin [CONTAINERS];
  bit          cont_open [CONTAINERS];
  bit          cont_aligned [CONTAINERS];
  logic [15:0] cont_jc [CONTAINERS][3][SLOTS];

  // slot state
  bit          slot_known [TRIBUTARIES];
  int          slot_cm [TRIBUTARIES];
  int          slot_frac [TRIBUTARIES];
  bit          next_known [TRIBUTARIES];
  int          next_cm [TRIBUTARIES];
  int          next_frac [TRIBUTARIES];
  bit          trib_started [TRIBUTARIES];
  bit          gap_pending [TRIBUTARIES];
  longint      phase_words [TRIBUTARIES];

  word_list    held_words [TRIBUTARIES];
  word_list    trib_queue [TRIBUTARIES];

  initial begin
    if (OUTER_WORDS % (LANES * CONTAINERS) != 0 || OUTER_WORDS < 120)
      $fatal(1, "demux_model: OUTER_WORDS %0d is not a multiple of 20 of at least 120", OUTER_WORDS);
    if ((CONT_WORDS - CONT_OVERHEAD) % SLOTS != 0 || CONT_WORDS < 132)
      $fatal(1, "demux_model: CONT_WORDS %0d gives no whole slot positions", CONT_WORDS);
    if (SAMPLE_DELAY_NS <= 0.0 || SAMPLE_DELAY_NS >= UI_NS)
      $fatal(1, "demux_model: SAMPLE_DELAY_NS must lie inside one UI");

    scramble = keystream(OUTER_WORDS);
    bit_count = 0;
    reported_skew = 0;
    have_last = 1'b0;
    last_count = 0;
    foreach (desync[t])
      desync[t] = new(DESYNC_BANDWIDTH_HZ, DESYNC_ACQUIRE_HZ, DESYNC_DAMPING,
                      TRIB_RATE_BPS / 32.0, WANDER_TOLERANCE_UI, MTIE_WINDOW_S);
    for (int l = 0; l < LANES; l++) begin
      lane_candidates[l] = new;
      lane_pending[l] = new;
      lane_building[l] = null;
      lane_lock[l] = 1'b0;
      bit_shift[l] = '0;
      last_parity[l] = '0;
      run_length[l] = 0;
    end
    for (int c = 0; c < CONTAINERS; c++) begin
      cont_candidates[c] = new;
      cont_count[c] = 0;
      cont_lock[c] = 1'b0;
      cont_open[c] = 1'b0;
      announced_known[c] = 1'b0;
      announced_cm[c] = 0;
    end
    for (int t = 0; t < TRIBUTARIES; t++) begin
      trib_queue[t] = new;
      held_words[t] = new;
      slot_known[t] = 1'b0;
      next_known[t] = 1'b0;
      trib_started[t] = 1'b0;
      gap_pending[t] = 1'b0;
      phase_words[t] = 0;
    end
    lane_locked = '0;
    frame_locked = 1'b0;
    cont_locked = '0;
    link_idle = 1'b0;
    link_holdover = 1'b0;
    trib_los = '0;
    clear_counters();
  end

  function automatic void clear_counters();
    frames = 0;
    idle_frames = 0;
    holdover_frames = 0;
    dropped_lane_frames = 0;
    skew_errors = 0;
    stat_errors = 0;
    outer_stuff_errors = 0;
    outer_copy_errors = 0;
    outer_reserved_errors = 0;
    max_skew_bits = 0;
    foreach (lane_losses[l]) begin
      lane_losses[l] = 0;
      pattern_errors[l] = 0;
      pattern_rejects[l] = 0;
      parity_errors[l] = 0;
      parity_error_bits[l] = 0;
      skew_bits[l] = 0;
      longest_run[l] = 0;
      eye_margin_ns[l] = UI_NS;
    end
    foreach (outer_jc_errors[c]) begin
      outer_jc_errors[c] = 0;
      cont_frames[c] = 0;
      cont_losses[c] = 0;
      cont_gap_losses[c] = 0;
      cont_pattern_errors[c] = 0;
      cont_pattern_rejects[c] = 0;
      cont_stuff_errors[c] = 0;
    end
    foreach (words[t]) begin
      slot_jc_errors[t] = 0;
      words[t] = 0;
      gaps[t] = 0;
      lost_frames[t] = 0;
      los_frames[t] = 0;
      if (desync[t] != null) desync[t].clear();
    end
  endfunction

  function automatic void note(string text);
    if (VERBOSE) $display("%0.3f us demux_model: %s", $realtime / 1.0e3, text);
  endfunction

  // pin sampling
  always @(fwd_clk) begin
    last_edge = $realtime;
    sample_clk <= #(SAMPLE_DELAY_NS) fwd_clk;
  end

  always @(sample_clk) sample(lane, $realtime);

  for (genvar l = 0; l < LANES; l++) begin : g_eye
    always @(lane[l]) begin
      real offset;
      offset = $realtime - last_edge - SAMPLE_DELAY_NS;
      offset = offset - UI_NS * $floor(offset / UI_NS + 0.5);
      if (offset < 0.0) offset = -offset;
      if (offset < eye_margin_ns[l]) eye_margin_ns[l] = offset;
    end
  end

  function automatic void sample(logic [4:0] bits, real now);
    int index;
    index = int'(bit_count % BIT_HISTORY_L);
    sample_time[index] = now;
    for (int l = 0; l < LANES; l++) begin
      bit_history[l][index] = bits[l];
      bit_shift[l] = {bit_shift[l][30:0], bits[l]};
      count_run(l, bits[l]);
      if (lane_lock[l]) lane_consume(l);
      lane_hunt(l);
    end
    bit_count++;
  endfunction

  // runs of equal bits, counted only while the lane is in lock
  function automatic void count_run(int l, logic value);
    if (!lane_lock[l]) begin
      run_length[l] = 0;
      return;
    end
    if (run_length[l] != 0 && value == run_bit[l]) begin
      run_length[l]++;
    end else begin
      run_bit[l] = value;
      run_length[l] = 1;
    end
    if (run_length[l] > longest_run[l]) longest_run[l] = run_length[l];
  endfunction

  // lane alignment
  function automatic void lane_hunt(int l);
    candidate found;
    int count;

    lane_candidates[l].expire(bit_count);
    if (bit_shift[l][31:16] != FRAME_PATTERN || bit_shift[l][15:12] != 4'(l)) return;
    if (lane_lock[l] && (bit_count - 31 - lane_origin[l]) % LANE_BITS_L == 0) return;

    count = int'(bit_shift[l][11:0]);
    found = lane_candidates[l].take(bit_count, count);
    if (found == null) begin
      found = new(bit_count - 31, bit_count + LANE_BITS_L, count);
      lane_candidates[l].add(found);
      return;
    end

    found.hits++;
    found.expected_index += LANE_BITS_L;
    found.next_count = (found.next_count + 1) % 4096;
    if (found.hits < LOCK_FRAMES) begin
      lane_candidates[l].add(found);
      return;
    end

    // a second alignment only takes over once the current one has failed
    if (lane_lock[l]) begin
      if (lane_bad_run[l] == 0) return;
      lane_losses[l]++;
      $display("%0.3f us demux_model: lane %0d realigned", $realtime / 1.0e3, l);
    end

    // replay from the first alignment word of the run
    lane_candidates[l].clear();
    lane_building[l] = null;
    lane_lock[l] = 1'b1;
    lane_locked[l] = 1'b1;
    lane_origin[l] = found.first_index;
    lane_cursor[l] = found.first_index;
    lane_bit[l] = 0;
    lane_word[l] = 0;
    lane_count[l] = found.first_count;
    lane_bad_run[l] = 0;
    note($sformatf("lane %0d locked, multiframe count %0d", l, found.first_count));
    lane_consume(l);
  endfunction

  function automatic void lane_consume(int l);
    int index;
    while (lane_lock[l] && lane_cursor[l] <= bit_count) begin
      index = int'(lane_cursor[l] % BIT_HISTORY_L);
      lane_shift[l] = {lane_shift[l][30:0], 1'(bit_history[l][index])};
      lane_bit[l]++;
      if (lane_bit[l] == 32) begin
        lane_bit[l] = 0;
        lane_word_done(l, lane_shift[l], sample_time[index]);
      end
      lane_cursor[l]++;
    end
  endfunction

  // a lane frame is released only when its own alignment word and the next one are both within
  // ALIGN_ERROR_BITS of the expected word, so a frame cut short by a framer restart is never used
  function automatic void lane_word_done(int l, logic [31:0] value, real now);
    lane_frame frame;
    logic [31:0] expected;
    bit near;

    if (lane_word[l] == 0) begin
      expected = {FRAME_PATTERN, 4'(l), 12'(lane_count[l])};
      near = $countones(value ^ expected) <= ALIGN_ERROR_BITS;
      if (!near) pattern_rejects[l]++;
      if (value == expected) begin
        lane_bad_run[l] = 0;
      end else begin
        pattern_errors[l]++;
        lane_bad_run[l]++;
        note($sformatf("lane %0d alignment word %08h, expected count %0d", l, value, lane_count[l]));
      end

      frame = lane_building[l];
      lane_building[l] = null;
      if (frame != null) begin
        if (frame.aligned && near) lane_release(l, frame);
        else dropped_lane_frames++;
      end

      if (lane_bad_run[l] >= LOSS_FRAMES) begin
        lane_losses[l]++;
        lane_lock[l] = 1'b0;
        lane_locked[l] = 1'b0;
        frame_locked = 1'b0;
        $display("%0.3f us demux_model: lane %0d loss of frame", $realtime / 1.0e3, l);
        return;
      end
      frame = new(l, lane_count[l], lane_cursor[l] - 31, now, LANE_WORDS);
      frame.aligned = near;
      lane_building[l] = frame;
    end

    frame = lane_building[l];
    frame.put(lane_word[l], value);
    lane_word[l]++;
    if (lane_word[l] == LANE_WORDS) begin
      frame.end_time = now;
      lane_word[l] = 0;
      lane_count[l] = (lane_count[l] + 1) % 4096;
    end
  endfunction

  function automatic void lane_release(int l, lane_frame frame);
    lane_pending[l].add(frame);
    drop_stale(frame.start_bit);
    assemble();
  endfunction

  // deskew
  function automatic void drop_stale(longint newest);
    for (int l = 0; l < LANES; l++)
      while (lane_pending[l].size() != 0 && lane_pending[l].head().start_bit < newest - STALE_BITS) begin
        lane_pending[l].pop();
        dropped_lane_frames++;
      end
  endfunction

  function automatic void assemble();
    lane_frame set [LANES];
    longint earliest;
    longint latest;
    int oldest;
    bit aligned;

    forever begin
      for (int l = 0; l < LANES; l++)
        if (lane_pending[l].size() == 0) return;

      aligned = 1'b1;
      oldest = 0;
      for (int l = 0; l < LANES; l++) begin
        set[l] = lane_pending[l].head();
        if (set[l].count != set[0].count) aligned = 1'b0;
        if (set[l].start_bit < set[oldest].start_bit) oldest = l;
      end
      if (!aligned) begin
        lane_pending[oldest].pop();
        dropped_lane_frames++;
        continue;
      end
      for (int l = 0; l < LANES; l++) lane_pending[l].pop();

      earliest = set[0].start_bit;
      latest = set[0].start_bit;
      for (int l = 1; l < LANES; l++) begin
        if (set[l].start_bit < earliest) earliest = set[l].start_bit;
        if (set[l].start_bit > latest) latest = set[l].start_bit;
      end
      for (int l = 0; l < LANES; l++) skew_bits[l] = int'(set[l].start_bit - earliest);
      if (int'(latest - earliest) > max_skew_bits) max_skew_bits = int'(latest - earliest);

      if (latest - earliest > longint'(DESKEW_WINDOW_UI)) begin
        skew_errors++;
        dropped_lane_frames += longint'(LANES);
        frame_locked = 1'b0;
        if (int'(latest - earliest) != reported_skew)
          $display("%0.3f us demux_model: lane skew %0d UI beyond the %0d UI window", $realtime / 1.0e3,
                   latest - earliest, DESKEW_WINDOW_UI);
        reported_skew = int'(latest - earliest);
        continue;
      end
      reported_skew = 0;
      outer_frame(set);
    end
  endfunction

  // outer frame
  function automatic void outer_frame(lane_frame set [LANES]);
    logic [31:0] value [OUTER_WORDS];
    real         arrival [OUTER_WORDS];
    logic [7:0]  parity [LANES];
    logic [15:0] stat;
    logic [15:0] field;
    logic [7:0]  received;
    bit          stat_known;
    bit          idle;
    bit          continuous;
    bit          known [CONTAINERS];
    int          cm [CONTAINERS];
    int          count;
    int          l;
    int          row;
    int          index;

    count = set[0].count;
    continuous = have_last && count == (last_count + 1) % 4096;

    for (int i = 0; i < OUTER_WORDS; i++) begin
      l = i % LANES;
      row = i / LANES;
      value[i] = i < LANES ? set[l].get(row) : set[l].get(row) ^ scramble[i];
      arrival[i] = set[l].start_time + (set[l].end_time - set[l].start_time) * row / (LANE_WORDS - 1);
    end

    // lane parity
    for (l = 0; l < LANES; l++) begin
      parity[l] = '0;
      for (int w = 0; w < LANE_WORDS; w++) parity[l] ^= bip8(set[l].get(w));
    end
    if (continuous)
      for (l = 0; l < LANES; l++) begin
        received = l < 4 ? value[14][31 - 8 * l -: 8] : value[15][31:24];
        if (received != last_parity[l]) begin
          parity_errors[l]++;
          parity_error_bits[l] += $countones(received ^ last_parity[l]);
          note($sformatf("lane %0d parity error", l));
        end
      end
    last_parity = parity;

    // status and justification
    stat_known = vote3(value[11][31:16], value[12][31:16], value[13][31:16], stat);
    idle = stat[15];
    if (!stat_known) begin
      stat_errors++;
      note($sformatf("frame %0d status unreadable", count));
    end
    for (int k = 0; k < 3; k++) begin
      if (stat_known && value[11 + k][31:16] != stat) begin
        outer_copy_errors++;
        note($sformatf("frame %0d STAT copy %0d differs from the voted field", count, k));
      end
      if (value[11 + k][15:0] != '0) begin
        outer_reserved_errors++;
        note($sformatf("frame %0d reserved bits of STAT copy %0d set", count, k));
      end
    end
    if (value[15][23:0] != '0) begin
      outer_reserved_errors++;
      note($sformatf("frame %0d reserved bits of word 15 set", count));
    end
    for (int c = 0; c < CONTAINERS; c++) begin
      known[c] = stat_known && (idle || (continuous && announced_known[c]));
      cm[c] = idle ? 0 : announced_cm[c];
    end
    for (int c = 0; c < CONTAINERS; c++) begin
      index = 5 + c / 2;
      if (c % 2 == 0)
        announced_known[c] = vote3(value[index][31:16], value[index + 2][31:16], value[index + 4][31:16], field);
      else
        announced_known[c] = vote3(value[index][15:0], value[index + 2][15:0], value[index + 4][15:0], field);
      announced_cm[c] = int'(field[15:7]);
      if (announced_known[c] && announced_cm[c] > OUTER_POSITIONS) announced_known[c] = 1'b0;
      for (int k = 0; k < 3; k++)
        if (announced_known[c] && (c % 2 == 0 ? value[index + 2 * k][31:16] : value[index + 2 * k][15:0]) != field) begin
          outer_copy_errors++;
          note($sformatf("frame %0d container %0d JC copy %0d differs from the voted field", count, c, k));
        end
      if (!announced_known[c]) begin
        outer_jc_errors[c]++;
        note($sformatf("frame %0d container %0d justification control unreadable", count, c));
      end
    end

    // containers
    for (int c = 0; c < CONTAINERS; c++) begin
      if (!known[c] || (have_last && !continuous)) container_gap(c);
      for (int k = 1; k <= OUTER_POSITIONS; k++) begin
        index = OUTER_OVERHEAD + CONTAINERS * (k - 1) + c;
        if (!known[c]) continue;
        if (!idle && carries_data(k, cm[c], OUTER_POSITIONS))
          container_word(c, value[index], arrival[index]);
        else if (value[index] != '0)
          outer_stuff_errors++;
      end
    end

    have_last = 1'b1;
    last_count = count;
    frames++;
    if (stat_known && idle) idle_frames++;
    if (stat_known && stat[14]) holdover_frames++;

    // frames already queued on other lanes are still assembled after a lane loss, but they
    // must not raise frame lock again until that lane has relocked
    frame_locked = lane_locked == '1;
    if (stat_known) begin
      link_idle = idle;
      link_holdover = stat[14];
    end
  endfunction

  // container alignment
  // Alignment given up with the outer frame is counted apart from cont_losses, because it
  // follows a frame loss that the lane counters already report.
  function automatic void container_gap(int c);
    cont_candidates[c].clear();
    if (cont_lock[c]) begin
      cont_gap_losses[c]++;
      note($sformatf("container %0d loses alignment after unknown words", c));
    end
    container_unlock(c);
  endfunction

  function automatic void container_unlock(int c);
    cont_lock[c] = 1'b0;
    cont_locked[c] = 1'b0;
    cont_open[c] = 1'b0;
    for (int s = 0; s < SLOTS; s++) slot_lost(CONTAINERS * c + s);
  endfunction

  function automatic void slot_lost(int t);
    if (slot_known[t] && trib_started[t]) lost_frames[t]++;
    held_words[t].clear();
    next_known[t] = 1'b0;
    slot_known[t] = 1'b0;
    if (trib_started[t]) begin
      gap_pending[t] = 1'b1;
      desync[t].realign();
    end
  endfunction

  function automatic void container_word(int c, logic [31:0] value, real now);
    int index;
    index = int'(cont_count[c] % WORD_HISTORY_L);
    word_history[c][index] = value;
    word_time[c][index] = now;
    if (cont_lock[c]) cont_consume(c);
    cont_hunt(c, value);
    cont_count[c]++;
  endfunction

  function automatic void cont_hunt(int c, logic [31:0] value);
    candidate found;
    int count;

    cont_candidates[c].expire(cont_count[c]);
    if (value[31:16] != CONT_PATTERN || value[15:12] != 4'(c)) return;
    if (cont_lock[c] && (cont_count[c] - cont_origin[c]) % CONT_WORDS_L == 0) return;

    count = int'(value[11:0]);
    found = cont_candidates[c].take(cont_count[c], count);
    if (found == null) begin
      found = new(cont_count[c], cont_count[c] + CONT_WORDS_L, count);
      cont_candidates[c].add(found);
      return;
    end

    found.hits++;
    found.expected_index += CONT_WORDS_L;
    found.next_count = (found.next_count + 1) % 4096;
    if (found.hits < CONT_LOCK_FRAMES) begin
      cont_candidates[c].add(found);
      return;
    end

    if (cont_lock[c]) begin
      if (cont_bad_run[c] == 0) return;
      cont_losses[c]++;
      $display("%0.3f us demux_model: container %0d realigned", $realtime / 1.0e3, c);
      container_unlock(c);
    end

    cont_candidates[c].clear();
    cont_lock[c] = 1'b1;
    cont_locked[c] = 1'b1;
    cont_origin[c] = found.first_index;
    cont_cursor[c] = found.first_index;
    cont_position[c] = 0;
    cont_expected[c] = found.first_count;
    cont_bad_run[c] = 0;
    cont_open[c] = 1'b0;
    note($sformatf("container %0d locked, frame count %0d", c, found.first_count));
    cont_consume(c);
  endfunction

  function automatic void cont_consume(int c);
    int index;
    while (cont_lock[c] && cont_cursor[c] <= cont_count[c]) begin
      index = int'(cont_cursor[c] % WORD_HISTORY_L);
      cont_cursor[c]++;
      cont_word_done(c, word_history[c][index], word_time[c][index]);
    end
  endfunction

  // slot words are held until the next container alignment word has been checked, as lane frames are
  function automatic void cont_word_done(int c, logic [31:0] value, real now);
    int position;
    int slot;
    int k;
    int t;
    int count;
    bit near;
    logic [31:0] expected;
    logic [15:0] field;

    position = cont_position[c];
    cont_position[c] = (position + 1) % CONT_WORDS;

    if (position == 0) begin
      expected = {CONT_PATTERN, 4'(c), 12'(cont_expected[c])};
      near = $countones(value ^ expected) <= ALIGN_ERROR_BITS;
      if (!near) cont_pattern_rejects[c]++;
      if (value == expected) begin
        cont_bad_run[c] = 0;
      end else begin
        cont_pattern_errors[c]++;
        cont_bad_run[c]++;
        note($sformatf("container %0d alignment word %08h, expected count %0d", c, value, cont_expected[c]));
      end
      if (cont_open[c]) cont_frame_end(c, now, near);

      if (cont_bad_run[c] >= CONT_LOSS_FRAMES) begin
        cont_losses[c]++;
        $display("%0.3f us demux_model: container %0d loss of frame", $realtime / 1.0e3, c);
        container_unlock(c);
        return;
      end
      count = cont_expected[c];
      cont_expected[c] = (cont_expected[c] + 1) % 4096;
      cont_frames[c]++;
      cont_open[c] = 1'b1;
      cont_aligned[c] = near;
      for (int s = 0; s < SLOTS; s++) begin
        t = CONTAINERS * c + s;
        slot_known[t] = next_known[t] && near;
        slot_cm[t] = next_cm[t];
        slot_frac[t] = next_frac[t];
        next_known[t] = 1'b0;
        if (slot_known[t]) begin
          trib_started[t] = 1'b1;
        end else if (trib_started[t]) begin
          lost_frames[t]++;
          gap_pending[t] = 1'b1;
          desync[t].realign();
        end else if (count != 0) begin
          // only frame 0 is known to be empty, so a tributary that has missed any later frame
          // starts with a gap mark
          lost_frames[t]++;
          gap_pending[t] = 1'b1;
        end
      end
      return;
    end

    if (position <= 6) begin
      cont_jc[c][(position - 1) / 2][2 * ((position - 1) % 2)] = value[31:16];
      cont_jc[c][(position - 1) / 2][2 * ((position - 1) % 2) + 1] = value[15:0];
      if (position == 6 && cont_aligned[c])
        for (int s = 0; s < SLOTS; s++) begin
          t = CONTAINERS * c + s;
          next_known[t] = vote3(cont_jc[c][0][s], cont_jc[c][1][s], cont_jc[c][2][s], field);
          next_cm[t] = int'(field[15:7]);
          next_frac[t] = int'(field[6:4]);
          if (next_known[t] && next_cm[t] > SLOT_POSITIONS) next_known[t] = 1'b0;
          if (!next_known[t]) begin
            slot_jc_errors[t]++;
            note($sformatf("container %0d slot %0d justification control unreadable", c, s));
          end
        end
      return;
    end

    if (position == 7) begin
      if (cont_aligned[c])
        for (int s = 0; s < SLOTS; s++) begin
          t = CONTAINERS * c + s;
          trib_los[t] = value[28 + s];
          if (value[28 + s]) los_frames[t]++;
        end
      return;
    end

    slot = (position - CONT_OVERHEAD) % SLOTS;
    k = (position - CONT_OVERHEAD) / SLOTS + 1;
    t = CONTAINERS * c + slot;
    if (!slot_known[t]) return;
    if (carries_data(k, slot_cm[t], SLOT_POSITIONS)) held_words[t].add(value, 1'b0);
    else if (value != '0) cont_stuff_errors[c]++;
  endfunction

  function automatic void cont_frame_end(int c, real now, bit next_aligned);
    int t;
    for (int s = 0; s < SLOTS; s++) begin
      t = CONTAINERS * c + s;
      if (!slot_known[t]) continue;
      if (next_aligned) begin
        trib_release(t);
        desync[t].sample(now * 1.0e-9, real'(phase_words[t]) + real'(slot_frac[t]) / 8.0);
        slot_known[t] = 1'b0;
      end else begin
        slot_lost(t);
      end
    end
  endfunction

  // tributary output
  function automatic void trib_release(int t);
    logic [31:0] value;
    bit unused;
    while (held_words[t].size() != 0) begin
      held_words[t].take(value, unused);
      trib_queue[t].add(value, gap_pending[t]);
      if (gap_pending[t]) gaps[t]++;
      gap_pending[t] = 1'b0;
      words[t]++;
      phase_words[t]++;
    end
  endfunction

  initial out_clk = 1'b0;
  always #(OUT_CLK_NS / 2.0) out_clk = ~out_clk;

  always @(posedge out_clk) begin
    logic [31:0] value;
    bit gap;
    for (int t = 0; t < TRIBUTARIES; t++) begin
      if (trib_queue[t].size() != 0) begin
        trib_queue[t].take(value, gap);
        trib_valid[t] <= 1'b1;
        trib_word[t] <= value;
        trib_gap[t] <= gap;
      end else begin
        trib_valid[t] <= 1'b0;
        trib_gap[t] <= 1'b0;
      end
    end
  end

  // testbench access
  function automatic longint error_count();
    longint total;
    total = skew_errors + stat_errors + outer_stuff_errors;
    for (int l = 0; l < LANES; l++) total += lane_losses[l] + pattern_errors[l] + parity_errors[l];
    for (int c = 0; c < CONTAINERS; c++)
      total += outer_jc_errors[c] + cont_losses[c] + cont_pattern_errors[c] + cont_stuff_errors[c];
    for (int t = 0; t < TRIBUTARIES; t++) total += slot_jc_errors[t] + lost_frames[t];
    return total;
  endfunction

  function automatic longint jc_error_count();
    longint total;
    total = stat_errors;
    for (int c = 0; c < CONTAINERS; c++) total += outer_jc_errors[c];
    for (int t = 0; t < TRIBUTARIES; t++) total += slot_jc_errors[t];
    return total;
  endfunction

  function automatic longint stuff_error_count();
    longint total;
    total = outer_stuff_errors;
    for (int c = 0; c < CONTAINERS; c++) total += cont_stuff_errors[c];
    return total;
  endfunction

  function automatic longint overhead_error_count();
    return outer_copy_errors + outer_reserved_errors;
  endfunction

  function automatic longint parity_error_count();
    longint total;
    total = 0;
    for (int l = 0; l < LANES; l++) total += parity_errors[l];
    return total;
  endfunction

  function automatic longint loss_count();
    longint total;
    total = 0;
    for (int l = 0; l < LANES; l++) total += lane_losses[l];
    for (int c = 0; c < CONTAINERS; c++) total += cont_losses[c];
    return total;
  endfunction

  function automatic longint cont_loss_count();
    longint total;
    total = 0;
    for (int c = 0; c < CONTAINERS; c++) total += cont_losses[c];
    return total;
  endfunction

  function automatic longint cont_gap_count();
    longint total;
    total = 0;
    for (int c = 0; c < CONTAINERS; c++) total += cont_gap_losses[c];
    return total;
  endfunction

  function automatic int last_frame_count();
    return last_count;
  endfunction

  function automatic longint frame_count();
    return frames;
  endfunction

  function automatic longint idle_frame_count();
    return idle_frames;
  endfunction

  function automatic longint word_count(int t);
    return words[t];
  endfunction

  function automatic longint gap_count(int t);
    return gaps[t];
  endfunction

  function automatic longint lost_frame_count(int t);
    return lost_frames[t];
  endfunction

  function automatic longint cont_frame_count(int c);
    return cont_frames[c];
  endfunction

  function automatic int pending_words(int t);
    return trib_queue[t].size();
  endfunction

  function automatic bit wander_settled(int t);
    return desync[t].settled;
  endfunction

  function automatic real wander_pp_ui(int t);
    return desync[t].peak_to_peak();
  endfunction

  function automatic real wander_rms_ui(int t);
    return desync[t].rms();
  endfunction

  function automatic real wander_mtie_ui(int t, int window);
    return desync[t].mtie(window);
  endfunction

  function automatic bit wander_within_tolerance(int t);
    return desync[t].within_tolerance();
  endfunction

  function automatic void report();
    string line;
    real   bit_ns;

    $display("demux_model report at %0.3f us (outer %0d words, container %0d words)",
             $realtime / 1.0e3, OUTER_WORDS, CONT_WORDS);
    $display("  frames %0d, idle %0d, holdover %0d, lane frames dropped %0d, status errors %0d, stuff errors %0d",
             frames, idle_frames, holdover_frames, dropped_lane_frames, stat_errors, outer_stuff_errors);
    $display("  outer JC and STAT copies outvoted %0d, overhead words with reserved bits set %0d",
             outer_copy_errors, outer_reserved_errors);
    $display("  skew window %0d UI, widest skew seen %0d UI, frames beyond window %0d",
             DESKEW_WINDOW_UI, max_skew_bits, skew_errors);
    $display("  lane  locked  skew_ui  losses  aw_errors  bip_frames  bip_bits  eye_margin_ns  longest_run");
    for (int l = 0; l < LANES; l++)
      $display("  %4d  %6d  %7d  %6d  %9d  %10d  %8d  %13.3f  %11d", l, lane_lock[l], skew_bits[l],
               lane_losses[l], pattern_errors[l], parity_errors[l], parity_error_bits[l], eye_margin_ns[l],
               longest_run[l]);
    $display("  cont  locked  frames  losses  caw_errors  jc_errors  stuff_errors");
    for (int c = 0; c < CONTAINERS; c++)
      $display("  %4d  %6d  %6d  %6d  %10d  %9d  %12d", c, cont_lock[c], cont_frames[c], cont_losses[c],
               cont_pattern_errors[c], outer_jc_errors[c], cont_stuff_errors[c]);

    bit_ns = 1.0e9 / TRIB_RATE_BPS;
    $display("  desynchronizer: bandwidth %0.3g Hz (acquisition %0.3g Hz), damping %0.3f, tolerance %0.1f UI p-p",
             DESYNC_BANDWIDTH_HZ, DESYNC_ACQUIRE_HZ, DESYNC_DAMPING, WANDER_TOLERANCE_UI);
    line = "  trib     words  gaps  lost  jc_err    los  settled    pp_ui   rms_ui     ppm    over  realign";
    for (int w = 0; w < WINDOWS; w++)
      line = {line, $sformatf("  %11s", $sformatf("mtie_%0dus", int'(MTIE_WINDOW_S[w] * 1.0e6)))};
    $display("%s", line);
    for (int t = 0; t < TRIBUTARIES; t++) begin
      line = $sformatf("  %4d  %8d  %4d  %4d  %6d  %5d  %7d  %7.2f  %7.2f  %6.1f  %6d  %7d", t, words[t], gaps[t],
                       lost_frames[t], slot_jc_errors[t], los_frames[t], desync[t].settled,
                       desync[t].peak_to_peak(), desync[t].rms(), desync[t].offset_ppm(TRIB_RATE_BPS),
                       desync[t].beyond_tolerance, desync[t].realigns);
      for (int w = 0; w < WINDOWS; w++)
        line = {line, desync[t].mtie_complete(w) ? $sformatf("  %11.2f", desync[t].mtie(w)) : "          n/a"};
      if (desync[t].settled && !desync[t].within_tolerance()) line = {line, "  beyond tolerance"};
      $display("%s", line);
    end
    $display("  wander in tributary UI (%0.3f ns), errors total %0d", bit_ns, error_count());
  endfunction

endmodule
