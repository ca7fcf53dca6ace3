# Scan by odb: every DFFHQN becomes its SDFH twin before the first placement, and the
# chains are stitched by location after it. The reset synchronizers' flops have an
# asynchronous clear, which no scan flop has, so they stay out of the chains.

proc flop_master {master} {
  return [regexp {^(DFFHQN|SDFH)x\d+_ASAP7_75t_\w+$} [$master getName]]
}

proc iterm_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    return NULL
  }
  return [$iterm getNet]
}

proc swap_scan_flops {block scan_enable} {
  set db [ord::get_db]
  set swapped 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d+)_ASAP7_75t_(\w+)$} $name -> size flavour]} continue
    set twin [$db findMaster SDFHx${size}_ASAP7_75t_$flavour]
    if {$twin eq "NULL"} {
      error "scan: no scan twin for $name"
    }
    set inst_name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [iterm_net $inst $pin]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $twin $inst_name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$flop findITerm $pin] connect $net
      }
    }
    [$flop findITerm SE] connect $scan_enable
    incr swapped
  }
  return $swapped
}

# the clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [iterm_net $inst CLK]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [iterm_net $inst A]
    } else {
      return ""
    }
  }
  return ""
}

proc register_master {master} {
  return [expr {[flop_master $master] || [string match DFFASRHQN* [$master getName]]}]
}

proc logic_master {master} {
  return [expr {![$master isBlock] && ![register_master $master] && ![string match ICG* [$master getName]]}]
}

# registers within a few gates of a net: toward its loads' D pins, or back from its driver
proc register_cone {net direction} {
  set found {}
  set seen {}
  set frontier [list $net]
  for {set depth 0} {$depth < 24 && [llength $frontier]} {incr depth} {
    set next {}
    foreach net $frontier {
      if {$net eq "NULL" || [dict exists $seen $net]} continue
      dict set seen $net 1
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {$direction eq "forward" && [$iterm isInputSignal]} {
          if {[register_master $master]} {
            if {[[$iterm getMTerm] getName] eq "D"} {
              dict set found $inst 1
            }
          } elseif {[logic_master $master]} {
            foreach output [$inst getITerms] {
              if {[$output isOutputSignal]} {
                lappend next [$output getNet]
              }
            }
          }
        } elseif {$direction eq "backward" && [$iterm isOutputSignal]} {
          if {[register_master $master]} {
            dict set found $inst 1
          } elseif {[logic_master $master]} {
            foreach input [$inst getITerms] {
              if {[$input isInputSignal]} {
                lappend next [$input getNet]
              }
            }
          }
        }
      }
    }
    set frontier $next
  }
  return [dict keys $found]
}

