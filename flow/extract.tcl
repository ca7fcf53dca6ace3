source [file dirname [info script]]/common.tcl

# Extraction in a session of its own, so that the sessions that repair or report read the same
# SPEF once for each corner.
set stage $::env(EXTRACT_STAGE)
read_db $build/$stage.odb
define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
file delete $build/$stage.spef
write_spef $build/$stage.spef
if {![file exists $build/$stage.spef]} {
  error "extract: no SPEF written for $stage"
}
