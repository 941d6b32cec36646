Set-intersection engine
=======================

The engine ``sie`` computes INTERSECT DISTINCT of two columns of dictionary codes by Grace hash partitioning. It is one flat block in ASAP7, clocked by ``clk_core`` at 943 ps and by the AHB-Lite clock ``hclk`` at 2 ns, the two asynchronous to each other. A partition pass takes side A and then side B of one column pair from the north input stream, hashes each key, stages it by partition and spills full groups of four keys to the south. A set pass takes one partition pair back, builds a set from side A, probes it with side B and sends each key found on both sides east, once. A pass controller counts the keys of every partition and decides, for each pair, between a set pass, a partition pass one level deeper, or nothing.

The ports, stream formats, registers and job order are specified in the document *Interface*. This document gives the structure behind them, the derivation of the main sizes and margins, the clocking and reset scheme, the floorplan and the power grid.

Parameters
----------

.. list-table::
   :header-rows: 1

   * - Parameter
     - Value
     - Reason
   * - ``PROBE_PIPELINES``
     - 2
     - Twelve macros and about 50,000 cells. The range is 1 to 2 (see Admission).
   * - Key width
     - 60 bits
     - Dictionary codes; bits 63 to 60 of a lane are reserved.
   * - Lanes per beat
     - 4
     - 256-bit streams.
   * - Partitions per level
     - 32
     - Five hash bits per level, three levels.
   * - Sets per pipeline
     - 128 of four ways
     - One 128 x 64 bank per way.
   * - ``CAPACITY`` default
     - 128 (64 per pipeline)
     - Overflow odds (see Capacity).
   * - Stager words per lane
     - 128
     - One 128 x 64 register file.
   * - Group queue per lane
     - 16 entries
     - Stager cycle model (see Partition pass).

Macros are ``4 + 4 * PROBE_PIPELINES`` copies of the kit's two-port ``fakeregfile_128x64`` (8.36 x 33.6 um, every signal pin on the left edge in M4, separate read and write clock pins, both on ``clk_core``). The kit has a typical view only, so every SRAM figure in this document is an estimate, derated by 10%. A macro that replaces the register file must return the read word one edge after its address (stager lanes and probe pipelines) and hold it while the read enable is low, even when that word is written meanwhile (stager lanes), and it may return any word when a read meets a write of the same word (probe pipelines only, which then use their bypass register).

Hashing
-------

Each key is hashed with CRC-32C over its eight bytes with the reserved bits as zero, so that a key with a reserved bit set falls in the same partition as its clean copy. The partition at level *L* is hash bits 5 *L* + 4 to 5 *L*. In a set pass bit 15 selects the probe pipeline, bits 22 to 16 the set, and bits 23 to 31 the slice.

CRC-32C is affine in the key, so consecutive dictionary codes fill the hash space only where the chosen bits are independent functions of the low key bits. Over the low 20 key bits the pipeline and set bits together with the partition bits of one, two and three levels have ranks 13, 18 and 20, the largest that the widths allow. The reference model (``bits`` analysis) checks the ranks, and runs dense codes 0 to 19,999 against 10,000 to 29,999 through the job list with 1,024 set passes and no overflow. Such codes use only key bits 0 to 14, and over those bits the level-1 partition and set bits have rank 12, so a level-1 pair of them uses only 128 of the 256 sets. That pair holds 625 keys and is partitioned again at the default capacity, so the case is harmless there; with ``CAPACITY`` raised above 128 it can cost an extra partition pass.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Copies
     - Function
   * - ``sie_input``
     - 1
     - Input register and skid buffer, keep and TUSER checks, reserved-bit check, pipeline-select bits for admission
   * - ``sie_hash_lane``
     - 4
     - CRC-32C of one key per cycle, registered
   * - ``sie_stager_lane``
     - 4
     - SRAM words from a free map, per-partition lists of staged words, group queue, drain
   * - ``sie_spill_arbiter``
     - 1
     - Round robin over the lanes, spill output register, end markers, partition counts
   * - ``sie_dispatch``
     - 1
     - Issue queues, admission for the latency bound, side barrier, slice filter
   * - ``sie_probe_pipeline``
     - 2
     - Four banks, fresh bits, compare, bypass, insert and update, overflow
   * - ``sie_result_packer``
     - 1
     - Merges the pipelines' results into the east stream, end beat
   * - ``sie_pass_controller``
     - 1
     - Job list, per-partition counts, decisions, recursion, slices
   * - ``sie_registers``
     - 1
     - Core half of the AHB bridge, register file, statistics
   * - ``sie_ahb_slave``
     - 1
     - AHB-Lite slave on ``hclk``, hclk half of the bridge
   * - ``sie_sram_2p``, ``sie_clock_gate``, ``sie_sync``, ``sie_reset_sync``
     - wrappers
     - Register file, clock gate cell, two-flop synchronizer, reset synchronizer

Pipeline
--------

Both passes share the input register and the hash stage. Counting the edge that accepts a beat as E0, the input register holds the beat after E0 and the hash stage after E1. In a partition pass the keys go on to the four stager lanes, one lane each. In a set pass they go to the issue queue of their pipeline at E2, are issued to the bank read ports at E3, are decided and written back at E4 with the result register, and leave the output register at E5. A result is therefore sampled at E6 at the earliest, and at E9 at the latest, since a key may wait at most three cycles in its queue.

Set pass
--------

Each probe pipeline owns four banks, one per way, of 128 sets. A bank word holds the key in bits 59 to 0, valid in bit 60, side A seen in bit 61 and side B seen in bit 62. Bit 63 is written zero. Each set also has a fresh bit in flip-flops. Every fresh bit is cleared in one cycle at the start of each set pass and by reset. A set whose fresh bit is clear reads as empty, and its first write in a pass writes all four ways, so that no word from an earlier pass, a reset or a scan shift is ever seen.

A side A key that misses is inserted in the lowest free way. A side A key that finds its set full sets the pass's overflow flag. A side B key that hits an entry whose side B bit is clear sets that bit and is emitted. Every other side B key is dropped, so a key leaves once however many copies each side holds.

The banks' read data is registered in the macro, so a decision takes the cycle after the read. A key one cycle behind another of the same set reads the set before the other's write lands. The pipeline keeps the updated set of its last decision in a bypass register and uses it in place of the read data when consecutive keys share a set. A key two cycles behind reads the written words. The loop from registered bank data through the bypass, the four compares and the way select to the bank write port closes in one cycle:

.. list-table::
   :header-rows: 1

   * - Step
     - ps
   * - SRAM clock to read data (218 x 1.1)
     - 240
   * - Bypass and fresh-bit merge
     - 30
   * - 60-bit compare per way
     - 90
   * - Hit and free-way select over four ways
     - 50
   * - Write data and enables to four banks
     - 60
   * - Wire between bank pins and the pipeline's logic
     - 40
   * - SRAM write setup (50 x 1.1)
     - 55
   * - Total, before 5% OCV and 30 ps uncertainty
     - 565

Admission
---------

A result must be sampled within 9 edges of its beat's acceptance and the result stream has no ready, so the dispatcher admits a beat only when every key already inside and every key of the next beat can issue within three cycles. The input register's keys carry pipeline-select bits from their own XOR tree, so the split of every beat past the port is known exactly. The ``in_tready`` flop's input counts those beats exactly and the beat at the port as four keys on every pipeline.

The rule gives one beat every two cycles, or two keys per cycle, when each beat holds two keys for each pipeline. It cannot give more: the beat at the port must be counted as four keys on every pipeline because the ready is registered, so a third or fourth pipeline would still take only one beat every two cycles. ``PROBE_PIPELINES`` is therefore limited to 1 or 2.

After the beat with side A's ``in_tlast`` the input is held until every side A key has been decided in every pipeline. An overflow is then known before the first side B key issues, so no result of an overflowing pass ever leaves.

Capacity
--------

A set pass holds 256 sets of four entries and overflows when a set would need a fifth distinct key. Its odds on random distinct side A keys grow quickly with the count. The exact figures below agree within 1.3 standard errors with 20,000 sampled passes per size (reference model, ``overflow`` analysis, seed 1):

.. list-table::
   :header-rows: 1

   * - Side A keys
     - 64
     - 96
     - 128
     - 160
     - 192
     - 256
   * - Overflow odds
     - 0.15%
     - 1.1%
     - 4.1%
     - 11.0%
     - 23.4%
     - 61.2%

``CAPACITY`` therefore defaults to 128, or 64 per pipeline. A job of 128 x 32^3 = 4,194,304 random distinct keys per side has 32,768 pairs at level 3 of 128 side A keys on average, and about 1,410 of them overflow their first set pass.

The count is only an upper bound on distinct keys, because copies of a key share its hash, so a level-3 pair always gets a set pass. A level-3 pass that overflows is split into two slices by hash bit 23, and a slice that overflows is split again by the next bit, up to all nine bits 23 to 31. An overflow is nearly always five keys that share the pipeline and set bits, and each split keeps them together only with odds of 1 in 16, so a plain retry with a second set-index field would leave about 71 pairs unresolved in every such job, while the slices leave 0.000 expected and none in 40 sampled jobs (seed 1). The slices raise the set passes of such a job from 32,768 to about 35,830. Only five distinct keys with the same 32-bit hash, which random keys practically never give, leave a slice unresolved.

Partition pass
--------------

The input and the spill stream both move four keys a cycle, so each stager lane must drain at the rate it fills. A lane allocates its 128 SRAM words from a free map. A partition keeps the addresses of up to three staged keys, and its fourth key goes straight into a group queue entry with those three addresses. The drain reads the three words of the head entry, one per cycle, and frees each word as it reads it. A key is held only when no word is free or the group queue is full.

At the last beat of side A the input is held and every lane flushes its partial groups, so that no spill beat carries keys of both sides. Side B then starts, and its partial groups are flushed likewise at its end. The per-partition counts are taken at the spill arbiter.

Pass controller
---------------

The controller keeps one 32-entry decision table and one cursor for each level rather than a stack of jobs. A decision is two bits (empty, set or partition). Jobs are taken depth first, and a slice split at level 3 walks the slices as a binary tree of at most nine bits.

Clocks and resets
-----------------

``clk_core`` clocks the whole engine and both ports of every SRAM. ``hclk`` clocks only the AHB half of the bridge. The bridge is a four-phase request and acknowledge, each through a two-flop synchronizer. The holding registers on each side have no reset and change only while request and acknowledge are both low, so they are stable whenever the other side samples them.

Each reset asserts asynchronously in its synchronizer and then passes two plain flip-flops of its clock. The reset that the logic sees therefore rises and falls on a clock edge, and every path from it, to the ports included, is timed. The port ``in_tready`` is its flop gated by that reset, so no beat is accepted in a cycle in which the logic behind it is in reset. The minimum reset length of 8 cycles of its clock covers the two synchronizer stages, the two timed stages and one edge with the reset active, with margin.

The AHB reset must also outlast the bridge's handshake, which runs on both clocks. The AHB side drops its request at the third ``hclk`` edge after ``hresetn`` falls, and the engine may still answer that request. Its request synchronizer can hold the old request for up to two ``clk_core`` edges after the drop, and the access it starts raises the acknowledge three edges later, so the last acknowledge for the old request rises at most 5 ``clk_core`` cycles after the drop. The acknowledge synchronizer needs up to 3 ``hclk`` cycles to show it. The earliest new request is raised at the sixth ``hclk`` edge after ``hresetn`` rises, for an access held through the reset exit, and it is raised only while the synchronized acknowledge is low. That acknowledge is therefore seen in time when the reset length L meets L >= 5 T(clk_core) + 2 T(hclk). The bound allows for a metastable first stage in each synchronizer. With ``hclk`` at 2 ns, the 8 ``hclk`` cycles alone therefore cover ``clk_core`` periods up to 2.4 ns, and beyond that the AHB side may take the old acknowledge for the new request. The simulator shows no metastability, so the bridge testbench with 8 ``hclk`` cycles alone first fails at 4.6 ns. The minimum is therefore 8 cycles of each clock. Where ``clk_core`` is the slower clock, 8 of its cycles leave 3 of them for the 2 ``hclk`` cycles, and where ``hclk`` is the slower, 8 of its cycles leave 6 for the 5 ``clk_core`` cycles, so the rule holds at any ratio.

An access whose request a ``clk_core`` edge has taken before the AHB reset drops it completes once on the core side, and a request dropped before that is lost. A request raised at the ``hclk`` edge just before ``hresetn`` falls is dropped at the third ``hclk`` edge after the fall, so it stays up for three ``hclk`` periods, and a ``clk_core`` edge within 0.2 ns of either of those edges at the pins may or may not take it (the window derived below). Some ``clk_core`` edge therefore takes every such request while T(clk_core) <= 3 T(hclk) - 0.4 ns, which is 5.6 ns with ``hclk`` at 2 ns, about six ``clk_core`` periods at 943 ps. With a slower ``clk_core`` the access may be lost, as a transfer aborted by the reset, and the interface limits its promise to this bound.

An access is passed to the engine at the second ``hclk`` edge after its address phase, when the AHB side raises its request, and the engine performs it at the fourth ``clk_core`` edge after that: two edges synchronize the request, the third starts the access and the fourth performs it. The request is raised only while the synchronized acknowledge of the previous access is low. That access ended at ``hclk`` edge A, where the request fell, and the next address phase comes at A + 2 at the earliest, so the next request can rise at A + 4. The core takes the fall at most one ``clk_core`` period and the crossing delay d1 after A, sees it two edges later and drops the acknowledge at the third, by A + 3 T(clk_core) + d1 = A + 2.83 ns + d1. The acknowledge must reach the first stage of the ``hclk`` synchronizer by A + 2, one setup time and crossing delay d2 ahead of that edge, so the rule holds while d1 + d2 < 4 ns - 2.83 ns = 1.17 ns. The clock latencies of the two trees cancel in this sum, since the request is launched on ``hclk`` and taken on ``clk_core`` and the acknowledge the other way round, so d1 and d2 are the crossing delays from clock pin to data pin. The functional constraints bound each of the two crossings, setup included, to 500 ps without clock latency, so d1 + d2 with the setup at ``hclk`` stays under 1.0 ns on every layout, 0.17 ns inside the rule, and timing sign-off enforces it. The holding registers keep the bound of one ``clk_core`` period. In release 1.1's routed block (run ``r16_clear``) the request crossing took 97 ps and the acknowledge crossing 106 ps at SS, each with about 27 ps of setup, so 0.26 ns of the 1.17 ns were used. The ``hclk`` tree reaches the request flip-flop about 60 ps after the pin and the ``clk_core`` tree reaches the synchronizer about 290 ps after its pin (SS), so a ``clk_core`` edge up to about 0.1 ns ahead of the ``hclk`` edge at the pins already takes the request, and the interface gives a window of 0.2 ns either side of that edge.

