source flow/load.tcl

# rows are cut around each register file by its keep-out, so no cell sits in front of its pins
lassign $::env(MACRO_HALO) halo_x halo_y
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo_x -halo_width_y $halo_y

write_db $::env(OUTPUT_DB)
