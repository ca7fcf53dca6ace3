source [file dirname [info script]]/common.tcl

read_db $build/floorplan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid: M1 and M2 rails, M5 straps that also cross the macros, and an M8 and M9
# mesh whose M9 straps are the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing \
  -pitch $m5_strap_pitch -offset $m5_strap_offset

# M8 carries no signals, so its straps stand every 2.7 um to shorten the resistive M5 runs
# between via stacks. They are kept 0.4 um wide, because each stack's M6 landing is as tall
# as the M8 strap and blocks M6 tracks.
add_pdn_stripe -grid core -layer M8 -width 0.4 -spacing 0.4 -pitch 2.7 -offset 2.7
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 5.4
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# pdngen's default via arrays above M6 break the cut spacing rules
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.114 0.114}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# macros: their M4 supply pins meet the M5 straps above them
set payload_masters {fakeram7_256x256}
define_pdn_grid -name payload_macros -macro -cells $payload_masters -voltage_domains CORE \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid payload_macros -layers {M4 M5}

# The narrower macros draw their whole current through one or two core straps each, so
# they get M5 straps of their own every 2.7 um. The payload pair keeps the core straps,
# since the feedthrough runs over it on M5.
set narrow_masters [lsearch -all -inline -not -exact $macro_masters $payload_masters]
define_pdn_grid -name narrow_macros -macro -cells $narrow_masters -voltage_domains CORE \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid narrow_macros -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing \
  -pitch 2.7 -offset 1.2
add_pdn_connect -grid narrow_macros -layers {M4 M5}
add_pdn_connect -grid narrow_macros -layers {M5 M8} -cut_pitch {0.114 0.114}

pdngen

# every supply pin reaches the grid
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# the feedthrough's M5 pins must stand clear of the M5 straps, or their wires jog
set straps {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      if {[[$box getTechLayer] getName] eq "M5" && [$box getDY] > [$box getDX]} {
        lappend straps [list [$box xMin] [$box xMax]]
      }
    }
  }
}
set clearance [expr {round(0.024 * $dbu)}]
set blocked 0
foreach bterm [$block getBTerms] {
  if {![string match ft_* [$bterm getName]]} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] ne "M5"} continue
      foreach strap $straps {
        if {[$box xMax] + $clearance > [lindex $strap 0] && [$box xMin] - $clearance < [lindex $strap 1]} {
          puts "pdn: [$bterm getName] lies on an M5 strap"
          incr blocked
        }
      }
    }
  }
}
if {$blocked} {
  error "pdn: $blocked feedthrough pins lie on M5 straps"
}
puts "pdn: [llength $straps] M5 strap segments, no feedthrough pin on one"

save_stage pdn
