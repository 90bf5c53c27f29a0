set start_db [odb::dbDatabase_create]
odb::read_db $start_db $::env(RESIZED_START)
set start_masters [dict create]
foreach inst [[[$start_db getChip] getBlock] getInsts] {
  dict set start_masters [$inst getName] [[$inst getMaster] getName]
}

foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESIZED_DB)
read_spef $::env(RESIZED_SPEF)
set ::clock_tree_built 1
read_sdc $::env(RESIZED_SDC)
set_propagated_clock [all_clocks]

set floor $::env(RESIZED_FLOOR)
set report [open $::env(RESIZED_REPORT) w]
set failed 0
set count 0
set worst 1e30
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {![dict exists $start_masters $name]} continue
  set old [dict get $start_masters $name]
  set new [[$inst getMaster] getName]
  # fill is placed afresh around the changed cells, and its names are taken again by other sizes
  if {$old eq $new || [regexp {__(fill|tapvpwrvgnd|decap|diode)} $new]} continue
  if {![regexp {^(.*)_([0-9]+)$} $old -> old_stem old_size] || ![regexp {^(.*)_([0-9]+)$} $new -> new_stem new_size] \
    || $old_stem ne $new_stem || $new_size >= $old_size} continue
  incr count
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set plain [string map {\\[ [ \\] ]} $name]
    set pin [get_pins [string map {[ \\[ ] \\]} "$plain/[[$iterm getMTerm] getName]"]]
    set slack [get_property $pin slack_max]
    if {$slack < $worst} {
      set worst $slack
    }
    if {$slack < $floor} {
      set line [format "FAIL %s (%s, was %s): setup slack %.3f ns at ss, below the floor of %.3f ns" $name $new $old $slack $floor]
      puts $line
      puts $report $line
      incr failed
    }
  }
}

if {$count == 0} {
  set line "FAIL check_resized: no cell of the start database is sized down"
  incr failed
} elseif {$failed == 0} {
  set line [format "PASS check_resized: %d cells sized down, worst setup slack %.3f ns at ss through them, floor %.3f ns" \
    $count $worst $floor]
} else {
  set line "FAIL check_resized: $failed of $count sized-down cells below the floor"
}
puts $line
puts $report $line
close $report
if {$failed} {
  exit 1
}
