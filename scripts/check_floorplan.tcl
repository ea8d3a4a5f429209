# usage: CHECK_DB=build/flow/place.odb openroad -exit scripts/check_floorplan.tcl
source flow/setup.tcl
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

# outline: 1.6:1 less the northeast notch of 0.4 W by 0.45 H
set die [$block getDieArea]
set width [um [$die dx]]
set height [um [$die dy]]
set notch_x ""
set notch_y ""
set points [[$block getDieAreaPolygon] getPoints]
for {set index 0} {$index < [$points size]} {incr index} {
  set point [$points get $index]
  set x [um [$point getX]]
  set y [um [$point getY]]
  if {$x > 0.01 && $x < $width - 0.01 && $y > 0.01 && $y < $height - 0.01} {
    set notch_x $x
    set notch_y $y
  }
}
if {$notch_x eq ""} {
  fail "outline: no notch in the die"
} else {
  if {abs($width / $height - 1.6) > 0.01} { fail [format "outline: aspect %.3f, not 1.6" [expr {$width / $height}]] }
  if {abs(($width - $notch_x) / $width - 0.4) > 0.01} { fail [format "outline: notch %.3f of W" [expr {($width - $notch_x) / $width}]] }
  if {abs(($height - $notch_y) / $height - 0.45) > 0.01} { fail [format "outline: notch %.3f of H" [expr {($height - $notch_y) / $height}]] }
}
puts [format "outline: W %.3f H %.3f, notch at (%.3f, %.3f)" $width $height $notch_x $notch_y]

# starting utilization over the notched core
# Every cell that the tools add in layout carries the source type TIMING, and flow/cts_schedule.tcl creates the
# buffers of the macro clock branches by name, so both are left out with taps, fill and decaps. A later database
# then gives the placed netlist with any functional ECO, and only resizing moves the figure.
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set margin [um [$core xMin]]
set core_area [expr {$core_area - ($width - $notch_x) * ($height - $notch_y)}]
set cell_area 0.0
set macro_area 0.0
set added_area 0.0
set added_cells 0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {[$master getType] in {CORE_WELLTAP CORE_SPACER}} {
    continue
  } elseif {[$inst getSourceType] eq "TIMING" ||
            ([string match BUF* [$master getName]] && [regexp {^macro_root_[0-9]+$|_stage_[0-9]+$} [$inst getName]])} {
    set added_area [expr {$added_area + $area}]
    incr added_cells
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {100 * ($cell_area + $macro_area) / $core_area}]
puts [format "utilization: %.1f%% (placed netlist %.1f um2, macros %.1f um2, core %.1f um2), %d cells of %.1f um2 added in layout left out" \
  $utilization $cell_area $macro_area $core_area $added_cells $added_area]
if {abs($utilization - 52.0) > 0.9} { fail [format "utilization %.1f%%, more than 0.9 points from 52%%" $utilization] }

# macros: inside the core, R0 or MY by role, every signal pin centred on an M4 track, halo clear of cells
# macro signal pins are all on M4
set m4 [[ord::get_db_tech] findLayer M4]
set grid [$block findTrackGrid $m4]
set track_origin [um [lindex [$grid getGridPatternY 0] 0]]
set track_pitch [um [lindex [$grid getGridPatternY 0] 2]]
foreach inst $macros {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set box [$inst getBBox]
  set orientation [$inst getOrient]
  if {[regexp {lane[^0-9/]*([0-3])} $name -> lane] && $master eq "fakeram7_64x28"} {
    set wanted [expr {$lane < 2 ? "R0" : "MY"}]
  } else {
    set wanted R0
  }
  if {$orientation ne $wanted} { fail "macro $name: orientation $orientation, not $wanted" }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { fail "macro $name: not fixed" }
  set off_track 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set pin [$iterm getBBox]
    set centre [expr {([um [$pin yMin]] + [um [$pin yMax]]) / 2}]
    set steps [expr {($centre - $track_origin) / $track_pitch}]
    if {abs($steps - round($steps)) > 0.001} { incr off_track }
  }
  if {$off_track} { fail "macro $name: $off_track pins off the M4 tracks" }
}
puts "macros: [llength $macros] checked"

# keep-outs: no standard cell within 2 um of a macro, nor outside the notched core
set intruders 0
set outside 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  set x0 [um [$box xMin]]
  set y0 [um [$box yMin]]
  set x1 [um [$box xMax]]
  set y1 [um [$box yMax]]
  if {$x1 > $notch_x - $margin + 0.001 && $y1 > $notch_y - $margin + 0.001} { incr outside }
  foreach macro $macros {
    set keep [$macro getBBox]
    if {$x1 > [um [$keep xMin]] - 2.0 + 0.001 && $x0 < [um [$keep xMax]] + 2.0 - 0.001 &&
        $y1 > [um [$keep yMin]] - 2.0 + 0.001 && $y0 < [um [$keep yMax]] + 2.0 - 0.001} {
      if {[[$inst getMaster] getType] ne "CORE_WELLTAP"} { incr intruders }
    }
  }
}
if {$intruders} { fail "keep-out: $intruders cells inside a macro halo" }
if {$outside} { fail "keep-out: $outside cells in the notch" }

