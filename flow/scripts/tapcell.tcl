# Taps and end caps
# The kit allows 30 um from a cell to its tap, and a tap every 25 um in each
# row keeps well inside that. Rows are cut 2 um clear of every macro, which
# also drops the short rows above and below a macro stack.
tapcell \
  -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 2 \
  -halo_width_y 2
