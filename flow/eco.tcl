source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/scan.tcl
source [file dirname [info script]]/port_balance.tcl
source [file dirname [info script]]/clock_gates.tcl

# Timing closure on the routed database with extracted parasitics at both corners, then fill.
# Where nothing fails, the routed database is only filled.
read_repair_corners
read_db $build/route.odb
set ::clock_tree_built 1
read_constraints func
set block [ord::get_db_block]
set_dont_use $dont_use
set_dont_use [repair_only_cells]

# the routed database's parasitics, extracted in a session of their own, at both corners
foreach corner [dict keys $corner_libraries] {
  read_spef -corner $corner $build/route.spef
}
set_parasitic_estimates

# Nets that the repairs change are estimated again from placement, and the others keep their
# extracted parasitics. Without this, a driver whose loads went to a new buffer kept its extracted
# 25 fF, and in run 014 hold at one SRAM input read 40 ps better than after routing.
est::set_parasitics_src placement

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

# each net's pins, their cells and places, to find the nets that a repair touched
proc net_signatures {block} {
  set signatures {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]:[[$inst getMaster] getName]@[join [$inst getLocation] ,][$inst getOrient]"
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

set before [slack_summary "routed"]
set setup_worst [slack_ps [sta::worst_slack_cmd max]]
unset_case_analysis [get_ports scan_en]
set hold_worst [slack_ps [sta::worst_slack_cmd min]]
set_case_analysis 0 [get_ports scan_en]

# Clock drivers whose port registers all come earlier than three quarters of the specification's
# window about the mean get a tree buffer in front.
set early [early_port_drivers $block core_clk $clock_period_ps 0.75 $build/reports/eco_port_registers.txt]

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

set late [late_port_registers $block core_clk $clock_period_ps 0.75 15 0 $build/reports/eco_late_port_registers.txt]

set handle [open $build/reports/eco_summary.txt w]
puts $handle $before
if {$setup_worst >= 0 && $hold_worst >= 0 && ![dict size $early] && !$late && ![dict size $slow_leaves]} {
  puts $handle "eco: nothing to repair"
  close $handle
  filler_placement $fill_cells
  check_placement
  global_connect
  save_stage eco
  exit
}

set signatures [net_signatures $block]
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental

# one tree buffer in front of each group of early port registers' clock drivers
set balanced 0
dict for {parent pins} $early {
  insert_buffer -buffer_cell $clock_buffer -load_pins [get_pins $pins] -buffer_name port_balance_$balanced \
    -net_name port_balance_net_$balanced
  incr balanced
}
puts "eco: $balanced tree buffers in front of early port registers"

set late [late_port_registers $block core_clk $clock_period_ps 0.75 15 1 $build/reports/eco_late_port_registers.txt]
puts "eco: $late late port registers moved to earlier leaves"

# The SRAM clock pins of each slow leaf go to a tree buffer of their own beside them, driven from
# the leaf buffer's own input, so that the SRAMs keep their number of tree levels.
set sram_buffers 0
dict for {name pins} $slow_leaves {
  set leaf [$block findNet $name]
  set driver ""
  foreach iterm [$leaf getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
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
puts "eco: $sram_buffers tree buffers for SRAM clock pins"

# Slew and capacitance first, with the scan enable free: in run 013 repair_design came last and
# sped up a path that hold had been mended on, by 40 ps, and with the enable held at 0 it never saw
# the enable's own tree, which left 59 pins over the slew limit. Setup then aims 35 ps past zero and
# hold 15 ps: routing every net again took 29 ps of setup and 12 ps of hold in run 014, on nets that
# the repair had estimated from placement.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 10 -cap_margin 10

# repair_design judges a net by its Steiner tree, so it leaves nets whose extracted wire reads over
# the slew limit: in run 014 the scan enable's net to 83 clock-gate SE pins read 370 ps. Such a net
# with more than one load gives its loads, in groups of at most 16 within 20 um, to buffers placed
# among them and driven from the same driver.
sta::redirect_string_begin
report_check_types -max_slew -violators
set violators [sta::redirect_string_end]
set slow_nets {}
foreach line [split $violators "\n"] {
  if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} {
    set net [sta::sta_to_db_net [get_nets -of_objects [get_pins $name]]]
    dict set slow_nets [$net getName] $net
  }
}
set slew_buffers 0
set dbu [$block getDbUnitsPerMicron]
set handle_slew [open $build/reports/eco_slew_nets.txt w]
puts $handle_slew "# net loads groups"
dict for {name net} $slow_nets {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    lappend sinks [list $iterm $x $y]
  }
  if {[llength $sinks] < 2} {
    puts $handle_slew [format "%-40s %3d left, at most one load" $name [llength $sinks]]
    continue
  }
  set groups [split_sinks $sinks 16 [expr {20 * $dbu}]]
  foreach group $groups {
    set pins [lmap sink $group {get_pins "[[[lindex $sink 0] getInst] getName]/[[[lindex $sink 0] getMTerm] getName]"}]
    insert_buffer -buffer_cell BUFx4f_ASAP7_75t_$primary_suffix -load_pins $pins -buffer_name slew_split_$slew_buffers \
      -net_name slew_split_net_$slew_buffers
    foreach iterm [[[lindex $group 0 0] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set buffer [$iterm getInst]
      }
    }
    $buffer setLocation {*}[group_center $group]
    $buffer setPlacementStatus PLACED
    incr slew_buffers
  }
  puts $handle_slew [format "%-40s %3d %3d" $name [llength $sinks] [llength $groups]]
}
close $handle_slew
puts "eco: $slew_buffers buffers for nets that repair_design left over the slew limit"
set_case_analysis 0 [get_ports scan_en]

# Setup in functional mode, with SLVT allowed. Hold at both corners, with the scan enable
# free, takes only the delay cells: repair_timing -hold took about 20 minutes after global
# route, and the misses left after routing are few. A delay cell needs 45 ps of setup here, less
# than after global route, since the parasitics are extracted: in run 013 the WQE queue's SRAM
# address inputs had 49 to 56 ps and were left short of hold.
unset_dont_use [repair_only_cells]
repair_timing -setup -setup_margin 35 -repair_tns 100 -verbose
set_dont_use [repair_only_cells]
unset_case_analysis [get_ports scan_en]
set mended [mend_hold 15 45 $hold_mend_cell 4 $build/reports/eco_hold_mend.txt]
set_case_analysis 0 [get_ports scan_en]

# Only new and resized cells may move. In run 011 the legalizer moved neighbours all over the
# die, and the router then walked every region at about ten minutes an iteration.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name] &&
      [dict get $masters $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Every net is routed again from its guides. Stripping only the nets whose pins changed or moved
# left the router's first pass at about ten minutes an iteration over the whole die, and in run 013
# it stopped with DRT-1231 at a scan flop's SE pin on a net that the repair had not touched.
set changed 0
dict for {name pins} [net_signatures $block] {
  if {![dict exists $signatures $name] || [dict get $signatures $name] ne $pins} {
    incr changed
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
detailed_route -output_drc $build/reports/eco_drc.rpt -droute_end_iter $droute_end_iteration -verbose 1
filler_placement $fill_cells
check_placement
global_connect

# The final stage extracts the repaired database and reports each corner in a session of its own.
puts $handle [format "eco: %d tree buffers for port registers, %d port registers moved, %d tree buffers for SRAMs, %d buffers for slew, %d delay cells for hold, %d nets changed, all routed again, %d router violations" \
  $balanced $late $sram_buffers $slew_buffers $mended $changed [drc_count $build/reports/eco_drc.rpt]]
close $handle

save_stage eco
