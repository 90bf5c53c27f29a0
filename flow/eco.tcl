# One ECO round on the routed, filled database, timed on the sign-off command's extracted parasitics of that
# database: the edits of one mode, legalisation of the new and resized cells only, incremental global route,
# detailed route of the nets whose pins changed or moved, fill. The make file runs the shift mode first, then the
# functional mode on its result, and then the functional repairs alone (mode func-repair) on parasitics extracted
# afresh from each result, until a round finds nothing to repair, since the nets that a round changes are judged on
# estimates.
#   ECO_IN, ECO_OUT  databases (absolute paths)
#   ECO_SDC          the mode's constraints
#   ECO_MODE         shift, func or func-repair
#   ECO_SPEF         folder with ss_100C_1v60.spef and ff_n40C_1v95.spef (the flow's slow and fast corners)
#   ECO_REPORT       text file that receives the slack before and after, and the counts of the edits
#   ECO_CLEAN        func-repair only: file written, and no database, when the round finds nothing to repair
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_IN)
source $::env(PLATFORM_DIR)/setRC.tcl

set mode $::env(ECO_MODE)
if {$mode ni {shift func func-repair}} {
  utl::error FLW 980 "ECO_MODE is $mode, not shift, func or func-repair"
}
set ::block [ord::get_db_block]
set report [open $::env(ECO_REPORT) w]
proc note {text} {
  puts $::report $text
  flush $::report
  utl::info FLW 981 $text
}

proc slack_line {label} {
  note [format "%s %s: worst setup %.3f ns, worst hold %.3f ns, setup TNS %.3f ns, hold TNS %.3f ns" $::mode $label \
    [worst_slack -max] [worst_slack -min] [total_negative_slack -max] [total_negative_slack -min]]
  report_check_types -max_slew -max_capacitance -violators > /tmp/eco_[pid]_drv.txt
  set channel [open /tmp/eco_[pid]_drv.txt]
  set text [read $channel]
  close $channel
  file delete /tmp/eco_[pid]_drv.txt
  set violations [regexp -all -line {\(VIOLATED\)} $text]
  note "$::mode $label: $violations slew and capacitance violations"
  return [expr {[worst_slack -max] >= 0 && [worst_slack -min] >= 0 && $violations == 0}]
}
remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# the extracted parasitics of the routed database, one file for each corner of the flow
foreach {corner file} {slow ss_100C_1v60 fast ff_n40C_1v95} {
  set spef [file join $::env(ECO_SPEF) $file.spef]
  if {![file readable $spef]} {
    utl::error FLW 982 "no parasitics $spef"
  }
  read_spef -corner $corner $spef
}

# port budgets against this layout's clock arrivals, as the sign-off command reads them
set ::clock_tree_built 1
utl::teeStringBegin
read_sdc $::env(ECO_SDC)
set sdc_log [utl::teeStringEnd]
if {[regexp {(WARNING|ERROR) STA-} $sdc_log]} {
  utl::error FLW 983 "$::env(ECO_SDC) does not read cleanly"
}
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
if {[slack_line before] && $mode eq "func-repair"} {
  set marker [open $::env(ECO_CLEAN) w]
  puts $marker "nothing to repair on these parasitics"
  close $marker
  close $report
  exit
}

# the state that the edits are compared with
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

# a buffer of the given master between a net and the given loads of it, placed at x y (dbu) for the legaliser to
# settle; done on the database, since the tool's insert_buffer stopped in its own legalisation here
proc buffer_loads {net loads master name x y} {
  set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $::block ${name}_net]
  $output setSigType [$net getSigType]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
  return $buffer
}

