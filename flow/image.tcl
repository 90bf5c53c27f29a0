read_db $::env(RESULTS_DIR)/$::env(IMAGE_DB)
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]

proc box_line {kind name box} {
  return [format "%s %s %.2f %.2f %.2f %.2f" $kind $name [expr {[$box xMin] / $::micron}] [expr {[$box yMin] / $::micron}] \
    [expr {[$box xMax] / $::micron}] [expr {[$box yMax] / $::micron}]]
}

set dump [open $::env(IMAGE_DUMP) w]
puts $dump [box_line die die [$block getDieArea]]
puts $dump [box_line core core [$block getCoreArea]]
foreach blockage [$block getBlockages] {
  puts $dump [box_line keepout blockage [$blockage getBBox]]
}
foreach inst [$block getInsts] {
  if {[string match *tapvpwrvgnd* [[$inst getMaster] getName]]} continue
  set kind [expr {[[$inst getMaster] isBlock] ? "macro" : "cell"}]
  puts $dump [box_line $kind [$inst getName] [$inst getBBox]]
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach pin [$bterm getBPins] {
    puts $dump [box_line pin [$bterm getName] [$pin getBBox]]
  }
}
close $dump
