# Taps every 25 um keep each cell within the kit's 30 um of a tap on both wells. The row halo around
# the memories matches the floorplan's.
tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_R \
    -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x 1.08 \
    -halo_width_y 1.08
