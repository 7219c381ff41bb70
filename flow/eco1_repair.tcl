# FUNCTIONAL ECO 1: REPAIR ON THE EXTRACTED LAYOUT
# From the routed patch (11_eco_route) to 11_eco. Only threshold-voltage swaps are made here: the
# flavours of a cell share their outline and pins, so a swap keeps every place and every wire.
# OpenROAD's repair_timing made the same swaps in run R6, but took the wires off the swapped cells'
# nets (101 nets, failed by sign-off's parasitics check), and routing those nets again moved timing
# by more than the swaps had gained. The swaps are therefore made here on the database itself, one
# at a time on the worst path, with timing read from the extracted wires after each.
source flow/libraries.tcl
set level $::env(LEVEL)
read_stage $level 11_eco_route {SS FF}
set block [ord::get_db_block]
file mkdir build/$level/reports
source flow/eco_procs.tcl
package require json

set ::clock_tree_built 1
read_sdc constraints/${level}_func.sdc
read_extraction 11_eco_route eco1_route
report_state "AFTER ECO ROUTE"

# Setup is repaired to a margin over the flow's timer, which read 7 ps below sign-off in run R6; a swap
# that takes hold below its margin, or does not help the path that it was made for, is undone.
set setup_target 10.0
set hold_target 5.0
set swap_limit 150

# Every signal net's wire, to show that no swap takes one off.
proc bare_nets {} {
  global block
  set bare [list]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} {
      lappend bare [$net getName]
    }
  }
  return $bare
}
set bare_before [bare_nets]
if {[llength $bare_before] > 0} {
  error "ECO: [llength $bare_before] nets have no wires before the repair ([lrange $bare_before 0 4])"
}

# The next faster flavour of a master, or "" for SLVT and for cells without flavours.
proc faster_master {master} {
  set name [$master getName]
  if {[regexp {^(.*_ASAP7_75t_)R$} $name -> stem]} {
    set faster ${stem}L
  } elseif {[regexp {^(.*_ASAP7_75t_)L$} $name -> stem]} {
    set faster ${stem}SL
  } else {
    return ""
  }
  set result [[ord::get_db] findMaster $faster]
  if {$result eq "NULL"} {
    return ""
  }
  return $result
}

# The worst setup path's endpoint, and its combinational cells as {instance delay}, largest delay first.
# Flops, macros and the clock network keep their cells: the frozen clock tree and the launching flops
# stay as released.
proc worst_path_cells {} {
  global block
  global level
  set report_file build/$level/reports/eco1_worst_path.json
  report_checks -path_delay max -group_path_count 1 -sort_by_slack -format json > $report_file
  set file [open $report_file]
  set text [read $file]
  close $file
  # The timer's warnings come ahead of the report in the same file.
  set start [string first "\{\"checks\"" $text]
  if {$start < 0} {
    error "ECO: no path report in $report_file"
  }
  set report [json::json2dict [string range $text $start end]]
  set paths [dict get $report checks]
  if {[llength $paths] == 0} {
    error "ECO: the timer reported no setup path"
  }
  set endpoint [dict get [lindex $paths 0] endpoint]
  set points [dict get [lindex $paths 0] source_path]
  set cells [list]
  set previous ""
  foreach point $points {
    set inst_name [dict get $point instance]
    set arrival [dict get $point arrival]
    if {$inst_name ne "" && $previous ne "" && [lindex $previous 0] eq $inst_name} {
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} {
        error "ECO: the timer names a cell $inst_name that the database does not hold"
      }
      if {![[$inst getMaster] isSequential] && [[$inst getMaster] getType] eq "CORE"} {
        lappend cells [list $inst [expr {$arrival - [lindex $previous 1]}]]
      }
    }
    set previous [list $inst_name $arrival]
  }
  return [list $endpoint [lsort -real -decreasing -index 1 $cells]]
}

proc endpoint_slack {name} {
  set pin [expr {[string first / $name] >= 0 ? [get_pins $name] : [get_ports $name]}]
  return [get_property $pin slack_max]
}

set swapped [list]
set undone 0
set tried [dict create]
set worst_hold_start [worst_slack -min]
set hold_floor [expr {min($hold_target, $worst_hold_start)}]
while {[llength $swapped] < $swap_limit} {
  set worst [worst_slack -max]
  if {$worst >= $setup_target} break
  set candidate ""
  lassign [worst_path_cells] endpoint cells
  foreach item $cells {
    lassign $item inst delay
    if {[dict exists $tried [$inst getName]]} continue
    set faster [faster_master [$inst getMaster]]
    if {$faster eq ""} continue
    set candidate $inst
    break
  }
  if {$candidate eq ""} {
    puts "ECO: no cell on the worst path is left to swap"
    break
  }
  set old [$candidate getMaster]
  dict set tried [$candidate getName] 1
  set endpoint_before [endpoint_slack $endpoint]
  $candidate swapMaster $faster
  set endpoint_after [endpoint_slack $endpoint]
  set after_setup [worst_slack -max]
  set after_hold [worst_slack -min]
  if {$endpoint_after <= $endpoint_before || $after_setup < $worst || $after_hold < $hold_floor} {
    $candidate swapMaster $old
    incr undone
  } else {
    lappend swapped [list [$candidate getName] [$old getName] [$faster getName]]
    dict unset tried [$candidate getName]
  }
}

# Drivers of nets over the slew limit go to SLVT. In run R6 the route left 13 pins up to 3 ps over
# the limit of 320 ps, all on one net of the patch.
report_check_types -max_slew -violators > build/$level/reports/eco1_slew.rpt
set file [open build/$level/reports/eco1_slew.rpt]
set text [read $file]
close $file
foreach {line pin} [regexp -all -inline -line {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $text] {
  set iterm [$block findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
  set driver [[$iterm getNet] getFirstOutput]
  if {$driver eq "NULL"} continue
  set inst [$driver getInst]
  set old [$inst getMaster]
  if {![regexp {^(.*_ASAP7_75t_)(L|R)$} [$old getName] -> stem]} continue
  set fastest [[ord::get_db] findMaster ${stem}SL]
  if {$fastest ne "NULL"} {
    $inst swapMaster $fastest
    lappend swapped [list [$inst getName] [$old getName] [$fastest getName]]
  }
}

set file [open build/$level/reports/eco1_swaps.txt w]
foreach item $swapped {
  puts $file [join $item "  "]
}
close $file
puts "ECO: final repair swapped the threshold voltage of [llength $swapped] cells and undid $undone swaps\
  (build/$level/reports/eco1_swaps.txt)"

set bare_after [bare_nets]
if {[llength $bare_after] > 0} {
  error "ECO: the swaps left [llength $bare_after] nets without wires ([lrange $bare_after 0 4])"
}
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
