[tasks]
holding
dirty
request

[options]
mode prove
multiclock off
dirty: depth 12
holding: depth 4

[engines]
holding: smtbmc yices
dirty: smtbmc yices
request: abc pdr

[script]
holding: read_slang hd_icg.sv icg_step.v aligner.sv aligner_mutant.sv aligner_miter.sv --top aligner_miter
dirty: read_slang hd_icg.sv icg_step.v aligner.sv adapter_control.sv adapter_control_mutant.sv control_miter.sv --top control_miter
request: read_slang hd_sync.sv hd_xreset.sv hd_icg.sv icg_step.v cfg_port.sv regs.sv regs_mutant.sv regs_miter.sv --top regs_miter
memory_collect
memory_map
opt_clean
# flops on the design's clocks load only in the steps where their clock is high
techmap -map clock_enable.v t:$dff w:step %co:+[CLK] %d
holding: prep -top aligner_miter
dirty: prep -top control_miter
request: prep -top regs_miter
# both copies start from zeros, as in the draw's own proofs
setundef -zero -init

[files]
rtl/hd_sync.sv
rtl/hd_xreset.sv
rtl/hd_icg.sv
rtl/cfg_port.sv
rtl/regs.sv
rtl/aligner.sv
rtl/adapter_control.sv
build/formal/aligner_mutant.sv
build/formal/adapter_control_mutant.sv
build/formal/regs_mutant.sv
tests/formal/icg_step.v
tests/formal/clock_enable.v
tests/formal/aligner_miter.sv
tests/formal/control_miter.sv
tests/formal/regs_miter.sv
