source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/eco_common.tcl

# Routes one ECO round. By default the session reads the round's starting database, opens the
# global router's incremental mode, replays the repair as the plain database edits that flow/eco.tcl
# wrote, destroys the wires of the nets that changed, and routes them. The incremental global route
# needs the edits made while it is open: new nets made before it opens get no guides, and in run 016
# the detailed router then left 398 of them without a wire and reported no marker. With ECO_ROUTE
# set to "wires", the first fallback of flow/eco.sh, the session replays the edits the same way but
# destroys the wires of every signal net and keeps the guides. With ECO_ROUTE set to "all", the last
# fallback, it reads the repaired database, destroys every wire and guide and routes the round as
# the route stage routes, from a global route of every net. In the release build of run 016 that
# cost 75 ps of setup.
set round $::env(ECO_ROUND)
set mode $::env(ECO_ROUTE)
set start_stage [expr {$round == 1 ? "route" : "eco_[expr {$round - 1}]"}]

proc read_names {path} {
  if {![file exists $path]} {
    return {}
  }
  set handle [open $path r]
  set names [split [string trim [read $handle]] "\n"]
  close $handle
  return [lsearch -all -inline -not -exact $names ""]
}

proc read_text {path} {
  set handle [open $path r]
  set text [read $handle]
  close $handle
  return $text
}

# The changed nets, the nets of the pins where the router stopped in earlier sessions of this round,
# and every scan enable net. DRT-1231 stops the router at a pin of a net that the repair did not
# touch once it rips up that net's old wires, and the scan enable nets, with 35 to 46 pins over wide
# boxes, are the ones it rips up and stopped on. Their wires are destroyed so that they are routed
# from their guides instead.
proc nets_to_route {block round} {
  global build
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
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SE"} {
        dict set nets [$net getName] $net
        break
      }
    }
  }
  return $nets
}

if {$mode eq "all"} {
  read_db $build/eco_${round}_repaired.odb
} elseif {$mode in {changed wires}} {
  read_db $build/$start_stage.odb
} else {
  error "eco_route: ECO_ROUTE is $mode, not changed, wires or all"
}
set block [ord::get_db_block]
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
} else {
  global_route -start_incremental
  source $build/reports/eco_edits_$round.tcl

  # The replayed database must equal the repaired one, net by net, with every pin's cell, master
  # and place.
  set replayed $build/reports/eco_signatures_${round}_replayed.txt
  write_signatures $block $replayed
  if {[read_text $replayed] ne [read_text $build/reports/eco_signatures_$round.txt]} {
    error "eco_route: round $round, the replayed edits do not give the repaired database"
  }

  if {$mode eq "wires"} {
    set nets [lmap net [$block getNets] {expr {[$net isSpecial] ? [continue] : $net}}]
    set how "every signal net routed again on its guides"
  } else {
    set nets [dict values [nets_to_route $block $round]]
    set how "[llength $nets] nets routed again"
  }
  destroy_wires $nets
  global_route -end_incremental -allow_congestion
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
