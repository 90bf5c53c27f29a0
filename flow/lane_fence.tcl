set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Each lane's input register and its clock gate are fenced in a strip of the core, 40 x 90 um, centred on that
# lane's data pins, so that the input wires stay short and the hold padding against the 1.5 ns minimum input delay
# sits on equal paths. The fence is set before detailed placement, because the global placer diverges on regions
# this small (GPL-0304). It keeps other cells out, and the input buffers sit just outside it.
set strip_depth [expr {round(40.0 * $micron)}]
set strip_half_height [expr {round(45.0 * $micron)}]

foreach lane {0 1 2 3} {
  set pin_low {}
  set pin_high {}
  foreach bterm [$block getBTerms] {
    if {![string match "lane${lane}_data*" [$bterm getName]]} continue
    set box [$bterm getBBox]
    set pin_low [expr {$pin_low eq "" ? [$box yMin] : min($pin_low, [$box yMin])}]
    set pin_high [expr {$pin_high eq "" ? [$box yMax] : max($pin_high, [$box yMax])}]
  }
  if {$pin_low eq ""} {
    utl::error FLW 920 "lane $lane has no data pins"
  }

  set members {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match "u_lane_capture${lane}.wr_word*" $name] || [string match "u_lane_capture${lane}.u_capture_gate.*" $name]} {
      lappend members $inst
    }
  }
  if {[llength $members] != 32} {
    utl::error FLW 921 "lane $lane has [llength $members] capture registers and gates, expected 31 and 1"
  }

  set region [odb::dbRegion_create $block lane${lane}_capture]
  $region setRegionType EXCLUSIVE
  set middle [expr {($pin_low + $pin_high) / 2}]
  odb::dbBox_create $region [$core xMin] [expr {max($middle - $strip_half_height, [$core yMin])}] \
    [expr {[$core xMin] + $strip_depth}] [expr {min($middle + $strip_half_height, [$core yMax])}]
  set group [odb::dbGroup_create $region lane${lane}_capture]

  # members start spread over the strip, three to a row pair, because the legalizer moves no cell into a region
  set x0 [expr {[$core xMin] + round(2.0 * $micron)}]
  set y0 [expr {max($middle - $strip_half_height, [$core yMin]) + round(3.0 * $micron)}]
  set index 0
  foreach inst $members {
    $group addInst $inst
    $inst setLocation [expr {$x0 + ($index % 3) * round(12.0 * $micron)}] \
      [expr {$y0 + ($index / 3) * round(7.5 * $micron)}]
    incr index
  }
  utl::info FLW 922 [format "lane %d capture strip: %d cells, pins from y %.1f to %.1f um" $lane [llength $members] \
    [expr {$pin_low / double($micron)}] [expr {$pin_high / double($micron)}]]
}
