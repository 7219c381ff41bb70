source flow/libraries.tcl
set level $::env(LEVEL)
read_stage $level 10_detail_route {SS FF}
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
file mkdir build/$level/reports
source flow/$level/routing.tcl
source flow/$level/eco_settings.tcl
source flow/repair_settings.tcl
if {![info exists eco_slew_target]} {
  set eco_slew_target 0.92
}
if {![info exists eco_pin_buffer]} {
  set eco_pin_buffer BUFx4_ASAP7_75t_R
}
if {![info exists eco_route_passes]} {
  set eco_route_passes 7
}
if {![info exists eco_swap_setup_target]} {
  set eco_swap_setup_target 10.0
}
if {![info exists eco_swap_hold_target]} {
  set eco_swap_hold_target 5.0
}
set setup_args [expr {[info exists eco_setup_args] ? $eco_setup_args : {}}]
if {![info exists eco_hold_margin]} {
  set eco_hold_margin $hold_margin
}
source flow/eco_procs.tcl

# TIMING ON EXTRACTED WIRES
read_extraction 10_detail_route eco_before
set ::clock_tree_built 1
read_sdc constraints/${level}_func.sdc
report_state "BEFORE ECO"
write_endpoint_slack build/$level/reports/endpoints_detail_route

set worst_setup [worst_slack -max]
set worst_hold [worst_slack -min]
set slew_misses [sta::max_slew_violation_count]
set cap_misses [sta::max_capacitance_violation_count]
puts [format "ECO: worst setup %.1f ps, worst hold %.1f ps, %d slew and %d capacitance misses" \
  $worst_setup $worst_hold $slew_misses $cap_misses]

# Hold under half the repair margin is mended too, because sign-off's own extraction reads a few
# picoseconds apart from this one.
if {$worst_setup >= 0 && $worst_hold >= $hold_margin / 2.0 && $slew_misses == 0 && $cap_misses == 0} {
  puts "ECO: nothing to repair"
  write_db build/$level/11_eco.odb
} else {
  # REPAIR
  # The incremental global route starts ahead of the edits, so that it follows every net they touch.
  set fill_masters [fill_masters]
  remove_fillers
  set before [cell_state]
  set pins_before [net_pins]
  global_route -start_incremental
  keep_port_nets
  apply_routing_repair_settings
  # A level can hold its cells' inputs to a lower limit (eco_slew_limit) during this repair, because a
  # wire rebuilt beside new neighbours can come out slower.
  if {[info exists eco_slew_limit]} {
    set_max_transition $eco_slew_limit [current_design]
  }
  repair_slew_on_extraction build/$level/reports/eco_slew.rpt $eco_slew_target $eco_pin_buffer
  if {[info exists eco_slew_limit]} {
    set_max_transition 1e6 [current_design]
  }
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 {*}$setup_args
  unset_dont_use [get_lib_cells */HB*]
  # A partition's fast view can read more hold slack at its scan inputs than flat timing does. A level
  # that sets eco_partition_scan_hold lowers the minimum input delay of the scan ports of the
  # partitions' chains by that many ps for the hold repair, and puts it back after.
  if {[info exists eco_partition_scan_hold]} {
    set scan_clocks [partition_scan_clocks]
    dict for {port clock} $scan_clocks {
      set_input_delay {*}[at_mean_arrival $clock] -min [expr {-$eco_partition_scan_hold}] [get_ports $port]
    }
  }
  repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $hold_buffer_percent
  if {[info exists eco_partition_scan_hold]} {
    dict for {port clock} $scan_clocks {
      set_input_delay {*}[at_mean_arrival $clock] -min 0 [get_ports $port]
    }
  }

  detailed_placement
  check_placement -verbose

  # ROUTING
  # Nets whose pins changed or whose cells moved lose their wires, and the router puts them into the
  # old wiring.
  set after [cell_state]
  set touched [touched_nets $before $after $pins_before [net_pins]]
  set removed 0
  dict for {name state} $before {
    if {![dict exists $after $name]} {
      incr removed
    }
  }
  set cleared [destroy_wires [dict values $touched]]
  global_route -end_incremental -congestion_report_file build/$level/reports/congestion_eco.rpt
  puts "ECO: [expr {[dict size $after] - [dict size $before] + $removed}] cells added, $removed removed,\
    [dict size $touched] nets touched, $cleared wires cleared"

  # The router's own count of markers does not decide (route_without_rules): the route check that
  # follows judges the written layout.
  set failed [catch {route_without_rules eco_route 3 -droute_end_iter $eco_route_passes} message]
  if {$failed} {
    puts "ECO: the incremental route failed: $message"
  } elseif {$message > 0} {
    puts "ECO: the router counted $message markers of its own after [expr {$eco_route_passes + 1}] passes;\
      the route check judges the written layout"
  }

  # Should the incremental route fail, every wire goes and the whole layout is routed again on its
  # guides, with the fill in place first.
  if {$failed} {
    puts "ECO: every net is routed again on its guides"
    destroy_wires [$block getNets]
    filler_placement $fill_masters
    check_placement -verbose
    global_connect
    set markers [route_without_rules eco_route_all 6]
    puts "ECO: the router counted $markers markers of its own after routing every net again"
  } else {
    filler_placement $fill_masters
    check_placement -verbose
    global_connect
  }

  write_db build/$level/11_eco.odb

  read_extraction 11_eco eco_after
  report_state "AFTER ECO"
  write_endpoint_slack build/$level/reports/endpoints_eco

  # FINAL REPAIR
  # Setup that the route lost, and slew over the limit, are won back by threshold-voltage swaps, which
  # keep every wire (swap_repair). In run R9 the tile's route took setup from the repair's +20.4 ps to
  # -16.1 ps. The target is a margin over the flow's timer, as in the functional ECO.
  if {[worst_slack -max] < $eco_swap_setup_target || [sta::max_slew_violation_count] > 0} {
    if {[swap_repair eco $eco_swap_setup_target $eco_swap_hold_target 150] > 0} {
      write_db build/$level/11_eco.odb
      report_state "AFTER FINAL REPAIR"
      write_endpoint_slack build/$level/reports/endpoints_eco
    }
  }
}
