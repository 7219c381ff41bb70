# FUNCTIONAL ECO 1: THE PATCH
# From release 1.1's checked routed tile to 11_eco_route: the plan's edits, placement of the new cells
# with every start cell locked, repair of the touched nets, and their route.
source flow/libraries.tcl
set level $::env(LEVEL)
read_timing_views $level {SS FF}
read_db $::env(START_DB)
apply_dont_use
set_parasitics
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
file mkdir build/$level/reports
source flow/$level/routing.tcl
source flow/eco_procs.tcl
source $::env(PLAN)
set prefix $::env(PREFIX)
set eco_route_passes 10

# NAMES
# The database escapes the brackets of a register's name.
proc database_name {name} {
  global prefix
  return $prefix[string map [list "\[" "\\\[" "\]" "\\\]"] $name]
}

proc find_cell {name} {
  global block
  set inst [$block findInst [database_name $name]]
  if {$inst eq "NULL"} {
    error "ECO: no cell $name in the start database"
  }
  return $inst
}

# A net of the old netlist, found by its driver's output or, for an input of the module, by one of
# its loads. Every net is found before the first edit, while each old driver is still in place.
proc find_old_net {name} {
  global eco_drivers
  if {![dict exists $eco_drivers $name]} {
    error "ECO: the plan names no driver of $name"
  }
  lassign [dict get $eco_drivers $name] kind cell pin
  set iterm [[find_cell $cell] findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    error "ECO: $cell/$pin is not connected"
  }
  return $net
}

set old_nets [dict create]
dict for {name reference} $eco_drivers {
  dict set old_nets $name [find_old_net $name]
}

proc old_net {name} {
  global old_nets
  return [dict get $old_nets $name]
}

# A constant input gets a tie cell of its own, placed beside its load with the other new cells.
set new_nets [dict create]
set ties [list]
proc plan_net {name} {
  global new_nets block prefix ties
  if {$name in {1'h0 1'h1}} {
    set master [expr {$name eq "1'h1" ? "TIEHIx1_ASAP7_75t_R" : "TIELOx1_ASAP7_75t_R"}]
    set pin [expr {$name eq "1'h1" ? "H" : "L"}]
    set tie [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${prefix}eco1_tie_[llength $ties]]
    set net [odb::dbNet_create $block ${prefix}eco1_tie_net_[llength $ties]]
    [$tie findITerm $pin] connect $net
    lappend ties $tie
    return $net
  }
  if {[string match "eco1_net_*" $name]} {
    if {![dict exists $new_nets $name]} {
      dict set new_nets $name [odb::dbNet_create $block $prefix$name]
    }
    return [dict get $new_nets $name]
  }
  return [old_net $name]
}

set ::clock_tree_built 1
read_sdc constraints/${level}_func.sdc

# EDITS
set fill_masters [fill_masters]
set before [cell_state]
set pins_before [net_pins]
global_route -start_incremental

set added [list]
foreach cell $eco_added {
  lassign $cell name master flop pins
  set library_cell [[ord::get_db] findMaster $master]
  if {$library_cell eq "NULL"} {
    error "ECO: no master $master"
  }
  set inst [odb::dbInst_create $block $library_cell [database_name $name]]
  lappend added $inst
  foreach {pin net} $pins {
    if {$pin eq "CLK"} continue
    [$inst findITerm $pin] connect [plan_net $net]
  }
}

foreach item $eco_rewired {
  lassign $item name pin net
  set iterm [[find_cell $name] findITerm $pin]
  $iterm disconnect
  $iterm connect [plan_net $net]
}

# The removed gates' output nets go with them, once nothing else is on them. The flow's own buffers
# on such a net (placement and repair buffers, which the synthesized netlist does not hold) are left
# without a driver and lead only to loads that the patch moved, so they go too: in run R6 one of them
# stayed with an undriven input, which sign-off's structure check failed.
proc remove_dead {inst} {
  global removed plan_removed emptied
  set outputs [list]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend outputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  incr removed
  foreach net $outputs {
    if {[$net getFirstOutput] ne "NULL"} continue
    if {[llength [$net getBTerms]] > 0} {
      error "ECO: port net [$net getName] is left without a driver"
    }
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      if {[dict exists $plan_removed [$load getName]]} continue
      if {![regexp {^(BUF|HB)} [[$load getMaster] getName]]} {
        error "ECO: [$load getName]/[[$iterm getMTerm] getName] is left without a driver"
      }
      remove_dead $load
    }
    lappend emptied $net
  }
}

