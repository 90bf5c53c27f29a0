# Release 1.1 bin index rotation, made at the nets of release 1.0's final database. The edit round adds the patch
# module's cells, splices them into the existing nets, places them beside their loads and repairs them; the shift and
# repair rounds mend hold in shift mode and what the functional mode shows on parasitics extracted afresh, and the
# antenna round repairs the antennas of the last of them. Only cells that release 1.0 does not have are sized,
# buffered or moved in any round.
#   ROTATE_MODE     edit, shift, repair or antenna
#   ROTATE_IN/OUT   databases (absolute paths)
#   ROTATE_SDC      the mode's constraints
#   ROTATE_SPEF     folder with ss_100C_1v60.spef and ff_n40C_1v95.spef of ROTATE_IN
#   ROTATE_PATCH    the patch module's cells (flow/patch_netlist.py)
#   ROTATE_CHAINS   edit: release 1.0's chain list in, ROTATE_CHAINS_OUT the new one
#   ROTATE_START    list of release 1.0's instances, written by the edit round and read by the others
#   ROTATE_REPORT   text file for slack, counts and edits
#   ROTATE_CLEAN    shift and repair: written, with no database, when the round finds nothing to repair
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ROTATE_IN)
source $::env(PLATFORM_DIR)/setRC.tcl

set mode $::env(ROTATE_MODE)
if {$mode ni {edit shift repair antenna}} {
  utl::error FLW 990 "ROTATE_MODE is $mode, not edit, shift, repair or antenna"
}
set ::block [ord::get_db_block]
set ::db [ord::get_db]
set ::report [open $::env(ROTATE_REPORT) w]

proc note {text} {
  puts $::report $text
  flush $::report
  utl::info FLW 991 $text
}

# the lines of slew and capacitance misses
proc violation_lines {} {
  set file /tmp/rotate_eco_[pid]_drv.txt
  report_check_types -max_slew -max_capacitance -violators > $file
  set channel [open $file]
  set text [read $channel]
  close $channel
  file delete $file
  return [regexp -all -inline -line {^.*\(VIOLATED\).*$} $text]
}

proc violation_count {} {
  return [llength [violation_lines]]
}

proc slack_line {label} {
  set violations [violation_count]
  note [format "%s %s: worst setup %.3f ns, worst hold %.3f ns, setup TNS %.3f ns, hold TNS %.3f ns, %d slew and capacitance violations" \
    $::mode $label [worst_slack -max] [worst_slack -min] [total_negative_slack -max] [total_negative_slack -min] $violations]
  return [expr {[worst_slack -max] >= 0 && [worst_slack -min] >= 0 && $violations == 0}]
}

remove_fillers

# The antenna round routes the nets of the wide rule afresh and repairs antennas on the routed database
# (flow/rotate_route.tcl). The other rounds leave the antennas, since each repair costs a detailed route and only
# the last database needs it.
if {$mode eq "antenna"} {
  source $::env(PROJECT_DIR)/flow/rotate_route.tcl
  exit
}

foreach {corner file} {slow ss_100C_1v60 fast ff_n40C_1v95} {
  set spef [file join $::env(ROTATE_SPEF) $file.spef]
  if {![file readable $spef]} {
    utl::error FLW 992 "no parasitics $spef"
  }
  read_spef -corner $corner $spef
}

proc read_mode_sdc {} {
  set ::clock_tree_built 1
  utl::teeStringBegin
  read_sdc $::env(ROTATE_SDC)
  set sdc_log [utl::teeStringEnd]
  if {[regexp {(WARNING|ERROR) STA-} $sdc_log]} {
    utl::error FLW 993 "$::env(ROTATE_SDC) does not read cleanly"
  }
  set_propagated_clock [all_clocks]
}

# release 1.0's instances
if {$mode eq "edit"} {
  set channel [open $::env(ROTATE_START) w]
  foreach inst [$::block getInsts] {
    puts $channel [$inst getName]
  }
  close $channel
}
set ::start_insts [dict create]
set channel [open $::env(ROTATE_START)]
foreach name [split [string trim [read $channel]] \n] {
  dict set ::start_insts $name 1
}
close $channel

