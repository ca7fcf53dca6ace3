source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/scan.tcl
source [file dirname [info script]]/port_balance.tcl
source [file dirname [info script]]/clock_gates.tcl
source [file dirname [info script]]/repair.tcl
source [file dirname [info script]]/eco_common.tcl

# One round of timing closure on a routed database with its extracted parasitics at both corners.
# flow/eco.sh runs the rounds, each in sessions of their own, and extracts between them: extraction
# in the session rewrites every wire and drops the router's patches. This session repairs, saves the
# changed database and writes the changes as plain database edits for flow/eco_route.tcl to replay
# and route. It never opens the global router, since repair_timing with an incremental global route
# open stopped with GRT-0703 on one routed database and, in run 015, destroyed the wires of 97 nets
# on another. Where nothing fails, or the last round is spent, the database is filled and saved as
# the stage's.
set round $::env(ECO_ROUND)
set eco_rounds 5

# The rounds aim at the release's slack, not at zero. In run 016 a round that began at +6.1 ps of
# setup found nothing to repair and left the block 9 ps short of it. The flow's slack equalled
# sign-off's within 0.1 ps in run 015.
set setup_target_ps 15
set hold_target_ps 5
set start_stage [expr {$round == 1 ? "route" : "eco_[expr {$round - 1}]"}]
read_repair_corners
read_db $build/$start_stage.odb
set block [ord::get_db_block]
set_dont_use $dont_use
set_dont_use [repair_only_cells]

# Nets that the repairs change are estimated again from placement, and the others keep their
# extracted parasitics. Without this, a driver whose loads went to a new buffer kept its extracted
# 25 fF, and in run 014 hold at one SRAM input read 40 ps better than after routing.
proc read_parasitics {spef} {
  foreach corner [dict keys $::corner_libraries] {
    read_spef -corner $corner $spef
  }
  est::set_parasitics_src placement
}

# the database's parasitics, extracted in a session of their own
set_parasitic_estimates
read_parasitics $build/$start_stage.spef

# The constraints come after the parasitics, since each port budget's reference pin is the register
# nearest the clock's mean arrival when they are read. Read first, they took a register 32 ps from
# the routed mean at FF, and a scan input that the ECO read at +29.3 ps of hold missed by 1.3 ps in
# sign-off (run 017).
set ::clock_tree_built 1
read_constraints func

# Setup is read in functional mode. Hold is read with the scan enable free, whose own setup
# paths to every scan flop would otherwise read about -880 ps in the functional clock.
proc slack_summary {step} {
  set line "eco: $step"
  foreach corner [dict keys $::corner_libraries] {
    set scene [sta::find_scene $corner]
    set setup [slack_ps [sta::worst_slack_scene $scene max]]
    set setup_total [slack_ps [sta::total_negative_slack_scene_cmd $scene max]]
    unset_case_analysis [get_ports scan_en]
    set hold [slack_ps [sta::worst_slack_scene $scene min]]
    set_case_analysis 0 [get_ports scan_en]
    append line [format ", %s setup WNS %.1f ps TNS %.1f ps hold WNS %.1f ps" $corner $setup $setup_total $hold]
  }
  puts $line
  return $line
}

