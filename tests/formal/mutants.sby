[tasks]
holding
dirty
request
write_sync
write_sync_data

[options]
mode prove
multiclock off
dirty: depth 12
holding: depth 4
write_sync_data: depth 1

[engines]
holding: smtbmc yices
dirty: smtbmc yices
request: abc pdr
write_sync: abc pdr
write_sync_data: smtbmc yices

[script]
holding: read_slang hd_icg.sv icg_step.v aligner.sv aligner_mutant.sv aligner_miter.sv --top aligner_miter
dirty: read_slang hd_icg.sv icg_step.v aligner.sv adapter_control.sv adapter_control_mutant.sv control_miter.sv --top control_miter
request: read_slang hd_sync.sv hd_xreset.sv hd_icg.sv icg_step.v cfg_port.sv regs.sv regs_mutant.sv regs_miter.sv --top regs_miter
write_sync: read_slang hd_sync.sv hd_sync_mutant.sv hd_xreset.sv hd_icg.sv icg_step.v enc_fifo.sv enc_fifo_mutant.sv fifo_miter.sv --top fifo_miter
# the data part takes the control part's result as given
write_sync_data: read_slang hd_sync.sv hd_sync_mutant.sv hd_xreset.sv hd_icg.sv icg_step.v enc_fifo.sv enc_fifo_mutant.sv fifo_miter.sv --top fifo_miter -G DATA=1
memory_collect
memory_map
opt_clean
# flops on the design's clocks load only in the steps where their clock is high
techmap -map clock_enable.v t:$dff w:step %co:+[CLK] %d
holding: prep -top aligner_miter
dirty: prep -top control_miter
request: prep -top regs_miter
write_sync: prep -top fifo_miter
write_sync_data: prep -top fifo_miter
# both copies start from zeros, as in the draw's own proofs
setundef -zero -init

[files]
rtl/hd_sync.sv
rtl/hd_xreset.sv
rtl/hd_icg.sv
rtl/cfg_port.sv
rtl/regs.sv
rtl/enc_fifo.sv
rtl/aligner.sv
rtl/adapter_control.sv
build/formal/aligner_mutant.sv
build/formal/adapter_control_mutant.sv
build/formal/regs_mutant.sv
build/formal/hd_sync_mutant.sv
build/formal/enc_fifo_mutant.sv
tests/formal/icg_step.v
tests/formal/clock_enable.v
tests/formal/aligner_miter.sv
tests/formal/control_miter.sv
tests/formal/regs_miter.sv
tests/formal/fifo_miter.sv
