set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Each lane's input register and its clock gate are kept in a strip of the core beside that lane's pins, so that
# the input wires stay short and the hold padding against the 1.5 ns minimum input delay sits on equal paths.
set strip_depth [expr {round(30.0 * $micron)}]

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
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [$core xMin] [expr {max($pin_low, [$core yMin])}] \
    [expr {[$core xMin] + $strip_depth}] [expr {min($pin_high, [$core yMax])}]
  foreach inst $members {
    $region addInst $inst
  }
  utl::info FLW 922 [format "lane %d capture strip: %d cells, y %.1f to %.1f um" $lane [llength $members] \
    [expr {$pin_low / double($micron)}] [expr {$pin_high / double($micron)}]]
}
