# Keep every register of the grid broadcast tree. The four group registers
# and each tile's two leaf registers share their inputs, so opt_merge would
# fold them into one register set that drives all tiles across the die.
proc
select -set tree w:grid.branch w:grid.branch_word w:grid.g_raster*.u_accumulator.bus_near w:grid.g_raster*.u_accumulator.bus
select -set copies @tree %ci1:+[Q] @tree %d
select -assert-min 40 @copies
setattr -set keep 1 @copies
select -count @copies
select -clear
