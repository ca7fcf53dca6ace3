source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/scan.tcl
source [file dirname [info script]]/port_balance.tcl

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

set handle [open $build/reports/eco_summary.txt w]
puts $handle $before
if {$setup_worst >= 0 && $hold_worst >= 0 && ![dict size $early]} {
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

# Setup in functional mode, with SLVT allowed. Hold at both corners, with the scan enable
# free, takes only the delay cells: repair_timing -hold took about 20 minutes after global
# route, and the misses left after routing are few.
unset_dont_use [repair_only_cells]
repair_timing -setup -setup_margin 5 -repair_tns 100 -verbose
set_dont_use [repair_only_cells]
unset_case_analysis [get_ports scan_en]
set mended [mend_hold 5 $hold_setup_room $hold_mend_cell 4 $build/reports/eco_hold_mend.txt]
set_case_analysis 0 [get_ports scan_en]
repair_design -slew_margin 10 -cap_margin 10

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
puts $handle [format "eco: %d tree buffers for port registers, %d delay cells for hold, %d nets changed, all routed again, %d router violations" \
  $balanced $mended $changed [drc_count $build/reports/eco_drc.rpt]]
close $handle

save_stage eco