While the engine is in reset, the core half of the bridge still answers each request, with the acknowledge and an error flag together, so the AHB side ends the access with an ERROR response. The AHB slave captures an address phase in flip-flops that its reset does not hold, so a transfer that starts while the slave leaves reset is held with ``ahb_hreadyout`` low and performed once the reset has ended.

Clock tree
----------

The ``clk_core`` tree starts at the west pin and is built for skew alone, with the skew bounded at 20 ps, because a tree built with the data paths in view spent its skew on them and read 31.9 ps at the flops after routing (run ``r4_clock_skew``). The register files take their read and write clocks from branches of their own, one for each group of four, tapped from the trunk ahead of the flops. The lead covers the macros' 50 ps input hold at FF with few hold buffers, and at SS it costs the flop-to-bank paths the same amount, so the clock report below bounds it at both corners. Each macro clock pin has its own buffer, so that the router never joins the two pins of one macro inside its pin column. ``hclk`` has a small tree of its own. On the 357 um strip the tree keeps at most 110 um of wire between two of its cells, because its longest nets, to the dispatcher and pipeline 0 at the far end, came out 20 ps slower after routing than the tree builder had estimated (runs ``r11_outline`` and ``r12_skew_grid``).

.. list-table::
   :header-rows: 1

   * - Figure (run ``r14_closure``, after routing)
     - SS
     - FF
   * - Skew at the flops
     - 24.4 ps
     - 22.8 ps
   * - Insertion delay at the flops
     - 278.6 to 303.0 ps (mean 289.5 ps)
     - 185.5 to 208.3 ps
   * - Register file lead
     - 74.3 ps
     - 44.7 ps

The clock report of the flow records these figures and fails when the skew at the flops exceeds 27 ps at SS or FF, or exceeds the tree stage's estimate by more than 5 ps, when the lead at FF falls under 40 ps or the lead at SS exceeds 105 ps, or when the slew at a pin of the clock networks exceeds 60 ps at TT (bounds derived in *Release 3.0*, Plan). The insertion delay is recorded without a bound, because nothing in the block's timing depends on it. Port budgets count from the mean clock arrival at the registers, so the insertion delay moves every port path alike, and the timing models fold it into every arc at the clock pin, from which the chip's tree is balanced. Inside the block only the skew and the register file lead enter timing. The earlier target of 300 ps at SS is therefore dropped, and the integration notes give the figure of the routed tree instead. Its latest flops, in the dispatcher and pipeline 0, arrive at 303.0 ps.

Scan
----

Modes are ``func`` and ``shift``. In ``shift`` both clocks run at 10 ns, ``scan_en`` and ``scan_mode`` are high, every flip-flop but those of the reset synchronizers is on one of 16 chains, clock gates are open through their test pin, SRAM writes are off and the resets are held inactive. Chains do not mix clocks: the ``hclk`` flip-flops form their own chain. ASAP7 scan flip-flops have no asynchronous reset, so every functional flip-flop has a synchronous reset or none.

Timing
------

Setup is signed off at SS (0.63 V, 100 C) and hold at SS and FF, with 5% OCV on cells and nets, early and late, 30 ps setup and 8 ps hold uncertainty, and 10% on the SRAMs, which have a typical view only. LVT is the base library. SLVT is used on critical paths only, at most 28% of the cells.

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock
     - Outside delay
     - Inside budget at 943 ps
   * - ``in_*`` (north), both directions
     - ``clk_core``
     - 380 ps
     - 563 ps
   * - ``spill_*`` (south), both directions
     - ``clk_core``
     - 425 ps
     - 518 ps
   * - ``res_*`` (east), outputs
     - ``clk_core``
     - 470 ps
     - 473 ps
   * - ``ahb_*`` (west), both directions
     - ``hclk``
     - 1.0 ns
     - 1.0 ns

The specification gives one figure for each edge, so the north and south figures apply to both directions of that edge. Port delays count from the mean clock arrival at the registers. Every output is driven from a flip-flop through at most a gate, and every input reaches a flip-flop through a few levels of logic, so the budgets leave room for the wire across the strip's height.

Crossings between ``hclk`` and ``clk_core`` are the bridge's request and acknowledge, each through a two-flop synchronizer, and its holding registers, which are stable while sampled. Each is bounded by a maximum delay of one ``clk_core`` period without clock latency and has no hold check, and the request and acknowledge are bounded to 500 ps each for the back-to-back rule (*Clocks and resets*). The reset inputs are asynchronous to both clocks and reach only the reset synchronizers.

Floorplan
---------

This section gives the outline of releases 1.0 and 1.1. Release 2.0 has its own, smaller outline, derived in the same way (*Release 2.0*, Outline), and the figures of this section that it changes are given there. The outline is fixed. The frozen netlist (62,085 cells, run ``r6_final``) holds 9,228 um2 of standard cells and 3,371 um2 of macros, which at the starting utilization of 53% give a core of about 23,770 um2 and, with a 2.16 um margin around it, a die of 25,515 um2. The requirements place the engine in a strip about five times as long as tall, so the die is sqrt(25,515 / 5) = 71.4 um tall and 357 um long. On the placement grid the core is 248 rows of 0.27 um (66.96 um) by 6,549 sites of 0.054 um (353.646 um):

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Die
     - 357.966 x 71.28 um, 25,515.8 um2, 5.02 times as long as tall
   * - Core
     - 353.646 x 66.96 um, origin at (2.16, 2.16) um
   * - Starting utilization
     - 53.2% of the core in the synthesized netlist's cells and the macros

The 4,001 tap cells that the floorplan stage places take another 0.5% of the core, and the floorplan targets check prints them apart. The floorplan stage takes these figures as given, so a change of the netlist moves the regions inside the core but never the outline, and the floorplan targets check holds the die to them. The height leaves room for two bump rows 50 um apart, with each 16 um pad within the die's height.

Data runs from west to east, and from north to south inside the front end. Each region's width is its units' share of the cell area plus its macros:

.. list-table::
   :header-rows: 1

   * - Region, from west
     - Width in ``r14_closure``
     - Contents
   * - Control
     - 36 um
     - AHB slave, registers, pass controller and counts. Clock, reset, scan and AHB pins on the west edge, ``clk_core`` at mid-height.
   * - Front end
     - 172 um
     - Input register and hash lanes under the ``in_`` pins. The four stager SRAMs at mid-height as two facing pairs (MY and R0) with their lanes' logic between the pin edges. Spill arbiter above the ``spill_`` pins.
   * - Probe
     - 143 um
     - Dispatcher at the west end. Pipeline 0's banks as two facing pairs against the north edge, pipeline 1's against the south edge, offset in x, since two 33.6 um banks exceed the height.
   * - Result
     - 2 um and the east margin
     - Result packer and output register at the ``res_`` pins.

Macros sit on the placement grid with their M4 pins on tracks and a 2.16 um halo. Placement blockages fill the channels between macros and the slivers at the core edge. Pins sit on the tracks over the logic that drives or reads them.

Power
-----

The peak workload is the higher of a partition pass and a set pass on random distinct keys at full rate, with each SRAM counted as 4 mW (48 mW for twelve). The static drop limit is 3% per rail at 1.25 times that power. Drop scales with current, so this is 2.4% at the measured power, or 16.8 mV at TT (0.7 V), which is the figure that the sign-off checks.

Bumps land at 50 um pitch, VDD and VSS alternating in a checkerboard, and feed the grid only where their pads lie over the outline. The two rows are centred on the height, and the columns are centred on the length, so that no end runs more than 25 um beyond a bump. On release 1.x's outline that gives rows at 10.64 and 60.64 um from the south edge and eight columns from x = 3.983 um. On release 2.0's it gives rows at 8.75 and 58.75 um and seven columns from x = 18.507 um, 14 bumps in all. Each bump feeds the grid at source points spread over its 16 um pad on the M9 straps under it. The floorplan stage writes the bump map, and ``signoff/sie.bumps.toml`` is generated from it.

.. list-table::
   :header-rows: 1

   * - Layer
     - Use
     - Straps
     - Share of tracks
   * - M1, M2
     - rails with the rows
     - 0.018 um
     -
   * - M5
     - vertical straps
     - 0.12 um pairs at 5.4 um, four pairs over each macro
     - 11.5%
   * - M6
     - horizontal straps
     - 0.288 um pairs at 10.8 um, at 2.7 um over each macro
     - 10.5%
   * - M7
     - vertical straps
     - 0.288 um pairs at 10.8 um, two pairs over each macro
     - 9.9%
   * - M8
     - horizontal, along the length
     - 2.0 um pairs at 6.0 um
     - power only
   * - M9
     - vertical
     - 2.0 um pairs at 6.0 um
     - power only

The 256-bit streams cross the strip on M5 and M7 and the results run east on M4 and M6, so M4 carries no strap and M5 to M7 stay under the plan's 12%. Each SRAM gets a macro grid of four M5 pairs (0.12 um at 2.09 um) onto its M4 supply rails, M6 pairs at 2.7 um, and two M7 pairs up to M8. The macros draw most of the power, so their grids are denser than the core grid, and with them M5, M6 and M7 carry 11.5%, 10.5% and 9.9% of their tracks over the die. Vias from M6 to M7 and from M8 to M9 use cut pitches of 0.34 by 0.08 um and 0.114 um to meet the cut spacing rules.

The drop budget is 5 mV in M9 and M8, 5 mV from M7 to M4, and 6.8 mV in the rows and the vias below.

Release 1.1: statistics clear
-----------------------------

Release 1.1 adds ``CTRL.CLEAR`` (specified in the interface document, Statistics counters) as a functional ECO on the layout of release 1.0. The RTL and scripts of release 1.0 stay as they are, so that make rebuilds its database exactly. The RTL and testbench changes are patches in ``eco/clear/``, which make applies to a copy under the build folder. The patched RTL is synthesized there only as the reference for equivalence and for the testbench on a netlist, and the layout is never rebuilt from it. From release 2.0 on, the patches are folded into the RTL and testbench, and the ECO stage with its configuration stays at the release 1.1 commit (0c3e3f7).

In the RTL the clear joins the core reset of the three 32-bit counters, so it wins over an event counted at the same edge. In the netlist each counter flip-flop keeps its name, and an AND2 is placed between its present D driver and its D pin, with the inverted clear on the other input. This works whatever gates synthesis merged the reset into, which differ from bit to bit, and it needs no register, so the clock tree and the scan chains are unchanged. Keeping the event instead would mean masking the counter's own output at the adder, whose loads are shared with the read mux and are not separable by query. The clear is decoded from 13 existing flip-flops of the register block, which have only inverted outputs: the decode stage, the write flag, the ten address bits and data bit 1. The decode takes five gates (OR4, AND4, AND5, an inverter and a NAND3), and one buffer for each counter drives its 32 AND2 inputs.

The final database of release 1.0 is filled. The ECO removes the fill, places the new cells with every other cell locked and fills again, and the frozen comparison leaves fill cells out of its figures and of its placement check. The ECO's goals follow from the change:

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal
     - Reason
   * - ``cells_added``
     - at most 110
     - 96 AND2, five decode gates and three buffers make 104, and six more cover a repair of the new nets
   * - ``cells_removed``
     - 0
     - the change removes no gate, because every present D driver stays and feeds its AND2
   * - ``cells_moved``
     - 0
     - only the new cells are placed, with every other cell locked
   * - ``nets_rerouted``
     - at most 260
     - 96 new D nets, 96 former D nets that now end at an AND2, 13 decode inputs that gain a load and 8 new decode and buffer nets make 213, and the rest allows for neighbouring wires that the router moves aside

The AND2 adds about 22 ps at SS to the counters' add paths, whose least setup slack falls from 108.7 to 86.6 ps (run ``r16_clear``, the flow's extraction), and hold at FF gains as much. The decode path starts at a flip-flop and ends at the counters one cycle later.

Release 2.0: fine clock gating
------------------------------

Release 2.0 keeps the function, ports and pin order of release 1.1 and gates the clock of every register group that loads in few cycles, so that a group that does not load is not clocked and needs no enable multiplexer. The layout is built again from synthesis on an outline of its own.

Measured split
~~~~~~~~~~~~~~

The split below is release 1.1's layout over the two windows of the workload run, from sign-off's power check at TT (runs ``r16_clear`` and ``r18_power_split``). Each register file counts at its fixed 4 mW, and the register file column adds the 0.28 mW of switching on their outputs. Only registers keep their unit's name in the flat netlist, so each logic cell is given to the unit whose registers it drives. The clock network, the tree's buffers and the 71 clock gates, is in the totals, most of it on the last row.

.. list-table:: Power of release 1.1 in mW, partition pass (the peak) and set pass
   :header-rows: 1

   * - Unit
     - Flip-flops
     - Registers
     - Logic
     - Register files
     - Total, partition
     - Total, set
   * - Stager lanes (4)
     - 10,016
     - 13.10
     - 3.55
     - 16.28
     - 32.99
     - 16.83
   * - Probe pipelines (2)
     - 1,034
     - 0.00
     - 0.00
     - 32.00
     - 32.01
     - 35.69
   * - Pass controller
     - 2,462
     - 0.68
     - 0.10
     -
     - 0.83
     - 0.61
   * - Input, hash lanes, spill arbiter
     - 1,410
     - 3.22
     - 3.18
     -
     - 6.42
     - 3.17
   * - Dispatcher, result packer, registers, AHB slave
     - 1,013
     - 0.55
     - 0.66
     -
     - 1.22
     - 2.09
   * - Clock tree and ports
     - 8
     - 0.02
     - 0.81
     -
     - 10.14
     - 4.48
   * - Total
     - 15,943
     - 17.58
     - 8.30
     - 48.28
     - 83.61
     - 62.86

Of the partition pass's 83.6 mW, 48.3 mW are the register files, 9.3 mW the clock network (9.25 mW of tree buffers and 0.05 mW of clock gates), 17.6 mW the flip-flops, 8.3 mW the logic and 0.16 mW leakage. Clocking one SDFHx1 flip-flop whose output does not change costs 1.25 fJ a cycle at TT, or 1.33 uW at 943 ps, so the stager lanes' 10,016 flip-flops account for 13.3 mW, which is all of their register power in the partition pass. In the set pass the lanes' coarse gates are closed and the same flip-flops draw 0.04 mW.

Load shares
~~~~~~~~~~~

A group is a set of flip-flops written under one enable. ``tests/power/load_share.py`` binds a counter to each group's enable in the RTL and counts, over the workload run, the edges at which the group loads. The groups of at least seven flip-flops that load in under a quarter of the cycles of their pass:

