foreach lib $::env(CLOCK_LIBS) {
  read_liberty $lib
}
read_db $::env(CLOCK_DB)
read_spef $::env(CLOCK_SPEF)
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]

# leaf nets whose worst register clock pin is over the guard at tt; clock gates are not registers
set worst [dict create]
foreach pin [get_pins -hierarchical */CLK] {
  set master [[[sta::sta_to_db_pin $pin] getInst] getMaster]
  if {![$master isSequential] || [string match *dlclkp* [$master getName]]} continue
  set slew [get_property $pin slew_max]
  set net [get_full_name [get_nets -of_objects $pin]]
  if {![dict exists $worst $net] || [dict get $worst $net] < $slew} {
    dict set worst $net $slew
  }
}
set channel [open $::env(CLOCK_OUT) w]
set count 0
dict for {net slew} $worst {
  if {$slew > $::env(CLOCK_GUARD)} {
    puts $channel $net
    puts [format "clock_pin_slew: %s at %.1f ps, over the guard of %.1f ps" $net [expr {$slew * 1000}] [expr {$::env(CLOCK_GUARD) * 1000}]]
    incr count
  }
}
close $channel
puts "clock_pin_slew: $count leaf nets over the guard"
