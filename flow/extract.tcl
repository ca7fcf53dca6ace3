source [file dirname [info script]]/common.tcl

# Extraction in a session of its own: parasitics that extract_parasitics annotates beside two
# loaded corners read 880 ps worse at the slow corner than the same SPEF read per corner.
set stage $::env(EXTRACT_STAGE)
read_db $build/$stage.odb
define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
file delete $build/$stage.spef
write_spef $build/$stage.spef
if {![file exists $build/$stage.spef]} {
  error "extract: no SPEF written for $stage"
}
