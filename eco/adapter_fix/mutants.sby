[tasks]
dirty
request

[options]
mode prove
multiclock off
dirty: depth 12

[engines]
dirty: smtbmc yices
request: abc pdr

[script]
dirty: read_slang hd_icg.sv icg_step.v aligner.sv adapter_control.sv adapter_control_mutant.sv control_miter.sv --top control_miter
request: read_slang hd_sync.sv hd_xreset.sv hd_icg.sv icg_step.v cfg_port.sv regs.sv regs_mutant.sv regs_miter.sv --top regs_miter
memory_collect
memory_map
opt_clean
# flops on the design's clocks load only in the steps where their clock is high
techmap -map clock_enable.v t:$dff w:step %co:+[CLK] %d
dirty: prep -top control_miter
request: prep -top regs_miter
# both copies start from zeros, as in the draw's own proofs
setundef -zero -init

[files]
build/eco/adapter_fix/src/rtl/hd_sync.sv
build/eco/adapter_fix/src/rtl/hd_xreset.sv
build/eco/adapter_fix/src/rtl/hd_icg.sv
build/eco/adapter_fix/src/rtl/cfg_port.sv
build/eco/adapter_fix/src/rtl/regs.sv
build/eco/adapter_fix/src/rtl/aligner.sv
build/eco/adapter_fix/src/rtl/adapter_control.sv
build/eco/adapter_fix/formal/adapter_control_mutant.sv
build/eco/adapter_fix/formal/regs_mutant.sv
build/eco/adapter_fix/src/tests/formal/icg_step.v
build/eco/adapter_fix/src/tests/formal/clock_enable.v
build/eco/adapter_fix/src/tests/formal/control_miter.sv
build/eco/adapter_fix/src/tests/formal/regs_miter.sv
