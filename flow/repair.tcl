# Slew and capacitance are repaired with the scan enable free, so that the enable's own buffer
# tree is repaired too. The slew target is 20% under Liberty's limit. In run 014c the ECO's repair
# aimed 10% under it on estimated wires, and once extracted the clock gates' SE pins read up to
# 331 ps at FF against the limit of 320 ps.
proc repair_slew {} {
  unset_case_analysis [get_ports scan_en]
  repair_design -slew_margin 20 -cap_margin 10
  set_case_analysis 0 [get_ports scan_en]
}

# nets with a pin over the slew limit at either corner, the scan enable free
proc slew_violator_nets {} {
  unset_case_analysis [get_ports scan_en]
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set_case_analysis 0 [get_ports scan_en]
  set nets {}
  set lines 0
  foreach line [split $text "\n"] {
    if {![string match *VIOLATED* $line]} continue
    incr lines
    if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} {
      error "repair: unread slew report line: $line"
    }
    set pins [get_pins -quiet $name]
    if {[llength $pins]} {
      set net [sta::sta_to_db_net [get_nets -of_objects $pins]]
    } else {
      set net [[[ord::get_db_block] findBTerm $name] getNet]
    }
    dict set nets [$net getName] $net
  }
  return $nets
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc point_distance {x0 y0 x1 y1} {
  return [expr {abs($x0 - $x1) + abs($y0 - $y1)}]
}

# The point of a net's route farthest from both of its ends, from its global-route guides: on a
# net that routing takes round a macro, the corner that the route turns.
proc route_midpoint {net from to} {
  lassign $from x0 y0
  lassign $to x1 y1
  set best [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
  set score -1
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set distance [expr {min([point_distance $x $y $x0 $y0], [point_distance $x $y $x1 $y1])}]
    if {$distance > $score} {
      set score $distance
      set best [list $x $y]
    }
  }
  return $best
}

# repair_design judges a net by its Steiner tree, so it leaves nets whose routed wire reads over the
# slew limit. Such a net with more than one load gives its loads, in groups of at most 16 within
# 20 um, to buffers placed among them. A net with one load gets a repeater where its route turns.
proc split_slow_nets {block prefix report} {
  global primary_suffix
  set dbu [$block getDbUnitsPerMicron]
  set count 0
  set handle [open $report w]
  puts $handle "# net loads buffers"
  dict for {name net} [slew_violator_nets] {
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $iterm $x $y]
    }
    set driver [net_driver $net]
    if {![llength $sinks] || $driver eq ""} {
      puts $handle [format "%-40s %3d left, no driving cell or no load" $name [llength $sinks]]
      continue
    }
    if {[llength $sinks] == 1} {
      set groups [list $sinks]
    } else {
      set groups [split_sinks $sinks 16 [expr {20 * $dbu}]]
    }
    foreach group $groups {
      set pins [lmap sink $group {get_pins "[[[lindex $sink 0] getInst] getName]/[[[lindex $sink 0] getMTerm] getName]"}]
      insert_buffer -buffer_cell BUFx4f_ASAP7_75t_$primary_suffix -load_pins $pins -buffer_name ${prefix}_$count \
        -net_name ${prefix}_net_$count
      set buffer [net_driver [[lindex $group 0 0] getNet]]
      if {[llength $sinks] == 1} {
        lassign [lindex $sinks 0] load x y
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} {
            lassign [$iterm getAvgXY] found driver_x driver_y
          }
        }
        $buffer setLocation {*}[route_midpoint $net [list $driver_x $driver_y] [list $x $y]]
      } else {
        $buffer setLocation {*}[group_center $group]
      }
      $buffer setPlacementStatus PLACED
      incr count
    }
    puts $handle [format "%-40s %3d %3d" $name [llength $sinks] [llength $groups]]
  }
  close $handle
  return $count
}
