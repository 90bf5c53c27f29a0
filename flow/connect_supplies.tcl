# global_connect skips cells marked dont_touch, which the clock trunks are, so their supply pins are tied here
set held {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch false
    lappend held $inst
  }
}
global_connect
foreach inst $held {
  $inst setDoNotTouch true
}
utl::info FLW 970 "supplies tied on [llength $held] dont_touch cells"
