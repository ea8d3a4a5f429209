read_db $::env(PICTURE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(PICTURE_BOXES) w]

# die outline as a polygon, since the notch cuts the rectangle
set polygon [$block getDieAreaPolygon]
set points {}
set corners [$polygon getPoints]
for {set index 0} {$index < [$corners size]} {incr index} {
  set point [$corners get $index]
  lappend points [expr {[$point getX] / double($dbu)}] [expr {[$point getY] / double($dbu)}]
}
puts $out "die $points"

# placement regions as outlines
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    puts $out [format "region %s %.3f %.3f %.3f %.3f" [$region getName] \
      [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
      [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
}

# one line an instance: kind, name, box in um
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[$master isCore] && ![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    set kind cell
  } else {
    continue
  }
  set box [$inst getBBox]
  puts $out [format "%s %s %.3f %.3f %.3f %.3f" $kind [$inst getName] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
close $out
