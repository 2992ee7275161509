# Rows stop one halo short of every macro
# Pieces under 10 um wide, left only in the gaps under 30 um, are dropped.
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y -row_min_width 10
