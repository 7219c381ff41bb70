# PROCEDURES OF THE ECO STAGE
# Sourced by flow/eco.tcl, which sets level and block first.

# TIMING ON EXTRACTED WIRES
# Global routing's estimate missed what the router built by up to 60 ps of setup on the tile's
# queue, so the last repair reads the extracted parasitics, as sign-off does. A net that repair makes
# has no extracted wires until the next extraction. The extraction runs in a session of its own (it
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

proc report_state {title} {
  puts $title
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  report_check_types -max_slew -max_capacitance -violators
}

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

# Removes the wires of the given signal nets; returns how many it removed.
proc destroy_wires {nets} {
  set count 0
  foreach net $nets {
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
  return $count
}

# The fill masters in the block, to place the same fill again after an edit.
proc fill_masters {} {
  global block
  set masters [list]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(FILLER|DECAP)} $master] && $master ni $masters} {
      lappend masters $master
    }
  }
  return $masters
}

# The nets whose pins changed, or whose cells changed master (beyond a threshold-voltage swap), place
# or orientation, between two states; by name.
proc touched_nets {before after pins_before pins_after} {
  global block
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
  return $touched
}

# The detailed route. Where the router stops on a pin without an access point (DRT-1231), the nets of
# that pin's cell lose their wires too and the router runs again, up to the given number of attempts.
# Its messages go to a file as well, because the error names the pin only there. Further arguments go
# to detailed_route.
proc route_in_detail {name attempts args} {
  global level block
  set router_log build/$level/reports/$name.log
  for {set attempt 1} {1} {incr attempt} {
    utl::teeFileBegin $router_log
    set failed [catch {detailed_route -output_drc build/$level/reports/route_drc_$name.rpt -verbose 1 {*}$args} \
      message]
    utl::teeFileEnd
    if {!$failed} {
      return
    }
    set file [open $router_log]
    set text [read $file]
    close $file
    # Every pin that the router names, since one run can name several.
    set pins [regexp -all -inline {Pin (\S+)/([^/\s]+) does not have access point} $text]
    if {$attempt >= $attempts || [llength $pins] == 0} {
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
      set nets [list]
      foreach iterm [$cell getITerms] {
        lappend nets [$iterm getNet]
      }
      destroy_wires $nets
    }
  }
}

# The detailed route of an ECO or a repair, on a layout read back. The router checks a routed net's
# non-default rule against the supply rails, which its first route does not, so every via of a clock
# trunk beside a rail becomes a marker once the layout is read back: the rules come off the nets for
# this route and go back on after it. The route's error, once every attempt of route_in_detail is
# spent, comes after the rules are back. Returns the router's own count of markers at its end.
#
# That count is not the layout's. On a layout read back the router keeps counting markers that the
# written layout does not hold: in run R3b it stood at 2,274 from the fifth pass to the 64th, the route
# check found none in both its grids and sign-off's DRC deck passed the GDS; in run R9 it stood at
# 1,918 and then 1,924, among them 12 shorts on net12593, on which neither grid of the route check
# found a marker. The route check (flow/route_check.tcl) therefore judges the written layout, and
# sign-off's DRC deck the GDS.
proc route_without_rules {name attempts args} {
  global block
  set rules [dict create]
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      dict set rules [$net getName] [$net getNonDefaultRule]
      $net setNonDefaultRule NULL
    }
  }
  set failed [catch {route_in_detail $name $attempts {*}$args} message]
  dict for {net_name rule} $rules {
    [$block findNet $net_name] setNonDefaultRule $rule
  }
  if {$failed} {
    error $message
  }
  return [route_markers $name]
}

# ELECTRICAL REPAIR ON EXTRACTED WIRES
# repair_design judges every net on wire-load models once the extraction is loaded (EST-0027): in run
# R3e it saw 29 slew misses where the extraction had 2, and put BUFx2s in the middle of 100 um wires,
# whose nets then read up to 356.1 ps against 320 ps in sign-off. This repair reads the extracted
# wires instead. For each net with a pin over its slew limit, the driver steps up through the larger
# sizes of its own cell family and threshold voltage, and keeps the first that brings every pin of the
# net under the target share of its limit. A net that no size mends and that ends at a partition's
# input (a 150 ps limit) gets a buffer at that pin, so that the long wire ends at a cell input with
# the cells' 320 ps. Any other net takes the size that gives it the lowest slew, if that is under
# the limit, and is otherwise left as it is and named.

# The pins over their slew limit, by net, from the timer's report at the loaded corners.
proc slew_violators {report} {
  report_check_types -max_slew -violators > $report
  set file [open $report]
  set text [read $file]
  close $file
  set nets [dict create]
  foreach line [split $text \n] {
    if {[regexp {^\s*$|^max slew$|^Pin\s+Limit\s+Slew\s+Slack$|^-+$} $line]} continue
    if {![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+-[0-9.]+ \(VIOLATED\)$} $line -> name limit slew]} {
      error "slew report $report: unparsed line '$line'"
    }
    set net [get_nets -of_objects [get_pins $name]]
    dict lappend nets [get_full_name $net] [list $name $limit]
  }
  return $nets
}

