# FUNCTIONAL ECO 1: PICTURE
# The region of the ECO'd tile that holds the cells that the ECO added, with those cells highlighted:
# the plan's cells, the pre-route repair's buffers and the CONTROL flop, found as the cells that the
# start database does not hold (fill aside). The highlight needs the GUI. Arguments by environment:
# LEVEL, STAGE, START_CELLS (the start database's cell names, one a line) and PICTURE (the output).
if {![gui::enabled]} {
  error "the picture needs the GUI: run openroad -gui"
}
set level $::env(LEVEL)
read_db build/$level/$::env(STAGE).odb
set block [ord::get_db_block]
set file [open $::env(START_CELLS)]
set start [dict create]
foreach name [split [read $file] \n] {
  dict set start $name 1
}
close $file

set added [list]
foreach inst [$block getInsts] {
  if {[dict exists $start [$inst getName]] || [regexp {^(FILLER|DECAP|TAP)} [[$inst getMaster] getName]]} continue
  lappend added $inst
}
if {[llength $added] == 0} {
  error "no added cell in build/$level/$::env(STAGE).odb"
}
set units [$block getDbUnitsPerMicron]
set x0 1e18
set y0 1e18
set x1 -1e18
set y1 -1e18
foreach inst $added {
  set box [$inst getBBox]
  set x0 [expr {min($x0, [$box xMin])}]
  set y0 [expr {min($y0, [$box yMin])}]
  set x1 [expr {max($x1, [$box xMax])}]
  set y1 [expr {max($y1, [$box yMax])}]
}
# A margin of 5 um around the added cells.
set area [list [expr {$x0 / double($units) - 5}] [expr {$y0 / double($units) - 5}] \
  [expr {$x1 / double($units) + 5}] [expr {$y1 / double($units) + 5}]]
foreach inst $added {
  gui::highlight_inst [$inst getName] 0
}
puts "[llength $added] added cells, in the area $area um"
# Wires hidden, so that the cells show.
save_image -area $area -width 1200 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} -display_option {Nets/Clock false} $::env(PICTURE)

# WHOLE TILE
# The whole die at 1,000 pixels, with the signal and clock wires and without the supply straps. The flow's
# layout_image.tcl at its finer grain failed to write this picture (GUI-0078) in run R8.
set die [$block getDieArea]
set whole [list [expr {[$die xMin] / double($units)}] [expr {[$die yMin] / double($units)}] \
  [expr {[$die xMax] / double($units)}] [expr {[$die yMax] / double($units)}]]
save_image -area $whole -width 1000 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Signal true} -display_option {Nets/Clock true} $::env(WHOLE_PICTURE)
