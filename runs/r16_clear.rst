CTRL.CLEAR as an ECO
====================

Release 1.1 adds ``CTRL.CLEAR`` to release 1.0's layout (run ``r14_closure``, final DEF with SHA-256 173c9bdfc943...). The RTL change is ``eco/clear/rtl.patch``, which joins the clear to the counters' core reset. The ECO stage (``make clear``, ``flow/eco_clear.tcl``) reads release 1.0's finished database, finds the 96 counter flip-flops and the 13 decode sources by name, adds the decode, three buffers and one AND2 for each counter bit, places only the new cells with every other cell locked, and routes the nets whose pins changed. The whole stage took under a minute at 8 threads, of which the detailed router took 1.6 s.

.. image:: r16_clear.png

The picture shows the die's west 80 um with only the macros and the new cells: the decode by the AHB register flip-flops at x = 12 um, and the three buffers with their 96 AND2 beside the counters under the north edge, between x = 35 and 55 um.

Frozen comparison
-----------------

``signoff run signoff/sie_clear.toml --only frozen,equiv,structure`` against release 1.0's final DEF::

    PASS  frozen       6 of 6 items passed, 108 s
            pass ports: 0 changes
            pass pins: 0 changes
            pass pin_order: 0 changes
            pass outline: 0 changes
            pass clock_tree: 0 changes
            pass placement: 0 changes
    PASS  equiv        6 of 6 items passed, 112 s
            pass registers: 16014 of 16014 registers' next states proved equal to the synthesised netlist
    figures: cells_added=104 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=214

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal (plan)
     - Measured
   * - ``cells_added``
     - at most 110
     - 104
   * - ``cells_removed``
     - 0
     - 0
   * - ``cells_moved``
     - 0
     - 0
   * - ``nets_rerouted``
     - at most 260
     - 214

The plan counted 213 nets whose pins change. The router moved one more net aside. Fill cells were removed and placed again, and the frozen comparison leaves them out.

Timing and power
----------------

The flow's own extraction gives the counters' least setup slack as 108.7 ps before and 86.6 ps after the change, since each AND2 adds about 22 ps to the add path. The block's worst paths are elsewhere, so sign-off's figures did not move:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (``r14_closure``)
     - Release 1.1
   * - Setup slack at SS
     - 86.8 ps
     - 86.8 ps
   * - Hold slack
     - 9.2 ps
     - 9.2 ps
   * - Power, partition pass
     - 83.6 mW
     - 83.6 mW
   * - Power, set pass
     - 62.2 mW on the previous outline (``r6_final``)
     - 62.9 mW
   * - Static drop, VDD and VSS
     - 2.01% and 1.82%
     - 2.01% and 1.82%
   * - Placed cells
     - 72,012
     - 72,116
   * - Cells after synthesis of the RTL
     - 62,085
     - 62,174 (reference only)

The set pass was measured by ``make ECO=clear set-power`` over its window of the same workload run (3633 to 3766 ns). The drop report now prints it and fails where it exceeds the partition pass, which was seen once with a report raised to 999 mW (``IR FAIL: the window 3633 to 3766 ns draws 999.00 mW, more than ...``) and is planted as the fault ``other_window_peak``.

The request and acknowledge crossings of the AHB bridge take 97 and 106 ps at SS, each with about 27 ps of setup, against the 1.17 ns that the perform-edge rule of back-to-back accesses allows (plan, Clocks and resets).

Testbench
---------

``eco/clear/tb.patch`` adds the CLEAR cases to the existing runs: clears in mid-traffic of a partition pass and a set pass and at the counting edge of each counter (``partition``, both seeds), START with CLEAR while idle (``registers``) and while busy (``malformed``), back-to-back reads after a clear (``registers``), CLEAR in a core reset (``corereset``) and every other register kept (``recursion``). The twelve runs take 8.0 s together, and the workload figures did not change. The patched bench fails on release 1.0's RTL (in ``partition``, ``recursion``, ``malformed`` and ``registers``) and on five wrong designs in scratch copies: a clear that counts the event at its edge, a clear one edge late, a clear ignored alongside START, a clear that also clears ``ERROR``, and one that also resets ``CAPACITY``. Coverage is 823 of 823 lines and 345 of 345 branches. Mutants on the patched RTL: 30 of 30, and 18 of 20 in control logic, where the survivors are release 1.0's stager pair that ``make mutant-proof`` proves equivalent. The draw placed no mutant in the clear logic, and a second draw (``--seed 2``) gave 29 of 30 and 20 of 20, its survivor being ``stager_side_end`` inverted at the top, whose only load is the spill arbiter's end flag, which was not analysed further here. The plan names it the spill arbiter's end flag, and release 2.0 proves it equivalent (run ``r20_release``).

Recorded sign-off
-----------------

``signoff run signoff/sie_clear.toml --record`` on this layout, in 24 minutes::

    PASS  frozen       6 of 6 items passed, 202 s
    PASS  equiv        6 of 6 items passed, 377 s
    PASS  gatesim      24 of 24 items passed, 611 s
    PASS  mutants      2 of 2 items passed, 620 s
    PASS  ir           2 of 2 items passed, 650 s
    PASS  rtl          7 of 7 items passed, 691 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  faults       5 of 5 items passed, 21 s
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS sie_clear: 30 passed; not applicable: antenna, rebuilt, levels, record

Every own check passed on the ECO layout with ``ECO=clear``: the clock report (skew 24.4 and 22.8 ps, lead 74.3 and 44.7 ps), the floorplan targets, the SLVT share (2.2% of 72,116 cells), the scan shift simulation of the ECO netlist through all 16 chains, the four-state check on the patched RTL and its synthesis, and the view checks (``VIEWS PASS``, LEF 357.966 x 71.28 um with 1034 pins).

Not checked
-----------

The back-to-back rule rests on the routed crossing delays of this layout. The constraints bound each crossing by one ``clk_core`` period, which would allow more than the rule's 1.17 ns together, so a new layout must be measured again. The BUSY margin for START with CLEAR (two edges) comes from reading the pass controller, and the testbench starts its cleared job list well after the previous one ends, not at the earliest edge.
