Skew after routing
==================

The first routed layout met timing and the router left no violation, but the clock report on the routed database failed::

    SS: flops 275.8 to 307.6 ps (mean 286.6, skew 31.9), register files 173.1 to 207.6 ps, lead 79.0 ps
    FF: flops 183.3 to 212.9 ps (mean 192.6, skew 29.6), register files 116.7 to 143.2 ps, lead 49.4 ps
    FAIL skew at the flops is 31.9 ps at SS, over 30

The same tree read 19.4 ps on placement estimates. Comparing each flop's latency before and after routing showed that the ungated leaves grew by 2 to 6 ps and the flops behind the two largest clock gates of the stager lanes by 10 to 20 ps. Those branches have four buffer levels below the gate, and each level grew a little on the extracted wires (a leaf BUFx12 with 34 loads went from 44 to 52 ps).

That tree had been built with timing in view, which spends skew on the data paths: 1,019 buffers, 275 to 295 ps of latency and 19.7 ps of skew by the builder's count. Setup had about 100 ps to spare, so the tree is now built without timing. A tighter ``-max_skew`` (10 ps against 20) left the tree unchanged, and so did setting the clock wire resistance from the routed layer mix, which this tree builder does not read.

.. list-table::
   :header-rows: 1

   * - Figure
     - For timing, 61,912-cell netlist
     - Without timing, same netlist
     - Without timing, final 62,239-cell netlist
   * - Clock buffers
     - 1,019
     - 731
     - 898
   * - Latency and skew by the builder
     - 275.2 to 294.9 ps, 19.7 ps
     - 255.8 to 272.6 ps, 16.7 ps
     - 274.3 to 295.0 ps, 20.7 ps
   * - Skew at the flops after routing, SS and FF
     - 31.9 and 29.6 ps
     - not routed
     - 24.3 and 24.8 ps

The RTL changed while this was tried, so the tree without timing was routed on later netlists only. On an intermediate netlist of 62,086 cells it gave 17.0 ps (SS) and 18.3 ps (FF) after routing, and on the layout of the last sign-off check 16.5 and 18.8 ps.

Left open: the routed skew still grows by up to 6 ps over the estimate, and nothing in the flow repairs the tree after routing.

.. image:: r4_clock_skew.png
