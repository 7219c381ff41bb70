# ECO SETTINGS

# Should the incremental route fail, every wire is routed again, and that moves single wires' slew by
# up to 29%. The electrical repair therefore keeps every cell input under 245 ps, not the cells'
# 320 ps (derived in the plan, under the ECO).
set eco_slew_limit 245

# Setup repair keeps to sizing, threshold voltage and pin swaps. A new net would be judged on
# wire-load models, which read far better than the wire that the router then builds.
set eco_setup_args {-skip_buffering -skip_gate_cloning -skip_buffer_removal}

# The ECO reads extracted wires, so hold keeps only 8 ps for the views and the extraction's spread.
set eco_hold_margin 8

# The fast views read up to 15.2 ps more hold slack at the partitions' scan inputs than flat timing
# (run R5: g_phy[2].u_phy/scan_in[6], +13.4 ps against -1.8 ps flat), so those paths are repaired to
# the ECO's margin plus 15 ps.
set eco_partition_scan_hold 15