if {$mode eq "shift"} {
  # a scan input that meets a flop with nothing between gets a buffer beside its pin, which the sign-off command
  # asks of every digital port and which also holds the shift path at the first flop
  set buffered 0
  foreach bterm [$::block getBTerms] {
    if {![string match "scan_in*" [$bterm getName]] || [$bterm getIoType] ne "INPUT"} continue
    set net [$bterm getNet]
    set direct 0
    foreach iterm [$net getITerms] {
      if {[[$iterm getInst] getMaster] ne "NULL" && [[[$iterm getInst] getMaster] isSequential]} {
        set direct 1
      }
    }
    if {!$direct} continue
    lassign [$bterm getFirstPinLocation] found x y
    set box [$::block getCoreArea]
    set x [expr {min(max($x, [$box xMin]), [$box xMax] - 5000)}]
    set y [expr {min(max($y, [$box yMin]), [$box yMax] - 5000)}]
    # all loads, antenna diodes too, move to the buffer's net; a buf_2 there broke the capacitance limit on the
    # wire to a chain's first flop (289 fF at ss), so it is a buf_8
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    regsub -all {[^A-Za-z0-9]+} [$bterm getName] _ suffix
    buffer_loads $net $loads sky130_fd_sc_hd__buf_8 eco_port_[string trimright $suffix _] $x $y
    incr buffered
  }
  note "shift: $buffered scan inputs buffered at their pins"
} elseif {$mode eq "func"} {
  # the tree scripts balance the core leaves on placement estimates, which put them 0.26 ns closer than the routed
  # tree (runs c2 and r6), so the early leaves that remain are delayed here on the extracted parasitics. At most 200
  # stages are added, because a late branch is the tree's to fix: in run r10, 1,527 stages chased a gated branch at
  # 4.59 ns and the round's routing failed.
  source $::env(PROJECT_DIR)/flow/leaf_balance.tcl
  note "func: [balance_leaves core_clk 0.55 eco_leaf_pad {} 200] leaf padding stages on the core tree"
}

# The repairs. With the placement as the source of estimates, each net that a repair changes is estimated again
# from its pins (repair_timing uses the incremental global routes for its own changes on a routed design), so the
# resizer can buffer long nets, and every other net keeps its extracted parasitics. The database edits above were
# made before this was set, so their new nets carry no parasitics until a repair touches them. With the extracted
# parasitics alone (no source set), repair_design could only resize and 248 slew misses were left at ss against
# 185 this way (run r3's database; the sign-off command's slew item).
est::set_parasitics_src placement
if {$mode eq "shift"} {
  repair_timing -hold -hold_margin 0.05 -verbose
} else {
  repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -verbose
  source $::env(PROJECT_DIR)/flow/split_nets.tcl
  set prefix eco_split_[file rootname [file tail $::env(ECO_REPORT)]]
  note "$mode: [split_slow_nets $prefix sky130_fd_sc_hd__buf_8] nets over the slew limit split"
  # removing a buffer merges two routed nets, whose kept wire then misses the other's pins, and the incremental
  # router stops on it (GRT-0703, run r11)
  repair_timing -setup -setup_margin 0.05 -skip_buffer_removal -verbose
  repair_timing -hold -hold_margin 0.05 -verbose
}

slack_line "after the edits (new nets estimated or without parasitics)"

# legalisation moves only the new and resized cells
set new 0
set resized 0
set held {}
foreach inst [$::block getInsts] {
  set name [$inst getName]
  if {![dict exists $before_insts $name]} {
    incr new
    continue
  }
  if {[lindex [dict get $before_insts $name] 0] ne [[$inst getMaster] getName]} {
    incr resized
    continue
  }
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
note "$mode: $new cells added, $resized resized"
source $::env(PROJECT_DIR)/flow/conb_padding.tcl
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}

# The router's antenna diodes were legalized without the tie cells' padding, and one may abut a tie cell (run r10), so
# the check runs without it. Sign-off DRC judges the abutments that the padding guards against.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
check_placement -verbose
source $::env(PROJECT_DIR)/flow/connect_supplies.tcl

# nets whose pins changed, or whose cells moved or changed, are routed again
set touched 0
foreach net [$::block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  set changed [expr {![dict exists $before_nets $name] || [dict get $before_nets $name] ne [net_pins $net]}]
  if {!$changed} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set previous [dict get $before_insts [$inst getName]]
      if {$previous ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
        set changed 1
        break
      }
    }
  }
  if {$changed} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr touched
  }
}
note "$mode: $touched nets routed again"
global_route -end_incremental

set arguments {}
append_env_var arguments dbProcessNode -db_process_node 1
append_env_var arguments OR_SEED -or_seed 1
append_env_var arguments OR_K -or_k 1
append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var arguments DISABLE_VIA_GEN -disable_via_gen 0
append_env_var arguments REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var arguments DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
set drc_report [file rootname $::env(ECO_REPORT)]_drc.rpt
detailed_route -output_drc $drc_report -verbose 1 {*}$arguments
# antenna repair, as the flow's detailed route step would do it, up to three rounds
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas
  check_placement -verbose
  detailed_route -output_drc $drc_report -verbose 1 {*}$arguments
}

filler_placement $::env(FILL_CELLS)
global_connect
source $::env(PROJECT_DIR)/flow/connect_supplies.tcl
check_placement -verbose
if {![design_is_routed]} {
  utl::error FLW 984 "nets are left unrouted"
}
set antennas [check_antennas]
note "$mode: $antennas antenna violations after routing"
orfs_write_db $::env(ECO_OUT)
close $report
