# scan loads of a net through buffers and inverters: SI pins and scan_out ports, each with its inversions
proc scan_loads {net} {
  set loads {}
  set frontier [list [list $net 0]]
  set seen {}
  while {[llength $frontier]} {
    set frontier [lassign $frontier entry]
    lassign $entry net inversions
    if {$net eq "NULL" || [dict exists $seen $net]} continue
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[string match "scan_out*" [$bterm getName]]} {
        lappend loads [list port [$bterm getName] $inversions]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SI" && [flop_master [$inst getMaster]]} {
        lappend loads [list flop $inst $inversions]
      } elseif {[regexp {^(BUF|HB)} $master]} {
        lappend frontier [list [iterm_net $inst Y] $inversions]
      } elseif {[regexp {^INV} $master]} {
        lappend frontier [list [iterm_net $inst Y] [expr {$inversions + 1}]]
      }
    }
  }
  return $loads
}
