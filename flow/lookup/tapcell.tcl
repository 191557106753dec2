# The kit has no tap cells. Rows stop 20 um short of each macro's pin edge, for the pin tie-offs and the
# routes into the pins, and 5 um short of its other edges.
cut_rows -halo_width_x 5 -halo_width_y 20
