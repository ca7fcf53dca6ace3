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

# Clock drivers, gates and tree buffers alike, of any register later than the window go to SLVT,
# which shares their footprint and pins. This trims the late end of the tree for the clock plan's
# skew as well as for the port registers, and it leaves the gates' enable timing alone, since a
# gate's enable is checked at its clock input. In run 017 the routed gate tree came 45 ps later
# than the register tree, where the estimates had them level. A buffer in front of the register
# tree's root evened them but cost 23 ps of setup a buffer on the gates' enables.
proc faster_clock_drivers {clock corner window apply report} {
  set drivers {}
  dict for {inst offset} [clock_offsets $clock $corner] {
    if {$offset <= $window} continue
    set driver [clock_driver $inst]
    if {$driver eq ""} continue
    set name [$driver getName]
    if {![dict exists $drivers $name] || [dict get $drivers $name] < $offset} {
      dict set drivers $name $offset
    }
  }
  set handle [open $report w]
  puts $handle [format "# %s at %s: drivers of registers more than %.1f ps after the mean" $clock $corner $window]
  puts $handle "# driver latest_register_ps from to"
  set swapped 0
  dict for {name offset} $drivers {
    set master [[[[ord::get_db_block] findInst $name] getMaster] getName]
    if {![regexp {^(.*)_ASAP7_75t_(L|R)$} $master -> base flavour]} continue
    if {$apply} {
      replace_cell $name ${base}_ASAP7_75t_SL
    }
    puts $handle [format "%-64s %6.1f %s %s" $name $offset $master ${base}_ASAP7_75t_SL]
    incr swapped
  }
  close $handle
  return $swapped
}

# Gates of port registers still later than the window take their clock from the input of their
# leaf buffer, one level up the gate tree, which brings their registers about one buffer's delay
# earlier. A gate's enable is checked at its clock input, so only gates whose enable keeps at least
# the given setup slack are moved. In run 017 the egress output gates' registers stayed 46 ps after
# the mean at SS with SLVT gates, and their enables had 91 to 179 ps.
proc earlier_port_gates {block clock corner window enable_room_ps apply report} {
  set gates {}
  dict for {inst offset} [port_offsets $block $clock $corner] {
    if {$offset <= $window} continue
    set gate [clock_driver $inst]
    if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} continue
    set name [$gate getName]
    if {![dict exists $gates $name] || [lindex [dict get $gates $name] 1] < $offset} {
      dict set gates $name [list $gate $offset]
    }
  }
  set handle [open $report w]
  puts $handle [format "# %s at %s: gates of port registers more than %.1f ps after the mean" $clock $corner $window]
  puts $handle "# gate latest_port_register_ps enable_slack_ps from_net to_net"
  set moved 0
  dict for {name entry} $gates {
    lassign $entry gate offset
    set clock_pin [$gate findITerm CLK]
    set from [$clock_pin getNet]
    set leaf [net_driver $from]
    set enable [get_property [sta::find_pin "$name/ENA"] slack_max]
    if {$leaf eq "" || [tree_name $leaf] eq "" || ![string match BUF* [[$leaf getMaster] getName]]} {
      puts $handle [format "%-64s %6.1f %6.1f %-32s none, no tree buffer" $name $offset $enable [$from getName]]
      continue
    }
    if {$enable < $enable_room_ps} {
      puts $handle [format "%-64s %6.1f %6.1f %-32s none, enable" $name $offset $enable [$from getName]]
      continue
    }
    set parent [[$leaf findITerm A] getNet]
    if {$apply} {
      $clock_pin disconnect
      $clock_pin connect $parent
    }
    puts $handle [format "%-64s %6.1f %6.1f %-32s %s" $name $offset $enable [$from getName] [$parent getName]]
    incr moved
  }
  close $handle
  return $moved
}

# Clock drivers of port registers earlier than the window, by their parent net, so that one tree
# buffer can go in front of each group. A driver is taken only where its latest register, port or
# not, stays the given room inside the window, since the buffer delays all of them by about 15 ps.
# A threshold-voltage swap of such drivers was tried first and moved nothing, since the RVT buffer's
# smaller input made the parent net as much faster as the buffer was slower.
proc early_port_drivers {block clock corner window room_ps report} {
  set offsets [clock_offsets $clock $corner]
  set ports {}
  foreach inst [port_registers $block {core_clk fab_clk}] {
    dict set ports $inst 1
  }
  set spans {}
  dict for {inst offset} $offsets {
    set driver [clock_driver $inst]
    if {$driver eq ""} continue
    lassign [expr {[dict exists $spans $driver] ? [dict get $spans $driver] : {1e9 -1e9}}] earliest latest
    if {[dict exists $ports $inst]} {
      set earliest [expr {min($earliest, $offset)}]
    }
    dict set spans $driver [list $earliest [expr {max($latest, $offset)}]]
  }

  set handle [open $report w]
  puts $handle [format "# %s at %s: drivers of port registers more than %.1f ps before the mean" $clock $corner $window]
  puts $handle "# parent_net driver earliest_port_register_ps latest_register_ps"
  set early {}
  dict for {driver span} $spans {
    lassign $span earliest latest
    if {$earliest >= -$window || $latest > $window - $room_ps} continue
    set input [clock_input $driver]
    set parent [[$driver findITerm $input] getNet]
    dict lappend early [$parent getName] "[$driver getName]/$input"
    puts $handle [format "%-40s %-44s %6.1f %6.1f" [$parent getName] [$driver getName] $earliest $latest]
  }
  close $handle
  return $early
}
