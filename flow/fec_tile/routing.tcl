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
# With a reach of 20 um, run R3e read 71.5 ps at TT on ten registers of one queue leaf that stand in
# two groups 11 to 16 um west and east of their buffer (clknet_leaf_52_core_clk, 20.4 fF of wire). At
# 14 um, the moves alone on the same repaired tree took all ten to leaves 4.0 to 6.9 um away (96
# registers moved, 23 kept).
set clock_sink_reach 14

# Repair may resize scan flops (x1 to x4). The queue's setup paths start at SDFHx1 registers whose QN
# drives 8 to 12 loads: in run R3c, u_syndrome_queue/pool_picked[0] gave 245 ps of slew and 159.5 ps
# from clock to output on the extracted wires, and the path to pool_head[5] missed by 15.5 ps. With the
# sixteen pool_picked registers at SDFHx4 on the same wires, that path read -5.5 ps from another start
# (a timing session of our own on R3c's routed database; the flops' nets kept their extracted values).
set repair_scan_flop_sizes 1

# Nets of more than 64 loads are split before routing. Run R3c routed 48 such nets, most of them
# select nets of the transmit path (up to 111 loads), all under the limit in global routing's
# estimate. The one of 110 loads (g_column[3].u_tx_path/net6863, in a box of 13.9 by 8.9 um) read
# 341.1 ps at SS on the extracted wires, twice the estimate with the same wire capacitance: the
# router's wire through a hundred pins has far more resistance than a Steiner tree. Before the ECO it
# was the only net of more than two loads over the limit at SS (a timing session of our own on R3c's
# routed database); after the ECO had routed them again, pins of column 6's transmit path read up to
# 395 ps at FF in sign-off.
set repair_max_fanout 64
