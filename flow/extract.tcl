# Extracted parasitics of a routed database, in a session of its own: extraction drops the
# router's patches from the database in memory, so a stage that writes its database afterwards
# reads the parasitics from here. DATABASE names the database and SPEF the file written.
source flow/settings/platform.tcl
read_db $::env(DATABASE)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(SPEF)
