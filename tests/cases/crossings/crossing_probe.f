rtl/common/corvina_pkg.sv
rtl/common/ecc_pkg.sv
rtl/common/tmr_inject_pkg.sv
rtl/common/ram_inject_pkg.sv
rtl/common/tmr_copy.sv
rtl/common/tmr_vote.sv
rtl/common/tmr_majority.sv
rtl/common/tmr_reg.sv
rtl/common/tmr_reg_split.sv
rtl/common/tmr_sync.sv
rtl/common/tmr_export.sv
rtl/common/reset_chain.sv
rtl/common/reset_sync3.sv
rtl/common/ecc_ram.sv
rtl/common/xing_reset.sv
rtl/common/err_collect.sv
rtl/common/flag_sync.sv
rtl/clock/local_time.sv
rtl/rx/trib_store.sv
rtl/top/rate_gate.sv
rtl/top/rate_capture.sv
tests/cases/crossings/crossing_probe.sv
