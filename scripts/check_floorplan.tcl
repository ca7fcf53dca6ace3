# Holds the placed database and the flow's settings to the floorplan and scan targets.
# Run from the repository's root as openroad -exit -no_init scripts/check_floorplan.tcl,
# with FLOW_BUILD set; CHECK_ODB names another placed database to judge.

source flow/settings.tcl
source flow/scan.tcl

set placed_file [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$build/place.odb"}]
set floorplan_file $build/floorplan.odb
set failures 0

proc result {name ok detail} {
  puts [format "%-5s %-14s %s" [expr {$ok ? "pass" : "FAIL"}] $name $detail]
  if {!$ok} {
    incr ::failures
  }
}

proc open_block {file} {
  if {![file exists $file]} {
    error "check_floorplan: no database $file"
  }
  set database [odb::dbDatabase_create]
  odb::read_db $database $file
  return [list $database [[$database getChip] getBlock]]
}

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

proc master_area {master} {
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# utilization at the floorplan, with every flop counted as its scan twin
lassign [open_block $floorplan_file] floorplan_db floorplan_block
set dbu [$floorplan_block getDbUnitsPerMicron]
set area 0.0
foreach inst [$floorplan_block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQNx(\d+)_ASAP7_75t_(\w+)$} [$master getName] -> size flavour]} {
    set master [$floorplan_db findMaster SDFHx${size}_ASAP7_75t_$flavour]
  }
  set area [expr {$area + [master_area $master]}]
}
set core [$floorplan_block getCoreArea]
set utilization [expr {$area / ([microns [$core dx]] * [microns [$core dy]])}]
result utilization [expr {abs($utilization - $target_utilization) <= 0.02}] \
  [format "%.1f%% of the core at the floorplan, target %.0f%% within 2 points" \
    [expr {100 * $utilization}] [expr {100 * $target_utilization}]]

# the placed design from here on
lassign [open_block $placed_file] db block
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set aspect [expr {double([$core dx]) / [$core dy]}]
result outline [expr {abs($aspect - 2.0) < 0.02}] \
  [format "core %.2f x %.2f um, aspect %.3f, long edges north and south" [microns [$core dx]] [microns [$core dy]] $aspect]

proc instances_of {block master_name} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      set numbers [concat 0 [regexp -all -inline {\d+} [$inst getName]]]
      lappend found [list [lindex $numbers end] $inst]
    }
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 $found] {
    lappend ordered [lindex $entry 1]
  }
  return $ordered
}

