# Parasitics of a routed database

source flow/settings.tcl
source flow/scripts/common.tcl

# Extract in a session of its own
# Extraction drops the router's patches from the database it reads, so the stage that uses the parasitics
# opens its database untouched and reads them from this file.
read_views
read_db $build_dir/$::env(EXTRACT_SOURCE).odb
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
puts "extract: wrote $::env(EXTRACT_SPEF)"
