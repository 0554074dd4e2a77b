# Rows are cut around every macro with a 20 um keep-out, so no cell lands in a halo.
cut_rows -halo_width_x 20 -halo_width_y 20