proc box_um {inst} {
  set box [$inst getBBox]
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

# macro orientations, order and grid
set table [instances_of $block fakeram_256x128]
set member [instances_of $block fakeram7_256x34]
set payload [instances_of $block fakeram7_256x256]
set wqe [instances_of $block fakeram7_128x64]
set macros [concat $table $member $payload $wqe]
result macro_count [expr {[llength $table] == 2 && [llength $member] == 8 && [llength $payload] == 2 && [llength $wqe] == 1}] \
  "[llength $table] cuckoo, [llength $member] member, [llength $payload] payload and [llength $wqe] WQE macros"
result withdrawn [expr {[$db findMaster $withdrawn_macro] eq "NULL"}] "$withdrawn_macro is not in the database"

set expected [concat MY R0 MY R0 MY R0 MY R0 MY R0 R0 MY MY]
set wrong {}
foreach inst $macros orientation $expected {
  if {[$inst getOrient] ne $orientation} {
    lappend wrong "[$inst getName] [$inst getOrient]"
  }
}
result orientation [expr {![llength $wrong]}] [expr {[llength $wrong] ? [join $wrong ", "] : "cuckoo way 0, member columns 0 and 2, payload bank 1 and the WQE RAM mirrored"}]

set core_y0 [microns [$core yMin]]
set core_y1 [microns [$core yMax]]
set south_row [concat $table [lrange $member 0 3] $payload]
set order_ok 1
set flush_ok 1
set previous -1.0
foreach inst $south_row {
  lassign [box_um $inst] x0 y0 x1 y1
  if {$x0 < $previous} {
    set order_ok 0
  }
  if {abs($y0 - $core_y0) > 0.001} {
    set flush_ok 0
  }
  set previous $x1
}
foreach bank {4 5 6 7} {
  lassign [box_um [lindex $member $bank]] x0 y0 x1 y1
  lassign [box_um [lindex $member [expr {$bank - 4}]]] below_x0 below_y0 below_x1 below_y1
  if {abs($x0 - $below_x0) > 0.001 || $y0 < $below_y1} {
    set order_ok 0
  }
}
result macro_order $order_ok "south row west to east: cuckoo way 0 and 1, member banks 0 to 3 (4 to 7 above them), payload bank 0 and 1"
result south_edge $flush_ok "every macro of the south row stands on the core's south edge"

lassign [box_um [lindex $wqe 0]] wqe_x0 wqe_y0 wqe_x1 wqe_y1
lassign [box_um [lindex $payload 1]] payload_x0 payload_y0 payload_x1 payload_y1
result wqe_ram [expr {abs($wqe_y1 - $core_y1) < 0.001 && $wqe_x0 >= $payload_x1 - 0.001 && $wqe_y0 > $payload_y1}] \
  [format "x %.2f to %.2f, y %.2f to %.2f: north band, over the payload pair's east channel" $wqe_x0 $wqe_x1 $wqe_y0 $wqe_y1]

set row_site [[lindex [$block getRows] 0] getSite]
set site_width [microns [$row_site getWidth]]
set row_height [microns [$row_site getHeight]]
set off_grid {}
foreach inst $macros {
  lassign [box_um $inst] x0 y0
  set columns [expr {($x0 - [microns [$core xMin]]) / $site_width}]
  set rows [expr {($y0 - $core_y0) / $row_height}]
  if {abs($columns - round($columns)) > 1e-3 || abs($rows - round($rows)) > 1e-3} {
    lappend off_grid [$inst getName]
  }
}
result macro_grid [expr {![llength $off_grid]}] [expr {[llength $off_grid] ? "off the site grid: [join $off_grid {, }]" : "every macro on the site and row grid"}]

# halos: no standard cell within the halo of a macro, and no row inside one
set halo_dbu [expr {round($macro_halo * $dbu)}]
set intruders {}
set macro_boxes {}
foreach inst $macros {
  set box [$inst getBBox]
  lappend macro_boxes [list [expr {[$box xMin] - $halo_dbu}] [expr {[$box yMin] - $halo_dbu}] \
    [expr {[$box xMax] + $halo_dbu}] [expr {[$box yMax] + $halo_dbu}]]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach halo $macro_boxes {
    if {[$box xMax] > [lindex $halo 0] && [$box xMin] < [lindex $halo 2] && [$box yMax] > [lindex $halo 1] && [$box yMin] < [lindex $halo 3]} {
      lappend intruders [$inst getName]
    }
  }
}
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach halo $macro_boxes {
    if {[$box xMax] > [lindex $halo 0] && [$box xMin] < [lindex $halo 2] && [$box yMax] > [lindex $halo 1] && [$box yMin] < [lindex $halo 3]} {
      lappend intruders "row [$row getName]"
    }
  }
}
result halo [expr {![llength $intruders]}] [expr {[llength $intruders] ? "[llength $intruders] cells or rows within $macro_halo um of a macro, first [lindex $intruders 0]" : "no cell or row within $macro_halo um of a macro"}]

set soft 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    incr soft
  }
}
result channel_mouth [expr {$soft >= 5}] "$soft soft blockages, one at the mouth of each of the five channels"

# pin sides per interface
proc pin_edge {bterm} {
  global die
  set edges {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$box xMin] == [$die xMin]} {
        lappend edges [list west $layer]
      } elseif {[$box xMax] == [$die xMax]} {
        lappend edges [list east $layer]
      } elseif {[$box yMax] == [$die yMax]} {
        lappend edges [list north $layer]
      } elseif {[$box yMin] == [$die yMin]} {
        lappend edges [list south $layer]
      } else {
        lappend edges [list inside $layer]
      }
    }
  }
  return $edges
}

set sides {
  west {s_axis_* scan_* core_clk core_rst_n}
  east {m_axis_* wqe_req_* fab_clk fab_rst_n}
  north {ft_in_*}
  south {ft_out_*}
}
set misplaced {}
set counted 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set wanted ""
  dict for {edge patterns} $sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set wanted $edge
      }
    }
  }
  set edges [pin_edge $bterm]
  incr counted
  if {$wanted eq "" || [llength $edges] != 1 || [lindex $edges 0 0] ne $wanted} {
    lappend misplaced "$name ([join $edges])"
  }
}
result pin_sides [expr {![llength $misplaced]}] [expr {[llength $misplaced] ? "[llength $misplaced] misplaced, first [lindex $misplaced 0]" : "$counted signal ports on the sides of their interfaces"}]

