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

# Keep the second registers that the channelizer and the capture hold for a
# load placed far from the other loads of the same strobe (the dwell timer's
# copies of the subband strobe and last flag, the dwell datapath's copy of
# the sample strobe, the correction registers' copy of the switch flag), and
# the registers they copy. opt_merge removes the
# unkept one of two identical registers, so both of each pair are kept.
select -set far w:channels.timer_valid w:channels.timer_last w:capture.dwell_sample_valid w:channels.out_valid w:channels.out w:capture.sample_valid w:dwells.datapath.switch_armed w:dwells.datapath.corr_armed
select -set far_regs @far %ci1:+[Q] @far %d
select -assert-min 8 @far_regs
select -list @far_regs
setattr -set keep 1 @far_regs
select -clear
