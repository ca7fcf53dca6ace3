source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/scan.tcl
source [file dirname [info script]]/clock_gates.tcl

read_repair_corners
read_db $build/place.odb

# Cells are mirrored for wire length straight after the database is read. Run at the end of this
# session, after the repairs, the same command mirrored 6 of 84,106 cells otherwise in a second
# build from the same placement (run 016), which changes the global route. On a database just read
# it gives the same result in every session and at any thread count.
optimize_mirroring
read_constraints func
set_parasitic_estimates
set_wire_rc -clock -layer $clock_layer
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set block [ord::get_db_block]
set_dont_use $dont_use
set_dont_use [repair_only_cells]

puts "cts: [clone_clock_gates $block $gate_flop_limit $gate_span $gate_master $build/reports/cts_gate_copies.txt] gates and copies"
detailed_placement

# Each enable and the scan enable now reach up to 26 copies each, so their nets are buffered
# again; the first setup miss of an unbuffered enable net was 560 ps.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports scan_en]
detailed_placement

# The tree builder would put the SRAMs on a macro tree of their own, clocked well
# before the registers. Their clock pins leave the net for the build and join the
# register tree's nearest leaf after it.
set sram_clocks {}
foreach master_name $macro_masters {
  foreach inst [instances_of $master_name] {
    set pin [$inst findITerm clk]
    set root [clock_root [$pin getNet]]
    if {$root eq ""} {
      error "cts: [$inst getName] has no clock port behind its clock pin"
    }
    lappend sram_clocks [list $inst $root]
    $pin disconnect
  }
}

# Trees only from the clock ports: the gates are sinks, and each drives its flops directly.
# The gates form the builder's macro tree, which clusters them by tens within 40 um. Repeaters
# every 60 um shorten the long branches to the east edge, which otherwise came 50 ps late.
set root_nets {}
foreach port {core_clk fab_clk} {
  lappend root_nets [[[$block findBTerm $port] getNet] getName]
}
repair_clock_inverters
clock_tree_synthesis -buf_list $clock_buffer -root_buf $clock_buffer -sink_clustering_enable \
  -clk_nets $root_nets -macro_clustering_size 10 -macro_clustering_max_diameter 40 -distance_between_buffers 60 \
  -repair_clock_nets
set roots [lmap name $root_nets {$block findNet $name}]
puts "cts: [place_buffers_beyond_macros $block $roots $macro_crossing_span $build/reports/cts_buffers_beyond_macros.txt] tree buffers moved and copied beyond macros"

# the port behind a net through buffers alone, so never behind a clock gate
proc ungated_root {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return ""
    }
    set net [iterm_net $driver A]
  }
  return ""
}

# tree nets that drive register clock pins, by the port they hang from
set leaves {}
foreach net [$block getNets] {
  if {![string match clknet* [$net getName]]} continue
  set driver ""
  set registers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[register_master [[$iterm getInst] getMaster]] && [[$iterm getMTerm] getName] eq "CLK"} {
      incr registers
    }
  }
  if {$driver eq "" || !$registers} continue
  set root [ungated_root $net]
  if {$root ne ""} {
    dict lappend leaves $root [list $net [inst_center $driver]]
  }
}

set handle [open $build/reports/cts_sram_clocks.txt w]
puts $handle "# macro leaf_net distance_um"
foreach entry $sram_clocks {
  lassign $entry inst root
  if {![dict exists $leaves $root]} {
    error "cts: no leaf of the $root tree to clock [$inst getName]"
  }
  set pin [$inst findITerm clk]
  lassign [$pin getAvgXY] found pin_x pin_y
  set best ""
  foreach leaf [dict get $leaves $root] {
    lassign $leaf net location
    set distance [expr {abs([lindex $location 0] - $pin_x) + abs([lindex $location 1] - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  $pin connect $best
  puts $handle [format "%-48s %-24s %6.1f" [$inst getName] [$best getName] \
    [expr {double($best_distance) / [$block getDbUnitsPerMicron]}]]
}
close $handle

# Constraints again with the tree: propagated clocks, and port budgets from the mean arrival. The
# parasitics come first, as in the ECO and sign-off, since each port budget's reference register
# is chosen when the constraints are read. Read before them, the reference came from a tree without
# wires, and this stage put 577 more hold buffers in front of D pins (run 022).
set ::clock_tree_built 1
estimate_parasitics -placement
read_constraints func

order_chains_by_tree $block $core_scan_chains [[ord::get_db] findMaster BUFx2_ASAP7_75t_$primary_suffix] \
  $build/reports/scan_chains.txt $build/reports/cts_scan_order.txt
puts "cts: [remove_unloaded_buffers $block] buffers left unloaded by the new chain order removed"
global_connect
detailed_placement
estimate_parasitics -placement
puts [format "cts: before repair, setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" \
  [slack_ps [sta::worst_slack_cmd max]] [slack_ps [sta::total_negative_slack_cmd max]] \
  [slack_ps [sta::worst_slack_cmd min]]]

# setup in functional mode, with SLVT allowed
unset_dont_use [repair_only_cells]
repair_timing -setup -setup_margin $cts_setup_margin -repair_tns 100 -verbose
set_dont_use [repair_only_cells]

# Hold at both corners, with the scan enable free so that the shift paths are repaired too.
# Plain buffers serve: the HB delay cells are slow at the slow corner and broke setup on
# paths that also feed a register behind an earlier clock.
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $cts_hold_margin -verbose
set_case_analysis 0 [get_ports scan_en]

detailed_placement
check_placement -verbose

estimate_parasitics -placement
puts [format "cts: after repair, setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, both corners" \
  [slack_ps [sta::worst_slack_cmd max]] [slack_ps [sta::total_negative_slack_cmd max]] \
  [slack_ps [sta::worst_slack_cmd min]]]
puts [vt_summary cts $block]
report_cts -out_file $build/reports/cts_tree.txt

save_stage cts
