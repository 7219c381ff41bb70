source flow/libraries.tcl
set level $::env(LEVEL)
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "6_detail_place"}]
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
read_stage $level $stage {SS FF}

# PARASITICS AND CLOCKS
# Placement estimates until the level is routed, and the extracted parasitics after. Clocks are
# propagated from the tree's stage on.
set stage_number [lindex [split $stage _] 0]
if {$stage_number >= 7} {
  set ::clock_tree_built 1
}
if {$stage_number >= 12} {
  foreach corner {SS FF} {
    read_spef -corner $corner build/$level/final.spef
  }
}
if {$stage_number < 12} {
  estimate_parasitics -placement
}
read_sdc constraints/${level}_${mode}.sdc

# SETUP AT SS AND HOLD AT FF
puts "TIMING $level $stage $mode"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
foreach corner {SS FF} {
  puts "Corner $corner"
  report_checks -scenes $corner -path_delay max -group_path_count 3 -format end -digits 1
  report_checks -scenes $corner -path_delay min -group_path_count 3 -format end -digits 1
}
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -unique_paths_to_endpoint \
  -fields {fanout slew cap} -digits 1
report_checks -path_delay min -group_path_count 3 -digits 1
if {$stage_number >= 7} {
  report_clock_latency -digits 1
  report_clock_skew -digits 1
}

# DESIGN SIZE
# Cells are counted without taps and macros, by threshold-voltage flavour against the 32% SLVT ceiling.
report_design_area
set cells 0
set area 0.0
array set flavour_count {L 0 R 0 SL 0}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  incr cells
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
    incr flavour_count($flavour)
  }
}
puts [format "Cells without taps: %d, %.1f um2" $cells $area]
foreach flavour {L R SL} {
  puts [format "  %sVT: %d (%.1f%%)" $flavour $flavour_count($flavour) [expr {100.0 * $flavour_count($flavour) / $cells}]]
}
