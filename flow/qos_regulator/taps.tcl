# WELL TAPS
# Rows stop 6 um above and below each partition, which clears the channels of
# rows, and 4 um beside it.
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x 4 \
  -halo_width_y 6 \
  -row_min_width 14