# the state that the round's edits are compared with
set before_insts [dict create]
foreach inst [$::block getInsts] {
  dict set before_insts [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
proc net_pins {net} {
  return [lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
}
set before_nets [dict create]
foreach net [$::block getNets] {
  if {[$net isSpecial]} continue
  dict set before_nets [$net getName] [net_pins $net]
}

# lookups in the database
proc only_inst {pattern} {
  set found [lsearch -all -inline -glob $::inst_names $pattern]
  if {[llength $found] != 1} {
    utl::error FLW 994 "[llength $found] instances match $pattern"
  }
  return [$::block findInst [lindex $found 0]]
}

proc pin_net {pattern pin} {
  set net [[[only_inst $pattern] findITerm $pin] getNet]
  if {$net eq "NULL"} {
    utl::error FLW 995 "$pattern/$pin is not connected"
  }
  return $net
}

proc make_inst {master name x y} {
  set master_object [$::db findMaster $master]
  if {$master_object eq "NULL"} {
    utl::error FLW 996 "no master $master"
  }
  set inst [odb::dbInst_create $::block $master_object $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

proc make_net {name} {
  set net [odb::dbNet_create $::block $name]
  if {$net eq "NULL"} {
    utl::error FLW 997 "net $name exists"
  }
  return $net
}

proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 998 "[[$inst getMaster] getName] has no pin $pin"
  }
  $iterm connect $net
}

proc is_buffer {inst} {
  return [regexp {__(buf|clkbuf)_[0-9]+$} [[$inst getMaster] getName]]
}

# buffers and the delay cells that hold repair strings on scan paths
proc is_repeater {inst} {
  return [regexp {__(buf|clkbuf)_[0-9]+$|__dlygate4sd[0-9]_1$|__dlymetal6s[0-9]s_1$|__clkdlybuf4s[0-9]+_[0-9]+$} \
    [[$inst getMaster] getName]]
}

# database names keep bus brackets escaped
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# a net and the nets that plain buffers (or any repeater) repeat it on
proc net_copies {net {test is_buffer}} {
  set copies [list $net]
  for {set index 0} {$index < [llength $copies]} {incr index} {
    foreach iterm [[lindex $copies $index] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [$test $inst]} {
        lappend copies [[$inst findITerm X] getNet]
      }
    }
  }
  return $copies
}

# Only copies that release 1.0's cells drive are taken: a buffer of the patch on the net would close a loop through
# the tap (run r13 had five, at the taps of cfg_rst_n, commit and rd_addr[4:2]).
proc nearest_copy {net point} {
  set best $net
  set best_distance -1
  foreach copy [net_copies $net] {
    set driver [driver_of $copy]
    if {$driver eq "NULL" || ![dict exists $::start_insts [[$driver getInst] getName]]} continue
    set here [distance [inst_center [$driver getInst]] $point]
    if {$best_distance < 0 || $here < $best_distance} {
      set best $copy
      set best_distance $here
    }
  }
  return $best
}

set ::inst_names [lmap inst [$::block getInsts] {$inst getName}]

if {$mode eq "edit"} {
  source $::env(ROTATE_PATCH)
  set core [$::block getCoreArea]
  set middle [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]

  # patch inputs from release 1.0's registers
  proc register_q {name} {
    return [pin_net "$name\$*" Q]
  }
  set inputs [dict create]
  dict set inputs cfg_clk [pin_net {u_axi_slave.aw_held$*} CLK]
  dict set inputs core_clk [pin_net {u_null_ctrl.step_valid$*} CLK]
  dict set inputs cfg_rst_n [register_q u_cfg_reset_sync.u_sync.q]
  dict set inputs core_rst_n [register_q u_core_reset_sync.u_sync.q]
  dict set inputs run [register_q u_cfg_regs.run]
  # update_done and log_write share one flop, whose input is the commit condition with the core reset in it; the
  # step clears in reset anyway
  dict set inputs commit [pin_net {u_null_ctrl.log_write$*} D]
  for {set bit 2} {$bit <= 15} {incr bit} {
    dict set inputs "wr_addr\[$bit\]" [register_q "u_axi_slave.wr_addr\\\\\\\[$bit\\\\\\\]"]
    dict set inputs "rd_addr\[$bit\]" [register_q "u_axi_slave.rd_addr\\\\\\\[$bit\\\\\\\]"]
  }
  for {set bit 0} {$bit <= 8} {incr bit} {
    dict set inputs "wr_data\[$bit\]" [register_q "u_axi_slave.wr_data\\\\\\\[$bit\\\\\\\]"]
  }

  # the valid terms of the AXI slave, rebuilt from its registers
  set aw_held [register_q u_axi_slave.aw_held]
  set w_held [register_q u_axi_slave.w_held]
  set ar_held [register_q u_axi_slave.ar_held]
  set bvalid [register_q u_axi_slave.axi_bvalid]
  set rvalid [register_q u_axi_slave.axi_rvalid]
  proc driver_center {nets} {
    set sum_x 0
    set sum_y 0
    foreach net $nets {
      lassign [inst_center [[driver_of $net] getInst]] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    return [list [expr {$sum_x / [llength $nets]}] [expr {$sum_y / [llength $nets]}]]
  }
  set wr_valid [make_net eco_rotate_wr_valid_net]
  set gate [make_inst sky130_fd_sc_hd__and3b_1 eco_rotate_wr_valid {*}[driver_center [list $bvalid $aw_held $w_held]]]
  connect $gate A_N $bvalid
  connect $gate B $aw_held
  connect $gate C $w_held
  connect $gate X $wr_valid
  set rd_valid [make_net eco_rotate_rd_valid_net]
  set gate [make_inst sky130_fd_sc_hd__and2b_1 eco_rotate_rd_valid {*}[driver_center [list $rvalid $ar_held]]]
  connect $gate A_N $rvalid
  connect $gate B $ar_held
  connect $gate X $rd_valid
  dict set inputs wr_valid $wr_valid

  # patch nets: inputs as above, outputs and inner nets new
  set nets [dict create]
  set outputs [dict create]
  foreach port $patch_ports {
    lassign $port name direction bits
    foreach {bit net} $bits {
      if {$direction eq "input"} {
        if {![dict exists $inputs $bit]} {
          utl::error FLW 999 "patch input $bit has no net"
        }
        dict set nets $net [dict get $inputs $bit]
      } else {
        set new [make_net [db_name "u_bin_rotate.$bit"]]
        dict set nets $net $new
        dict set outputs $bit $new
      }
    }
  }

  # patch cells; registers keep the names that synthesis of the whole design gives them, and become scan flops
  set patch_flops {}
  set patch_insts {}
  foreach cell $patch_cells {
    lassign $cell name master pins
    set flop [expr {[regexp {__(dfxtp|dfxbp|edfxtp|edfxbp)_[0-9]+$} $master]}]
    if {$flop} {
      regsub {__} $master {__s} master
      set inst_name [db_name "u_bin_rotate.$name"]
    } else {
      set inst_name "eco_rotate_[string trim [regsub -all {[^A-Za-z0-9]+} $name _] _]"
    }
    set inst [make_inst $master $inst_name {*}$middle]
    foreach {pin net} $pins {
      if {$net in {0 1}} {
        utl::error FLW 1000 "$name/$pin is tied to $net"
      }
      if {![dict exists $nets $net]} {
        dict set nets $net [make_net "eco_rotate_$net"]
      }
      connect $inst $pin [dict get $nets $net]
    }
    lappend patch_insts $inst
    if {$flop} {
      lappend patch_flops $inst
    }
  }
  note "edit: [llength $patch_insts] patch cells, [llength $patch_flops] of them flops"

  # response legs: each new term goes in front of the register's data pin, and the old cone keeps its other loads
  proc leg {flop_pattern master name terms} {
    set flop [only_inst $flop_pattern]
    set old [[$flop findITerm D] getNet]
    set gate [make_inst $master $name {*}[$flop getLocation]]
    set output [make_net ${name}_net]
    [$flop findITerm D] disconnect
    connect $flop D $output
    connect $gate X $output
    foreach {pin net} $terms {
      connect $gate $pin [expr {$net eq "old" ? $old : $net}]
    }
  }
  set cfg_rst_n [dict get $inputs cfg_rst_n]
  for {set bit 0} {$bit < 9} {incr bit} {
    leg "u_axi_slave.axi_rdata\\\\\\\[$bit\\\\\\\]\$*" sky130_fd_sc_hd__a31o_1 eco_rotate_rdata_$bit \
      [list A1 $rd_valid A2 $cfg_rst_n A3 [dict get $outputs "read_data\[$bit\]"] B1 old]
  }
  set read_keep [make_net eco_rotate_read_keep_net]
  set gate [make_inst sky130_fd_sc_hd__nand2_1 eco_rotate_read_keep {*}$middle]
  connect $gate A $rd_valid
  connect $gate B [dict get $outputs read_hit]
  connect $gate Y $read_keep
  leg {u_axi_slave.axi_rresp\\\[1\\\]$*} sky130_fd_sc_hd__and2_1 eco_rotate_rresp [list A old B $read_keep]
  set write_keep [make_net eco_rotate_write_keep_net]
  set gate [make_inst sky130_fd_sc_hd__nand2_1 eco_rotate_write_keep {*}$middle]
  connect $gate A $wr_valid
  connect $gate B [dict get $outputs write_hit]
  connect $gate Y $write_keep
  leg {u_axi_slave.axi_bresp\\\[1\\\]$*} sky130_fd_sc_hd__and2_1 eco_rotate_bresp [list A old B $write_keep]
  set status [make_net eco_rotate_status_net]
  set targets {}
  for {set bit 0} {$bit < 4} {incr bit} {
    lappend targets [register_q "u_cfg_bridge.target\\\\\\\[$bit\\\\\\\]"]
  }
  set gate [make_inst sky130_fd_sc_hd__nor4_1 eco_rotate_status {*}[driver_center $targets]]
  foreach pin {A B C D} net $targets {
    connect $gate $pin $net
  }
  connect $gate Y $status
  for {set bit 0} {$bit < 3} {incr bit} {
    leg "u_cfg_bridge.bridge_rdata\\\\\\\[[expr {$bit + 8}]\\\\\\\]\$*" sky130_fd_sc_hd__a21o_1 eco_rotate_status_$bit \
      [list A1 $status A2 [dict get $outputs "step\[$bit\]"] B1 old]
  }

  # The index in use. A mux beside each BIN_INDEX register of slot 0 takes over the register's net, which keeps
  # its route to the engines and the null controller, and the register drives a short net of its own to the mux,
  # the read-back and its scan successor. A load is told apart by the registers that its cone reaches, through
  # buffers and logic: those that reach only the AXI read data are the read-back.
  proc reached_registers {iterm} {
    set found [dict create]
    set visited [dict create]
    set queue [list [$iterm getInst]]
    while {[llength $queue] > 0} {
      set queue [lassign $queue inst]
      if {[dict exists $visited [$inst getName]]} continue
      dict set visited [$inst getName] 1
      if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
        dict set found [$inst getName] 1
        continue
      }
      foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        foreach next [[$output getNet] getITerms] {
          if {[$next isInputSignal]} {
            lappend queue [$next getInst]
          }
        }
      }
      if {[dict size $visited] > 20000} {
        utl::error FLW 1001 "the cone of [[$iterm getInst] getName] does not end"
      }
    }
    return [dict keys $found]
  }
  set kept 0
  set rotate_net [dict get $outputs rotate]
  for {set lane 0} {$lane < 4} {incr lane} {
    for {set bit 0} {$bit < 9} {incr bit} {
      set index [expr {9 * $lane + $bit}]
      set flop [only_inst "u_cfg_regs.g_bin_lane\\\\\\\[$lane\\\\\\\].g_bin_slot\\\\\\\[0\\\\\\\].value\\\\\\\[$bit\\\\\\\]\$*"]
      set used [[$flop findITerm Q] getNet]
      set stored [make_net eco_rotate_stored_$index]
      foreach copy [net_copies $used] {
        foreach iterm [$copy getITerms] {
          set inst [$iterm getInst]
          if {![$iterm isInputSignal] || [is_buffer $inst] || [string match *diode* [[$inst getMaster] getName]]} continue
          if {![[$inst getMaster] isSequential] || [[$iterm getMTerm] getName] ne "SCD"} {
            set registers [reached_registers $iterm]
            set readback [lsearch -all -glob $registers {u_axi_slave.axi_rdata*}]
            if {[llength $readback] == 0} continue
            if {[llength $readback] < [llength $registers]} {
              utl::error FLW 1002 "[$inst getName] leads both to the read-back and to the core"
            }
          }
          $iterm disconnect
          $iterm connect $stored
          incr kept
        }
      }
      [$flop findITerm Q] disconnect
      connect $flop Q $stored
      set mux [make_inst sky130_fd_sc_hd__mux2_4 eco_rotate_index_$index {*}[$flop getLocation]]
      connect $mux A0 $stored
      connect $mux A1 [dict get $outputs "tracked_bin\[$index\]"]
      connect $mux S $rotate_net
      connect $mux X $used
    }
  }
  note "edit: 36 index muxes take over the BIN_INDEX nets; $kept read-back and scan loads stay on the registers"

  # The patch is placed in the datapath column's north-east corner, west of the east macro stack, which release 1.0
  # left nearly empty and which lies beside the BIN_INDEX registers, the cfg and core leaves near them and the
  # index's consumers; its nets to the AXI slave run round the stack's north end. The rest of the datapath column
  # has no room, and the channel between the stacked macros is the most congested part of the block. Run r13 used
  # the band over the stack instead, which left the new registers 300 to 600 um from any leaf; with both areas the
  # logic spread over the band and the global route left 470 routing cells over capacity on the wires round the
  # stack. Within the area each new cell goes to the mean of the nets it touches, a new net sits at the mean of its
  # cells and an existing one at its driver, taken over 40 passes. Clocks, resets, the scan enable and other nets of
  # over 40 pins are left out, since they lie everywhere.
  set micron [$::block getDbUnitsPerMicron]
  set stack_west 0
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set stack_west [expr {max($stack_west, [[$inst getBBox] xMin])}]
    }
  }
  set stack_top 0
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock] && [[$inst getBBox] xMin] == $stack_west} {
      set stack_top [expr {max($stack_top, [[$inst getBBox] yMax])}]
    }
  }
  # The first 30 um beside the macro stay free for the wires that run along its edge. The area reaches 150 um below
  # the stack's top, 50 um short of the leaves' sinks: at 100 um the new registers stood 170 to 245 um from their
  # leaf drivers, and 15 of their clock pins had up to 158 ps of slew at tt (limit 150 ps).
  set regions [list [list [expr {$stack_west - 240 * $micron}] [expr {$stack_top - 150 * $micron}] \
    [expr {$stack_west - 30 * $micron}] [expr {[$core yMax] - 5 * $micron}]]]
  foreach region $regions {
    note "edit: the patch's logic may go in x [expr {[lindex $region 0] / $micron}] to [expr {[lindex $region 2] / $micron}] um,\
 y [expr {[lindex $region 1] / $micron}] to [expr {[lindex $region 3] / $micron}] um"
  }
  # the nearest point of the area (of any, were there several)
  proc inside {regions x y} {
    set best {}
    set best_distance -1
    foreach region $regions {
      lassign $region x_min y_min x_max y_max
      set point [list [expr {min(max($x, $x_min), $x_max)}] [expr {min(max($y, $y_min), $y_max)}]]
      set here [distance $point [list $x $y]]
      if {$best_distance < 0 || $here < $best_distance} {
        set best $point
        set best_distance $here
      }
    }
    return $best
  }
  set movable [concat $patch_insts [lmap name {eco_rotate_read_keep eco_rotate_write_keep eco_rotate_status} {$::block findInst $name}]]
  proc anchor_nets {inst} {
    set found {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
      if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [llength [$net getITerms]] > 40} continue
      lappend found $net
    }
    return $found
  }
  set position [dict create]
  foreach inst $movable {
    dict set position $inst [inside $regions {*}$middle]
  }
  proc place_passes {cells} {
    upvar position position
    upvar regions regions
    for {set pass 0} {$pass < 40} {incr pass} {
      foreach inst $cells {
        set sum_x 0
        set sum_y 0
        set count 0
        foreach net [anchor_nets $inst] {
          foreach iterm [$net getITerms] {
            set other [$iterm getInst]
            if {$other eq $inst} continue
            if {[dict exists $position $other]} {
              lassign [dict get $position $other] x y
            } else {
              lassign [inst_center $other] x y
            }
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            incr count
          }
        }
        if {$count > 0} {
          dict set position $inst [inside $regions [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
        }
      }
    }
  }
  place_passes $movable

  # The new registers hang on existing leaves of their own domain's tree and are placed close to the leaf's sinks.
  # Run r13 placed them with the logic and took the nearest leaf driver, 300 to 600 um away, which gave their clock
  # pins 365 ps of slew at tt (limit 150 ps) and put a bin index register of chain 5 over the shift port skew limit.
  # A leaf is a net whose loads are flip-flops (or a phase inverter) of the domain, reached from its port through
  # repeaters and an even number of inverters, with no clock gate, latch, clock buffer or macro among them.
  proc clock_source {net} {
    set inverted 0
    for {set depth 0} {$depth < 40} {incr depth} {
      set bterms [$net getBTerms]
      if {[llength $bterms] > 0} {
        return [expr {$inverted ? "" : [[lindex $bterms 0] getName]}]
      }
      set driver [driver_of $net]
      if {$driver eq "NULL"} {
        return ""
      }
      set inst [$driver getInst]
      if {[regexp {__(clkinv|inv)_[0-9]+$} [[$inst getMaster] getName]]} {
        set inverted [expr {!$inverted}]
      } elseif {![is_repeater $inst]} {
        return [$inst getName]
      }
      set net [[$inst findITerm A] getNet]
    }
    return ""
  }
  proc leaf_nets {port} {
    set leaves {}
    foreach net [$::block getNets] {
      if {[$net getSigType] ne "CLOCK" && ![string match clk* [$net getName]]} continue
      set flops {}
      set other 0
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {[$master isSequential] && [regexp {__s?e?df[a-z]*_[0-9]+$} [$master getName]]} {
          lappend flops [$iterm getInst]
        } elseif {![regexp {__(inv|clkinv|clkinvlp)_[12]$|__diode_2$} [$master getName]]} {
          incr other
        }
      }
      if {[llength $flops] > 0 && $other == 0 && [clock_source $net] eq $port} {
        set sum_x 0
        set sum_y 0
        foreach flop $flops {
          lassign [inst_center $flop] x y
          set sum_x [expr {$sum_x + $x}]
          set sum_y [expr {$sum_y + $y}]
        }
        lappend leaves [list $net [expr {$sum_x / [llength $flops]}] [expr {$sum_y / [llength $flops]}]]
      }
    }
    return $leaves
  }
  # Each register goes to the point of the patch's area nearest to its leaf's sinks, on a leaf whose sinks lie
  # within 150 um of the area, at most 16 new sinks on a leaf. In the first trial of this change the registers
  # stood among the leaf's sinks, where the AXI column is 50 to 80% full, and the detailed router still had 257
  # shorts on met1 and met2 after 17 passes.
  proc hang_on_leaves {flops port} {
    upvar position position
    upvar regions regions
    set reach_limit [expr {150 * [$::block getDbUnitsPerMicron]}]
    set leaves {}
    foreach leaf [leaf_nets $port] {
      lassign $leaf net x y
      set spot [inside $regions $x $y]
      set reach [distance $spot [list $x $y]]
      if {$reach <= $reach_limit} {
        lappend leaves [list $net $spot $reach]
      }
    }
    if {[llength $leaves] * 16 < [llength $flops]} {
      utl::error FLW 1003 "[llength $leaves] leaves of $port lie within 150 um of the patch's area, for [llength $flops] registers"
    }
    set added [dict create]
    foreach flop $flops {
      set best ""
      set best_cost -1
      foreach leaf $leaves {
        lassign $leaf net spot reach
        if {[dict exists $added $net] && [dict get $added $net] >= 16} continue
        set cost [expr {$reach + [distance $spot [dict get $position $flop]]}]
        if {$best_cost < 0 || $cost < $best_cost} {
          set best $leaf
          set best_cost $cost
        }
      }
      lassign $best net spot reach
      [$flop findITerm CLK] disconnect
      [$flop findITerm CLK] connect $net
      dict set position $flop $spot
      dict incr added $net
    }
    return [dict size $added]
  }
  set cfg_flops {}
  set core_flops {}
  foreach flop $patch_flops {
    if {[[$flop findITerm CLK] getNet] eq [dict get $inputs core_clk]} {
      lappend core_flops $flop
    } else {
      lappend cfg_flops $flop
    }
  }
  note "edit: [llength $cfg_flops] cfg registers on [hang_on_leaves $cfg_flops cfg_clk] leaves,\
 [llength $core_flops] core registers on [hang_on_leaves $core_flops core_clk] leaves"
  # the logic again, with the registers where they now stand
  set logic {}
  foreach inst $movable {
    if {[lsearch -exact $patch_flops $inst] < 0} {
      lappend logic $inst
    }
  }
  place_passes $logic

  # The mean positions pile the logic up at a few points of the area, and the legalizer then packs it solid: in the
  # trial before this step a clump of several hundred cells at one corner of the datapath column's area left the
  # detailed router with 300 shorts on met1 and met2 after nine passes. The area is therefore cut into 20 um bins,
  # each filled to 40% of its free area at most, and every new cell goes to the nearest bin with room.
  proc spread {cells} {
    upvar position position
    upvar regions regions
    set step [expr {20 * [$::block getDbUnitsPerMicron]}]
    set bins {}
    foreach region $regions {
      lassign $region x_min y_min x_max y_max
      for {set x $x_min} {$x + $step <= $x_max} {incr x $step} {
        for {set y $y_min} {$y + $step <= $y_max} {incr y $step} {
          lappend bins [list $x $y]
        }
      }
    }
    set used [dict create]
    set moving [dict create]
    foreach inst $cells {
      dict set moving $inst 1
    }
    foreach inst [$::block getInsts] {
      if {[dict exists $moving $inst]} continue
      set box [$inst getBBox]
      set key [list [expr {[$box xMin] / $step}] [expr {[$box yMin] / $step}]]
      dict incr used $key [expr {([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin])}]
    }
    set room [dict create]
    foreach bin $bins {
      lassign $bin x y
      set key [list [expr {$x / $step}] [expr {$y / $step}]]
      set taken [expr {[dict exists $used $key] ? [dict get $used $key] : 0}]
      dict set room $bin [expr {0.4 * $step * $step - $taken}]
    }
    foreach inst $cells {
      set master [$inst getMaster]
      set area [expr {[$master getWidth] * [$master getHeight]}]
      set target [dict get $position $inst]
      set best ""
      set best_distance -1
      foreach bin $bins {
        if {[dict get $room $bin] < $area} continue
        lassign $bin x y
        set here [distance $target [list [expr {$x + $step / 2}] [expr {$y + $step / 2}]]]
        if {$best_distance < 0 || $here < $best_distance} {
          set best $bin
          set best_distance $here
        }
      }
      if {$best eq ""} {
        utl::error FLW 1009 "the patch's area has no room left for [$inst getName]"
      }
      dict set room $best [expr {[dict get $room $best] - $area}]
      lassign $best x y
      dict set position $inst [list [expr {$x + $step / 2}] [expr {$y + $step / 2}]]
    }
  }
  spread $movable
  foreach inst $movable {
    $inst setLocation {*}[dict get $position $inst]
  }
}

