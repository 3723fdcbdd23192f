# row pieces too short for placement are dropped, so none is left in the centre channel beside the
# banks. Rails there would need TopMetal1 straps of their own, whose vias cut the channel's Metal2 and
# Metal4 tracks.
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y -row_min_width 100
