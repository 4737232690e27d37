First route at 22 raster points
===============================

This run placed and routed the image of ``1be3d31`` synthesized with
``NUM_RASTERS=22`` (``make synth NUM_RASTERS=22``), seed 1, with the
options of ``make pnr`` and the floorplan of that commit: 22 grid tiles
with their block RAMs bound to 22 groups, and the other 48 block RAMs on
the 54 sites left. It is the first placement of the second release's size.

The image fits: 202 of 208 block RAMs (97%), 58,988 LUTs (70%) and 49,140
flip-flops (58%). The static placer converged (block RAM overlap 0.0%) and
the router finished, after about 100 minutes with 9 to 13 runs sharing the
machine, the last 150 arcs taking some 20 minutes.

.. list-table::
   :header-rows: 1

   * - clk_dp (96)
     - clk_eth (125)
     - clk_sram (64)
     - rgmii_rxc (125)
     - adc_clk, clk_ref
   * - 87.43 fail
     - 111.59 fail
     - 91.33
     - 143.00
     - 118.84, 61.21

The netlist predates the register slices of the command engine and the
two-step sample buffer select (``3c022a5``, ``d855e92``), so its clk_eth
misses are mostly those of ``runs/pnr-11-bound-rams`` (``survey_seed1.txt``:
250 endpoints, 198 of them in the command engine). On clk_dp, 61 endpoints
miss: the grid stream's settings adoption (32, fixed in ``3c022a5``), the
snapshot word FIFO's full flag (fixed in ``d855e92``), and paths inside
and between grid tiles and from the correction into the channelizer and
the dwell datapath, up to -0.65 ns.

With 22 tiles the channelizer's history RAMs lose their sites beside the
channelizer. Three of them went to row Y22 and three to row Y46, at the
upper right, and the 22 sample buffers to rows Y70 and Y82 inside the
Ethernet rectangle (review row V6):

::

   channels.bank      12  Y22: X116-X120 (3), Y46: X116-X120 (3), Y70: X69-X93 (5), Y82: X93-X93 (1)
   search.g_buffer[]  22  Y70: X75-X118 (13), Y82: X69-X96 (9)

Not run: crossings, hold and a second seed. ``excerpt_seed1.txt`` and
``placement.png`` are from this run.
