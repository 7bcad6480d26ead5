# Row cuts around the bin memories

# Cut the rows 10 um clear of each memory, as the keep-out of the floorplan
# does, so that no row is left in the 8.16 um gap between the two.
cut_rows -halo_width_x 10 -halo_width_y 10
