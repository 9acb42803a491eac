# Rows outside the macros and their halos

# Rows narrower than 40 um, such as those in the channels between lanes, are
# dropped: the channels stay plain.
cut_rows -halo_width_x 10.08 -halo_width_y 11.34 -row_min_width 40
