source [file dirname [info script]]/settings.tcl
set_thread_count $threads
file mkdir $build/reports

proc read_libraries {corner} {
  global platform
  source $platform/liberty_suppressions.tcl
  foreach file [liberty_files $corner] {
    read_liberty $file
  }
}

proc read_constraints {mode} {
  set ::env(SIGNOFF_MODE) $mode
  read_sdc constraints/$mode.sdc
  read_sdc constraints/interface.sdc
}

proc set_parasitic_estimates {} {
  global platform
  source $platform/setRC.tcl
}

proc save_stage {stage} {
  global build
  write_db $build/$stage.odb.tmp
  file rename -force $build/$stage.odb.tmp $build/$stage.odb
}

# instances of one master, ordered by the last number in their names
proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      set numbers [concat 0 [regexp -all -inline {\d+} [$inst getName]]]
      lappend found [list [lindex $numbers end] [$inst getName] $inst]
    }
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 $found] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

# cells, taps and macros over the core
proc placed_utilization {block} {
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  set core [$block getCoreArea]
  return [expr {$area / (double([$core dx]) * [$core dy])}]
}

# logic cells by threshold voltage: taps, fill, decap and macros are not counted
proc vt_census {block} {
  set counts {LVT 0 RVT 0 SLVT 0}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} continue
    if {![regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> suffix]} {
      error "vt_census: [$master getName] has no threshold voltage suffix"
    }
    dict incr counts [dict get {L LVT R RVT SL SLVT} $suffix]
  }
  return $counts
}

proc vt_summary {stage block} {
  set counts [vt_census $block]
  set total [tcl::mathop::+ {*}[dict values $counts]]
  set share [expr {$total ? double([dict get $counts SLVT]) / $total : 0.0}]
  return [format "%s: %d logic cells, LVT %d, RVT %d, SLVT %d, SLVT share %.1f%% (limit %.0f%%)" \
    $stage $total [dict get $counts LVT] [dict get $counts RVT] [dict get $counts SLVT] \
    [expr {100 * $share}] [expr {100 * $::slvt_limit}]]
}

proc repair_only_cells {} {
  return "*_ASAP7_75t_[cell_suffix $::repair_only_vt]"
}

# slow and fast views in one session, for repair only; reports take one corner a session
proc read_repair_corners {} {
  global platform
  define_corners {*}[dict keys $::corner_libraries]
  source $platform/liberty_suppressions.tcl
  dict for {corner tag} $::corner_libraries {
    foreach file [liberty_files $tag] {
      read_liberty -corner $corner $file
    }
  }
}

proc slack_ps {seconds} {
  return [sta::time_sta_ui $seconds]
}

# overflow of the last congestion table in a global route log
proc global_route_overflow {log} {
  set handle [open $log r]
  set overflow ""
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^Total\s+\d+\s+\d+\s+[-0-9.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $line -> total]} {
      set overflow $total
    }
  }
  close $handle
  if {$overflow eq ""} {
    error "no congestion table in $log"
  }
  return $overflow
}

# markers in a detailed route report, one "violation type" line each
proc drc_count {report} {
  if {![file exists $report]} {
    error "no detailed route report $report"
  }
  set handle [open $report r]
  set count [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
  return $count
}

# Hold repair can stall on a few endpoints, repeating one move without gain. Those left within
# the margin get a delay cell in front of the pin, one a round, where setup has room for it.
proc mend_hold {margin_ps setup_room_ps cell rounds report} {
  set handle [open $report w]
  puts $handle "# round endpoint hold_slack_ps setup_slack_ps action"
  set inserted 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set endpoints {}
    foreach end [find_timing_paths -path_delay min -slack_max $margin_ps -group_path_count 100000 -endpoint_path_count 1] {
      lappend endpoints [list [get_full_name [get_property $end endpoint]] [get_property $end slack]]
    }
    if {![llength $endpoints]} break

    # the path ends go stale once a cell is inserted, so pins are found again by name
    set count 0
    foreach endpoint $endpoints {
      lassign $endpoint name hold
      set pin [get_pins $name]
      set setup [get_property $pin slack_max]
      if {$setup < $setup_room_ps} {
        puts $handle [format "%d %s %.1f %.1f left, no setup room" $round $name $hold $setup]
        continue
      }
      insert_buffer -buffer_cell $cell -load_pins [list $pin] \
        -buffer_name hold_mend_${round}_$count -net_name hold_mend_net_${round}_$count
      puts $handle [format "%d %s %.1f %.1f delay cell" $round $name $hold $setup]
      incr count
    }
    incr inserted $count
    if {!$count} break
  }
  close $handle
  return $inserted
}
