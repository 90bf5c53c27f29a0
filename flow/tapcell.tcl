# rows are cut at the macro keep-outs, and strips too narrow for a tap are dropped
tapcell \
  -distance 14 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -halo_width_x 10 \
  -halo_width_y 10 \
  -row_min_width 14
