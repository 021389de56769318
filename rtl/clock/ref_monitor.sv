module ref_monitor #(
  parameter int COUNT_W = 16,
  parameter int SILENCE = 90,
  parameter int WINDOW = 100,
  parameter int WINDOW_MIN = 147,
  parameter int WINDOW_MAX = 153,
  parameter int GATE = 2500,
  parameter int GATE_MIN = 3747,
  parameter int GATE_MAX = 3753,
  parameter int RANGE_MIN = 3743,
  parameter int RANGE_MAX = 3757
) (
  input  logic                    clk_ref,
  input  logic [2:0]              rst_ref,
  input  logic                    clk_reg,
  input  logic [2:0]              rst_reg,
  input  logic                    clk_core,
  input  logic [2:0]              rst_core,

  output logic [2:0][COUNT_W-1:0] ref_count_copies,

  output logic                    holdover_reg,
  output logic                    qualified_reg,
  output logic                    loss_event,
  output logic                    qualify_event,
  output logic                    range_event,
  output logic                    gate_done,
  output logic                    gate_pass,
  output logic [COUNT_W-1:0]      gate_edges,

  output logic                    holdover,
  output logic [2:0]              holdover_copies,
  output logic                    ref_qualified,
  output logic                    tmr_err_ref,
  output logic                    tmr_err_reg,
  output logic                    tmr_err_core
);

  import corvina_pkg::*;

  localparam int SILENCE_W = $clog2(SILENCE + 1);
  localparam int WINDOW_W = $clog2(WINDOW + 1);
  localparam int GATE_W = $clog2(GATE + 1);

  // edge counter in term_ref
  logic [COUNT_W-1:0] ref_gray, ref_gray_next, ref_binary_next;
  logic count_err;

  assign ref_binary_next = COUNT_W'(gray2bin(32'(ref_gray))) + 1'b1;
  assign ref_gray_next = COUNT_W'(bin2gray(32'(ref_binary_next)));

  tmr_reg #(.W(COUNT_W)) edge_counter (
    .clk(clk_ref), .rst(rst_ref), .en(1'b1), .d(ref_gray_next),
    .q(ref_gray), .copies(ref_count_copies), .err(count_err)
  );

  // edge count sampled in reg
  logic [COUNT_W-1:0] sampled_gray;
  logic sample_err;

  tmr_sync #(.W(COUNT_W)) reg_sync (
    .clk(clk_reg), .rst(rst_reg), .async_in(ref_count_copies),
    .q(sampled_gray), .err(sample_err)
  );

  typedef struct packed {
    logic [COUNT_W-1:0]   count;
    logic [COUNT_W-1:0]   count_last;
    logic [SILENCE_W-1:0] silence;
    logic [WINDOW_W-1:0]  window_timer;
    logic [COUNT_W-1:0]   window_start;
    logic [GATE_W-1:0]    gate_timer;
    logic [COUNT_W-1:0]   gate_start;
    logic [COUNT_W-1:0]   gate_edges;
    logic                 gate_done;
    logic                 gate_pass;
    logic                 loss_event;
    logic                 qualify_event;
    logic                 range_event;
    logic                 qualified;
    logic                 holdover;
  } monitor_t;

  monitor_t state, state_next;
  logic [2:0][$bits(monitor_t)-1:0] state_copies;
  logic state_err;

  logic               edge_seen;
  logic               silent;
  logic               window_end;
  logic [COUNT_W-1:0] window_edges;
  logic               window_bad;
  logic               fault;
  logic               gate_end;
  logic [COUNT_W-1:0] gate_count;
  logic               gate_in_band, gate_in_range;

  // edge presence, short window and qualification gate
  // Silence of 90 reg cycles, plus the synchronizers on both sides, declares loss in core at most
  // 1.93 us after the last edge. A 2 us window holds 150 edges and a 50 us gate 3,750, and either count
  // is uncertain by 2 edges. The window band of 147 to 153 allows one edge more. The gate band of 3,747
  // to 3,753 accepts every reference within 266 ppm of local time and rejects every one beyond
  // 1,333 ppm. While qualified, every gate is held to the range band of 3,743 to 3,757 edges instead.
  assign edge_seen = state.count != state.count_last;
  assign silent = state.silence >= SILENCE_W'(SILENCE);

  assign window_end = state.window_timer == WINDOW_W'(WINDOW);
  assign window_edges = state.count - state.window_start;
  assign window_bad = window_end && (window_edges < COUNT_W'(WINDOW_MIN) || window_edges > COUNT_W'(WINDOW_MAX));

  assign fault = silent | window_bad;

  assign gate_end = state.gate_timer == GATE_W'(GATE);
  assign gate_count = state.count - state.gate_start;
  assign gate_in_band = gate_count >= COUNT_W'(GATE_MIN) && gate_count <= COUNT_W'(GATE_MAX);

  // The range band is wider than the qualification band by the spread of one offset's counts,
  // so that a reference near a band edge does not alternate between qualified and out of range.
  assign gate_in_range = gate_count >= COUNT_W'(RANGE_MIN) && gate_count <= COUNT_W'(RANGE_MAX);

  always_comb begin
    state_next = state;
    state_next.count = COUNT_W'(gray2bin(32'(sampled_gray)));
    state_next.count_last = state.count;
    state_next.gate_done = 1'b0;
    state_next.loss_event = 1'b0;
    state_next.qualify_event = 1'b0;
    state_next.range_event = 1'b0;

    if (edge_seen)
      state_next.silence = '0;
    else if (!silent)
      state_next.silence = state.silence + 1'b1;

    if (window_end) begin
      state_next.window_timer = WINDOW_W'(1);
      state_next.window_start = state.count;
    end else begin
      state_next.window_timer = state.window_timer + 1'b1;
    end

    // a fault restarts the gate, so a gate that ends has seen a clean reference throughout
    if (fault || gate_end) begin
      state_next.gate_timer = GATE_W'(1);
      state_next.gate_start = state.count;
    end else begin
      state_next.gate_timer = state.gate_timer + 1'b1;
    end

    if (gate_end && !fault) begin
      state_next.gate_done = 1'b1;
      state_next.gate_pass = gate_in_band;
      state_next.gate_edges = gate_count;
    end

    if (state.qualified) begin
      if (fault) begin
        state_next.qualified = 1'b0;
        state_next.holdover = 1'b1;
        state_next.loss_event = 1'b1;
      end else if (gate_end && !gate_in_range) begin
        state_next.qualified = 1'b0;
        state_next.holdover = 1'b1;
        state_next.range_event = 1'b1;
      end
    end else if (gate_end && !fault && gate_in_band) begin
      state_next.qualified = 1'b1;
      state_next.holdover = 1'b0;
      state_next.qualify_event = 1'b1;
    end
  end

  tmr_reg #(.W($bits(monitor_t))) monitor_state (
    .clk(clk_reg), .rst(rst_reg), .en(1'b1), .d(state_next),
    .q(state), .copies(state_copies), .err(state_err)
  );

  assign holdover_reg = state.holdover;
  assign qualified_reg = state.qualified;
  assign loss_event = state.loss_event;
  assign qualify_event = state.qualify_event;
  assign range_event = state.range_event;
  assign gate_done = state.gate_done;
  assign gate_pass = state.gate_pass;
  assign gate_edges = state.gate_edges;

  // status into core
  logic [2:0][1:0] status_copies;
  logic status_err;

  // qualified and holdover are the last two fields of every copy
  for (genvar k = 0; k < 3; k++) begin : status_copy
    assign status_copies[k] = state_copies[k][1:0];
  end

  logic [2:0][1:0] status_core_copies;

  tmr_sync #(.W(2)) core_sync (
    .clk(clk_core), .rst(rst_core), .async_in(status_copies),
    .q({ref_qualified, holdover}), .copies(status_core_copies), .err(status_err)
  );

  for (genvar k = 0; k < 3; k++) begin : holdover_copy
    assign holdover_copies[k] = status_core_copies[k][0];
  end

  assign tmr_err_ref = count_err;
  assign tmr_err_reg = sample_err | state_err;
  assign tmr_err_core = status_err;

endmodule
