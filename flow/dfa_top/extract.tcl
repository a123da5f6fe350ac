# Parasitics of a routed stage of the top with the cuts' resistance, for the routed round of the final
# stage (off; see eco.tcl), in a session of
# its own because extraction drops the router's patches from the database that a session saves.
source [file join [file dirname [info script]] .. lib flow.tcl]
open_block $::env(BLOCK)
load_stage $::env(STAGE) 1
source [file join $block_dir cuts.tcl]
set_cut_resistances
extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
write_spef [file join $build_dir $::env(STAGE).spef]
