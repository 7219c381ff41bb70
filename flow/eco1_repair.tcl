# FUNCTIONAL ECO 1: REPAIR ON THE EXTRACTED LAYOUT
# From the routed patch (11_eco_route) to 11_eco. Only threshold-voltage swaps are made here
# (swap_repair in flow/eco_procs.tcl), so every place and every wire stays as routed.
source flow/libraries.tcl
set level $::env(LEVEL)
read_stage $level 11_eco_route {SS FF}
set block [ord::get_db_block]
file mkdir build/$level/reports
source flow/eco_procs.tcl

set ::clock_tree_built 1
read_sdc constraints/${level}_func.sdc
read_extraction 11_eco_route eco1_route
report_state "AFTER ECO ROUTE"

# Setup is repaired to a margin over the flow's timer, which read 7 ps below sign-off in run R6; a swap
# that takes hold below its margin, or does not help the path that it was made for, is undone.
swap_repair eco1 10.0 5.0 150
write_db build/$level/11_eco.odb

# The patch must leave timing and slew met, since release 1.1 met them; what it touched is named in
# the endpoint reports. A miss is reported and left to sign-off.
report_state "AFTER FINAL REPAIR"
write_endpoint_slack build/$level/reports/endpoints_eco1
set worst_setup [worst_slack -max]
set worst_hold [worst_slack -min]
set slew_misses [sta::max_slew_violation_count]
set cap_misses [sta::max_capacitance_violation_count]
puts [format "ECO: worst setup %.1f ps, worst hold %.1f ps, %d slew and %d capacitance misses" \
  $worst_setup $worst_hold $slew_misses $cap_misses]
if {$worst_setup < 0 || $worst_hold < 0 || $slew_misses > 0 || $cap_misses > 0} {
  puts "ECO: the patched tile misses timing after its final repair"
} else {
  puts "ECO: nothing to repair"
}
