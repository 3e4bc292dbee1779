# ROWS
# The kit needs no tap cells. Rows are cut inside the SRAM keep-outs, and a row
# left shorter than the TopMetal1 strap pitch is dropped, because its Metal1
# rails would cross no strap and float.
cut_rows -halo_width_x 10 -halo_width_y 10 -row_min_width 80
