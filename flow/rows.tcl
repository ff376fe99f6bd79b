# ROWS
# No rows under the SRAMs or their halos. The kit has no tap or end cap cells.
cut_rows -halo_width_x $::env(SRAM_HALO_UM) -halo_width_y $::env(SRAM_HALO_UM)
