source flow/libraries.tcl
set level $::env(LEVEL)
read_stage $level 10_detail_route {SS FF}
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
file mkdir build/$level/reports
source flow/$level/routing.tcl
source flow/$level/eco_settings.tcl
source flow/repair_settings.tcl
set slew_args [expr {[info exists repair_slew_margin] ? [list -slew_margin $repair_slew_margin] : {}}]
set route_mode [expr {[info exists eco_route] ? $eco_route : "incremental"}]
if {$route_mode ni {incremental guides global}} {
  error "eco_route $route_mode: not incremental, guides or global"
}
set setup_args [expr {[info exists eco_setup_args] ? $eco_setup_args : {}}]
if {![info exists eco_hold_margin]} {
  set eco_hold_margin $hold_margin
}

# TIMING ON EXTRACTED WIRES
# Global routing's estimate missed what the router built by up to 60 ps of setup on the tile's
# queue, so the last repair reads the extracted parasitics, as sign-off does. Nets that repair
# touches fall back to the placement estimate. The extraction runs in a session of its own (it
# drops the router's patches from the database in memory), and each corner reads its SPEF: with
# the extraction loaded directly, the fast corner had no wires and showed hold misses that sign-off
# did not.
proc read_extraction {stage name} {
  global level
  set spef build/$level/reports/$name.spef
  exec env LEVEL=$level STAGE=$stage SPEF=$spef openroad -threads [ord::thread_count] -no_init \
    -exit flow/extract.tcl >@ stdout 2>@ stderr
  foreach corner {SS FF} {
    read_spef -corner $corner $spef
  }
}
read_extraction 10_detail_route eco_before
set ::clock_tree_built 1
read_sdc constraints/${level}_func.sdc

proc report_state {title} {
  puts $title
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  report_check_types -max_slew -max_capacitance -violators
}
report_state "BEFORE ECO"

# Every instance's master and place, and every signal net's pins, to find what the repair changes.
# The threshold-voltage flavours of a cell differ only in their implant layers, so a swap between
# them keeps every wire and counts as no change.
proc cell_state {} {
  global block
  set state [dict create]
  foreach inst [$block getInsts] {
    set cell [regsub {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] {}]
    dict set state [$inst getName] [list $cell [$inst getLocation] [$inst getOrient]]
  }
  return $state
}

proc net_pins {} {
  global block
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set names [list]
    foreach iterm [$net getITerms] {
      lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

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
  set fill_masters [list]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(FILLER|DECAP)} $master] && $master ni $fill_masters} {
      lappend fill_masters $master
    }
  }
  remove_fillers
  set before [cell_state]
  set pins_before [net_pins]
  if {$route_mode ne "global"} {
    global_route -start_incremental
  }
  keep_port_nets
  apply_routing_repair_settings
  repair_design {*}$slew_args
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
  set pins_after [net_pins]
  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [dict get $after $name]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name pins} $pins_after {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
      dict set touched $name [$block findNet $name]
    }
  }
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
    dict for {name net} $touched {
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr cleared
      }
    }
    global_route -end_incremental -congestion_report_file build/$level/reports/congestion_eco.rpt
  }
  if {$route_mode ne "incremental"} {
    foreach net [$block getNets] {
      if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr cleared
      }
    }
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

  # Should the router stop on a pin without an access point (DRT-1231), the nets of that pin's cell
  # lose their wires too and the router runs again, six times at most.
  # The router's messages go to a file as well, since its error names the pin only there.
  set router_log build/$level/reports/eco_route.log
  for {set attempt 1} {1} {incr attempt} {
    utl::teeFileBegin $router_log
    set failed [catch {detailed_route -output_drc build/$level/reports/route_drc_eco.rpt -verbose 1} message]
    utl::teeFileEnd
    if {!$failed} {
      break
    }
    set file [open $router_log]
    set text [read $file]
    close $file
    # Every pin that the router names, since one run can name several.
    set pins [regexp -all -inline {Pin (\S+)/([^/\s]+) does not have access point} $text]
    if {$attempt >= 6 || [llength $pins] == 0} {
      error "ECO routing failed after $attempt attempts: $message"
    }
    foreach {all cell_name pin} $pins {
      set cell [$block findInst $cell_name]
      if {$cell eq "NULL"} {
        set cell [$block findInst [string map {\\ ""} $cell_name]]
      }
      if {$cell eq "NULL"} {
        error "ECO routing: no cell $cell_name for the pin without access"
      }
      puts "ECO: $cell_name/$pin has no access point; its nets are routed again (attempt $attempt)"
      foreach iterm [$cell getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
      }
    }
  }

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
} else {
  puts "ECO: nothing to repair"
  write_db build/$level/11_eco.odb
}