.. list-table::
   :header-rows: 1

   * - Unit
     - Group
     - Flip-flops x copies
     - Loads, partition pass
     - Loads, set pass
   * - Stager lane
     - group queue entry (key, addresses, partition, words, complete)
     - 89 x 64
     - 6.2% (2.8 to 11.2%)
     - closed
   * - Stager lane
     - per-partition address list entry
     - 7 x 384
     - 0.8% (0.3 to 1.2%)
     - closed
   * - Stager lane
     - drained words 0 and 1
     - 60 x 8
     - 23.5%
     - closed
   * - Spill arbiter
     - skid register
     - 268
     - 0%
     - 0%
   * - Spill arbiter
     - pass path and levels
     - 19
     - 0%
     - 0%
   * - Dispatcher
     - issue queue entry
     - 68 x 8
     - closed
     - 16.4% (14.9 to 18.4%)
   * - Probe pipeline
     - result key
     - 60 x 2
     - closed
     - 19.5%
   * - Result packer
     - output keys
     - 120
     - 0%
     - 15.6%
   * - Pass controller
     - job, pass count, pair path, slice, latched capacity
     - 103
     - 0%
     - 0%
   * - Register block
     - access, read data, ``CAPACITY``, ``UNRESOLVED``, local read data
     - 131
     - 0.8%
     - 2.8%
   * - AHB slave (``hclk``)
     - address phase, holding registers, read data
     - 67
     - 1.7%
     - 7.5%

Every other group loads in over a quarter of its pass's cycles (the input and hash registers, the spill output, the probe pipelines' read and bypass registers, the queue pointers), has an enable that is true in every cycle (the statistics counters, the free map) or holds under seven flip-flops (the partitions' word counts, the fresh bits, the pass controller's decisions). The pass controller's 64 partition counters already have a gate each.

Gates
~~~~~

Each group above gets one ``sie_clock_gate`` instance, which holds an ICGx1 cell, with the group's load condition as its enable and ``scan_en`` on its test pin. A group that sat behind its unit's coarse gate (stager lanes in the partition pass, dispatcher and probe pipelines in the set pass) takes the coarse gate's enable into its own and its clock from the unit's ungated clock, so that no gate drives another and every gated flip-flop is one gate deep. Gates clocked from the coarse gates were tried and put two gates in the stager lanes' path: the tree then balanced every other branch with up to 13 levels of buffers and read 35.8 ps of skew after routing (run ``r19_layout``). The flip-flops behind a gate have no hold branch, so synthesis gives them no multiplexer. A register with a synchronous reset keeps it, and its gate opens in reset.

Most enables are a few gates from registers of the same unit: the queue tail and fill count, the partition of the key in the hash stage and that partition's word count, the read count and valid flag of the drain, and the state and pass-end flags of the controllers. They settle within about 200 ps of the clock at SS and have most of a cycle to reach the gate's latch, whose setup (41 to 60 ps at SS) is to the next rising edge. Three come later. The spill skid register loads only when the beat at the port is not taken, so its enable follows ``spill_tready`` after the south edge's 425 ps. The AHB address phase follows the AHB inputs after their 1.0 ns of the 2 ns ``hclk`` period. The probe pipelines' result key follows the set pass's decision, about 410 ps after the register file clock. Each still has over 250 ps to spare at SS. Sign-off times every gate's enable against the clock at its gate at each corner, with the 30 ps uncertainty and OCV, among its setup and hold checks, and ``make check-gate-timing`` reports the 553 enables as a path group of their own on the final layout and fails where one is violated. Placement takes each gate to the flip-flop nearest the centre of its group before legalizing, and the placed-design check fails where a gate lies over 10 um from the nearest flip-flop it clocks.

Scan
~~~~

In ``shift`` the test pin holds every gate open, so every flip-flop takes the chain at every edge, as before. The test pin is ``scan_en``, not ``scan_mode``, so that in a capture cycle each gate follows its enable and the enable logic of the gated flip-flops stays observable to a test pattern. Capture is not a sign-off mode of this block. Every flip-flop but those of the reset synchronizers stays on one of the 16 chains, which are balanced again on the new placement. The chains keep each clock domain's flip-flops together, and the layout puts a lockup latch on the launching branch wherever a chain passes from one gate's branch to another's. With a gate for each group that adds a latch for nearly every new gate, which the scan stage counts and prints (561 in run ``r19_layout``, against 77 in release 1.1). The latches cost about 0.2 um2 each and keep shift hold independent of how the tree balances the new branches.

Clock tree
~~~~~~~~~~

The gates are sinks of the ``clk_core`` tree, and the tree builder gives each gate's flip-flops a branch of their own, with buffers where a gate drives more than its cell allows within the clock slew limit (a group queue entry has 89 flip-flops), and balances each branch by its delay behind the gate. It does so only roughly, and with the clock wire priced on M6 and M7, where the router takes nearly half of it on M2 to M4, the first layouts read 36.6 to 40.5 ps of skew after routing. The tree stage therefore estimates the tree from the extraction rules (run ``r19_layout``):

.. list-table::
   :header-rows: 1

   * - Figure (run ``r19_layout``, after routing)
     - SS
     - FF
   * - Skew at the flops, gated ones included
     - 29.6 ps
     - 24.9 ps
   * - Insertion delay at the flops
     - 306.6 to 336.2 ps (mean 321.0 ps)
     - 202.1 to 227.1 ps
   * - Register file lead
     - 76.9 ps
     - 46.3 ps

The skew meets its 30 ps limit by 0.4 ps at SS, so a change of the netlist or the placement needs the clock report again. The skew limit, at the flip-flops, gated ones included, and the register file lead's bounds stay those of release 1.1, and the clock report measures both at every flip-flop behind a gate.

Outline
~~~~~~~

The synthesized netlist of the gated RTL holds 7,768 um2 of standard cells and 3,371 um2 of macros, which at 53% give a core of about 21,017 um2. At five to one with the 2.16 um margin, the core is 234 rows of 0.27 um (63.18 um) by 6,161 sites of 0.054 um (332.694 um), and the die is 337.014 x 67.5 um (22,748.4 um2, 4.99 times as long as tall). The floorplan stage fixes these figures and the floorplan targets check holds the die to them. The bump rows stay 50 um apart, centred on the height, with each 16 um pad inside it, and the columns stay centred on the length at 50 um pitch. The grid is fed from the bumps alone.

The regions keep their order and their rule, each unit's share of the cell area with its macros. The probe region is held at its least width of 143.4 um, which its banks need, so the outline's 21 um of shorter length comes out of the front end (172.5 to 156.0 um) and the control region (36.1 to 31.8 um), with 1.5 um for the result region.

Pins
~~~~

Each interface keeps its edge and release 1.1's pin order on it. ``flow/pin_order.csv``, generated by ``scripts/pin_order.py`` from release 1.1's final DEF, gives each pin its edge, its place in the order and its position as a share of the front end's width (north and south) or of the die's height (west and east). The floorplan stage puts each pin on the nearest free track at that share of the new outline, at least two tracks from its neighbour and in the same order, and no later stage moves a pin. Sign-off compares the ports and the pin order with release 1.1's final DEF, which make builds from its commit. That table and its generator stand at release 2.0's and 3.0's commits; release 3.1 places the pins from an exact table (Release 3.1, Pins).

Goals
~~~~~

The goals follow from the measured split and the counts above, before the first layout of the gated RTL:

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal
     - Derivation
   * - Power over the partition pass
     - at most 71.5 mW
     - The 10,236 gated flip-flops are clocked in 4.8% of the partition pass on average. At the stager lanes' measured 1.308 uW a flip-flop, that saves 11.9 mW. They hold 64% of the flip-flop clock pins. Taking 70% of the tree's 9.25 mW as the leaf level, which the gates stop for those pins, saves 3.96 mW. The 482 new gate cells cost 0.63 mW of their own and load the tree with 1.09 pF of clock pins (2.27 fF each), 0.57 mW more. The multiplexers' data-pin power moves to the flip-flops' data pins and is taken as unchanged. That predicts 69.0 mW. A leaf share as low as 40% with twice the gates' own cost gives 71.3 mW, which sets the goal.
   * - Power over the set pass
     - at most 65.5 mW
     - The groups gated in the set pass save 1.6 mW of clock pins and about 0.9 mW of tree below their gates. The stager lanes' new gates hang on the ungated tree, so in the set pass the tree above them runs, which the lanes' coarse gates used to stop: 30% of 67% of the tree's 9.25 mW, 1.86 mW, and the gates' own 0.86 mW. That predicts 63.1 mW, and 65.3 mW at a 40% leaf share, so the set pass stays well under the partition pass.
   * - Clock network power, partition pass
     - at most 9.0 mW
     - Sign-off's 9.36 mW for release 1.1 less the leaf-level saving and plus the gates predicts 6.6 mW. The pessimistic case of the first row gives 8.9 mW.
   * - Synthesized cells
     - at most 44,000
     - Release 1.1's 62,174 less one AO32 and one inverter for each of the 8,864 gated stager flip-flops (2.0 cells each in the synthesis of the gated stager alone) and one cell for each of the other 1,372, plus 482 new gates, make 43,556, with 1% for synthesis's choices
   * - Placed cells
     - at most 56,500
     - Synthesized cells, plus 3,550 taps at release 1.1's density on the smaller core, release 1.1's 5,860 tree, repair and hold buffers, 560 lockup latches and two buffers under each of some 100 gates with over 20 flip-flops, make 53,726, with 5% for repair
   * - SLVT share of the cells
     - at most 28% (requirements)
     - Release 1.1 has 2.2% (1,607 cells) on critical paths and the tree. The removed cells are not on critical paths, so the share grows by the ratio of the cell counts, to about 3%.
   * - ``die_area_um2``
     - at most 22,749 um2
     - The outline above

Release 3.0: 1.2 GHz speed grade
--------------------------------

Release 3.0 runs ``clk_core`` at 833 ps at SS (1.2 GHz) on release 2.0's outline, bumps, ports and pin order, as a drop-in for release 2.0. The function, ``PROBE_PIPELINES``, the workload figures, the two fixed latencies (the set update loop in one cycle, a result within 9 cycles of its beat) and every port's cycle-by-cycle behaviour stay as they are. ``hclk`` stays at 2 ns and scan shift at 10 ns. The uncertainty, OCV, corners and modes are those of the *Timing* section, and the port budgets stay in picoseconds (380 ps north, 425 ps south, 470 ps east and 1.0 ns on AHB-Lite), so the block keeps 453, 408 and 363 ps of each cycle on the three stream edges. The layout is built again from synthesis.

Measured at 833 ps
~~~~~~~~~~~~~~~~~~

Release 2.0's final layout, built at its commit, was timed with its own constraints where only the period and the bounds derived from it were changed to 833 ps, with the flow's extraction, at SS and FF in both modes (``make period-probe``, run ``r21_period_probe``). Setup at SS fails by 59.2 ps at 169 endpoints. Hold passes at every scene (30.5 ps at SS, 9.4 ps at FF), and shift passes. Each endpoint is given the class of its worst path, and each class's worst path is described by its logic levels after the startpoint and the cell and wire delay along it:

.. list-table:: Release 2.0 at 833 ps, setup at SS (run ``r21_period_probe``)
   :header-rows: 1

   * - Class
     - Failing endpoints
     - Worst slack
     - Levels
     - Cell delay
     - Wire delay
   * - Input ports
     - 164
     - -59.2 ps
     - 12
     - 394.8 ps
     - 5.0 ps
   * - Output ports
     - 0
     - +41.8 ps
     - 5
     - 224.9 ps
     - 32.7 ps
   * - Clock gate enables
     - 0
     - +52.6 ps
     - 13
     - 473.0 ps
     - 20.5 ps
   * - Register file read paths
     - 0
     - +540.7 ps
     - 0
     - 0.0 ps
     - 52.6 ps
   * - Register file write paths
     - 0
     - +18.8 ps
     - 11
     - 491.9 ps
     - 44.8 ps
   * - Set update loop
     - 3
     - -16.5 ps
     - 12
     - 515.7 ps
     - 18.9 ps
   * - Hash lanes
     - 0
     - +6.5 ps
     - 11
     - 664.1 ps
     - 6.0 ps
   * - Stager lanes
     - 0
     - +32.1 ps
     - 22
     - 606.1 ps
     - 13.8 ps
   * - Pass controller
     - 0
     - +0.6 ps
     - 24
     - 729.3 ps
     - 5.7 ps
   * - Bridge and registers
     - 1
     - -14.1 ps
     - 25
     - 692.3 ps
     - 3.9 ps
   * - Input unit
     - 1
     - -31.9 ps
     - 16
     - 715.4 ps
     - 6.0 ps

The dispatcher (+37.6 ps), the probe pipelines' other registers (+55.1 ps), the spill arbiter (+98.5 ps) and the result packer (+142.8 ps) pass. Of the input port endpoints, 92 start at ``spill_tready`` (the spill output slice, its skid gate and its events) and 62 at ``in_tvalid`` (the input skid register), with 10 more from ``in_tuser`` and ``in_tkeep`` into the same registers. Their paths carry almost no wire: the 395 ps of cells are the port's fan-out tree onto the enable multiplexers of about 250 flip-flops each, behind the AND of the valid and the registered ready. The input unit's endpoint is the ``in_tready`` flip-flop (the admission count), the bridge's is the ``KEYS_IN`` counter's top bit behind its 32-bit add, and the set update loop's are three bank write enables behind the key compares and the way select of pipeline 1.

Power scales with frequency except for the register files, which the limits count at a fixed 4 mW each. Release 2.0's partition pass is 70.52 mW, of which 48.0 mW are the register files, so release 3.0 is predicted at 48.0 + 22.52 x 943/833 = 73.5 mW in the partition pass, 48.0 + 13.91 x 943/833 = 63.7 mW in the set pass, and 5.46 x 943/833 = 6.2 mW of clock network. Leakage was 0.16 mW at TT in release 1.1. The SLVT cells that repair adds below leak several times as much as LVT cells, about 0.1 mW for 1,000 of them, which the goals allow for.

Plan
~~~~

Each class that fails is mended at its cause:

