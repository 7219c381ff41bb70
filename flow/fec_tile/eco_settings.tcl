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
