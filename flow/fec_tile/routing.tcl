# ROUTING-STAGE SETTINGS
# Read by global routing and the ECO only, so that a change here starts the level again from global
# routing and leaves placement and the tree's repair as they are.

# Electrical repair keeps slew this many percent under Liberty's limit. Global routing's estimate read
# up to 8.5% under the extracted wires: run R3b left global routing with no slew miss and came out of
# detailed routing with 76 pins over 320 ps at SS (worst 347.2 ps, the transmit path's nets of 100
# pins and more).
set repair_slew_margin 15

# A register farther than this, in um, from the leaf buffer that clocks it moves to a nearer leaf
# buffer of the same tree. The tree builder's clusters left a few registers 26 to 35 um from their
# leaf buffer, and those read 71 to 81 ps of clock slew at TT against 60 ps in run R3b
# (u_syndrome_queue/pool_syndrome[608], 34.5 um, 80.9 ps); registers 14 to 17 um away read 50 ps.
set clock_sink_reach 20