# A flop whose D cone starts at a flop of the other clock captures a crossing: a
# synchronizer's first stage or a register that takes FIFO words. The cones are traced
# from the flops of the smaller domain, both ways.
proc first_stages {flops clock_of} {
  set by_clock {}
  foreach flop $flops {
    dict lappend by_clock [dict get $clock_of [$flop getName]] $flop
  }
  set smallest ""
  dict for {clock members} $by_clock {
    if {$smallest eq "" || [llength $members] < [llength [dict get $by_clock $smallest]]} {
      set smallest $clock
    }
  }
  set found {}
  if {$smallest eq ""} {
    return $found
  }
  foreach flop [dict get $by_clock $smallest] {
    foreach other [register_cone [iterm_net $flop QN] forward] {
      set clock [clock_root [iterm_net $other CLK]]
      if {$clock ne "" && $clock ne $smallest} {
        dict set found [$other getName] 1
      }
    }
    foreach other [register_cone [iterm_net $flop D] backward] {
      set clock [clock_root [iterm_net $other CLK]]
      if {$clock ne "" && $clock ne $smallest} {
        dict set found [$flop getName] 1
      }
    }
  }
  return $found
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# One band of flops, out from the west edge along its upper half and back along its
# lower half, so that both chain ends sit near the west edge where the scan ports are.
proc band_order {flops} {
  set placed {}
  foreach flop $flops {
    lappend placed [concat [inst_center $flop] [list $flop]]
  }
  set by_y [lsort -integer -index 1 $placed]
  set half [expr {[llength $by_y] / 2}]
  set lower [lsort -integer -decreasing -index 0 [lrange $by_y 0 [expr {$half - 1}]]]
  set upper [lsort -integer -index 0 [lrange $by_y $half end]]
  set ordered {}
  foreach entry [concat $upper $lower] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

# flops cut into bands of equal count from south to north
proc split_bands {flops count} {
  set placed {}
  foreach flop $flops {
    lappend placed [list [lindex [inst_center $flop] 1] $flop]
  }
  set placed [lsort -integer -index 0 $placed]
  set bands {}
  set total [llength $placed]
  for {set band 0} {$band < $count} {incr band} {
    set first [expr {$band * $total / $count}]
    set last [expr {($band + 1) * $total / $count - 1}]
    set members {}
    foreach entry [lrange $placed $first $last] {
      lappend members [lindex $entry 1]
    }
    lappend bands $members
  }
  return $bands
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# a tie cell left with nothing to drive goes too
proc remove_if_unloaded {net} {
  set driver ""
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      return
    }
    set driver [$iterm getInst]
  }
  if {[llength [$net getBTerms]] == 0 && $driver ne "" && [string match TIE* [[$driver getMaster] getName]]} {
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
  }
}

# scan_out is tied low in the RTL: its old driver goes, and a buffer from the chain's
# last flop takes its place beside that flop
proc drive_scan_out {block name flop buffer_master} {
  set net [port_net $block $name]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      $iterm disconnect
      set loaded 0
      foreach output [$driver getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set loaded 1
        }
      }
      if {!$loaded} {
        set inputs {}
        foreach input [$driver getITerms] {
          if {[$input getNet] ne "NULL" && [$input isInputSignal]} {
            lappend inputs [$input getNet]
          }
        }
        odb::dbInst_destroy $driver
        foreach input $inputs {
          remove_if_unloaded $input
        }
      }
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_[regsub -all {[^0-9]} $name {}]"]
  [$buffer findITerm A] connect [iterm_net $flop QN]
  [$buffer findITerm Y] connect $net
  lassign [inst_center $flop] x y
  $buffer setLocation $x [[$flop getBBox] yMin]
  $buffer setPlacementStatus PLACED
}

# The chain starts behind the scan input's port buffer, and one is placed beside the pin where
# the port has none, since the chain's first flop may stand anywhere.
proc scan_in_buffer {block index buffer_master} {
  set name "scan_in\[$index\]"
  set net [port_net $block $name]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]] && [iterm_net $inst Y] ne "NULL"} {
      return [iterm_net $inst Y]
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$index"]
  [$buffer findITerm A] connect $net
  set output [odb::dbNet_create $block "scan_in_buffered_$index"]
  [$buffer findITerm Y] connect $output
  set pin [[$block findBTerm $name] getBBox]
  $buffer setLocation [expr {[$pin xMax] + [$block getDbUnitsPerMicron]}] [$pin yMin]
  $buffer setPlacementStatus PLACED
  return $output
}

proc stitch_chain {block index flops first_stage buffer_master} {
  # a chain must not end on a synchronizer's first stage
  set last [expr {[llength $flops] - 1}]
  for {set k $last} {$k >= 0} {incr k -1} {
    if {![dict exists $first_stage [[lindex $flops $k] getName]]} break
  }
  if {$k < 0} {
    error "scan: chain $index holds only synchronizer first stages"
  }
  if {$k != $last} {
    set keep [lindex $flops $k]
    set flops [concat [lreplace $flops $k $k] [list $keep]]
  }

  set previous [scan_in_buffer $block $index $buffer_master]
  foreach flop $flops {
    set si [$flop findITerm SI]
    if {[$si getNet] ne "NULL"} {
      $si disconnect
    }
    $si connect $previous
    set previous [iterm_net $flop QN]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$flop getName]_scan_q"]
      [$flop findITerm QN] connect $previous
    }
  }
  drive_scan_out $block "scan_out\[$index\]" [lindex $flops end] $buffer_master
  return $flops
}

