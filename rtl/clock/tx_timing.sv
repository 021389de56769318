module tx_timing #(
  parameter int COUNT_W = 16,
  parameter int UPDATE = 80,
  parameter int STEP_SPACING = 32,
  parameter int SETTLE = 24,
  parameter int SMALL = 160,
  parameter int LIMIT = 4096,
  parameter int KP_SHIFT = 9,
  parameter int KI_SHIFT = 2
) (
  input  logic                    clk,
  input  logic [2:0]              rst,
  input  logic [2:0]              port_rst,

  input  logic [2:0][COUNT_W-1:0] ref_count_copies,
  input  logic                    holdover,
  input  logic                    ref_qualified,

  output logic                    idle_request,
  output logic [2:0]              idle_request_copies,
  output logic                    settled,
  output logic                    tracking,
  output logic signed [15:0]      phase_error,

  output logic [1:0]              pllc_phasesel,
  output logic                    pllc_phasedir,
  output logic                    pllc_phasestep,
  output logic                    pllc_phaseloadreg,
  output logic [1:0]              pllt_phasesel,
  output logic                    pllt_phasedir,
  output logic                    pllt_phasestep,
  output logic                    pllt_phaseloadreg,

  output logic                    tmr_err
);

  import corvina_pkg::*;

  // raw copies are not needed here
  /* verilator lint_off PINCONNECTEMPTY */

  localparam int UPDATE_W = $clog2(UPDATE);
  localparam int SETTLE_W = $clog2(SETTLE + 1);
  localparam int SPACING_W = $clog2(STEP_SPACING);
  localparam int RATE_W = 18;
  localparam int NCO_W = 19;
  // at most 15 core-PLL steps in 16 updates, so the transmit PLL never needs two steps in one update
  localparam logic signed [RATE_W-1:0] RATE_MAX = RATE_W'(61439);
  localparam logic signed [NCO_W-1:0] ONE = NCO_W'(65536);
  localparam logic signed [15:0] ERROR_LIMIT = 16'(LIMIT);
  localparam logic signed [15:0] ERROR_SMALL = 16'(SMALL);

