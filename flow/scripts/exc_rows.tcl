# A 5 um keep-out around each partition leaves the 40 um channels open to repeaters.
cut_rows -halo_width_x 5 -halo_width_y 5
