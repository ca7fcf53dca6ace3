set design_top orthez_mcd
set build $::env(FLOW_BUILD)
set platform $build/platform
set threads [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 8}]

# libraries
# The first threshold voltage named gives the flops, ties and clock buffers. Synthesis
# maps to LVT and RVT only, and SLVT is left to setup repair, which takes it only on
# failing paths. The specification allows at most 32% of the cells in SLVT.
set vt_list {LVT RVT SLVT}
set synth_vt_list {LVT RVT}
set repair_only_vt SLVT
set slvt_limit 0.32
set macro_masters {fakeram_256x128 fakeram7_256x34 fakeram7_256x256 fakeram7_128x64}
set withdrawn_macro fakeram7_2048x39
set site asap7sc7p5t

proc vt_tag {vt} {
  return [string map {VT ""} $vt]
}

proc cell_suffix {vt} {
  return [dict get {LVT L RVT R SLVT SL} $vt]
}

# SS, TT or FF views of every flavour in use, then the macros' single typical view
proc liberty_files {corner {vts ""}} {
  global platform vt_list macro_masters
  if {$vts eq ""} {
    set vts $vt_list
  }
  set files {}
  foreach vt $vts {
    set tag [vt_tag $vt]
    foreach group {AO OA SIMPLE} {
      lappend files $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_211120.lib.gz
    }
    lappend files $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    lappend files $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  foreach master $macro_masters {
    lappend files $platform/lib/NLDM/$master.lib
  }
  return $files
}

proc lef_files {} {
  global platform vt_list macro_masters
  set files [list $platform/lef/asap7_tech_1x_201209.lef]
  foreach vt $vt_list {
    lappend files $platform/lef/asap7sc7p5t_28_[vt_tag $vt]_1x_220121a.lef
  }
  foreach master $macro_masters {
    lappend files $platform/lef/$master.lef
  }
  return $files
}

set primary_suffix [cell_suffix [lindex $vt_list 0]]
set tie_high "TIEHIx1_ASAP7_75t_$primary_suffix H"
set tie_low "TIELOx1_ASAP7_75t_$primary_suffix L"
set buffer_cell "BUFx2_ASAP7_75t_$primary_suffix A Y"
set tap_cell TAPCELL_ASAP7_75t_$primary_suffix

# synthesis
# DFFHQx4 has no scan twin, so flops must map to DFFHQN, whose twin is SDFH.
set clock_period_ps 909
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# floorplan
set target_utilization 0.53
set macro_halo 2.0
set core_margin 2.16

# power grid
# The M5 straps also decide where the feedthrough's M5 pins may stand.
set supply_pin_layer M9
set m5_strap_width 0.12
set m5_strap_spacing 0.072
set m5_strap_pitch 5.4
set m5_strap_offset 0.3

# placement and repair
set min_routing_layer M2
set max_routing_layer M7
set place_density 0.62
set scan_chains 16
set core_scan_chains 15
set tap_distance 25

# Setup repair at placement aims 20 ps past zero, for the wire that routing adds over the
# placement estimate.
set place_setup_margin 20

# The clock tree and routing settings stand in a file of their own, so that a change
# there reruns the flow from the clock tree and not from synthesis.
source [file dirname [info script]]/settings_route.tcl
