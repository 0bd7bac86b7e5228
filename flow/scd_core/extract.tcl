source flow/common/wire_rc.tcl
set build $::env(CORE_BUILD)
read_db $build/$::env(CORE_INPUT).odb
scd::set_via_resistance

# The kit's extraction rules and cut resistances for the corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(CORE_EXTRACT_RULES)
write_spef $::env(CORE_SPEF)
