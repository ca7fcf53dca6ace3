# registers on port paths, traced through logic from the ports other than the clocks
proc port_registers {block clocks} {
  set found {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL" || [$bterm getName] in $clocks} continue
    set direction [expr {[$bterm getIoType] eq "INPUT" ? "forward" : "backward"}]
    foreach inst [register_cone $net $direction] {
      dict set found [$inst getName] $inst
    }
  }
  return [dict values $found]
}

proc clock_driver {inst} {
  foreach iterm [[iterm_net $inst CLK] getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# The specification holds the registers on port paths within 5% of the period of their mean
# arrival at every corner. This finds the clock drivers whose port registers all come earlier than
# the given share of that window at the slow corner, by their parent net, so that one tree buffer
# can go in front of each group. A threshold-voltage swap of such drivers was tried first and moved
# nothing, since the RVT buffer's smaller input made the parent net as much faster as the buffer
# was slower.
proc early_port_drivers {block clock period_ps share report} {
  set window [expr {0.05 * $period_ps * $share}]
  set arrivals {}
  foreach inst [port_registers $block {core_clk fab_clk}] {
    if {[clock_root [iterm_net $inst CLK]] ne $clock} continue
    dict set arrivals $inst [get_property [sta::find_pin "[$inst getName]/CLK"] arrival_max_rise]
  }
  set all [dict values $arrivals]
  set mean [expr {[tcl::mathop::+ {*}$all] / double([llength $all])}]

  set offsets {}
  dict for {inst arrival} $arrivals {
    dict lappend offsets [clock_driver $inst] [expr {$arrival - $mean}]
  }
  set handle [open $report w]
  puts $handle [format "# %s: %d port registers, mean %.1f ps, window %.1f ps" $clock [llength $all] $mean $window]
  puts $handle "# parent_net driver latest_port_register_ps"
  set early {}
  dict for {driver values} $offsets {
    set latest [tcl::mathfunc::max {*}$values]
    if {$latest >= -$window} continue
    set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
    set parent [[$driver findITerm $input] getNet]
    dict lappend early [$parent getName] "[$driver getName]/$input"
    puts $handle [format "%-40s %-44s %6.1f" [$parent getName] [$driver getName] $latest]
  }
  close $handle
  return $early
}
