# Pins by edge. SerDes, clock, reset and scan ports of partition i stand right under its own pins,
# link-layer ports of phy i above its column, the register port on the east edge.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]

proc micron {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

# PARTITION PORTS, SOUTH
foreach partition $partitions {
  foreach iterm [$partition getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm isSpecial]} continue
    foreach bterm [$net getBTerms] {
      set name [$bterm getName]
      if {$name eq "scan_en" || ![regexp {^(serdes_|rx_|tx_|scan_)} $name]} continue
      set box [$iterm getBBox]
      set x [micron [expr {([$box xMin] + [$box xMax]) / 2}]]
      place_pin -pin_name $name -layer M5 -location [list $x 0] -pin_size {0.024 0.192} -force_to_die_boundary
    }
  }
}

# SCAN ENABLE, SOUTH CENTRE
# It reaches the partitions' own scan_en pins on their south edges, and the top's flops over them on M7.
set x [snap_to_track M7 [expr {$die_width / 2}] x]
place_pin -pin_name scan_en -layer M7 -location [list $x 0] -pin_size {0.032 0.256} -force_to_die_boundary

# TOP CHAINS, NORTH
# The core_clk chains follow one another from west to east (scan_bands in the settings), so chain k
# takes the k-th of equal slices of the core's width, with its input a quarter and its output three
# quarters of the way along. The mgmt_clk chain lies in the register block beside the east edge.
set core_chains [llength [lsearch -all $scan_chain_clocks core_clk]]
set slice [expr {($die_width - 2 * $core_margin_x) / $core_chains}]
set chain $scan_first_chain
foreach clock $scan_chain_clocks {
  if {$clock eq "core_clk"} {
    set from [expr {$core_margin_x + ($chain - $scan_first_chain) * $slice}]
    set places [list [expr {$from + $slice / 4}] [expr {$from + 3 * $slice / 4}]]
  } else {
    set places [list [expr {$die_width - $core_margin_x - 2.0}] [expr {$die_width - $core_margin_x - 1.0}]]
  }
  foreach name [list "scan_in\[$chain\]" "scan_out\[$chain\]"] place $places {
    place_pin -pin_name $name -layer M7 -location [list [snap_to_track M7 $place x] $die_height] \
      -pin_size {0.032 0.256} -force_to_die_boundary
  }
  incr chain
}

# CLOCK AND RESET, NORTH CENTRE
set x [snap_to_track M5 [expr {$die_width / 2}] x]
place_pin -pin_name core_clk -layer M5 -location [list $x $die_height] -pin_size {0.024 0.192} -force_to_die_boundary
place_pin -pin_name core_rst_n -layer M5 -location [list [expr {$x + 0.96}] $die_height] -pin_size {0.024 0.192} \
  -force_to_die_boundary

# LINK LAYER PORTS, NORTH
set column_width [expr {$partition_width + $partition_gap}]
for {set phy 0} {$phy < 8} {incr phy} {
  set names [list "link_rx_valid\[$phy\]" "link_tx_valid\[$phy\]" "link_tx_ready\[$phy\]"]
  lappend names "link_rx_status\[[expr {2 * $phy}]\]" "link_rx_status\[[expr {2 * $phy + 1}]\]"
  for {set bit [expr {150 * $phy}]} {$bit < 150 * $phy + 150} {incr bit} {
    lappend names "link_rx_data\[$bit\]" "link_tx_data\[$bit\]"
  }
  set from [expr {$core_margin_x + $phy * $column_width}]
  set to [expr {$from + $column_width}]
  set_io_pin_constraint -pin_names $names -region top:$from-$to
}

# REGISTER PORT, EAST
# Beside the strip, where the register block sits.
set strip_bottom [expr {$partition_y + $partition_height}]
set y [snap_to_track M4 [expr {($strip_bottom + $die_height) / 2}] y]
place_pin -pin_name mgmt_clk -layer M4 -location [list $die_width $y] -pin_size {0.192 0.024} -force_to_die_boundary
place_pin -pin_name mgmt_rst_n -layer M4 -location [list $die_width [expr {$y + 0.96}]] -pin_size {0.192 0.024} \
  -force_to_die_boundary
set_io_pin_constraint -pin_names [port_names {reg_*}] -region right:$strip_bottom-$die_height

place_pins -hor_layers M4 -ver_layers M5 -exclude left:*
