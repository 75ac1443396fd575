# WELL TAPS
# Rows stop 6 um above and below each partition, which clears the channels of
# rows, and 2 um beside it. Rows narrower than 14 um get no taps, so the east
# strip's rows must keep that width beside the halo.
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x 2 \
  -halo_width_y 6 \
  -row_min_width 14
