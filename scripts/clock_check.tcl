# usage: CLOCK_CORNER=SS CLOCK_DB=build/flow/final.odb openroad -exit scripts/clock_check.tcl
source flow/setup.tcl

set misses 0

proc stop {message} {
  puts "FAIL cannot run: $message"
  exit 2
}

proc judge {label value limit passed} {
  global misses
  if {$passed} {
    puts [format "PASS %s %.1f ps (%s)" $label $value $limit]
  } else {
    puts [format "FAIL %s %.1f ps (%s)" $label $value $limit]
    incr misses
  }
}

# min, mean and max of a list of times
proc spread {times} {
  set sum 0.0
  foreach time $times { set sum [expr {$sum + $time}] }
  return [list [tcl::mathfunc::min {*}$times] [expr {$sum / [llength $times]}] [tcl::mathfunc::max {*}$times]]
}

# inputs
if {![info exists ::env(CLOCK_CORNER)] || $::env(CLOCK_CORNER) ni {SS TT FF}} {
  stop "set CLOCK_CORNER to SS, TT or FF"
}
set corner $::env(CLOCK_CORNER)
set db_file [expr {[info exists ::env(CLOCK_DB)] ? $::env(CLOCK_DB) : "build/flow/final.odb"}]
set sdc_file [expr {[info exists ::env(CLOCK_SDC)] ? $::env(CLOCK_SDC) : "constraints/func.sdc"}]
set schedule_file [expr {[info exists ::env(CLOCK_SCHEDULE)] ? $::env(CLOCK_SCHEDULE) : "constraints/skew_schedule.tsv"}]
foreach file [list $db_file $sdc_file $schedule_file] {
  if {![file readable $file]} { stop "no file $file" }
}

# limits of the statement of work, in ps
set skew_limit 80.0
set insertion_limit 350.0
set offset_tolerance 15.0
set judged_clock core

# skew schedule: one group a line, pins as glob patterns of instance/pin names
set handle [open $schedule_file]
set lines [split [string trimright [read $handle] \n] \n]
close $handle
set header [list group clock pins planned_ps built_slow_ps]
if {[split [lindex $lines 0] \t] ne $header} {
  stop "$schedule_file: the first line must be the tab-separated columns [join $header {, }]"
}
set groups {}
set number 1
foreach line [lrange $lines 1 end] {
  incr number
  if {[string trim $line] eq ""} continue
  set fields [split $line \t]
  if {[llength $fields] != 5} { stop "$schedule_file line $number: [llength $fields] tab-separated fields, not 5" }
  lassign $fields group clock patterns planned built
  if {[dict exists $groups $group]} { stop "$schedule_file line $number: group $group appears twice" }
  if {![string is double -strict $planned] || ![string is double -strict $built]} {
    stop "$schedule_file line $number: planned_ps and built_slow_ps must be numbers"
  }
  set patterns [regexp -all -inline {\S+} $patterns]
  if {![llength $patterns]} { stop "$schedule_file line $number: group $group has no pin pattern" }
  dict set groups $group [dict create clock $clock patterns $patterns planned $planned built $built]
}
if {![dict size $groups]} { stop "$schedule_file holds no group" }

# parasitics: the views' own SPEF when given, else the sign-off extraction on the database that sign-off
# exported from this layout, since the export renames the tree builder's escaped slashes and only its
# names match that SPEF
set spef_file [expr {[info exists ::env(CLOCK_SPEF)] ? $::env(CLOCK_SPEF) : ""}]
set layout_file $db_file
if {$spef_file eq ""} {
  set signoff_dir [expr {[info exists ::env(CLOCK_SIGNOFF)] ? $::env(CLOCK_SIGNOFF) : "build/signoff/holtite_dpd"}]
  set spef_file $signoff_dir/parasitics/$corner.spef
  set layout_file $signoff_dir/layout/final.odb
  set run_report $signoff_dir/report.json
  foreach file [list $run_report $layout_file $spef_file] {
    if {![file readable $file]} { stop "no file $file, so sign-off has not extracted this layout" }
  }
  set handle [open $run_report]
  set inputs [read $handle]
  close $handle
  set digest [lindex [exec sha256sum $db_file] 0]
  if {[string first "\"$digest\"" $inputs] < 0} {
    stop "$run_report does not list $db_file among its inputs, so its parasitics are of another layout"
  }
}
if {![file readable $spef_file]} { stop "no file $spef_file" }

