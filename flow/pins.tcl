set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($micron)}]
set die_height [expr {[$die dy] / double($micron)}]

proc ports {patterns} {
  return [lmap port [get_ports $patterns] {get_name $port}]
}

# datapath column, between the bin stack and the log stack
set stacks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sky130_sram_1kbyte_1rw1r_32x256_8"} {
    lappend stacks [expr {[[$inst getBBox] xMin] / double($micron)}] [expr {[[$inst getBBox] xMax] / double($micron)}]
  }
}
set stacks [lsort -real -unique $stacks]
set datapath_west [lindex $stacks 1]
set datapath_east [lindex $stacks 2]
set windows_top 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sky130_sram_2kbyte_1rw1r_32x512_8"} {
    set windows_top [expr {max($windows_top, [[$inst getBBox] yMax] / double($micron))}]
  }
}
set middle [expr {$die_width / 2}]

# north: beam bus over the datapath column, core clock and reset in the middle
set_io_pin_constraint -pin_names [ports {beam_data* beam_valid}] -region [format "top:%.2f-%.2f" $datapath_west $datapath_east]
set_io_pin_constraint -pin_names [ports core_clk] -region [format "top:%.2f-%.2f" [expr {$middle - 5}] [expr {$middle + 5}]]
set_io_pin_constraint -pin_names [ports core_rst_n] -region [format "top:%.2f-%.2f" [expr {$middle + 10}] [expr {$middle + 30}]]

# south: dac bus under the datapath column, scan west of it
set_io_pin_constraint -pin_names [ports {dac_data* dac_valid}] -region [format "bottom:%.2f-%.2f" $datapath_west $datapath_east]
set_io_pin_constraint -pin_names [ports {scan_en test_mode scan_in* scan_out*}] \
  -region [format "bottom:%.2f-%.2f" [expr {$datapath_west - 400}] [expr {$datapath_west - 20}]]

# west: one slice of the edge above the windows for each lane, lane 0 at the top
set slice [expr {($die_height - $windows_top - 20) / 4}]
foreach lane {0 1 2 3} {
  set top [expr {$die_height - $lane * $slice}]
  set_io_pin_constraint -pin_names [ports "lane${lane}_data* rx_clk$lane rx_rst${lane}_n"] \
    -region [format "left:%.2f-%.2f" [expr {$top - $slice + 5}] [expr {$top - 5}]]
}

# east: axi4-lite, interrupt, cfg clock and reset
set_io_pin_constraint -pin_names [ports {axi_* irq}] -region "right:*"
set_io_pin_constraint -pin_names [ports {cfg_clk cfg_rst_n}] \
  -region [format "right:%.2f-%.2f" [expr {$die_height / 2 - 10}] [expr {$die_height / 2 + 10}]]