# Regions: every cell of a lane or of the observation logic within 5 um of its box. Global placement keeps
# them inside, and legalization moves a few across the edge. Buffers that repair adds on nets leaving the box
# may stand anywhere, and so may the clock tree's buffers and delay buffers on a routed database, which follow
# the tree and not the logic.
foreach region [$block getRegions] {
  set property [odb::dbStringProperty_find $region members]
  if {$property eq "NULL"} {
    fail "region [$region getName]: no member pattern"
    continue
  }
  set pattern [$property getValue]
  set box [lindex [$region getBoundaries] 0]
  set x0 [expr {[um [$box xMin]] - 5.0}]
  set y0 [expr {[um [$box yMin]] - 5.0}]
  set x1 [expr {[um [$box xMax]] + 5.0}]
  set y1 [expr {[um [$box yMax]] + 5.0}]
  set members 0
  set strays {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    if {![regexp $pattern $name] || [$master isBlock] || [regexp {^(TAPCELL|ICG)} [$master getName]] ||
        [regexp {_clock_mux\.} $name] || [regexp {/(place|rebuffer|split|wire)[0-9]+$} $name] ||
        [regexp {/(clkbuf|delaybuf)_[0-9]} $name]} continue
    incr members
    set cell [$inst getBBox]
    if {[um [$cell xMin]] < $x0 || [um [$cell xMax]] > $x1 || [um [$cell yMin]] < $y0 || [um [$cell yMax]] > $y1} {
      lappend strays $name
    }
  }
  if {[llength $strays]} { fail "region [$region getName]: [llength $strays] of $members cells away from it, such as [lindex $strays 0]" }
  puts "region [$region getName]: $members cells checked"
}

# pins by side
proc side_of {box} {
  global width height notch_x notch_y
  set x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}]
  set y [expr {([um [$box yMin]] + [um [$box yMax]]) / 2}]
  if {[um [$box yMin]] < 0.001} { return south }
  if {[um [$box xMin]] < 0.001} { return west }
  if {abs([um [$box yMax]] - $height) < 0.001 && $x < $notch_x} { return north }
  if {abs([um [$box yMax]] - $notch_y) < 0.001 && $x > $notch_x} { return notch_south }
  if {abs([um [$box xMax]] - $notch_x) < 0.001 && $y > $notch_y} { return notch_west }
  return elsewhere
}
proc wanted_side {name} {
  if {[regexp {^dac_[iq]\[(\d+)\]$} $name -> bit]} { return [expr {$bit < 20 ? "notch_south" : "notch_west"}] }
  if {$name eq "dac_valid"} { return notch_south }
  if {[string match obs_* $name]} { return north }
  if {[string match enc_* $name]} { return west }
  if {[regexp {^(cfg|core|scan)_} $name]} { return south }
  return unknown
}
set misplaced 0
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set bpins [$bterm getBPins]
  if {![llength $bpins]} {
    fail "pin $name: not placed"
    continue
  }
  foreach bpin $bpins {
    foreach box [$bpin getBoxes] {
      set side [side_of $box]
      set layer [[$box getTechLayer] getName]
      if {$side ne [wanted_side $name]} {
        fail "pin $name: on $side, not [wanted_side $name]"
        incr misplaced
      }
      if {$layer ni {M3 M4 M5 M6 M7}} { fail "pin $name: on $layer" }
    }
  }
}
puts "pins: [llength [$block getBTerms]] checked"

# routing layers M1 to M7, in the flow's settings and in any wiring present
if {$max_routing_layer ne "M7"} { fail "flow: top routing layer $max_routing_layer, not M7" }
set top_level [[[ord::get_db_tech] findLayer M7] getRoutingLevel]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {[$decoder getLayer] ne "NULL" && [[$decoder getLayer] getRoutingLevel] > $top_level} {
      fail "net [$net getName]: wire above M7"
      break
    }
  }
}

# scan: every flop but the reset synchronizers' is a scan flop
source flow/scan_domains.tcl
set scan_flops {}
set plain_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} { lappend scan_flops $inst }
  if {[regexp {^DFF} $master] && ![regexp {reset_sync} [$inst getName]]} { lappend plain_flops [$inst getName] }
}
if {[llength $plain_flops]} { fail "scan: [llength $plain_flops] flops without a scan twin, such as [lindex $plain_flops 0]" }

# the port that drives a net, back through buffers
proc driving_port {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} { return "" }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# the scan pins and ports reached from a net through buffers and inverters, each with its inversion
proc scan_loads {net} {
  set found {}
  set pending [list [list $net 0]]
  while {[llength $pending]} {
    set pending [lassign $pending entry]
    lassign $entry net inversion
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} { lappend found [list port [$bterm getName] $inversion] }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* $master] && $pin eq "SI"} {
        lappend found [list flop $inst $inversion]
      } elseif {[regexp {^(BUF|HB|INV)} $master]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} { lappend pending [list $output [expr {$inversion ^ [string match INV* $master]}]] }
      } elseif {[string match AND2* $master]} {
        set other [[$inst findITerm [expr {$pin eq "A" ? "B" : "A"}]] getNet]
        if {[driving_port $other] eq "scan_mode"} { lappend found [list gate $inst $inversion] }
      }
    }
  }
  return $found
}