read_mode_sdc
set_dont_use $::env(DONT_USE_CELLS)

proc legalize_new {} {
  set held {}
  foreach inst [$::block getInsts] {
    if {[dict exists $::start_insts [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  source $::env(PROJECT_DIR)/flow/conb_padding.tcl
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}

if {$mode eq "edit"} {
  legalize_new

  # Each patch input is taken through a buffer of its own at the driver of the nearest buffered copy of its net, so
  # that release 1.0's nets gain one load beside their drivers and everything beyond is new and can be repaired.
  proc tap {net loads name {master sky130_fd_sc_hd__buf_2} {copies 1}} {
    set center {0 0}
    foreach iterm $loads {
      lassign [inst_center [$iterm getInst]] x y
      set center [list [expr {[lindex $center 0] + $x / [llength $loads]}] [expr {[lindex $center 1] + $y / [llength $loads]}]]
    }
    set copy [expr {$copies ? [nearest_copy $net $center] : $net}]
    set driver [driver_of $copy]
    set point [expr {$driver eq "NULL" ? $center : [[$driver getInst] getLocation]}]
    set buffer [make_inst $master $name {*}$point]
    set output [make_net ${name}_net]
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $output
    }
    connect $buffer A $copy
    connect $buffer X $output
  }
  set taps 0
  dict for {bit net} $inputs {
    if {$bit in {cfg_clk core_clk wr_valid}} continue
    set loads {}
    # the patch's cells and the response legs, whose reset term hung nine loads across the AXI column on the cfg
    # reset synchronizer's own net (1.34 ns over the slew limit, estimated, in the first trial of this placement)
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[lsearch -exact $patch_insts $inst] >= 0 || [string match eco_rotate_rdata_* [$inst getName]]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] == 0} continue
    tap $net $loads eco_rotate_tap_[string trim [regsub -all {[^A-Za-z0-9]+} $bit _] _]
    incr taps
  }
  # the bridge's target register also selects the memory read data, whose path to the response register keeps
  # only 0.26 ns at ss, so the status decode takes it through the smallest buffer at the register itself
  foreach iterm [[$::block findInst eco_rotate_status] getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] isSpecial]} continue
    tap [$iterm getNet] [list $iterm] eco_rotate_tap_target_[[$iterm getMTerm] getName] sky130_fd_sc_hd__buf_1 0
    incr taps
  }
  note "edit: $taps patch inputs tapped"

  # scan enable: the nets that already reach scan enable pins
  set enable_nets [dict create]
  foreach inst [$::block getInsts] {
    if {![dict exists $::start_insts [$inst getName]] || ![[$inst getMaster] isSequential]} continue
    set pin [$inst findITerm SCE]
    if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
      dict set enable_nets [$pin getNet] 1
    }
  }
  set enable_drivers {}
  foreach net [dict keys $enable_nets] {
    if {[driver_of $net] ne "NULL"} {
      lappend enable_drivers [list $net [inst_center [[driver_of $net] getInst]]]
    }
  }
  foreach flop $patch_flops {
    set best ""
    set best_distance -1
    foreach entry $enable_drivers {
      lassign $entry net point
      set here [distance $point [inst_center $flop]]
      if {$best_distance < 0 || $here < $best_distance} {
        set best $net
        set best_distance $here
      }
    }
    connect $flop SCE $best
  }

  # Chains: the new registers join a chain of their own domain ahead of its flop nearest to them, in a walk from
  # flop to nearest flop. The chain list gets the new lengths.
  set channel [open $::env(ROTATE_CHAINS)]
  set chain_lines [split [string trim [read $channel]] \n]
  close $channel
  proc next_in_chain {flop} {
    foreach copy [net_copies [[$flop findITerm Q] getNet] is_repeater] {
      foreach iterm [$copy getITerms] {
        if {[[$iterm getMTerm] getName] eq "SCD"} {
          return [$iterm getInst]
        }
      }
    }
    return NULL
  }
  proc chain_members {first_name} {
    set members {}
    set flop [$::block findInst $first_name]
    while {$flop ne "NULL"} {
      lappend members $flop
      if {[llength $members] > 5000} {
        utl::error FLW 1004 "the chain from $first_name does not end"
      }
      set flop [next_in_chain $flop]
    }
    return $members
  }
  proc join_chain {flops domain} {
    global chain_lines
    set center {0 0}
    foreach flop $flops {
      set center [list [expr {[lindex $center 0] + [lindex [inst_center $flop] 0] / [llength $flops]}] \
        [expr {[lindex $center 1] + [lindex [inst_center $flop] 1] / [llength $flops]}]]
    }
    set best ""
    set best_distance -1
    set best_line -1
    foreach line [lrange $chain_lines 1 end] {
      lassign [split $line " "] index name length first last
      if {$name ne $domain} continue
      set members [chain_members $first]
      if {[llength $members] != $length} {
        utl::error FLW 1005 "chain $index has [llength $members] flops, the list says $length"
      }
      foreach member [lrange $members 1 end] {
        set here [distance [inst_center $member] $center]
        if {$best_distance < 0 || $here < $best_distance} {
          set best $member
          set best_distance $here
          set best_line $index
        }
      }
    }
    set order {}
    set left $flops
    set point [inst_center $best]
    while {[llength $left] > 0} {
      set nearest [lindex $left 0]
      foreach flop $left {
        if {[distance [inst_center $flop] $point] < [distance [inst_center $nearest] $point]} {
          set nearest $flop
        }
      }
      lappend order $nearest
      set left [lsearch -all -inline -exact -not $left $nearest]
      set point [inst_center $nearest]
    }
    set order [lreverse $order]
    set scan_in [[$best findITerm SCD] getNet]
    [$best findITerm SCD] disconnect
    set first_pin [[lindex $order 0] findITerm SCD]
    $first_pin connect $scan_in
    tap $scan_in [list $first_pin] eco_rotate_scan_in_$domain
    foreach flop [lrange $order 1 end] previous [lrange $order 0 end-1] {
      connect $flop SCD [[$previous findITerm Q] getNet]
    }
    set buffer [make_inst sky130_fd_sc_hd__buf_1 eco_rotate_scan_out_$domain {*}[$best getLocation]]
    set scan_out [make_net eco_rotate_scan_out_${domain}_net]
    connect $buffer A [[[lindex $order end] findITerm Q] getNet]
    connect $buffer X $scan_out
    connect $best SCD $scan_out
    set line_number [expr {$best_line + 1}]
    lassign [split [lindex $chain_lines $line_number] " "] index name length first last
    lset chain_lines $line_number [join [list $index $name [expr {$length + [llength $flops]}] $first $last] " "]
    note "edit: [llength $flops] $domain registers join chain $index ahead of [$best getName]"
  }
  join_chain $cfg_flops cfg_clk
  join_chain $core_flops core_clk
  set channel [open $::env(ROTATE_CHAINS_OUT) w]
  puts $channel [lindex $chain_lines 0]
  foreach line [lrange $chain_lines 1 end] {
    puts $channel $line
  }
  close $channel
}

