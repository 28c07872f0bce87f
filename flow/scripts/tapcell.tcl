# Well taps

source flow/scripts/load.tcl
read_checkpoint 2_2_macros

# Rows beside the macros were cut with the halo, so the taps see the same rows
tapcell -tapcell_master $::env(TAP_CELL) -distance $::env(TAP_DISTANCE) \
    -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)

write_checkpoint 2_3_tapcell
