# ECO SETTINGS
# Read by the ECO stage only.

# Routing after the repair: incremental (the touched nets into the old wiring), guides (the touched
# nets into the old global routes, then a detailed route of the whole layout on them) or global (a new
# global route as well). Run R3e's incremental route stopped twice on DRT-1231 at scan enable pins of
# cells that the repair had not touched (g_column[2].u_delay_buffer/written[90], then
# u_reg_block/counter[1][400]), and each retry left more markers than the pass before it (3,802 and 868,
# then 4,688 and 1,742); R3c's ended at 972 markers after 60 passes. The routing stage's detailed route
# of the same guides reached 0 markers in 69 minutes. Run R3d's global mode judged its new nets on
# wire-load models and read -68.8 ps and over 400 slew misses after the new global route.
set eco_route guides

# Setup repair keeps to moves that leave every net in place (sizing, threshold voltage, pin swaps), so
# that it judges each path on the extracted wires that the route keeps. In run R3c the ECO's setup
# repair split u_syndrome_queue/pool_picked[13]'s net, judged the new net on wire-load models, and
# claimed +20.5 ps that the routed result read as -42.2 ps.
set eco_setup_args {-skip_buffering -skip_gate_cloning -skip_buffer_removal}

# Hold is mended to 8 ps, not to the routing stages' 15. The ECO reads extracted wires, so only the
# 3 ps that flat timing saw beyond the partitions' views and the few picoseconds between this
# extraction and sign-off's remain to cover. Every hold buffer adds a net to route into the old wiring.
set eco_hold_margin 8
