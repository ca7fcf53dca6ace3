source [file dirname [info script]]/common.tcl

# One corner a session: with both loaded, the fast view takes the slow clock-to-output.
set corner $::env(VIEW_CORNER)
read_libraries [dict get $corner_libraries $corner]
read_db $build/final.odb
set block [ord::get_db_block]

# The port drivers stay out of the views, since a top gives each pin its own driver and
# write_timing_model would count the clock port's driver into every arc.
set handle [open constraints/interface.sdc r]
set lines {}
foreach line [split [read $handle] "\n"] {
  if {![string match set_driving_cell* $line]} {
    lappend lines $line
  }
}
close $handle
set view_sdc $build/views_interface.sdc
set handle [open $view_sdc w]
puts $handle [join $lines "\n"]
close $handle

set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
read_sdc constraints/func.sdc
read_sdc $view_sdc
read_spef $build/final.spef

# the model adds the source latency itself
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${design_top}_$corner -cell_name $design_top $build/${design_top}_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build/$design_top.lef

  # feedthrough bits in order, with the layer and x of each pin on the final layout
  set dbu [$block getDbUnitsPerMicron]
  set bits {}
  foreach bterm [$block getBTerms] {
    if {![regexp {^ft_in_(\w+)\[(\d+)\]$} [$bterm getName] -> bus index]} continue
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    lappend bits [list $bus $index [[$box getTechLayer] getName] \
      [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]]
  }
  set handle [open $build/feedthrough_pins_final.txt w]
  puts $handle "# bit layer x_um, ft_in_ on the north edge and ft_out_ on the south edge at the same x"
  foreach bit [lsort -index 3 -real $bits] {
    lassign $bit bus index layer x
    puts $handle [format "%-14s %s %8.3f" "$bus\[$index\]" $layer $x]
  }
  close $handle
}