# misses of the present parasitics
proc eco_misses {block round} {
  global clock_period_ps macro_masters build
  set misses {}
  dict set misses setup [slack_ps [sta::worst_slack_cmd max]]
  unset_case_analysis [get_ports scan_en]
  dict set misses hold [slack_ps [sta::worst_slack_cmd min]]
  set_case_analysis 0 [get_ports scan_en]
  dict set misses slew [dict size [slew_violator_nets]]

  # Clock corrections aim at three quarters of the specification's window about the mean, at the
  # slow corner, where the tree's spread is widest. Here they are only counted, as pass 0.
  set window [expr {0.75 * 0.05 * $clock_period_ps}]
  set report $build/reports/eco_round_${round}_pass_0
  dict set misses clock_swaps [expr {
    [faster_clock_drivers core_clk slow $window 0 ${report}_faster_clock_drivers.txt] +
    [faster_port_leaves $block core_clk slow $window 0 ${report}_faster_port_leaves.txt] +
    [slower_port_parents $block core_clk slow $window 10 0 ${report}_slower_port_parents.txt]}]

  # Leaves that clock SRAMs and whose register clock pins pass 70 ps of slew at SS. The specification's
  # limit is 60 ps at TT, and TT slew was 0.76 of SS on this tree in run 013, so 70 ps leaves about 7 ps.
  # Each SRAM clock pin loads 25 fF, and in run 013 two of them on one leaf 55 um from its registers
  # gave 68.8 ps at TT.
  set slow_leaves {}
  foreach master_name $macro_masters {
    foreach inst [instances_of $master_name] {
      set pin [$inst findITerm clk]
      set net [$pin getNet]
      set worst 0
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal] && [register_master [[$iterm getInst] getMaster]]} {
          set worst [expr {max($worst, [get_property [sta::find_pin "[[$iterm getInst] getName]/CLK"] slew_max_rise])}]
        }
      }
      if {$worst > 70} {
        dict lappend slow_leaves [$net getName] $pin
      }
    }
  }
  dict set misses slow_leaves $slow_leaves
  return $misses
}

proc nothing_to_repair {misses} {
  global setup_target_ps hold_target_ps
  return [expr {[dict get $misses setup] >= $setup_target_ps && [dict get $misses hold] >= $hold_target_ps &&
    [dict get $misses slew] == 0 && [dict get $misses clock_swaps] == 0 && ![dict size [dict get $misses slow_leaves]]}]
}

# A clock round changes threshold voltages on the clock tree alone, each step measured again after
# the one before and the steps repeated until they swap nothing. It routes nothing, so every net
# keeps its extracted parasitics. Run 018's first fix moved 23 gates one level up the gate tree and
# buffered early leaves in a repairing round instead. Routed on a copy of run 017's database, a leaf
# of the loaded parent net came 66 ps late at FF, the skew rose to 172 ps and hold at FF fell to
# -36 ps, where the repairing session had read -8 ps.
proc clock_round {block round} {
  global clock_period_ps build
  est::set_parasitics_src detailed_routing
  set window [expr {0.75 * 0.05 * $clock_period_ps}]
  set line ""
  for {set pass 1} {$pass <= 4} {incr pass} {
    set report $build/reports/eco_round_${round}_pass_$pass
    set faster [faster_clock_drivers core_clk slow $window 1 ${report}_faster_clock_drivers.txt]
    set leaves [faster_port_leaves $block core_clk slow $window 1 ${report}_faster_port_leaves.txt]
    set slower [slower_port_parents $block core_clk slow $window 10 1 ${report}_slower_port_parents.txt]
    append line [format "%s%d clock drivers and %d tree buffers to SLVT, %d tree buffers to RVT" \
      [expr {$pass > 1 ? "; then " : ""}] $faster $leaves $slower]
    if {$faster + $leaves + $slower == 0} break
  }
  return "$line, nothing routed"
}

# The SRAM clock pins of each slow leaf go to a tree buffer of their own beside them, driven from
# the leaf buffer's own input, so that the SRAMs keep their number of tree levels.
proc sram_clock_buffers {block misses} {
  global clock_buffer
  set sram_buffers 0
  dict for {name pins} [dict get $misses slow_leaves] {
    set leaf [$block findNet $name]
    set driver [net_driver $leaf]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      error "eco: $name clocks SRAMs but no tree buffer drives it"
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_buffer] sram_clock_$sram_buffers]
    [$buffer findITerm A] connect [iterm_net $driver A]
    set net [odb::dbNet_create $block sram_clock_net_$sram_buffers]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    foreach pin $pins {
      $pin disconnect
      $pin connect $net
    }
    $buffer setLocation {*}[pins_center $pins]
    $buffer setPlacementStatus PLACED
    incr sram_buffers
  }
  return "$sram_buffers tree buffers for SRAMs"
}

