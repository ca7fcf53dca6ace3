source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/clock_gates.tcl
source [file dirname [info script]]/repair.tcl

read_repair_corners
read_db $build/cts.odb

# mirroring of the tree's and the repairs' cells, on the database just read, as in the clock tree stage
optimize_mirroring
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

# each repair's moves routed again, and the parasitics taken from the new routes
proc incremental_route {args} {
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -allow_congestion {*}$args
  estimate_parasitics -global_routing
}

# Slew and capacitance are repaired first, on global-route parasitics, then setup and hold.
repair_slew
incremental_route

# A second pass on the new routes catches the nets that routing took round a macro, which the
# first pass judged by their Steiner tree, and nets still over the limit are split.
repair_slew
set split [split_slow_nets $block slew_split_grt $build/reports/grt_slew_nets.txt]
puts "grt: $split buffers for nets that repair_design left over the slew limit"
incremental_route

# Setup repair takes SLVT on failing paths only. Hold takes plain buffers and, where hold repair
# stalls, delay cells: the HB cells, slow at the slow corner, broke setup on paths that also feed a
# register behind an earlier clock. Hold is repaired with the scan enable free, for the shift paths.
unset_dont_use [repair_only_cells]
repair_timing -setup -setup_margin $cts_setup_margin -repair_tns 100 -verbose
set_dont_use [repair_only_cells]
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin -max_iterations $hold_iterations -verbose
set mended [mend_hold $hold_margin $hold_setup_room $hold_mend_cell 6 $build/reports/grt_hold_mend.txt]
puts "grt: $mended delay cells where hold repair stopped"
set_case_analysis 0 [get_ports scan_en]

# Hold buffers on long nets broke Liberty's slew limit at 287 pins once routed in run 011, so the
# nets that hold repair made are repaired for slew once more, setup is repaired for any path that
# hold slowed, and delay cells mend what these two took back from hold.
incremental_route
repair_slew
unset_dont_use [repair_only_cells]
repair_timing -setup -setup_margin $cts_setup_margin -repair_tns 100 -verbose
set_dont_use [repair_only_cells]
unset_case_analysis [get_ports scan_en]
set remended [mend_hold $hold_margin $hold_setup_room $hold_mend_cell 4 $build/reports/grt_hold_mend_final.txt]
puts "grt: $remended delay cells after the last slew and setup repair"
set_case_analysis 0 [get_ports scan_en]
incremental_route -congestion_report_file $build/reports/grt_congestion_final.rpt
check_placement -verbose

# ASAP7's LEFs carry no antenna rules and the kit has no diode, so this check can
# find nothing; it stays so that a kit update with rules shows up here.
check_antennas -report_file $build/reports/grt_antennas.txt

set after [slack_line "after repair"]
unset_case_analysis [get_ports scan_en]
sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -violators
set violators [sta::redirect_string_end]
set_case_analysis 0 [get_ports scan_en]
set slew_pins [regexp -all -line {\(VIOLATED\)} $violators]
set handle [open $build/reports/grt_summary.txt w]
puts $handle $before
puts $handle $after
puts $handle "grt: $slew_pins pins over the slew or capacitance limit on global-route parasitics"
puts $handle [vt_summary grt $block]
puts $handle [format "grt: %d instances, utilization %.1f%%" [llength [$block getInsts]] \
  [expr {100 * [placed_utilization $block]}]]
close $handle
puts [vt_summary grt $block]

save_stage grt