- **Port fan-out (RTL).** The input skid register and the spill output slice are clocked through a ``sie_clock_gate`` of their own, whose enable is the register's present load condition: the accepted beat (``in_tvalid`` with the registered ready) and the slice's load (``spill_tready`` or an empty slice). A register behind such a gate holds the same value at every edge as the enable register it replaces, so every port keeps its cycle behaviour and no port is registered once more. Each port then reaches one gate enable and a few flags in place of some 250 multiplexer selects. The gate sits within 10 um of its flip-flops, at the pins' end of the front end and of the spill arbiter, so the paths keep their short wire.
- **The admission count, the counter and the set update loop.** These paths have no cycle to give: the ``in_tready`` flip-flop is registered at the port, the set update loop must close in one cycle and a result must leave within 9 cycles of its beat. Timing repair takes them, on the paths that fail after placement, after the tree and at global routing, by sizing and by SLVT cells. Design repair takes LVT cells only, so that no cell goes to SLVT by type. Release 2.0 has 5.2% SLVT, and the extra repair is expected to raise the share to 6 to 9%, which ``make check-cells`` holds under 28%. The leakage of some 1,000 more SLVT cells is about 0.1 mW at TT, inside the power goal below.
- **Floorplan and placement.** The outline, the macros' rows, the regions' rule and the pin order stay as release 2.0 has them. The regions follow the netlist's register area, so the smaller netlist moves the boundary between the control region and the front end by 0.1 um (31.7 and 156.1 um against 31.8 and 156.0 um). The stream pins are placed in proportion to the front end's width, so 204 of the north and south pins lie one M5 track (48 nm) off release 2.0's places, in the same order. A floorplan with every pin at release 2.0's exact place was laid out and its routed skew read 31.3 ps (run ``r22_layout``), so it was not kept. The port paths of concern run from the north pins to the input skid gate and from the south pins to the spill arbiter's gates, both within their units' regions. The register files keep their left-edge pins against the probe and stager logic.
- **Clock tree.** Release 2.0's routed skew met the 30 ps limit by 0.4 ps because the router took 43% of the clock wire on M2 to M4 (20 to 46 ohm/um) while the leaf nets went to register clock pins, which OpenROAD's clock layer range does not reach. Every clock net, leaves included, is now routed on M5 to M7, where the tree is estimated. The layout scripts name the layers, and the router's own net setting in the tool bindings applies them to the leaf nets. The leaf clusters are held to 24 sinks within 30 um, since the leaf nets are the part that the estimate prices least well, and each is driven by a BUFx6f, which is enough for such a cluster. The builder's smallest tree cell, BUFx12, drew 0.77 mW more in the clock network (run ``r22_layout``). The clock report bounds the routed skew at 3 ps under the 30 ps limit and at 5 ps over the tree stage's estimate. It also records the slew at every pin of the clock networks in each scene of both modes, and its slew bound is sign-off's limit at TT for the register clock pins of this kit, applied to every pin of the tree (the figures are under Clock tree, after Clocks and resets). The constraints set no clock slew limit of their own, and sign-off's electrical check holds every pin to the Liberty limits at each corner.
- **Register file lead.** The lead costs the flop-to-bank paths its own amount at SS. At 833 ps release 2.0's flop-to-bank write paths keep 18.8 ps at a lead of 76.9 ps, so a lead above about 95 ps fails them unless repair takes the difference. The bound at FF stays at 40 ps for the macros' 50 ps input hold, which needs about 70 ps at SS, since the lead at SS is 1.6 to 1.7 times that at FF. The tree stage's taps lie about 30 ps apart, so a window of 30 ps at SS is the least that always holds one, and the bound at SS is lowered from 115 to 105 ps. Repair then takes up to 10 ps on the flop-to-bank paths of a layout that reaches the bound. The taps are aimed at 90 ps, as before.

Period-derived figures
~~~~~~~~~~~~~~~~~~~~~~

Every figure that release 2.0 derived from the period is derived again at 833 ps:

.. list-table::
   :header-rows: 1

   * - Figure
     - At 943 ps
     - At 833 ps
   * - Bound on the holding registers' crossings and on ``rst_core_n`` to its synchronizer
     - 943 ps
     - 833 ps
   * - Back-to-back rule, d1 + d2 under 4 ns less three ``clk_core`` periods
     - 1.17 ns
     - 1.50 ns; the 500 ps bounds are kept, 0.50 ns inside the rule
   * - Scan ports' delay outside the block in ``func``
     - 190 ps (a fifth of the period)
     - 190 ps, since the chip's scan wiring does not shrink with the period; the block keeps 643 ps
   * - Register file lead at SS
     - at most 115 ps
     - at most 105 ps
   * - ``BUSY`` margin
     - two edges
     - two edges; the testbench's 0.2 ns guard about a clear's perform edge leaves 0.43 ns between guards
   * - Clock ratio ``clk_core`` to ``hclk``
     - 2.1 to 1
     - 2.4 to 1, inside the AHB reset rule (periods up to 2.4 ns) and inside the ratios up to 8 to 1 of the holding-register proof, which covers this ratio only by its neighbours
   * - Static drop
     - 3% at 1.25 times the measured peak, 2.4% at the measured power
     - the same rule on release 3.0's measured peak, checked in both windows

The bridge testbench runs at 0.833, 0.943, 2.9 and 10 ns. The locked testbench runs its twelve runs at 0.833 ns, the signed-off period, and its eleven runs other than ``workload`` again at 0.943 ns as an extra bench of the same top, since a 1.2 GHz part also serves the 1.06 GHz bin. The workload run stays at the signed-off period, which the power check reads.

Goals
~~~~~

The goals follow from release 2.0's measured split and counts:

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal
     - Derivation
   * - ``period_clk_core_ns``
     - at most 0.833
     - The speed grade
   * - Clock network power, partition pass
     - at most 7.0 mW
     - 6.2 mW scaled, with 0.8 mW for the two new gates' branches, the smaller leaf clusters and the leaf wire on M5 to M7, whose vias and stubs add capacitance
   * - Power over the partition pass
     - at most 75.0 mW
     - 73.5 mW scaled from release 2.0, with the clock network's 0.8 mW, 0.1 mW of SLVT leakage and 0.6 mW for upsizing
   * - Power over the set pass
     - at most 65.0 mW
     - 63.7 mW scaled, with 0.6 mW of clock network (the stager lanes' gates stay shut in the set pass), 0.1 mW of SLVT leakage and 0.6 mW for upsizing
   * - Synthesized cells
     - at most 44,000
     - Release 2.0's 43,403, less some 500 enable multiplexers, with room for the faster synthesis
   * - Placed cells
     - at most 56,500
     - Release 2.0's 53,657 with room for the extra repair
   * - SLVT share of the cells
     - at most 28% (requirements)
     - 6 to 9% expected
   * - ``die_area_um2``
     - at most 22,749 um2
     - Release 2.0's outline

Function equivalence
~~~~~~~~~~~~~~~~~~~~

``make equiv-release RELEASE=2.0`` compares the RTL with release 2.0's RTL as its commit builds it, and ``make equiv-release RELEASE=1.1 CANDIDATE=2.0`` release 2.0's with release 1.1's (release 1.0's RTL with the ``CTRL.CLEAR`` patch). Both scan controls are held low, each clock gate stands for the enable of its flip-flops, both resets are free inputs in every cycle and the two clocks run independently. The equivalence checker runs first, and where it gives no answer a register-matched proof with Yosys and ABC decides: every register of one side pairs with one of the other by name on the same clock, and the next state of every register, every macro input pin and every output is proved equal. The check fails on a difference, on a register without a partner and on no answer, and ``make equiv-release-planted`` shows it failing on a planted one-bit change. All 16,003 register bits of release 1.1 pair one to one with release 2.0's, 10,236 of them behind a new gate, and release 3.0 pairs the same way with release 2.0, with 514 bits behind its two new gates. The comparison covers neither shift nor capture, where the gates take ``scan_en`` on their test pin, nor the gates' timing, which timing sign-off checks.

Release 3.1: base layers for metal-only changes
-----------------------------------------------

Release 3.1 is release 3.0 with spare cells in the base layers, every pin at release 2.0's exact place and a clock tree that is balanced again after the tree builder and after routing. The RTL, the function, the period and every bound derived from it, the outline, the bump map, the grid and the goals of release 3.0 stay. Its routed database is the base from which the metal-only stage of a later release starts.

Spare cells
~~~~~~~~~~~

The spares serve a change of a few tens of gates and a few flip-flops within one unit: a status bit, a changed decode or compare, a saturating counter of a few bits, an inverted or extra condition, or a register's reset value. A change as wide as release 1.1's (96 AND2 cells across the counters) is beyond a metal-only change and goes to an all-layer release.

The mix follows the control logic of the pass controller, the bridge and registers, the dispatcher, the spill arbiter and the result packer, counted by ``scripts/spare_mix.py`` in the fan-in cones of their 4,049 registers and 90 clock gates on release 3.0's final netlist. Of their 9,204 cells, 47% are AND-OR and OR-AND cells (mostly OA332, AO32 and AO332), 21% inverters, 10% buffers, 10% AND and 3.5% OR cells, 8% NAND, NOR, AOI and OAI cells together, and 0.2% XOR and XNOR cells. 69% are x1 and 24% x2. The kit has no multiplexer cell, and AO22 serves as one with an inverter. Registers are SDFHx1 (98.5%) and every gate is an ICGx1. A spare drives a new wire of 20 to 40 um, over which an x1 cell loses about 20 to 35 ps against its pin load alone at SS, so each island takes the x2 form where the kit has one:

.. list-table:: One island
   :header-rows: 1

   * - Function
     - Cell
     - Count
   * - Inverter, buffer
     - INVx2, BUFx4
     - 4, 2
   * - AND, OR
     - AND2x2, OR2x2
     - 2, 1
   * - NAND, NOR
     - NAND2x2, NOR2x2
     - 2, 2
   * - AOI, OAI
     - AOI21x1, OAI21x1
     - 1, 1
   * - AND-OR, OR-AND, multiplexer
     - AO21x2, OA21x2, AO32x2, OA211x2, AO22x2
     - 1, 1, 1, 1, 2
   * - XOR, XNOR
     - XOR2x2, XNOR2x2
     - 1, 1
   * - Scan flip-flop, clock gate
     - SDFHx1, ICGx1
     - 3, 1
   * - Tie cells
     - TIELOx1, TIEHIx1
     - 1, 1

An island is 14.9 um of row (4.02 um2) in two rows. The mix departs from the counts on purpose: the large AND-OR cells that synthesis packs (OA332, AO332) rarely fit a small change, so the island takes the two- and three-input forms of each class and more NAND, NOR and XOR cells than the netlist holds, for decodes, compares and count bits. The 10% of buffers in the count are mostly repair buffers. Three flip-flops with two AO22 cells give a load enable to two of them. The reset synchronizers' DFFASRHQN flip-flops are not spared, since a change there is not a metal-only change.

The pitch of each unit's islands comes from the slack of its own endpoints at SS in release 3.0's layout (``flow/unit_slack.tcl``). A listed change adds one logic level, 31 to 36 ps at SS on the counters' paths of layout k, of which the worst, 36 ps, is taken, and the wire from the unit's farthest flip-flop to the nearest island and back, about 1.5 ps per um of that distance with the island's x2 cells, with 15% more for detours, since a metal-only change cannot move cells out of a wire's way. The 5th-percentile slack is taken, since the tightest 5% are the 32-bit counters' adds in the pass controller and the bridge, which no pitch can serve (below). The farthest flip-flop may then lie (slack - 36 ps) / 1.725 ps per um away. An island grid of x pitch p and r rows over the core's 63.2 um has its farthest point p/2 + 31.6/r away.

.. list-table:: Pitch by unit
   :header-rows: 1

   * - Unit
     - Worst and 5th-percentile slack
     - Farthest flip-flop
     - Islands
   * - Pass controller
     - +10.9 and +67.4 ps
     - 18.2 um
     - 4 rows, columns at 12.8 um (west region, x 2 to 66 um): 14.3 um
   * - Bridge and registers
     - +8.3 and +98.1 ps
     - 36.0 um
     - shares the pass controller's
   * - Spill arbiter
     - +32.0 and +86.2 ps
     - 29.1 um
     - 2 rows, columns at 24.8 um (front end, x 66 to 190 um): 28.2 um
   * - Dispatcher
     - +53.4 and +69.6 ps
     - 19.5 um
     - 4 rows, columns at 12.7 um (x 190 to 228 um): 14.3 um
   * - Probe pipelines
     - +12.8 and +143.2 ps
     - 62.1 um
     - 3 rows, one column (x 228 to 316 um): 54.5 um
   * - Result packer
     - +204.4 and +297.7 ps
     - 151.7 um
     - 2 rows, one column (x 316 to 335 um)

No pitch serves a change on the 32-bit adds of the statistics counters (``KEYS_IN``, +8.3 ps) or of the pass counter (+10.9 ps), such as a saturating counter of that width: one level takes three times their slack. A saturating counter of a few bits or a compare needs two to three levels, which the pass controller and the dispatcher can take only on endpoints with 36 ps more than their 5th percentile. The units and changes below are not planned for, and go to an all-layer release:

.. list-table::
   :header-rows: 1

   * - Unit or change
     - Reason
   * - Input unit
     - 5th percentile +65.7 ps over a 47 um band along the north edge, with the admission flip-flop at +15.4 ps; a change must lie within 17 um of a front-end island
   * - Stager lanes
     - 5th percentile +51.0 ps, so a change must lie within 9 um of an island
   * - The set update loop and the register file pins
     - One cycle with +12.8 ps, and the register files' pin channels hold no island
   * - A new port or a moved pin
     - The pins are frozen at release 2.0's places
   * - The ``hclk`` logic of the bridge
     - The spare flip-flops are on ``clk_core``; a ``clk_core`` spare there would make an unsynchronized crossing

``scripts/spare_islands.py`` places the islands on the floorplan at these pitches and moves each one that falls within 4 um of a register file's box (its 2.16 um keep-out and the channels that its pins face), within 3 um of the core's edge or on another island to the nearest free point within a pitch, or drops it. It gives 41 islands (``flow/spare_islands.csv``, generated and committed): 20 in the west region, ten in the front end, seven by the dispatcher, three in the probe region and one by the result packer, 1,189 cells and 165.0 um2, 0.78% of the core's 21,020 um2. The cells' share of the core is 52.6% for the synthesized netlist with the macros and 53.4% with the spares. The floorplan check measures, on the placed design, the distance from each unit's flip-flops to the nearest island and fails above the figures of the table. Flip-flops that placement puts in a register file's pin channel, where no island may stand, are reported apart.

Spare insertion
~~~~~~~~~~~~~~~

The placement stage inserts the islands after global placement and after the clock gates have moved to their flip-flops, so that no spare is in a chain. Each island's inputs are tied to its own tie cells, outputs are left open, gates and tie cells are ``dont_touch`` and so are their tie nets, and the flip-flops are left free for the tree builder, which stops on a ``dont_touch`` flip-flop, and are made ``dont_touch`` once the tree is built. After legalizing, every spare is fixed where it stands and listed with its cell, function, island, place, orientation and tie cell in ``spares.csv``, which the hand-off carries as ``sie_spares.csv``. ``make check-spares`` compares the final layout's spares, cell, place, orientation and ties included, with that list and fails on any difference, and a sign-off fault removes one spare to show it failing. The chain check, the placed-design check and the unconstrained-endpoint check know the spares by that list alone, and still fail on any other scan flop outside a chain, any other gate that clocks nothing and any other untimed endpoint. The scan shift simulation states how many spare flip-flops are left out of the chains.