# Hold misses left after repair, each mended with a delay cell at the pin nearest the endpoint on its
# fastest path where setup keeps the given room, one a round. At the endpoint itself the room is
# often missing: after global route in run 015 the WQE queue's SRAM address inputs read -11.9 ps of
# hold with 28 ps of setup, since their slowest and fastest paths share only the last cells.
proc mend_hold_on_paths {margin_ps setup_room_ps cell rounds report} {
  set handle [open $report w]
  puts $handle "# round endpoint hold_slack_ps pin setup_slack_ps action"
  set inserted 0
  for {set round 1} {$round <= $rounds} {incr round} {
    # path ends go stale once a slack is asked for or a cell inserted, so pins are kept by name
    set ends {}
    foreach end [find_timing_paths -path_delay min -slack_max $margin_ps -group_path_count 100000 -endpoint_path_count 1] {
      set pins {}
      foreach point [get_property $end points] {
        lappend pins [get_full_name [get_property $point pin]]
      }
      lappend ends [list [get_full_name [get_property $end endpoint]] [get_property $end slack] [lreverse $pins]]
    }
    if {![llength $ends]} break

    set count 0
    foreach end $ends {
      lassign $end name hold pins
      set chosen ""
      foreach pin_name $pins {
        if {[regexp {/(CLK|clk)$} $pin_name]} continue
        set pin [get_pins -quiet $pin_name]
        if {![llength $pin] || [get_property $pin direction] ne "input"} continue
        set setup [get_property $pin slack_max]
        if {$setup >= $setup_room_ps} {
          set chosen $pin
          break
        }
      }
      if {$chosen eq ""} {
        puts $handle [format "%d %s %.1f - - left, no setup room on the path" $round $name $hold]
        continue
      }
      insert_buffer -buffer_cell $cell -load_pins [list $chosen] \
        -buffer_name hold_path_${round}_$count -net_name hold_path_net_${round}_$count
      puts $handle [format "%d %s %.1f %s %.1f delay cell" $round $name $hold [get_full_name $chosen] $setup]
      incr count
    }
    incr inserted $count
    if {!$count} break
  }
  close $handle
  return $inserted
}

# Each round repairs slew and capacitance first, with the scan enable free: in run 013 repair_design
# came last and sped up a path that hold had been mended on, by 40 ps. Setup then aims 20 ps past
# zero and hold 15 ps, for the nets that the repair estimates from placement. The repair does not
# know whether its nets will be routed alone or, as the fallback, with every other net, so a round
# that ends short of setup is followed by a threshold-voltage round. Hold takes only the delay
# cells, since repair_timing -hold took about 20 minutes after global route and the misses left
# after routing are few. A delay cell needs 45 ps of setup here, less than after global route, since
# the parasitics are extracted: in run 013 the WQE queue's SRAM address inputs had 49 to 56 ps and
# were left short of hold.
proc repair_round {block round} {
  global build
  repair_slew
  set split [split_slow_nets $block slew_split_${round} $build/reports/eco_slew_nets_$round.txt]
  unset_dont_use [repair_only_cells]
  repair_timing -setup -setup_margin 20 -repair_tns 100 -verbose
  set_dont_use [repair_only_cells]
  unset_case_analysis [get_ports scan_en]
  set mended [mend_hold_on_paths 15 45 $::hold_mend_cell 4 $build/reports/eco_hold_mend_$round.txt]
  set_case_analysis 0 [get_ports scan_en]
  return [format "%d buffers for slew, %d delay cells for hold" $split $mended]
}

# A round that is short of the targets only on setup paths above -30 ps or hold paths above -15 ps
# changes threshold voltages alone. The LVT, RVT and SLVT cells share their footprint and pin shapes
# and differ only in their implant layers, so the wires stand and nothing is routed again, and every
# net keeps its extracted parasitics. Each round that routed every net again lost 29 to 40 ps of the setup that it
# had repaired (runs 014 and 015), so a second such round would miss again.
proc threshold_round_fits {misses} {
  global setup_target_ps hold_target_ps
  set setup [dict get $misses setup]
  set hold [dict get $misses hold]
  return [expr {($setup < $setup_target_ps || $hold < $hold_target_ps) && $setup > -30 && $hold > -15 &&
    [dict get $misses slew] == 0 && ![dict size [dict get $misses slow_leaves]]}]
}

