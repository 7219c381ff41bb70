# Parasitics of a routed database, in a session of their own: extraction drops the router's patches
# from the database in memory, so a stage that goes on to write its database must not extract itself.
# Arguments by environment: LEVEL, STAGE (the database) and SPEF (the output).
source flow/libraries.tcl
set level $::env(LEVEL)
read_db build/$level/$::env(STAGE).odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(SPEF)
