Release 2.0 layout
==================

The gated RTL (commit 9fe132b, with the gates' test pin on ``scan_en`` from 3cea4c2) was synthesized to 43,415 cells, 11,063.5 um2 with the macros, and laid out on the outline that the plan derives from the first synthesis of the gated RTL: 337.014 x 67.5 um, 4.99 times as long as tall. The whole flow from floorplan to GDS takes about 2 minutes at 8 threads, so each idea below was judged on a routed layout and its clock report.

.. image:: r19_layout.png

The probe region keeps its least width of 143.4 um. The front end narrows from 172.5 to 156.0 um and the control region from 36.1 to 31.8 um::

    outline 337.014 x 67.500 um, cells 7768 um2, macros 3371 um2, starting utilization 53.0%
    regions: control 31.8 um, front end 156.0 um, probe 143.4 um, result 1.5 um
    scan chains: 16, lockup latches: 564

The latch count of this excerpt comes from a layout of this run before the gates were placed at their flip-flops. The release layout has 561 lockup latches, in the scan stage's count and in its final netlist, as ``make release-2.0`` rebuilds it at commit 9a39dd0.

Pins
----

Every pin keeps its edge and release 1.1's order there. Sign-off's frozen comparison against release 1.1's final DEF, built at its commit by ``make release-1.1``::

    PASS  frozen       2 of 2 items passed, 88 s

Clock gates and the tree
------------------------

In the first placement 83 of the 545 clock gates lay over 10 um from the flip-flops they clock (130 um for one drained word's gate), because clock nets carry no weight in placement. Placement then took each gate to the centre of its flip-flops before legalizing, which still left 30 of the pass controller's counter gates 10.2 to 15.5 um from their nearest flip-flop, since a counter's flip-flops are spread and their centre can lie in a gap (CI's placed-design check). Each gate now starts at the flip-flop nearest the centre, and all 553 lie within 10 um.

Routed skew at the flip-flops then failed the 30 ps limit, though the tree builder's estimate met it. The router took 46% of the clock wire on M2 to M4 (20 to 46 ohm/um), while the estimate priced it on M6 and M7 (12 ohm/um), so long branch nets came out up to 20 ps slower than estimated. One stager entry's branch ran 106 um from its gate to its first buffer and arrived 18 ps later than estimated. Three changes were tried on the tree and one on the RTL:

.. list-table:: Routed clock figures (flow extraction, SS and FF)
   :header-rows: 1

   * - Layout
     - Skew at the flops
     - Setup at SS
     - Hold at FF
   * - Stager gates only, trial outline, tree cells 110 um apart
     - 30.7 and 29.6 ps
     - +51.4 ps
     - +4.5 ps
   * - Every gate, final outline, tree cells 60 um apart
     - 36.6 and 27.6 ps
     - +77.9 ps
     - +7.1 ps
   * - Fine gates clocked from the coarse gates (tried, not kept)
     - 35.8 and 33.8 ps
     - +87.3 ps
     - +5.7 ps
   * - Every gate, test pin on ``scan_en``
     - 40.5 and 33.6 ps
     - +38.3 ps
     - -8.4 ps
   * - Same, tree cells 40 um apart
     - 40.8 and 29.6 ps
     - +73.7 ps
     - +6.0 ps
   * - Same, tree cells 80 um apart
     - 29.1 and 30.8 ps
     - +73.2 ps
     - -2.2 ps
   * - Same, tree estimated from the extraction rules
     - 28.1 and 20.5 ps
     - +86.6 ps
     - +5.7 ps
   * - Same, gates at the flip-flop nearest their group's centre (kept)
     - 29.6 and 24.9 ps
     - +50.8 ps
     - +5.0 ps
   * - Same, tree cells 80 um apart
     - 30.7 and 27.2 ps
     - +73.1 ps
     - +5.0 ps

With the fine gates behind the coarse ones the stager lanes' flip-flops sit two gates deep, and the tree builder balanced every other branch with up to 13 levels of buffers, whose long nets lost the balance after routing. A branch-by-branch retap of the gates onto nearer tree nets, measured and taken back where it made the branch worse, was tried in the tree stage and did not converge (the spread grew from 21.6 to 32.6 ps in three passes), so it was left out. The router's own tree repair changed little, because it counts the gates' clock pins as sinks. The kept layout reads the extraction rules in the tree stage (``tools/clock_tree_setup.tcl``), so the builder prices each net by the layers it will take, and places the gates at the flip-flop nearest their group's centre::

    SS: flops 306.6 to 336.2 ps (mean 321.0, skew 29.6), register files 224.9 to 244.2 ps, lead 76.9 ps
    FF: flops 202.1 to 227.1 ps (mean 213.4, skew 24.9), register files 153.1 to 167.1 ps, lead 46.3 ps
    clock tree: skew and register file lead within limits

The skew meets the 30 ps limit by only 0.4 ps at SS. The tree settings above gave skews from 28 to 41 ps on nearly the same placement, and the same tree read 28.7 ps on the routed database and 30.7 ps after the finishing stage at 80 um, so any change of the netlist, the placement or the tree needs the clock report again, and this margin is the weakest figure of the release. The insertion delay rose from 289.5 ps (release 1.1) to 321.0 ps at SS, since the gated branches carry a gate and one or two buffer levels.

Not run here: the sign-off itself, which run ``r20_release`` records.