set plan_removed [dict create]
foreach name $eco_removed {
  dict set plan_removed [database_name $name] 1
}
set removed 0
set emptied [list]
foreach name $eco_removed {
  set inst [[ord::get_db_block] findInst [database_name $name]]
  if {$inst ne "NULL"} {
    remove_dead $inst
  }
}
foreach net [lsort -unique $emptied] {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
set added [concat $added $ties]
puts "ECO: [llength $added] cells added ([llength $ties] of them ties), $removed removed,\
  [llength $eco_rewired] pins rewired"

# PLACEMENT
# Each new cell starts at the mean of the cells on its nets, repeated so that a chain of new cells
# settles, and the detailed placer then puts it into the nearest free sites. Every other cell is
# locked meanwhile, so that no start cell moves.
proc neighbours_centre {inst placed} {
  set xs [list]
  set ys [list]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell eq $inst || ![dict exists $placed [$cell getName]]} continue
      lassign [$cell getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] == 0} {
    return {}
  }
  return [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
    [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
}

set placed [dict create]
foreach inst [$block getInsts] {
  if {$inst ni $added} {
    dict set placed [$inst getName] 1
  }
}
for {set pass 0} {$pass < 4} {incr pass} {
  foreach inst $added {
    set centre [neighbours_centre $inst $placed]
    if {$centre ne {}} {
      $inst setLocation {*}$centre
      $inst setPlacementStatus PLACED
      dict set placed [$inst getName] 1
    }
  }
}
foreach inst $added {
  if {[$inst getPlacementStatus] ne "PLACED"} {
    error "ECO: [$inst getName] has no placed neighbour"
  }
}

# Only the fill around the new cells' starting places goes, 8 um to each side and three rows up and
# down, so that the rest of the fill keeps its names and places.
set first_row [lindex [$block getRows] 0]
set row_height [[$first_row getSite] getHeight]
set row_origin [lindex [$first_row getOrigin] 1]
set half_width [expr {8 * [$block getDbUnitsPerMicron]}]
set fill_by_row [dict create]
foreach fill [$block getInsts] {
  if {[regexp {^(FILLER|DECAP)} [[$fill getMaster] getName]]} {
    dict lappend fill_by_row [[$fill getBBox] yMin] $fill
  }
}
set fill_removed 0
proc remove_fill_around {insts} {
  global fill_by_row fill_removed row_origin row_height half_width
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row_y [expr {$row_origin + ($y - $row_origin) / $row_height * $row_height}]
    for {set row [expr {$row_y - 3 * $row_height}]} {$row <= $row_y + 3 * $row_height} {incr row $row_height} {
      if {![dict exists $fill_by_row $row]} continue
      set kept [list]
      foreach fill [dict get $fill_by_row $row] {
        set box [$fill getBBox]
        if {[$box xMax] > $x - $half_width && [$box xMin] < $x + $half_width} {
          odb::dbInst_destroy $fill
          incr fill_removed
        } else {
          lappend kept $fill
        }
      }
      dict set fill_by_row $row $kept
    }
  }
}
remove_fill_around $added
puts "ECO: $fill_removed fill cells taken out around the new cells"

