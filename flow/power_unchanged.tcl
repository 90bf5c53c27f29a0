source $::env(PROJECT_DIR)/flow/power_lib.tcl
set start [power_masters $::env(UNCHANGED_START)]
set final [power_masters $::env(UNCHANGED_FINAL)]
# the cells that keep release 1.1's name and size, which the picture draws grey; every other cell counts as changed
set out [open $::env(UNCHANGED_OUT) w]
set kept 0
set changed 0
dict for {name master} $final {
  if {[dict exists $start $name] && [dict get $start $name] eq $master} {
    puts $out $name
    incr kept
  } elseif {![regexp {__(fill|tapvpwrvgnd|decap)} $master]} {
    incr changed
  }
}
close $out
if {$kept == 0} {
  utl::error FLW 1161 "no cell of the final database keeps its name and size"
}
puts "unchanged: $kept cells kept, $changed resized or added (fill, taps and decaps not counted)"
