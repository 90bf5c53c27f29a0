# Procedures that the power ECO's rounds share.

# The round's database, its report, and note, which writes a line to the report and the log under the round's id.
proc power_begin {mode id} {
  read_db $::env(POWER_IN)
  uplevel #0 [list source $::env(PLATFORM_DIR)/setRC.tcl]
  set ::block [ord::get_db_block]
  set ::db [ord::get_db]
  set ::mode $mode
  set ::report [open $::env(POWER_REPORT) w]
  set ::note_id $id
}
proc note {text} {
  puts $::report $text
  flush $::report
  utl::info FLW $::note_id $text
}

# parasitics of both corners and the mode's constraints
proc power_read_timing {spef_dir sdc} {
  foreach {corner file} {slow ss_100C_1v60 fast ff_n40C_1v95} {
    set spef [file join $spef_dir $file.spef]
    if {![file readable $spef]} {
      utl::error FLW 1141 "no parasitics $spef"
    }
    read_spef -corner $corner $spef
  }
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
}

# master of each instance in a database on file, by name
proc power_masters {file} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $file
  set masters [dict create]
  foreach inst [[[$db getChip] getBlock] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  odb::dbDatabase_destroy $db
  return $masters
}

# sizes of a cell's family that the flow may use, as {drive master}, smallest first
proc power_sizes {master} {
  if {![regexp {^(sky130_fd_sc_hd__.*_)([0-9]+)$} $master -> stem]} {
    return {}
  }
  set found {}
  foreach cell [get_lib_cells -quiet */${stem}*] {
    set name [get_name $cell]
    if {![regexp "^[string map {. \\.} $stem](\[0-9\]+)\$" $name -> size]} continue
    set barred 0
    foreach pattern $::env(DONT_USE_CELLS) {
      if {[string match $pattern $name]} {
        set barred 1
      }
    }
    if {!$barred} {
      lappend found [list $size $name]
    }
  }
  return [lsort -integer -index 0 -unique $found]
}

# database names keep bus brackets escaped, which a pin pattern needs once
proc power_pin {inst iterm} {
  set name [string map {\\[ [ \\] ]} [$inst getName]]
  return [get_pins -quiet [string map {[ \\[ ] \\]} "$name/[[$iterm getMTerm] getName]"]]
}

# worst setup slack at the cell's outputs
proc power_output_slack {inst} {
  set worst 1e30
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set slack [get_property [power_pin $inst $iterm] slack_max]
    if {$slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Cells that a power round sized down from their master in release 1.1 (same family, smaller drive), with their
# master there and their setup slack at ss: {inst old slack} for each below the floor. Fill, taps, decaps and diodes
# are placed afresh around the changed cells and take names again, so they do not count.
proc power_sized_down_below {start_masters floor} {
  set found {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_masters $name]} continue
    set old [dict get $start_masters $name]
    set new [[$inst getMaster] getName]
    if {$old eq $new || [regexp {__(fill|tapvpwrvgnd|decap|diode)} $new]} continue
    if {![regexp {^(.*)_([0-9]+)$} $old -> old_stem old_size] || ![regexp {^(.*)_([0-9]+)$} $new -> new_stem new_size] \
      || $old_stem ne $new_stem || $new_size >= $old_size} continue
    set slack [power_output_slack $inst]
    if {$slack < $floor} {
      lappend found [list $inst $old $slack]
    }
  }
  return $found
}

# Only the cells named in moving are legalized; every other placed cell is LOCKED around the detailed placement.
proc power_legalize {moving} {
  set locked {}
  foreach inst [$::block getInsts] {
    if {![dict exists $moving [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  source $::env(PROJECT_DIR)/flow/conb_padding.tcl
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
  check_placement -verbose
  source $::env(PROJECT_DIR)/flow/connect_supplies.tcl
}

# the wires of every signal net of the instances go, for the round's route; returns the nets
proc power_unroute {insts} {
  set nets {}
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [lsearch -exact $nets $net] >= 0} continue
      lappend nets $net
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  return $nets
}

# a rule of twice the spacing at the usual width, which halves a net's coupling to the wires beside it
proc power_space_rule {name} {
  set rule [$::block findNonDefaultRule $name]
  if {$rule eq "NULL"} {
    create_ndr -name $name -spacing {met1 0.28 met2 0.28 met3 0.6 met4 0.6} -width {met1 0.14 met2 0.14 met3 0.3 met4 0.3}
    set rule [$::block findNonDefaultRule $name]
  }
  return $rule
}

# the round's changed nets are routed with release 1.1's route procedure, which writes POWER_OUT
proc power_route {} {
  set ::env(ROTATE_REPORT) $::env(POWER_REPORT)
  set ::env(ROTATE_OUT) $::env(POWER_OUT)
  uplevel #0 [list source $::env(PROJECT_DIR)/flow/rotate_route.tcl]
}
