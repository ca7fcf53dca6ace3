source [file dirname [info script]]/common.tcl

foreach lef [lef_files] {
  read_lef $lef
}
read_libraries SS
read_verilog $build/synth.v
link_design $design_top

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set report [open $build/reports/floorplan.txt w]

proc note {text} {
  puts $text
  puts $::report $text
}

proc master_area {master} {
  return [expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}]
}

foreach master_name $macro_masters {
  if {[$db findMaster $master_name] eq "NULL"} {
    error "floorplan: no LEF for $master_name"
  }
}
if {[$db findMaster $withdrawn_macro] ne "NULL"} {
  error "floorplan: $withdrawn_macro was withdrawn from the memory release"
}

# cell and macro area, with every flop counted as its scan twin
set cell_area 0.0
set macro_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    continue
  }
  set name [$master getName]
  if {[regexp {^DFFHQNx(\d+)_ASAP7_75t_(\w+)$} $name -> size flavour]} {
    set master [$db findMaster SDFHx${size}_ASAP7_75t_$flavour]
    incr flop_count
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
}

# core: the outline frozen at RTL freeze, 2:1 with long edges north and south, on the
# 2.16 um row grid. The floorplan document gives its derivation.
set site_width 0.054
set grid_y 2.16
set core_width 285.12
set core_height 142.56
set nominal_width 276.0
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
set core_x0 $core_margin
set core_y0 $core_margin
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]

note [format "floorplan: cells %.1f um2 (%d flops as scan flops), macros %.1f um2" $cell_area $flop_count $macro_area]
note [format "floorplan: core %.3f x %.3f um, die %.3f x %.3f um, utilization %.1f%% (target %.0f%%)" \
  $core_width $core_height $die_width $die_height [expr {100 * $utilization}] [expr {100 * $target_utilization}]]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform/openRoad/make_tracks.tcl

# macros
# Positions follow the architecture's 276 um core, shifted with the east edge, so that
# any extra width goes to the ingress logic on the west.
set shift [expr {$core_width - $nominal_width}]

proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

proc width_of {master_name} {
  set master [$::db findMaster $master_name]
  return [expr {double([$master getWidth]) / $::dbu}]
}

proc height_of {master_name} {
  set master [$::db findMaster $master_name]
  return [expr {double([$master getHeight]) / $::dbu}]
}