# only new cells are judged by the repairs; the extracted parasitics stand for every unchanged net
set clean [slack_line before]

# Every later detailed route moves the wires of patch nets, and the antenna round's most: in run r14 one patch net
# went from 18.5 fF of extracted capacitance to 29.5 fF in it, and its a21oi_1 driver from under 0.8 ns of slew
# to 1.04 ns at ss (limit 1.0 ns), with no repair after it. Repair rounds therefore keep the flow's slew margin
# (SLEW_MARGIN) on the extracted parasitics of every net that a cell of the patch drives, by sizing the driver up
# one step; the estimates that repair_design judges by put such nets well under their routed slew. Cells of
# release 1.0 are not sized, and a driver already at its largest size is reported.
proc slew_limit {} {
  set channel [open $::env(ROTATE_SDC)]
  set text [read $channel]
  close $channel
  if {![regexp -line {^\s*set_max_transition\s+([0-9.]+)\s+\[current_design\]} $text -> limit]} {
    utl::error FLW 1009 "$::env(ROTATE_SDC) sets no max transition on the design"
  }
  return $limit
}
proc next_size {master} {
  if {![regexp {^(.*_)([0-9]+)$} $master -> stem size]} {
    return ""
  }
  set larger {}
  foreach cell [get_lib_cells -quiet ${stem}*] {
    set name [get_name $cell]
    if {[regexp "^[string map {. \\.} $stem](\[0-9\]+)\$" $name -> other] && $other > $size} {
      set barred 0
      foreach pattern $::env(DONT_USE_CELLS) {
        if {[string match $pattern $name]} {
          set barred 1
        }
      }
      if {!$barred} {
        lappend larger [list $other $name]
      }
    }
  }
  if {[llength $larger] == 0} {
    return ""
  }
  return [lindex [lsort -integer -index 0 $larger] 0 1]
}
proc size_up_slow_patch_drivers {guard} {
  set sized 0
  foreach inst [$::block getInsts] {
    if {[dict exists $::start_insts [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      set worst 0.0
      set net [get_nets -quiet [[$iterm getNet] getName]]
      if {$net eq ""} {
        utl::error FLW 1010 "no timing net [[$iterm getNet] getName]"
      }
      foreach pin [get_pins -quiet -of_objects $net] {
        set slew [get_property $pin slew_max]
        if {$slew > $worst} {
          set worst $slew
        }
      }
      if {$worst <= $guard} continue
      set master [[$inst getMaster] getName]
      set larger [next_size $master]
      if {$larger eq ""} {
        note "$::mode: [$inst getName] ($master) drives [format %.3f $worst] ns of slew, over the margin's\
 [format %.3f $guard] ns, and has no larger size"
        continue
      }
      replace_cell [$inst getName] $larger
      note "$::mode: [$inst getName] drives [format %.3f $worst] ns of slew on extracted parasitics, over the margin's\
 [format %.3f $guard] ns: $master sized up to $larger"
      incr sized
    }
  }
  return $sized
}
if {$mode eq "repair"} {
  set guard [expr {[slew_limit] * (1.0 - $::env(SLEW_MARGIN) / 100.0)}]
  set sized [size_up_slow_patch_drivers $guard]
  note "$mode: $sized drivers of patch nets sized up to keep [format %.3f $guard] ns of slew"
  if {$sized > 0} {
    set clean 0
  }
  # A round that repairs antennas (the closing rounds) is not clean while its database breaks an antenna rule: the
  # antenna round or an earlier closing round can end with violations left after its last repair.
  if {[info exists ::env(ROTATE_ANTENNA_ROUNDS)] && $::env(ROTATE_ANTENNA_ROUNDS) > 0} {
    set antennas [check_antennas]
    note "$mode: $antennas antenna violations on the round's input"
    if {$antennas > 0} {
      set clean 0
    }
  }
}

if {$mode ne "edit" && $clean} {
  set marker [open $::env(ROTATE_CLEAN) w]
  puts $marker "nothing to repair on these parasitics"
  close $marker
  close $::report
  exit
}
# A net of release 1.0 over the slew or capacitance limit on fresh parasitics cannot be buffered, since its cells
# are held. The ECO's wires beside such a net add to its capacitance: three long nets whose far ends stood at 0.95 to
# 0.99 ns of slew at ss in release 1.0 reached 1.01 to 1.03 ns after the edit round (limit 1.0 ns), with 4 to 20 fF
# more. Such a net is routed again with wires of twice the width and spacing, which halves its resistance.
proc violating_pins {} {
  set pins {}
  foreach line [violation_lines] {
    if {[regexp {^(\S+/\S+)\s} $line -> name]} {
      lappend pins $name
    }
  }
  return [lsort -unique $pins]
}
set ::wide_nets {}
if {$mode ne "edit"} {
  foreach name [violating_pins] {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {$pin eq ""} continue
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net eq "NULL" || [lsearch -exact $::wide_nets $net] >= 0} continue
    set old 0
    foreach iterm [$net getITerms] {
      if {[dict exists $::start_insts [[$iterm getInst] getName]]} {
        set old 1
        break
      }
    }
    if {!$old || ![dict exists $before_nets [$net getName]] || [dict get $before_nets [$net getName]] ne [net_pins $net]} continue
    lappend ::wide_nets $net
  }
  if {[llength $::wide_nets] > 0} {
    set rule [$::block findNonDefaultRule rotate_wide]
    if {$rule eq "NULL"} {
      create_ndr -name rotate_wide -width {met1 0.28 met2 0.28 met3 0.6 met4 0.6} -spacing {met1 0.28 met2 0.28 met3 0.6 met4 0.6}
      set rule [$::block findNonDefaultRule rotate_wide]
    }
    foreach net $::wide_nets {
      $net setNonDefaultRule $rule
      note "$mode: [$net getName], a net of release 1.0 over the slew or capacitance limit, is routed again at twice the width"
    }
  }
}

# cells of release 1.0 are held in size and place through every repair, with the dont_touch marks that the tree
# already had kept as they were
set held_touch {}
foreach inst [$::block getInsts] {
  if {[dict exists $::start_insts [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch true
    lappend held_touch $inst
  }
}
foreach net [$::block getNets] {
  if {[$net isSpecial] || [$net isDoNotTouch]} continue
  set old 0
  foreach iterm [$net getITerms] {
    if {[dict exists $::start_insts [[$iterm getInst] getName]]} {
      set old 1
      break
    }
  }
  if {$old} {
    $net setDoNotTouch true
    lappend held_touch $net
  }
}
est::set_parasitics_src placement
if {$mode eq "shift"} {
  repair_timing -hold -hold_margin 0.05 -verbose
} else {
  # The new nets of the edit round are judged on estimates, and run r13's came out longer once routed (627 slew
  # misses at ss against none estimated), so they are repaired with wider margins than the flow's; later rounds
  # judge them on extracted parasitics with the flow's margins.
  if {$mode eq "edit"} {
    repair_design -slew_margin 40 -cap_margin 30 -verbose
  } else {
    repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -verbose
  }
  repair_timing -setup -setup_margin 0.05 -skip_buffer_removal -verbose
  repair_timing -hold -hold_margin 0.05 -verbose
}
# A hold miss at a pin on a net of release 1.0, which the repairs may not touch, comes from a leaf that the new
# registers load (run r13: 13 ps on a scan hop into the weight set). A delay cell goes in front of that pin alone.
proc mend_held_hold {} {
  set mended 0
  foreach path_end [find_timing_paths -path_delay min -corner fast -slack_max 0 -group_path_count 20 -endpoint_path_count 1] {
    set pin [get_property $path_end endpoint]
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || ![[$iterm getNet] isDoNotTouch]} continue
    set net [$iterm getNet]
    set name eco_rotate_hold_$mended
    set load [$iterm getInst]
    set held_load [$load isDoNotTouch]
    $net setDoNotTouch false
    $load setDoNotTouch false
    insert_buffer -buffer_cell sky130_fd_sc_hd__dlygate4sd1_1 -load_pins [list [get_full_name $pin]] \
      -location [lmap value [[$iterm getInst] getLocation] {expr {double($value) / [$::block getDbUnitsPerMicron]}}] \
      -buffer_name $name -net_name ${name}_net
    $net setDoNotTouch true
    $load setDoNotTouch $held_load
    note "$::mode: [get_full_name $pin] misses hold by [format %.3f [get_property $path_end slack]] ns on a net of\
 release 1.0, delay cell $name in front of it"
    incr mended
  }
  return $mended
}
if {[mend_held_hold] > 0} {
  est::set_parasitics_src placement
}
slack_line "after the repairs (new nets estimated)"
report_check_types -max_slew -max_capacitance -violators -digits 3 > [file rootname $::env(ROTATE_REPORT)]_electrical.txt
report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 3 \
  > [file rootname $::env(ROTATE_REPORT)]_setup.txt
report_checks -path_delay min -corner fast -fields {slew cap fanout} -digits 3 \
  > [file rootname $::env(ROTATE_REPORT)]_hold.txt
legalize_new
foreach inst $held_touch {
  $inst setDoNotTouch false
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
check_placement -verbose
source $::env(PROJECT_DIR)/flow/connect_supplies.tcl

# nets whose pins changed, or whose cells moved or changed, are routed again
set added 0
set resized 0
set moved_cells 0
foreach inst [$::block getInsts] {
  set name [$inst getName]
  if {![dict exists $before_insts $name]} {
    incr added
  } elseif {[lindex [dict get $before_insts $name] 0] ne [[$inst getMaster] getName]} {
    incr resized
  } elseif {[dict get $before_insts $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
    incr moved_cells
  }
}
note "$mode: $added cells added, $resized resized, $moved_cells moved in this round"
set touched 0
foreach net [$::block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  set changed [expr {![dict exists $before_nets $name] || [dict get $before_nets $name] ne [net_pins $net]}]
  if {!$changed} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![dict exists $before_insts [$inst getName]] || [dict get $before_insts [$inst getName]] ne \
        [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
        set changed 1
        break
      }
    }
  }
  if {$changed || [lsearch -exact $::wide_nets $net] >= 0} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr touched
  }
}
note "$mode: $touched nets routed again"
write_db [file rootname $::env(ROTATE_OUT)]_placed.odb

source $::env(PROJECT_DIR)/flow/rotate_route.tcl