A metal-only change adds no cell, so a spare flip-flop must already be clocked. The spare flip-flops are sinks of the ``clk_core`` tree from the start, with D, SI and SE tied low, so the skew figures of the release include them and a change that uses one moves no clock pin. The spare clock gate has its pins tied. A change that gates spare flip-flops through it moves their clock pins to its output, one gate delay (about 25 ps at SS) after the island's leaf, and must take the gate's clock from the parent net of that leaf, one tree level earlier, which the spare map's island places and the routed tree's arrivals give.

The placed-cell goal counts the spares apart: release 3.0's 56,500 for the design's own cells (54,305 placed in release 3.0) and 1,189 for the spares and their ties, so sign-off's ``placed_cells`` must stay at or under 57,689, and ``make check-spares`` holds the spares to exactly the islands and the mix of the tables.

Trial change
~~~~~~~~~~~~

``make spare-trial`` makes one metal-only change on the routed database as a later release would, and is not part of the release. At the island whose spare flip-flops arrive latest, the spare clock gate takes its clock from the net above the island's leaf and its enable from a second spare flip-flop, one spare flip-flop moves to the gate's output, and a spare NAND2 feeds it from its own output and the high tie (an enable tied high passes no edge in the timer). The cells used lose their ``dont_touch``, only the touched nets are routed again, and ``scripts/check_base.py`` then holds every component, pin and special net to the base layout, failing on any difference. The clock report on the result must pass with the same bounds, which shows the skew with a spare gate and flip-flop connected at the island with the latest leaf.

Pins
~~~~

``flow/pin_places.csv``, generated by ``scripts/pin_places.py`` from release 2.0's final DEF and committed, gives every signal pin's edge, order, layer, centre and shape in database units. The floorplan places each pin there, checks that it landed exactly, and fails on a port missing from the table. A layout of release 3.1 therefore needs no build of release 2.0, and sign-off's ``[frozen]`` keeps ``ports``, ``pins``, ``pin_order`` and ``outline`` against release 2.0's final DEF.

Clock tree
~~~~~~~~~~

Three layouts change one input at a time against layout k of run ``r22_layout`` (the release 3.0 layout), from synthesis, with release 3.0's flow (run ``r24_tree``):

.. list-table::
   :header-rows: 1

   * - Layout
     - Tree stage, SS and FF
     - Routed, SS and FF
   * - k (release 3.0)
     - 22.2 and 16.6 ps
     - 25.2 and 19.4 ps
   * - k with the exact pins only
     - 20.4 and 15.3 ps
     - 26.5 and 19.9 ps
   * - k with the scan ports' outside delay at 190 ps only
     - 23.5 and 17.9 ps
     - 28.0 and 20.9 ps

