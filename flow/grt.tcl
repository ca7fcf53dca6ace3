source [file dirname [info script]]/common.tcl

read_repair_corners
read_db $build/cts.odb
set ::clock_tree_built 1
read_constraints func
set_parasitic_estimates
set block [ord::get_db_block]
set_dont_use $dont_use
set_dont_use [repair_only_cells]

proc slack_line {step} {
  set line "grt: $step"
  foreach corner [dict keys $::corner_libraries] {
    set scene [sta::find_scene $corner]
    append line [format ", %s setup WNS %.1f ps TNS %.1f ps hold WNS %.1f ps" $corner \
      [slack_ps [sta::worst_slack_scene $scene max]] [slack_ps [sta::total_negative_slack_scene_cmd $scene max]] \
      [slack_ps [sta::worst_slack_scene $scene min]]]
  }
  puts $line
  return $line
}

# signals on M2 to M7, the clock from M4; M8 and M9 carry the supply mesh only
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
dict for {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
pin_access
global_route -congestion_report_file $build/reports/grt_congestion.rpt -congestion_iterations 50 \
  -allow_congestion -verbose

estimate_parasitics -global_routing
set before [slack_line "before repair"]

# repair on global-route parasitics, each followed by an incremental route of what moved
repair_design -slew_margin 10 -cap_margin 10
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion

# The misses left here are small, so hold takes plain buffers: the HB cells, slow at the
# slow corner, broke setup on paths that also feed a register behind an earlier clock.
# Setup repair runs again after hold repair for any path that the hold buffers slowed.
estimate_parasitics -global_routing
unset_dont_use [repair_only_cells]
repair_timing -setup -setup_margin $cts_setup_margin -repair_tns 100 -verbose
set_dont_use [repair_only_cells]
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin -max_iterations $hold_iterations -verbose
set mended [mend_hold $hold_margin $hold_setup_room $hold_mend_cell 6 $build/reports/grt_hold_mend.txt]
puts "grt: $mended delay cells where hold repair stopped"
set_case_analysis 0 [get_ports scan_en]

# Hold buffers on long nets broke Liberty's slew limit at 287 pins once routed, so slew and
# capacitance are repaired again before the last setup repair.
repair_design -slew_margin 10 -cap_margin 10
unset_dont_use [repair_only_cells]
repair_timing -setup -setup_margin $cts_setup_margin -repair_tns 100 -verbose
set_dont_use [repair_only_cells]
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $build/reports/grt_congestion_final.rpt
check_placement -verbose

# ASAP7's LEFs carry no antenna rules and the kit has no diode, so this check can
# find nothing; it stays so that a kit update with rules shows up here.
check_antennas -report_file $build/reports/grt_antennas.txt

estimate_parasitics -global_routing
set after [slack_line "after repair"]
set handle [open $build/reports/grt_summary.txt w]
puts $handle $before
puts $handle $after
puts $handle [vt_summary grt $block]
puts $handle [format "grt: %d instances, utilization %.1f%%" [llength [$block getInsts]] \
  [expr {100 * [placed_utilization $block]}]]
close $handle
puts [vt_summary grt $block]

save_stage grt
