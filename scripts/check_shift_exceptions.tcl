# every flop whose functional D hold check shift.sdc drops must take its scan input whenever scan_en is 1: its
# SCE pin is driven from the scan_en port through buffers only, and its Liberty next state with SCE = 1 is SCD
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(SHIFT_DB)

set failures 0
proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

# the D pins named by the shift-only hold exceptions
set patterns {}
set sdc [open $::env(SHIFT_SDC)]
foreach line [split [read $sdc] "\n"] {
  if {[regexp {^set_false_path -hold .*-to \[get_pins ([^\]]+)\]} $line -> pattern]} {
    lappend patterns $pattern
  }
}
close $sdc
if {[llength $patterns] == 0} {
  fail "no set_false_path -hold -to pins in $::env(SHIFT_SDC)"
}

# next-state functions of the scan flops, from the slow Liberty
set functions [dict create]
set lib [open [lindex $::env(LIB_FILES) 0]]
set cell ""
foreach line [split [read $lib] "\n"] {
  if {[regexp {^\s*cell\s*\(\s*"?([^")]+)"?\s*\)} $line -> name]} {
    set cell $name
  } elseif {[regexp {next_state\s*:\s*"([^"]+)"} $line -> function] && ![dict exists $functions $cell]} {
    # the first flop group of a cell is its own, and a later one belongs to its test_cell view
    dict set functions $cell $function
  }
}
close $lib

proc takes_scan_input {function} {
  set names [lsort -unique [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*} $function]]
  set others [lsearch -all -inline -not -exact [lsearch -all -inline -not -exact $names SCE] SCD]
  set count [llength $others]
  for {set values 0} {$values < (1 << ($count + 1))} {incr values} {
    set scd [expr {$values & 1}]
    set text [string map {& " && " | " || " ! " !"} $function]
    set text [regsub -all {\mSCE\M} $text 1]
    set text [regsub -all {\mSCD\M} $text $scd]
    for {set bit 0} {$bit < $count} {incr bit} {
      set text [regsub -all "\\m[lindex $others $bit]\\M" $text [expr {($values >> ($bit + 1)) & 1}]]
    }
    if {[expr $text] != $scd} {
      return 0
    }
  }
  return 1
}

# scan_en through buffers only
proc from_scan_en {pin} {
  set net [$pin getNet]
  for {set depth 0} {$depth < 64 && $net != "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "scan_en"} {
        return 1
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return 0
    }
    set master [[$driver getInst] getMaster]
    if {![regexp {__(buf|clkbuf|dlygate|dlymetal)} [$master getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

set block [ord::get_db_block]
set checked 0
foreach pattern $patterns {
  set pins [get_pins -quiet $pattern]
  if {[llength $pins] == 0} {
    fail "$pattern matches no pin"
    continue
  }
  foreach pin $pins {
    set inst [sta::sta_to_db_inst [$pin instance]]
    set master [[$inst getMaster] getName]
    set sce [$inst findITerm SCE]
    if {$sce eq "NULL"} {
      fail "[$inst getName] ($master) has no SCE pin"
    } elseif {![from_scan_en $sce]} {
      fail "[$inst getName] SCE is not driven from scan_en through buffers"
    } elseif {![dict exists $functions $master]} {
      fail "[$inst getName] ($master) has no next_state in the Liberty"
    } elseif {![takes_scan_input [dict get $functions $master]]} {
      fail "[$inst getName] ($master) does not take SCD with SCE = 1"
    }
    incr checked
  }
}

puts "$checked flops under shift-only hold exceptions checked, $failures failures"
if {$failures > 0 || $checked == 0} {
  puts "SHIFT EXCEPTIONS FAIL"
  exit 1
}
puts "SHIFT EXCEPTIONS PASS"
