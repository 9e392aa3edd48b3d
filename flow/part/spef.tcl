# =============================================================================
# spef.tcl  Partition parasitics of one corner, for hand-off
# =============================================================================

source flow/part/settings.tcl

# The platform's extraction rules hold one model, so every corner takes it
# and the three files carry the same parasitics under their own names.
set corner   $::env(SPEF_CORNER)
set model_of {slow 0 typical 0 fast 0}
if {![dict exists $model_of $corner]} {
    error "spef: corner '$corner' is none of [dict keys $model_of]"
}

read_db $build/finish.odb
define_process_corner -ext_model_index [dict get $model_of $corner] $corner
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/${design}_$corner.spef
puts "spef: $build/${design}_$corner.spef from finish with model [dict get $model_of $corner]"
