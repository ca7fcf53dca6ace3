# Clock gate cloning. The RTL gives one gate to each enable, and some drive 300 to 400 flops.
# The tree builder balances a gate's clock pin against the free registers and then builds a
# second tree below it, so those flops arrived up to 200 ps late. Each gate is cloned here so
# that every copy drives a small group of nearby flops directly, with no tree below it.

# A group is halved until it holds at most $limit flops within a box of $span on its longer side.
proc split_sinks {sinks limit span} {
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] <= $limit && max($width, $height) <= $span || [llength $sinks] < 2} {
    return [list $sinks]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set ordered [lsort -integer -index $axis $sinks]
  if {[llength $sinks] <= $limit} {
    set cut [expr {[llength $sinks] / 2}]
  } else {
    set groups [expr {([llength $sinks] + $limit - 1) / $limit}]
    set cut [expr {max(1, ($groups / 2) * $limit)}]
  }
  return [concat [split_sinks [lrange $ordered 0 [expr {$cut - 1}]] $limit $span] \
    [split_sinks [lrange $ordered $cut end] $limit $span]]
}

proc group_center {group} {
  set x 0
  set y 0
  foreach sink $group {
    incr x [lindex $sink 1]
    incr y [lindex $sink 2]
  }
  return [list [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]]
}

proc clone_clock_gates {block limit span_um master_name report} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "clock gates: no master $master_name"
  }
  set gates {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend gates $inst
    }
  }

  set handle [open $report w]
  puts $handle "# gate flops copies"
  set copies 0
  foreach gate $gates {
    $gate swapMaster $master
    set gated [[$gate findITerm GCLK] getNet]
    set sinks {}
    foreach iterm [$gated getITerms] {
      if {[$iterm isOutputSignal]} continue
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $iterm $x $y]
    }
    set groups [split_sinks $sinks $limit [expr {round($span_um * [$block getDbUnitsPerMicron])}]]

    set index 0
    foreach group [lrange $groups 1 end] {
      incr index
      set clone [odb::dbInst_create $block $master "[$gate getName]_clone$index"]
      foreach pin {CLK ENA SE} {
        [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block "[$gated getName]_clone$index"]
      $net setSigType CLOCK
      [$clone findITerm GCLK] connect $net
      foreach sink $group {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $net
      }
      $clone setLocation {*}[group_center $group]
      $clone setPlacementStatus PLACED
    }
    $gate setLocation {*}[group_center [lindex $groups 0]]
    incr copies [llength $groups]
    puts $handle [format "%-64s %4d %3d" [$gate getName] [llength $sinks] [llength $groups]]
  }
  close $handle
  return [list [llength $gates] $copies]
}

# Tree buffers across a macro from their loads. The tree builder legalizes a branch buffer that
# falls on a macro to the macro's edge toward the root, and clusters leaves across a macro, so
# wires to the east edge ran over the payload macros. Global route took such a net around them
# (280 um for a 95 um span, on M4 and M5, since M1 to M4 are blocked over the macros and M6 is
# crowded there), and its registers came up to 170 ps late. The loads beyond a macro go to a copy
# of their buffer beside them, and the copy is driven by the buffer of the parent's level in the
# same tree that reaches it with the least wire over macros, so every path keeps its buffer count.
proc macro_boxes {block} {
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      set margin [$block getDbUnitsPerMicron]
      lappend boxes [list [expr {[$box xMin] + $margin}] [expr {[$box yMin] + $margin}] \
        [expr {[$box xMax] - $margin}] [expr {[$box yMax] - $margin}]]
    }
  }
  return $boxes
}

# wire over macros on a straight run along x or y, in database units; a micron along a macro's
# edge, where its pins and the cells beside it stand, does not count
proc run_over_macros {x0 y0 x1 y1 boxes} {
  set length 0
  foreach box $boxes {
    lassign $box left bottom right top
    if {$y0 == $y1 && $y0 > $bottom && $y0 < $top} {
      set low [expr {max(min($x0, $x1), $left)}]
      set high [expr {min(max($x0, $x1), $right)}]
    } elseif {$x0 == $x1 && $x0 > $left && $x0 < $right} {
      set low [expr {max(min($y0, $y1), $bottom)}]
      set high [expr {min(max($y0, $y1), $top)}]
    } else {
      continue
    }
    if {$high > $low} {
      incr length [expr {$high - $low}]
    }
  }
  return $length
}

