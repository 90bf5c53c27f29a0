set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# synthesized area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# The outline was derived at RTL freeze (commit d0f20a8) from that synthesis: core at the starting utilization of
# CORE_TARGET_UTILIZATION, die at the aspect ratio CORE_TARGET_ASPECT, with 22 sites and 4 rows of margin. It stays
# as frozen; later RTL changes are placed inside it, and the starting utilization below is reported, not set.
set site_width 0.46
set row_height 2.72
set margin_x [expr {22 * $site_width}]
set margin_y [expr {4 * $row_height}]
set width 4549.40
set height 1120.64
set frozen_utilization [expr {100.0 * ($cell_area + $macro_area) / ($width * $height)}]
if {$frozen_utilization > $::env(CORE_TARGET_UTILIZATION) + 1.0} {
  utl::error FLW 902 [format "the synthesized netlist fills %.2f%% of the frozen core, over %s%% + 1" \
    $frozen_utilization $::env(CORE_TARGET_UTILIZATION)]
}

set die_width [expr {$width + 2 * $margin_x}]
set die_height [expr {$height + 2 * $margin_y}]
set ::env(DIE_AREA) [format "0 0 %.2f %.2f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.2f %.2f %.2f %.2f" $margin_x $margin_y [expr {$margin_x + $width}] [expr {$margin_y + $height}]]

set starting [expr {100.0 * ($cell_area + $macro_area) / ($width * $height)}]
utl::info FLW 901 [format "outline: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um, utilization %.2f%%" \
  $cell_area $macro_area $width $height $die_width $die_height $starting]

set record [open $::env(REPORTS_DIR)/outline.txt w]
puts $record "cell_area_um2 [format %.1f $cell_area]"
puts $record "macro_area_um2 [format %.1f $macro_area]"
puts $record "core_width_um [format %.2f $width]"
puts $record "core_height_um [format %.2f $height]"
puts $record "die_width_um [format %.2f $die_width]"
puts $record "die_height_um [format %.2f $die_height]"
puts $record "starting_utilization_pct [format %.2f $starting]"
close $record
