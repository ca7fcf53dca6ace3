proc write_status {status} {
  set handle [open $::build/reports/eco_status.txt w]
  puts $handle $status
  close $handle
}

proc destroy_wires {nets} {
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}

# A signal net that joins two or more pins and has no wire is open in the layout. In run 015 a
# threshold round left 97 such nets, which only LVS found, so every ECO database is held to this.
proc require_wired_nets {block context} {
  set open {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} {
      lappend open [$net getName]
    }
  }
  if {[llength $open]} {
    error "$context: [llength $open] nets have no wire, among them [lrange $open 0 4]"
  }
}
