Release 3.1 clock tree
======================

Each layout below ran from synthesis to GDS, or from layout k's placement where noted, at 8 threads on release 2.0's outline, and was judged on its clock report. Layout k is release 3.0's (run ``r22_layout``). Figures are the flow's extraction. ``make clock-paths`` traces every flip-flop to its leaf, gate and chain of tree cells (``flow/clock_paths.tcl``, ``scripts/clock_paths.py``).

One input at a time
-------------------

.. list-table::
   :header-rows: 1

   * - Layout
     - Tree stage, SS and FF
     - Routed, SS and FF
   * - k (release 3.0)
     - 22.2 and 16.6 ps
     - 25.2 and 19.4 ps
   * - k with the exact pins only
     - 20.4 and 15.3 ps (and 61.8 ps of slew at TT at a register file branch, over 60)
     - 26.5 and 21.1 ps
   * - k with the scan ports' outside delay at 190 ps only
     - 23.5 and 17.9 ps
     - 28.0 and 20.9 ps

In k and in both variants the ends of the spread are gated groups. At k's tree stage the latest were a stager lane's gate (288 flip-flops, four buffers below the gate, hung on a trunk net at 225 ps) and the pass controller's counter gates (32 flip-flops), and the earliest the stager lanes' entry gates (89 flip-flops, two buffers below) and slot gates (7 flip-flops, one buffer below), hung at 250 to 283 ps::

    11 buffers, 1 gate        13460 flops    329.4 to   348.4 ps, mean 337.2
    12 buffers, 0 gates         864 flops    332.2 to   344.0 ps, mean 337.0
    12 buffers, 1 gate         1354 flops    335.0 to   351.6 ps, mean 344.4
    13 buffers, 0 gates         182 flops    337.2 to   341.7 ps, mean 338.9

With the exact pins the builder made a tree one level shallower, 30 ps earlier, with other groups at the ends. Routing then moved each flip-flop by 6.7 to 20.2 ps at SS (mean 11.0, standard deviation 2.0 ps in k), most on paths through long trunk nets and below the large gates: in k the probe pipelines' gate and the input skid gate gained 17 to 18 ps and the stager entry gates 7.5 ps. The gain is not proportional to the path's wire (fit against the summed net lengths, residual 1.9 ps), and it is spread over many stages of 0.2 to 4 ps each.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - Attempt
     - Tree stage, SS and FF
     - Routed, SS and FF
   * - 1: groups balanced after the tree, on k's placement
     - 16.6 and 14.4 ps (19.6 and 16.8 before the step)
     - 24.5 and 18.5 ps
   * - 2: as 1, every clock net at double spacing
     - as 1
     - 26.0 and 25.1 ps (not kept)
   * - 3: exact pins, 15 trial islands, attempt 1, then threshold voltage by group after routing
     - 22.3 and 17.8 ps
     - 33.5 and 27.2 ps, then 29.8 and 25.6 ps
   * - 3, 14 islands of the planned mix
     - 23.6 and 20.1 ps
     - 28.9 and 24.1 ps, then 21.0 and 21.1 ps
   * - 3, the release inputs (23 islands)
     - 20.9 and 19.9 ps
     - 26.4 and 22.8 ps, then 18.5 and 20.3 ps

Attempt 1 took the estimate down by 3 to 6 ps, and routing took most of it back, since routing's spread of 14 ps between flip-flops is larger than the balance step's gain. Attempt 2 tested whether coupling to neighbouring wires causes that spread and made FF worse, so it was not kept. Attempt 3 balances the routed tree on its own extraction by swapping the gates and buffers of the groups at the ends between LVT and SLVT, which keeps every footprint and wire. In the first layout of attempt 3 the latest flip-flops were four ungated leaf clusters at the east end of the trunk whose buffers were SLVT already, so the step stopped at 29.8 ps with 300 and with 1,200 trials. In the other two it reached 21.0 and 18.5 ps at SS.

The release layout's tree stage balance and its routed balance::

    tree: 616 groups, skew 30.5 ps at SS and 22.0 at FF before balancing
    tree: 23 changes in 203 trials, skew 16.3 ps at SS and 14.0 at FF
    routed: 616 groups, skew 26.4 ps at SS and 22.8 at FF before balancing
    routed: 180 cells changed threshold voltage in 302 trials, skew 18.5 ps at SS and 20.3 at FF

What was not run: layout k with the spares only, and a layout of the release inputs without the spares, which the plan asks for to show that the tree holds without them. The routed step has no knob for a late group whose cells are all SLVT, as the first layout of attempt 3 shows, so a change of the netlist can again leave the routed skew over 27 ps.
