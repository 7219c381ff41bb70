source flow/libraries.tcl
set level $::env(LEVEL)
read_stage $level 12_route_check {SS FF}

# LAYOUT AND NETLIST
# Written before extraction, which drops the router's patches from the database in memory.
write_def build/$level/final.def
set physical_only [list]
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only build/$level/final.v

# EXTRACTION
# The kit has one set of extraction rules, so both corners read the same parasitics.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef build/$level/final.spef
foreach corner {SS FF} {
  read_spef -corner $corner build/$level/final.spef
}

# TIMING ON EXTRACTED WIRES
set ::clock_tree_built 1
read_sdc constraints/${level}_func.sdc
puts "FINAL TIMING $level func"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
foreach corner {SS FF} {
  puts "Corner $corner"
  report_checks -scenes $corner -path_delay max -group_path_count 5 -format end -digits 1
  report_checks -scenes $corner -path_delay min -group_path_count 5 -format end -digits 1
}
report_checks -path_delay max -digits 1 -fields {slew cap fanout}
report_clock_latency -digits 1
report_clock_skew -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
