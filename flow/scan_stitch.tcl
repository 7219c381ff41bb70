# SCAN CHAINS
# Stitched by location once the cells are placed. Each clock's flops are ordered along a snake
# through bands 5.4 um wide, falling-edge flops first so that every shift moves one place, and the
# order is cut into that clock's chains. SDFH has only QN, so every stage inverts. The bands are
# rows, or columns where the level's settings ask for them (scan_bands).
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set band_width 5.4
if {![info exists scan_bands]} {
  set scan_bands rows
}

proc snake_order {instances band_width} {
  global dbu scan_bands
  set keyed [list]
  foreach inst $instances {
    lassign [$inst getLocation] x y
    if {$scan_bands eq "columns"} {
      lassign [list $y $x] x y
    }
    set band [expr {int($y / ($band_width * $dbu))}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $along $inst]
  }
  set ordered [list]
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

proc scan_flops {clock edge} {
  global block
  set found [list]
  foreach register [all_registers -${edge}_clock $clock -cells] {
    set inst [sta::sta_to_db_inst $register]
    if {[regexp {^SDF} [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return $found
}

# Port connections go through the timer's network edits, which keep it in step with the database.
proc port_net {name} {
  global block
  set net [[$block findBTerm $name] getNet]
  if {$net eq "NULL"} {
    make_net $name
    connect_pin $name [get_ports $name]
    set net [$block findNet $name]
  }
  return $net
}

# The net that a flop's QN drives, made if the flop drives nothing else.
proc output_net {inst} {
  global block
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [$inst getName]_scan]
    $iterm connect $net
  }
  return $net
}

# The RTL ties each scan output low, so its tie cell goes when the chain takes the port.
proc take_output_port {name net} {
  global block
  set old [[$block findBTerm $name] getNet]
  if {$old ne "NULL"} {
    disconnect_pin [$old getName] [get_ports $name]
    set loads [list]
    set drivers [list]
    foreach iterm [$old getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      } elseif {[$iterm isOutputSignal]} {
        lappend drivers [$iterm getInst]
      }
    }
    if {[llength $loads] == 0 && [llength [$old getBTerms]] == 0} {
      foreach inst $drivers {
        delete_instance [$inst getName]
      }
      delete_net [$old getName]
    }
  }
  connect_pin [$net getName] [get_ports $name]
}

set chains_of [dict create]
set chain $scan_first_chain
foreach clock $scan_chain_clocks {
  dict lappend chains_of $clock $chain
  incr chain
}

dict for {clock chains} $chains_of {
  set order [concat [snake_order [scan_flops $clock fall] $band_width] \
                    [snake_order [scan_flops $clock rise] $band_width]]
  set count [llength $chains]
  set total [llength $order]
  puts "Scan: $total $clock flops in $count chains"
  for {set part 0} {$part < $count} {incr part} {
    set first [expr {$part * $total / $count}]
    set last [expr {($part + 1) * $total / $count - 1}]
    set members [lrange $order $first $last]

    # A chain must not end on a synchronizer's first stage, whose output may only feed the second.
    set end [expr {[llength $members] - 1}]
    set swap $end
    while {$swap > 0 && [string match *stage1* [[lindex $members $swap] getName]]} {
      incr swap -1
    }
    if {$swap != $end} {
      set moved [lindex $members $swap]
      set members [lreplace $members $swap $swap [lindex $members $end]]
      set members [lreplace $members $end $end $moved]
    }

    set chain [lindex $chains $part]
    set previous [port_net "scan_in\[$chain\]"]
    foreach inst $members {
      set scan_input [$inst findITerm SI]
      $scan_input disconnect
      $scan_input connect $previous
      set previous [output_net $inst]
    }
    take_output_port "scan_out\[$chain\]" $previous
  }
}
