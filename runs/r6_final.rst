Final layout and whole sign-off
===============================

The layout was rebuilt from synthesis on the current RTL (62,085 cells after synthesis, 70,792 placed without fill and taps) with the new register file grids and bump feed, and routed with no router violation (13 gcell edges over the adjusted capacity, all with free tracks). Sign-off's slack and electrical checks passed on it, so the ECO round was not run. The whole sign-off then took 27 minutes and failed only on a stale pending row::

    PASS  power        4 of 4 items passed, 660 s
    FAIL  ir           2 of 3 items passed, 923 s
      pass drop/VDD: 1.8639 % (at most 2.4), 13 mV at rebuffer1518 (121.689, 36.99)
      pass drop/VSS: 1.7416 % (at most 2.4), 12.2 mV at hold9504 (193.131, 72.9)
      fail pending/*: nothing fails under the pending row sie:ir: remove the row
    PASS  slack        39 of 39 items passed
    figures: power_mw=82.293 setup_slack_ns=0.12021 hold_slack_ns=0.008982
    SIGNOFF FAIL sie (not signed off): 27 passed; failed: ir; open: record

The rows ``sie:ir`` and ``ir_margin`` have been removed from ``signoff/pending``, and a run of ``--only power,ir`` on the same layout then passed (2 of 2 items, 82.3 mW). The drop at 1.25 times the measured power is 2.33% (16.3 mV) by ``make check-ir``, against 3%.

Register file power
-------------------

The kit's Liberty for ``fakeregfile_128x64`` carries internal power tables on both clocks and the data pins, and a leakage of 129 uW. In the earlier run they gave 5.8 mW a macro, and sign-off added the specification's 4 mW on top, so the twelve macros counted 118 mW of the 138 mW. Sign-off now reads a copy of that Liberty without its nine ``internal_power`` groups and its ``cell_leakage_power`` line, with every other line unchanged. ``scripts/macro_liberty.py`` writes it to ``build/sie/views/fakeregfile_128x64.lib`` (``make macro-lib``), and every corner's ``[[macro]] lib`` names it. The macros check still passes (7 of 7). The macro power is now 48.27 mW. The 0.27 mW over 48 is the switching power of the nets that the read ports drive, which sign-off books to the macros.

Power window
------------

The workload run prints the bounds of a partition pass and of a set pass, both on random distinct keys at full rate. Power was measured once over each window:

.. list-table::
   :header-rows: 1

   * - Window
     - Span
     - Power
     - Macros
     - Clock
   * - Partition pass
     - 237 to 1202 ns
     - 82.2 mW
     - 48.26 mW
     - 8.47 mW
   * - Set pass
     - 3633 to 3766 ns
     - 62.2 mW
     - 48.09 mW
     - 3.78 mW

The partition pass is the peak, and ``[power]`` in ``signoff/sie.toml`` now counts over its window.

Static drop
-----------

The earlier drop was worst at pipeline 1's register files in the south-east corner, where 13 mV of the 33 mV on VSS lay inside the macro grids. With the macros at 4 mW the power fell by 40%. The macro grids now carry four M5 pairs, M6 pairs at 2.7 um and two M7 pairs each (``r6_grid_macro``), and each bump feeds its straps at eight points over the pad (``r6_grid_feed``). Closer M8 and M9 straps would break the spacing rule for wide metal (``r6_grid_top``).

The worst points are now single cells at the ends of rows beside a macro halo, not the macros. ``rebuffer1518`` lies beside ``sram_clock_buffer_stager`` (a BUFx16f at 24 uW) at x 121.2 um, just east of stager lane 2's halo. Its VDD rail starts at x 121.12 um, and the nearest VDD strap on M5 (x 120.96 um, 0.12 um wide) ends just short of it, so the 5.2 um of rail up to the next strap at 126.36 um is fed from the east only. The 0.018 um M1 and M2 rails have 46 to 70 ohm/um, so that buffer sees about 5 mV more drop than cells 2 um away. Moving the core M5 straps or the row ends by a fraction of a micron would close that gap if more margin is needed.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Earlier whole run
     - This run
   * - Power (partition window), of it register files
     - 138.0 mW, 118.1 mW
     - 82.3 mW, 48.3 mW
   * - Static drop VDD / VSS
     - 4.07% / 4.75%
     - 1.86% / 1.74%
   * - Drop at 1.25 times the power
     - 5.93%
     - 2.33%
   * - Setup slack, worst mode and corner
     - 103 ps
     - 120 ps
   * - Hold slack, worst mode and corner
     - -0.2 ps
     - 9.0 ps (FF)
   * - Pins over their slew limit at SS
     - 37
     - 0
   * - Skew at the flops after routing, SS and FF
     - 24.3 and 24.8 ps
     - 18.9 and 18.8 ps
   * - Register file lead after routing, SS and FF
     - 88.7 and 55.1 ps
     - 80.3 and 47.6 ps
   * - Placed cells, cell area
     - 71,788, 11,352 um2
     - 70,792, 11,261 um2
   * - Signal wire length
     - 510,011 um
     - 504,215 um

The scan shift simulation on the final netlist (16 chains, 16,015 stages) and the check for unknown outputs after reset on the RTL and the synthesized netlist passed.

Not checked
-----------

The ``record`` item stays open until a run is recorded with ``--record``. DRC ran on 55 of the die's 272 windows and does not judge 42,259 markers in 13 rules that stock blocks also break. LVS traced the metal to the cells' pins without device extraction, and the register files are black boxes in both. The register file power is the specification's fixed figure, not a measured one, and activity comes from a run without cell delays, so glitch power is left out. The three grid attempts were judged by the drop analysis run alone on the placed DEF, and only the final layout by sign-off's own ir check. Hold at FF has 9.0 ps to spare, with no ECO.

.. image:: r6_final.png

The picture shows the south-east corner with the M5 to M7 supply straps: pipeline 1's four register files along the south edge and bank 3 of pipeline 0 above them, each with its macro grid.

The whole die of this layout, with the M7 and M8 supply straps and the twelve register files, is in ``r6_final_die.png``.

Recorded run
------------

With the stale rows gone from ``signoff/pending``, the whole sign-off was run again on the same layout with ``--record``, which wrote ``runs/signoff.csv``::

    PASS  slack        39 of 39 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS sie: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's own checks passed on the same layout: the scan shift through all 16 chains of the final netlist, the four-state check, the clock report and the drop at 1.25 times the power (2.33% against 3%). These runs were made stage by stage in a working copy whose build folder had been through earlier stages. ``make signoff`` from a clean checkout was not run end to end; CI's clean-checkout run covered the stages through placement and its checks.
