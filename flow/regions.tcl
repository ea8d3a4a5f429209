# Placement regions for the lanes and the observation logic, honoured by global placement, which keeps every
# other cell out of them whatever their type. A box holds its cells at 60% and its macros with their 2 um halo.
# The macros join the group, so that the global placer counts them as fixed inside the region.
set region_density 0.6

# Clock gates and muxes stay out of the groups, because the clock tree script moves them beside their mux.
proc region_member {inst pattern} {
  set master [[$inst getMaster] getName]
  return [expr {[regexp $pattern [$inst getName]] && ![regexp {^(TAPCELL|ICG)} $master] &&
    ![regexp {_clock_mux\.} [$inst getName]]}]
}

proc region_members {pattern} {
  global region_density
  set members {}
  set area 0.0
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![region_member $inst $pattern]} continue
    set width [expr {double([$master getWidth]) / $dbu}]
    set height [expr {double([$master getHeight]) / $dbu}]
    if {[$master isBlock]} {
      set area [expr {$area + ($width + 4.0) * ($height + 4.0)}]
    } else {
      set area [expr {$area + $width * $height / $region_density}]
    }
    lappend members $inst
  }
  return [list $members $area]
}

# the region keeps its pattern, so that a check can find its cells once the group is gone
proc make_region {name box members pattern} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  lassign $box x0 y0 x1 y1
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  set group [odb::dbGroup_create $region $name]
  foreach inst $members { $group addInst $inst }
  odb::dbStringProperty_create $region members $pattern
  puts [format "region %s: %d instances in (%.2f %.2f) (%.2f %.2f)" $name [llength $members] {*}$box]
}

# boxes stop four rows short of the edges that carry their ports, where the port buffers stand
set port_strip 1.08

# observation logic under the north edge, west of its capture macro and clear of the macro's halo
set obs_pattern {^u_adapter\.observation/|^u_obs_}
lassign [region_members $obs_pattern] members area
set obs_west_end [expr {$obs_x - 2.0}]
make_region obs [list $west [expr {$north - $port_strip - max(12.0, $area / ($obs_west_end - $west))}] $obs_west_end \
  [expr {$north - $port_strip}]] $members $obs_pattern

# lanes 0 and 1 grow south from the notch's south face, lanes 2 and 3 west from its west face, up to the
# halo of the observation capture macro; the lane index is escaped in the flat names (u_tx_path.lanes\[2\].)
set lane_pattern {^u_tx_path\.lanes\\\[%d\\\]\.}
set lane_middle [expr {$face_y + ($north - $face_y) / 2}]
foreach lane {0 1} left [list $lane_split $face_x] right [list $east $lane_split] {
  set pattern [format $lane_pattern $lane]
  lassign [region_members $pattern] members area
  set top [expr {$face_y - $port_strip}]
  set bottom [expr {max($south, $top - $area / ($right - $left))}]
  make_region lane$lane [list $left $bottom $right $top] $members $pattern
}
set lane_west_end [expr {$obs_x + $obs_width + 2.0}]
foreach lane {2 3} bottom [list $face_y $lane_middle] top [list $lane_middle $north] {
  set pattern [format $lane_pattern $lane]
  lassign [region_members $pattern] members area
  set right [expr {$face_x - $port_strip}]
  set left [expr {max($lane_west_end, $right - $area / ($top - $bottom))}]
  make_region lane$lane [list $left $bottom $right $top] $members $pattern
}
