# WELL TAPS
# The kit allows 30 um from any cell to a tap along each well, so taps every
# 25 um leave margin. Rows stop 4 um beside each macro, which clears the 8 um
# channels between macros of rows, and row pieces under 14 um are dropped, as
# they would get no tap.
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x 4 \
  -halo_width_y 1.08 \
  -row_min_width 14
