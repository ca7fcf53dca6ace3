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
