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

# each net's pins, their cells and places, to find the nets that a repair touched
proc net_signatures {block} {
  set signatures {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]:[[$inst getMaster] getName]@[join [$inst getLocation] ,][$inst getOrient]"
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

# The cells, signal connections and nets of a database, to replay a repair's changes elsewhere.
proc netlist_state {block} {
  set insts {}
  set pins {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    dict set insts $name [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
      set net [$iterm getNet]
      dict set pins [list $name [[$iterm getMTerm] getName]] [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
  }
  set ports {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    dict set ports [$bterm getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  set nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set nets [$net getName] [$net getSigType]
  }
  return [dict create insts $insts pins $pins ports $ports nets $nets]
}

# The repair as plain database edits, from the state before it to the state after, written as a
# script of the eco_ commands below.
proc write_netlist_edits {before after path} {
  set handle [open $path w]
  dict for {name type} [dict get $after nets] {
    if {![dict exists $before nets $name]} {
      puts $handle [list eco_create_net $name $type]
    }
  }
  dict for {name place} [dict get $after insts] {
    if {![dict exists $before insts $name]} {
      puts $handle [list eco_create_inst $name {*}$place]
      continue
    }
    set old [dict get $before insts $name]
    if {[lindex $old 0] ne [lindex $place 0]} {
      puts $handle [list eco_swap_master $name [lindex $place 0]]
    }
    if {[lrange $old 1 end] ne [lrange $place 1 end]} {
      puts $handle [list eco_place_inst $name {*}[lrange $place 1 end]]
    }
  }
  dict for {pin net} [dict get $after pins] {
    if {![dict exists $before pins $pin] || [dict get $before pins $pin] ne $net} {
      puts $handle [list eco_connect {*}$pin $net]
    }
  }
  dict for {name net} [dict get $after ports] {
    if {[dict get $before ports $name] ne $net} {
      puts $handle [list eco_connect_port $name $net]
    }
  }
  dict for {name place} [dict get $before insts] {
    if {![dict exists $after insts $name]} {
      puts $handle [list eco_destroy_inst $name]
    }
  }
  dict for {name type} [dict get $before nets] {
    if {![dict exists $after nets $name]} {
      puts $handle [list eco_destroy_net $name]
    }
  }
  close $handle
}

proc eco_block {} {
  return [ord::get_db_block]
}

proc eco_find {kind name} {
  set object [[eco_block] find$kind $name]
  if {$object eq "NULL"} {
    error "eco: no [string tolower $kind] $name to edit"
  }
  return $object
}

proc eco_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "eco: no master $name"
  }
  return $master
}

proc eco_create_net {name type} {
  set net [odb::dbNet_create [eco_block] $name]
  $net setSigType $type
}

proc eco_create_inst {name master x y orient} {
  set inst [odb::dbInst_create [eco_block] [eco_master $master] $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc eco_swap_master {name master} {
  [eco_find Inst $name] swapMaster [eco_master $master]
}

proc eco_place_inst {name x y orient} {
  set inst [eco_find Inst $name]
  $inst setOrient $orient
  $inst setLocation $x $y
}

proc eco_connect {inst_name term_name net_name} {
  set iterm [[eco_find Inst $inst_name] findITerm $term_name]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  if {$net_name ne ""} {
    $iterm connect [eco_find Net $net_name]
  }
}

proc eco_connect_port {name net_name} {
  set bterm [eco_find BTerm $name]
  if {[$bterm getNet] ne "NULL"} {
    $bterm disconnect
  }
  if {$net_name ne ""} {
    $bterm connect [eco_find Net $net_name]
  }
}

proc eco_destroy_inst {name} {
  odb::dbInst_destroy [eco_find Inst $name]
}

proc eco_destroy_net {name} {
  odb::dbNet_destroy [eco_find Net $name]
}

# Nets are written in order of name, since a database lists a net made after a removal in another
# order than the session that made it, and the replay check compares the files.
proc write_signatures {block path} {
  set signatures [net_signatures $block]
  set handle [open $path w]
  foreach name [lsort [dict keys $signatures]] {
    puts $handle [list $name [dict get $signatures $name]]
  }
  close $handle
}
