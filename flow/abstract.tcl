source flow/libraries.tcl
set corner $::env(CORNER)
read_stage fec_phy 12_route_check $corner
read_spef build/fec_phy/final.spef

# CONSTRAINTS FOR THE VIEW
# The tile applies its own drivers, derates and uncertainty to the block's arcs. Counted here
# as well, the clock port's driver alone would add 25 ps to every arc, so these commands are
# ignored while the functional SDC is read.
foreach command {set_driving_cell set_timing_derate set_clock_uncertainty} {
  rename $command ignored_$command
  proc $command {args} {}
}
set ::clock_tree_built 1
read_sdc constraints/fec_phy_func.sdc
foreach command {set_driving_cell set_timing_derate set_clock_uncertainty} {
  rename $command ""
  rename ignored_$command $command
}
set_clock_latency -source 0 [all_clocks]

# VIEWS
# The arcs carry the partition's own clock tree, so the tile balances its tree against it.
write_timing_model -library_name fec_phy_$corner -cell_name fec_phy build/fec_phy/fec_phy_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers build/fec_phy/fec_phy.lef
}
