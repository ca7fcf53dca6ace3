# clock tree
# The platform's clock wire estimate (51 ohm/um) is for thin layers, and the tree runs
# on M5 and above.
set clock_layer M5
set clock_buffer BUFx12_ASAP7_75t_$primary_suffix
set cts_setup_margin 10
set hold_margin 15

# The clock tree stage repairs hold to zero only. Its placement estimates put the routed registers'
# clock arrivals tens of ps off, and a margin there left input port paths with twice the margin once
# routed. Global route adds the margin on its routes' parasitics (run 022).
set cts_hold_margin 0

# After global route, hold repair stops after this many moves, and the endpoints left within
# the margin get a delay cell in front of the pin where setup keeps this much room.
set hold_iterations 300
set hold_setup_room 60
set hold_mend_cell HB1xp67_ASAP7_75t_$primary_suffix

# Clock gates are cloned so that each copy drives at most this many flops, within a box of
# this side in um, which an ICGx4 drives within the 60 ps clock slew limit at the typical corner.
set gate_flop_limit 16
set gate_span 12
set gate_master ICGx4_ASAP7_75t_$primary_suffix
set corner_libraries {slow SS fast FF}

# A tree buffer whose wire to a load would run this far in um over macros moves to that side.
set macro_crossing_span 20

# routing
# Global route reserves this share of each layer's tracks; the platform's figure is 0.25
# on every layer.
set routing_adjustments {M2 0.25 M3 0.25 M4 0.25 M5 0.25 M6 0.25 M7 0.25}
set droute_end_iteration 64

# Fill cells hold no metal but the rails, and each threshold voltage needs its own beside
# its cells. The decap cells are left out, because cells added after routing can break
# spacing to the wires.
set fill_cells {}
foreach vt $vt_list {
  lappend fill_cells FILLER_ASAP7_75t_[cell_suffix $vt] FILLERxp5_ASAP7_75t_[cell_suffix $vt]
}
