# REPAIR SETTINGS OF THE ROUTING STAGES
# Sourced by global routing and the ECO after the level's routing settings (flow/LEVEL/routing.tcl).
# A setting that the level leaves unset changes nothing.

proc apply_routing_repair_settings {} {
  # Scan flops in larger sizes. The flow bars SDF* so that synthesis maps plain flops, which the
  # scan stage swaps for their scan twins; with this setting, repair may resize a scan flop within its
  # own edge and flavour (x1 to x4), since its QN drives the flop's whole fan-out.
  if {[info exists ::repair_scan_flop_sizes] && $::repair_scan_flop_sizes} {
    foreach edge {H L} {
      foreach size {2 3 4} {
        unset_dont_use [get_lib_cells */SDF${edge}x${size}_ASAP7_75t_*]
      }
    }
  }
  # A fanout limit for electrical repair, which then splits every net with more loads.
  if {[info exists ::repair_max_fanout]} {
    set_max_fanout $::repair_max_fanout [current_design]
  }
}