proc stitch_scan_chains {block core_chains buffer_master report} {
  set flops {}
  set clock_of {}
  foreach inst [$block getInsts] {
    if {[flop_master [$inst getMaster]]} {
      lappend flops $inst
      dict set clock_of [$inst getName] [clock_root [iterm_net $inst CLK]]
    }
  }
  set core_flops {}
  set fabric_flops {}
  foreach flop $flops {
    switch -- [dict get $clock_of [$flop getName]] {
      core_clk { lappend core_flops $flop }
      fab_clk { lappend fabric_flops $flop }
      default { error "scan: [$flop getName] is clocked by neither core_clk nor fab_clk" }
    }
  }
  set first_stage [first_stages $flops $clock_of]

  set chains {}
  foreach band [split_bands $core_flops $core_chains] {
    lappend chains [band_order $band]
  }
  lappend chains [band_order $fabric_flops]

  set handle [open $report w]
  puts $handle "# chain clock flops first last"
  set index 0
  foreach chain $chains {
    set chain [stitch_chain $block $index $chain $first_stage $buffer_master]
    set clock [dict get $clock_of [[lindex $chain 0] getName]]
    puts $handle [format "%2d %-8s %5d %s %s" $index $clock [llength $chain] \
      [[lindex $chain 0] getName] [[lindex $chain end] getName]]
    incr index
  }
  close $handle
  puts [format "scan: %d chains, %d core_clk flops in %d, %d fab_clk flops in 1, %d captures of a crossing kept off chain ends" \
    [llength $chains] [llength $core_flops] $core_chains [llength $fabric_flops] [dict size $first_stage]]
}

# the flop that a chain net feeds, through any buffers that repair put on it
proc chain_successor {net {depth 0}} {
  if {$depth > 16} {
    return ""
  }
  set buffers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return $inst
    }
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend buffers $inst
    }
  }
  foreach buffer $buffers {
    set next [iterm_net $buffer Y]
    if {$next eq "NULL"} continue
    set flop [chain_successor $next [expr {$depth + 1}]]
    if {$flop ne ""} {
      return $flop
    }
  }
  return ""
}

proc chain_flops {block index} {
  set flops {}
  set flop [chain_successor [port_net $block "scan_in\[$index\]"]]
  while {$flop ne ""} {
    lappend flops $flop
    set flop [chain_successor [iterm_net $flop QN]]
  }
  return $flops
}

# the tree net that clocks a clock net's driver, or NULL at a port
proc tree_parent {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return [iterm_net $inst CLK]
    }
    if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      return [iterm_net $inst A]
    }
  }
  return NULL
}