``flow/clock_paths.tcl`` and ``scripts/clock_paths.py`` trace every flip-flop to its leaf cluster, gated group and chain of tree cells. In all three layouts about 85% of the flip-flops sit behind one clock gate with 11 trunk and subtree buffers on the way (10 with the exact pins, whose tree is one level shallower and 30 ps earlier), and the ends of the spread are gated groups, not single leaves. The latest are the largest groups, whose subtree below the gate is three to four buffers deep (a stager lane's 288 flip-flops, a probe pipeline's 457 and the pass controller's 32-bit counters behind their own gates), and the earliest are the 89-flip-flop entry groups and the 7-flip-flop slot groups of the stager lanes, one or two buffers below the gate. The builder hangs each gate on a trunk net whose level makes up for the depth below it, but a level is 23 to 30 ps at SS, so a group lands up to about half a level early or late, and which groups do moves with any change of the netlist or the pins. Routing then adds 7 to 20 ps to each flip-flop's arrival (11 ps on average, standard deviation 2 ps), most on the long trunk nets and below the large gates, which the estimate prices low, so the routed spread is 3 to 6 ps above the estimate. Double spacing on every clock net did not narrow that (26.0 and 25.1 ps routed against 24.5 and 18.5 ps without it), so coupling to neighbouring wires is not its cause.

The fix acts on the groups, in two scripted steps, within the clock network's goal:

- **After the tree** (``flow/clock_balance.tcl``, in the tree stage), each gated group and ungated leaf cluster that lies more than 6 ps from the flip-flops' median at SS or FF tries, one at a time, another trunk net within 40 um, a size step of its gate, of the buffers that the gate drives or of its leaves, and keeps the one that lowers the skew at SS and FF most. On layout k's placement this took the tree stage from 19.6 and 16.8 ps to 16.0 and 14.5 ps before the register file branches.
- **After routing** (in the final stage), the same groups are balanced again on the extracted wires by threshold voltage alone: a late group's gate and buffers take SLVT, an early group's LVT, which keeps every footprint and every wire, so no net is routed again. On a routed layout with the exact pins and the spares whose tree read 33.5 and 27.2 ps, 179 cells took 29.8 and 25.6 ps.

The clock report then holds the routed skew to its bound, as before. On the release inputs the tree stage read 22.0 and 20.7 ps before the first step and 17.3 and 17.6 ps after it, and the routed tree 22.6 and 21.0 ps before the second step and 19.9 and 19.3 ps after it, with 177 cells changed (run ``r25_release``). The second step has no knob for a late group whose cells are all SLVT already, which stopped it at 29.8 ps on one layout of run ``r24_tree``.

Goals
~~~~~

Release 3.0's goals stay: period at most 0.833 ns, partition power at most 75.0 mW, set pass at most 65.0 mW, clock network at most 7.0 mW, synthesized cells at most 44,000 and die area at most 22,749 um2. The placed-cell goal is 57,689, as derived above. The spares add leakage, about 0.04 mW at TT for 1,189 cells, and their 123 flip-flops about 0.2 mW of clock power (1.25 fJ a cycle each at 833 ps), inside the clock network's goal, which release 3.0 met by 0.26 mW.

Release 3.2: job list end as a metal-only change
------------------------------------------------

Release 3.2 adds ``STATUS.DONE`` and the ``ID`` value 0x53494502 (interface document, Registers and Job list end) on release 3.1's base layers, which are at tape-out. Every cell of release 3.1 keeps its place, master and threshold voltage, so the change is made with the spares and the wiring alone, and the masks that change are those of the metal and via layers that the wiring uses. Timing repair and the routed clock balance do not run on the change. Release 3.1's RTL, scripts and database stay in place, so make still builds release 3.1's final layout exactly. The change to the RTL, the model and the benches is a set of patches in ``eco/done/``, which make applies to a copy, and the ECO stage starts from release 3.1's routed database.

Function
~~~~~~~~

``DONE`` is held as a register ``list_started`` in the registers unit, set by a ``START`` that is taken and cleared by a core reset, with ``DONE = list_started & ~BUSY``. The register's next state is ``~core_reset & (start | list_started)``, where ``start`` is the registers unit's one-cycle pulse after a taken ``START``'s perform edge, itself cleared by a core reset. The controller's ``BUSY`` rises at the edge after that perform edge and falls at the edge at which the job list ends, so ``DONE`` sets at that edge and clears at the edge after the next taken ``START``, as the interface document states. The form needs one flip-flop and no signal from the pass controller beyond ``busy``, which the registers unit already reads for ``STATUS.BUSY``. A register that is set at the end and cleared by ``START`` would read the same, but needs the controller's end condition as a new net and one more flip-flop or gate.

Mapping
~~~~~~~

The patched RTL is synthesized, and ``scripts/eco_patch.py`` compares the next state of every register of both synthesized netlists in a simulation of 2,048 cycles from equal register and port values, once with random values and the access address mostly zero and once with the access address taking all of its 1,024 values in turn. It finds one added register, ``u_registers.list_started``, three altered ones, the read-data bits 0 to 2 of the access pipeline (``local_read_data[0]`` to ``[2]``), and nothing removed. ``eco/done/patch.toml`` gives the gates that the change adds, by spare function, and the nets that they tap, each by its function of register outputs or of a register's present next state. The script finds every net of release 3.1's final netlist with that function under both stimuli, simulates that netlist with the patch, and fails unless the four registers then take the changed netlist's next states. The final proof is sign-off's equivalence of the final netlist with the patched RTL, which pairs the spare flip-flop with ``list_started`` by function.

.. list-table:: Taps (address bits *a* of the access address register, all ten)
   :header-rows: 1

   * - Tap
     - Function
     - Nets in release 3.1
   * - ``start_n``
     - the start register's output, inverted
     - 1
   * - ``reset``
     - core reset, active high, as the registers' synchronous resets see it
     - 25
   * - ``busy``
     - the pass controller's state other than idle, which ``STATUS.BUSY`` reads
     - 2
   * - ``local_word``, ``local_word_n``
     - *a*\ [9:4] all zero and not (*a*\ [3] and *a*\ [2]), and its inverse
     - 1, 2
   * - ``low_nonzero``
     - any of *a*\ [3:0]
     - 1
   * - ``bit_1_and_not_3_n``
     - not (*a*\ [1] and not *a*\ [3])
     - 1
   * - ``bit_0_or_2``
     - *a*\ [0] or *a*\ [2]
     - 2
   * - ``read_0_n``, ``read_1``, ``read_2``
     - the present next state of read-data bit 0 (inverted), 1 and 2
     - 1 each

.. list-table:: Patch
   :header-rows: 1

   * - Gate
     - Function
     - Inputs
     - Drives
   * - ``started_next``
     - AOI21
     - ``start_n`` and ``list_started_n``, ``reset``
     - ``list_started`` (a spare SDFHx1, output ``list_started_n``)
   * - ``done``
     - NOR2
     - ``list_started_n``, ``busy``
     -
   * - ``status_word``
     - NOR2
     - ``bit_1_and_not_3_n``, ``bit_0_or_2``
     -
   * - ``read_2_next``
     - AO32
     - ``local_word``, ``status_word``, ``done``; ``read_2`` and the high tie
     - ``local_read_data[2]``
   * - ``word_id``
     - NOR2
     - ``low_nonzero``, ``local_word_n``
     -
   * - ``read_0_next``, ``read_1_next``
     - NOR2, OR2
     - ``read_0_n`` and ``word_id``; ``read_1`` and ``word_id``
     - ``local_read_data[0]``, ``local_read_data[1]``

``status_word`` with ``local_word`` is the STATUS word (*a* = 2) and ``word_id`` the ID word (*a* = 0), over all ten bits. Bit 2 of every other word and bits 0 and 1 of every word but ID keep release 3.1's next state. ``ID`` needs no new decode, since ``word_id`` is the conjunction of two existing ones. The change takes seven gates and one flip-flop: one AOI21, one OR2, four NOR2, one AO32 and one SDFHx1.

The ECO stage (``flow/eco_done.tcl``) maps the cells from the registers back to the taps, each on the free spare of its function nearest the mean of its mapped loads and its taps' drivers, and takes each tap from its net whose driver is nearest the spare. The mapping table (``9_done_map.csv``) gives the function, spare instance, island, distance to the loads and the span of each output net's pins:

.. list-table:: Mapping
   :header-rows: 1

   * - Cell
     - Spare (island)
     - Reach to loads
     - Output net
   * - ``read_2_next``
     - ``spare_11_19`` (11)
     - 10.0 um
     - 10.1 um
   * - ``done``
     - ``spare_11_11`` (11)
     - 4.3 um
     - 4.3 um
   * - ``status_word``
     - ``spare_11_12`` (11)
     - 4.9 um
     - 4.9 um
   * - ``read_0_next``
     - ``spare_15_12`` (15)
     - 19.2 um
     - 19.2 um
   * - ``read_1_next``
     - ``spare_11_8`` (11)
     - 5.8 um
     - 5.7 um
   * - ``word_id``
     - ``spare_15_11`` (15)
     - 7.1 um
     - 15.3 um
   * - ``list_started``
     - ``spare_11_24`` (11)
     - 0.6 um
     - 1.9 um
   * - ``started_next``
     - ``spare_11_13`` (11)
     - 1.9 um
     - 2.2 um

Islands 11 and 15 lie 3 to 20 um from the read-data flip-flops, within the registers unit's reach of 36.0 um (Release 3.1, Spare cells). Island 11 holds two NOR2 cells, so ``read_0_next`` and ``word_id`` go to island 15. By the rules of that section, a level costs 36 ps at SS and a wire 1.725 ps per um of the detour to the island and back. Against the endpoints' slack at SS in release 3.1's layout, in the flow's extraction:

.. list-table:: Timing estimate at SS
   :header-rows: 1

   * - Endpoint
     - Levels added
     - Detour
     - Estimate
     - Slack in release 3.1
   * - ``local_read_data[0]``
     - 0 (NOR2 for the inverter), 2 on the ``ID`` decode
     - 38 um
     - 66 ps, 138 ps
     - +284.6 ps
   * - ``local_read_data[1]``
     - 1, 2 on the ``ID`` decode
     - 12 um
     - 57 ps, 93 ps
     - +294.2 ps
   * - ``local_read_data[2]``
     - 1, 3 from ``busy``
     - 20 um
     - 71 ps, 143 ps
     - +280.4 ps
   * - ``list_started``
     - 1 from the start flip-flop
     - 4 um
     - 43 ps
     - a new path of one cycle

Every estimate leaves more than 130 ps. A tapped net also carries its new branch to its other loads: the branch is at most 20 um, about 35 ps at SS on the tapped net's own paths by the same rule, and the least slack through a tapped net in release 3.1 is +93.5 ps (``bit_1_and_not_3_n``), so the ECO stage reports the slack through every touched net on both layouts, and sign-off's timing holds every endpoint.

Hold on the new paths is predicted from release 3.1's clock arrivals. The start flip-flop and ``spare_11_24`` arrive at 207.4 and 207.5 ps at FF (320.6 and 320.8 ps at SS), and the core reset's flip-flop at 209.5 ps, so the new path of one AOI21 sees 0.1 ps of skew against it, and the read-data paths keep release 3.1's launch and capture. Where a hold miss appears, a spare buffer or an inverter pair goes in as delay on the data path, since no cell may be added, and the net count and goal below grow by the nets that it adds.

Clock and scan
~~~~~~~~~~~~~~

The used flip-flop is a sink of the ``clk_core`` tree as built: its clock pin stays on its leaf net, and no clock net is touched, so the tree's skew and every clock arrival stay release 3.1's. It stays off the chains, since stitching it in would change a published chain's length and ``scan_out`` polarity, and its neighbours in island 11 lie on another gate branch, where a chain would need a lockup latch that no island holds. ``spares_used.csv`` lists the used spares. It serves the chain check of the floorplan targets, the scan record and the spare check: each names the used flip-flop as a functional register off the chains and still fails on any other flip-flop off the chains, and the spare check holds every other spare to the as-inserted list.

Release 3.2 therefore departs from full scan by one flip-flop. In capture ``list_started`` is loaded from its functional next state at every capture edge, and no chain loads or observes it, so ATPG must take its output as unknown. It reaches the chains only through ``local_read_data[2]``, whose capture is then unknown when the STATUS word is decoded with ``BUSY`` clear, and through its own next state. The ID and STATUS changes alter what the read-data flip-flops capture, so release 3.1's test patterns do not serve release 3.2: ATPG is run again on the release 3.2 netlist, on release 3.1's chains.

Routing
~~~~~~~

The touched nets are those whose connections change: the eleven tapped nets, which gain a load (two of them, the present next states of read-data bits 1 and 2, also lose their flip-flop), the old next-state net of bit 0, which loses its flip-flop, the tie nets of the two islands (island 11's high tie gains the AO32's input, and both low ties lose the used inputs), and eight new nets, one for each spare's output. That is 15 existing nets and 8 new ones, 23 in all, which is the goal ``nets_rerouted``. A net that loses a pin loses its wires, which would otherwise still reach the pin. A tapped net keeps release 3.1's wires, and the router adds the branch to its new pin: routed again whole, the read mux's ``bit_0_or_2`` net grew from 89 to 108 um. The ECO stage writes the edited DEF. In a scratch database read from that DEF (``flow/eco_done_route.tcl``), every other net, clock nets included, becomes a special net whose shapes stand as special wires, since the router reroutes neighbouring regular nets even where their wires are fixed (trial change of release 3.1, where the mask comparison found a bystander net with new M2 and M3 wires). The 23 nets are routed there on M2 to M7 alone, and ``scripts/eco_splice.py`` copies their statements into the edited DEF, which leaves every other net's statement as release 3.1 wrote it. ``scripts/check_base.py`` then holds every component, pin and special net to release 3.1's DEF.

Masks
~~~~~

Every connection to a cell pin adds a V1 via on the pin's M1, so the masks that a fab may have to recut are V1 to V6 and M2 to M7. ``scripts/check_masks.py`` compares release 3.2's GDS with release 3.1's for every layer and datatype present in either, each merged before the comparison, and allows only those twelve to differ. Every other layer must be unchanged: the well, fin and active, the implant and threshold-voltage layers, gate, dummy gate and gate cut, the local interconnect and V0, M1, V7, M8, V8, M9 and V9, and the pin, label and boundary layers. M1 is recut only if a via's M1 enclosure reaches past the pin shape. The comparison then fails, and the route is made again with the via moved, since an M1 recut would change a layer that the cells' own shapes share. It lists the recut masks, which the integration notes repeat. Two sign-off faults show it failing, one with one cell's threshold voltage swapped and one with a box added on M1, each in a copy of the GDS. Sign-off's ``[frozen]`` keeps ``ports``, ``pins``, ``pin_order``, ``outline``, ``clock_tree`` and ``base_layers`` against release 3.1's final DEF and holds V7, M8, V8 and M9. Since sign-off books a via on every layer from its bottom to its top, V1 and M1 are judged by the mask comparison.

Goals
~~~~~

Release 3.1's limits and goals stay, and the change adds: ``cells_added``, ``cells_removed``, ``cells_moved`` and ``cells_resized`` each zero, and ``nets_rerouted`` at most 23. Setup, hold and skew are recorded against release 3.1's (+20.4 ps, +8.5 ps, 19.9 and 19.3 ps).

A change that a metal-only release cannot serve goes to an all-layer release. There, the layout is built again from the patched RTL, with the spares, the pins and the tree planned as in release 3.1, and the new register goes on a chain.

Verification of the change
~~~~~~~~~~~~~~~~~~~~~~~~~~

The bench patch adds the run ``done``, and every run of the patched bench checks each ``STATUS`` read against the job lists that it has started and seen end. Every read returns (``BUSY``, ``DONE``) of (0, 0) before the first ``START`` taken after a core reset, and (1, 0) or (0, 1) after it, never (1, 1) and never (0, 0) once a list has started. That holds at every perform edge, including those within 0.2 ns of a ``clk_core`` edge, where the read may be performed one edge earlier or later. Away from such edges the bench predicts the exact value. The run covers the first list after reset, a list whose last pair ends as an unresolved slice, ``START`` while busy with and without ``CLEAR``, ``START`` with ``CLEAR``, ``CLEAR`` during and after a list, a core reset in mid-list and after a list with an access in the first cycle after it, an AHB reset alone in mid-list and after a list, and ``ID``. The model gives ``DONE`` for each job list. The four-state check and the bridge testbench take the new ``ID`` value and ``DONE`` in their patched copies. The bench runs on the patched RTL and on the change's synthesized and final netlists, and mutants and coverage run on the patched RTL, as sign-off runs them.

Test
----

Every flip-flop of the block is on a scan chain but ``list_started`` (Release 3.2), the four asynchronous stages of the two reset synchronizers and the 122 unused spare flip-flops, whose outputs are open. The stuck-at patterns below are generated on release 3.2's final netlist with release 3.1's chains, and handed off with the fault list and the coverage report. The layout does not change for them.

Protocol
~~~~~~~~

The tester owns ``clk_core``, ``hclk``, ``rst_core_n``, ``hresetn``, ``scan_en``, ``scan_mode``, ``scan_in[15:0]`` and ``scan_out[15:0]``. Both resets stay high and ``scan_mode`` stays high through the whole test, so the register files are never written. A vector lasts 10 ns: inputs change at 0 ns, outputs are strobed at 4 ns and a pulsed clock rises at 5 ns and falls at the end of the vector, the waveform that the shift constraints time. The first capture vector lowers ``scan_en`` with both clocks low, so ``scan_en`` has a whole vector to settle at every flip-flop and clock gate before the capture pulse.

.. list-table::
   :header-rows: 1

   * - Procedure
     - ``scan_en``
     - Clocks
     - Vectors
   * - Load and unload
     - 1
     - both pulse in every vector
     - 1,058, the longest chain, for every chain
   * - Capture, ``clk_core`` pattern
     - 0
     - ``clk_core`` pulses once, ``hclk`` stays low
     - 2
   * - Capture, ``hclk`` pattern
     - 0
     - ``hclk`` pulses once, ``clk_core`` stays low
     - 2

Each capture pulses one clock only. No chain passes between the clocks, so a flip-flop that samples a crossing from the other clock samples a value that was loaded and does not move in that capture, and the patterns hold for any order and skew of the two clocks' pulses on the tester. The unload of each pattern overlaps the load of the next.

With ``scan_mode`` high, each reset synchronizer's asynchronous stages are released. Their first stage takes a tied high input and the second takes the first, so both hold 1 after two edges of their clock and keep it. The chain test's two loads give 2,116 edges first, so the stages are known in every capture, and the flops behind them (``timed_1`` and ``timed_2``) are on the chains. The generator takes the stages at the value that its good simulation of the chain test leaves in them, 1, and a fault on their own pins is ATPG untestable (off the chains), never undetectable, although a stage held at 0 through the load would show through ``timed_1``.

The ports
~~~~~~~~~

The patterns must hold for the block inside the chip, whatever its neighbours drive. The functional inputs are therefore unknown in every vector, and the functional outputs are never observed. A fault that only a functional input controls or only a functional output observes is ATPG untestable here, and the chip's interconnect test must cover it (integration notes, Test). A second figure, with the ports controlled and observed, is given below as an estimate.

Unknown sources
~~~~~~~~~~~~~~~

The capture frame starts from the loaded chains and these unknown values:

- the read data of the twelve register files, since scan writes nothing and their contents are never known;
- ``list_started``, which no chain loads, and the unused spare flip-flops;
- every functional input port.

The input and spill skid entries, and the other flip-flops whose clock gate enable depends on an unknown, capture an unknown wherever their enable is unknown. The test generator finds those per pattern, and their expected bits are masked. The faults that each source blocks were counted before any pattern was generated, by a structural pass of the generator (``analysis.txt`` of the test stage). The pass gives each net the known values that it can take under some load of the chains, cell by cell, and treats a cell input as blocked where no value of the cell's other inputs lets it change the output. It adds one cause at a time, in the order of the table, and counts each fault under the first cause that makes it untestable. Being local, it finds a lower bound.

.. list-table::
   :header-rows: 1

   * - Cause
     - Class
     - Collapsed faults
   * - Unused by connectivity (the unused spares and the ties that feed only them)
     - undetectable
     - 7,718
   * - Tied, or blocked by a tie
     - undetectable
     - 995
   * - Protocol constants in capture (``scan_en`` low, ``scan_mode`` and the resets high)
     - ATPG untestable
     - 83
   * - Observed only at functional outputs
     - ATPG untestable
     - 1,134
   * - Controlled only by functional inputs, or blocked by them
     - ATPG untestable
     - 3,607
   * - Blocked by ``list_started``
     - ATPG untestable
     - 25
   * - Register files' write side: address, write data, mask and enables, observed only at their pins
     - ATPG untestable
     - 2,689
   * - Register files' read data and its shadow: the read pins and the logic whose value or path they alone decide, in the stager lanes and the probe pipelines
     - ATPG untestable
     - 12,376
   * - Register files' clock pins and the clock buffers that reach only them
     - ATPG untestable
     - 54
   * - A scan enable stuck low at a flip-flop whose functional input is always unknown, so that shifting shows only unknowns
     - possibly detected
     - 749
   * - A clock gate's clock pin stuck high, which leaves its output at the gate's enable of power-up
     - possibly detected
     - 593
   * - Scan path and clock network, which capture cannot reach and the chain test decides
     - \-
     - 89,607
   * - Left to test generation
     - \-
     - 260,530

Fault model and classes
~~~~~~~~~~~~~~~~~~~~~~~

The faults are single stuck-at 0 and 1 on every pin of every cell of the final netlist, the register files included, and on every port: 482,576 faults. They are collapsed by equivalence to 380,160: a net with one load takes its driver's faults, and a gate input stuck at a value that fixes the output is that output's fault. Every fault is reported with its class, the representative's.

.. list-table::
   :header-rows: 1

   * - Class
     - Meaning
   * - Detected (DT)
     - A known scan-out bit that differs from the expected one, in capture (``capture``) or in the chain test (``chain``, ``chain-held``)
   * - Possibly detected (PD)
     - The expected value is known and the faulty value unknown at every bit where they differ; no credit, and nothing is credited by implication
   * - Undetectable (UD)
     - ``unused`` by connectivity, ``tied``, ``tie-blocked``, or ``redundant``: no test in the capture frame with every input of the frame free and every next state, register file input and output observed
   * - ATPG untestable (AU)
     - Untestable under the protocol by a cause of the table, or by the search in the capture frame (``protocol``), but testable with the frame's inputs free
   * - Not detected (ND)
     - Aborted: neither detected nor proven untestable

The chain test comes first: the flush pattern (0011 repeated) is loaded twice, and the first load is unloaded while the second loads. Its credit comes from the generator's simulation of both loads with the fault in place, from an unknown start. A cell that no clock edge reaches in that simulation keeps its power-up value. Such a fault is simulated again with those cells at 0 and then at 1, and is detected (``chain-held``) only where both runs fail on the same chain. A held cell never loads, so every stage after the last held cell of a chain carries that cell's value alone, and each chain's output depends on one held value: the two runs cover both. A lockup latch whose clock is stuck at its transparent level shifts correctly, and neither shifting nor capture shows it, so it is ATPG untestable. A class, once given, stands in this order: the chain test's (detected or possibly detected), then the structural causes of the table, then the search's.

Test coverage is detected / (all − undetectable), and fault coverage detected / all. Both are reported for the collapsed and the uncollapsed faults, by class and by unit.

Targets
~~~~~~~

The layout is frozen, so the structure sets a ceiling: the ATPG-untestable and possibly detected causes of the table, 21,310 faults, of the 371,447 that are not undetectable before generation. That is a test coverage ceiling of 94.26%. The target is the ceiling less one point, rounded down: test coverage of the collapsed faults at least 93.2%, with not detected at most 0.5% of all collapsed faults. The run compares its ATPG-untestable and possibly detected counts with the table, cause by cause, and explains each difference; the comparison has no pass rule. The not-detected budget of 0.5% (1,900 faults) comes on top of the one point. Redundant faults, which only the search finds, lower the denominator and raise the coverage.

With the ports controlled and observed, the ceiling would be 95.5% (estimate, without the two port rows). An all-layer release could add a register file bypass in test (read data from a scan-loaded register, write side into observe flip-flops), worth about 15,100 faults or 4 points, and an observe flip-flop on ``list_started``. The pattern count and the test time at 10 ns are reported, with no target.

Transition faults are out of this release. The integration notes say what at-speed test would need.

Generation and validation
~~~~~~~~~~~~~~~~~~~~~~~~~

The test generator is the project's own (``atpg/``), with small cases of its own whose classes are worked out by hand (``make test-cases``): a redundant fault, a fault redundant behind a clock gate, faults blocked by an unknown input, a clock-gated flip-flop whose gate enable is detected, faults that only the chain test detects, a clock pin that only the held-cell runs detect, and an unused port. It reads the final netlist with the kit's cell functions, runs the chain test simulation, then random patterns with fault simulation, then a path-oriented decision search (PODEM) for every fault left, with 100 backtracks, again with 2,000 for those aborted, and again with random tie-breaks, eight times with 500. Compatible test cubes share a pattern before their open bits are filled at random. It runs on 8 threads with a fixed seed, so a run repeats exactly, which two runs with identical output show. A fault that the search finds untestable under the protocol is searched again with every input of the frame free, and is redundant where that search also finds no test.

The patterns are validated in the simulator, independently of the generator, on the final netlist with the cell models of the scan shift simulation, from an unknown start (every flip-flop, latch, register file word and ``list_started`` unknown). Each unmasked ``scan_out`` bit is compared, and an unknown or wrong one fails. The first and last patterns and 8 patterns drawn with a fixed seed run with full serial loads and unloads, and every pattern runs with the chains' contents loaded directly into the flip-flops after four shift edges in ``scan_mode`` and unloaded directly. Faults planted in the same build of the netlist, selected at run time, show that each of 240 detected faults drawn with a fixed seed, every pin of every cell type among them, fails its first detecting pattern at the named bit, and each chain test fault the flush run serially. Each of 200 undetectable faults drawn with a fixed seed is proved undetectable by ABC's ``cec`` on the single-frame capture model against a copy holding the fault, with every flip-flop cut and the unknown sources and the protocol's constants free. 200 ATPG-untestable faults are simulated over the patterns, and the record says how many were detected after all. The sample sizes keep the checks within about 20 minutes of ``make signoff`` (measured in the test run's record).

