Clock tree and register file clocks
===================================

The first trees were built from the placed block with the register file clock pins taken off ``clk_core``. Each register file then got one buffer at its two pins, hung on the ungated tree net whose arrival put it about 75 ps ahead of the flops at SS. The tree's upper levels are sparse (about 140 ungated nets, most of them leaves), so the taps near each macro were trunk nets, and twelve loads on the trunk slowed the flops beneath it. The clock report failed on that database::

    SS: flops 272.6 to 293.7 ps (mean 280.2, skew 21.0), register files 211.3 to 224.7 ps, lead 55.5 ps
    FF: flops 179.3 to 197.9 ps (mean 185.7, skew 18.6), register files 140.8 to 150.9 ps, lead 34.8 ps
    FAIL register file clock lead is 34.8 ps at FF, under 40

A later version with a group buffer at each group's centre still loaded the trunk with the wire to the buffer, and failed on both limits (skew 30.4 ps at SS, lead 39.7 ps at FF).

The fix gives each group of four register files (the stager lanes, and the banks of each probe pipeline) a branch of its own: a BUFx8 at every clock pin, read and write apart, and one BUFx16f that drives them. The group buffer stands where the tap net passes, so the trunk sees three small inputs and no added wire. The tap is chosen by the measured lead, and a group is accepted when it is at least 45 ps ahead of the flops at FF and at most 115 ps at SS. All three groups took the trunk net ``clknet_leaf_0_clk_core`` in the first pass. The tree uses SLVT BUFx12, BUFx16f and BUFx24 on a trunk held to M6 and M7, because the same tree in LVT was 311 to 329 ps deep at SS.

.. list-table::
   :header-rows: 1

   * - Figure (placement estimates, SS unless noted)
     - One buffer per register file
     - Branch per group
   * - Flop latency
     - 272.6 to 293.7 ps
     - 271.7 to 289.9 ps
   * - Skew at the flops, SS and FF
     - 21.0 and 18.6 ps
     - 18.2 and 21.9 ps
   * - Register file lead, SS and FF
     - 55.5 and 34.8 ps
     - 83.9 and 53.6 ps
   * - Hold buffers after the tree
     - 1,418
     - 1,155

The netlist changed between these runs (the RTL moved on), so the hold buffer counts compare trees and not designs exactly. After the tree, both modes' constraints are read with the tree's mean arrivals, and setup and then hold are repaired at SS and FF in both modes. Setup slack at SS was 98 ps after routing.

Unchecked here: the clock slew limit at TT that sign-off applies, which this report does not measure.

.. image:: r2_clock_tree.png
