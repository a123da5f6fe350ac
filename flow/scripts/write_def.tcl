# writes the DEF of a saved stage, for a picture of a level that has no GDS yet
source [file join [file dirname [info script]] .. lib flow.tcl]
open_block $::env(BLOCK)
read_libraries
read_db [file join $build_dir $::env(STAGE).odb]
write_def [file join $build_dir $::env(STAGE).def]
