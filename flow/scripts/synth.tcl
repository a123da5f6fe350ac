yosys -import

set block $::env(BLOCK)
source [file join [file dirname [info script]] .. lib asap7.tcl]
source [file join [file dirname [info script]] .. $block setup.tcl]
file mkdir [file join $build_dir reports]

set mapping_libs [cell_libs slow $main_vt]
# the reset synchronizers keep their asynchronous-reset flops, which no other register uses
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}
set liberty_args {}
foreach lib $mapping_libs {
  lappend liberty_args -liberty $lib
}

# cells and macros as black boxes
foreach lib $mapping_libs {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}
# a hardened block without timing views yet stands as the ports of its RTL
foreach macro $macros {
  if {[file exists [macro_lib $macro]]} {
    read_liberty -overwrite -setattr liberty_cell -lib [macro_lib $macro]
  } elseif {[info exists block_rtl($macro)]} {
    read_verilog -sv -lib $block_rtl($macro)
  } else {
    error "no Liberty for $macro: [macro_lib $macro]"
  }
}

read_slang --top $design --compat=vcs --ignore-assertions --keep-hierarchy {*}$rtl_files
setattr -unset init
hierarchy -check -top $design

synth -top $design -booth -run :fine
# modules kept apart stay whole through abc, then join the flat netlist
foreach module $keep_modules {
  setattr -mod -set keep_hierarchy 1 $module\$*
}
flatten
synth -top $design -noabc -run fine:

chformal -remove
renames -wire
opt -purge

# fakeram and the clock gates stay as instantiated; flops must map to DFFHQN so that scan can swap them
dfflibmap -liberty [lindex [cell_libs slow $main_vt] end] {*}$dont_use_args
opt

set constraints [file join $build_dir abc.constr]
set channel [open $constraints w]
puts $channel "set_driving_cell [cell_name BUFx2 $main_vt]"
puts $channel "set_load 3.898"
close $channel
abc -script [file join $::env(FLOW_HOME) scripts abc_speed.script] \
  {*}$liberty_args {*}$dont_use_args -D $period_ps -constr $constraints

setattr -mod -unset keep_hierarchy
flatten
splitnets
opt_clean -purge
hilomap -singleton -hicell [cell_name TIEHIx1 $main_vt] H -locell [cell_name TIELOx1 $main_vt] L
insbuf -buf [cell_name BUFx2 $main_vt] A Y

tee -o [file join $build_dir reports synth_check.txt] check -assert -mapped
tee -o [file join $build_dir reports synth_stat.txt] stat {*}$liberty_args -liberty [macro_lib [lindex $macros 0]]

write_verilog -noattr -noexpr -nohex -nodec [file join $build_dir 1_synth.v]
