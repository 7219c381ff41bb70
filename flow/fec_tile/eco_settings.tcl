# ECO SETTINGS
# Read by the ECO stage only.

# The ECO routes the repaired netlist again in full, from global routing on, instead of only the nets
# that repair touched. Run R3c's incremental route ended at 972 markers after 60 passes, with the
# queue's setup at -42.2 ps where repair had left +20.5 ps, and with 59 new slew misses on column 6's
# transmit nets; the full route of the same placement had ended at 0 markers. A full route costs
# about as long as the routing stage (74 minutes at 8 threads in R3c).
set eco_full_route 1

# Repair in the ECO splits every net of more loads than this. On R3c's extracted wires the transmit
# path's select nets of 86 to 110 loads, each driven by a BUFx10, read 318 to 341 ps of slew at SS,
# against 151 to 161 ps on the placement estimate with the wire capacitance alike (17.1 against
# 15.3 fF): the resistance of a wire that reaches a hundred pins sets their slew.
set eco_max_fanout 40
