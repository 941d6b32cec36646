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