# flops of one net, each next the nearest to the one before, from the flop nearest to start
proc nearest_order {flops start} {
  set left {}
  foreach flop $flops {
    lappend left [concat [inst_center $flop] [list $flop]]
  }
  lassign $start x y
  set ordered {}
  while {[llength $left]} {
    set best 0
    set best_distance ""
    set index 0
    foreach entry $left {
      set distance [expr {abs([lindex $entry 0] - $x) + abs([lindex $entry 1] - $y)}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    lassign [lindex $left $best] x y flop
    lappend ordered $flop
    set left [lreplace $left $best $best]
  }
  return $ordered
}

# The flops below one tree net, in a walk down the tree. The flops that the net clocks itself
# form one group and each subtree another, and the groups go latest clock first, so that the
# step from one group to the next launches on a later clock than it captures on.
proc tree_walk {net children flops_of arrival_of start} {
  set groups {}
  if {[dict exists $flops_of $net]} {
    set own [nearest_order [dict get $flops_of $net] $start]
    lappend groups [list [mean_arrival $own $arrival_of] $own]
  }
  if {[dict exists $children $net]} {
    foreach child [dict get $children $net] {
      set below [tree_walk $child $children $flops_of $arrival_of $start]
      lappend groups [list [mean_arrival $below $arrival_of] $below]
    }
  }
  set ordered {}
  foreach group [lsort -real -decreasing -index 0 $groups] {
    lappend ordered {*}[lindex $group 1]
  }
  return $ordered
}

proc mean_arrival {flops arrival_of} {
  set total 0.0
  foreach flop $flops {
    set total [expr {$total + [dict get $arrival_of [$flop getName]]}]
  }
  return [expr {$total / [llength $flops]}]
}

# the flop of a list nearest a port's pin, leaving out those named in a dict
proc nearest_to_pin {block port flops excluded} {
  set box [[$block findBTerm $port] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  foreach flop $flops {
    if {[dict exists $excluded [$flop getName]]} continue
    lassign [inst_center $flop] flop_x flop_y
    set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $flop
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "scan: no flop to stand next to $port"
  }
  return $best
}

# After the clock tree, the chains are cut again from a walk down each clock's tree, in equal
# shares, so that most steps stay on one clock net and the others go between nets of one parent.
# The walk needs each flop's clock arrival, so it runs with the clock tree's constraints and
# parasitics loaded. The chains keep their ports, clocks and lengths.
proc order_chains_by_tree {block core_chains buffer_master chain_report order_report} {
  set flops {}
  set clock_of {}
  foreach inst [$block getInsts] {
    if {[flop_master [$inst getMaster]]} {
      lappend flops $inst
      dict set clock_of [$inst getName] [clock_root [iterm_net $inst CLK]]
    }
  }
  set first_stage [first_stages $flops $clock_of]

  # fast corner clock arrival at each flop
  set arrival_of {}
  foreach pin [get_pins */CLK] {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if {[flop_master [$inst getMaster]]} {
      dict set arrival_of [$inst getName] [get_property $pin arrival_min_rise]
    }
  }

  # each clock net's flops, and each tree net's children
  set flops_of {}
  set children {}
  set roots {}
  foreach flop $flops {
    if {![dict exists $arrival_of [$flop getName]]} {
      error "scan: no clock arrival at [$flop getName]"
    }
    set net [iterm_net $flop CLK]
    dict lappend flops_of $net $flop
    set seen 0
    while {!$seen} {
      set parent [tree_parent $net]
      if {$parent eq "NULL"} {
        dict set roots [dict get $clock_of [$flop getName]] $net
        break
      }
      set seen [dict exists $children $parent]
      if {!$seen || $net ni [dict get $children $parent]} {
        dict lappend children $parent $net
      }
      set net $parent
    }
  }

  # the walk from the west edge, where the scan ports stand
  set start [list 0 [expr {[[$block getCoreArea] yMax] / 2}]]
  set core_order [tree_walk [dict get $roots core_clk] $children $flops_of $arrival_of $start]
  set fabric_order [tree_walk [dict get $roots fab_clk] $children $flops_of $arrival_of $start]
  set chains {}
  set total [llength $core_order]
  for {set index 0} {$index < $core_chains} {incr index} {
    lappend chains [lrange $core_order [expr {$index * $total / $core_chains}] \
      [expr {($index + 1) * $total / $core_chains - 1}]]
  }
  lappend chains $fabric_order

  # In functional mode the scan ports keep the ingress budget of 364 ps, and a flop's SI is timed
  # there too, so each chain starts on its flop nearest its scan_in pin and ends on the flop nearest
  # its scan_out pin. A chain cut from the walk could otherwise start or end across the die.
  set ended {}
  set index 0
  foreach chain $chains {
    set first [nearest_to_pin $block "scan_in\[$index\]" $chain {}]
    set at [lsearch -exact $chain $first]
    set chain [concat [list $first] [lreplace $chain $at $at]]
    set last [nearest_to_pin $block "scan_out\[$index\]" [lrange $chain 1 end] $first_stage]
    set at [lsearch -exact $chain $last]
    lappend ended [concat [lreplace $chain $at $at] [list $last]]
    incr index
  }
  set chains $ended

  set chain_handle [open $chain_report w]
  puts $chain_handle "# chain clock flops first last"
  set handle [open $order_report w]
  puts $handle "# chain flops clock_nets steps_between_nets"
  set index 0
  foreach chain $chains {
    set chain [stitch_chain $block $index $chain $first_stage $buffer_master]
    set nets {}
    set steps 0
    set previous ""
    foreach flop $chain {
      set net [[iterm_net $flop CLK] getName]
      dict set nets $net 1
      if {$previous ne "" && $net ne $previous} {
        incr steps
      }
      set previous $net
    }
    puts $handle [format "%2d %5d %4d %5d" $index [llength $chain] [dict size $nets] $steps]
    puts $chain_handle [format "%2d %-8s %5d %s %s" $index [dict get $clock_of [[lindex $chain 0] getName]] \
      [llength $chain] [[lindex $chain 0] getName] [[lindex $chain end] getName]]
    incr index
  }
  close $handle
  close $chain_handle
}

# buffers left driving nothing once the chains were stitched again
proc remove_unloaded_buffers {block} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set net [iterm_net $inst Y]
    if {$net eq "NULL"} continue
    if {[llength [$net getBTerms]] || [llength [$net getITerms]] > 1} continue
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
  }
  return $removed
}
