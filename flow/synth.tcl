yosys -import

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set period_ps 947

# slow corner, flops and logic in LVT
set liberty_files [list \
  $lib_dir/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
  $lib_dir/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib]
set macro_files {}
foreach macro {fakeram7_64x28 fakeram7_128x64 fakeregfile_128x64 fakeregfile_64x64} {
  lappend macro_files $lib_dir/$macro.lib
}

# DFFHQx4 has no scan twin, and ICG, SDF and the narrow cells are placed by the flow alone
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* SDF* ICG*}
set dont_use_args {}
foreach cell $dont_use { lappend dont_use_args -dont_use $cell }
set liberty_args {}
foreach file $liberty_files { lappend liberty_args -liberty $file }

# every flavour as cells, since the wrappers name some kit cells directly
set cell_files $macro_files
foreach vt {LVT RVT SLVT} {
  lappend cell_files {*}[glob $lib_dir/asap7sc7p5t_*_${vt}_SS_nldm_2*.lib*]
}
foreach file $cell_files { read_liberty -lib -ignore_miss_func $file }
read_slang --keep-hierarchy --top $::env(TOP) {*}$::env(RTL_FILES)
hierarchy -check -top $::env(TOP)

# valid[1] of the LMS issue pipeline holds the same bit as capture_read and obs_read. Merged away, it
# leaves a gap in the valid vector that the RTL equivalence check cannot pair, so it is kept apart from
# them at the cost of one flip-flop.
setattr -set keep 1 {lms_update*/w:valid} {lms_update*/w:capture_read} {%u} {%ci1:+$dff[Q]} {t:$dff} {%i}

# synth's coarse steps, with memory_share kept from joining the words of a register array that are
# written together into wider words, since that renumbers the flip-flops against the RTL
yosys proc
check
opt_expr
opt_clean
check
opt -nodffe -nosdff
fsm
opt
wreduce
peepopt
opt_clean
alumacc
share
opt
memory -nomap -nowiden
opt_clean

# the units of the plan keep their own module, and wrappers and small blocks are flattened into them,
# so that no chain of feed-through buffers is left at the boundaries
foreach unit {framer resampler dpd_lane enc_fifo cfg_port regs input_capture obs_capture aligner lms_update
              copy_engine adapter_control} {
  setattr -mod -set keep_hierarchy 1 "${unit}\$*"
}
flatten
synth -top $::env(TOP) -run fine: -noabc
opt_clean -purge

# registers keep their names for equivalence and scan
splitnets
yosys rename -wire t:*DFF*

dfflibmap {*}$liberty_args {*}$dont_use_args
opt

abc {*}$liberty_args {*}$dont_use_args -D $period_ps
setundef -zero
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
splitnets
opt_clean -purge

tee -o $::env(BUILD)/synth_stat.txt stat {*}$liberty_args
write_verilog -noattr -noexpr -nohex -nodec $::env(BUILD)/synth.v
