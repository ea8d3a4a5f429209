# clock domain of a net: back through buffers, inverters and clock gates to the domain's clock mux
proc clock_domain {net} {
  global domain_of_net
  set start $net
  set path {}
  while {![info exists domain_of_net($net)]} {
    lappend path $net
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} {
      set domain none
      break
    }
    set inst [$driver getInst]
    if {[regexp {u_([a-z]+)_clock_mux} [$inst getName] -> domain]} break
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin ne "NULL"} {
      set net [$clock_pin getNet]
      continue
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} { lappend inputs $iterm }
    }
    if {[llength $inputs] != 1} {
      set domain none
      break
    }
    set net [[lindex $inputs 0] getNet]
    if {[llength $path] > 64} {
      set domain none
      break
    }
  }
  if {[info exists domain_of_net($net)]} { set domain $domain_of_net($net) }
  foreach visited $path { set domain_of_net($visited) $domain }
  return $domain
}

proc flop_domain {inst} {
  return [clock_domain [[$inst findITerm CLK] getNet]]
}

proc is_flop {inst} {
  return [regexp {^(SDFH|DFF)} [[$inst getMaster] getName]]
}

# A flop whose data comes, through at most two gates, from a flop of another domain is the first stage of a
# synchronizer or the receiver of a qualified word. No chain may end on one, because scan_out would then be a
# second load on it.
proc crossing_receiver {inst} {
  set domain [flop_domain $inst]
  set nets [list [[$inst findITerm D] getNet]]
  for {set depth 0} {$depth < 3} {incr depth} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL"} continue
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        if {[is_flop $driver]} {
          if {[flop_domain $driver] ne $domain} { return 1 }
        } elseif {![[$driver getMaster] isBlock]} {
          foreach input [$driver getITerms] {
            if {[$input isInputSignal]} { lappend next [$input getNet] }
          }
        }
      }
    }
    set nets $next
  }
  return 0
}