`ifndef SYNTHESIS
  initial if (UPDATE <= STEP_SPACING || STEP_SPACING < 8)
    $fatal(1, "%m: one core-PLL step per update needs UPDATE > STEP_SPACING >= 8");
`endif

  // term_ref count in core
  logic [COUNT_W-1:0] sampled_gray, staged_gray;
  logic sync_err, stage_err;

  tmr_sync #(.W(COUNT_W)) ref_sync (
    .clk(clk), .rst(rst), .async_in(ref_count_copies),
    .q(sampled_gray), .err(sync_err)
  );

  // The synchronizer sits beside the reference pad and the detector beside the transmit
  // PLL, so the count is registered once more between them. The phase detector takes the
  // one cycle of latency as a constant offset.
  tmr_reg #(.W(COUNT_W)) ref_stage (
    .clk(clk), .rst(rst), .en(1'b1), .d(sampled_gray), .q(staged_gray),
    .copies(), .err(stage_err)
  );

  // phase detector
  // With R term_ref edges and C core cycles, 5 R - 4 C is the core phase against term_ref in units of
  // 2.667 ns (a fifth of a term_ref period). Its sum over the 80 cycles of an update resolves 33.3 ps.
  typedef struct packed {
    logic [COUNT_W-1:0] ref_count;
    logic [COUNT_W-1:0] ref_last;
    logic [COUNT_W-1:0] core_count;
    logic [15:0]        sample;
    logic [1:0]         quiet;
    logic               fault;
    logic [UPDATE_W-1:0] slot;
    logic [15:0]        sum;
    logic [15:0]        total;
    logic               total_fault;
  } detector_t;

  detector_t detector, detector_next;
  logic detector_err;

  logic [COUNT_W-1:0] advance;
  logic               sample_fault;
  logic               interval_end;

  assign advance = detector.ref_count - detector.ref_last;
  assign sample_fault = advance > COUNT_W'(2) || (advance == '0 && detector.quiet == 2'd3);
  assign interval_end = detector.slot == UPDATE_W'(UPDATE - 1);

  always_comb begin
    detector_next = detector;
    detector_next.ref_count = COUNT_W'(gray2bin(32'(staged_gray)));
    detector_next.ref_last = detector.ref_count;
    detector_next.core_count = detector.core_count + 1'b1;
    detector_next.sample = 16'((detector.ref_count << 2) + detector.ref_count - (detector.core_count << 2));
    detector_next.quiet = advance == '0 ? (detector.quiet == 2'd3 ? 2'd3 : detector.quiet + 2'd1) : 2'd0;

    if (interval_end) begin
      detector_next.slot = '0;
      detector_next.sum = '0;
      detector_next.fault = 1'b0;
      detector_next.total = detector.sum + detector.sample;
      detector_next.total_fault = detector.fault | sample_fault;
    end else begin
      detector_next.slot = detector.slot + 1'b1;
      detector_next.sum = detector.sum + detector.sample;
      detector_next.fault = detector.fault | sample_fault;
    end
  end

  tmr_reg #(.W($bits(detector_t))) detector_state (
    .clk(clk), .rst(rst), .en(1'b1), .d(detector_next),
    .q(detector), .copies(), .err(detector_err)
  );

  // phase port sequencer state, read by the loop to defer a step
  typedef struct packed {
    logic                 core_busy;
    logic                 core_dir;
    logic                 core_step;
    logic [SPACING_W-1:0] core_timer;
    logic                 tx_busy;
    logic                 tx_dir;
    logic                 tx_step;
    logic [SPACING_W-1:0] tx_timer;
    logic                 tx_owed;
    logic signed [6:0]    debt;
  } stepper_t;

  stepper_t stepper, stepper_next;
  logic stepper_err;

  // loop filter, one step per cycle after each interval
  typedef struct packed {
    logic                     tracking;
    logic                     rebuild;
    logic                     settled;
    logic [SETTLE_W-1:0]      settle_count;
    logic [15:0]              offset;
    logic signed [15:0]       error;
    logic                     run;
    logic signed [RATE_W-1:0] integral;
    logic signed [RATE_W-1:0] rate;
    logic signed [NCO_W-1:0]  nco;
    logic                     request;
    logic                     request_dir;
    logic                     defer;
  } loop_t;

  // the loop starts by rebuilding its phase reference
  localparam logic [$bits(loop_t)-1:0] LOOP_INIT = {3'b010, {$bits(loop_t) - 3{1'b0}}};

  loop_t loop, loop_next;
  logic loop_err;

  logic                     reference_ok;
  logic signed [15:0]       measured;
  logic                     within_limit;
  logic                     error_small;
  logic signed [RATE_W+4:0] integral_sum;
  logic signed [RATE_W+8:0] rate_sum;
  logic signed [NCO_W-1:0]  nco_sum;

  assign reference_ok = ref_qualified & ~holdover;
  assign measured = $signed(detector.total - loop.offset);
  assign within_limit = measured <= ERROR_LIMIT && measured >= -ERROR_LIMIT;
  assign error_small = loop.error <= ERROR_SMALL && loop.error >= -ERROR_SMALL;
  assign integral_sum = (RATE_W+5)'(loop.integral) + ((RATE_W+5)'(loop.error) <<< KI_SHIFT);
  assign rate_sum = (RATE_W+9)'(loop.integral) + ((RATE_W+9)'(loop.error) <<< KP_SHIFT);
  assign nco_sum = loop.nco + NCO_W'(loop.rate);

  function automatic logic signed [RATE_W-1:0] saturate(input logic signed [RATE_W+8:0] value);
    if (value > (RATE_W+9)'(RATE_MAX)) return RATE_MAX;
    if (value < -(RATE_W+9)'(RATE_MAX)) return -RATE_MAX;
    return RATE_W'(value);
  endfunction

  always_comb begin
    loop_next = loop;
    loop_next.request = 1'b0;
    loop_next.defer = 1'b0;

    case (detector.slot)
      // measure, rebuild or qualify the interval
      UPDATE_W'(0): begin
        loop_next.run = 1'b0;
        if (detector.total_fault) begin
          loop_next.rebuild = 1'b1;
        end else if (loop.rebuild || !within_limit) begin
          // phase build-out: the present phase becomes the new zero
          loop_next.offset = detector.total;
          loop_next.error = '0;
          loop_next.rebuild = 1'b0;
          loop_next.tracking = 1'b1;
        end else begin
          loop_next.error = measured;
          loop_next.run = 1'b1;
        end
      end

      // integrate and settle
      UPDATE_W'(1): if (loop.run) begin
        loop_next.integral = saturate((RATE_W+9)'(integral_sum));
        if (!error_small)
          loop_next.settle_count = '0;
        else if (loop.settle_count != SETTLE_W'(SETTLE))
          loop_next.settle_count = loop.settle_count + 1'b1;
        else
          loop_next.settled = 1'b1;
      end

      UPDATE_W'(2): if (loop.run)
        loop_next.rate = saturate(rate_sum);

      // one core-PLL step whenever the accumulated rate passes a whole step
      // a step that would leave the transmit PLL two steps behind waits one update
      UPDATE_W'(3): if (loop.run) begin
        loop_next.run = 1'b0;
        if (nco_sum >= ONE && stepper.debt < 7'sd15) begin
          loop_next.nco = nco_sum - ONE;
          loop_next.request = 1'b1;
          loop_next.request_dir = 1'b1;
        end else if (nco_sum <= -ONE && stepper.debt > -7'sd15) begin
          loop_next.nco = nco_sum + ONE;
          loop_next.request = 1'b1;
          loop_next.request_dir = 1'b0;
        end else begin
          loop_next.nco = nco_sum;
          loop_next.defer = nco_sum >= ONE || nco_sum <= -ONE;
        end
      end

      default: ;
    endcase

    // loss stops the loop at once and holds the integral and the rate accumulator
    if (!reference_ok) begin
      loop_next.tracking = 1'b0;
      loop_next.rebuild = 1'b1;
      loop_next.settled = 1'b0;
      loop_next.settle_count = '0;
      loop_next.run = 1'b0;
      loop_next.request = 1'b0;
      loop_next.defer = 1'b0;
      loop_next.integral = loop.integral;
      loop_next.rate = loop.rate;
      loop_next.nco = loop.nco;
    end
  end

  logic [2:0][$bits(loop_t)-1:0] loop_copies;

  tmr_reg #(.W($bits(loop_t)), .INIT(LOOP_INIT)) loop_state (
    .clk(clk), .rst(rst), .en(1'b1), .d(loop_next),
    .q(loop), .copies(loop_copies), .err(loop_err)
  );

  for (genvar k = 0; k < 3; k++) begin : idle_copy
    /* verilator lint_off UNUSEDSIGNAL */
    loop_t view;
    /* verilator lint_on UNUSEDSIGNAL */
    assign view = loop_copies[k];
    assign idle_request_copies[k] = ~view.settled;
  end

  // phase port sequencers
  // PHASEDIR is set with the request and PHASESTEP is high for cycles 1 and 2, so the falling edge
  // that applies the step comes 3 cycles after the direction and 2 after the rise. Steps of one PLL
  // are STEP_SPACING cycles (341 ns) apart at least, above the 250 ns minimum assumed for the PLL.
  // 16 transmit-PLL steps (208.3 ps) equal 15 core-PLL steps (222.2 ps), so the debt counts 13.9 ps units.
  logic signed [6:0] debt_added;

  assign debt_added = stepper.debt + (loop.request ? (loop.request_dir ? 7'sd16 : -7'sd16) : 7'sd0);

  always_comb begin
    stepper_next = stepper;
    stepper_next.debt = debt_added;

    if (stepper.core_busy) begin
      stepper_next.core_timer = stepper.core_timer + 1'b1;
      if (stepper.core_timer == SPACING_W'(0)) stepper_next.core_step = 1'b1;
      if (stepper.core_timer == SPACING_W'(2)) stepper_next.core_step = 1'b0;
      if (stepper.core_timer == SPACING_W'(STEP_SPACING - 1)) stepper_next.core_busy = 1'b0;
    end else if (loop.request) begin
      stepper_next.core_busy = 1'b1;
      stepper_next.core_dir = loop.request_dir;
      stepper_next.core_timer = '0;
    end

    if (stepper.tx_busy) begin
      stepper_next.tx_timer = stepper.tx_timer + 1'b1;
      if (stepper.tx_timer == SPACING_W'(0)) stepper_next.tx_step = 1'b1;
      if (stepper.tx_timer == SPACING_W'(2)) stepper_next.tx_step = 1'b0;
      if (stepper.tx_timer == SPACING_W'(STEP_SPACING - 1)) stepper_next.tx_busy = 1'b0;
    end else if (stepper.debt >= 7'sd16 || (stepper.tx_owed && stepper.debt >= 7'sd15)) begin
      stepper_next.tx_busy = 1'b1;
      stepper_next.tx_dir = 1'b1;
      stepper_next.tx_timer = '0;
      stepper_next.tx_owed = 1'b0;
      stepper_next.debt = debt_added - 7'sd15;
    end else if (stepper.debt <= -7'sd16 || (stepper.tx_owed && stepper.debt <= -7'sd15)) begin
      stepper_next.tx_busy = 1'b1;
      stepper_next.tx_dir = 1'b0;
      stepper_next.tx_timer = '0;
      stepper_next.tx_owed = 1'b0;
      stepper_next.debt = debt_added + 7'sd15;
    end

    // a deferred core-PLL step leaves the debt at one whole transmit-PLL step, which is paid now
    if (loop.defer)
      stepper_next.tx_owed = 1'b1;
  end

  logic [2:0][$bits(stepper_t)-1:0] stepper_copies;

  tmr_reg #(.W($bits(stepper_t))) stepper_state (
    .clk(clk), .rst(rst), .en(1'b1), .d(stepper_next),
    .q(stepper), .copies(stepper_copies), .err(stepper_err)
  );

  // outputs
  assign idle_request = ~loop.settled;
  assign settled = loop.settled;
  assign tracking = loop.tracking;
  assign phase_error = loop.error;

  // phase port stage
  // The port registers are cleared only at start-up, not by the core reset, which is asserted at
  // any point of a step. A pulse that has begun runs for its two cycles with its direction held,
  // and in reset the sequencers are idle, so no pulse begins. The core reset clears the sequencers
  // asynchronously, so their outputs reach the port through a synchronizer, and a pulse takes the
  // direction seen in the cycle before it.
  logic [2:0][3:0] request_copies;
  logic            core_dir_seen, core_step_seen, tx_dir_seen, tx_step_seen, request_err;

  for (genvar k = 0; k < 3; k++) begin : request_copy
    /* verilator lint_off UNUSEDSIGNAL */
    stepper_t view;
    /* verilator lint_on UNUSEDSIGNAL */
    assign view = stepper_copies[k];
    assign request_copies[k] = {view.core_dir, view.core_step, view.tx_dir, view.tx_step};
  end

  tmr_sync #(.W(4)) request_sync (
    .clk(clk), .rst(port_rst), .async_in(request_copies),
    .q({core_dir_seen, core_step_seen, tx_dir_seen, tx_step_seen}), .copies(), .err(request_err)
  );

  typedef struct packed {
    logic core_dir;
    logic core_step;
    logic core_held;
    logic tx_dir;
    logic tx_step;
    logic tx_held;
  } port_t;

  port_t port, port_next;
  logic port_err;

  always_comb begin
    port_next.core_dir = port.core_step | core_step_seen ? port.core_dir : core_dir_seen;
    port_next.core_step = port.core_step ? ~port.core_held : core_step_seen;
    port_next.core_held = port.core_step & ~port.core_held;
    port_next.tx_dir = port.tx_step | tx_step_seen ? port.tx_dir : tx_dir_seen;
    port_next.tx_step = port.tx_step ? ~port.tx_held : tx_step_seen;
    port_next.tx_held = port.tx_step & ~port.tx_held;
  end

  tmr_reg #(.W($bits(port_t))) port_state (
    .clk(clk), .rst(port_rst), .en(1'b1), .d(port_next),
    .q(port), .copies(), .err(port_err)
  );

  assign pllc_phasesel = 2'b00;
  assign pllc_phasedir = port.core_dir;
  assign pllc_phasestep = port.core_step;
  assign pllc_phaseloadreg = 1'b0;
  assign pllt_phasesel = 2'b00;
  assign pllt_phasedir = port.tx_dir;
  assign pllt_phasestep = port.tx_step;
  assign pllt_phaseloadreg = 1'b0;

  // The flag is registered beside its voters, because the alarm's first stage lies across the
  // die from the transmit PLL.
  always_ff @(posedge clk or posedge rst[0])
    if (rst[0])
      tmr_err <= 1'b0;
    else
      tmr_err <= sync_err | stage_err | detector_err | loop_err | stepper_err | request_err | port_err;

endmodule