# The largest share of its limit that any of the given pins reaches.
proc worst_slew_share {limits} {
  set worst 0.0
  dict for {name limit} $limits {
    set share [expr {[get_property [get_pins $name] slew_max] / $limit}]
    if {$share > $worst} {
      set worst $share
    }
  }
  return $worst
}

# The cells that repair may not pick, as the resizer holds them at this point (report_dont_use), so
# that the flow's bar and the level's frees (scan flop sizes) count as they do for repair_timing.
proc dont_use_cells {report} {
  utl::teeFileBegin $report
  report_dont_use
  utl::teeFileEnd
  return [read_dont_use_cells $report]
}

# The cell names of a report_dont_use listing; any other line is an error.
proc read_dont_use_cells {report} {
  set file [open $report]
  set text [read $file]
  close $file
  set cells [dict create]
  set header 0
  foreach line [split $text \n] {
    if {[regexp {^\s*$} $line]} continue
    if {$line eq "Don't Use Cells:"} {
      set header 1
    } elseif {$header && [regexp {^  (\S+)$} $line -> name]} {
      dict set cells $name 1
    } else {
      error "dont-use report $report: unparsed line '$line'"
    }
  }
  if {!$header} {
    error "dont-use report $report: no list of cells"
  }
  return $cells
}

# The larger sizes of a cell in its family and flavour, smallest first, from the same library.
# (sta::find_equiv_cells stopped this OpenROAD with a segmentation fault.)
proc larger_sizes {lib_cell dont_use} {
  set name [get_name $lib_cell]
  if {![regexp {^(.+?)x[0-9]+(p[0-9]+)?f?_ASAP7_75t_(L|R|SL)$} $name -> family fraction flavour]} {
    return {}
  }
  set library [get_name [get_property $lib_cell library]]
  set area [get_property $lib_cell area]
  set sizes [list]
  foreach other [get_lib_cells $library/${family}x*_ASAP7_75t_$flavour] {
    set other_name [get_name $other]
    if {![regexp "^${family}x\[0-9\]+(p\[0-9\]+)?f?_ASAP7_75t_$flavour\$" $other_name]
        || [dict exists $dont_use $other_name] || [get_property $other area] <= $area} {
      continue
    }
    lappend sizes [list [get_property $other area] $other_name]
  }
  set names [list]
  foreach size [lsort -real -index 0 $sizes] {
    lappend names [lindex $size 1]
  }
  return $names
}

proc repair_slew_on_extraction {report target pin_buffer} {
  set violators [slew_violators $report]
  puts "ECO electrical repair: [dict size $violators] nets over their slew limit"
  if {[dict size $violators] > 0} {
    set dont_use [dont_use_cells [file rootname $report]_dont_use.rpt]
  }
  set sized 0
  set buffered 0
  set left 0
  dict for {net pins} $violators {
    set limits [dict create]
    set partition_pins [list]
    foreach pin $pins {
      lassign $pin name limit
      dict set limits $name $limit
      if {[[[[sta::sta_to_db_pin [get_pins $name]] getInst] getMaster] isBlock]} {
        lappend partition_pins $name
      }
    }
    set before [worst_slew_share $limits]
    set mended 0
    set best_size ""
    set best_share $before
    set driver [get_pins -quiet -of_objects [get_nets $net] -filter direction==output]
    if {[llength $driver] == 1} {
      set cell [get_cells -of_objects $driver]
      set original [get_lib_cells -of_objects $cell]
      foreach size [larger_sizes $original $dont_use] {
        replace_cell $cell [lindex [get_lib_cells */$size] 0]
        set share [worst_slew_share $limits]
        if {$share <= $target} {
          puts [format "  %s: driver %s from %s to %s, worst pin %.2f of its limit (was %.2f)" $net \
            [get_full_name $cell] [get_name $original] $size $share $before]
          set mended 1
          incr sized
          break
        }
        if {$share < $best_share} {
          set best_size $size
          set best_share $share
        }
      }
      if {!$mended} {
        replace_cell $cell [lindex [get_lib_cells */[get_name $original]] 0]
      }
    }
    # A net that no size brings under the target, and that ends at no partition pin, takes the size
    # that gives it the lowest slew, if that is under the limit.
    if {!$mended && [llength $partition_pins] == 0 && $best_size ne "" && $best_share < 1.0} {
      replace_cell $cell [lindex [get_lib_cells */$best_size] 0]
      puts [format "  %s: driver %s from %s to %s, worst pin %.2f of its limit (was %.2f), short of %.2f" \
        $net [get_full_name $cell] [get_name $original] $best_size $best_share $before $target]
      set mended 1
      incr sized
    }
    if {!$mended && [llength $partition_pins] > 0} {
      foreach name $partition_pins {
        set box [[sta::sta_to_db_pin [get_pins $name]] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2000.0}]
        set y [expr {([$box yMin] + [$box yMax]) / 2000.0}]
        # Without a name of its own, insert_buffer stopped this OpenROAD with a segmentation fault.
        insert_buffer -load_pins [get_pins $name] -buffer_cell $pin_buffer -location [list $x $y] \
          -buffer_name eco_pin_buffer_$buffered -net_name eco_pin_net_$buffered
        puts [format "  %s: %s at the partition pin %s (%.1f, %.1f), worst pin was %.2f of its limit" \
          $net $pin_buffer $name $x $y $before]
        incr buffered
      }
      set mended 1
    }
    if {!$mended} {
      puts [format "  %s: not mended by sizing, worst pin %.2f of its limit" $net $before]
      incr left
    }
  }
  puts "ECO electrical repair: $sized drivers resized, $buffered partition pins buffered, $left nets left"
}