# Hold misses mended by threshold voltage alone: a cell on the fastest path, nearest the endpoint, where
# setup keeps the given room, goes one flavour slower (SLVT to LVT, LVT to RVT), one a path a round.
proc slower_master {name} {
  if {[regexp {^(.*)_ASAP7_75t_SL$} $name -> base]} {
    return ${base}_ASAP7_75t_L
  }
  if {[regexp {^(.*)_ASAP7_75t_L$} $name -> base]} {
    return ${base}_ASAP7_75t_R
  }
  return ""
}

proc slow_hold_paths {margin_ps setup_room_ps rounds report} {
  set handle [open $report w]
  puts $handle "# round endpoint hold_slack_ps cell from to setup_slack_ps"
  set swapped 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set ends {}
    foreach end [find_timing_paths -path_delay min -slack_max $margin_ps -group_path_count 100000 -endpoint_path_count 1] {
      set pins {}
      foreach point [get_property $end points] {
        lappend pins [get_full_name [get_property $point pin]]
      }
      lappend ends [list [get_full_name [get_property $end endpoint]] [get_property $end slack] [lreverse $pins]]
    }
    if {![llength $ends]} break

    set count 0
    set done {}
    foreach end $ends {
      lassign $end name hold pins
      foreach pin_name $pins {
        if {[regexp {/(CLK|clk)$} $pin_name]} continue
        set pin [get_pins -quiet $pin_name]
        if {![llength $pin] || [get_property $pin direction] ne "input"} continue
        set cell [get_cells -of_objects $pin]
        set inst_name [get_full_name $cell]
        if {[dict exists $done $inst_name]} continue
        set master [get_property $cell ref_name]
        set slower [slower_master $master]
        if {$slower eq ""} continue
        set setup [get_property $pin slack_max]
        if {$setup < $setup_room_ps} continue
        replace_cell $inst_name $slower
        dict set done $inst_name 1
        puts $handle [format "%d %s %.1f %s %s %s %.1f" $round $name $hold $inst_name $master $slower $setup]
        incr count
        break
      }
    }
    incr swapped $count
    if {!$count} break
  }
  close $handle
  return $swapped
}

proc faster_master {name} {
  if {[regexp {^(.*)_ASAP7_75t_R$} $name -> base]} {
    return ${base}_ASAP7_75t_L
  }
  if {[regexp {^(.*)_ASAP7_75t_L$} $name -> base]} {
    return ${base}_ASAP7_75t_SL
  }
  return ""
}

# Setup misses mended the same way: a logic cell on the slowest path, nearest the endpoint, where hold
# keeps the given room, goes one flavour faster, one a path a round. Registers are left alone, since
# their scan output's hold is not timed while the scan enable is held at 0.
proc fast_setup_paths {margin_ps hold_room_ps rounds report} {
  set handle [open $report w]
  puts $handle "# round endpoint setup_slack_ps cell from to hold_slack_ps"
  set swapped 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set ends {}
    foreach end [find_timing_paths -path_delay max -slack_max $margin_ps -group_path_count 100000 -endpoint_path_count 1] {
      set pins {}
      foreach point [get_property $end points] {
        lappend pins [get_full_name [get_property $point pin]]
      }
      lappend ends [list [get_full_name [get_property $end endpoint]] [get_property $end slack] [lreverse $pins]]
    }
    if {![llength $ends]} break

    set count 0
    set done {}
    foreach end $ends {
      lassign $end name setup pins
      foreach pin_name $pins {
        if {[regexp {/(CLK|clk)$} $pin_name]} continue
        set pin [get_pins -quiet $pin_name]
        if {![llength $pin] || [get_property $pin direction] ne "output"} continue
        set cell [get_cells -of_objects $pin]
        set inst_name [get_full_name $cell]
        if {[dict exists $done $inst_name]} continue
        set master [get_property $cell ref_name]
        if {[regexp {^(SDF|DFF|ICG)} $master]} continue
        set faster [faster_master $master]
        if {$faster eq ""} continue
        set hold [get_property $pin slack_min]
        if {$hold < $hold_room_ps} continue
        replace_cell $inst_name $faster
        dict set done $inst_name 1
        puts $handle [format "%d %s %.1f %s %s %s %.1f" $round $name $setup $inst_name $master $faster $hold]
        incr count
        break
      }
    }
    incr swapped $count
    if {!$count} break
  }
  close $handle
  return $swapped
}

