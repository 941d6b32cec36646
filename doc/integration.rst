Integration notes
=================

``sie`` is one flat block with twelve ``fakeregfile_128x64`` macros inside. It sits between the column decoder (north) and the spill DMA (south), with results leaving east to the next operator and AHB-Lite, clocks, resets and scan on the west edge. Its ports and registers are specified in *Interface*.

Clocks
------

``clk_core`` (943 ps) clocks the engine and both ports of every SRAM. ``hclk`` (2 ns) clocks only the AHB slave. The two are asynchronous. The AHB bridge completes an access raised before ``hresetn`` once, and never mistakes an old acknowledge for a new one, because the engine answers a request within about 6 ``clk_core`` cycles while the AHB side stays in reset for at least 8 ``hclk`` cycles. The bridge's own testbench passed with the 943 ps period and failed with a ``clk_core`` period of 2.9 ns. Periods in between were not tried, so ``clk_core`` must not run slower than 943 ps while ``hclk`` runs at 2 ns.

Port budgets count from the mean clock arrival at the block's registers, as the specification gives them: 380 ps outside on the north edge, 425 ps on the south, 470 ps on the east and 1.0 ns on AHB-Lite, in both directions where the edge has both.

Resets
------

Each reset must be held low for at least 8 cycles of its own clock and may be asserted at any time. A core reset does not restart software: after it, software writes ``CTRL.START`` again and streams the job list from its start. While the engine is in reset, ``in_tready``, ``spill_tvalid`` and ``res_tvalid`` are low, and AHB accesses end with ERROR.

The AHB-Lite master must drive IDLE while ``hresetn`` is low. A transfer in progress when ``hresetn`` falls is aborted, and the register it targets is undefined until it is written again.

Software sequence
-----------------

1. Write ``CAPACITY`` if the default of 128 is not wanted.
2. Write ``CTRL.START``.
3. Read ``JOB``. While its kind is not zero, stream the pair that it names on the input (side A, then side B, each ending with ``in_tlast``), taking the keys from the spill beats tagged with that level and path, and wait for ``PASS_COUNT`` to increment.
4. When ``JOB`` reads zero the intersection is complete. ``ERROR.UNRESOLVED`` tells that a slice could not be resolved, and ``UNRESOLVED`` names the last one.

The result stream has no ready: the receiver must take one beat per cycle.

SRAM model
----------

The kit's register file has a typical timing view only and no simulation model with the LEF's pins, so the project's model in ``sim/`` stands for it. It reads one edge after the address, returns the old word on a read in the same edge as a write to that word, and holds its read data while the read enable is low. The stager lanes rely on the last of these. Timing figures that involve the SRAMs are estimates from the typical view, derated by 10%.

Scan
----

Sixteen chains from ``scan_in[15:0]`` to ``scan_out[15:0]``: fifteen of ``clk_core`` flip-flops and one of ``hclk`` flip-flops. Every scan flip-flop inverts its data, lockup latches join branches of different clock gates, and the reset synchronizers' first two stages are not on any chain. In test mode (``scan_mode`` high) the clock gates are open, the resets are held inactive and the SRAM writes are off.

The layout records every chain, stage by stage, in ``scan_chains.csv`` beside its databases (chain, position, instance and output pin). The scan shift simulation holds the netlist to that record. It shifts each chain with both clocks at 10 ns and every functional input unknown, and checks that each ``scan_out`` bit stays unknown until exactly its chain's length of edges and then follows ``scan_in``, inverted when the chain has an odd number of flip-flops. The chains are loaded once for each bit of the longest chain's length, and every stage is read after each load, so that a flop out of the recorded order is found.

Hand-off views
--------------

``make views`` writes the views of the finished layout to ``build/sie/handoff/`` and checks them against the layout. ``make signoff`` builds them as well, and adds the drop report once the sign-off run has measured the drop.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``sie.gds``
     - Layout, merged with the layouts of the cells and macros
   * - ``sie.lef``
     - Abstract: the 330.426 x 77.22 um outline, signal pins on M4 (west and east edges) and M5 (north and south edges), ``VDD`` and ``VSS`` on the M9 straps, and every layer that the block uses blocked over the whole outline
   * - ``sie.v``
     - Netlist of the final layout without fill and tap cells
   * - ``sie.spef``
     - Parasitics of the routed wires. ASAP7 has one set of extraction rules, so the one file serves every corner.
   * - ``sie_func.sdc``, ``sie_shift.sdc``
     - Constraints of each mode, written from the layout at SS. The port budgets are resolved against the register whose clock arrival lies nearest the mean, by name.
   * - ``sie_func_SS.lib``, ``sie_func_TT.lib``, ``sie_func_FF.lib``, ``sie_shift_SS.lib``, ``sie_shift_FF.lib``
     - Timing model of the block as one cell, for each mode and corner
   * - ``sie_bumps.csv``
     - Bump map: name, supply and centre of every bump over the outline
   * - ``sie_ir.rpt``
     - Static drop at 1.25 times the peak-workload power

Each timing model is written in a session that reads only its own corner's libraries, because with several corners loaded the fast model takes the slow corner's clock-to-output and hides hold misses at the top. The models are written from the mode's constraints without ``set_driving_cell``, since the driving cell of the clock ports would otherwise be counted into every arc, and the top applies its own drivers. The model leaves out exceptions given with ``-to`` or ``-through``, so it times the paths to ``scan_out`` in ``func`` mode that the block's own constraints exclude, and it is in that respect tighter than the block. The area in the models is the placed cell area, not the outline, which is the abstract's ``SIZE``. Paths through the register files rest on their typical view and are estimates.

``scripts/check_views.py`` fails where the abstract's size or pins differ from the layout's, the netlist's ports differ from the pins, a routed net has no parasitics, a model's pins differ from the layout's, a written SDC's clocks differ from its source, or the mean clock-to-output of the models of one mode does not fall from SS to TT to FF.
