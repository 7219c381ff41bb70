# ECO SETTINGS
# Read by the ECO stage only.

# The ECO routes only the nets that repair touched, into the old wiring (eco_full_route 0). Run R3d
# set it to 1 with a fanout limit of 40 (eco_max_fanout): repair split the transmit path's select nets
# on the extracted wires, judged every new net on wire-load models (EST-0027), and the full route of
# the repaired netlist then read -68.8 ps of setup and over 400 slew misses (up to 457 ps), against
# -42.2 ps and 51 misses for R3c's incremental route. Both stay available for a repair that judges its
# new nets on routed estimates.
set eco_full_route 0
