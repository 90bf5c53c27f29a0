# Early leaves of a clock tree are delayed by clkbuf stages at the input of their leaf driver, until every clock pin
# of the clock arrives within a window below its latest pin. The timer's current parasitics are used, so the caller
# chooses estimates or extracted ones. A leaf is never padded past the latest arrival of the clock, so the insertion
# stays as it was.

proc leaf_nets {port} {
  set leaves [dict create]
  set pending [list [[[ord::get_db_block] findBTerm $port] getNet]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || ([$master isSequential] && ![string match "*__sdlclkp_*" [$master getName]])} {
        dict lappend leaves [$net getName] [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
        continue
      }
      set output [$inst getFirstOutput]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend pending [$output getNet]
      }
    }
  }
  return $leaves
}

proc pad_leaf_input {net name master} {
  set block [ord::get_db_block]
  set driver [[$block findNet $net] getFirstOutput]
  if {$driver eq "NULL"} {
    return 0
  }
  set inst [$driver getInst]
  set input [expr {[string match "*__sdlclkp_*" [[$inst getMaster] getName]] ? [$inst findITerm CLK] : [$inst findITerm A]}]
  if {$input eq "NULL" || [$input getNet] eq "NULL"} {
    return 0
  }
  set feed [$input getNet]
  set pad [odb::dbInst_create $block $master $name]
  $pad setLocation {*}[$inst getLocation]
  $pad setPlacementStatus PLACED
  set padded [odb::dbNet_create $block ${name}_clk]
  $padded setSigType CLOCK
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $input disconnect
  $input connect $padded
  $inst setDoNotTouch $held
  [$pad findITerm A] connect $feed
  [$pad findITerm X] connect $padded
  $pad setDoNotTouch 1
  return 1
}

# window: skew aimed at (ns); prefix: name of the new stages; refresh: command that updates the parasitics;
# limit: most stages added
proc balance_leaves {port window prefix refresh {limit 100000}} {
  set master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_4]
  set count 0
  for {set pass 0} {$pass < 8} {incr pass} {
    set spans [dict create]
    dict for {net pins} [leaf_nets $port] {
      set times [lsort -real [lmap pin $pins {get_property $pin arrival_max_rise}]]
      dict set spans $net [list [lindex $times 0] [lindex $times end]]
    }
    set latest [tcl::mathfunc::max {*}[lmap span [dict values $spans] {lindex $span 1}]]
    set earliest [tcl::mathfunc::min {*}[lmap span [dict values $spans] {lindex $span 0}]]
    utl::info FLW 951 [format "%s leaves, pass %d: %.3f to %.3f ns" $port $pass $earliest $latest]
    set added 0
    # a clkbuf_4 stage takes 0.09 to 0.15 ns at the slow corner, so a leaf is padded only with room for one, and
    # gets two in one pass when it is far out
    dict for {net span} $spans {
      lassign $span first last
      set stages [expr {$first < $latest - $window - 0.25 && $last < $latest - 0.36 ? 2 : 1}]
      if {$first < $latest - $window - 0.05 && $last < $latest - 0.18 && $count < $limit} {
        for {set stage 0} {$stage < $stages} {incr stage} {
          incr added [pad_leaf_input $net ${prefix}_$count $master]
          incr count
        }
      }
    }
    if {!$added} break
    eval $refresh
  }
  return $count
}