# Each new cell keeps a site free on each side, because in run R6 a new cell beside a counter flop
# left its SE pin without an access point (DRT-1231) and the router did not converge after that.
foreach inst $added {
  dpl::set_padding_inst $inst 1 1
}
set statuses [dict create]
foreach inst [$block getInsts] {
  if {$inst in $added} continue
  dict set statuses [$inst getName] [$inst getPlacementStatus]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
dict for {name status} $statuses {
  [$block findInst $name] setPlacementStatus $status
}
set moved 0
foreach inst [$block getInsts] {
  if {$inst in $added} continue
  set name [$inst getName]
  if {[dict exists $before $name] && [lrange [dict get $before $name] 1 2] ne [list [$inst getLocation] [$inst getOrient]]} {
    incr moved
  }
}
if {$moved > 0} {
  error "ECO: $moved start cells moved"
}

# CLOCK
# A new flop takes the leaf net of the nearest flop of the same module.
foreach cell $eco_added {
  lassign $cell name master flop pins
  if {!$flop} continue
  set inst [find_cell $name]
  lassign [$inst getLocation] x y
  set best ""
  set best_distance 1e18
  foreach other [$block getInsts] {
    if {$other eq $inst || ![string match "$prefix*" [$other getName]]} continue
    set clock [$other findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
    lassign [$other getLocation] ox oy
    set distance [expr {abs($ox - $x) + abs($oy - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best [$clock getNet]
    }
  }
  if {$best eq ""} {
    error "ECO: no clock net for $name"
  }
  [$inst findITerm CLK] connect $best
  puts "ECO: $name clocked by [$best getName]"
}

# REPAIR
# The new cells come at the synthesized netlist's sizes, and the old nets that they load had been
# buffered for their old loads only: in the first build a flop's output went to 720 ps of slew and
# setup to -280.8 ps. Electrical and setup repair therefore work on the placement estimate of the
# touched nets alone, with every other net held by dont_touch. A start cell cannot be held the same
# way, since buffering a net reconnects its loads, so a start cell that the repair resizes gets its
# old master back, since a larger cell would not fit its place; a threshold-voltage swap of the same
# width stays.
set touched [touched_nets $before [cell_state] $pins_before [net_pins]]
foreach net [$block getNets] {
  if {![dict exists $touched [$net getName]]} {
    $net setDoNotTouch 1
  }
}
set is_added [dict create]
foreach inst $added {
  dict set is_added [$inst getName] 1
}
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [$inst getMaster]
}
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin -skip_gate_cloning -skip_buffer_removal
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
set repaired [list]
set restored 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    lappend repaired $inst
    dict set is_added $name 1
  } elseif {![dict exists $is_added $name] && [$inst getMaster] ne [dict get $masters $name]} {
    set old [dict get $masters $name]
    if {[$old getWidth] != [[$inst getMaster] getWidth]} {
      $inst swapMaster $old
      incr restored
    }
  }
}
puts "ECO: repair added [llength $repaired] buffers; $restored start cells that it resized got their masters back"

# The repair's buffers get free sites around them too, and every new cell is legalized again with the
# start cells locked.
remove_fill_around $repaired
set added [concat $added $repaired]
foreach inst $repaired {
  dpl::set_padding_inst $inst 1 1
}
foreach inst [$block getInsts] {
  if {[dict exists $is_added [$inst getName]]} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
dict for {name status} $statuses {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setPlacementStatus $status
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $is_added $name]} continue
  if {[dict exists $before $name] && [lrange [dict get $before $name] 1 2] ne [list [$inst getLocation] [$inst getOrient]]} {
    error "ECO: start cell $name moved"
  }
}
check_placement -verbose

# ROUTING
# Only the nets whose pins changed or whose cells are new lose their wires.
set after [cell_state]
set touched [touched_nets $before $after $pins_before [net_pins]]
set cleared [destroy_wires [dict values $touched]]
global_route -end_incremental -congestion_report_file build/$level/reports/congestion_eco1.rpt
puts "ECO: [dict size $touched] nets touched, $cleared wires cleared"
set file [open build/$level/reports/eco1_nets.txt w]
puts $file [join [lsort [dict keys $touched]] \n]
close $file

# The router's own count of markers does not decide (route_without_rules): the route check that
# follows judges the written layout.
set markers [route_without_rules eco1_route 3 -droute_end_iter $eco_route_passes]
if {$markers > 0} {
  puts "ECO: the router counted $markers markers of its own after [expr {$eco_route_passes + 1}] passes;\
    the route check judges the written layout"
}

filler_placement $fill_masters
check_placement -verbose
global_connect
# The repair on the extracted wires is a stage of its own (flow/eco1_repair.tcl), so that it can run
# again without this route.
write_db build/$level/11_eco_route.odb
