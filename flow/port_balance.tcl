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

proc port_arrivals {block clock} {
  set arrivals {}
  foreach inst [port_registers $block {core_clk fab_clk}] {
    if {[clock_root [iterm_net $inst CLK]] ne $clock} continue
    dict set arrivals $inst [get_property [sta::find_pin "[$inst getName]/CLK"] arrival_max_rise]
  }
  return $arrivals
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
  set arrivals [port_arrivals $block $clock]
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

# Port registers later than the given share of the window after the mean move to the nearest leaf of
# their own ungated tree whose registers all lie within that share of the mean. Run 013 left
# u_payload_path.ready 50 ps after the mean on a leaf that arrives late, with a leaf 9 um away
# arriving 38 ps earlier. Only leaves that a tree buffer drives are used, so no register changes
# its clock gate. With apply at 0 the moves are only counted and reported.
proc late_port_registers {block clock period_ps share distance_um apply report} {
  set window [expr {0.05 * $period_ps * $share}]
  set arrivals [port_arrivals $block $clock]
  set all [dict values $arrivals]
  set mean [expr {[tcl::mathop::+ {*}$all] / double([llength $all])}]
  set reach [expr {$distance_um * [$block getDbUnitsPerMicron]}]

  # leaves of each tree, with the span of their registers' arrivals
  set leaves {}
  foreach inst [$block getInsts] {
    set tree [tree_name $inst]
    if {$tree eq "" || ![string match BUF* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm Y] getNet]
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal] && [register_master [[$iterm getInst] getMaster]]} {
        lappend loads [get_property [sta::find_pin "[[$iterm getInst] getName]/CLK"] arrival_max_rise]
      }
    }
    if {![llength $loads]} continue
    dict lappend leaves $tree [list $net [inst_center $inst] [tcl::mathfunc::min {*}$loads] [tcl::mathfunc::max {*}$loads]]
  }

  set handle [open $report w]
  puts $handle [format "# %s: mean %.1f ps, window %.1f ps" $clock $mean $window]
  puts $handle "# register offset_ps from_net to_net to_offset_ps distance_um"
  set moved 0
  dict for {inst arrival} $arrivals {
    if {$arrival - $mean <= $window} continue
    set driver [clock_driver $inst]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} continue
    set tree [tree_name $driver]
    if {$tree eq "" || ![dict exists $leaves $tree]} continue
    set iterm [$inst findITerm CLK]
    set from [$iterm getNet]
    lassign [inst_center $inst] x y
    set best ""
    foreach leaf [dict get $leaves $tree] {
      lassign $leaf net location earliest latest
      if {$net eq $from || $earliest - $mean < -$window || $latest - $mean > $window} continue
      set distance [expr {abs([lindex $location 0] - $x) + abs([lindex $location 1] - $y)}]
      if {$distance <= $reach && ($best eq "" || $distance < $best_distance)} {
        set best $net
        set best_distance $distance
        set best_offset [expr {$latest - $mean}]
      }
    }
    if {$best eq ""} {
      puts $handle [format "%-56s %6.1f %-36s none" [$inst getName] [expr {$arrival - $mean}] [$from getName]]
      continue
    }
    if {$apply} {
      $iterm disconnect
      $iterm connect $best
    }
    incr moved
    puts $handle [format "%-56s %6.1f %-36s %-36s %6.1f %5.1f" [$inst getName] [expr {$arrival - $mean}] [$from getName] \
      [$best getName] $best_offset [expr {double($best_distance) / [$block getDbUnitsPerMicron]}]]
  }
  close $handle
  return $moved
}
