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
# The round after the route (below) is off unless a level asks for it with a number of passes.
if {![info exists eco_post_route_passes]} {
  set eco_post_route_passes 0
}
if {![info exists eco_fill_margin]} {
  set eco_fill_margin 10
}
set route_mode [expr {[info exists eco_route] ? $eco_route : "incremental"}]
if {$route_mode ni {incremental guides global}} {
  error "eco_route $route_mode: not incremental, guides or global"
}
set setup_args [expr {[info exists eco_setup_args] ? $eco_setup_args : {}}]
if {![info exists eco_hold_margin]} {
  set eco_hold_margin $hold_margin
}
source flow/eco_procs.tcl

# TIMING ON EXTRACTED WIRES
# Each repair reads the extracted wires, as sign-off does (read_extraction in flow/eco_procs.tcl).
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

# Hold under half the repair margin is mended as well, since sign-off's own extraction reads a few
# picoseconds apart from this one (the partition came out of routing at +1.5 ps).
if {$worst_setup < 0 || $worst_hold < $hold_margin / 2.0 || $slew_misses > 0 || $cap_misses > 0} {
  # REPAIR
  # Fill goes first, so that new and resized cells find room, and comes back after legalization.
  # The incremental global route starts ahead of the edits, so that it follows every net they touch.
  set fill_masters [fill_masters]
  remove_fillers
  set before [cell_state]
  set pins_before [net_pins]
  if {$route_mode ne "global"} {
    global_route -start_incremental
  }
  keep_port_nets
  apply_routing_repair_settings
  repair_slew_on_extraction build/$level/reports/eco_slew.rpt $eco_slew_target $eco_pin_buffer
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 {*}$setup_args
  unset_dont_use [get_lib_cells */HB*]
  repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $hold_buffer_percent

  # Legalization moves new and resized cells, and their neighbours a little where a row is full.
  # With every unchanged cell locked, it took hold buffers up to 96.6 um from where repair put them.
  detailed_placement
  check_placement -verbose

  # Nets whose pins changed or whose cells moved lose their wires and are routed again. The rest,
  # the clock trees among them, keep theirs. (Run R3b also routed again the nets of every cell beside
  # a new or moved one, 4,715 wires for 219 new cells. The router still stopped on the same pins
  # without an access point, and only the retry below, which clears the named pins' nets, got it
  # through; after it, 49 pins missed the slew limit at SS, up to 426.7 ps on nets of
  # g_column[3].u_patch that had passed before, against 76 pins up to 347.2 ps before the ECO.)
  set after [cell_state]
  set touched [touched_nets $before $after $pins_before [net_pins]]
  set removed 0
  dict for {name state} $before {
    if {![dict exists $after $name]} {
      incr removed
    }
  }
  # ROUTING
  # incremental: the touched nets lose their wires and are routed into the old wiring.
  # guides: the touched nets are routed globally into the old guides, then every wire goes and the
  # detailed router builds the whole layout again on those guides, with the fill in place first.
  # global: every wire goes, and the netlist is routed again from global routing on.
  set cleared 0
  if {$route_mode ne "global"} {
    incr cleared [destroy_wires [dict values $touched]]
    global_route -end_incremental -congestion_report_file build/$level/reports/congestion_eco.rpt
  }
  if {$route_mode ne "incremental"} {
    incr cleared [destroy_wires [$block getNets]]
    filler_placement $fill_masters
    check_placement -verbose
    global_connect
  }
  puts "ECO: [expr {[dict size $after] - [dict size $before] + $removed}] cells added, $removed removed,\
    [dict size $touched] nets touched, $cleared wires cleared ($route_mode route)"
  if {$route_mode eq "global"} {
    if {![info exists routing_adjustments]} {
      set routing_adjustments [list $signal_layers 0.25]
    }
    foreach {layers adjustment} $routing_adjustments {
      set_global_routing_layer_adjustment $layers $adjustment
    }
    pin_access
    global_route -congestion_report_file build/$level/reports/congestion_eco.rpt
  }

  route_in_detail eco_route 6

  # FILL
  # The masters that the routing stage filled with, taken from the fill just removed. The other two
  # modes placed them before routing.
  if {$route_mode eq "incremental"} {
    filler_placement $fill_masters
  }
  check_placement -verbose
  global_connect

  write_db build/$level/11_eco.odb

  # Timing on the new wires.
  read_extraction 11_eco eco_after
  report_state "AFTER ECO"
  write_endpoint_slack build/$level/reports/endpoints_eco

  # POST-ROUTE ROUND
  # A detailed route of every wire moved slew on single long nets by up to a third: in run R3f, a
  # 130 um wire between two repeaters of the scan_out[64] path read 260.8 ps before the ECO and
  # 335.6 ps after it, against 320 ps, on the same 166 um of M2 and M3; its extracted capacitance
  # rose from 27.8 to 34.9 fF with the wires routed anew beside it. Where the new extraction still has
  # a slew miss, this round sizes its driver on those wires once more. Only the changed cells move:
  # the fill within eco_fill_margin of them goes, every other cell stays locked while they are
  # legalized, and the fill comes back before the route, as the router found it in the first round.
  # Only the nets that this changes lose their wires, and the router runs at most
  # eco_post_route_passes passes, once; should it fail or leave a marker, the first round's database,
  # already written, stands.
  # No level runs it. On R3f's routed database read back from disk, the router's run with nothing
  # changed read 574 markers after its first pass, M1 and M2 spacing spread over the whole tile, and
  # 579 with the one resized driver, then 574 after the second pass; the third stopped on DRT-1231 at
  # u_reg_block/counter[1][400]/SE, a pin that nothing had touched (about 14 minutes and 24 GB a pass).
  # With fill removed first or kept in place the counts were the same.
  if {$eco_post_route_passes > 0 && [sta::max_slew_violation_count] > 0} {
    set before [cell_state]
    set pins_before [net_pins]
    global_route -start_incremental
    repair_slew_on_extraction build/$level/reports/eco_slew_after.rpt $eco_slew_target $eco_pin_buffer
    set changed [changed_cells $before]
    set fill_removed [remove_fill_near $changed $fill_masters $eco_fill_margin]
    legalize_only $changed
    set touched [touched_nets $before [cell_state] $pins_before [net_pins]]
    set cleared [destroy_wires [dict values $touched]]
    global_route -end_incremental -congestion_report_file build/$level/reports/congestion_eco_post.rpt
    filler_placement $fill_masters
    check_placement -verbose
    global_connect
    puts "ECO post-route round: [llength $changed] cells changed, $fill_removed fill cells around them\
      placed again, [dict size $touched] nets touched, $cleared wires cleared"
    if {[dict size $touched] == 0} {
      puts "ECO post-route round: nothing changed; the first round's database stands"
    } elseif {[catch {route_in_detail eco_post_route 1 -droute_end_iter $eco_post_route_passes} message]} {
      puts "ECO post-route round: $message; the first round's database stands"
    } elseif {[set markers [route_markers eco_post_route]] > 0} {
      puts "ECO post-route round: $markers markers left; the first round's database stands"
    } else {
      write_db build/$level/11_eco.odb
      read_extraction 11_eco eco_post
      report_state "AFTER THE POST-ROUTE ROUND"
    }
  }
} else {
  puts "ECO: nothing to repair"
  write_db build/$level/11_eco.odb
}
