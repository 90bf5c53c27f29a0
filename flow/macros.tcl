set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double($micron)}]
set core_y [expr {[$core yMin] / double($micron)}]
set core_width [expr {[$core dx] / double($micron)}]
set core_height [expr {[$core dy] / double($micron)}]

set halo 10.0
set window_gap 60.0
set west_channel 20.0
set south_band 150.0
set stack_channel 60.0
set datapath_nominal 480.0
set datapath_least 300.0
set axi_least 100.0
set snap_slack 1.0
set row_height 2.72
set site_width 0.46

proc macros_of {block master_name} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

# A macro edge that cuts a global-routing cell deep inside leaves that cell almost no tracks, and the nets along the
# edge then overflow. Each macro row is moved by up to four placement rows so that its top edge lies just above a
# cell boundary of the 6.9 um routing grid (15 met2 pitches).
proc align_top {y height row_height} {
  set gcell 6.9
  set best $y
  set best_cost 1e9
  for {set rows -4} {$rows <= 4} {incr rows} {
    set candidate [expr {$y + $rows * $row_height}]
    set above [expr {fmod($candidate + $height, $gcell)}]
    set cost [expr {abs($above - 0.8)}]
    if {$cost < $best_cost} {
      set best $candidate
      set best_cost $cost
    }
  }
  return $best
}

# macros by master
set windows [macros_of $block sky130_sram_2kbyte_1rw1r_32x512_8]
set small [macros_of $block sky130_sram_1kbyte_1rw1r_32x256_8]
if {[llength $windows] != 4 || [llength $small] != 4} {
  utl::error FLW 910 "expected four 32x512 and four 32x256 SRAMs, found [llength $windows] and [llength $small]"
}
set window_master [[lindex $windows 0] getMaster]
set small_master [[lindex $small 0] getMaster]
set window_width [expr {[$window_master getWidth] / double($micron)}]
set window_height [expr {[$window_master getHeight] / double($micron)}]
set small_width [expr {[$small_master getWidth] / double($micron)}]
set small_height [expr {[$small_master getHeight] / double($micron)}]

# stacks by instance name, each lower macro first
set bin_stack {}
set log_stack {}
foreach name {u_bin_neg u_bin_pos} {
  lappend bin_stack [lsearch -inline -glob [lmap inst $small {$inst getName}] *$name*]
}
foreach name {u_log_step u_log_weight} {
  lappend log_stack [lsearch -inline -glob [lmap inst $small {$inst getName}] *$name*]
}
if {"" in [concat $bin_stack $log_stack]} {
  utl::error FLW 911 "the 32x256 SRAMs are not u_bin_pos, u_bin_neg, u_log_weight and u_log_step"
}

# site widths along the row, west to east
set window_site [expr {$west_channel + 4 * $window_width + 3 * ($window_gap + $snap_slack)}]
set stack_site [expr {$small_width + 2 * $halo}]
set remainder [expr {$core_width - $window_site - $window_gap - $snap_slack - 2 * $small_width - 3 * $halo}]
# the macros land up to a few microns east of their computed sites once snapped, so the axi column keeps a halo spare
set datapath [expr {min($datapath_nominal, $remainder - $axi_least - $halo)}]
if {$datapath < $datapath_least} {
  utl::error FLW 912 [format "core is %.1f um wide, which leaves %.1f um for the datapath column (at least %.1f)" \
    $core_width $datapath $datapath_least]
}
set axi [expr {$remainder - $datapath}]
utl::info FLW 913 [format "sites: windows %.1f, bin stack %.1f, datapath %.1f, log stack %.1f, axi %.1f um" \
  $window_site $stack_site $datapath $stack_site $axi]

# windows in the south band, port 0 north, like pins of neighbours in a shared gap
# place_macro moves each macro by up to a track pitch onto the routing grid, so every gap is measured from the
# neighbour as placed and given that slack
set x [expr {$core_x + $west_channel}]
set y [align_top [expr {$core_y + [snap $south_band $row_height]}] $window_height $row_height]
foreach name {u_win0 u_win1 u_win2 u_win3} orient {MX R180 MX R180} {
  set inst [lsearch -inline -glob [lmap window $windows {$window getName}] *$name*]
  place_macro -macro_name $inst -location [list [snap $x $site_width] $y] -orientation $orient
  set x [expr {[[[$block findInst $inst] getBBox] xMax] / double($micron) + $window_gap + $snap_slack}]
}

# stacks centred on the core height, port 0 facing out and port 1 read data into the channel
set stack_height [expr {2 * $small_height + $stack_channel}]
set lower_y [align_top [expr {$core_y + [snap [expr {($core_height - $stack_height) / 2}] $row_height]}] $small_height \
  $row_height]
set upper_y [align_top [expr {$lower_y + [snap [expr {$small_height + $stack_channel}] $row_height] + 4 * $row_height}] \
  $small_height $row_height]
set bin_x $x
set log_x [expr {$bin_x + $small_width + 2 * $halo + $datapath}]
foreach stack [list $bin_stack $log_stack] stack_x [list $bin_x $log_x] {
  lassign $stack lower upper
  place_macro -macro_name $lower -location [list [snap $stack_x $site_width] $lower_y] -orientation R0
  place_macro -macro_name $upper -location [list [snap $stack_x $site_width] $upper_y] -orientation MX
}

# keep-outs around every macro, out to the core edge where the strip left would be too narrow for a tap
foreach inst [concat $windows $small] {
  $inst setPlacementStatus LOCKED
  set box [$inst getBBox]
  set x1 [expr {[$box xMin] / double($micron) - $halo}]
  set y1 [expr {[$box yMin] / double($micron) - $halo}]
  set x2 [expr {[$box xMax] / double($micron) + $halo}]
  set y2 [expr {[$box yMax] / double($micron) + $halo}]
  if {$x1 - $core_x < 14.0} {
    set x1 $core_x
  }
  odb::dbBlockage_create $block [expr {round($x1 * $micron)}] [expr {round($y1 * $micron)}] \
    [expr {round($x2 * $micron)}] [expr {round($y2 * $micron)}]
}

# soft keep-outs over the window gaps and the stack channels, which the pin nets of the facing macros need for routing
set windows_by_x [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $windows]
set gaps {}
foreach west [lrange $windows_by_x 0 end-1] east [lrange $windows_by_x 1 end] {
  lappend gaps [list [[$west getBBox] xMax] [[$west getBBox] yMin] [[$east getBBox] xMin] [[$west getBBox] yMax]]
}
foreach stack [list $bin_stack $log_stack] {
  lassign [lmap name $stack {[$block findInst $name] getBBox}] lower upper
  lappend gaps [list [$lower xMin] [$lower yMax] [$lower xMax] [$upper yMin]]
}
foreach gap $gaps {
  lassign $gap x1 y1 x2 y2
  set keepout [odb::dbBlockage_create $block $x1 $y1 $x2 $y2]
  $keepout setSoft
}