# The markers that a detailed route left, from its report; a missing report is an error.
proc route_markers {name} {
  global level
  set file [open build/$level/reports/route_drc_$name.rpt]
  set text [read $file]
  close $file
  return [regexp -all {violation type:} $text]
}

# The scan_in ports of the partitions' chains and their clocks: chain 8i is on rx_clk of phy i, chain
# 8i+1 on its tx_clk and the other six on core_clk, as the tile's constraints give them.
proc partition_scan_clocks {} {
  set clocks [dict create]
  for {set chain 0} {$chain < 64} {incr chain} {
    set phy [expr {$chain / 8}]
    switch -- [expr {$chain % 8}] {
      0 { set clock rx_clk$phy }
      1 { set clock tx_clk$phy }
      default { set clock core_clk }
    }
    dict set clocks "scan_in\[$chain\]" $clock
  }
  return $clocks
}

package require json

# THRESHOLD-VOLTAGE REPAIR ON THE ROUTED DATABASE
# The flavours of a cell share their outline and pins, so a swap keeps every place and every wire.
# OpenROAD's repair_timing made the same swaps in run R6, but took the wires off the swapped cells'
# nets (101 nets, failed by sign-off's parasitics check), and routing those nets again moved timing
# by more than the swaps had gained. The swaps are therefore made on the database itself, one at a
# time on the worst path, with timing read from the extracted wires after each. The reports are
# named after the given prefix.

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
proc worst_path_cells {prefix} {
  global block
  global level
  set report_file build/$level/reports/${prefix}_worst_path.json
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
      set inst [timer_inst $inst_name]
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

# The database's cell, or cell pin, that the timer names, or NULL. The timer gives names without the
# escapes that the database keeps in names from the hierarchy (g_column\[0\].u_tx_path/...).
proc timer_inst {name} {
  global block
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  return $inst
}

proc timer_iterm {name} {
  global block
  set cut [string last / $name]
  set inst [timer_inst [string range $name 0 [expr {$cut - 1}]]]
  if {$cut < 0 || $inst eq "NULL"} {
    return NULL
  }
  return [$inst findITerm [string range $name [expr {$cut + 1}] end]]
}

proc endpoint_slack {name} {
  set pin [expr {[string first / $name] >= 0 ? [get_pins $name] : [get_ports $name]}]
  return [get_property $pin slack_max]
}

# Swaps cells on the worst setup path to the next faster flavour until setup reaches the target, and
# then the drivers of nets over the slew limit to SLVT. A swap that takes hold below the smaller of
# its target and the starting hold, or does not help the path that it was made for, is undone.
# Returns the number of swaps kept; the list goes to build/LEVEL/reports/PREFIX_swaps.txt.
proc swap_repair {prefix setup_target hold_target swap_limit} {
  global level block
  set bare_before [bare_nets]
  if {[llength $bare_before] > 0} {
    error "ECO: [llength $bare_before] nets have no wires before the repair ([lrange $bare_before 0 4])"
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
    lassign [worst_path_cells $prefix] endpoint cells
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
  report_check_types -max_slew -violators > build/$level/reports/${prefix}_slew.rpt
  set file [open build/$level/reports/${prefix}_slew.rpt]
  set text [read $file]
  close $file
  foreach {line pin} [regexp -all -inline -line {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $text] {
    if {[string first / $pin] < 0} {
      puts "ECO: port $pin is over its slew limit; its driver is outside this level"
      continue
    }
    set iterm [timer_iterm $pin]
    if {$iterm eq "NULL"} {
      error "ECO: the timer names a pin $pin that the database does not hold"
    }
    if {[$iterm getNet] eq "NULL"} continue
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
  set file [open build/$level/reports/${prefix}_swaps.txt w]
  foreach item $swapped {
    puts $file [join $item "  "]
  }
  close $file
  puts "ECO: final repair swapped the threshold voltage of [llength $swapped] cells and undid $undone swaps\
    (build/$level/reports/${prefix}_swaps.txt)"
  set bare_after [bare_nets]
  if {[llength $bare_after] > 0} {
    error "ECO: the swaps left [llength $bare_after] nets without wires ([lrange $bare_after 0 4])"
  }
  return [llength $swapped]
}
