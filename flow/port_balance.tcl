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

proc clock_input {driver} {
  return [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
}

# The specification holds the registers on port paths within 5% of the period of the clock's mean
# arrival, and sign-off takes each register's active edge midway between its early and late arrival
# and the mean over every register of the clock. The ECO measured port registers by their late
# arrival about their own mean, 27 ps later than sign-off's mean at SS, and moved none of the 111
# registers that sign-off then found outside (run 017). These offsets use the procedure that the
# constraints source for their port budgets, so that both measure alike.
proc clock_offsets {clock corner} {
  lassign [::clock_arrival::measure $clock] name pins means
  if {![dict exists $means $corner]} {
    error "clock offsets: $clock has no propagated arrival at corner $corner"
  }
  set mean [dict get $means $corner]
  set offsets {}
  dict for {pin corners} $pins {
    dict set offsets [sta::sta_to_db_inst [$pin instance]] [expr {([dict get $corners $corner] - $mean) * 1e12}]
  }
  return $offsets
}

proc port_offsets {block clock corner} {
  set offsets [clock_offsets $clock $corner]
  set ports {}
  foreach inst [port_registers $block {core_clk fab_clk}] {
    if {[dict exists $offsets $inst]} {
      dict set ports $inst [dict get $offsets $inst]
    }
  }
  return $ports
}

proc swap_flavour {name master flavour} {
  if {![regexp {^(.*)_ASAP7_75t_(L|R|SL)$} $master -> base from] || $from eq $flavour} {
    return ""
  }
  replace_cell $name ${base}_ASAP7_75t_$flavour
  return ${base}_ASAP7_75t_$flavour
}

# Clock drivers, gates and tree buffers alike, of any register later than the window go to SLVT.
# The flavours share their footprint and pins, so the wires stand and the round that swaps them
# routes nothing. This trims the late end of the tree for the clock plan's skew as well as for the
# port registers, and it leaves the gates' enable timing alone, since a gate's enable is checked
# at its clock input. In run 017 the routed gate tree came 45 ps later than the register tree,
# where the estimates had them level.
proc faster_clock_drivers {clock corner window apply report} {
  set drivers {}
  dict for {inst offset} [clock_offsets $clock $corner] {
    if {$offset <= $window} continue
    set driver [clock_driver $inst]
    if {$driver eq ""} continue
    set name [$driver getName]
    if {![dict exists $drivers $name] || [lindex [dict get $drivers $name] 1] < $offset} {
      dict set drivers $name [list $driver $offset]
    }
  }
  set handle [open $report w]
  puts $handle [format "# %s at %s: drivers of registers more than %.1f ps after the mean" $clock $corner $window]
  puts $handle "# driver latest_register_ps from"
  set swapped 0
  dict for {name entry} $drivers {
    lassign $entry driver offset
    set master [[$driver getMaster] getName]
    if {![regexp {_ASAP7_75t_(L|R)$} $master]} continue
    if {$apply} {
      swap_flavour $name $master SL
    }
    puts $handle [format "%-64s %6.1f %s" $name $offset $master]
    incr swapped
  }
  close $handle
  return $swapped
}

# The tree buffers in front of the drivers of port registers still later than the window go to SLVT
# too. In run 017's routed database the egress output gates were SLVT already and their registers
# stayed 46 ps after the mean at SS. Their leaf buffers in SLVT brought them to 37 ps.
proc faster_port_leaves {block clock corner window apply report} {
  set leaves {}
  dict for {inst offset} [port_offsets $block $clock $corner] {
    if {$offset <= $window} continue
    set driver [clock_driver $inst]
    if {$driver eq ""} continue
    set leaf [net_driver [[$driver findITerm [clock_input $driver]] getNet]]
    if {$leaf eq "" || [tree_name $leaf] eq "" || ![string match BUF* [[$leaf getMaster] getName]]} continue
    set name [$leaf getName]
    if {![dict exists $leaves $name] || [lindex [dict get $leaves $name] 1] < $offset} {
      dict set leaves $name [list $leaf $offset]
    }
  }
  set handle [open $report w]
  puts $handle [format "# %s at %s: tree buffers in front of port registers more than %.1f ps after the mean" \
    $clock $corner $window]
  puts $handle "# buffer latest_port_register_ps from"
  set swapped 0
  dict for {name entry} $leaves {
    lassign $entry leaf offset
    set master [[$leaf getMaster] getName]
    if {![regexp {_ASAP7_75t_(L|R)$} $master]} continue
    if {$apply} {
      swap_flavour $name $master SL
    }
    puts $handle [format "%-64s %6.1f %s" $name $offset $master]
    incr swapped
  }
  close $handle
  return $swapped
}

# Port registers earlier than the window sit on leaves of the register tree. The tree buffer in front
# of such a leaf goes from LVT to RVT where every register below it comes at least the given margin
# before the mean, so that no register below it passes the mean. A leaf buffer alone in RVT moved
# nothing, since its smaller input made its parent net as much faster as it was slower. On run 017's
# routed database eight such buffers in RVT brought the earliest port register from 51 to 40 ps
# before the mean at SS, and cost 5 ps of setup.
proc slower_port_parents {block clock corner window margin_ps apply report} {
  set offsets [clock_offsets $clock $corner]
  set below {}
  dict for {inst offset} $offsets {
    set leaf [clock_driver $inst]
    if {$leaf eq "" || ![string match BUF* [[$leaf getMaster] getName]]} continue
    set parent [net_driver [[$leaf findITerm A] getNet]]
    if {$parent eq ""} continue
    set name [$parent getName]
    dict set below $name [expr {[dict exists $below $name] ? max([dict get $below $name], $offset) : $offset}]
  }
  set parents {}
  dict for {inst offset} [port_offsets $block $clock $corner] {
    if {$offset >= -$window} continue
    set leaf [clock_driver $inst]
    if {$leaf eq "" || ![string match BUF* [[$leaf getMaster] getName]]} continue
    set parent [net_driver [[$leaf findITerm A] getNet]]
    if {$parent eq "" || [tree_name $parent] eq "" || ![string match BUF* [[$parent getMaster] getName]]} continue
    dict set parents [$parent getName] $parent
  }
  set handle [open $report w]
  puts $handle [format "# %s at %s: tree buffers in front of leaves of port registers more than %.1f ps before the mean" \
    $clock $corner $window]
  puts $handle "# buffer latest_register_below_ps from action"
  set swapped 0
  dict for {name parent} $parents {
    set master [[$parent getMaster] getName]
    set latest [dict get $below $name]
    if {$latest > -$margin_ps || ![regexp {_ASAP7_75t_L$} $master]} {
      puts $handle [format "%-64s %6.1f %s left" $name $latest $master]
      continue
    }
    if {$apply} {
      swap_flavour $name $master R
    }
    puts $handle [format "%-64s %6.1f %s RVT" $name $latest $master]
    incr swapped
  }
  close $handle
  return $swapped
}
