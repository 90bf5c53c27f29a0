# Nets whose extracted slew is over the constraint's limit at a load pin after repair_design are split by a buffer
# between their driver and their far loads. repair_design judges a net that it would buffer on placement estimates of
# its Steiner tree, so a routed net that runs far longer than that tree (run r11: a buf_12 driving 363 fF of wire to
# a mux 630 um away along the SRAM row, with 26 antenna diodes, 1.197 ns at ss) is found over the limit and left as
# it is, round after round. An output port over the limit gets its buffer halfway from the port's driver to the
# pin (run r24: a scan output 1.2 mm from its last repeater), and an input port a buffer beside its pin (run r24:
# test_mode). The split is judged again on fresh parasitics by the next ECO round.
#
# split_slow_nets prefix master
#   prefix  name prefix of the new buffers and nets, unique to the round
#   master  buffer master
# Needs buffer_loads and note from the ECO script. Returns the number of nets split.

proc slew_violating_pins {} {
  set file /tmp/eco_split_[pid].txt
  report_check_types -max_slew -violators -no_line_splits > $file
  set channel [open $file]
  set text [read $channel]
  close $channel
  file delete $file
  set pins {}
  set counted [regexp -all -line {\(VIOLATED\)} $text]
  foreach {line pin} [regexp -all -inline -line {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)\s*$} $text] {
    lappend pins $pin
  }
  if {[llength $pins] != $counted} {
    utl::error FLW 985 "read [llength $pins] of $counted slew violations in the timer's report"
  }
  return $pins
}

# the database terminal of a pin name as the timer prints it
proc find_iterm {name} {
  set slash [string last / $name]
  set inst_name [string range $name 0 [expr {$slash - 1}]]
  set mterm [string range $name [expr {$slash + 1}] end]
  foreach candidate [list $inst_name [string map {\\ {}} $inst_name] [string map {[ \\[ ] \\]} $inst_name]] {
    set inst [$::block findInst $candidate]
    if {$inst ne "NULL"} {
      return [$inst findITerm $mterm]
    }
  }
  return NULL
}

# The port keeps its net, which the buffer then drives, so the netlist keeps its port and net names. The driver and
# any other loads move to the buffer's input. An input port gets the buffer beside its pin for all its loads, as
# the shift round does for the scan inputs.
proc split_port {bterm master name} {
  set net [$bterm getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" && [$bterm getIoType] eq "INPUT"} {
    lassign [$bterm getFirstPinLocation] found x y
    set box [$::block getCoreArea]
    set x [expr {min(max($x, [$box xMin]), [$box xMax] - 5000)}]
    set y [expr {min(max($y, [$box yMin]), [$box yMax] - 5000)}]
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    buffer_loads $net $loads $master $name $x $y
    note [format "split: input port %s gets %s beside its pin for its %d loads" [$bterm getName] $name [llength $loads]]
    return 1
  }
  if {$driver eq "NULL" || [[[$driver getInst] getMaster] isBlock]} {
    note "split: port [$bterm getName] is driven by a macro, and is left as it is"
    return 0
  }
  lassign [$driver getAvgXY] found dx dy
  lassign [$bterm getFirstPinLocation] found px py
  set x [expr {($dx + $px) / 2}]
  set y [expr {($dy + $py) / 2}]
  set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set input [odb::dbNet_create $::block ${name}_net]
  $input setSigType [$net getSigType]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $input
  }
  [$buffer findITerm A] connect $input
  [$buffer findITerm X] connect $net
  note [format "split: port %s gets %s at %.1f %.1f um, halfway from its driver" [$bterm getName] $name \
    [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
  return 1
}

proc split_slow_nets {prefix master} {
  set nets [dict create]
  set ports [dict create]
  foreach pin [slew_violating_pins] {
    if {[string first / $pin] < 0 && [$::block findBTerm $pin] ne "NULL"} {
      dict set ports $pin [$::block findBTerm $pin]
      continue
    }
    set iterm [find_iterm $pin]
    if {$iterm eq "NULL"} {
      utl::error FLW 986 "slew violation on $pin, which is not in the database"
    }
    if {[$iterm getNet] ne "NULL"} {
      dict set nets [[$iterm getNet] getName] [$iterm getNet]
    }
  }
  set split 0
  dict for {name bterm} $ports {
    incr split [split_port $bterm $master ${prefix}_$split]
  }
  dict for {name net} $nets {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] isBlock]} {
      note "split: $name is driven by a port or a macro, and is left to the pin buffers"
      continue
    }
    lassign [$driver getAvgXY] found dx dy
    set loads {}
    set far 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      lassign [$iterm getAvgXY] found x y
      set distance [expr {abs($x - $dx) + abs($y - $dy)}]
      lappend loads [list $iterm $x $y $distance]
      set far [expr {max($far, $distance)}]
    }
    # the loads beyond half the distance to the farthest, with the diodes among them, move to the buffer, which
    # stands halfway from the driver to their centre
    set moved {}
    set sx 0
    set sy 0
    foreach load $loads {
      lassign $load iterm x y distance
      if {$distance > $far / 2} {
        lappend moved $iterm
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
      }
    }
    if {$far == 0} {
      note "split: $name has its loads at its driver"
      continue
    }
    set cx [expr {$sx / [llength $moved]}]
    set cy [expr {$sy / [llength $moved]}]
    set x [expr {($dx + $cx) / 2}]
    set y [expr {($dy + $cy) / 2}]
    set buffer [buffer_loads $net $moved $master ${prefix}_$split $x $y]
    note [format "split: %s (%d loads, farthest %.0f um from its driver) gets %s at %.1f %.1f um for %d of them" \
      $name [llength $loads] [expr {$far / 1000.0}] [$buffer getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}] \
      [llength $moved]]
    incr split
  }
  return $split
}
