source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(PROJECT_DIR)/flow/power_lib.tcl
set start_masters [power_masters $::env(POWER_START_DB)]
power_begin setup 1151

power_read_timing $::env(POWER_SPEF) $::env(POWER_SDC)

# The setup round judges the routed database on the sign-off command's parasitics, after every other round. Release
# 1.1's worst path (the window select into engine 0's lanes) stands at +0.079 ns there; in run r18 the nets routed
# again beside it added 0.7 fF to two of its nets and took it to +0.028 ns, and no other round judged setup against
# the goal. The round passes where setup keeps the goal with a guard, every sized-down cell keeps the floor and hold,
# slew, capacitance and antennas pass; it then writes POWER_CLEAN and no database.
set goal $::env(POWER_SETUP_GOAL)
set aim $::env(POWER_SETUP_AIM)
set floor $::env(POWER_SETUP_FLOOR)
set hold_goal $::env(POWER_HOLD_GOAL)
set channel [open $::env(POWER_SDC)]
regexp -line {^\s*set_max_transition\s+([0-9.]+)\s+\[current_design\]} [read $channel] -> slew_limit
close $channel
set slew_guard [expr {$slew_limit * (1.0 - $::env(SLEW_MARGIN) / 100.0)}]

set file [file rootname $::env(POWER_REPORT)]_violations.txt
report_check_types -max_slew -max_capacitance -violators > $file
set channel [open $file]
set violations [llength [regexp -all -inline -line {^.*\(VIOLATED\).*$} [read $channel]]]
close $channel
set antennas [check_antennas]
set below_floor [power_sized_down_below $start_masters $floor]
set setup [worst_slack -max]
set hold [worst_slack -min]
note [format "setup: worst setup %.3f ns at ss (goal %.3f), worst hold %.3f ns at ff (goal %.3f), %d sized-down cells\
 below %.2f ns, %d slew and capacitance violations, %d antenna violations" $setup $goal $hold $hold_goal \
  [llength $below_floor] $floor $violations $antennas]
report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 3 > [file rootname $::env(POWER_REPORT)]_path.txt

# A round that finds hold, slew, capacitance or antennas failing stops the loop too, since it repairs setup and the
# floor only; the sign-off command then shows what fails.
proc stop_rounds {text} {
  note "setup: $text"
  set marker [open $::env(POWER_CLEAN) w]
  puts $marker $text
  close $marker
  close $::report
  exit
}
if {$setup >= $goal && [llength $below_floor] == 0 && $hold >= $hold_goal && $violations == 0 && $antennas == 0} {
  stop_rounds "setup, floor, hold, slew, capacitance and antennas pass on these parasitics"
}
if {$hold < $hold_goal || $violations > 0 || $antennas > 0} {
  stop_rounds "hold, slew, capacitance or antennas fail on these parasitics, which this round does not repair"
}

remove_fillers
set changed [dict create]

# [frozen] placement holds every cell of release 1.1 in its place, so a cell changes size only where the sites that
# its new size covers are free. The cells of each row, by their extent:
set core [$::block getCoreArea]
set row_height [[[lindex [$::block getRows] 0] getSite] getHeight]
proc index_rows {} {
  set ::rows [dict create]
  set ::tall {}
  foreach inst [$::block getInsts] {
    set box [$inst getBBox]
    if {[$box getDY] > $::row_height} {
      lappend ::tall [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } else {
      dict lappend ::rows [$box yMin] [list [$box xMin] [$box xMax] [$inst getName]]
    }
  }
}
proc fits_in_place {inst} {
  set box [$inst getBBox]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
  if {$x0 < [$::core xMin] || $x1 > [$::core xMax]} {
    return 0
  }
  if {[dict exists $::rows $y0]} {
    foreach entry [dict get $::rows $y0] {
      lassign $entry a b name
      if {$a < $x1 && $b > $x0 && $name ne [$inst getName]} {
        return 0
      }
    }
  }
  foreach entry $::tall {
    lassign $entry a c b d
    if {$a < $x1 && $b > $x0 && $c < $y1 && $d > $y0} {
      return 0
    }
  }
  return 1
}
proc db_cell {inst} {
  return [get_cells [string map {[ \\[ ] \\]} [string map {\\[ [ \\] ]} [$inst getName]]]]
}
index_rows

# sized-down cells below the floor go back to their size in release 1.1, with the floor round's margin, where it fits
set restore_floor [expr {$floor + $::env(POWER_FLOOR_MARGIN)}]
foreach entry [power_sized_down_below $start_masters $restore_floor] {
  lassign $entry inst old slack
  set master [[$inst getMaster] getName]
  replace_cell [db_cell $inst] $old
  if {![fits_in_place $inst]} {
    replace_cell [db_cell $inst] $master
    note [format "setup: %s at %.3f ns, no room in its place for %s" [$inst getName] $slack $old]
    continue
  }
  note [format "setup: %s at %.3f ns, back to %s" [$inst getName] $slack $old]
  dict set changed [$inst getName] [list $master $old]
  index_rows
}

# larger sizes of a cell, smallest first, that the flow may use
proc larger_sizes {master} {
  regexp {_([0-9]+)$} $master -> size
  return [lmap entry [power_sizes $master] {expr {[lindex $entry 0] > $size ? [lindex $entry 1] : [continue]}}]
}

# A cell on a path may grow unless it is a register, a clock or tree cell, a macro, held, or drives a port, a macro
# pin or a clock pin (the SRAM address drivers have no slew room).
proc may_grow {inst} {
  set master [$inst getMaster]
  if {[$inst isDoNotTouch] || [$master isSequential] || [$master isBlock] || [$master getType] ne "CORE" \
    || [regexp {^(clk|clock|sram_|input|output)} [$inst getName]]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    if {[llength [[$iterm getNet] getBTerms]] > 0} {
      return 0
    }
    foreach load [[$iterm getNet] getITerms] {
      if {[[[$load getInst] getMaster] isBlock] || [[$load getMTerm] getName] in {CLK GATE GATE_N}} {
        return 0
      }
    }
  }
  return 1
}

# worst slew at the loads of each net that drives the cell's inputs
proc input_slews {inst} {
  set slews {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] isSpecial]} continue
    set worst 0
    foreach load [[$iterm getNet] getITerms] {
      set pin [power_pin [$load getInst] $load]
      if {$pin eq ""} continue
      set slew [get_property $pin slew_max]
      if {$slew > $worst} {
        set worst $slew
      }
    }
    lappend slews $worst
  }
  return $slews
}

