source [file join [file dirname [info script]] .. lib flow.tcl]
open_block $::env(BLOCK)
load_stage $::env(STAGE) 1

# parasitics of the routed database for the repair round, which must not extract itself
extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
write_spef [file join $build_dir $::env(STAGE).spef]
