# Router's own extraction of the final layout

source flow/settings.tcl
read_db $build_dir/11_final.odb

# extract with the router's engine
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(CASE_SPEF)
puts "router_extraction: wrote $::env(CASE_SPEF)"
