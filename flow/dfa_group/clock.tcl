# bank clocks
# The tree builder puts the banks on a macro tree of their own, which clocks them well ahead of the
# registers and costs hold buffers on every bank input. Their clock pins are taken off the root net
# here and hung on the register tree once it is built.
set bank_clocks [detach_macro_clocks]
set register_sinks [clock_net_sinks $bank_clocks]

clock_tree_synthesis -sink_clustering_enable -repair_clock_nets \
  -buf_list [lmap size {BUFx4 BUFx6f BUFx8 BUFx12} {cell_name $size $main_vt}] \
  -root_buf [cell_name BUFx12 $main_vt]

attach_macro_clocks $bank_clocks $register_sinks
