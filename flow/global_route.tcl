source flow/libraries.tcl
set level $::env(LEVEL)
read_stage $level 8_cts_repair {SS FF}
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc constraints/${level}_func.sdc
file mkdir build/$level/reports
source flow/$level/routing.tcl
source flow/repair_settings.tcl
set slew_args [expr {[info exists repair_slew_margin] ? [list -slew_margin $repair_slew_margin] : {}}]
apply_routing_repair_settings

# CLOCK SINKS FAR FROM THEIR LEAF
# Where the level sets a reach, each register farther than that from its leaf buffer moves, before
# the clock nets are routed, to the nearest leaf buffer of the same tree that lies within the reach
# and whose output arrives within 10 ps of its own leaf's at SS; a leaf takes two such registers at
# most. Leaves behind a clock gate have no port above them through buffers alone and take none.
if {[info exists clock_sink_reach]} {
  set block [ord::get_db_block]
  set reach [expr {round($clock_sink_reach * [[ord::get_db_tech] getDbUnitsPerMicron])}]

  # The port at the top of a clock net, through the tree's buffers; empty behind a gate.
  proc clock_root {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
      foreach bterm [$net getBTerms] {
        return [$bterm getName]
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        return ""
      }
      set input [[$driver getInst] findITerm A]
      if {$input eq "NULL" || [$input getNet] eq "NULL"} {
        return ""
      }
      set net [$input getNet]
    }
    error "clock net [$net getName]: no port within 64 buffers"
  }
  proc register_clock_pins {net} {
    set pins [list]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"
          && [regexp {^S?DFF|^SDF} [[[$iterm getInst] getMaster] getName]]} {
        lappend pins $iterm
      }
    }
    return $pins
  }
  proc distance {inst x y} {
    lassign [$inst getLocation] inst_x inst_y
    return [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
  }

  set leaves [list]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $clock_buffers} continue
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || [llength [register_clock_pins $net]] == 0} continue
    set root [clock_root $net]
    if {$root eq ""} continue
    lappend leaves [list $inst $net $root [get_property [get_pins [$inst getName]/Y] arrival_max_rise]]
  }
  set added [dict create]
  set moved 0
  set kept 0
  foreach leaf $leaves {
    lassign $leaf leaf_inst leaf_net root arrival
    foreach pin [register_clock_pins $leaf_net] {
      lassign [[$pin getInst] getLocation] x y
      set current [distance $leaf_inst $x $y]
      if {$current <= $reach} continue
      set best ""
      set best_distance $reach
      foreach other $leaves {
        lassign $other other_inst other_net other_root other_arrival
        if {$other_inst eq $leaf_inst || $other_root ne $root || abs($other_arrival - $arrival) > 10.0
            || ([dict exists $added [$other_inst getName]] && [dict get $added [$other_inst getName]] >= 2)} {
          continue
        }
        set d [distance $other_inst $x $y]
        if {$d <= $best_distance} {
          set best_distance $d
          set best $other
        }
      }
      set name [[$pin getInst] getName]
      if {$best eq ""} {
        puts [format "Clock sink %s: %.1f um from %s, no leaf within reach; kept" $name \
          [expr {$current / 1000.0}] [$leaf_inst getName]]
        incr kept
        continue
      }
      lassign $best other_inst other_net
      $pin disconnect
      $pin connect $other_net
      dict incr added [$other_inst getName]
      incr moved
      puts [format "Clock sink %s: %.1f um from %s, moved to %s at %.1f um" $name \
        [expr {$current / 1000.0}] [$leaf_inst getName] [$other_inst getName] [expr {$best_distance / 1000.0}]]
    }
  }
  puts "Clock sinks beyond [format %.1f $clock_sink_reach] um of their leaf: $moved moved, $kept kept"
  estimate_parasitics -placement
}

# ROUTING
# The platform's quarter of every layer is held back for the detailed router, unless the level's
# settings give their own shares. The router stops with an error if the overflow does not clear, and
# its congestion report is left for the viewer.
if {![info exists routing_adjustments]} {
  set routing_adjustments [list $signal_layers 0.25]
}
foreach {layers adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
pin_access
global_route -congestion_report_file build/$level/reports/congestion.rpt -verbose

estimate_parasitics -global_routing
puts "AFTER GLOBAL ROUTE"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# REPAIR ON ROUTED WIRES
keep_port_nets
# Only the nets that repair or legalization touched are routed again.
repair_design {*}$slew_args
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file build/$level/reports/congestion_repair_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
unset_dont_use [get_lib_cells */HB*]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent

# Upsizing for setup left three buffers of the tile over the slew limit, so the electrical repair
# runs once more.
repair_design {*}$slew_args
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file build/$level/reports/congestion_repair_timing.rpt
check_placement -verbose
global_connect

estimate_parasitics -global_routing
puts "AFTER REPAIR"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 5 -format end -digits 1
report_checks -path_delay min -group_path_count 5 -format end -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
write_endpoint_slack build/$level/reports/endpoints_global_route

write_db build/$level/9_global_route.odb
