source scripts/own/result.tcl
set level $::env(LEVEL)
set target $::env(UTILIZATION_PCT)
set band $::env(UTILIZATION_BAND)
set channel_limit $::env(CHANNEL_UM)
set limit "starting utilization $target% within $band points"
if {$level eq "fec_tile"} {
  append limit ", channels at most $channel_limit um"
}

own_run floor_metrics $limit {
  read_db [own_need $::env(DATABASE)]
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

  # AREAS
  set cell_area 0.0
  set memory_area 0.0
  set partitions [list]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[own_physical_only $master]} continue
    if {[$master getName] eq "fec_phy"} {
      lappend partitions $inst
    } elseif {[$master isBlock]} {
      set memory_area [expr {$memory_area + [own_micron_area $master]}]
    } else {
      set cell_area [expr {$cell_area + [own_micron_area $master]}]
    }
  }

  # UTILIZATION
  # A partition's cells over its core; the top's cells and SRAMs over the die less the partitions.
  if {$level eq "fec_tile"} {
    if {[llength $partitions] != 8} {
      error "[llength $partitions] partitions in the tile, not 8"
    }
    set die [$block getDieArea]
    set free [expr {double([$die dx]) * [$die dy] / $dbu / $dbu}]
    foreach partition $partitions {
      set free [expr {$free - [own_micron_area [$partition getMaster]]}]
    }
    set used [expr {$cell_area + $memory_area}]
    puts [format "cells %.1f um2, SRAMs %.1f um2, die less partitions %.1f um2" $cell_area $memory_area $free]
  } else {
    set core [$block getCoreArea]
    set free [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
    set used $cell_area
    puts [format "cells %.1f um2, core %.1f um2" $cell_area $free]
  }
  set utilization [expr {100.0 * $used / $free}]
  set passed [expr {abs($utilization - $target) <= $band}]
  set figure [format "starting utilization %.1f%%" $utilization]

  # CHANNELS
  # The gaps between neighbouring partitions along the row.
  if {$level eq "fec_tile"} {
    set boxes [lsort -integer -index 0 [lmap partition $partitions {
      set box [$partition getBBox]
      list [$box xMin] [$box xMax] [string map {\\ ""} [$partition getName]]
    }]]
    set widest 0.0
    for {set index 1} {$index < [llength $boxes]} {incr index} {
      lassign [lindex $boxes [expr {$index - 1}]] left_min left_max left_name
      lassign [lindex $boxes $index] right_min right_max right_name
      set width [expr {double($right_min - $left_max) / $dbu}]
      puts [format "channel %-16s %-16s %7.3f um" $left_name $right_name $width]
      set widest [expr {max($widest, $width)}]
      if {$width < 0 || $width > $channel_limit} {
        set passed 0
      }
    }
    append figure [format ", widest channel %.3f um" $widest]
  }
  own_finish floor_metrics $passed $figure $limit
}