# Cells on the worst path below the aim are sized up one at a time, on the parasitics read. A larger size counts if it
# fits in place and raises the endpoint's slack, and leaves the worst setup slack no lower than before or the aim,
# hold at ff no lower than before or the target, and the slews into the cell within the margin. Of those that reach
# the aim, the narrowest is kept, since a wider one loads its drivers more and has less room; if none reaches it, the
# one that raises the slack most.
# An endpoint that no size helps is left as it is. Where setup keeps the goal, only the floor is restored.
set hold_floor $::env(POWER_HOLD_TARGET)
set stuck [dict create]
set grown [dict create]
for {set move 0} {$setup < $goal && $move < $::env(POWER_SETUP_MOVES)} {incr move} {
  set path ""
  foreach candidate [find_timing_paths -path_delay max -corner slow -slack_max $aim -group_path_count 200 \
    -endpoint_path_count 1 -sort_by_slack] {
    if {![dict exists $stuck [get_full_name [get_property $candidate endpoint]]]} {
      set path $candidate
      break
    }
  }
  if {$path eq ""} break
  # the path's objects go stale once a cell is replaced, so its endpoint and cells are taken by name first
  set endpoint_name [get_full_name [get_property $path endpoint]]
  set endpoint_iterm [sta::sta_to_db_pin [get_property $path endpoint]]
  set cells {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} continue
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[may_grow $inst]} {
      lappend cells $inst
    }
  }
  set endpoint [power_pin [$endpoint_iterm getInst] $endpoint_iterm]
  set score [get_property $endpoint slack_max]
  set setup_before [worst_slack -max]
  set hold_before [worst_slack -min]
  set best ""
  set best_score $score
  set best_growth 0
  foreach inst $cells {
    set cell [db_cell $inst]
    set master [[$inst getMaster] getName]
    set slews_before [input_slews $inst]
    foreach size [larger_sizes $master] {
      replace_cell $cell $size
      if {![fits_in_place $inst]} {
        replace_cell $cell $master
        break
      }
      set trial [get_property $endpoint slack_max]
      set slew_ok 1
      foreach before $slews_before after [input_slews $inst] {
        if {$after > max($before, $slew_guard)} {
          set slew_ok 0
        }
      }
      set kept [expr {$trial > $score + 0.001 && $slew_ok && [worst_slack -max] >= min($setup_before, $aim) \
        && [worst_slack -min] >= min($hold_before, $hold_floor)}]
      replace_cell $cell $master
      if {!$kept} continue
      set growth [expr {[[$::db findMaster $size] getWidth] - [[$::db findMaster $master] getWidth]}]
      if {$best eq "" || ($trial >= $aim && ($best_score < $aim || $growth < $best_growth)) \
        || ($trial < $aim && $best_score < $aim && $trial > $best_score)} {
        set best [list $inst $master $size]
        set best_score $trial
        set best_growth $growth
      }
      # a larger size of the same cell only loads its drivers more
      if {$trial >= $aim} break
    }
  }
  if {$best eq ""} {
    note [format "setup: %s at %.3f ns, no larger size helps" $endpoint_name [get_property $endpoint slack_max]]
    dict set stuck $endpoint_name 1
    continue
  }
  lassign $best inst master size
  replace_cell [db_cell $inst] $size
  index_rows
  set first $master
  if {[dict exists $changed [$inst getName]]} {
    set first [lindex [dict get $changed [$inst getName]] 0]
  }
  dict set changed [$inst getName] [list $first $size]
  dict set grown [$inst getName] 1
  note [format "setup: %s from %s to %s for %s, %.3f to %.3f ns" [$inst getName] $master $size $endpoint_name \
    $score $best_score]
}
note [format "setup: %d cells sized up, %d back at the floor; worst setup %.3f ns at ss, worst hold %.3f ns at ff\
 (on the round's parasitics)" [dict size $grown] [expr {[dict size $changed] - [dict size $grown]}] [worst_slack -max] \
  [worst_slack -min]]
if {[dict size $changed] == 0} {
  stop_rounds "setup misses the goal and no cell may be changed"
}

# The changed cells alone are legalized, and none of them may move. Their nets are routed again with the usual rule:
# in a trial, 27 nets of the cells sized up, routed at twice the spacing, took the global route through 60 rounds
# to clear its overflow and the detailed route from 1,350 violations.
set places [dict create]
foreach name [dict keys $changed] {
  dict set places $name [[$::block findInst $name] getLocation]
}
power_legalize $changed
dict for {name place} $places {
  if {[[$::block findInst $name] getLocation] ne $place} {
    utl::error FLW 1154 "$name moved in legalization"
  }
}
set nets [power_unroute [lmap name [dict keys $changed] {$::block findInst $name}]]
note "setup: [llength $nets] nets routed again"
power_route
