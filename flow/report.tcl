source [file dirname [info script]]/common.tcl

# One corner a session: with both loaded, a view or a latency can mix them.
set stage $::env(REPORT_STAGE)
set corner $::env(REPORT_CORNER)
read_libraries [dict get $corner_libraries $corner]
read_db $build/$stage.odb
set block [ord::get_db_block]

set spef $build/$stage.spef
if {[file exists $spef]} {
  read_spef $spef
  set parasitics "extracted"
} else {
  set_parasitic_estimates
  set_wire_rc -clock -layer $clock_layer
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

# after the parasitics, for the port budgets' reference pins
set ::clock_tree_built 1
read_constraints func

set prefix $build/reports/${stage}_$corner
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew cap fanout input} -digits 1 \
  > ${prefix}_setup.rpt
report_checks -path_delay max -group_path_count 200 -endpoint_path_count 1 -sort_by_slack -format end \
  > ${prefix}_endpoints.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -digits 1 > ${prefix}_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > ${prefix}_electrical.rpt
report_clock_skew -setup > ${prefix}_skew.rpt
report_clock_skew -hold >> ${prefix}_skew.rpt
report_clock_latency > ${prefix}_latency.rpt

set setup_wns [slack_ps [sta::worst_slack_cmd max]]
set setup_tns [slack_ps [sta::total_negative_slack_cmd max]]
set hold_wns [slack_ps [sta::worst_slack_cmd min]]
set hold_tns [slack_ps [sta::total_negative_slack_cmd min]]

# shift paths: the same clocks with the scan enable free
unset_case_analysis [get_ports scan_en]
set shift_hold_wns [slack_ps [sta::worst_slack_cmd min]]
set_case_analysis 0 [get_ports scan_en]

# insertion delay and skew of each clock, rising edges, from the latency report
set latency {}
set handle [open ${prefix}_latency.rpt r]
set clock ""
foreach line [split [read $handle] "\n"] {
  if {[regexp {^Clock (\S+)} $line -> clock]} continue
  if {$clock ne "" && ![dict exists $latency $clock] && [regexp {^\s*([-0-9.]+)\s+([-0-9.]+) latency$} $line -> low high]} {
    dict set latency $clock [format "%s insertion %.0f to %.0f ps, skew %.0f ps" $clock $low $high [expr {$high - $low}]]
  }
}
close $handle
foreach clock {core_clk fab_clk} {
  if {![dict exists $latency $clock]} {
    error "report: no latency of $clock in ${prefix}_latency.rpt"
  }
}

set summary [format "%s %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps, hold WNS with scan_en free %.1f ps, %s, %s (%s)" \
  $stage $corner $setup_wns $setup_tns $hold_wns $hold_tns $shift_hold_wns \
  [dict get $latency core_clk] [dict get $latency fab_clk] $parasitics]
puts $summary
set handle [open ${prefix}_summary.txt w]
puts $handle $summary
close $handle
