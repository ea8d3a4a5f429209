# placement regions for the lanes and the observation logic, each sized for its cells at 60% plus its macros;
# other cells may share them
proc region_members {pattern} {
  set members {}
  set area 0.0
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![regexp $pattern [$inst getName]]} continue
    set size [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set area [expr {$area + $size}]
    } elseif {[$master getType] ne "CORE_WELLTAP"} {
      lappend members $inst
      set area [expr {$area + $size / 0.6}]
    }
  }
  return [list $members $area]
}

proc make_region {name box members} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  lassign $box x0 y0 x1 y1
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  set group [odb::dbGroup_create $region $name]
  foreach inst $members { $group addInst $inst }
  puts [format "region %s: %d cells in (%.1f %.1f) (%.1f %.1f)" $name [llength $members] {*}$box]
}

# observation logic under the north edge, west of lane 3
set obs_pattern {^u_adapter\.observation/|^u_obs_}
lassign [region_members $obs_pattern] members area
set obs_east [expr {$obs_x + $obs_width + 10.0}]
make_region obs [list $west [expr {$north - max(12.0, $area / ($obs_east - $west))}] $obs_east $north] $members

# lanes 0 and 1 grow south from the notch's south face, lanes 2 and 3 west from its west face
set lane_middle [expr {$face_y + ($north - $face_y) / 2}]
foreach lane {0 1} left [list $lane_split $face_x] right [list $east $lane_split] {
  lassign [region_members "lane\[^0-9/\]*$lane"] members area
  set bottom [expr {max($south, $face_y - max(20.0, $area / ($right - $left)))}]
  make_region lane$lane [list $left $bottom $right $face_y] $members
}
foreach lane {2 3} bottom [list $face_y $lane_middle] top [list $lane_middle $north] {
  lassign [region_members "lane\[^0-9/\]*$lane"] members area
  set left [expr {max($obs_east, $face_x - max(30.0, $area / ($top - $bottom)))}]
  make_region lane$lane [list $left $bottom $face_x $top] $members
}

