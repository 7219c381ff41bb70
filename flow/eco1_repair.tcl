# FUNCTIONAL ECO 1: REPAIR ON THE EXTRACTED LAYOUT
# From the routed patch (11_eco_route) to 11_eco. Only threshold-voltage swaps are made here
# (swap_repair in flow/eco_procs.tcl), so every place and every wire stays as routed.
source flow/libraries.tcl
set level $::env(LEVEL)
read_stage $level 11_eco_route {SS FF}
set block [ord::get_db_block]
file mkdir build/$level/reports
source flow/eco_procs.tcl

set ::clock_tree_built 1
read_sdc constraints/${level}_func.sdc
read_extraction 11_eco_route eco1_route
report_state "AFTER ECO ROUTE"

# CLOCK TRUNKS BESIDE THE PATCH
# The patch's route takes the trunks' spacing rule off (route_without_rules in flow/eco_procs.tcl), so
# its new wires can run beside a trunk at the default spacing. In run R10 the trunks that cross the
# register block rose by 12% to 50% in extracted capacitance over the start layout's, the sinks of
# columns 5 to 7 came up to 10 ps later, and the whole tile's core_clk skew went from 97.1 ps to
# 104.3 ps (limit 100 ps). The drivers of those trunks get the SLVT flavour of their cell, which keeps
# every wire and gives back part of the delay that the wires added.
#
# The swapped drivers are a fixed list, because the ECO's detailed route does not repeat to the byte
# (run R11's 11_eco_route.odb differs from run R10's, made from the same start database and plan; the
# router's logs part at track assignment), and a rule applied to each build's own extraction picked
# 10 trunks on run R10's route and 11 on run R11's (clknet_6_45__leaf_core_clk rose by 11.6% there).
# The list is the set that the rule (a rise of more than trunk_rise) picked on run R11's route, and it
# equals the clock buffers that the frozen table of signoff/fec_tile_eco1.toml excepts; the two are
# changed together. Every build measures each trunk again: a listed trunk that rose by less and an
# unlisted trunk that rose by more are named in the report and the log, and the own scripts' skew and
# flat hold figures judge the result.
set trunk_rise 0.10
set clock_swap_drivers {
  clkbuf_2_2_0_core_clk clkbuf_3_4_0_core_clk clkbuf_3_5_0_core_clk clkbuf_5_18_0_core_clk
  clkbuf_5_19_0_core_clk clkbuf_5_22_0_core_clk clkbuf_6_37__f_core_clk clkbuf_6_39__f_core_clk
  clkbuf_6_43__f_core_clk clkbuf_6_45__f_core_clk clkbuf_6_47__f_core_clk
}

# Each named net's total capacitance in a SPEF file. A net that the file lacks is an error.
proc spef_net_caps {spef names} {
  set wanted [dict create]
  foreach name $names {
    dict set wanted $name 1
  }
  set map [dict create]
  set caps [dict create]
  set file [open $spef]
  while {[gets $file line] >= 0} {
    if {[regexp {^\*([0-9]+)\s+(\S+)$} $line -> index name]} {
      dict set map *$index [string map {\\ ""} $name]
    } elseif {[regexp {^\*D_NET\s+(\S+)\s+(\S+)} $line -> key cap]} {
      set name [string map {\\ ""} [expr {[dict exists $map $key] ? [dict get $map $key] : $key}]]
      if {[dict exists $wanted $name]} {
        dict set caps $name $cap
      }
    }
  }
  close $file
  foreach name $names {
    if {![dict exists $caps $name]} {
      error "ECO: $spef has no net $name"
    }
  }
  return $caps
}

set trunks [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && [$net getNonDefaultRule] ne "NULL"} {
    dict set trunks [$net getName] $net
  }
}
if {[dict size $trunks] == 0} {
  error "ECO: the tile has no clock trunk with a non-default rule"
}
set listed [dict create]
foreach name $clock_swap_drivers {
  dict set listed $name 1
}
set start_caps [spef_net_caps $::env(START_SPEF) [dict keys $trunks]]
set route_caps [spef_net_caps build/$level/reports/eco1_route.spef [dict keys $trunks]]
set clock_swaps [list]
set unlisted_rises 0
set listed_flat 0
dict for {name net} $trunks {
  set before [dict get $start_caps $name]
  set after [dict get $route_caps $name]
  set rose [expr {$after > $before * (1.0 + $trunk_rise)}]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    if {$rose} {
      error "ECO: trunk $name rose by more than [expr {round(100 * $trunk_rise)}]% and has no driving cell"
    }
    continue
  }
  set inst [$driver getInst]
  set line [format "%s  %s  %.2f%% more capacitance (%s to %s)" $name [$inst getName] \
    [expr {100.0 * ($after / $before - 1.0)}] $before $after]
  if {![dict exists $listed [$inst getName]]} {
    if {$rose} {
      puts "ECO: trunk $line, over the rise, but its driver is not in the fixed list and keeps its cell"
      lappend clock_swaps "$line  NOT SWAPPED: over the rise, not listed"
      incr unlisted_rises
    }
    continue
  }
  dict unset listed [$inst getName]
  set old [$inst getMaster]
  if {![regexp {^((BUF|INV)[^_]*_ASAP7_75t_)(L|R)$} [$old getName] -> stem]} {
    error "ECO: listed trunk driver [$inst getName] is a [$old getName], not a buffer or inverter with a faster flavour"
  }
  set fastest [[ord::get_db] findMaster ${stem}SL]
  $inst swapMaster $fastest
  set note [expr {$rose ? "" : "  (listed; under the rise in this route)"}]
  if {!$rose} {
    incr listed_flat
  }
  lappend clock_swaps "$line  [$old getName]  [$fastest getName]$note"
}
if {[dict size $listed] > 0} {
  error "ECO: the fixed list names [join [dict keys $listed] {, }], which drive no clock trunk"
}
set file [open build/$level/reports/eco1_clock_swaps.txt w]
puts $file [join $clock_swaps \n]
close $file
puts "ECO: [llength $clock_swap_drivers] listed clock trunk drivers swapped to SLVT, $listed_flat of them on\
  trunks that rose by [expr {round(100 * $trunk_rise)}]% or less in this route; $unlisted_rises unlisted\
  trunks rose by more (build/$level/reports/eco1_clock_swaps.txt)"
report_state "AFTER CLOCK SWAPS"

# Setup is repaired to a margin over the flow's timer, which read 7 ps below sign-off in run R6; a swap
# that takes hold below its margin, or does not help the path that it was made for, is undone.
swap_repair eco1 10.0 5.0 150
write_db build/$level/11_eco.odb

# The patch must leave timing and slew met, since release 1.1 met them; what it touched is named in
# the endpoint reports. A miss is reported and left to sign-off.
report_state "AFTER FINAL REPAIR"
write_endpoint_slack build/$level/reports/endpoints_eco1
set worst_setup [worst_slack -max]
set worst_hold [worst_slack -min]
set slew_misses [sta::max_slew_violation_count]
set cap_misses [sta::max_capacitance_violation_count]
puts [format "ECO: worst setup %.1f ps, worst hold %.1f ps, %d slew and %d capacitance misses" \
  $worst_setup $worst_hold $slew_misses $cap_misses]
if {$worst_setup < 0 || $worst_hold < 0 || $slew_misses > 0 || $cap_misses > 0} {
  puts "ECO: the patched tile misses timing after its final repair"
} else {
  puts "ECO: nothing to repair"
}
