# Taps and end caps

# Cut the rows 2 um around each macro, then tap every row at most 25 um apart
set tap_master $::env(TAP_CELL_NAME)
tapcell \
  -distance 25 \
  -tapcell_master $tap_master \
  -endcap_master $tap_master \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)