Release 4.0: memory test and scan access
----------------------------------------

Release 4.0 is an all-layer revision of release 3.2. It keeps release 3.2's function (``STATUS.DONE`` is part of the RTL), every port's cycle-by-cycle behaviour, the workload figures, the two fixed latencies, ``PROBE_PIPELINES = 2`` and the twelve register files, and adds a memory test of the register files (BIST) on the AHB-Lite slave and scan access to their read and write sides, so that the stuck-at test reaches the logic around them. ``ID`` reads 0x53494503. The ports, their names, edges and order are release 2.0's, and the clocks, modes, port budgets, uncertainty, OCV and corners are those of release 3.0 (``clk_core`` at 833 ps at SS as the goal). No test pin is added, since the AHB-Lite slave serves the memory test. The layout is built again from synthesis on a new outline. Release 3.2's patches, its ECO stage and its sign-off configuration leave main, which builds release 4.0 alone, and releases 1.0 to 3.3 are built at their commits.

Memory test
~~~~~~~~~~~

One controller (``sie_mbist``) tests the register files in three groups of four, one group after another: the stager lanes' files, then probe pipeline 0's banks, then probe pipeline 1's. It drives one address, data and enable bus that every wrapper (``sie_sram_2p``) takes in place of its unit's ports while its group is selected, and each wrapper's read data goes to a comparator of its own (``sie_mbist_compare``), which records a failing word and its lowest failing bit one edge after the read. The order, the backgrounds, the run time and the registers are given in the interface document (Memory test).

March C- reads every word with both values after each write, in rising and in falling address order. On each file it detects cells stuck at 0 or 1, transition faults, address decoder faults (no word, several words or the wrong word reached), and coupling faults between any two words, neighbours included. The seven backgrounds are the solid one and the six stripes of 1, 2, 4, 8, 16 and 32 bits, so every pair of bits of a word is written both equal and unequal, and state coupling between two bits of one word is detected too. Coupling by a transition within a word is not assured, since a word write changes both bits at one edge. A read or write data bit of the ports stuck at 0 or 1 fails the first read of the other value, so the macros' data and address pins, which scan cannot test (Scan access), are covered in this way. A read enable stuck active is not detected, since an extra read changes no word.

A word is never read at the edge that writes it, since a replacement macro may return the new word or an unknown one there (integration notes, Register file). In an element that reads and writes, a word is read at one edge and written at the next, and the next word is read only at the edge after that write, so that a coupling fault that the write of one word causes in its neighbour is seen when the neighbour is read. Pairing each read with the previous word's write at one edge would halve the time but miss the idempotent coupling of a word onto the next one in the address order, which the memory test bench showed with a planted fault. With 128 words an element that reads and writes takes 256 edges, a background 1,281, a group 8,967 and the whole test 26,901 edges, 22.4 us at 833 ps.

The test may run only while no job list runs, and a job list may not start while the test runs (interface document, Where requests meet). The stager lanes and probe pipelines are then idle. The wrapper selects the test's enable, addresses and data by the group's registered select, so a functional write during a test would be ignored rather than merged, and a simulation check in the wrapper fails if a unit drives its write enable while its group is under test. After a test the register files hold test data. No pass reads it: the stager's word counts and the probe pipelines' fresh bits, which hide a reset's or a scan shift's contents, are cleared at the start of every pass in the same way. The controller's flip-flops sit behind their own clock gate, open only while a test runs, while a start is taken and in reset, and each comparator's behind one open only at its compare edge. A comparator masks its read data with the group's select, so its exclusive-OR and priority trees stay still while the unit reads in functional operation. The test registers' gates are open only in scan test.

The kit's register file tables charge 1.345 pJ at each edge of each clock pin, with or without an access, and 0.013 pJ a transition of each other input pin. At one read and one write a cycle, with about 20 input pins changing, a file takes 2 x 2 x 1.345 + 20 x 0.013 = 5.6 pJ a cycle, 6.8 mW at 833 ps (estimate, from the typical table alone). That is more than the 4 mW that the specification counts for a file in the workloads, so the test runs one group of four at a time. By the same tables a file that is only clocked takes 5.4 pJ, 6.5 mW, in the test and in the workloads alike: the twelve files then take 78.9 mW with one group under test, about the 78.5 mW that the tables give them in the partition pass (four stager files writing), and 81.2 mW with all twelve under test. Testing by group keeps the register files' draw within 0.4 mW of the peak workload's by the tables, and the group under test draws 5% more than a clocked file. The drop check counts every file at the specification's 4 mW in the workload, and no drop case of its own is run for the test.

Scan access
~~~~~~~~~~~

Run ``r28_test`` left 12,914 collapsed faults ATPG untestable in the read data of the register files and the logic that it alone decides, and 2,689 on their write side (address, data and enables observed only at the macro pins). Three structures were weighed against these counts:

.. list-table::
   :header-rows: 1

   * - Structure
     - Reaches
     - Cost
   * - Test register per file: read data from a 64-bit scan-loaded register in test, which captures the write side
     - the read-data shadow and the write-side logic, all but the macro pins and the multiplexers' macro-side inputs
     - 768 flip-flops, 768 multiplexers and 192 XOR gates; one multiplexer level on read data
   * - The probe pipelines' bypass register forced in test
     - the loop logic after the bypass multiplexer only, which scan already reaches by loading ``read_bypass``; not the bank compare or the stager lanes
     - a gate on the select; almost nothing gained
   * - Register file writes allowed in capture, the generator modelling the macro over two frames
     - the same logic as the test register, from patterns that write and then read a word
     - a sequential generator with a memory model, and macro writes in test, which the protocol forbids

