Hold check of the routed image
==============================

``tools/check_hold.py`` was run on the routed design of commit ``1198c9b``,
seed 6 (the route of ``runs/pnr-09-history-outreg``),
with the default assumed clock skew and with none::

   python3 tools/check_hold.py --routed <pnr>/seed6/routed.json
   python3 tools/check_hold.py --routed <pnr>/seed6/routed.json --clock-skew 0

The nextpnr log of the same run holds path reports after routing and no
``Hold/min time violations`` line, so nextpnr found no hold violation. The
check covered 97,930 same-clock connections in 20 s on one core (1.5 GB)
and failed:

::

   hold: clock        connections  worst ns   no skew  skew ns
   hold: clk_adc             1944    -0.236     0.364    0.600 (assumed)
   hold: clk_dp             71249    -0.425     0.175    0.600 (assumed)
   hold: clk_eth            13604    -0.236     0.364    0.600 (assumed)
   hold: clk_ref             9195    -0.236     0.364    0.600 (assumed)
   hold: clk_rx               667    -0.236     0.364    0.600 (assumed)
   hold: clk_sram            1271    -0.236     0.364    0.600 (assumed)
   FAIL hold  -0.425 ns  channels.bank.lane[9].lane_data_TRELLIS_FF_Q_18.Q -> channels.bank.lane[9].history.g_wide.ram.DIB0  clk_dp posedge (data 0.403, hold 0.228, skew 0.600, 1 pips at zero)  [hold]
   hold: 26771 connections have a pip without a figure on their least path (32695 pips counted at zero)
   hold: 86 cells not checked here (I/O register)
   hold: 915 pins not checked here (other clock)
   hold: FAIL, 97930 connections, 13969 failing, worst slack -0.425 ns with clock skew, 0.175 ns without

The failures are the direct connections. A flop that feeds the next flop
through a few routing pips gives 0.38 ns of clock-to-output and 0.25 to
0.5 ns of route, against a hold time of 0.27 ns and the assumed 0.60 ns of
skew. Without the skew every connection passes.

=======================  ===========  =======  ========  ==========
Launch to capture        Connections  Failing  Worst ns  No skew ns
=======================  ===========  =======  ========  ==========
flop to flop                  69,013   10,202    -0.236       0.364
flop to LUT RAM write         13,896    3,016    -0.336       0.264
LUT RAM read to flop             821      728    -0.012       0.588
flop to block RAM              6,662       23    -0.425       0.175
block RAM to flop              1,673        0     0.326       0.926
flop to multiplier             2,916        0     0.146       0.746
multiplier to flop             2,517        0     2.128       2.728
block RAM to multiplier          432        0     2.101       2.701
=======================  ===========  =======  ========  ==========

=====================  ======================  ==============================
Analysis               Hold verdict, seed 6    Clock skew on one primary net
=====================  ======================  ==============================
nextpnr-ecp5 0.11.1    no violation            none (ideal tree)
``check_hold.py``      13,969 failing          0.600 ns assumed
``check_hold.py``      none failing            0 (``--clock-skew 0``)
=====================  ======================  ==============================

Nothing was changed in the design. The figure of 0.600 ns stands in for the
data-sheet skew of the primary clock tree, which is not at hand, and it was
not lowered. The image does not meet hold until that figure is replaced by
the data-sheet value and the check passes with it, or the direct
connections gain delay.

Not checked: the 86 I/O registers, the 915 capture pins fed from another
clock (left to the crossing check), and the other three seeds, which were
not routed for this record. The 32,695 pips without a figure (mostly the
LUT output to flop input pips of a slice and the multiplier input muxes)
count as zero, which can only make the slack smaller.
