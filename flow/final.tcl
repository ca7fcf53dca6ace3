source [file dirname [info script]]/common.tcl

read_db $build/eco.odb
set block [ord::get_db_block]
global_connect
save_stage final

write_def $build/final.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $build/final.v

# The kit has one set of extraction rules, so one SPEF serves the slow and the fast corner.
define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
file delete $build/final.spef
write_spef $build/final.spef
if {![file exists $build/final.spef]} {
  error "final: extraction wrote no SPEF"
}
puts [vt_summary final $block]
