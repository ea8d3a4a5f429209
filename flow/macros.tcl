# macros by master, ordered by name: lane macros by their lane, G0 ahead of G1
proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} { lappend found $inst }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc lane_of {inst} {
  if {![regexp {lane[^0-9/]*([0-3])} [$inst getName] -> lane]} { error "no lane in [$inst getName]" }
  return $lane
}

# origin on a 48 nm step, so that every left-edge M4 pin sits on an M4 track (R0 and MY keep y)
proc place_on_track {inst x y orientation} {
  set y [expr {round($y / 0.048) * 0.048}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

set lut_width 14.63
set lut_height 6.0
# a lane's two LUT macros stand 10 M4 tracks apart, since the lowest pin of the upper macro would otherwise
# break M4 spacing to the top obstruction of the lower one
set lut_gap 0.48
set capture_width 16.72
set master_width 8.36
set master_height 28.0
set obs_width 8.36
set obs_height 33.6

# lanes 0 and 1 under the notch's south face, pins facing west into each lane's logic
set lane_split [expr {$face_x + ($east - $face_x) / 2}]
set lane_macros {0 {} 1 {} 2 {} 3 {}}
foreach inst [macros_of fakeram7_64x28] { dict lappend lane_macros [lane_of $inst] $inst }
foreach lane {0 1} right [list $east $lane_split] {
  set y [expr {$face_y - 14.0 - 2 * $lut_height - $lut_gap}]
  foreach inst [dict get $lane_macros $lane] {
    place_on_track $inst [expr {$right - $lut_width}] $y R0
    set y [expr {$y + $lut_height + $lut_gap}]
  }
}

# lanes 2 and 3 beside the west face, pins facing east; lane 3 flush with the north edge
set lane_x [expr {$face_x - 42.0 - $lut_width}]
foreach lane {2 3} top [list [expr {$face_y + ($north - $face_y) * 0.25 + $lut_height}] $north] {
  set y [expr {$top - 2 * $lut_height - $lut_gap}]
  foreach inst [dict get $lane_macros $lane] {
    place_on_track $inst $lane_x $y MY
    set y [expr {$y + $lut_height + $lut_gap}]
  }
}

# input captures on the south edge between the resampler and lane 1, pins facing the resampler
set x [expr {$face_x - 4.0 - $capture_width}]
foreach inst [macros_of fakeram7_128x64] {
  place_on_track $inst $x $south R0
  set x [expr {$x - 12.0 - $capture_width}]
}

# master pair southwest of the notch's inner corner
set x [expr {$face_x - 12.0 - $master_width}]
foreach inst [macros_of fakeregfile_64x64] {
  place_on_track $inst $x [expr {$face_y - 4.0 - $master_height}] R0
  set x [expr {$x - 12.0 - $master_width}]
}

# observation capture on the north edge, west of lane 3
set obs_x [expr {$lane_x - 24.0 - $obs_width}]
foreach inst [macros_of fakeregfile_128x64] {
  place_on_track $inst $obs_x [expr {$north - $obs_height}] R0
}
