read_db $::env(FAULT_IN)
set block [ord::get_db_block]

# scan input pin that a flop's output feeds, through buffers
proc next_scan_pin {flop} {
  set nets [list [[$flop findITerm Q] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        return $iterm
      }
      set inst [$iterm getInst]
      set inputs [lmap pin [$inst getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}]
      if {[llength $inputs] == 1} {
        foreach pin [$inst getITerms] {
          if {[$pin isOutputSignal]} {
            lappend nets [$pin getNet]
          }
        }
      }
    }
  }
  error "[$flop getName] feeds no scan input"
}

proc reconnect {iterm net} {
  $iterm disconnect
  $iterm connect $net
}

set channel [open $::env(FAULT_CHAINS)]
set chains [lmap line [lrange [split [string trim [read $channel]] "\n"] 1 end] {split $line " "}]
close $channel
set first [lindex $chains 0]
set last [lindex $chains end]
set head [$block findInst [lindex $first 3]]

if {$::env(FAULT_KIND) eq "join"} {
  # the second flops of the first and last chains swap scan inputs, so that both chains cross domains
  if {[lindex $first 1] eq [lindex $last 1]} {
    error "the first and last chains are both in [lindex $first 1]"
  }
  set one [next_scan_pin $head]
  set other [next_scan_pin [$block findInst [lindex $last 3]]]
  set one_net [$one getNet]
  reconnect $one [$other getNet]
  reconnect $other $one_net
  puts "joined chain [lindex $first 0] ([lindex $first 1]) and chain [lindex $last 0] ([lindex $last 1])"
} elseif {$::env(FAULT_KIND) eq "skip"} {
  # the third flop of the first chain takes the first flop's output, which leaves the chain one flop short
  set second [next_scan_pin $head]
  set third [next_scan_pin [$second getInst]]
  reconnect $third [$second getNet]
  puts "chain [lindex $first 0] skips [[$second getInst] getName]"
} else {
  error "FAULT_KIND is join or skip"
}

if {[string match *.v $::env(FAULT_OUT)]} {
  write_verilog $::env(FAULT_OUT)
} else {
  write_db $::env(FAULT_OUT)
}
