rtl/common/tmr_copy.sv
rtl/common/tmr_vote.sv
rtl/common/tmr_reg.sv
rtl/common/tmr_sync.sv
rtl/common/reset_chain.sv
rtl/common/reset_sync3.sv
tests/cases/flow/flow_control.sv
tests/cases/flow/flow_probe.sv
