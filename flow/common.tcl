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
