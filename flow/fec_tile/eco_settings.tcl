# ECO SETTINGS
# Read by the ECO stage only.

# The ECO routes only the nets that repair touched, into the old wiring (eco_full_route 0). Run R3d
# set it to 1 with a fanout limit of 40: repair split the transmit path's select nets on the extracted
# wires, judged every new net on wire-load models (EST-0027), and the full route of the repaired
# netlist then read -68.8 ps of setup and over 400 slew misses (up to 457 ps), against -42.2 ps and 51
# misses for R3c's incremental route.
set eco_full_route 0

# Setup repair keeps to moves that leave every net in place (sizing, threshold voltage, pin swaps), so
# that it judges each path on the extracted wires that the route keeps. In run R3c the ECO's setup
# repair split u_syndrome_queue/pool_picked[13]'s net, judged the new net on wire-load models, and
# claimed +20.5 ps that the routed result read as -42.2 ps.
set eco_setup_args {-skip_buffering -skip_gate_cloning -skip_buffer_removal}

# Hold is mended to 8 ps, not to the routing stages' 15. The ECO reads extracted wires, so only the
# 3 ps that flat timing saw beyond the partitions' views and the few picoseconds between this
# extraction and sign-off's remain to cover. Every hold buffer adds a net to route into the old wiring.
set eco_hold_margin 8