# Setup paths take faster cells first, and hold paths then take slower ones where setup keeps 30 ps.
# The swaps are made here and not by repair_timing, whose cell swaps in this state had the global
# router's incremental mode destroy the wires of every net on a swapped cell (97 nets open in LVS in
# run 015). In run 015 the faster cells included the delay cells on the WQE queue's SRAM address
# inputs, whose hold then fell from +8.3 to -3.2 ps.
proc threshold_round {block round} {
  global build
  est::set_parasitics_src detailed_routing
  set faster [fast_setup_paths 20 30 10 $build/reports/eco_setup_threshold_$round.txt]
  unset_case_analysis [get_ports scan_en]
  set slower [slow_hold_paths 10 30 8 $build/reports/eco_hold_threshold_$round.txt]
  set_case_analysis 0 [get_ports scan_en]
  return "$faster cells to a faster threshold voltage for setup, $slower to a slower one for hold, nothing routed"
}

proc remember_cells {block} {
  set cells {}
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [[$inst getMaster] getName]
  }
  return $cells
}

# Only new and resized cells may move. In run 011 the legalizer moved neighbours all over the die,
# and the router then walked every region at about ten minutes an iteration.
proc legalize_new_cells {block cells} {
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells $name] &&
        [dict get $cells $name] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# The nets whose pins changed or moved, one name a line, for the routing session.
proc write_changed_nets {block signatures report} {
  set changed 0
  set handle [open $report w]
  dict for {name pins} [net_signatures $block] {
    if {![dict exists $signatures $name] || [dict get $signatures $name] ne $pins} {
      puts $handle $name
      incr changed
    }
  }
  close $handle
  return $changed
}

# Rounds go on while anything fails, up to five. Each round's first line holds the slack it starts
# from, on the extraction of the round before.
file delete -force $build/reports/eco_status.txt
set handle [open $build/reports/eco_summary.txt [expr {$round == 1 ? "w" : "a"}]]
set misses [eco_misses $block $round]
puts $handle "[slack_summary "round $round, start"], [dict get $misses slew] nets over the slew limit"
if {[nothing_to_repair $misses]} {
  puts $handle "eco: round $round, nothing to repair"
  set status filled
} elseif {$round > $eco_rounds} {
  puts $handle "eco: misses remain after $eco_rounds rounds"
  set status filled
} elseif {[dict get $misses clock_swaps]} {
  puts $handle "eco: round $round, [clock_round $block $round]"
  set status swapped
} elseif {[threshold_round_fits $misses]} {
  puts $handle "eco: round $round, [threshold_round $block $round]"
  set status swapped
} else {
  set signatures [net_signatures $block]
  set cells [remember_cells $block]
  set before [netlist_state $block]
  set edits "[sram_clock_buffers $block $misses], [repair_round $block $round]"
  legalize_new_cells $block $cells
  set changed [write_changed_nets $block $signatures $build/reports/eco_changed_$round.txt]
  write_netlist_edits $before [netlist_state $block] $build/reports/eco_edits_$round.tcl
  write_signatures $block $build/reports/eco_signatures_$round.txt
  puts $handle "eco: round $round, $edits, $changed nets changed"
  set status repaired
}
close $handle

# A swap round keeps every wire, and this holds it to that before its database is used.
if {$status eq "swapped"} {
  require_wired_nets $block "eco: round $round"
  save_stage eco_$round
} elseif {$status eq "repaired"} {
  save_stage eco_${round}_repaired
} else {
  require_wired_nets $block "eco: round $round"
  filler_placement $fill_cells
  check_placement
  global_connect
  save_stage eco
}
write_status $status