# x and y from the core's lower left; y on the 2.16 um grid that both the rows and
# the M4 pin tracks share
proc place_ram {inst x y orientation} {
  set x [expr {$::core_x0 + [snap [expr {$x + $::shift}] $::site_width]}]
  set y [expr {$::core_y0 + ceil($y / $::grid_y - 1e-6) * $::grid_y}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  note [format "  %-44s %-18s %-3s x %8.3f to %8.3f  y %7.3f to %7.3f" [$inst getName] \
    [[$inst getMaster] getName] $orientation $x [expr {$x + [width_of [[$inst getMaster] getName]]}] \
    $y [expr {$y + [height_of [[$inst getMaster] getName]]}]]
}

set table_rams [instances_of fakeram_256x128]
set member_rams [instances_of fakeram7_256x34]
set payload_rams [instances_of fakeram7_256x256]
set wqe_rams [instances_of fakeram7_128x64]
if {[llength $table_rams] != 2 || [llength $member_rams] != 8 || [llength $payload_rams] != 2 || [llength $wqe_rams] != 1} {
  error "floorplan: expected 2, 8, 2 and 1 macros, found [llength $table_rams], [llength $member_rams], [llength $payload_rams] and [llength $wqe_rams]"
}
note "floorplan: macros, west to east"

# cuckoo pair: way 0 mirrored, pins east, facing way 1 across the compare channel
set table_width [width_of fakeram_256x128]
set compare_channel 12.0
set table_x 45.0
place_ram [lindex $table_rams 0] $table_x 0 MY
place_ram [lindex $table_rams 1] [expr {$table_x + $table_width + $compare_channel}] 0 R0

# member list: two rows of four banks, each pair facing one of two channels
set member_width [width_of fakeram7_256x34]
set member_height [height_of fakeram7_256x34]
set member_x 95.0
set member_span 60.0
set member_channel [expr {($member_span - 4 * $member_width) / 2}]
set member_columns [list \
  [list $member_x MY] \
  [list [expr {$member_x + $member_width + $member_channel}] R0] \
  [list [expr {$member_x + 2 * $member_width + $member_channel}] MY] \
  [list [expr {$member_x + 3 * $member_width + 2 * $member_channel}] R0]]
foreach inst $member_rams bank {0 1 2 3 4 5 6 7} {
  lassign [lindex $member_columns [expr {$bank % 4}]] x orientation
  place_ram $inst $x [expr {$bank < 4 ? 0 : $member_height}] $orientation
}

# payload pair back to back: bank 0 pins west, bank 1 mirrored with pins east
set payload_width [width_of fakeram7_256x256]
set payload_span 110.0
set payload_x [expr {155.0 + ($payload_span - 2 * $payload_width) / 2}]
place_ram [lindex $payload_rams 0] $payload_x 0 R0
place_ram [lindex $payload_rams 1] [expr {$payload_x + $payload_width}] 0 MY

# WQE RAM in the north band over the payload pair's east channel, pins east
set wqe_x [expr {$payload_x + 2 * $payload_width}]
set wqe_y [expr {$core_height - [height_of fakeram7_128x64]}]
place_ram [lindex $wqe_rams 0] $wqe_x $wqe_y MY

foreach inst [concat $table_rams $member_rams $payload_rams $wqe_rams] {
  $inst setPlacementStatus FIRM
}

# halos, and no rows in the slivers between groups
set minimum_row 5.0
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $minimum_row

# channels: each group faces its pins into one, and the mouth of each is kept free of
# logic, so that the wires that turn north there find tracks
set row_top [expr {$core_y0 + [height_of fakeram7_256x256]}]
proc inst_x0 {inst} { return [expr {double([[$inst getBBox] xMin]) / $::dbu}] }
proc inst_x1 {inst} { return [expr {double([[$inst getBBox] xMax]) / $::dbu}] }
set channels [list \
  compare [inst_x1 [lindex $table_rams 0]] [inst_x0 [lindex $table_rams 1]] \
  member_west [inst_x1 [lindex $member_rams 0]] [inst_x0 [lindex $member_rams 1]] \
  member_east [inst_x1 [lindex $member_rams 2]] [inst_x0 [lindex $member_rams 3]] \
  payload_west [inst_x1 [lindex $member_rams 3]] [inst_x0 [lindex $payload_rams 0]] \
  payload_east [inst_x1 [lindex $payload_rams 1]] $core_x1]
set mouth_depth 6.0
set mouth_height 2.0
foreach {name x0 x1} $channels {
  set x0 [expr {$x0 + $macro_halo}]
  set x1 [expr {min($x1 - $macro_halo, [inst_x0 [lindex $wqe_rams 0]] + 20.0)}]
  create_blockage -soft -region [list $x0 [expr {$row_top - $mouth_depth}] $x1 [expr {$row_top + $mouth_height}]]
  note [format "floorplan: channel %-13s %6.2f um wide, soft blockage at its mouth" $name [expr {$x1 - $x0}]]
}

# pins
# The west and east edges take M4 pins in bus order from south to north. The feedthrough
# pins stand over the payload pair, bit i at the same x on the north and south edges,
# even bits on M5 and odd bits on M7, clear of the M5 supply straps.
proc port_list {patterns} {
  set names {}
  foreach pattern $patterns {
    set matched {}
    foreach bterm [$::block getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        set numbers [regexp -all -inline {\d+} [$bterm getName]]
        lappend matched [list [expr {[llength $numbers] ? [lindex $numbers end] : 0}] [$bterm getName]]
      }
    }
    if {![llength $matched]} {
      error "floorplan: no port matches $pattern"
    }
    foreach entry [lsort -integer -index 0 $matched] {
      lappend names [lindex $entry 1]
    }
  }
  return $names
}

proc edge_tracks {layer length} {
  set pitch [expr {double([[[$::db getTech] findLayer $layer] getPitch]) / $::dbu}]
  return [expr {int($length / $pitch)}]
}

proc place_side_pins {names edge layer y0 y1} {
  set count [llength $names]
  set pitch [expr {double([[[$::db getTech] findLayer $layer] getPitch]) / $::dbu}]
  set step [expr {($y1 - $y0) / $count}]
  if {$step < 2 * $pitch} {
    error "floorplan: $count pins on the $edge edge need [expr {2 * $count}] $layer tracks, [edge_tracks $layer [expr {$y1 - $y0}]] available"
  }
  set x [expr {$edge eq "west" ? $::pin_length / 2 : $::die_width - $::pin_length / 2}]
  set index 0
  foreach name $names {
    set y [expr {0.012 + [snap [expr {$y0 + ($index + 0.5) * $step - 0.012}] $pitch]}]
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $::pin_length 0.024] -force_to_die_boundary
    incr index
  }
  note [format "floorplan: %-5s edge %3d pins on %s, one in %.1f tracks" $edge $count $layer [expr {$step / $pitch}]]
}

