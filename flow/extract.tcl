# Parasitics of a routed database (FLOW_EXTRACT_DB) into FLOW_EXTRACT_SPEF. Extraction drops the
# router's patches from the session, so it runs in a session of its own that saves nothing.
source flow/lib/stage.tcl
read_db $::env(FLOW_EXTRACT_DB)
read_timing_views slow
source $platform_dir/setRC.tcl
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(FLOW_EXTRACT_SPEF)
