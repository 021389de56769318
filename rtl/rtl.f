rtl/common/corvina_pkg.sv
rtl/common/ecc_pkg.sv
rtl/common/tmr_inject_pkg.sv
rtl/common/ram_inject_pkg.sv
rtl/core/loop_pkg.sv
rtl/monitor/monitor_pkg.sv
rtl/core/control_pkg.sv
rtl/common/tmr_copy.sv
rtl/common/tmr_vote.sv
rtl/common/tmr_majority.sv
rtl/common/tmr_compare.sv
rtl/common/tmr_slice.sv
rtl/core/loop_reg.sv
rtl/core/trib_engine.sv
rtl/core/loop_copy.sv
rtl/core/cont_engine.sv
rtl/common/tmr_reg.sv
rtl/common/tmr_reg_split.sv
rtl/common/tmr_export.sv
rtl/common/tmr_sync.sv
rtl/common/reset_chain.sv
rtl/common/reset_sync3.sv
rtl/common/ecc_ram.sv
rtl/common/xing_reset.sv
rtl/common/err_collect.sv
rtl/common/pulse_xing.sv
rtl/common/flag_sync.sv
rtl/clock/clock_reset.sv
rtl/clock/local_time.sv
rtl/clock/ref_monitor.sv
rtl/clock/tx_timing.sv
rtl/rx/trib_rx.sv
rtl/rx/trib_store.sv
rtl/core/frame_timer.sv
rtl/core/walker_control.sv
rtl/core/framer_control.sv
rtl/core/core_control.sv
rtl/core/control_check.sv
rtl/core/container_mux.sv
rtl/tx/outer_framer.sv
rtl/tx/gearbox.sv
rtl/reg/spi_slave.sv
rtl/reg/reg_file.sv
rtl/reg/host_xing.sv
rtl/reg/config_xing.sv
rtl/reg/reg_bus.sv
rtl/monitor/perf_monitor.sv
rtl/monitor/event_trace.sv
rtl/monitor/ram_scrubber.sv
rtl/monitor/monitor_unit.sv
rtl/monitor/monitor_sources.sv
rtl/top/rate_gate.sv
rtl/top/rate_capture.sv
rtl/top/corvina_top.sv