# wire over macros on the better of the two L-shaped routes between two points
proc over_macros {from to boxes} {
  lassign $from x0 y0
  lassign $to x1 y1
  set across_first [expr {[run_over_macros $x0 $y0 $x1 $y0 $boxes] + [run_over_macros $x1 $y0 $x1 $y1 $boxes]}]
  set up_first [expr {[run_over_macros $x0 $y0 $x0 $y1 $boxes] + [run_over_macros $x0 $y1 $x1 $y1 $boxes]}]
  return [expr {min($across_first, $up_first)}]
}

proc pins_center {iterms} {
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found pin_x pin_y
    incr x $pin_x
    incr y $pin_y
  }
  return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}

# tree buffers from the roots down, each with its level, through port buffers and past the
# builder's dummy loads, so that each buffer sees its loads where they stand
proc tree_buffers {roots} {
  set ordered {}
  set nets $roots
  set level 0
  while {[llength $nets]} {
    incr level
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} continue
        set output [[$inst findITerm Y] getNet]
        if {$output eq "NULL"} continue
        lappend ordered [list $inst $level]
        lappend next $output
      }
    }
    set nets $next
  }
  return $ordered
}

proc tree_name {inst} {
  if {![regexp {(core_clk|fab_clk)(_regs)?$} [$inst getName] tree]} {
    return ""
  }
  return $tree
}

proc place_buffers_beyond_macros {block roots span_um report} {
  set boxes [macro_boxes $block]
  set dbu [$block getDbUnitsPerMicron]
  set span [expr {$span_um * $dbu}]
  set buffers [tree_buffers $roots]
  set by_level {}
  foreach entry $buffers {
    lassign $entry inst level
    dict lappend by_level [list [tree_name $inst] $level] $inst
  }

  set handle [open $report w]
  puts $handle "# buffer action loads x_um y_um driver over_macros_um"
  set moved 0
  set copies 0
  foreach entry $buffers {
    lassign $entry buffer level
    set tree [tree_name $buffer]
    if {$tree eq "" || ![dict exists $by_level [list $tree [expr {$level - 1}]]]} continue
    set output [[$buffer findITerm Y] getNet]
    set location [inst_center $buffer]
    set near {}
    set far {}
    foreach iterm [$output getITerms] {
      if {[$iterm isOutputSignal]} continue
      lassign [$iterm getAvgXY] found x y
      if {[over_macros $location [list $x $y] $boxes] > $span} {
        lappend far $iterm
      } else {
        lappend near $iterm
      }
    }
    if {![llength $far]} continue
    set center [pins_center $far]

    # the driver of the parent's level that reaches the loads with the least wire over macros
    set best ""
    foreach candidate [dict get $by_level [list $tree [expr {$level - 1}]]] {
      set spot [inst_center $candidate]
      set over [over_macros $spot $center $boxes]
      set distance [expr {abs([lindex $spot 0] - [lindex $center 0]) + abs([lindex $spot 1] - [lindex $center 1])}]
      if {$best eq "" || $over < $best_over || $over == $best_over && $distance < $best_distance} {
        set best $candidate
        set best_over $over
        set best_distance $distance
      }
    }
    if {$best_over >= [over_macros $location $center $boxes]} continue
    set drive [[$best findITerm Y] getNet]

    if {![llength $near]} {
      [$buffer findITerm A] disconnect
      [$buffer findITerm A] connect $drive
      $buffer setLocation {*}$center
      set action moved
      incr moved
    } else {
      set copy [odb::dbInst_create $block [$buffer getMaster] "[$buffer getName]_far"]
      [$copy findITerm A] connect $drive
      set net [odb::dbNet_create $block "[$output getName]_far"]
      $net setSigType CLOCK
      [$copy findITerm Y] connect $net
      foreach iterm $far {
        $iterm disconnect
        $iterm connect $net
      }
      $copy setLocation {*}$center
      $copy setPlacementStatus PLACED
      set action copied
      incr copies
    }
    puts $handle [format "%-40s %-6s %3d %7.1f %7.1f %-40s %6.1f" [$buffer getName] $action [llength $far] \
      [expr {double([lindex $center 0]) / $dbu}] [expr {double([lindex $center 1]) / $dbu}] [$best getName] \
      [expr {double($best_over) / $dbu}]]
  }
  close $handle
  return [list $moved $copies]
}
