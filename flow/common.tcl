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
