# CELLS
# Synthesis maps to LVT and RVT. SLVT is open to timing repair, for the Berlekamp-Massey iteration
# and the partitions' long flights, and its share must stay under 32% of the cells.
set threshold_flavours {L R SL}

# FLOORPLAN
# A 3:1 outline. The partitions sit in a row on the south edge, 2.16 um apart, and the strip above
# them holds the SRAMs and the top's logic. The outline's width follows from the partitions, the
# strip's height from the aspect ratio, and the top's utilization (cells and SRAMs over the die less
# the partitions) is what the partition width was chosen for. Eight rows under the partitions, clear of
# them by the halo, hold the port buffers of the SerDes, reset and scan ports, which stand right
# under the partitions' own pins.
set utilization 0.52
set aspect_ratio 3.0
set core_margin_x 0.432
set core_margin_y 0.54
set core_margin_south 0.54
set port_rows 8
set partition_gap 2.16
set macro_halo 1.08
set tap_distance 25

# REGISTER FILES
# Three to a column, in the strip above their partition and clear of it by two rows of cells
# more than the halo. In each column sram0 faces east and sram1 west across one channel, and
# sram2 sits back to back with sram1, facing the channel it shares with the next column.
set sram_offset_y 2.16
set sram_columns {
  0 0.54  MY
  1 22.68 R0
  2 31.04 MY
}

# PINS
# Every port's place follows from the partitions' pins and the columns, so it stays put.
set pins_follow_cells 0
set port_buffer BUFx2_ASAP7_75t_R

# ROUTING
set signal_layers M2-M7
set clock_layers M4-M7

# The SRAMs' obstructions fill M1 to M4, so east-west wires cross them on M6 alone. The first global
# route overflowed by 461 there, all of it within 30 um of the engine and queue at the centre, mostly
# on M4 and M6. M6 and M7 carry no pins to reach, so less of them is held back for the detailed router.
set routing_adjustments {M2-M5 0.25 M6-M7 0.10}

# SCAN
# The partitions' chains 0 to 63 run through their own scan ports. The top's flops form chains 64
# to 82 on core_clk and chain 83 on mgmt_clk.
set scan_first_chain 64
set scan_chain_clocks [concat [lrepeat 19 core_clk] mgmt_clk]

# The top's chains are cut from a snake through columns of the strip, so that each covers a stretch
# of it from west to east, and their ports stand on the north edge above that stretch. With the
# ports at the centre of the south edge, runs R3f and R4 carried every chain end down the channels
# between the partitions: the scan_out[64] path ran 97 um of M3 in one of them and missed the slew
# limit, and scan_out[68] was the worst setup path of a probe at global route.
set scan_bands columns

# CLOCK TREES
# The SerDes clocks reach only their partition's pin, whose tree lies inside the partition.
set tree_clock_ports {core_clk mgmt_clk}
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L
set trunk_rule 1
set sram_clock_gate ICGx4_ASAP7_75t_L
set delay_buffer_spacing 15

# TIMING REPAIR
# In picoseconds. Hold keeps 15 ps in hand: routing took 6 ps of hold from global route to the
# extracted wires, and flat timing saw an SRAM's write data 3 ps short where the views passed.
set setup_margin 20
set hold_margin 15
set hold_buffer_percent 40
