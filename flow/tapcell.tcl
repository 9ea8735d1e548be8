# rows round the memories
# a memory's NWell reaches its outline on every side (0.225 um past the lower
# edge), and the kit asks 1.8 um of PWell between NWells of different nets
# (NW.b1). Rows therefore end 3 um short of a memory on each side, so that no
# standard cell, tie or filler comes within that distance; the cells have no
# well taps to place here.
cut_rows -halo_width_x 3 -halo_width_y 3
