source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/scan.tcl

read_libraries SS
read_db $build/pdn.odb
read_constraints func
set_parasitic_estimates
set block [ord::get_db_block]
set db [ord::get_db]

# The scan enable is left free while ports are buffered and the design is repaired for
# slew and load, so that its net gets a buffer tree. Setup repair and the report hold it
# at 0, as the functional mode does.
unset_case_analysis [get_ports scan_en]

# taps, clear of the macros' halos
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# scan flops from the first placement on
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped [swap_scan_flops $block $scan_enable]
puts "place: $swapped flops swapped for their scan twins"
global_connect

# one tie cell for each constant pin, beside it
repair_tie_fanout -separation 2 [lindex $tie_low 0]/[lindex $tie_low 1]
repair_tie_fanout -separation 2 [lindex $tie_high 0]/[lindex $tie_high 1]

# port buffers, so that each port sees one buffer beside its pin
set_dont_use $dont_use
set_dont_use [repair_only_cells]
buffer_ports -inputs -outputs

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1

# chains by location, once every flop has its place
stitch_scan_chains $block $core_scan_chains [$db findMaster BUFx2_ASAP7_75t_$primary_suffix] \
  $build/reports/scan_chains.txt
global_connect

estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10

# setup repair in functional mode, the only one with a tight clock, with SLVT allowed
set_case_analysis 0 [get_ports scan_en]
unset_dont_use [repair_only_cells]
repair_timing -setup -setup_margin $place_setup_margin -repair_tns 100 -verbose
puts [format "place: after setup repair, WNS %.1f ps, TNS %.1f ps" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
set_dont_use [repair_only_cells]

detailed_placement

# Legalization moves cells up to 36 um here, and a feedthrough output lost 75 ps between the repair
# and the final report, so a second, incremental repair follows it.
estimate_parasitics -placement
unset_dont_use [repair_only_cells]
repair_timing -setup -setup_margin $place_setup_margin -repair_tns 100
set_dont_use [repair_only_cells]
detailed_placement
check_placement -verbose

# timing in functional mode at the slow corner, clocks still ideal
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew cap fanout input} -digits 1 \
  > $build/reports/place_setup.rpt
report_checks -path_delay max -group_path_count 200 -endpoint_path_count 1 -sort_by_slack -format end \
  > $build/reports/place_endpoints.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $build/reports/place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/place_electrical.rpt
set wns [sta::worst_slack_cmd max]
set tns [sta::total_negative_slack_cmd max]
set hold_wns [sta::worst_slack_cmd min]
set summary [format "place: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, %d instances, utilization %.1f%%" \
  [sta::time_sta_ui $wns] [sta::time_sta_ui $tns] [sta::time_sta_ui $hold_wns] [llength [$block getInsts]] \
  [expr {100 * [placed_utilization $block]}]]
set vt_line [vt_summary place $block]
puts $summary
puts $vt_line
set handle [open $build/reports/place_summary.txt w]
puts $handle $summary
puts $handle $vt_line
close $handle

save_stage place
