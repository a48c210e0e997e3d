# rows inside a macro's keep-out are cut, so no cell sits against its pins
cut_rows -halo_width_x $::env(MACRO_ROWS_HALO_X) -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# the sign-off rule asks for a tap within 30 um of every cell, so taps stand 25 um apart
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME)
