Routes stopped because a newer netlist superseded them
======================================================

Each of these runs was started and then stopped, or left to finish
without a survey, once the netlist it routed had been replaced by one with
more fixes. They are listed so that no run of this stretch goes
unrecorded. All used the options of ``make pnr``.

.. list-table::
   :header-rows: 1

   * - Netlist (logic of)
     - Floorplan
     - Seeds
     - State
   * - ``1198c9b``
     - ``3a84e79`` (tile block RAMs bound)
     - 1, 6
     - stopped after about two minutes, in placement; the first check
       that binding the tile RAMs lets placement start
   * - ``d43b31e``
     - ``3a84e79``
     - 1, 2, 3, 4, 6, 8
     - stopped in placement after about eight minutes, once the block RAM
       overlap had fallen to 0.0% on every seed; restarted as
       ``runs/pnr-11-bound-rams`` with the floorplan of ``b5139e8``
   * - ``299864a`` (PLL A reset on ``clock_lost``)
     - ``1be3d31``
     - 1, 2, 3, 4, 6, 8
     - stopped in placement: the PLL reset failed a top-level scenario and
       was taken back until the sequencer's fix
   * - ``850adcf``
     - ``850adcf``
     - 1, 2, 3, 4, 6, 8
     - seeds 2, 3, 4, 6 and 8 stopped while routing; seed 1 finished with
       clk_dp 94.73 and clk_eth 106.00 MHz (clk_sram 83.14, rgmii_rxc
       132.68, adc_clk 108.15, clk_ref 61.89), not surveyed, because
       ``3c022a5`` already carried the command engine's fixes
   * - ``3c022a5``
     - ``3c022a5``
     - 1, 2, 3, 4, 6, 8
     - stopped while routing (170,000 to 240,000 arcs left), superseded by
       ``d855e92`` (``runs/pnr-13-engine-slices``)

No timing, crossing or hold figure of these runs is used elsewhere.
