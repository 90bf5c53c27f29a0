set ::block [ord::get_db_block]
set micron [$::block getDbUnitsPerMicron]

# SRAM pin buffers
# A read data pin drives its net through a buffer at the macro's face, because the resizer never buffers a macro
# output and the pins' 27.56 fF limit was broken by nets of 150 um and more (run r6). Each input pin whose driver
# stands far off gets a buffer of its own at the face, so that the pin sees a short net, and the long net ends on a
# standard cell that the resizer can repair. The buffers are not dont_touch, because the resizer then cannot
# buffer the long net in front of them (RSZ-3006).
set reach [expr {round(40.0 * $micron)}]
set ::offset [expr {round(11.0 * $micron)}]
set output_master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_4]
set input_master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_2]

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc pin_point {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return [list $x $y]
}

# just outside the macro edge nearest to the pin, past its halo
proc face_point {iterm} {

  lassign [pin_point $iterm] x y
  set box [[$iterm getInst] getBBox]
  set choices [list [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $::offset}] $y] \
    [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $::offset}] $y] \
    [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - $::offset}]] \
    [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + $::offset}]]]
  lassign [lindex [lsort -integer -index 0 $choices] 0] gap x y
  set core [$::block getCoreArea]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - 5000)}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - 3000)}]
  return [list $x $y]
}

proc place_buffer {master name point input loads} {
  set buffer [odb::dbInst_create $::block $master $name]
  $buffer setLocation {*}$point
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $::block ${name}_net]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  [$buffer findITerm A] connect $input
  [$buffer findITerm X] connect $output
}

set outputs 0
set inputs 0
foreach macro [$::block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set name [[$iterm getMTerm] getName]
    if {[string match "clk*" $name]} continue

    if {[$iterm isOutputSignal]} {
      set loads [lmap other [$net getITerms] {expr {[$other isInputSignal] ? $other : [continue]}}]
      set far 0
      foreach load $loads {
        if {[distance [pin_point $iterm] [pin_point $load]] > $reach} {
          set far 1
        }
      }
      if {!$far} continue
      place_buffer $output_master sram_dout_buffer_$outputs [face_point $iterm] $net $loads
      incr outputs
      continue
    }

    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    if {[string match "*__conb_*" [[[$driver getInst] getMaster] getName]]} continue
    if {[distance [pin_point $driver] [pin_point $iterm]] <= $reach} continue
    place_buffer $input_master sram_input_buffer_$inputs [face_point $iterm] $net [list $iterm]
    incr inputs
  }
}
utl::info FLW 960 "sram pins: $outputs read data and $inputs input pins buffered at the macro faces"
