module monitor_unit #(
  parameter int N_EXT = 28,
  parameter int SCRUB_INTERVAL = 32
) (
  input  logic                   clk,
  input  logic [2:0]             rst,
  input  logic [19:0]            local_time,
  input  logic                   trace_enable,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0]           count_pulse,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [N_EXT-1:0]       event_pulse,
  input  logic [N_EXT-1:0][31:0] event_word,
  input  logic                   bus_req,
  input  logic                   bus_write,
  input  logic [14:0]            bus_addr,
  input  logic [31:0]            bus_wdata,
  output logic                   bus_ack,
  output logic [31:0]            bus_rdata,
  output logic                   ecc_sec,
  output logic                   ecc_ded,
  output logic                   tmr_err
);

  import monitor_pkg::CODE_RAM_ERROR;
  import monitor_pkg::MONITOR_RAM_ID;
  import monitor_pkg::TRACE_RAM_ID;

  localparam int N_SRC = N_EXT + 4;

  // address decode
  logic monitor_sel, trace_sel, other_ack, other_err;

  assign monitor_sel = bus_req && bus_addr[14:12] == 3'd1;
  assign trace_sel = bus_req && bus_addr[14:12] == 3'd2;

  /* verilator lint_off PINCONNECTEMPTY */
  tmr_reg #(.W(1)) other_reg (
    .clk(clk), .rst(rst), .en(1'b1), .d(bus_req && !monitor_sel && !trace_sel), .q(other_ack),
    .copies(), .err(other_err)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // monitor
  logic [127:0] pulses;
  logic         monitor_ack, monitor_sec, monitor_ded, monitor_err;
  logic [31:0]  monitor_rdata;
  logic [8:0]   monitor_ded_address;
  logic         monitor_slot, monitor_read, monitor_write, monitor_clash;
  logic [8:0]   monitor_address;
  logic [38:0]  monitor_wdata, monitor_rdata_raw;

  logic         trace_ack, trace_sec, trace_ded, trace_err, lost_pulse;
  logic [31:0]  trace_rdata;
  logic [9:0]   trace_ded_address;
  logic         trace_slot, trace_read, trace_write, trace_clash;
  logic [9:0]   trace_address;
  logic [38:0]  trace_wdata, trace_rdata_raw;

  logic         scrub_monitor_sec, scrub_monitor_ded, scrub_trace_sec, scrub_trace_ded, scrub_err;
  logic [31:0]  scrub_word;

  // The trace reads its RAMs on even cycles and the scrubber on odd ones, so their flags
  // for counters 92 and 93 never fall on the same cycle.
  always_comb begin
    pulses = count_pulse;
    pulses[90] = scrub_monitor_sec;
    pulses[91] = scrub_monitor_ded;
    pulses[92] = trace_sec || scrub_trace_sec;
    pulses[93] = trace_ded || scrub_trace_ded;
    pulses[116] = lost_pulse;
  end

  perf_monitor #(.N(128)) monitor (
    .clk(clk), .rst(rst), .count_pulse(pulses),
    .bus_sel(monitor_sel), .bus_write(bus_write), .bus_addr(bus_addr[11:0]), .bus_wdata(bus_wdata),
    .bus_ack(monitor_ack), .bus_rdata(monitor_rdata),
    .ram_sec(monitor_sec), .ram_ded(monitor_ded), .tmr_err(monitor_err),
    .ded_address(monitor_ded_address),
    .scrub_slot(monitor_slot), .scrub_read(monitor_read), .scrub_write(monitor_write),
    .scrub_address(monitor_address), .scrub_wdata(monitor_wdata), .scrub_rdata(monitor_rdata_raw),
    .scrub_clash(monitor_clash)
  );

  // trace, with the RAM errors as the four lowest-priority sources
  logic [N_SRC-1:0]       sources;
  logic [N_SRC-1:0][31:0] words;

  assign sources = {scrub_trace_ded, trace_ded, scrub_monitor_ded, monitor_ded, event_pulse};
  assign words = {scrub_word,
                  {CODE_RAM_ERROR, TRACE_RAM_ID, 6'd0, trace_ded_address},
                  scrub_word,
                  {CODE_RAM_ERROR, MONITOR_RAM_ID, 7'd0, monitor_ded_address},
                  event_word};

  event_trace #(.N_SRC(N_SRC)) trace (
    .clk(clk), .rst(rst), .local_time(local_time), .enable(trace_enable),
    .event_pulse(sources), .event_word(words), .source_lost(count_pulse[116]),
    .bus_sel(trace_sel), .bus_write(bus_write), .bus_addr(bus_addr[11:0]), .bus_wdata(bus_wdata),
    .bus_ack(trace_ack), .bus_rdata(trace_rdata), .lost_pulse(lost_pulse),
    .ram_sec(trace_sec), .ram_ded(trace_ded), .tmr_err(trace_err),
    .ded_address(trace_ded_address),
    .scrub_slot(trace_slot), .scrub_read(trace_read), .scrub_write(trace_write),
    .scrub_address(trace_address), .scrub_wdata(trace_wdata), .scrub_rdata(trace_rdata_raw),
    .scrub_clash(trace_clash)
  );

  ram_scrubber #(.INTERVAL(SCRUB_INTERVAL)) scrubber (
    .clk(clk), .rst(rst),
    .monitor_slot(monitor_slot), .monitor_read(monitor_read), .monitor_write(monitor_write),
    .monitor_address(monitor_address), .monitor_wdata(monitor_wdata), .monitor_rdata(monitor_rdata_raw),
    .monitor_clash(monitor_clash),
    .trace_slot(trace_slot), .trace_read(trace_read), .trace_write(trace_write),
    .trace_address(trace_address), .trace_wdata(trace_wdata), .trace_rdata(trace_rdata_raw),
    .trace_clash(trace_clash),
    .monitor_sec(scrub_monitor_sec), .monitor_ded(scrub_monitor_ded),
    .trace_sec(scrub_trace_sec), .trace_ded(scrub_trace_ded),
    .error_word(scrub_word), .tmr_err(scrub_err)
  );

  // answer
  assign bus_ack = monitor_ack || trace_ack || other_ack;
  assign bus_rdata = (monitor_ack ? monitor_rdata : '0) | (trace_ack ? trace_rdata : '0);

  always_ff @(posedge clk or posedge rst[0])
    if (rst[0]) begin
      ecc_sec <= 1'b0;
      ecc_ded <= 1'b0;
      tmr_err <= 1'b0;
    end else begin
      ecc_sec <= monitor_sec || trace_sec || scrub_monitor_sec || scrub_trace_sec;
      ecc_ded <= monitor_ded || trace_ded || scrub_monitor_ded || scrub_trace_ded;
      tmr_err <= monitor_err || trace_err || scrub_err || other_err;
    end

endmodule