set corner_keepout 3.0
set pin_length 0.5
set west_pins [port_list {scan_en scan_in* scan_out* core_rst_n core_clk s_axis_tready s_axis_tvalid s_axis_tlast s_axis_tuser s_axis_tkeep* s_axis_tdata*}]
set east_pins [port_list {m_axis_tdata* m_axis_tkeep* m_axis_tlast m_axis_tuser* m_axis_tvalid m_axis_tready fab_rst_n fab_clk wqe_req_ready wqe_req_valid wqe_req_data*}]
set scan_pins [port_list {scan_en}]
foreach index {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15} {
  lappend scan_pins "scan_in\[$index\]" "scan_out\[$index\]"
}
set west_pins [concat $scan_pins [lrange $west_pins 33 end]]
set edge_y0 [expr {$core_y0 + $corner_keepout}]
set edge_y1 [expr {$core_y1 - $corner_keepout}]
place_side_pins $west_pins west M4 $edge_y0 $edge_y1
place_side_pins $east_pins east M4 $edge_y0 $edge_y1

# feedthrough over the payload pair
set feedthrough_x0 [inst_x0 [lindex $payload_rams 0]]
set feedthrough_x1 [inst_x1 [lindex $payload_rams 1]]
set feedthrough_bits [concat [port_list {ft_in_data*}] [port_list {ft_in_side*}]]
set feedthrough_count [llength $feedthrough_bits]
set m5_pitch 0.048
set m7_pitch 0.064

# the M5 straps of the power grid, as flow/pdn.tcl lays them
proc on_strap {x} {
  set period $::m5_strap_pitch
  set first [expr {$::core_x0 + $::m5_strap_offset}]
  set pair [expr {2 * $::m5_strap_width + $::m5_strap_spacing}]
  set clearance [expr {$::m5_strap_spacing + 0.024}]
  set phase [expr {fmod($x - $first + $clearance + 10 * $period, $period)}]
  return [expr {$phase < $pair + 2 * $clearance}]
}

set order_file [open $build/feedthrough_pins.txt w]
puts $order_file "# bit layer x_um"
set feedthrough_margin 0.2
set step [expr {($feedthrough_x1 - $feedthrough_x0 - 2 * $feedthrough_margin) / $feedthrough_count}]
set last(M5) -1.0
set last(M7) -1.0
set index 0
foreach name $feedthrough_bits {
  set layer [expr {$index % 2 ? "M7" : "M5"}]
  set pitch [expr {$layer eq "M5" ? $m5_pitch : $m7_pitch}]
  set offset [expr {$layer eq "M5" ? 0.012 : 0.016}]
  set x [expr {$offset + round(($feedthrough_x0 + $feedthrough_margin + ($index + 0.5) * $step - $offset) / $pitch) * $pitch}]
  while {$x < $last($layer) + 2 * $pitch || ($layer eq "M5" && [on_strap $x])} {
    set x [expr {$x + $pitch}]
  }
  if {$x > $feedthrough_x1} {
    error "floorplan: feedthrough bit $name does not fit over the payload pair"
  }
  set last($layer) $x
  set width [expr {$layer eq "M5" ? 0.024 : 0.032}]
  regsub {^ft_in_} $name {} bit
  place_pin -pin_name $name -layer $layer -location [list $x [expr {$die_height - $pin_length / 2}]] \
    -pin_size [list $width $pin_length] -force_to_die_boundary
  place_pin -pin_name ft_out_$bit -layer $layer -location [list $x [expr {$pin_length / 2}]] \
    -pin_size [list $width $pin_length] -force_to_die_boundary
  puts $order_file [format "%-14s %s %8.3f" $bit $layer $x]
  incr index
}
close $order_file
note [format "floorplan: north and south edges %d feedthrough pins each over %.2f to %.2f um, one per %.3f um, M5 and M7" \
  $feedthrough_count [expr {$feedthrough_x0 + $feedthrough_margin}] [expr {$feedthrough_x1 - $feedthrough_margin}] $step]
note [format "floorplan: M5 and M7 offer %d and %d tracks there for %d pins each" \
  [edge_tracks M5 [expr {$feedthrough_x1 - $feedthrough_x0}]] [edge_tracks M7 [expr {$feedthrough_x1 - $feedthrough_x0}]] \
  [expr {$feedthrough_count / 2}]]

foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "floorplan: port [$bterm getName] has no place"
  }
}

close $report
save_stage floorplan