The test register is taken. Each wrapper holds a 64-bit register (``test_word``) behind a clock gate whose enable is ``scan_mode``, so that it is clocked only in scan test. With ``scan_mode`` high the unit and the comparator take their read data from it, and at each capture it takes the write data as driven to the macro, bits 15 to 0 exclusive-ORed with the write enable, the read enable and both addresses. The comparator stands after the multiplexer, so scan reaches it too. The macros' own pins stay untestable by scan under this protocol: scan writes nothing, and the test register sees the net that drives a macro pin but not the pin's own branch. That is about 3,340 collapsed faults on the pins that the function uses, which the memory test covers. The faults that the test register makes testable are therefore about 12,914 + 2,689 - 3,340 = 12,263 (estimate from run ``r28_test``'s reasons). The test register observes the functional and the test write enable apart, ahead of the gate that blocks writes in test mode, since the enable at the pin is constant in scan test.

Set update loop
~~~~~~~~~~~~~~~

The loop runs from the bank read data and the registered key through the four-way compare to the banks' write enables, to the write data bits that it computes (valid, side A and side B) and to the bypass registers. Its margin was measured on release 3.1's final database at SS with the flow's extraction, endpoint by endpoint (``flow/loop_slack.tcl``, run ``r30_loop``):

.. list-table:: Release 3.1's loop at SS (833 ps)
   :header-rows: 1

   * - Endpoint
     - Worst slack
     - Worst path starts at
   * - Bank write enable (``wen_in``)
     - +54.3 ps
     - the key register
   * - Valid and side A data bits (``wdata_in[60]``, ``[61]``)
     - +49.0 ps
     - the key register
   * - Side B data bit (``wdata_in[62]``)
     - +53.5 ps
     - the key register
   * - Any endpoint through the bank read data
     - +99.2 ps (at ``wdata_in[60]``)
     - the register file
   * - Bypass registers
     - +130.2 ps
     - the key register

An added logic level costs 31 to 36 ps at SS, so a multiplexer on the write enable or on the computed data bits would leave 13 to 23 ps. The structures are placed so that the loop keeps most of its margin:

.. list-table:: Loop budget, SS Liberty delays at 30 ps slew and 3 fF
   :header-rows: 1

   * - Endpoint
     - Change
     - Delay added
     - Expected slack
   * - Write enable
     - The wrapper's existing test-mode gate becomes ``(write_enable & functional) | test_write``, one AND-OR gate (AO21), with both side terms from registered or static signals
     - about 0 ps (OA21x2 28.7 ps, AO21x2 24.7 to 31.6 ps)
     - +54 ps
   * - Valid and side data bits
     - A select of the test's data by the group's registered select, ``(data & ~select) | (test_data & select)`` (AO22)
     - 30 ps (AO22x2)
     - +19 ps
   * - Key data bits, addresses
     - The same select, on registered signals (the key register, the set address)
     - off the loop
     - unchanged
   * - Read data
     - The test register's multiplexer on the bank read data, and the select above where the path ends at a data bit
     - 30 ps and 30 ps
     - +39 ps
   * - Bypass registers
     - none
     - none
     - +130 ps

An OR of the test's data into the loop's bits would save about 2 ps over the AO22 but would hold only while the unit keeps those bits low, so the select is used. The structures were tried at placement and with the tree built, before the layout (run ``r30_loop``). At placement, with ideal clocks and no timing repair, the test multiplexer came out of synthesis as a weak AO32 driving four loads and the loop lost 122 ps against release 3.1's placed database. With the tree built and the design repaired, the loop's worst endpoint was +40.7 ps against +25.5 ps for release 3.1 at the same stage, the register file inputs kept within a few picoseconds of release 3.1's margins (stager write address +31.4 ps, the least), and the worst path through the read data ended at a comparator (+19.1 ps), so no register was added on the test bus.

Ports and other sources
~~~~~~~~~~~~~~~~~~~~~~~

``list_started`` is an ordinary flip-flop of the registers and sits on a chain, so every flip-flop of the block is on a chain but the four asynchronous stages of the reset synchronizers and the unused spares. Run ``r28_test`` counted 4,181 collapsed faults controlled only by the functional inputs and 1,134 observed only at the functional outputs. Wrapper cells would take a flip-flop and a multiplexer for each of the 994 functional port bits (361 inputs and 633 outputs), about 2,000 cells, and put a multiplexer on every port path, among them the worst setup path of release 3.3 (``in_tlast`` to the ``in_tready`` flip-flop) and the north and east budgets that release 3.0 closed with little to spare. They would add about 5,300 faults, 1.4 points, to the coverage with the ports unknown, which the targets below do not need. The boundary therefore stays the chip's, as the integration notes say, and the second generator run gives the figure with the ports controlled and observed, as the chip's own test generator sees the block among its neighbours' scan cells.

Of the 3,763 possibly detected faults of run ``r28_test``, 3,115 were scan enables stuck low at flip-flops whose functional input is unknown while the flush shifts, so that the faulty flip-flop takes an unknown at every shift edge. Most of those inputs came from the register files' read data and the functional inputs. In release 4.0 the read data comes from the test registers, which shift known values, so most of these faults are detected by the chain test. The rest take a functional input, or an unknown that circles through the damaged chain, at their flip-flop. Each fault that the chain test leaves possibly detected is simulated with the fault in place over the first four capture patterns of each clock, from an unknown start, through their load, capture and unload, and is detected (``pattern-shift``) where a known bit of an unload differs from the expected one. Starting from unknown is conservative for any history before the pattern, and the credit costs no tester time. Other shift data in the chain test would not remove the unknown sources that remain, so no chain test pattern was added.

Test targets
~~~~~~~~~~~~

The protocol is release 3.3's (Test, Protocol). The targets are on the collapsed faults of the final netlist, from the project's generator:

.. list-table::
   :header-rows: 1

   * - Run
     - Functional ports
     - Test coverage
     - Not detected
   * - Hand-off patterns
     - inputs unknown, outputs unobserved
     - at least 95.5%
     - at most 0.5%
   * - Ports controlled
     - inputs set by the patterns, outputs strobed
     - at least 97.0%
     - at most 0.5%

The uncollapsed figures, the pattern count and the test time at 10 ns are reported with no target. The ceiling is counted on release 4.0's synthesized netlist by the generator's structural pass, with the macro pins, the test multiplexers' macro-side inputs and the comparators as causes of their own, and with the classes that run ``r28_test`` found only in generation added as measured there (1,397 untestable found by the search, 628 clock faults, and the 648 possibly detected faults other than the scan enables, 2,673 in all). The structural pass needs the chains, so it was counted on the final netlist, whose logic is the synthesized netlist's with the scan cells, repair buffers and spares (run ``r32_test``):

.. list-table:: Ceiling on the collapsed faults of the final netlist
   :header-rows: 1

   * - Cause
     - Ports unknown
     - Ports controlled
   * - Register file pins (``regfile-pin``)
     - 4,224
     - 4,224
   * - Test multiplexers' macro-side inputs (``test-mux``)
     - 2,526
     - 2,526
   * - Comparators (``bist-compare``)
     - 12
     - 12
   * - Register files' write and read sides and clocks, beyond the above
     - 199
     - 199
   * - Functional inputs, value and blocked
     - 3,588
     - \-
   * - Functional outputs
     - 1,133
     - \-
   * - Protocol constants, flip-flops off the chains
     - 132
     - 132
   * - Possibly detected: clock gates with their clock stuck high, and scan enables stuck low behind functional inputs
     - 889
     - 620
   * - Blocked before generation
     - 12,703
     - 7,713
   * - Of the faults that are not undetectable (398,602)
     - ceiling 96.81%
     - ceiling 98.06%
   * - With run ``r28_test``'s generation-only classes (2,673)
     - ceiling 96.14%
     - ceiling 97.39%

The comparators count only 12 faults, since their inputs come from the test multiplexers and scan reaches them. With the generation-only classes of run ``r28_test`` the ceilings stand 0.64 and 0.39 points above the targets, not the one point that the plan asks for, and no structure was added for that margin: port wrapper cells, the one structure left, would raise the first run's ceiling by the functional port rows (about 4,700 faults, 1.2 points) at the cost given above. The runs themselves met both targets (run ``r32_test``), which the coverage check judges.

The validation of release 3.3 (Test, Generation and validation) runs on release 4.0's final netlist with three additions. A ``pattern-shift`` fault is run serially as the generator simulated it, from an unknown start through its pattern's load, capture and unload while the next pattern loads, and must differ at its named bit, where the good run must give the expected one. The sample of planted faults takes at least one fault of every detected reason besides every pin of every cell type. A monitor fails the pattern run if a register file is written, or returns a known word, in scan mode. A chain test fault is named, as the generator strobes it, in the unload of the chain test's first load.

The sign-off draws its mutants over the new RTL too. With the design's bench alone, which is what binds at a release, two mutants of the memory test survive, since a clean test shows no failure: the controller's match of a failing file to the group under test stuck at 1, and a bit of a comparator's lowest failing bit inverted. The memory test bench's fault runs kill both. A third, one bit of a test register's observed write side inverted, changes only what a scan capture shows, and no RTL bench captures; the stuck-at pattern simulation covers that path on the netlist.

Chains
~~~~~~

The scan stage stitches 16 chains over the new flip-flops, balanced on the placement as in release 3.1, with lockup latches where a chain passes from one clock gate's branch to another's, one chain on ``hclk``, ``scan_en`` on the clock gates' test pins and ``scan_mode`` holding the resets inactive. The memory test's flip-flops and the test registers are on the chains. The chain record handed off is release 4.0's own.

Outline and pins
~~~~~~~~~~~~~~~~

Release 2.0's outline holds 52.6% of the synthesized netlist of release 3.1 (53.4% with the spares), so it has no room for the test logic. The synthesized netlist of release 4.0 holds 50,038 cells and 8,603 um2 of standard cells besides the 3,371 um2 of the twelve macros, which at the starting utilization of 53% give a core of about 22,592 um2. At five to one with the 2.16 um margin, the core is 243 rows of 0.27 um (65.61 um) by 6,377 sites of 0.054 um (344.358 um), and the die is 348.678 x 69.93 um (24,383.1 um2, 4.99 times as long as tall), within the specification's 25,516 um2. The die is 11.664 um longer and 2.43 um taller than release 2.0's. The floorplan stage fixes these figures, and the floorplan targets check holds the die to them. The regions keep release 2.0's rule, their widths from the units' register area: control 35.7 um, front end 163.7 um, probe 143.4 um and result 1.5 um. The memory test controller stands in the registers unit (``u_registers.u_mbist``) and counts with the control region, and each comparator and test register with its unit.

The pins keep release 2.0's edges and order, which are release 1.1's (``flow/pin_order.csv``, generated by ``scripts/pin_order.py`` from release 1.1's final DEF): each pin goes on the nearest free track at its share of the new front end's width (north and south) or of the die's height (west and east), at least two tracks from its neighbour. Sign-off's ``[frozen]`` keeps the ports and the pin order against release 2.0's final DEF. The bumps stay at 50 um pitch in two rows centred on the height, with the columns centred on the new length.

Spares
~~~~~~

The spare islands follow release 3.1's plan and script (Release 3.1, Spare cells) on the new regions, with the same mix. Every second island of the west region clocks its three flip-flops from ``hclk``, so that a metal-only change of the AHB-Lite slave finds flip-flops of its own clock. The regions of the islands move with the floorplan's: west x 2 to 70 um, front end 70 to 201.6 um, dispatcher 201.6 to 239.6 um, probe 239.6 to 327.6 um and result 327.6 to 346.5 um, each with release 3.1's pitch and rows. The flip-flops of the west islands whose column and row add up to an odd number are on ``hclk``, a checkerboard, so that each clock keeps an island within one pitch of every point of the region. ``scripts/spare_islands.py`` gives 42 islands (``flow/spare_islands.csv``, generated and committed): 20 in the west region, ten of them on ``hclk``, ten in the front end, eight by the dispatcher, three in the probe region and one by the result packer, 1,218 cells. A spare clock gate takes its clock from its own island's clock tree, ``clk_core`` or ``hclk``, in the way that the integration notes give for ``clk_core``.

Power and goals
~~~~~~~~~~~~~~~

Release 3.0's power goals stay, with the memory test and the test registers idle and their clocks gated in ``func``: partition pass at most 75.0 mW, set pass at most 65.0 mW and clock network at most 7.0 mW. Static IR drop stays at most 3% per rail at 1.25 times the peak, with the grid as built on the new outline. The test logic adds leakage and the switching of the test multiplexers, which the functional read data passes. The goals of cells and area are derived again from release 4.0's netlist and outline:

.. list-table::
   :header-rows: 1

   * - Goal
     - Value
     - Derivation
   * - ``period_clk_core_ns``
     - at most 0.833
     - Release 3.0's speed grade
   * - Power over the partition pass, and over the set pass
     - at most 75.0 and 65.0 mW
     - Release 3.0's goals
   * - Clock network power
     - at most 7.0 mW
     - Release 3.0's goal
   * - Synthesized cells
     - at most 51,000
     - Release 4.0's 50,038 with room for a small change
   * - Placed cells
     - at most 64,500
     - 63,014 placed in the trial layout (run ``r30_loop``'s build, spares and ties included) with room for the repair
   * - ``die_area_um2``
     - at most 24,384
     - The outline above

Sign-off's ``[frozen]`` keeps ``ports`` and ``pin_order`` against release 2.0's final DEF. The outline, the pin places and the bump map are new.

Verification
------------

The reference model in ``model/`` was written from this specification before the RTL. It gives the results, counts, decisions and job order of a whole job list, and the overflow, rank and cycle figures quoted above (``make model``).

The top-level testbench was written from the specification by an engineer who did not write the RTL. It plays the software and both neighbours, keeps its own model, and checks everything at the ports. Its twelve runs take about 10 s together in the simulator.

.. list-table::
   :header-rows: 1

   * - Run
     - Contents
   * - ``workload``
     - Partition pass and set passes at full rate, the three figures, the activity for power
   * - ``partition``
     - Back-pressure, stagers filled and held, partial groups, empty sides, side change, counts
   * - ``recursion``
     - Job lists with pairs over capacity, overflow at every level, slices down to unresolved pairs
   * - ``duplicates``
     - Copies of one key, back-to-back keys to one set, eight keys on one pipeline, the side barrier, dense codes
   * - ``malformed``
     - Mixed keep bits, reserved bits, TUSER against the job, START while busy
   * - ``registers``
     - Every register, unmapped and malformed accesses, the ERROR clear race, and from release 4.0 the memory test registers as mapped, a test started while one runs and a clean memory test of every register file, with ``BIST_STATUS.BUSY`` timed to the edge
   * - ``done``
     - ``STATUS.DONE`` at the end of every kind of job list, against ``BUSY`` and across resets (release 3.2's run, in place of a second ``partition`` seed)
   * - ``corereset``, ``ahbreset``, ``resets`` (two seeds)
     - Each reset alone in mid-traffic, at its minimum length, both together, in every cycle of an AHB access, and an access in the first cycle after each. ``ahbreset`` then samples a read and a write at each of the first five ``hclk`` edges after ``hresetn`` rises, with ``clk_core`` switched to half the ``hclk`` period in a fixed phase, and checks the edge at which each ends. It ends by repeating its AHB reset sweep across a read and a write at ``clk_core`` periods of 2.9 and 10 ns, with ``hresetn`` held for 8 cycles of the slower clock, back-to-back accesses before and after, and ``CAPACITY`` read twice after each reset.
   * - ``scan``
     - A shift sequence, then a set pass as the first job

In release 1.1 the testbench patch adds the ``CTRL.CLEAR`` cases to existing runs. ``partition`` clears in mid-traffic of a partition pass and of a set pass, and at the counting edge of a spill beat, an input beat and a result, with the event at the next edge counted. ``registers`` starts a job list with ``START`` and ``CLEAR`` and reads the counters back to back behind a clear, ``malformed`` writes both bits while busy, ``corereset`` writes ``CLEAR`` in reset, and ``recursion`` checks that a clear leaves every other register as it was. The testbench predicts each clear's perform edge and keeps it 0.2 ns away from any ``clk_core`` edge.

Release 2.0 adds ``tests/start_clear/``, a bench of its own that the sign-off runs beside the locked one. It ends job lists on a spill end marker, on a result and on an input beat, and writes ``START`` with ``CLEAR`` at the earliest edges: after a back-to-back status poll, with a status read two edges after the last counted event, and at the first edge at which ``BUSY`` is clear, which a hierarchical probe finds and which only places the write. The earliest perform edge lands three edges after the last counted event of a set pass that ends on a hit, and the counters then hold exactly the new list's events.

The sign-off runs the bench on the RTL and on the synthesized and final netlists from random starts. In the run of ``r5_signoff`` it reached 99.8% of lines and 97.4% of branches, and 100% of both after the stall cases were added. Every set pass of every run also holds the side barrier to its bound of 9 edges, where the bench keeps a beat on the input. The largest barrier is 9 edges in nine runs and 8 in ``workload``, ``corereset`` and ``scan``.

Mutants were caught at 30 of 30 over all modules and 18 of 20 in control logic on release 1.0 (``r8_mutants``) and on release 1.1 (run ``r16_clear``). On release 2.0's RTL the locked bench catches 29 of 30 and 18 of 20 in the default draw, and 28 of 30 and 18 of 20 in the second draw (``--seed 2``). Two earlier survivors are caught by checks added for them. ``drained`` stuck at 0 in the dispatcher's barrier takes side B one edge later and fails the barrier bound in those nine runs. The AHB reset synchronizer's first stage without reset lets the slave leave reset one edge early, so that accesses sampled at the first three edges end at edge 12 instead of 13, and it fails ``ahbreset``. Every survivor of both draws on release 2.0's RTL is settled:

.. list-table::
   :header-rows: 1

   * - Mutant (draw)
     - Outcome
   * - The clock pin of one stager queue entry's gate inverted (default)
     - Proved equivalent by induction on two copies of the lane, each feeding its own spill arbiter: the entry loads half a cycle early only while it is the tail, which the arbiter does not read.
   * - ``partition == p`` stuck at 1 in one address slot's gate enable (both draws, two slots)
     - Proved equivalent by induction: a slot at or above its partition's word count is never read before the key that fills it writes it.
   * - ``state == STATE_SCAN`` stuck at 1 in the pass controller's update select (default)
     - Proved equivalent by induction: the mutant's select agrees with the original wherever a count update or the bank scan reads it.
   * - The spill arbiter's end flag set more often (second draw; ``stager_side_end`` inverted at the top, whose only load is the arbiter's end flag)
     - Proved equivalent under a job contract on the pass controller, itself proved. This is the survivor that release 1.1's second draw left; its run record called it the stager's side end flag, and the flag is the arbiter's.
   * - ``ahb_reset`` stuck at 0 in the AHB slave's holding-register gate enable (second draw)
     - Proved equivalent: the extra load happens only while the request is low, and the core never reads it. The proof of the reset-length step covers clock ratios of up to 8 to 1 and half-periods of 1 to 4 solver steps, not every ratio.
   * - The reset value of the result packer's ``out_last`` inverted (second draw)
     - Visible: ``res_tlast`` is high for one cycle after a core reset while ``res_tvalid`` is low. ``tests/result_idle/`` kills it (``make result-idle-sim``). Since release 3.3 it is an extra bench of release 3.2's sign-off configuration, which counts extra benches outside a release run, so the release scores stay those above; with the sign-off's second mutant draw (``--seed 2``), which picks this mutant, control logic scores 19 of 20 with it and 18 of 20 without.

``make mutant-proof`` runs every proof, each with a negative run that must fail and a cover that must be reached, in about 18 minutes outside CI. The proofs hold the scan controls low, as in function mode.

The project's own checks cover what the sign-off does not: the scan shift simulation through every chain of the final netlist, the four-state simulation in which no control output is unknown after reset, the floorplan and scan targets of the placed design, the SLVT share, the clock report of skew and register file lead, and the static drop at 1.25 times the measured power.

``make signoff`` runs them after the sign-off, and ``make -k signoff`` runs every one where another fails.

.. list-table::
   :header-rows: 1

   * - Target
     - Check
   * - ``check-clock``
     - Skew at the flops, register file lead and slew at every clock tree pin in each scene of both modes, against the bounds given under Clock tree (after Clocks and resets), and the clock wire by layer
   * - ``scan-sim-final``
     - A pattern through all 16 scan chains of the final netlist, checked at every output and every stage of the chain record
   * - ``xcheck``
     - The RTL and the synthesized netlist from an all-unknown start, failing where a control output is unknown after reset
   * - ``bridge-sim``
     - The AHB bridge alone at ``clk_core`` periods of 0.833, 0.943, 2.9 and 10 ns, with resets in every cycle of its accesses
   * - ``check-ir``, ``set-power``
     - The drop at 1.25 times the measured peak power, and the set pass's power against its goal
   * - ``check-floorplan``, ``check-cells``
     - The floorplan targets, and the SLVT share of the final netlist
   * - ``check-gate-timing``
     - The clock gates' enables as a path group of their own at each corner
   * - ``loop-slack``
     - The set update loop's worst slack by endpoint and every register file input class on the final layout, reported beside the sign-off's timing
   * - ``bist-sim``, ``bist-netlist-sim``
     - The memory test bench on the RTL, every run passing and its self-check failing, and on the final netlist clean and with one planted fault
   * - ``check-spares``
     - Every spare of the placement stage's list in the final layout by database query, with its cell, place, orientation and ties and no output connected, but for the spares that release 3.2 uses, which must be driven and loaded
   * - ``views``
     - The hand-off views, checked against the layout, and for release 3.2 the abstract against release 3.1's
   * - ``check-masks`` (release 3.2)
     - Every GDS layer against release 3.1's, each merged, with only V1 to V6 and M2 to M7 allowed to differ

Each own check has a planted fault in ``signoff/sie.toml`` and ``signoff/sie_done.toml``, which the sign-off's ``faults`` check runs, the slow ones only with ``--release``. The gate enable report and the release comparison have no planted fault, and were seen to fail on a raised port delay (run ``r20_release``) and on a planted change (run ``r23_release``).

Other make targets repeat the measurements and comparisons that the releases were planned from, or run a part of the flow alone:

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - ``make ECO=done done``
     - Release 3.2's ECO stage, with its timing report printed beside release 3.1's
   * - ``make check-spares-cases``
     - The spare check on its own small layouts
   * - ``make equiv-release RELEASE=2.0``, ``make equiv-release RELEASE=1.1 CANDIDATE=2.0``, ``make equiv-release-planted``
     - The function comparison of the RTL with release 2.0's and of release 2.0's with release 1.1's (Release 3.0, Function equivalence), and the comparison failing on a planted change
   * - ``make period-probe``
     - Release 2.0's final layout timed at 833 ps by path class
   * - ``make release-2.0``, ``make release-1.1``
     - The final layouts of those releases, built at their commits
   * - ``make start-clear-sim``, ``make result-idle-sim``
     - The benches of ``START`` with ``CLEAR`` and of ``res_tlast`` after reset
   * - ``make mutant-proof``
     - The proofs, with SymbiYosys, that the mutants left alive by the sign-off are equivalent to the RTL
   * - ``make power-split``, ``make load-share``
     - The measurement of release 1.1 that release 2.0's goals rest on
   * - ``make model``
     - The reference model's self-test and analyses
   * - ``make spare-trial``, ``make spare-mix``, ``make unit-slack``, ``make clock-paths``
     - The trial change, counts, slacks and clock paths that release 3.1's spares and tree are planned from
