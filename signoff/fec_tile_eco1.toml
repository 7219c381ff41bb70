include = ["signoff/fec_tile.limits.toml", "signoff/fec_tile.common.toml"]
design = "designs/fec_tile_eco1.json"
patience = 3

[files]
synth = "build/fec_tile_eco1/1_synth.v"
odb = "build/fec_tile_eco1/12_route_check.odb"
gds = "build/fec_tile_eco1/final.gds"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "the writable registers are ENABLE, with 16 bits, and CONTROL, with 1, and the bits above read 0 (interface specification, register map)"

# FROZEN
# The start is the routed tile of release 1.1 from the same build.
[frozen]
start = "build/fec_tile/12_route_check.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["u_reg_block/_*_", "u_reg_block/place6508", "u_reg_block/clear_on_read*", "clkbuf_2_2_0_core_clk", "clkbuf_3_4_0_core_clk", "clkbuf_3_5_0_core_clk", "clkbuf_5_18_0_core_clk", "clkbuf_5_19_0_core_clk", "clkbuf_5_22_0_core_clk", "clkbuf_6_37__f_core_clk", "clkbuf_6_39__f_core_clk", "clkbuf_6_43__f_core_clk", "clkbuf_6_45__f_core_clk", "clkbuf_6_47__f_core_clk"]
reason = "the ECO removes the register block's synthesized gates that its patch leaves without loads, with place6508, a buffer that release 1.1's placement put on the output of one of them and that their removal leaves without a driver, and adds the CONTROL flop as a new sink of one core_clk leaf net; every other start cell keeps its place, which the ECO stage itself checks. The eleven clock buffers drive the trunks that the patch's wires loaded by more than 10% in run R11's ECO route, and the ECO's repair gives them the SLVT flavour of their cell in the same place, on the same nets and with the same sinks; the repair swaps this fixed list in every build (flow/eco1_repair.tcl, which names the same eleven buffers), since the ECO route does not repeat to the byte, and reports each trunk's rise (build/fec_tile_eco1/reports/eco1_clock_swaps.txt)"

# GOALS
# Bounds from the ECO's plan (build/fec_tile_eco1/plan.json, summary, written by scripts/eco_derive.py):
# it adds 314 cells and touches 717 nets. The layout adds the pre-route repair's buffers to the cells
# (21 in run R6), allowed for by a tenth more, and the detailed router moves the wires of neighbouring
# nets too (1,001 rerouted against 743 touched by the stage in run R6), allowed for by half again.
[[goal]]
figure = "cells_added"
max = 345

[[goal]]
figure = "nets_rerouted"
max = 1075
