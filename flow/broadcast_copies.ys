# Keep the four group registers of the grid broadcast tree. They share one
# input, so opt_merge would fold them into one set, and every stage behind
# them (the tiles' bus registers and accumulator pipeline) would then be
# merged too, into one set driving all tiles across the die. Each group
# now feeds its own tiles only. Keeping every tile's own copy as well cost
# 6,944 flip-flops and made routing converge less often.
proc
select -set tree w:grid.branch w:grid.branch_word
select -set copies @tree %ci1:+[Q] @tree %d
select -assert-min 40 @copies
setattr -set keep 1 @copies
select -count @copies
select -clear
