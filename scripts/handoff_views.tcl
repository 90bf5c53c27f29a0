set step $::env(HANDOFF_STEP)
set corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF_DIR)

source [file join [file dirname [info script]] corner_session.tcl]
if {$step eq "physical"} {
  require_files [list $::env(HANDOFF_DB)]
} else {
  require_files [list $::env(HANDOFF_DB) $::env(HANDOFF_SDC) $::env(HANDOFF_SPEF)]
}
read_corner $corner
read_db $::env(HANDOFF_DB)
if {$step ne "physical"} {
  set ::clock_tree_built 1
  read_sdc $::env(HANDOFF_SDC)
  set_propagated_clock [all_clocks]
  read_spef $::env(HANDOFF_SPEF)
}
set block [ord::get_db_block]

switch $step {
  physical {
    # abstract, netlists and the port list that the read-back checks compare against
    write_abstract_lef -bloat_occupied_layers $out/lef/rutile_mpa.lef

    # fill and tap cells have no Liberty view and no function, so only the netlist with supplies keeps them
    set physical_only {}
    foreach lib [[ord::get_db] getLibs] {
      foreach master [$lib getMasters] {
        if {![$master isBlock] && ![llength [get_lib_cells -quiet */[$master getName]]]} {
          lappend physical_only [$master getName]
        }
      }
    }
    puts "physical-only masters: $physical_only"
    write_verilog -remove_cells $physical_only $out/netlist/rutile_mpa.v
    write_verilog -include_pwr_gnd $out/netlist/rutile_mpa_pg.v
    set die [$block getDieArea]
    set micron [$block getDbUnitsPerMicron]
    set record [open $out/ports.txt w]
    puts $record [format "die %.3f %.3f" [expr {[$die dx] / double($micron)}] [expr {[$die dy] / double($micron)}]]
    foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
      puts $record "port [$bterm getName] [string tolower [$bterm getIoType]] [string tolower [$bterm getSigType]]"
    }
    close $record
  }
  model {
    set name [dict get $::cell_libs $corner]
    regsub {^sky130_fd_sc_hd__} $name rutile_mpa_ name
    write_timing_model -library_name $name -cell_name rutile_mpa $out/lib/$name.lib

    # slack between the core and cfg domains, from which the clock-pin skew that the block tolerates follows
    set record [open $out/reports/bridge_$corner.txt w]
    foreach pair {{cfg_clk core_clk} {core_clk cfg_clk}} {
      lassign $pair from to
      foreach side {max min} {
        set ends [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $side]
        if {![llength $ends]} {
          puts "FAIL model $corner: no $side path from $from to $to"
          exit 1
        }
        set end [lindex $ends 0]
        puts $record [format "slack %s %s %s %.4f %s" $from $to [expr {$side eq "max" ? "setup" : "hold"}] \
          [expr {[$end slack] * 1e9}] [get_full_name [$end pin]]]
      }
    }
    close $record
  }
  sdc {
    write_sdc -no_timestamp $::env(HANDOFF_SDC_OUT)
  }
  default {
    puts "FAIL unknown step $step"
    exit 1
  }
}
puts "handoff_views: $step $corner done"
