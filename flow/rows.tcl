# Rows
# Rows stop 40 um short of every macro, so the halo holds no cell at all.
cut_rows -halo_width_x 40 -halo_width_y 40
