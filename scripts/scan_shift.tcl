source flow/scan.tcl
source flow/chains.tcl

set database $::env(SCAN_ODB)
set out $::env(SCAN_OUT)
read_db $database
set block [ord::get_db_block]
write_verilog $out/netlist.v

set flop_count 0
foreach inst [$block getInsts] {
  if {[flop_master [$inst getMaster]]} {
    incr flop_count
  }
}

# each chain from its scan_in, one flop at a time, to its scan_out, for the bench's chain table
set faults {}
set chains {}
set flop_list [open $out/chain_flops.txt w]
for {set index 0} {[$block findBTerm "scan_in\[$index\]"] ne "NULL"} {incr index} {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set flops {}
  set inversions 0
  set clocks {}
  set end ""
  while {[llength $flops] <= $flop_count} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      set at [expr {[llength $flops] ? "after [[lindex $flops end] getName]" : "at scan_in\[$index\]"}]
      lappend faults "chain $index has [llength $loads] scan loads $at"
      break
    }
    lassign [lindex $loads 0] kind load path_inversions
    incr inversions $path_inversions
    if {$kind eq "port"} {
      set end $load
      break
    }
    puts $flop_list "$index [llength $flops] [$load getName]"
    lappend flops $load
    dict set clocks [clock_root [iterm_net $load CLK]] 1
    incr inversions
    set net [iterm_net $load QN]
  }
  if {$end eq ""} {
    if {[llength $flops] > $flop_count} {
      lappend faults "chain $index runs through more flops than the design holds"
    }
    lappend chains [list $index "" 0 0 "" ""]
    continue
  }
  if {$end ne "scan_out\[$index\]"} {
    lappend faults "chain $index ends at $end"
  }
  if {![llength $flops] || [dict size $clocks] != 1} {
    lappend faults "chain $index has [llength $flops] flops on clocks {[dict keys $clocks]}"
  }
  lappend chains [list $index [lindex [dict keys $clocks] 0] [llength $flops] [expr {$inversions % 2}] \
    [[lindex $flops 0] getName] [[lindex $flops end] getName]]
}
close $flop_list

# the flow's chain report beside the database
set report [file dirname $database]/reports/scan_chains.txt
set reported {}
if {![file exists $report]} {
  lappend faults "no chain report $report"
} else {
  set handle [open $report]
  foreach line [split [read $handle] "\n"] {
    if {[string match "#*" $line] || [string trim $line] eq ""} continue
    set fields [regexp -all -inline {\S+} $line]
    if {[llength $fields] != 5 || ![string is integer [lindex $fields 0]]} {
      lappend faults "unparsed chain report line: $line"
      continue
    }
    dict set reported [scan [lindex $fields 0] %d] [join [lrange $fields 1 end]]
  }
  close $handle
}
set handle [open $out/chains.txt w]
foreach chain $chains {
  lassign $chain index clock length inverting first last
  puts $handle "$index $clock $length $inverting"
  if {$clock eq "" || ![file exists $report]} continue
  if {![dict exists $reported $index]} {
    lappend faults "chain $index is not in the chain report"
  } elseif {[dict get $reported $index] ne "$clock $length $first $last"} {
    lappend faults "chain $index traced as $clock $length $first $last, reported as [dict get $reported $index]"
  }
}
close $handle
if {[file exists $report] && [dict size $reported] != [llength $chains]} {
  lappend faults "[llength $chains] chains traced, [dict size $reported] reported"
}

set chained [tcl::mathop::+ {*}[lmap chain $chains {lindex $chain 2}]]
if {$chained != $flop_count} {
  lappend faults "[expr {$flop_count - $chained}] scan flops outside the chains"
}

foreach fault $faults {
  puts "trace: $fault"
}
puts "trace: [llength $chains] chains, $flop_count scan flops, faults [llength $faults], in $database"
exit [expr {[llength $faults] > 0}]
