# TAPS

# Every cell must lie within 30 um of a tap along both of its wells. Taps
# stand 25 um apart in a checkerboard, which leaves margin for the short row
# pieces beside macros.
tapcell -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)
