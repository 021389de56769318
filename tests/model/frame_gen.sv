`timescale 1ns/1fs

module frame_gen #(
  parameter int OUTER_WORDS = 160,
  parameter int CONT_WORDS = 144
) (
  output logic [4:0] lane,
  output logic fwd_clk
);

  localparam int LANES = 5;
  localparam int CONTAINERS = 4;
  localparam int TRIBS = 16;
  localparam int OUTER_POS = (OUTER_WORDS - 16) / 4;
  localparam int SLOT_POS = (CONT_WORDS - 8) / 4;
  localparam int LANE_WORDS = OUTER_WORDS / LANES;

  localparam logic [15:0] FAS = 16'hF628;
  localparam logic [15:0] CAS = 16'hC3A5;
  localparam logic [30:0] SCRAMBLER_SEED = 31'h6B3C_6348;

  // fault kinds
  localparam int FAULT_OUTER_JC = 1;
  localparam int FAULT_STAT = 2;
  localparam int FAULT_CONT_JC = 3;
  localparam int FAULT_AW = 4;
  localparam int FAULT_DATA = 5;
  localparam int FAULT_LANE_BIT = 6;
  localparam int FAULT_CUT = 7;
  localparam int FAULT_PLAIN = 8;
  localparam int FAULT_RESERVED = 9;

  // variants of a corrupted copy
  localparam int BAD_CRC = 0;
  localparam int WRONG_VALUE = 1;

  typedef struct {
    int kind;
    int frame;      // outer frame, or container frame for FAULT_CONT_JC
    int frames;     // frames in which the fault can strike
    int index;      // container, or lane
    int field;      // slot for FAULT_CONT_JC, tributary for FAULT_DATA
    int copies;     // copy mask for JC and STAT faults, lane mask for FAULT_AW
    int variant;
    int hits;
  } fault_t;

  // configuration, set before start
  real ui_ns = 1.0 / 0.6;
  real start_ns = 20.0;
  real skew_ui [LANES] = '{default: 0.0};
  int lead_zero_words = 8;
  int lead_idle_frames = 6;
  int payload_frames = 40;
  int tail_frames = 6;
  int idle_percent = 8;
  int outer_cm_mode = 0;
  int slot_cm_mode = 0;
  logic [11:0] multiframe_start = 12'd0;
  logic [3:0] los_pattern [CONTAINERS] = '{default: 4'h0};
  fault_t faults [$];

  // records
  logic [31:0] trib_record [TRIBS][$];
  int trib_frame_start [TRIBS][$];
  int trib_measured [TRIBS];
  int frames_built = 0;
  int holdover_frames_sent = 0;

  // sized indices only: Verilator 5.046 drops elements when a queue method is called
  // through an array index it cannot prove in range
  logic [31:0] lane_queue [8][$];

  // generator state
  longint unsigned random_state = 64'h2545_F491_4F6C_DD1D;
  logic [8:0] outer_cm_now [CONTAINERS];
  logic [8:0] outer_cm_next [CONTAINERS];
  logic [2:0] outer_frac_next [CONTAINERS];
  logic [7:0] bip_previous [LANES];
  logic [11:0] multiframe;
  logic [31:0] keystream [OUTER_WORDS];

  int cont_word [CONTAINERS];
  int cont_frame [CONTAINERS];
  logic [8:0] slot_cm_now [CONTAINERS][4];
  logic [8:0] slot_cm_next [CONTAINERS][4];
  logic [2:0] slot_frac_next [CONTAINERS][4];

  initial begin
    lane = '0;
    fwd_clk = 1'b0;
  end

  function automatic longint unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(next_random() % longint'(limit));
  endfunction

  function automatic int random_range(int low, int high);
    return low + random_below(high - low + 1);
  endfunction

  // field codes
  function automatic logic [3:0] crc4(input logic [11:0] message);
    logic [3:0] remainder = 4'h0;
    for (int i = 11; i >= 0; i--) begin
      logic top = remainder[3] ^ message[i];
      remainder = {remainder[2:0], 1'b0};
      if (top) remainder ^= 4'b0011;
    end
    return remainder;
  endfunction

  function automatic logic [15:0] jc_field(logic [8:0] cm, logic [2:0] frac);
    return {cm, frac, crc4({cm, frac})};
  endfunction

  function automatic logic [15:0] stat_field(logic idle, logic holdover);
    return {idle, holdover, 10'h000, crc4({idle, holdover, 10'h000})};
  endfunction

  // fault lookup
  function automatic int find_fault(int kind, int frame, int index, int field);
    foreach (faults[f])
      if (faults[f].kind == kind && faults[f].index == index && faults[f].field == field &&
          frame >= faults[f].frame && frame < faults[f].frame + faults[f].frames)
        return f;
    return -1;
  endfunction

  // a wrong value keeps a valid crc: another count, or the inverted idle flag
  function automatic logic [15:0] corrupt_copy(logic [15:0] field, int kind, int variant, int copy);
    logic [11:0] message = field[15:4];
    if (variant == BAD_CRC)
      return field ^ (16'h0001 << random_below(16));
    if (kind == FAULT_STAT) message[11] = ~message[11];
    else message[11:3] = message[11:3] ^ 9'(copy + 1);
    return {message, crc4(message)};
  endfunction

  function automatic void triplicate(output logic [15:0] copies [3], input logic [15:0] field,
                                     input int fault);
    for (int k = 0; k < 3; k++) begin
      copies[k] = field;
      if (fault >= 0 && faults[fault].copies[k]) begin
        copies[k] = corrupt_copy(field, faults[fault].kind, faults[fault].variant, k);
        faults[fault].hits++;
      end
    end
  endfunction

  // a field that will be lost announces a nonzero change, so that the loss costs words and a
  // far end reusing the old count fails
  function automatic bit find_lost_field(int kind, int frame, int index, int field);
    int fault = find_fault(kind, frame, index, field);
    return fault >= 0 && $countones(faults[fault].copies) >= 2;
  endfunction

  function automatic logic [8:0] changed_cm(logic [8:0] cm, logic [8:0] previous, int positions);
    if (cm != previous && cm != 0) return cm;
    return previous >= 9'(positions / 2) ? previous - 9'd3 : previous + 9'd3;
  endfunction

  // cm choice
  function automatic logic [8:0] choose_cm(int mode, int positions, int nominal_x100);
    int draw = random_below(100);
    int cm;
    if (mode == 1 || draw < 15) begin
      cm = random_range(0, positions);
    end else if (draw < 25) begin
      cm = random_below(2) == 0 ? 0 : positions;
    end else begin
      cm = nominal_x100 / 100 + (random_below(100) < nominal_x100 % 100 ? 1 : 0) + random_range(-2, 2);
      if (cm < 0) cm = 0;
      if (cm > positions) cm = positions;
    end
    return 9'(cm);
  endfunction

  // container stream
  function automatic logic [31:0] container_word(int c);
    int w = cont_word[c];
    logic [31:0] word = '0;

    if (w == 0) begin
      for (int s = 0; s < 4; s++) begin
        int t = 4 * c + s;
        trib_frame_start[4'(t)].push_back(trib_record[4'(t)].size());
        slot_cm_next[c][s] = choose_cm(slot_cm_mode, SLOT_POS,
                                       SLOT_POS == 98 ? 9375 : 3375);
        if (find_lost_field(FAULT_CONT_JC, cont_frame[c], c, s))
          slot_cm_next[c][s] = changed_cm(slot_cm_next[c][s], slot_cm_now[c][s], SLOT_POS);
        slot_frac_next[c][s] = 3'(random_below(8));
      end
      word = {CAS, 4'(c), 12'(cont_frame[c])};
    end else if (w <= 6) begin
      int copy = (w - 1) / 2;
      int half = (w - 1) % 2;
      for (int side = 0; side < 2; side++) begin
        int s = 2 * half + side;
        logic [15:0] copies [3];
        triplicate(copies, jc_field(slot_cm_next[c][s], slot_frac_next[c][s]),
                   find_fault(FAULT_CONT_JC, cont_frame[c], c, s));
        if (side == 0) word[31:16] = copies[copy];
        else word[15:0] = copies[copy];
      end
    end else if (w == 7) begin
      word = {los_pattern[c], 28'h0};
    end else begin
      int j = w - 8;
      int s = j % 4;
      int k = j / 4 + 1;
      int cm = int'(slot_cm_now[c][s]);
      if ((k * cm) % SLOT_POS < cm) begin
        int t = 4 * c + s;
        word = 32'(next_random());
        trib_record[4'(t)].push_back(word);
      end
    end

    cont_word[c]++;
    if (cont_word[c] == CONT_WORDS) begin
      cont_word[c] = 0;
      cont_frame[c]++;
      slot_cm_now[c] = slot_cm_next[c];
    end
    return word;
  endfunction

  // keystream, the same in every frame because the state is reset at word 0
  function automatic void make_keystream();
    logic [30:0] state = SCRAMBLER_SEED;
    for (int i = 0; i < OUTER_WORDS; i++)
      for (int b = 31; b >= 0; b--) begin
        logic fresh = state[30] ^ state[27];
        state = {state[29:0], fresh};
        keystream[i][b] = fresh;
      end
  endfunction

  function automatic logic [7:0] fold8(logic [31:0] word);
    return word[31:24] ^ word[23:16] ^ word[15:8] ^ word[7:0];
  endfunction

  // outer frame
  task automatic build_frame(int n);
    logic [31:0] frame [OUTER_WORDS];
    logic idle;
    logic holdover;
    logic [7:0] bip [LANES];
    int stat_fault;
    int aw_fault;
    int cut_fault;
    int plain_fault;
    int reserved_fault;
    logic [15:0] stat_copies [3];
    logic stuff [OUTER_WORDS];

    if (n < lead_idle_frames) begin
      idle = 1'b1;
      holdover = 1'b0;
    end else if (n >= lead_idle_frames + payload_frames) begin
      idle = 1'b1;
      holdover = 1'b0;
    end else begin
      idle = n > lead_idle_frames && random_below(100) < idle_percent;
      holdover = idle && random_below(2) == 0;
    end

    for (int c = 0; c < CONTAINERS; c++) begin
      outer_cm_next[c] = choose_cm(outer_cm_mode, OUTER_POS,
                                   OUTER_POS == 376 ? 32427 : 3413);
      if (find_lost_field(FAULT_OUTER_JC, n, c, 0))
        outer_cm_next[c] = changed_cm(outer_cm_next[c], outer_cm_now[c], OUTER_POS);
      outer_frac_next[c] = 3'(random_below(8));

      // mode 2 announces an empty frame every time, as the framer does after a reset
      if (outer_cm_mode == 2) begin
        outer_cm_next[c] = '0;
        outer_frac_next[c] = '0;
      end
    end

    // alignment words
    aw_fault = find_fault(FAULT_AW, n, 0, 0);
    for (int i = 0; i < LANES; i++) begin
      frame[i] = {FAS, 4'(i), multiframe};
      if (aw_fault >= 0 && faults[aw_fault].copies[i]) begin
        logic [15:0] flip = 16'h0101 << random_below(8);
        frame[i][31:16] = frame[i][31:16] ^ flip;
        faults[aw_fault].hits++;
      end
    end

    // justification control
    for (int k = 0; k < 3; k++)
      for (int h = 0; h < 2; h++)
        frame[5 + 2 * k + h] = '0;
    for (int c = 0; c < CONTAINERS; c++) begin
      logic [15:0] copies [3];
      triplicate(copies, jc_field(outer_cm_next[c], outer_frac_next[c]),
                 find_fault(FAULT_OUTER_JC, n, c, 0));
      for (int k = 0; k < 3; k++) begin
        if (c % 2 == 0) frame[5 + 2 * k + c / 2][31:16] = copies[k];
        else frame[5 + 2 * k + c / 2][15:0] = copies[k];
      end
    end

    // status and parity
    stat_fault = find_fault(FAULT_STAT, n, 0, 0);
    triplicate(stat_copies, stat_field(idle, holdover), stat_fault);
    for (int k = 0; k < 3; k++)
      frame[11 + k] = {stat_copies[k], 16'h0000};
    frame[14] = {bip_previous[0], bip_previous[1], bip_previous[2], bip_previous[3]};
    frame[15] = {bip_previous[4], 24'h000000};

    // one reserved bit set, in a STAT word or in word 15, before parity and scrambling
    reserved_fault = find_fault(FAULT_RESERVED, n, 0, 0);
    if (reserved_fault >= 0) begin
      int word = random_below(4);
      if (word < 3) frame[11 + word] ^= 32'h0000_0001 << random_below(16);
      else frame[15] ^= 32'h0000_0001 << random_below(24);
      faults[reserved_fault].hits++;
    end

    // payload
    for (int i = 16; i < OUTER_WORDS; i++) begin
      int j = i - 16;
      int c = j % 4;
      int k = j / 4 + 1;
      int cm = int'(outer_cm_now[c]);
      frame[i] = '0;
      stuff[i] = 1'b1;
      if (!idle && (k * cm) % OUTER_POS < cm) begin
        int placed [TRIBS];
        stuff[i] = 1'b0;
        foreach (placed[t]) placed[t] = trib_record[4'(t)].size();
        frame[i] = container_word(c);
        for (int t = 0; t < TRIBS; t++) begin
          int fault = find_fault(FAULT_DATA, n, 0, t);
          if (trib_record[4'(t)].size() > placed[t] && fault >= 0 && faults[fault].hits == 0) begin
            logic [31:0] flip = 32'h0000_0001 << random_below(32);
            frame[i] = frame[i] ^ flip;
            faults[fault].hits++;
          end
        end
      end
    end

    // a cut frame keeps its record but goes out as framed idle
    cut_fault = find_fault(FAULT_CUT, n, 0, 0);
    if (cut_fault >= 0) begin
      faults[cut_fault].hits++;
      for (int k = 0; k < 3; k++) frame[11 + k] = {stat_field(1'b1, holdover), 16'h0000};
      for (int i = 16; i < OUTER_WORDS; i++) begin
        frame[i] = '0;
        stuff[i] = 1'b1;
      end
    end

    // scramble, or leave the payload plain
    plain_fault = find_fault(FAULT_PLAIN, n, 0, 0);
    if (plain_fault >= 0) faults[plain_fault].hits++;
    for (int i = 5; i < OUTER_WORDS; i++)
      if (plain_fault < 0 || i < 16) frame[i] ^= keystream[i];

    // parity of this frame, sent in the next
    bip = '{default: 8'h00};
    for (int i = 0; i < OUTER_WORDS; i++)
      bip[i % LANES] ^= fold8(frame[i]);
    bip_previous = bip;

    // link errors after parity, placed on stuff so that no data is hit
    for (int l = 0; l < LANES; l++) begin
      int fault = find_fault(FAULT_LANE_BIT, n, l, 0);
      if (fault >= 0 && faults[fault].hits == 0) begin
        int candidates [$];
        for (int i = 20 + l; i < OUTER_WORDS; i += LANES)
          if (stuff[i]) candidates.push_back(i);
        if (candidates.size() > 0) begin
          int position = candidates[random_below(candidates.size())];
          logic [31:0] flip = 32'h0000_0001 << random_below(32);
          frame[position] = frame[position] ^ flip;
          faults[fault].hits++;
        end
      end
    end

    if (holdover) holdover_frames_sent++;
    outer_cm_now = outer_cm_next;
    multiframe++;

    for (int i = 0; i < OUTER_WORDS; i++)
      lane_queue[3'(i % LANES)].push_back(frame[i]);

    if (n == lead_idle_frames + payload_frames - tail_frames - 1)
      foreach (trib_measured[t]) trib_measured[t] = trib_record[4'(t)].size();
  endtask

  // the delays below are guarded against zero, which Verilator cannot see
  /* verilator lint_off ZERODLY */

  // lane drivers
  task automatic drive_lane(logic [2:0] l);
    longint unsigned bit_index = 0;
    for (int w = 0; w < lead_zero_words; w++)
      lane_queue[l].push_front(32'h0);
    forever begin
      logic [31:0] word;
      if (lane_queue[l].size() == 0)
        $fatal(1, "frame_gen: lane %0d ran dry", l);
      word = lane_queue[l].pop_front();
      for (int b = 31; b >= 0; b--) begin
        real when = start_ns + (real'(bit_index) + skew_ui[l]) * ui_ns;
        if (when > $realtime) #(when - $realtime);
        lane[l] = word[b];
        bit_index++;
      end
    end
  endtask

  task automatic drive_clock();
    longint unsigned edge_index = 0;
    forever begin
      real when = start_ns + real'(edge_index) * ui_ns;
      if (when > $realtime) #(when - $realtime);
      fwd_clk = edge_index[0] == 1'b0;
      edge_index++;
    end
  endtask

  task automatic build_ahead();
    forever begin
      if (lane_queue[0].size() < 2 * LANE_WORDS) begin
        build_frame(frames_built);
        frames_built++;
      end else begin
        #(real'(LANE_WORDS) * 8.0 * ui_ns);
      end
    end
  endtask

  /* verilator lint_on ZERODLY */

  // frame time on the wire
  function automatic real frame_end_ns(int n);
    return start_ns + (real'(lead_zero_words + (n + 1) * LANE_WORDS) * 32.0) * ui_ns;
  endfunction

  task automatic start();
    make_keystream();
    multiframe = multiframe_start;
    bip_previous = '{default: 8'h00};
    foreach (outer_cm_now[c]) outer_cm_now[c] = '0;
    foreach (cont_word[c]) begin
      cont_word[c] = 0;
      cont_frame[c] = 0;
      for (int s = 0; s < 4; s++) slot_cm_now[c][s] = '0;
    end
    foreach (trib_measured[t]) trib_measured[t] = 0;

    build_frame(0);
    build_frame(1);
    frames_built = 2;
    fork
      build_ahead();
      drive_clock();
      drive_lane(0);
      drive_lane(1);
      drive_lane(2);
      drive_lane(3);
      drive_lane(4);
    join_none
  endtask

  // skew helper: integer part within the window, fraction within a quarter UI
  function automatic void random_skew(int window_ui);
    for (int l = 0; l < LANES; l++)
      skew_ui[l] = real'(random_range(0, window_ui)) + real'(random_range(-25, 25)) / 100.0;
  endfunction

  function automatic void seed_from(longint unsigned value);
    random_state = value == 0 ? 64'h1 : value;
  endfunction

  function automatic void add_fault(int kind, int frame, int index, int field, int copies,
                                    int variant, int frames = 1);
    fault_t fault;
    fault.kind = kind;
    fault.frame = frame;
    fault.frames = frames;
    fault.index = index;
    fault.field = field;
    fault.copies = copies;
    fault.variant = variant;
    fault.hits = 0;
    faults.push_back(fault);
  endfunction

endmodule
