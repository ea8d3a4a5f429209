source flow/scan_domains.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# scan flops by clock domain, with their placed centres
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  dict lappend flops [flop_domain $inst] [list $inst [expr {0.5 * ([$box xMin] + [$box xMax]) / $dbu}] \
    [expr {0.5 * ([$box yMin] + [$box yMax]) / $dbu}]]
}
if {[dict exists $flops none]} { error "scan: [llength [dict get $flops none]] flops outside every clock domain" }

# One chain for each domain, then each further chain to the domain with the longest chains.
set chain_count 16
set domains [lsort [dict keys $flops]]
set chains_of {}
foreach domain $domains { dict set chains_of $domain 1 }
for {set spare [expr {$chain_count - [llength $domains]}]} {$spare > 0} {incr spare -1} {
  set longest ""
  foreach domain $domains {
    set length [expr {double([llength [dict get $flops $domain]]) / [dict get $chains_of $domain]}]
    if {$longest eq "" || $length > $longest_length} {
      set longest $domain
      set longest_length $length
    }
  }
  dict incr chains_of $longest
}

# Serpentine over the domain's bounding box in bands of 20 rows, then cut into chains of equal length
# (within one flop), so that each chain covers a compact stretch of the domain.
set band_height 5.4
set chains {}
foreach domain {core enc obs cfg} {
  if {![dict exists $flops $domain]} continue
  set members [dict get $flops $domain]
  set bottom [tcl::mathfunc::min {*}[lmap member $members { lindex $member 2 }]]
  set ordered {}
  foreach member $members {
    lassign $member inst x y
    set band [expr {int(($y - $bottom) / $band_height)}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend ordered [list $inst $band $along]
  }
  set ordered [lsort -real -index 2 $ordered]
  set ordered [lsort -integer -index 1 $ordered]
  set ordered [lmap entry $ordered { lindex $entry 0 }]

  set count [dict get $chains_of $domain]
  set total [llength $ordered]
  for {set index 0} {$index < $count} {incr index} {
    set first [expr {$index * $total / $count}]
    set last [expr {($index + 1) * $total / $count - 1}]
    set chain [lrange $ordered $first $last]

    # move the nearest flop that receives no crossing to the end
    if {[crossing_receiver [lindex $chain end]]} {
      for {set position [expr {[llength $chain] - 2}]} {$position >= 0} {incr position -1} {
        if {![crossing_receiver [lindex $chain $position]]} break
      }
      if {$position < 0} { error "scan: every flop of a $domain chain receives a crossing" }
      set moved [lindex $chain $position]
      set chain [lreplace $chain $position $position]
      lappend chain $moved
    }
    lappend chains [list $domain $chain]
  }
}

# cells next to a port, on the core side of its pin
set core [$block getCoreArea]
proc place_near_port {inst port} {
  global block core
  set pin [lindex [[$block findBTerm $port] getBPins] 0]
  set box [$pin getBBox]
  set x [expr {max([$core xMin], min([$core xMax] - [[$inst getMaster] getWidth], [$box xMin]))}]
  set y [expr {max([$core yMin], min([$core yMax] - [[$inst getMaster] getHeight], [$box yMin]))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# stitch: scan_in through a buffer, QN to SI along the chain, and the last QN gated by scan_mode to scan_out
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
set and_master [$db findMaster AND2x2_ASAP7_75t_R]
set scan_mode [[$block findBTerm scan_mode] getNet]
set handle [open $::env(BUILD)/scan_chains.txt w]
set index 0
foreach entry $chains {
  lassign $entry domain chain

  set input_buffer [odb::dbInst_create $block $buffer_master scan_in_${index}_buffer]
  [$input_buffer findITerm A] connect [[$block findBTerm "scan_in\[$index\]"] getNet]
  set net [odb::dbNet_create $block scan_in_${index}_buffered]
  [$input_buffer findITerm Y] connect $net
  place_near_port $input_buffer "scan_in\[$index\]"

  foreach inst $chain {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan_out"]
      [$inst findITerm QN] connect $net
    }
  }

  # scan_out left the shared tie-low net, so it stays low in functional mode through the gate
  set port [$block findBTerm "scan_out\[$index\]"]
  $port disconnect
  set gate [odb::dbInst_create $block $and_master scan_out_${index}_gate]
  [$gate findITerm A] connect $net
  [$gate findITerm B] connect $scan_mode
  set gated [odb::dbNet_create $block scan_out_${index}_gated]
  [$gate findITerm Y] connect $gated
  set output_buffer [odb::dbInst_create $block $buffer_master scan_out_${index}_buffer]
  [$output_buffer findITerm A] connect $gated
  set out_net [odb::dbNet_create $block "scan_out\[$index\]"]
  if {$out_net eq "NULL"} { error "scan: a net named scan_out\[$index\] exists already" }
  [$output_buffer findITerm Y] connect $out_net
  $port connect $out_net
  place_near_port $gate "scan_out\[$index\]"
  place_near_port $output_buffer "scan_out\[$index\]"

  # Flops hold the inverse of what reaches SI on alternate positions, because SDFH has only QN.
  set length [llength $chain]
  puts $handle "chain $index domain $domain length $length inversion [expr {$length % 2}]"
  set position 0
  foreach inst $chain {
    puts $handle "$position [expr {$position % 2}] [$inst getName]"
    incr position
  }
  puts [format "scan: chain %2d %-4s %4d flops, ends on %s" $index $domain $length [[lindex $chain end] getName]]
  incr index
}
close $handle