# feedthrough bit i at the same x and layer on both edges, over the payload pair, M5 or M7
set mismatched {}
set feedthrough 0
set feedthrough_x0 [lindex [box_um [lindex $payload 0]] 0]
foreach bterm [$block getBTerms] {
  if {![regexp {^ft_in_(.*)$} [$bterm getName] -> bit]} continue
  incr feedthrough
  set out [$block findBTerm ft_out_$bit]
  set in_box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set out_box [lindex [[lindex [$out getBPins] 0] getBoxes] 0]
  set layer [[$in_box getTechLayer] getName]
  set x [microns [expr {([$in_box xMin] + [$in_box xMax]) / 2}]]
  if {[$in_box xMin] != [$out_box xMin] || $layer ne [[$out_box getTechLayer] getName] || $layer ni {M5 M7}
      || $x < $feedthrough_x0 || $x > $payload_x1} {
    lappend mismatched $bit
  }
}
result feedthrough [expr {$feedthrough == 576 && ![llength $mismatched]}] \
  [expr {[llength $mismatched] ? "[llength $mismatched] bits apart, first [lindex $mismatched 0]" : "$feedthrough bits, each at one x on M5 or M7 on both edges, over the payload pair"}]

# routing layers: the flow's setting, and no port above it
set high {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > 7} {
        lappend high [$bterm getName]
      }
    }
  }
}
result routing_layer [expr {$max_routing_layer eq "M7" && ![llength $high]}] \
  "flow's top signal layer $max_routing_layer, [llength $high] signal ports above M7"

# scan chains, traced from each scan_in through the SI pins and any repair buffers
proc chain_loads {net} {
  set flops {}
  set ports {}
  set nets [list $net]
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      lappend ports [$bterm getName]
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI" && [flop_master [$inst getMaster]]} {
        lappend flops $inst
      } elseif {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        lappend nets [iterm_net $inst Y]
      }
    }
  }
  return [list $flops $ports]
}

set flops {}
set clock_of {}
foreach inst [$block getInsts] {
  if {[flop_master [$inst getMaster]]} {
    lappend flops $inst
    dict set clock_of [$inst getName] [clock_root [iterm_net $inst CLK]]
  }
}
set first_stage [first_stages $flops $clock_of]
set chained {}
set chain_faults {}
set chain_lengths {}
for {set index 0} {$index < $scan_chains} {incr index} {
  set port [$block findBTerm "scan_in\[$index\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    lappend chain_faults "scan_in\[$index\] missing"
    continue
  }
  set net [$port getNet]
  set length 0
  set clocks {}
  set last ""
  while {1} {
    set next [lindex [chain_loads $net] 0]
    if {[llength $next] > 1} {
      lappend chain_faults "chain $index forks at [$net getName]"
      break
    }
    if {![llength $next]} break
    set last [lindex $next 0]
    if {[dict exists $chained [$last getName]]} {
      lappend chain_faults "chain $index meets [$last getName] twice"
      break
    }
    dict set chained [$last getName] $index
    dict set clocks [dict get $clock_of [$last getName]] 1
    incr length
    set net [iterm_net $last QN]
  }
  lappend chain_lengths $length
  set wanted [expr {$index == $scan_chains - 1 ? "fab_clk" : "core_clk"}]
  if {[dict keys $clocks] ne [list $wanted]} {
    lappend chain_faults "chain $index clocked by [join [dict keys $clocks] { and }], not $wanted alone"
  }
  if {$last ne "" && [dict exists $first_stage [$last getName]]} {
    lappend chain_faults "chain $index ends on the synchronizer first stage [$last getName]"
  }
  set reaches_port [expr {$last ne "" && "scan_out\[$index\]" in [lindex [chain_loads [iterm_net $last QN]] 1]}]
  if {!$reaches_port} {
    lappend chain_faults "chain $index does not reach scan_out\[$index\]"
  }
}
set unchained [expr {[llength $flops] - [dict size $chained]}]
result scan_chains [expr {![llength $chain_faults] && $unchained == 0}] \
  [expr {[llength $chain_faults] ? "[llength $chain_faults] faults, first: [lindex $chain_faults 0]" : \
    "$scan_chains chains of [tcl::mathfunc::min {*}$chain_lengths] to [tcl::mathfunc::max {*}$chain_lengths] flops, $unchained scan flops outside them"}]
result chain_clocks [expr {![llength [lsearch -all -glob $chain_faults "*clocked*"]]}] \
  "chains 0 to [expr {$scan_chains - 2}] on core_clk alone, chain [expr {$scan_chains - 1}] on fab_clk alone"

if {$failures} {
  puts "check_floorplan: $failures checks failed on $placed_file"
  exit 1
}
puts "check_floorplan: every check passed on $placed_file"
