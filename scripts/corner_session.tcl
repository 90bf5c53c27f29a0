set cell_libs {
  ss sky130_fd_sc_hd__ss_100C_1v60
  tt sky130_fd_sc_hd__tt_025C_1v80
  ff sky130_fd_sc_hd__ff_n40C_1v95
}

proc require_files {files} {
  foreach file $files {
    if {![file readable $file] || [file size $file] == 0} {
      puts "FAIL cannot read $file"
      exit 1
    }
  }
}

# the kit's cells at one corner and the SRAMs' typical views, which are all the kit has
proc read_corner {corner} {
  if {![dict exists $::cell_libs $corner]} {
    puts "FAIL unknown corner $corner"
    exit 1
  }
  set kit $::env(PDK_ROOT)/sky130A
  read_liberty $kit/libs.ref/sky130_fd_sc_hd/lib/[dict get $::cell_libs $corner].lib
  foreach macro {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} {
    read_liberty $kit/libs.ref/sky130_sram_macros/lib/${macro}_TT_1p8V_25C.lib
  }
}

proc unannotated_drivers {} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  set names {}
  foreach {line name} [regexp -all -inline -line {^\s+(\S+)$} $text] {
    dict set names [string map {\\ {}} $name] 1
  }
  if {![regexp {Found ([0-9]+) unannotated drivers} $text -> count] || $count != [dict size $names]} {
    puts "FAIL cannot read the parasitic annotation report"
    exit 1
  }
  return $names
}
