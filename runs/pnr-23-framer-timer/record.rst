Unfinished routes of the framer register and timer boundary
===========================================================

``e88c065`` adds the framer's payload register (``7813cf2``) and the
search timer's registered block boundary (``d972cc5``) to the RTL of
``ca127d0``. Its netlist was placed and routed on seeds 1 to 4 side by
side with ``make pnr-seed-n``, while the release of ``220c587`` shared the
machine. None finished. ``PNR_LIMIT`` (6,000 s) stopped every seed, with
these arcs still queued at its last report:

=====  ==============  ===========
Seed   Routing (s)     Arcs queued
=====  ==============  ===========
1      5,213           3,283
2      5,188           31,986
3      5,185           63,046
4      5,275           54,174
=====  ==============  ===========

Seed 1 came closest. Its placer estimates were clk_dp 80.91 and clk_eth
99.10 MHz, and those figures say nothing about the routed timing. No clock,
crossing or hold figure exists for this netlist. The framer and timer
changes are therefore unchecked on the full device.
