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
