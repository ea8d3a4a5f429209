set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set lef_dir $platform/lef

set macro_names {fakeram7_64x28 fakeram7_128x64 fakeregfile_128x64 fakeregfile_64x64}
set vt_list {L R SL}
set vt_names {L LVT R RVT SL SLVT}

# libraries by corner
proc corner_libs {corner} {
  global lib_dir vt_list vt_names macro_names
  set files {}
  foreach vt $vt_list {
    set name [dict get $vt_names $vt]
    lappend files {*}[glob $lib_dir/asap7sc7p5t_AO_${name}_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_INVBUF_${name}_${corner}_nldm_220122.lib.gz \
      $lib_dir/asap7sc7p5t_OA_${name}_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SIMPLE_${name}_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SEQ_${name}_${corner}_nldm_220123.lib]
  }
  # the macros have a typical view only, derated in the SDC
  foreach macro $macro_names { lappend files $lib_dir/$macro.lib }
  return $files
}

proc read_views {} {
  global lef_dir vt_list macro_names
  read_lef $lef_dir/asap7_tech_1x_201209.lef
  foreach vt $vt_list { read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef }
  foreach macro $macro_names { read_lef $lef_dir/$macro.lef }
}

# slow and fast corners in one session; FLOW_CORNERS adds the typical one
proc flow_corners {} {
  return [expr {[info exists ::env(FLOW_CORNERS)] ? $::env(FLOW_CORNERS) : {SS FF}}]
}

proc read_timing {} {
  global platform
  source $platform/liberty_suppressions.tcl
  suppress_message STA 1111
  set corners [flow_corners]
  define_corners {*}$corners
  foreach corner $corners {
    foreach file [corner_libs $corner] { read_liberty -corner $corner $file }
  }
}

set_thread_count [expr {[info exists ::env(NUM_THREADS)] ? $::env(NUM_THREADS) : 8}]

# signals route on M2 to M7
set min_routing_layer M2
set max_routing_layer M7

# cells kept out of every stage
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQ* SDFL* ICG*DC_ASAP7*}

# parasitics
proc set_flow_rc {} {
  global platform
  source $platform/setRC.tcl
  # the kit estimates clock wires at the M5 value the tree is routed on
  set_wire_rc -clock -layer M5
}

# worst slack of one corner over every path group, in ps
proc worst_slack_at {side corner} {
  set paths [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1]
  if {[llength $paths] == 0} { return "none" }
  set worst [get_property [lindex $paths 0] slack]
  foreach path $paths { set worst [expr {min($worst, [get_property $path slack])}] }
  return [format %.1f $worst]
}
