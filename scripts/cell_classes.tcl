set database [file normalize $::env(CLASSIFY_ODB)]
set build [file normalize $::env(FLOW_BUILD)]
set report $::env(CLASSIFY_REPORT)
file delete $report.txt $report.tsv

proc open_block {path} {
  if {![file exists $path]} {
    error "cell classes: no database $path"
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  return [[$db getChip] getBlock]
}

proc master_family {name} {
  regsub {x[0-9p]+f?_ASAP7_75t_(L|R|SL)$} $name {} family
  return $family
}

# instance names and master families of another database of the build
proc reference_families {path} {
  if {$path eq $::database} {
    set block $::block
  } else {
    set block [open_block $path]
  }
  set families {}
  foreach inst [$block getInsts] {
    dict set families [$inst getName] [master_family [[$inst getMaster] getName]]
  }
  if {$path ne $::database} {
    odb::dbDatabase_destroy [$block getDataBase]
  }
  return $families
}

set block [open_block $database]
set dbu [$block getDbUnitsPerMicron]

# Synthesized cells are known by name from the first database after synthesis. The scan swap
# and the repairs keep names when they change a master.
set synthesized [reference_families $build/floorplan.odb]

# Class, name pattern and master family of the cells that the flow's steps add. The tree builder
# buffers the root of each register tree apart from the gates and macros with clkbuf_regs, and its
# dummy loads are inverters, clock inverters or buffers with their outputs open. Repair_timing's
# clones copy whatever gate drives a path, so they take any master. Repair_tie_fanout names each tie
# that it adds after a load of the synthesized tie, with a number.
set added_cells {
  hold_buffer             {^hold\d+$}                        {^BUF$}
  global_route_delay_cell {^hold_mend_\d+_\d+$}              {^HB\d$}
  eco_delay_cell          {^hold_path_\d+_\d+$}              {^HB\d$}
  tree_buffer             {^clkbuf_(leaf_)?\d+_}             {^BUF$}
  register_tree_root      {^clkbuf_regs_\d+_}                {^BUF$}
  sram_clock_buffer       {^sram_clock_\d+$}                 {^BUF$}
  dummy_load              {^clkload\d+$}                     {^(INV|CKINVDC|BUF)$}
  gate_copy               {_clone\d+$}                       {^ICG$}
  port_buffer             {^(input|output)\d+$}              {^BUF$}
  scan_port_buffer        {^scan_(in|out)_buffer_\d+$}       {^BUF$}
  placement_buffer        {^place\d+$}                       {^BUF$}
  wire_buffer             {^wire\d+$}                        {^BUF$}
  load_slew_buffer        {^load_slew\d+$}                   {^BUF$}
  rebuffer                {^rebuffer\d+$}                    {^BUF$}
  split_buffer            {^split\d+$}                       {^BUF$}
  slew_split_buffer       {^slew_split_(grt|\d+)_\d+$}       {^BUF$}
  gate_clone              {^clone\d+$}                       {.}
  tie_copy                {_\d+$}                            {^TIE(HI|LO)$}
}

proc cell_class {inst} {
  set master [$inst getMaster]
  set master_name [$master getName]
  set family [master_family $master_name]
  set type [$master getType]
  set name [$inst getName]
  if {$type eq "BLOCK"} {
    return [expr {[string match fakeram* $master_name] ? "macro" : ""}]
  }
  if {$type eq "CORE_SPACER" && [regexp {^(FILLER|DECAP)} $master_name]} {
    return fill
  }
  if {$type eq "CORE_WELLTAP" && [string match TAPCELL* $master_name]} {
    return tap
  }
  if {[dict exists $::synthesized $name]} {
    return [expr {$family eq "ICG" ? "synthesized_clock_gate" : "synthesized_logic"}]
  }
  foreach {class pattern families} $::added_cells {
    if {[regexp $pattern $name] && [regexp $families $family]} {
      return $class
    }
  }
  return ""
}

# kinds of sink behind a net, through buffers and delay cells
proc is_flop {master} {
  return [regexp {^(SDFH|DFFHQN|DFFASRHQN|DFFLQN|DHL|DLL)} [$master getName]]
}

proc net_sinks {net} {
  global sinks_of
  set id [$net getId]
  if {[dict exists $sinks_of $id]} {
    return [dict get $sinks_of $id]
  }
  dict set sinks_of $id {}
  set kinds {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend kinds output_port
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[regexp {^(BUF|HB\d)$} [master_family [$master getName]]]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend kinds {*}[net_sinks $output]
      }
    } elseif {[is_flop $master]} {
      if {$pin eq "SI" && [string match SDFH* [$master getName]]} {
        lappend kinds scan_input
      } elseif {$pin eq "D"} {
        lappend kinds data_input
      } else {
        lappend kinds flop_control
      }
    } elseif {[$master isBlock]} {
      lappend kinds sram_input
    } elseif {[string match ICG* [$master getName]]} {
      lappend kinds clock_gate
    } else {
      lappend kinds logic
    }
  }
  set kinds [lsort -unique $kinds]
  dict set sinks_of $id $kinds
  return $kinds
}

