[tasks]
request

[options]
mode prove
multiclock off

[engines]
abc pdr

[script]
read_slang hd_sync.sv hd_xreset.sv hd_icg.sv icg_step.v cfg_port.sv regs.sv regs_mutant.sv regs_miter.sv --top regs_miter
memory_collect
memory_map
opt_clean
# flops on the design's clocks load only in the steps where their clock is high
techmap -map clock_enable.v t:$dff w:step %co:+[CLK] %d
prep -top regs_miter
# both copies start from zeros, as in the draw's own proofs
setundef -zero -init

[files]
build/eco/dac_format/src/rtl/hd_sync.sv
build/eco/dac_format/src/rtl/hd_xreset.sv
build/eco/dac_format/src/rtl/hd_icg.sv
build/eco/dac_format/src/rtl/cfg_port.sv
build/eco/dac_format/src/rtl/regs.sv
build/eco/dac_format/formal/regs_mutant.sv
build/eco/dac_format/src/tests/formal/icg_step.v
build/eco/dac_format/src/tests/formal/clock_enable.v
build/eco/dac_format/src/tests/formal/regs_miter.sv
