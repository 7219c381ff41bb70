source scripts/own/result.tcl
set limit_pct $::env(LIMIT_PCT)

own_run hold_buffers "at most $limit_pct% of the cell area" {
  set database [own_need $::env(DATABASE)]
  read_db $database

  # CELLS
  # repair_timing -hold names each buffer it inserts holdN. Each cell so named must be a buffer or a
  # delay cell, with one signal input and one output, or the count by name would take in other cells.
  set cell_area 0.0
  set hold_area 0.0
  set hold_count 0
  array set hold_masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [own_physical_only $master]} continue
    set area [own_micron_area $master]
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
      set inputs 0
      set outputs 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        switch [$mterm getIoType] {
          INPUT {incr inputs}
          OUTPUT {incr outputs}
        }
      }
      if {![regexp {^(BUF|HB)} [$master getName]] || $inputs != 1 || $outputs != 1} {
        error "[$inst getName] is a [$master getName], not a buffer or delay cell"
      }
      incr hold_count
      set hold_area [expr {$hold_area + $area}]
      incr hold_masters([$master getName])
    }
  }
  if {$cell_area == 0} {
    error "$database holds no standard cell"
  }

  # FLOW LOGS
  # Each repair stage's log must show its hold repair, and a level whose logs report hold buffers
  # must hold some. The logged counts are no bound on the cells found: the tree's repair of run R3b
  # reported 3,376 hold buffers inserted, and its database held 3,539 cells named hold*, where the
  # tree's database before it held none. A stage removes its stamp when it starts and writes it when it
  # ends, so a log without a stamp, or newer than it, belongs to a run that has not finished. (The
  # database's date says nothing here: a stage whose inputs did not change keeps its old outputs.)
  set logged 0
  foreach log $::env(REPAIR_LOGS) {
    set channel [open [own_need $log]]
    set text [read $channel]
    close $channel
    set stamp [file join [file dirname [file dirname $log]] stamps [file rootname [file tail $log]]]
    if {![file exists $stamp] || [file mtime $log] > [file mtime $stamp] + 60} {
      error "$log has no finished stage behind it ($stamp is missing or older); the flow is being run again"
    }
    if {![regexp {Found \d+ endpoints with hold violations|No hold violations found|ECO: nothing to repair} $text]} {
      error "$log holds no hold repair report"
    }
    foreach {line count} [regexp -all -inline {Inserted (\d+) hold buffers} $text] {
      incr logged $count
    }
  }
  if {($logged > 0 && $hold_count == 0) || ($hold_count > 0 && $logged == 0)} {
    error "$hold_count cells named hold*, but the flow's logs report $logged hold buffers inserted"
  }

  foreach master [lsort [array names hold_masters]] {
    puts [format "  %-24s %5d" $master $hold_masters($master)]
  }
  set share [expr {100.0 * $hold_area / $cell_area}]
  own_finish hold_buffers [expr {$share <= $limit_pct}] \
    [format "%.2f%% (%d buffers, %.1f of %.1f um2; %d reported by the flow's logs)" \
      $share $hold_count $hold_area $cell_area $logged] \
    "at most $limit_pct% of the cell area"
}
