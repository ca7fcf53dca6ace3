source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/eco_common.tcl

# Routes one ECO round's repaired database. By default only the nets that the repair changed lose
# their wires and guides, and an incremental global route gives them new guides. With ECO_ROUTE
# set to "all", the fallback of flow/eco.sh, every wire is destroyed and the round is routed as
# the route stage routes, from a global route of every net.
set round $::env(ECO_ROUND)
set mode $::env(ECO_ROUTE)
read_db $build/eco_${round}_repaired.odb
set block [ord::get_db_block]

proc read_names {path} {
  if {![file exists $path]} {
    return {}
  }
  set handle [open $path r]
  set names [split [string trim [read $handle]] "\n"]
  close $handle
  return [lsearch -all -inline -not -exact $names ""]
}

# Nets named by the router's stops in earlier sessions of this round, from their pins. DRT-1231 can
# stop the router at a pin of a net that the repair did not touch, and a second route with that
# net's wires destroyed too then completes.
set nets {}
foreach name [read_names $build/reports/eco_changed_$round.txt] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco_route: round $round names net $name, which the database does not hold"
  }
  dict set nets $name $net
}
foreach pin [read_names $build/reports/eco_stopped_pins_$round.txt] {
  if {![regexp {^(.*)/([^/]+)$} $pin -> inst_name term_name]} {
    error "eco_route: unread pin name $pin"
  }
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "eco_route: no instance $inst_name for the router's stop at $pin"
  }
  set net [[$inst findITerm $term_name] getNet]
  if {$net ne "NULL"} {
    dict set nets [$net getName] $net
  }
}

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
dict for {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

if {$mode eq "all"} {
  set signal_nets [lmap net [$block getNets] {expr {[$net isSpecial] ? [continue] : $net}}]
  destroy_wires $signal_nets
  foreach net $signal_nets {
    $net clearGuides
  }
  pin_access
  global_route -congestion_report_file $build/reports/eco_congestion_$round.rpt -congestion_iterations 50 \
    -allow_congestion -verbose
  set how "every net routed again"
} elseif {$mode eq "changed"} {
  # The global router takes each net that changes a connection while its incremental mode is open
  # as one to route again, so each changed net's pins are taken off and put back.
  destroy_wires [dict values $nets]
  global_route -start_incremental
  dict for {name net} $nets {
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $net
    }
  }
  global_route -end_incremental -allow_congestion
  set how "[dict size $nets] nets routed again"
} else {
  error "eco_route: ECO_ROUTE is $mode, neither changed nor all"
}

set report $build/reports/eco_drc_$round.rpt
detailed_route -output_drc $report -droute_end_iter $droute_end_iteration -verbose 1
set markers [drc_count $report]
if {$markers > 0} {
  error "eco_route: round $round, $markers router markers left, see $report"
}
require_wired_nets $block "eco_route: round $round"

set handle [open $build/reports/eco_summary.txt a]
puts $handle "eco: round $round, $how, 0 router markers"
close $handle
save_stage eco_$round