proc endpoint {inst} {
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} {
    return none
  }
  set kinds [net_sinks $net]
  if {![llength $kinds]} {
    return none
  }
  return [expr {[llength $kinds] == 1 ? [lindex $kinds 0] : "mixed"}]
}

# classes
set sinks_of {}
set classes {}
set unknown {}
set hold_cells {}
set census 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE CORE_TIEHIGH CORE_TIELOW}} {
    incr census
  }
  set class [cell_class $inst]
  if {$class eq ""} {
    lappend unknown [format "%s %s" [$inst getName] [$master getName]]
    continue
  }
  lappend classes [list $inst $class]
  if {$class in {hold_buffer global_route_delay_cell eco_delay_cell}} {
    lappend hold_cells $inst
  }
}
if {[llength $unknown]} {
  puts "cell classes: [llength $unknown] cells of $database match no class"
  foreach line [lrange $unknown 0 19] {
    puts "  $line"
  }
  exit 1
}

# Each hold and delay cell is given the stage of the first database that holds its name and master
# family. A name that a later stage reused after its cell was deleted would take the earlier stage.
set stage_of {}
if {[llength $hold_cells]} {
  if {$database eq "$build/cts.odb"} {
    foreach inst $hold_cells {
      dict set stage_of $inst cts
    }
  } else {
    set at_cts [reference_families $build/cts.odb]
    set at_grt [reference_families $build/grt.odb]
    foreach inst $hold_cells {
      set name [$inst getName]
      set family [master_family [[$inst getMaster] getName]]
      if {[dict exists $at_cts $name] && [dict get $at_cts $name] eq $family} {
        dict set stage_of $inst cts
      } elseif {[dict exists $at_grt $name] && [dict get $at_grt $name] eq $family} {
        dict set stage_of $inst grt
      } else {
        dict set stage_of $inst later
      }
    }
  }
}

# counts, areas and details
proc count {key square_um} {
  global cells area
  dict incr cells $key
  dict set area $key [expr {([dict exists $area $key] ? [dict get $area $key] : 0.0) + $square_um}]
}

set physical {macro fill tap}
set cells {}
set area {}
set instances {}
foreach entry $classes {
  lassign $entry inst class
  set master [$inst getMaster]
  set square_um [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  count $class $square_um
  count all $square_um
  if {$class ni $physical} {
    count logic $square_um
  }
  set detail -
  if {[dict exists $stage_of $inst]} {
    set stage [dict get $stage_of $inst]
    set kind [endpoint $inst]
    set detail "$stage $kind"
    count [list $class $stage $kind] $square_um
    count hold $square_um
    count [list stage $stage] $square_um
    count [list endpoint $kind] $square_um
  } elseif {$class eq "tree_buffer" && [string match *_far [$inst getName]]} {
    set detail copy_beyond_macros
  }
  lappend instances [format "%s\t%s\t%s" [string map {\\ {}} [$inst getName]] $class $detail]
}

proc row {label key} {
  global cells area
  set number [expr {[dict exists $cells $key] ? [dict get $cells $key] : 0}]
  set square_um [expr {[dict exists $area $key] ? [dict get $area $key] : 0.0}]
  return [format "%-48s %8d %12.2f" $label $number $square_um]
}

# table
set order {
  synthesized_logic tie_copy synthesized_clock_gate gate_copy tree_buffer register_tree_root sram_clock_buffer
  dummy_load hold_buffer global_route_delay_cell eco_delay_cell port_buffer scan_port_buffer placement_buffer
  wire_buffer load_slew_buffer rebuffer split_buffer slew_split_buffer gate_clone
}
set lines [list "cell classes of $database" "" [format "%-48s %8s %12s" class cells area_um2]]
foreach class $order {
  lappend lines [row $class $class]
  foreach key [lsort [dict keys $cells]] {
    if {[llength $key] == 3 && [lindex $key 0] eq $class} {
      lappend lines [row "  [lindex $key 1] [lindex $key 2]" $key]
    }
  }
}
lappend lines ""

lappend lines [row "hold and delay cells" hold]
foreach {stage label} {cts "at cts" grt "at grt" later "after grt"} {
  lappend lines [row "  added $label" [list stage $stage]]
}
foreach kind {scan_input data_input flop_control sram_input output_port clock_gate logic mixed none} {
  lappend lines [row "  ending at $kind" [list endpoint $kind]]
}
lappend lines ""

lappend lines [row "logic cells" logic]
foreach class $physical {
  lappend lines [row $class $class]
}
lappend lines [row "all instances" all]
lappend lines [format "%-48s %8d" "logic cells by master type" $census]

# OpenROAD's stdout garbles a single write of more than 4 kB, so the table goes out a line at a time.
foreach line $lines {
  puts $line
}
set logic [expr {[dict exists $cells logic] ? [dict get $cells logic] : 0}]
if {$logic != $census} {
  puts "cell classes: $logic logic cells by class but $census by master type"
  exit 1
}

set handle [open $report.txt w]
puts $handle [join $lines "\n"]
close $handle
set handle [open $report.tsv w]
puts $handle [join $instances "\n"]
close $handle
