Routes of the channelizer and report reader stages
==================================================

``ca127d0`` registers the channelizer's output word beside its bin memory
and takes the clk_eth reset out of the report reader's counters, the two
paths that failed seed 3 in ``runs/pnr-20-merged-paths``. Its netlist was
placed and routed on seeds 1 to 8 side by side, with the Ethernet
rectangle from row Y56, to find the seeds of a release.

Seed 4 finished routing in 2,721 s and meets every clock:

.. list-table::
   :header-rows: 1

   * - Clock
     - Fmax (MHz)
     - Target (MHz)
   * - clk_dp
     - 106.89
     - 96.01
   * - clk_eth
     - 127.81
     - 125.00
   * - clk_sram
     - 87.00
     - 64.00
   * - rgmii_rxc
     - 163.19
     - 125.00
   * - adc_clk
     - 117.91
     - 32.00
   * - clk_ref
     - 66.79
     - 25.00

After about 2,750 s of routing the other seeds still queued 97,502 (seed
7), 111,886 (2), 119,637 (3), 122,122 (6), 128,469 (8), 144,414 (1) and
147,143 (5) arcs. The release of the same netlist therefore takes seed 4
as its committed seed and seeds 2, 3 and 7 beside it. Seeds 1, 5, 6 and 8
were then stopped, to leave the machine to the release. Seeds 2, 3 and 7
reached the 9,000 s limit of the run, with 74,366, 82,668 and 29,239
arcs still queued at their last report, so none of them converged.

Files: ``excerpt_seed4.txt`` and ``placement_seed4.png``
(``tools/run_record.py``).