# one corner a session, so that the corners' clock latencies never mix
set ::env(FLOW_CORNERS) $corner
read_db $layout_file
read_timing

set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
if {[info commands ::clock_arrival::latencies] eq ""} { stop "$sdc_file does not source /opt/signoff/sdc.tcl" }

# flat names hold slashes, so the extraction may name another divider
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef_file] 1]
read_spef $spef_file
sta::set_path_divider /
puts "parasitics: $spef_file on $layout_file"

# a parasitics file of another layout leaves clock nets bare, with warnings only
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set bare {}
foreach line [split $annotation \n] {
  set pin [get_pins -quiet [string trim $line]]
  if {[llength $pin] != 1 || ![sta::is_clock $pin]} continue
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getITermCount] < 2} continue
  lappend bare [get_full_name $pin]
}
if {[llength $bare]} { stop "[llength $bare] clock nets have no parasitics, such as the one driven by [lindex $bare 0]" }

# arrival at every register clock pin, midway between early and late as the port budgets count it
set sinks {}
dict for {clock pins} [::clock_arrival::latencies {}] {
  dict for {pin corners} $pins {
    dict set sinks $clock [sta::get_full_name $pin] [expr {[lindex $corners 1] * 1e12}]
  }
}

# macro write clocks launch nothing, so they are not among the registers above
set macro_pins {}
foreach cell [sta::all_registers -cells] {
  if {![[[sta::sta_to_db_inst $cell] getMaster] isBlock]} continue
  foreach pin [get_pins -of_objects $cell] {
    if {[sta::pin_direction $pin] ne "input" || ![sta::is_clock $pin]} continue
    dict set macro_pins [sta::get_full_name $pin] 1
    dict for {clock corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] {
      dict set sinks $clock [sta::get_full_name $pin] [expr {[lindex $corners 1] * 1e12}]
    }
  }
}

# every clock of the mode reaches registers, and every register has a clock
set clocks [lmap clock [all_clocks] { if {[$clock is_virtual]} continue; get_name $clock }]
foreach clock $clocks {
  if {![dict exists $sinks $clock]} { stop "clock $clock reaches no register clock pin" }
}
if {$judged_clock ni $clocks} { stop "$sdc_file defines no clock $judged_clock" }
puts "clocks reaching registers: [join $clocks {, }]"
set clocked {}
dict for {clock pins} $sinks { dict for {pin time} $pins { dict set clocked $pin 1 } }
set unclocked [lmap pin [sta::all_registers -clock_pins] {
  if {[dict exists $clocked [sta::get_full_name $pin]]} continue
  sta::get_full_name $pin
}]
if {[llength $unclocked]} {
  # OpenSTA passes no rising edge through a clock gate whose enable is tied high, so such registers lose their clock
  puts "FAIL [llength $unclocked] register clock pins carry no clock, such as [lindex $unclocked 0]"
  incr misses
}

# a tree drives every sink from a buffer or an inverter
set leaf_kind {}
set untreed_clocks 0
foreach clock $clocks {
  set untreed 0
  foreach name [dict keys [dict get $sinks $clock]] {
    set driver [[[sta::sta_to_db_pin [get_pins $name]] getNet] getFirstOutput]
    set master [expr {$driver eq "NULL" ? "" : [[[$driver getInst] getMaster] getName]}]
    if {![dict exists $leaf_kind $master]} {
      set cells [expr {$master eq "" ? {} : [get_lib_cells -quiet */$master]}]
      dict set leaf_kind $master [expr {[llength $cells] && ([get_property [lindex $cells 0] is_buffer] || [get_property [lindex $cells 0] is_inverter])}]
    }
    if {![dict get $leaf_kind $master]} { incr untreed }
  }
  if {$untreed == [dict size [dict get $sinks $clock]]} {
    puts "clock $clock: no sink is driven by a buffer or an inverter"
    incr untreed_clocks
  } elseif {$untreed} {
    puts "FAIL clock $clock: $untreed sinks are driven from a gate, mux or port, not from the tree"
    incr misses
  }
}
if {$untreed_clocks} { stop "$db_file has no clock tree" }

