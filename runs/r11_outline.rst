First layout on the fixed outline
=================================

The frozen netlist (62,085 cells) was laid out again on the fixed outline of 357.966 x 71.28 um, with the bump rows at 10.64 and 60.64 um, through the unchanged flow (``make OUT=build/fp5 route final check-clock``, 8 threads). The regions came out as control 36.1 um, front end 172.5 um, probe 143.4 um and result 1.7 um, so the probe region kept its least width and the front end took the extra length. Placement met setup by 19.4 ps on its estimates (11.8 ps on the old outline), global routing left 24 gcell edges over the adjusted capacity, all with free tracks, and the router finished with no violation.

.. image:: r11_outline.png

Two checks then failed, the clock report and the static drop (``signoff run signoff/sie.toml -D out=build/fp5 --only power,ir``)::

    SS: flops 276.2 to 314.7 ps (mean 289.8, skew 38.5), register files 200.7 to 211.2 ps, lead 78.5 ps
    FF: flops 181.5 to 221.2 ps (mean 195.9, skew 39.6), register files 133.1 to 150.0 ps, lead 45.9 ps
    FAIL skew at the flops is 38.5 ps at SS, over 30

    PASS  power        4 of 4 items passed, 585 s
    FAIL  ir           1 of 2 items passed, 786 s
      pass drop/VDD: 1.5639 % (at most 2.4), 10.9 mV at clkbuf_6_13_0_clk_core (205.308, 55.35)
      fail drop/VSS: 2.4066 % (at most 2.4), 16.8 mV at hold8989 (220.185, 67.5)
    figures: power_mw=83.698

Clock skew
----------

The tree's own estimate after the clock tree stage was 15.9 ps at SS. After routing, the flops of the dispatcher and of pipeline 0 arrived 20 ps later than estimated (up to 314.7 ps), while the stager lanes did not move. Their branch leaves the trunk over one net of 188 um (``clknet_leaf_0_clk_core``, from x 111 to 265 um), whose routed delay to its far loads was 11 ps over the placement estimate, and the dispatcher's gated tree added another 8 ps on a second net of 184 um. The tree builder itself warned that routing might add 20 ps. On the old outline the same nets were shorter and the routed skew was 18.9 ps.

The fix is in run ``r12_skew_grid``.

Static drop
-----------

The VSS drop exceeded the 2.4% bound by 0.05 mV in a band along the north edge between x 170 and 225 um, at the east end of the front end, the dispatcher and the rows beside the first halo of pipeline 0's banks. The drop rose from 7.9 mV at y 57 um to 15 to 16.8 mV above y 63 um. The top VSS strap on M8 lies at 63.66 um, the core's VSS straps on M7 stop there, and the macro grid over pipeline 0 cuts the core M7 strap at x 223.56 um, so the top rows are fed sideways through M6 and M5 alone. On the old outline the worst VSS point lay in the same band (12.2 mV at (193.1, 72.9) um). The fix is in run ``r12_skew_grid``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Old outline (``r6_final``)
     - This run
   * - Die
     - 330.426 x 77.22 um
     - 357.966 x 71.28 um
   * - Setup slack after routing, flow extraction
     - 117.7 ps
     - 113.7 ps
   * - Hold slack at FF, flow extraction
     - 4.4 ps
     - 5.5 ps
   * - Skew at the flops, SS and FF
     - 18.9 and 18.8 ps
     - 38.5 and 39.6 ps
   * - Power, partition pass
     - 82.3 mW
     - 83.7 mW
   * - Drop, VDD and VSS
     - 1.86% and 1.74%
     - 1.56% and 2.41%

The rest of the sign-off was not run on this layout.
