# schedule rows as dicts, from constraints/skew_schedule.tsv
proc read_skew_schedule {} {
  set handle [open constraints/skew_schedule.tsv]
  set header [split [gets $handle] \t]
  set rows {}
  while {[gets $handle line] >= 0} {
    if {$line eq ""} continue
    set fields [split $line \t]
    if {[llength $fields] != [llength $header]} { error "skew schedule: cannot read '$line'" }
    set row {}
    foreach key $header value $fields { dict set row $key $value }
    lappend rows $row
  }
  close $handle
  return $rows
}

# database pins of a schedule row; a pattern that matches nothing is an error
proc schedule_iterms {row} {
  set found {}
  foreach pattern [dict get $row pins] {
    set slash [string last / $pattern]
    set inst_pattern [string range $pattern 0 [expr {$slash - 1}]]
    set pin_pattern [string range $pattern [expr {$slash + 1}] end]
    set matched 0
    foreach inst [[ord::get_db_block] getInsts] {
      if {![string match $inst_pattern [$inst getName]]} continue
      foreach iterm [$inst getITerms] {
        if {[string match $pin_pattern [[$iterm getMTerm] getName]]} {
          lappend found $iterm
          incr matched
        }
      }
    }
    if {$matched == 0} { error "skew schedule: '$pattern' matches no pin" }
  }
  return $found
}

proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# rising clock arrival at a pin in ps, midway between its early and late arrival at one corner, which is how the
# port budgets and the clock check count it
proc clock_arrival {pin clock corner} {
  sta::worst_slack_cmd max
  sta::worst_slack_cmd min
  set vertex [lindex [[get_pins $pin] vertices] 0]
  set found {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> path_corner path_clock]} continue
      if {$path_corner ne $corner || $path_clock ne $clock} continue
      set time [expr {[$path arrival] * 1e12}]
      if {![dict exists $found $side]} {
        dict set found $side $time
      } else {
        dict set found $side [tcl::mathfunc::$side [dict get $found $side] $time]
      }
    }
    $paths finish
  }
  if {![dict exists $found min] || ![dict exists $found max]} { return "" }
  return [expr {([dict get $found min] + [dict get $found max]) / 2.0}]
}

# mean arrival at the register clock pins of a clock that no schedule row names
proc unscheduled_mean {clock corner scheduled} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    if {[dict exists $scheduled $name]} continue
    set arrival [clock_arrival $name $clock $corner]
    if {$arrival eq ""} continue
    set sum [expr {$sum + $arrival}]
    incr count
  }
  if {$count == 0} { error "clock $clock reaches no unscheduled register" }
  return [expr {$sum / $count}]
}

# Arrival in ps at every register and macro clock pin, {clock {pin {corner ps}}}, counted as the clock check counts
# it: the active edge midway between early and late, at each loaded corner.
proc clock_sink_arrivals {} {
  set sinks {}
  dict for {clock pins} [::clock_arrival::latencies {}] {
    dict for {pin corners} $pins {
      dict set sinks $clock $pin [dict map {corner time} $corners { expr {$time * 1e12} }]
    }
  }
  foreach cell [sta::all_registers -cells] {
    if {![[[sta::sta_to_db_inst $cell] getMaster] isBlock]} continue
    foreach pin [get_pins -of_objects $cell] {
      if {[sta::pin_direction $pin] ne "input" || ![sta::is_clock $pin]} continue
      dict for {clock corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] {
        dict set sinks $clock $pin [dict map {corner time} $corners { expr {$time * 1e12} }]
      }
    }
  }
  return $sinks
}

# schedule members as {pin {group clock planned}}, matched by name like the clock check
proc schedule_members {schedule sinks} {
  set members {}
  foreach row $schedule {
    set clock [dict get $row clock]
    set names {}
    foreach pin [dict keys [dict get $sinks $clock]] { dict set names [sta::get_full_name $pin] $pin }
    foreach pattern [dict get $row pins] {
      foreach name [lsearch -all -inline -glob [dict keys $names] $pattern] {
        dict set members [dict get $names $name] [list [dict get $row group] $clock [dict get $row planned_ps]]
      }
    }
  }
  return $members
}

# mean arrival over the sinks that no schedule row names, {clock {corner ps}}
proc unscheduled_means {sinks members} {
  set means {}
  dict for {clock pins} $sinks {
    set sums {}
    set count 0
    dict for {pin corners} $pins {
      if {[dict exists $members $pin]} continue
      dict for {corner time} $corners {
        set sum [expr {[dict exists $sums $corner] ? [dict get $sums $corner] : 0.0}]
        dict set sums $corner [expr {$sum + $time}]
      }
      incr count
    }
    if {$count} { dict set means $clock [dict map {corner sum} $sums { expr {$sum / $count} }] }
  }
  return $means
}
