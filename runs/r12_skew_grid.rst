Clock tree and grid on the fixed outline
========================================

Run ``r11_outline`` left two failures on the new outline: 38.5 ps of skew at the flops after routing, where the tree builder's long nets to the dispatcher and pipeline 0 were slower than its estimate, and 2.41% of drop on VSS along the north edge beside pipeline 0's first halo.

Clock tree
----------

The tree builder accepts a cap on the wire between two cells of the tree. Each cap was tried on the same placement, with the tree routed and measured by the clock report (flow extraction, 8 threads where marked, 3 otherwise, which gave the same trees):

.. list-table::
   :header-rows: 1

   * - Cap on the wire between tree cells
     - Skew at SS and FF
     - Mean insertion at SS
     - Setup slack
     - Hold slack at FF
   * - none, or 150 um
     - 28.1 and 31.0 ps
     - 287.7 ps
     - 114.2 ps
     - 9.1 ps
   * - 120 um (old grid)
     - 29.8 and 30.4 ps
     - 295.6 ps
     - 95.1 ps
     - 9.1 ps
   * - 110 um
     - 23.1 and 23.2 ps
     - 290.5 ps
     - 90.9 ps
     - 5.9 ps
   * - 100 um (8 threads)
     - 21.0 and 14.0 ps
     - 306.7 ps
     - 95.9 ps
     - -0.2 ps
   * - 90 um
     - 27.6 and 23.7 ps
     - 302.8 ps
     - 103.8 ps
     - 4.2 ps
   * - 80 um (8 threads)
     - 19.8 and 16.2 ps
     - 316.3 ps
     - 38.4 ps
     - 8.7 ps

Double-width rules on the whole tree left 30.0 and 33.8 ps, and a tighter skew bound changed nothing. At 80 um the tree grew to eleven levels, and 5% OCV on the longer unshared clock paths took 60 ps of setup slack from paths inside the pass controller; sign-off read +56 ps on such a layout. At 110 um the skew holds 7 ps under its 30 ps target, the mean insertion stays under the 300 ps target, and the tree keeps its old depth, so the cap is 110 um (``CTS_OPTIONS`` in ``tools/tools.mk``).

Grid
----

The core's M6 and M7 pairs now stand 8.64 um apart instead of 10.8 um. With the cap of 80 um the drop on VSS fell from 2.41% to 1.82%, and the VDD drop rose from 1.56% to 2.06% at a clock buffer in the same band (``--only power,ir`` on that layout, 83.3 mW).

Result
------

``make signoff`` on a clean clone of commit 12e5661 (cap of 110 um, the new grid) rebuilt the layout in 4 minutes and ran the whole sign-off in 35. The clock report gave exactly the figures of the trial above. Every check passed except the record, whose setup slack had moved with the layout::

    SS: flops 280.6 to 303.7 ps (mean 290.5, skew 23.1), register files 177.9 to 216.3 ps, lead 74.3 ps
    FF: flops 185.8 to 209.0 ps (mean 195.1, skew 23.2), register files 119.5 to 150.5 ps, lead 44.6 ps
    PASS  slack        39 of 39 items passed, 393 s
    PASS  ir           2 of 2 items passed, 1196 s
    FAIL  record       21 of 22 items passed, 0 s
            fail setup_slack_ns: 0.10092, recorded as 0.12021 (within 0.0189)
    figures: ... power_mw=83.213 period_ns=0.943 setup_slack_ns=0.10092 hold_slack_ns=0.001086 ...

The drop on this layout is 1.90% on VDD (13.3 mV at ``input5758``, (204.8, 68.9) um) and 1.82% on VSS (12.8 mV at ``sram_clock_buffer_probe_0_1_rclk``, (240.9, 66.4) um), at 83.2 mW, against 1.56% and 2.41% in ``r11_outline``.

The hold slack of 1.1 ps at FF, on ``scan_in[4]`` into a stager lane's chain, was thin where the flow had read 5.9 ps. The ports are timed from the register nearest the mean clock arrival, and sign-off, with its own parasitics, picked another register than the flow did. A hold margin of 10 ps in the flow's repair left 0.2 ps, and one of 20 ps added 850 um2 of hold buffers and still read 7.2 ps in the flow. The flow now holds every input port 10 ps earlier than its budget while it repairs (``flow/route.tcl``). On the same tree sign-off then read 9.2 ps of hold, on an internal scan path, and 86.8 ps of setup (``--only slack``). Run ``r14_closure`` is the clean rebuild with that change.
