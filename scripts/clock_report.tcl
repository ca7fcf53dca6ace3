# Insertion delay and skew of each clock at its registers and SRAMs, and the spread of the
# registers on port paths about their mean, at one corner, held to the clock plan's bounds.
# Run from the repository's root with FLOW_BUILD and CLOCK_CORNER (slow or fast) set;
# CLOCK_STAGE names another stage than final.

source flow/common.tcl
source flow/scan.tcl

set stage [expr {[info exists ::env(CLOCK_STAGE)] ? $::env(CLOCK_STAGE) : "final"}]
set corner $::env(CLOCK_CORNER)
set database $build/$stage.odb
if {![file exists $database]} {
  puts "FAIL  clocks         no database $database"
  exit 1
}

# the clock plan, in ps at the slow corner; the fast corner's tree is faster
set bounds {
  core_clk {insertion 550 skew 120}
  fab_clk {insertion 300 skew 60}
}
if {[info exists ::env(CLOCK_SKEW_LIMIT)]} {
  dict for {clock limits} $bounds {
    dict set bounds $clock skew $::env(CLOCK_SKEW_LIMIT)
  }
}

read_libraries [dict get $corner_libraries $corner]
read_db $database
set spef $build/$stage.spef
if {[file exists $spef]} {
  read_spef $spef
  set parasitics extracted
} else {
  set_parasitic_estimates
  set_wire_rc -clock -layer $clock_layer
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

# after the parasitics, for the port budgets' reference pins
set ::clock_tree_built 1
read_constraints func
set block [ord::get_db_block]

# registers on port paths, traced through logic from the ports other than clocks and resets
set port_registers {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL" || [$bterm getName] in {core_clk fab_clk}} continue
  set direction [expr {[$bterm getIoType] eq "INPUT" ? "forward" : "backward"}]
  foreach inst [register_cone $net $direction] {
    dict set port_registers [$inst getName] 1
  }
}

proc spread {values} {
  set ordered [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  return [list [lindex $ordered 0] $mean [lindex $ordered end]]
}

set failures 0
set report [open $build/reports/clocks_${stage}_$corner.txt w]
foreach clock [dict keys $bounds] {
  set registers {}
  set macros {}
  set ports {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[register_master $master]} {
      set pin CLK
    } elseif {[$master getName] in $macro_masters} {
      set pin clk
    } else {
      continue
    }
    set net [iterm_net $inst $pin]
    if {$net eq "NULL" || [clock_root $net] ne $clock} continue
    set arrival [get_property [sta::find_pin "[$inst getName]/$pin"] arrival_max_rise]
    if {$pin eq "clk"} {
      lappend macros $arrival
    } else {
      lappend registers $arrival
    }
    if {[dict exists $port_registers [$inst getName]]} {
      lappend ports $arrival
    }
  }
  if {![llength $registers]} {
    puts "FAIL  clocks         $clock reaches no register"
    incr failures
    continue
  }
  lassign [spread $registers] low mean high
  set skew [expr {$high - $low}]
  set line [format "%s %s: %d registers, insertion %.0f to %.0f ps, mean %.0f ps, skew %.0f ps" \
    $clock $corner [llength $registers] $low $high $mean $skew]
  if {[llength $macros]} {
    lassign [spread $macros] macro_low macro_mean macro_high
    append line [format ", %d SRAMs %.0f to %.0f ps" [llength $macros] $macro_low $macro_high]
  }
  if {[llength $ports]} {
    lassign [spread $ports] port_low port_mean port_high
    append line [format ", %d port registers %+.0f to %+.0f ps about their mean %.0f ps" [llength $ports] \
      [expr {$port_low - $port_mean}] [expr {$port_high - $port_mean}] $port_mean]
  }
  puts $report "$line ($parasitics)"

  set limits [dict get $bounds $clock]
  set ok [expr {$low > 0 && $high <= [dict get $limits insertion] && $skew <= [dict get $limits skew]}]
  puts [format "%-5s %-14s %s" [expr {$ok ? "pass" : "FAIL"}] clocks $line]
  if {!$ok} {
    incr failures
  }
}
close $report
exit [expr {$failures ? 1 : 0}]
