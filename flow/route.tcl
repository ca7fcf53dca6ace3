source [file dirname [info script]]/common.tcl

read_db $build/grt.odb
set block [ord::get_db_block]

# detailed routing starts only from a global route without overflow
set overflow [global_route_overflow $build/logs/grt.log]
if {$overflow > 0} {
  error "route: global route left $overflow overflow, see $build/reports/grt_congestion_final.rpt"
}

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
detailed_route -output_drc $build/reports/route_drc.rpt -output_maze $build/reports/route_maze.log \
  -droute_end_iter $droute_end_iteration -drc_report_iter_step 5 -verbose 1
check_antennas -report_file $build/reports/route_antennas.txt

set violations [drc_count $build/reports/route_drc.rpt]
set summary [format "route: %d router violations, %d instances" $violations [llength [$block getInsts]]]
puts $summary
set handle [open $build/reports/route_summary.txt w]
puts $handle $summary
close $handle

save_stage route
