source flow/libraries.tcl
set level $::env(LEVEL)
read_db build/$level/11_eco.odb
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
file mkdir build/$level/reports
source flow/eco_procs.tcl

# SIGN-OFF'S CHECK
# The router counted no marker on the partition, yet its checker, run afresh on the finished layout
# as sign-off runs it, found a corner spacing on M3. A bare check also reports false markers on the
# edges of its own tiles, so the layout is checked twice, the second time with the grid moved by half
# a tile, and only markers found both times count. Their nets lose their wires and are routed again.

# The markers of one check: a list of {type layer box nets}.
proc check_markers {name origin_shift} {
  global block level
  set grid [$block getGCellGrid]
  set xs [$grid getGridX]
  set ys [$grid getGridY]
  set step [expr {[lindex $xs 1] - [lindex $xs 0]}]
  set die [$block getDieArea]
  set origin [expr {round($origin_shift * $step)}]
  $grid resetGrid
  $grid addGridPatternX [expr {[$die xMin] + $origin}] [expr {([$die dx] - $origin) / $step}] $step
  $grid addGridPatternY [expr {[$die yMin] + $origin}] [expr {([$die dy] - $origin) / $step}] $step
  set report build/$level/reports/$name.rpt
  drt::check_drc -output_file $report -marker_name $name
  $grid resetGrid
  $grid addGridPatternX [lindex $xs 0] [llength $xs] $step
  $grid addGridPatternY [lindex $ys 0] [llength $ys] [expr {[lindex $ys 1] - [lindex $ys 0]}]

  set markers [list]
  set file [open $report]
  set type ""
  set nets [list]
  while {[gets $file line] >= 0} {
    if {[regexp {violation type: (.*)$} $line -> type]} {
      set nets [list]
    } elseif {[regexp {srcs: (.*)$} $line -> sources]} {
      foreach source [split $sources " "] {
        if {[regexp {^net:(.*)$} $source -> net]} {
          lappend nets $net
        }
      }
    } elseif {[regexp {bbox = (.*) on Layer (\S+)} $line -> box layer]} {
      lappend markers [list $type $layer $box $nets]
    }
  }
  close $file
  return $markers
}

proc real_markers {round} {
  set first [check_markers check_${round}_a 0]
  set second [check_markers check_${round}_b 3.5]
  set real [list]
  foreach marker $first {
    if {$marker in $second} {
      lappend real $marker
    }
  }
  puts "Route check $round: [llength $first] and [llength $second] markers, [llength $real] in both"
  foreach marker $real {
    puts "  $marker"
  }
  return $real
}

for {set round 1} {1} {incr round} {
  set markers [real_markers $round]
  if {[llength $markers] == 0} break
  if {$round > 2} {
    error "[llength $markers] markers remain after two rounds of rerouting"
  }
  set nets [list]
  foreach marker $markers {
    foreach name [lindex $marker 3] {
      if {$name ni $nets} {
        lappend nets $name
      }
    }
  }
  foreach name $nets {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "Rerouting [llength $nets] nets"

  # The router's own count on a layout read back is not the layout's (route_without_rules: 4,113 at
  # the tile in run R9, where this check found 6), and each of its passes then took about 8 minutes.
  # The route has two passes, the first of which routes the cleared nets, because this check judges
  # the result. A pin without an access point clears its cell's nets and the route runs again.
  route_without_rules repair_$round 3 -droute_end_iter 1
}

write_db build/$level/12_route_check.odb