# chains: each scan_in to its own scan_out, one domain each, balanced within it, and as recorded at stitching
set stitched 0
foreach inst $scan_flops {
  if {[[$inst findITerm SI] getNet] ne "NULL"} { incr stitched }
}
puts "scan: [llength $scan_flops] scan flops, $stitched with a connected scan input"
set on_chain {}
set chain_lengths {}
set traced {}
for {set index 0} {$stitched && [set port [$block findBTerm "scan_in\[$index\]"]] ne "NULL"} {incr index} {
  set loads [scan_loads [$port getNet]]
  set chain {}
  set domains {}
  set parity 0
  set out ""
  while {1} {
    if {[llength $loads] != 1} {
      fail "scan: chain $index splits or breaks after [llength $chain] flops ([llength $loads] scan loads)"
      break
    }
    lassign [lindex $loads 0] kind target inversion
    set parity [expr {$parity ^ $inversion}]
    if {$kind eq "flop"} {
      if {[dict exists $on_chain [$target getName]]} {
        fail "scan: chain $index reaches [$target getName] a second time"
        break
      }
      dict set on_chain [$target getName] $index
      lappend chain [list $target $parity]
      dict set domains [flop_domain $target] 1
      set parity [expr {$parity ^ 1}]
      set loads [scan_loads [[$target findITerm QN] getNet]]
      continue
    }
    if {$kind eq "gate"} {
      set loads [scan_loads [[$target findITerm Y] getNet]]
      if {[llength $loads] == 1 && [lindex $loads 0 0] eq "port"} {
        set out [lindex $loads 0 1]
        set parity [expr {$parity ^ [lindex $loads 0 2]}]
      }
    } elseif {$kind eq "port"} {
      fail "scan: chain $index reaches $target without the scan_mode gate"
    }
    break
  }
  if {![llength $chain]} {
    fail "scan: scan_in\[$index\] reaches no flop"
    continue
  }
  if {$out ne "scan_out\[$index\]"} { fail "scan: chain $index ends on '$out', not scan_out\[$index\]" }
  if {[dict size $domains] != 1} { fail "scan: chain $index mixes the domains [dict keys $domains]" }
  set domain [lindex [dict keys $domains] 0]
  dict lappend chain_lengths $domain [llength $chain]
  set last [lindex $chain end 0]
  if {[crossing_receiver $last]} { fail "scan: chain $index ends on [$last getName], which receives a crossing" }
  dict set traced $index [list $domain $chain $parity]
}
if {$stitched} {
  if {[dict size $traced] != 16} { fail "scan: [dict size $traced] chains, not 16" }
  if {[dict size $on_chain] != [llength $scan_flops]} {
    fail "scan: [expr {[llength $scan_flops] - [dict size $on_chain]}] scan flops outside the chains"
  }
  dict for {domain lengths} $chain_lengths {
    set shortest [tcl::mathfunc::min {*}$lengths]
    set longest [tcl::mathfunc::max {*}$lengths]
    if {$longest - $shortest > 1} { fail "scan: $domain chains from $shortest to $longest flops" }
    puts "scan: $domain [llength $lengths] chains of $shortest to $longest flops"
  }

  # the order and inversions of the shift simulation's chain file
  set recorded [file join [file dirname $::env(CHECK_DB)] scan_chains.txt]
  if {![file exists $recorded]} {
    fail "scan: no chain file $recorded"
  } else {
    set handle [open $recorded]
    set mismatches 0
    while {[gets $handle line] >= 0} {
      if {[regexp {^chain (\d+) domain (\w+) length (\d+) inversion (\d)} $line -> index domain length inversion]} {
        set position 0
        if {![dict exists $traced $index]} continue
        lassign [dict get $traced $index] traced_domain chain parity
        if {$traced_domain ne $domain || [llength $chain] != $length || $parity != $inversion} {
          fail "scan: chain $index traced as $traced_domain, [llength $chain] flops, inversion $parity; recorded $domain, $length, $inversion"
        }
      } elseif {[regexp {^(\d+) (\d) (\S+)$} $line -> position inversion name]} {
        lassign [lindex $chain $position] inst parity
        if {$inst eq "" || [$inst getName] ne $name || $parity != $inversion} { incr mismatches }
      }
    }
    close $handle
    if {$mismatches} { fail "scan: $mismatches flops differ from the chain file in place or inversion" }
  }
} else {
  puts "scan: chains not stitched yet"
}

# supplies: every cell and macro reaches the grid
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} { fail "grid $net: $message" }
}

if {$failures} {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts "check_floorplan: pass"