# schedule groups by pattern, each pin in one group of its own clock
set scheduled {}
set problems {}
dict for {group entry} $groups {
  set clock [dict get $entry clock]
  if {$clock ni $clocks} {
    lappend problems "group $group: clock $clock is none of [join $clocks {, }]"
    continue
  }
  set members {}
  foreach pattern [dict get $entry patterns] {
    set hits [lsearch -all -inline -glob [dict keys [dict get $sinks $clock]] $pattern]
    if {![llength $hits]} {
      set elsewhere [lmap other $clocks { if {[lsearch -glob [dict keys [dict get $sinks $other]] $pattern] < 0} continue; set other }]
      lappend problems "group $group: $pattern matches no clock pin of $clock[expr {[llength $elsewhere] ? ", only of [join $elsewhere {, }]" : ""}]"
    }
    foreach pin $hits {
      if {[dict exists $scheduled $pin] && [dict get $scheduled $pin] ne $group} {
        lappend problems "group $group: $pin is in group [dict get $scheduled $pin] too"
      }
      dict set scheduled $pin $group
      dict set members $pin 1
    }
  }
  dict set groups $group members [dict keys $members]
}
if {[llength $problems]} {
  foreach problem $problems { puts "schedule: $problem" }
  stop "$schedule_file does not match the layout"
}

# clocks: arrival over the unscheduled sinks, insertion over all
puts ""
puts "corner $corner, arrival at register and macro clock pins in ps (min, mean, max and skew over unscheduled pins)"
puts [format "%-6s %9s %6s %9s %8s %8s %8s %8s %9s" clock registers macro scheduled min mean max skew insertion]
set means {}
foreach clock $clocks {
  set times [dict get $sinks $clock]
  set free [dict values [dict filter $times script {pin time} { expr {![dict exists $scheduled $pin]} }]]
  if {![llength $free]} { stop "clock $clock: every sink is scheduled, so no offset has a reference" }
  lassign [spread $free] low mean high
  set insertion [tcl::mathfunc::max {*}[dict values $times]]
  dict set means $clock $mean
  dict set figures $clock [list [expr {$high - $low}] $insertion]
  set macros [llength [lmap pin [dict keys $times] { if {![dict exists $macro_pins $pin]} continue; set pin }]]
  puts [format "%-6s %9d %6d %9d %8.1f %8.1f %8.1f %8.1f %9.1f" $clock [expr {[dict size $times] - $macros}] $macros \
    [expr {[dict size $times] - [llength $free]}] $low $mean $high [expr {$high - $low}] $insertion]
}

# schedule groups against plan
puts ""
puts [format "%-18s %-5s %5s %8s %7s %8s %8s %8s %10s" group clock pins mean spread offset planned error built_slow]
set offsets {}
dict for {group entry} $groups {
  set clock [dict get $entry clock]
  lassign [spread [lmap pin [dict get $entry members] { dict get $sinks $clock $pin }]] low mean high
  set offset [expr {$mean - [dict get $means $clock]}]
  set error [expr {$offset - [dict get $entry planned]}]
  # every member is held to the plan, not only the group's mean
  set early [expr {$low - [dict get $means $clock] - [dict get $entry planned]}]
  set late [expr {$high - [dict get $means $clock] - [dict get $entry planned]}]
  set worst [expr {abs($early) > abs($late) ? $early : $late}]
  dict set offsets $group [list [expr {$worst + [dict get $entry planned]}] $worst]
  puts [format "%-18s %-5s %5d %8.1f %7.1f %8.1f %8.1f %8.1f %10.1f" $group $clock [llength [dict get $entry members]] \
    $mean [expr {$high - $low}] $offset [dict get $entry planned] $error [dict get $entry built]]
}

# targets
puts ""
lassign [dict get $figures $judged_clock] skew insertion
judge "$judged_clock skew $corner" $skew "limit $skew_limit, scheduled offsets excluded" [expr {$skew <= $skew_limit}]
judge "$judged_clock insertion $corner" $insertion "limit $insertion_limit" [expr {$insertion <= $insertion_limit}]
dict for {group values} $offsets {
  lassign $values offset error
  judge "offset $group $corner" $offset [format "worst member, plan %s, error %+.1f, tolerance %.0f" \
    [dict get $groups $group planned] $error $offset_tolerance] [expr {abs($error) <= $offset_tolerance}]
}

if {$misses} {
  puts "clock_check $corner: FAIL, $misses missed"
  exit 1
}
puts "clock_check $corner: PASS"
