Integration notes
=================

``sie`` is one flat block with twelve ``fakeregfile_128x64`` macros inside. It sits between the column decoder (north) and the spill DMA (south), with results leaving east to the next operator and AHB-Lite, clocks, resets and scan on the west edge. Its ports and registers are specified in *Interface*.

Release 4.0
-----------

Release 4.0 is an all-layer revision: release 3.2's function with a memory test of the twelve register files and scan access to their read and write sides (*Set-intersection engine*, Release 4.0). Software reads ``ID`` as 0x53494503 and finds the memory test registers ``BIST_CTRL``, ``BIST_STATUS`` and ``BIST_FAIL`` at 0x040 to 0x048 (*Interface*, Registers and Memory test); every other register, port and cycle behaviour is release 3.2's. The ports keep their names, edges and order along each edge, but the outline is larger, so the pins, the bumps and the block's place on the chip move (Outline and pins, Bumps). The LEF, GDS, netlist, parasitics, timing models, chain record, test patterns and every other view are new, and none of release 3.x's serves release 4.0.

The chip sees these changes:

- the outline grows from 337.014 x 67.5 um to 348.678 x 69.93 um, and the pins move with it, in the same order;
- the bumps stay at 50 um pitch in two rows of seven, at new places;
- every flip-flop is on a chain again, the chains are new and longer, and the stuck-at patterns and their test time are release 4.0's own (Test);
- the memory test, which the chip starts from software or from its own test controller through the AHB-Lite slave (Test).


Release 3.3 is release 3.2 with its stuck-at test patterns, fault list and coverage report (*Test*, below). The layout, netlist, parasitics, timing models, LEF and GDS are release 3.2's, exactly.

Release 3.2
-----------

Release 3.2 is release 3.1 with ``STATUS.DONE`` (bit 2) and the ``ID`` value 0x53494502, made in the metal and via layers alone on release 3.1's base layers (*Set-intersection engine*, Release 3.2). Every cell, its place, orientation and threshold voltage, the pins, the outline, the bump map, the clock tree and every net but 23 are release 3.1's. The LEF abstract equals release 3.1's but for the order of its pins, so the chip's floorplan and routing to the block stay as they are. The netlist, parasitics, timing models and GDS are new.

Software reads ``ID`` first. 0x53494502 means that ``STATUS.DONE`` exists, and 0x53494501 (releases up to 3.1) that it reads zero. A driver that polls ``STATUS`` then waits for ``DONE`` in place of ``BUSY`` clear: ``DONE`` sets at the edge at which ``BUSY`` clears at the end of a job list, stays set until the next ``START`` is taken, and is clear after a core reset, so a list that starts and ends between two polls is still seen, and one that has not started is not taken for one that has ended (*Interface*, Job list end). Every other register, port and cycle behaviour is release 3.1's.

The change uses eight spares of islands 11 and 15, next to the registers unit: one AOI21x1, one OR2x2, four NOR2x2, one AO32x2 and one SDFHx1, which holds the new register ``list_started``. The hand-off's ``sie_spares.csv`` marks them in its ``used_by`` column with the cell of the change that each one takes. The used flip-flop is clocked by its leaf of the ``clk_core`` tree as built and is in no scan chain, so the chains keep release 3.1's lengths, order and ``scan_out`` polarity, and the test patterns' structure stays as published. In capture ``list_started`` loads its functional next state, and no chain loads or observes it, so ATPG must take its output as unknown; it reaches the chains only through read-data bit 2 of the access pipeline. Since the ID and STATUS reads change what the read-data flip-flops capture, release 3.1's patterns do not serve release 3.2, and ATPG is run again on the release 3.2 netlist with release 3.1's chains.

The masks that change are V1 to V4 and M2 to M5, eight in all: the change's wires stay below M6. The mask comparison of release 3.2's GDS with release 3.1's, each layer merged, found every other layer unchanged: the well, fin and active, the implant and threshold-voltage layers, gate, dummy gate and gate cut, the local interconnect and V0, M1, V5, M6, V6, M7, V7, M8, V8, M9 and V9 (``make ECO=done check-masks``). A fab recuts the eight masks and keeps the rest of release 3.1's set.

At the release 3.2 commit, ``make ECO=done views`` writes its views to ``build/done/handoff/``, and ``make views`` those of release 3.1 to ``build/sie/handoff/``.

Release 3.1
-----------

Release 3.1 is release 3.0 with spare cells in its base layers and every pin at release 2.0's exact place, shape and layer, so it takes release 2.0's slot with every route to it unchanged. Its function, registers, ports, outline, bump map and timing budgets are release 3.0's. Its routed database is the base for later metal-only changes (below).

Metal-only changes
------------------

The base layers hold 41 spare islands of 29 cells each (*Set-intersection engine*, Release 3.1, Spare cells). The hand-off's ``sie_spares.csv`` lists every spare and tie cell with its instance, cell, function, island, origin (um), orientation and the tie cell that its inputs are on. In each island, 23 logic cells (INVx2, BUFx4, AND2x2, OR2x2, NAND2x2, NOR2x2, AOI21x1, OAI21x1, AO21x2, OA21x2, AO32x2, OA211x2, AO22x2, XOR2x2, XNOR2x2), three SDFHx1 scan flip-flops, one ICGx1 clock gate, a TIELOx1 and a TIEHIx1 stand within about 8 um of the listed place.

A change may use:

- any spare logic cell, by taking its inputs off the island's tie net and connecting its output;
- a spare flip-flop, whose clock pin is already on the ``clk_core`` tree and whose D, SI and SE are tied low; a change connects D (and QN) and leaves SI and SE tied, since the spare flip-flops are in no scan chain and the scan patterns do not cover them;
- the spare clock gate, with its CLK taken from the parent net of the island's leaf net, one tree level earlier, so that the gated flip-flops arrive within the skew target; ENA and SE are connected by the change. ``make spare-trial`` makes such a change at the island that arrives latest and reports the skew after it.

Every base layer stays: all cells, their places and orientations, the diffusion, poly and contact layers, and V0 and M1 where they belong to the cells. A change routes on M2 to M7 and the vias V1 to V6 only, and leaves M8, M9 and the grid's straps and vias as they are. A change rips up only the tie connections of the spares that it uses and the nets it touches, routes them incrementally (global routing started and ended incrementally around the edits, the touched nets' wires removed, then detailed routing), and is signed off on the result as a release is: ``make signoff`` with every own check, of which ``make check-spares`` then holds the unused spares to the list. The spares that a change uses are named in a list of its own (``spares_used.csv`` of the ECO stage), which the chain check, the scan record and the spare check read, and ``scripts/check_base.py`` holds every component, pin and special net of the changed layout to the base.

No spare serves a change on the 32-bit adds of the statistics counters or of the pass counter, whose slack at SS (+8.3 and +10.9 ps in the flow's extraction of release 3.0) takes no extra logic level. A change as wide as release 1.1's, 96 gates across the counters, is beyond the spares and goes to an all-layer release.

Release 3.0
-----------

Release 3.0 is the 1.2 GHz speed grade: ``clk_core`` runs at 833 ps at SS, and a part of this grade also serves at 943 ps. Its function, registers, ports, pin order, outline and bump map are release 2.0's, so it drops into release 2.0's place on the chip. The port budgets keep their outside delays in picoseconds, so the neighbours' wires and registers see no change. In ``func`` the scan ports' outside delay is a fifth of the new period, 167 ps, and ``rst_core_n`` must reach its synchronizer within 833 ps. The layout is new. The ``clk_core`` tree arrives about 28 ps later at SS than in release 2.0, which the timing models carry, and every clock net is routed on M5 to M7. The pins keep their edges and their order, and 204 of the north and south stream pins lie one M5 track (48 nm) off release 2.0's places, since the stream pins are placed in proportion to the front end's width, which moved by 0.1 um with the smaller netlist. The chip's routing to those pins must follow the new LEF. The figures below are those of release 3.0 (runs ``r22_layout`` and ``r23_release``), and release 2.0's are in its commit.

Release 2.0
-----------

Release 2.0 has release 1.1's function, registers, ports and pin order, so software and the chip's wiring see no change. Its layout is new: the outline is smaller (337.014 x 67.5 um), the pins keep their edges and their order along each edge but move with the outline, and the bump map has 14 bumps in place of 16. The clock tree arrives about 30 ps later than in release 1.1, which the timing models carry. The clock gates' test pin is now ``scan_en``. The figures below are those of release 2.0 (run ``r20_release``), and release 1.1's are in its commit.

Release 1.1
-----------

Release 1.1 adds ``CTRL.CLEAR`` (bit 1 of ``CTRL``), which sets ``KEYS_IN``, ``SPILL_BEATS`` and ``RESULTS`` to zero, as specified in *Interface* (Statistics counters). Software that writes only ``START`` behaves as before. The change is a functional ECO on the layout of release 1.0: 104 cells were added near the register block and 214 nets routed again, and no other cell was moved or removed (run ``r16_clear``). The ports, pins, outline, bump map and LEF abstract are those of release 1.0, bit for bit, and so is the clock tree. The netlist, parasitics, timing models and GDS are new. The timing models differ from release 1.0's by at most 3.3 ps, at the setup check of ``scan_in[8]``, and by under 0.7 ps at every functional port, from wires near the new cells. The written constraints name another reference register of the same mean clock arrival. At the release 1.1 commit, ``make ECO=clear views`` writes its views to ``build/clear/handoff/``.

Outline and pins
----------------

The outline is fixed at 348.678 x 69.93 um (24,383.1 um2), with the origin at its south-west corner. The core is 344.358 x 65.61 um, 2.16 um inside every edge. The block is placed unrotated (R0). Releases 2.0 to 3.3 had 337.014 x 67.5 um, and releases 1.0 and 1.1 357.966 x 71.28 um.

Every signal pin lies on the outline, on M5 on the north and south edges and on M4 on the east and west edges. The spans below run between the outermost pin centres of each group, along the edge, as release 4.0's floorplan places them, in release 2.0's order. The LEF gives the exact shapes.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Ports
     - Pins
     - Span (um)
   * - North
     - M5
     - ``in_tuser``
     - 18
     - x 39.5 to 51.0
   * - North
     - M5
     - ``in_tkeep``, ``in_tdata``
     - 288
     - x 85.7 to 201.6
   * - North
     - M5
     - ``in_tlast``, ``in_tready``, ``in_tvalid``
     - 3
     - x 168.3 to 170.4
   * - South
     - M5
     - ``spill_tuser``, ``spill_tlast``
     - 19
     - x 43.5 to 47.8
   * - South
     - M5
     - ``spill_tkeep``, ``spill_tvalid``, ``spill_tready``
     - 34
     - x 79.3 to 84.1
   * - South
     - M5
     - ``spill_tdata``
     - 256
     - x 84.3 to 201.6
   * - East
     - M4
     - ``res_tdata``, ``res_tkeep``, ``res_tvalid``, ``res_tlast``
     - 290
     - y 11.8 to 58.6
   * - West
     - M4
     - ``scan_in``, ``scan_en``
     - 17
     - y 1.3 to 2.8
   * - West
     - M4
     - ``scan_out``, ``scan_mode``
     - 17
     - y 5.7 to 52.6
   * - West
     - M4
     - ``rst_core_n``, ``hresetn``, ``clk_core``
     - 3
     - y 35.9 to 52.9
   * - West
     - M4
     - ``hclk`` and the AHB-Lite ports but the bits below
     - 65
     - y 52.7 to 64.4
   * - West
     - M4
     - ``ahb_hwdata[31:11]`` and ``ahb_htrans[0]``, which the block does not read
     - 22
     - y 2.9 to 3.6 and 67.5 to 68.7

``VDD`` and ``VSS`` are pins on the block's M9 straps. The abstract blocks M1 to M9 and the cells' threshold-voltage layers (``LVTN``, ``LVTP``, ``SLVTN``, ``SLVTP``) over the whole outline, so the top routes nothing across the block. The supplies reach the grid only through the bumps over the outline, and the grid takes no current across the block's edges.

Bumps
-----

Fourteen package bumps lie over the outline, in two rows. Positions are bump centres from the block's origin:

.. list-table::
   :header-rows: 1

   * - Bumps
     - y (um)
     - x (um)
     - Supplies, from the west
   * - ``B0_0`` to ``B0_6``
     - 9.965
     - 24.339 + 50 k, k = 0 to 6
     - ``VDD``, ``VSS``, alternating
   * - ``B1_0`` to ``B1_6``
     - 59.965
     - 24.339 + 50 k, k = 0 to 6
     - ``VSS``, ``VDD``, alternating

The package's bumps lie on a 50 um grid with ``VDD`` and ``VSS`` in a checkerboard. The block's bumps land on it when the origin sits 24.339 um west and 9.965 um south of a ``VDD`` grid point, which ``B0_0`` then meets. A mirrored placement would put ``VSS`` bumps where the grid has ``VDD``. Every pad lies inside the outline.

Supply
------

The figures below are those of the whole sign-off of the release 4.0 layout, at TT and 0.7 V, with ``clk_core`` at 833 ps. Release 3.1 drew 73.75 mW in the partition pass and 63.8 mW in the set pass, with 2.39% of drop at 1.25 times (run ``r25_release``).

.. list-table:: Run ``r31_layout``, sign-off with ``--record``
   :header-rows: 1

   * - Figure
     - Measured
     - At 1.25 times
   * - Peak power, partition pass from 224 to 1077 ns of the workload run
     - 75.47 mW
     - 94.34 mW
   * - Power of the set pass from 3278 to 3396 ns of the same run
     - 64.99 mW
     - 81.24 mW
   * - Supply current
     - 108 mA
     - 135 mA
   * - Worst static drop inside the block (``VDD``)
     - 1.95% (13.7 mV)
     - 2.44% (17.1 mV)

The partition pass draws more than the plan's goal of 75.0 mW (*Set-intersection engine*, Release 4.0, Power and goals). A memory test draws less than the partition pass by the kit's register file tables, and is not a case of the drop check of its own.

The peak workload is the higher of a partition pass and a set pass of the testbench's workload run, which is the partition pass. The drop report gives both windows and fails if the set pass ever draws more than the window at which the drop is judged. The twelve register files are counted at 4 mW each and glitches are not counted, so the power is an estimate. The drop assumes ideal supplies at the bumps, so the drop in the package and the bumps comes on top of it.

Clocks
------

``clk_core`` (833 ps) clocks the engine and both ports of every SRAM. ``hclk`` (2 ns) clocks only the AHB slave. The two are asynchronous, and the AHB bridge works at any ratio of their periods, provided that ``hresetn`` meets its minimum length in cycles of both clocks (see Resets).

The ``clk_core`` tree reaches the flip-flops 332.2 to 354.7 ps after the pin at SS and 213.1 to 233.2 ps at FF, and the register files 248.9 to 260.2 ps and 163.6 to 174.1 ps (the flow's extraction of run ``r31_layout``). The ``hclk`` tree takes about 60 to 125 ps at SS, by the tree stage's estimate. The test registers' flip-flops are clocked only in scan test and have no ``clk_core`` arrival in ``func``. The timing models fold these latencies into their arcs, so the chip's clock tree is balanced against the models, not against a separate latency figure.

Port budgets
------------

The constraints give each port its delay outside the block, at most the figure below and at least 0, counted from the mean clock arrival at the block's registers. Every input is driven by a ``BUFx2_ASAP7_75t_L`` and every output drives 4 fF. Both modes take 30 ps of setup and 8 ps of hold uncertainty, and in ``shift`` both clocks run at 10 ns.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - ``func``
     - ``shift``
   * - ``in_tdata``, ``in_tkeep``, ``in_tuser``, ``in_tlast``, ``in_tvalid`` (inputs), ``in_tready`` (output)
     - ``clk_core``
     - 380 ps
     - 380 ps
   * - ``spill_tdata``, ``spill_tkeep``, ``spill_tuser``, ``spill_tlast``, ``spill_tvalid`` (outputs), ``spill_tready`` (input)
     - ``clk_core``
     - 425 ps
     - 425 ps
   * - ``res_tdata``, ``res_tkeep``, ``res_tlast``, ``res_tvalid`` (outputs)
     - ``clk_core``
     - 470 ps
     - 470 ps
   * - ``ahb_*``, both directions
     - ``hclk``
     - 1.0 ns
     - 1.0 ns
   * - ``scan_in``
     - ``clk_core`` and ``hclk``
     - 167 ps
     - 2.0 ns
   * - ``scan_out``
     - ``clk_core`` and ``hclk``
     - not timed
     - 2.0 ns
   * - ``rst_core_n``
     - none
     - at most 833 ps to its synchronizer, no hold check
     - held inactive
   * - ``hresetn``
     - none
     - at most 2.0 ns to its synchronizer, no hold check
     - held inactive

``scan_en`` and ``scan_mode`` are constants in each mode and are not timed. The written constraints of the hand-off name the register whose clock arrival lies nearest the mean at SS as the reference of every port budget.

Resets
------

``rst_core_n`` must be held low for at least 8 ``clk_core`` cycles. ``hresetn`` must be held low for at least 8 ``hclk`` cycles and at least 8 ``clk_core`` cycles, with both clocks running, because the engine may still answer a request that the AHB side dropped at its reset. Either reset may be asserted at any time. A core reset alone clears the engine and its registers and leaves the AHB slave running. A core reset does not restart software: after it, software writes ``CTRL.START`` again and streams the job list from its start. While the engine is in reset, ``in_tready``, ``spill_tvalid`` and ``res_tvalid`` are low, and AHB accesses that meet the reset end with ERROR, at the edges that *Interface*, Clocks and resets, gives. An AHB reset alone clears only the AHB slave and leaves the engine running. An access that had reached the engine before the AHB reset is completed there once, and its response is discarded, while the ``clk_core`` period is at most three ``hclk`` periods less 0.4 ns (5.6 ns with ``hclk`` at 2 ns). With a slower ``clk_core`` such an access may be lost, as a transfer aborted by the reset.

The AHB-Lite master must drive IDLE while ``hresetn`` is low. A transfer in progress when ``hresetn`` falls is aborted, and the register it targets is undefined until it is written again.

Scan
----

Chain *i* runs from ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 14 hold the ``clk_core`` flip-flops and chain 15 the ``hclk`` flip-flops, so no chain passes between the clocks. A chain shifts one stage per edge, and its length is its count of flip-flops:

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flip-flops
     - ``scan_out``
   * - 0 to 2, 4 to 10, 12 to 14
     - ``clk_core``
     - 1,130
     - not inverted
   * - 3, 11
     - ``clk_core``
     - 1,129
     - inverted
   * - 15
     - ``hclk``
     - 81
     - inverted

The lengths are those of release 4.0's layout (run ``r31_layout``): 17,029 flip-flops, every one of the block's but the four asynchronous stages of the reset synchronizers and the 126 spare flip-flops, which are on no chain. Among them are the memory test's controller and comparators and the twelve 64-bit test registers. Every scan flip-flop passes its data inverted, so a chain of odd length shows ``scan_in`` inverted at ``scan_out``. Where a chain passes from one clock-gate branch to another, a lockup latch on the launching branch holds the data for half a cycle and adds no stage. Release 4.0 has 590 of them (release 3.0 562, release 1.1 77), because each clock gate makes a branch of its own. The hand-off's ``sie_scan_chains.csv`` records every chain, stage by stage (chain, position, instance and output pin), and is release 4.0's own: releases 3.1 to 3.3 had chains of 1,057 and 1,058 flip-flops.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_mode``
     - ``scan_en``
     - Clocks
   * - Functional
     - 0
     - 0
     - ``clk_core`` 833 ps, ``hclk`` 2 ns
   * - Shift
     - 1
     - 1
     - both 10 ns
   * - Capture
     - 1
     - 0
     - both 10 ns

With ``scan_en`` high the clock gates are open through their test pins. With ``scan_mode`` high both resets are held inactive, the register files are not written, and the logic takes its register file read data from the test registers, which capture the write side in each capture. In capture each clock gate follows its enable. Capture has no constraints of its own, and its paths are the functional ones at the shift rate. Scan covers neither the register files' contents nor their own pins, which the memory test covers (Test).

Test
----

Memory test
~~~~~~~~~~~

The block tests its register files itself, in functional mode at ``clk_core`` (*Interface*, Memory test). Software or the chip's test controller, through the AHB-Lite slave, waits until no job list runs, writes 1 to ``BIST_CTRL`` (0x040), polls ``BIST_STATUS`` (0x044) until ``BUSY`` clears, and reads ``FAIL``, the failing files in ``FAILED`` and the first failing compare in ``BIST_FAIL`` (0x048). The test takes 26,902 ``clk_core`` cycles from the start to ``BUSY`` clear, 22.4 us at 833 ps, and tests the stager lanes' four files, then each probe pipeline's four banks. A test started while a job list runs is ignored and sets ``ERROR.BIST``, and a job list started while a test runs is ignored and sets ``ERROR.START``. A core reset stops a test and clears its result. After a test the register files hold test data, which no pass reads, so a job list can start at once.

The memory test detects cells stuck at 0 or 1, transition faults, address decoder faults, coupling between words and state coupling between the bits of a word, and stuck data bits of both ports, in every word of the twelve files. It does not detect a read enable stuck active. It runs at one clock rate, so it is no test of the files' timing at speed beyond ``clk_core``'s period.

Stuck-at patterns
~~~~~~~~~~~~~~~~~

Release 4.0 hands off stuck-at patterns for its own layout, ``sie_stuck_at.stil`` (STIL, IEEE 1450), with the fault list ``sie_faults.csv`` and the coverage report ``sie_coverage.rpt`` (``make views`` writes them to ``build/sie/handoff/``). The patterns follow the protocol of the *Scan* table and of *Set-intersection engine*, Test:

.. list-table::
   :header-rows: 1

   * - Pin
     - Through the test
   * - ``scan_mode``, ``rst_core_n``, ``hresetn``
     - 1
   * - ``scan_en``
     - 1 in load and unload, 0 in capture
   * - ``clk_core``, ``hclk``
     - 10 ns vectors, rising at 5 ns and falling at the end of the vector: both in every shift vector, exactly one in each capture
   * - ``scan_in[15:0]``
     - Applied at 0 ns, 0 in capture
   * - ``scan_out[15:0]``
     - Strobed at 4 ns, the unknown bits masked
   * - Every other input
     - Any value: the patterns take them as unknown
   * - Every other output
     - Not observed

A pattern names its capture clock, and the chip's test controller must pulse that clock alone. The first pattern is the chain test, the flush pattern loaded twice. The block needs nothing else from the chip in test, and the memory test needs no test pin.

The patterns take as unknown the register files' own read data, which the logic does not see in scan test, the unused spare flip-flops and every functional input. With them the patterns detect 87.09% of the 434,711 collapsed faults, a test coverage of 95.99% (93.57% of the 555,572 uncollapsed faults), in the chain test and 13,694 capture patterns, 155.1 ms at 10 ns (run ``r32_test``). A second run of the generator with the functional inputs set by the patterns and the functional outputs strobed reaches 97.51% (97.16% uncollapsed), which is what the chip's own ATPG can reach with the block's netlist among its neighbours' scan cells. Both meet the plan's targets (95.5% and 97.0%, with at most 0.5% not detected: 0.167% and 0.164%). Release 3.3's patterns, for release 3.2's layout, reached 91.74%.

The faults that scan cannot reach are the register files' own pins (4,224 collapsed), the test multiplexers' macro-side inputs (2,526), the faults that only a functional port controls or observes (about 5,300, in the first run), and the clock pins that neither shifting nor capture shows (657). The memory test covers the register files' pins that the function uses.

The chip's own test must add:

- a test of the block's boundary, since the faults that only a functional input controls or only a functional output observes are ATPG untestable here (the ``inputs`` and ``outputs`` reasons of the report). The second figure above is what the chip's own ATPG reaches with the block's netlist (``sie.v``) and this protocol, with the neighbours' scan cells driving and observing the ports;
- at-speed test, which these patterns are not.

Shift power with the patterns' random fill was not measured.

At-speed test of transition faults would need launch-on-capture pulse pairs from the chip's clock controller at each clock's own period (``clk_core`` at 833 ps, ``hclk`` at 2 ns), one clock per pattern as here, with ``scan_en`` settled low before the launch edge. The capture paths would then be the functional paths within each clock, timed in ``func``, while the crossings between the clocks, the paths from the reset synchronizers and the register files' paths would be masked or held out. The block's timing models and constraints would need a capture mode for that.

Register file
-------------

The kit's ``fakeregfile_128x64`` comes with no simulation model and states no read behaviour, so the project's model in ``sim/`` stands for it. A macro that replaces it must behave as below on the ports that the wrapper ``sie_sram_2p`` uses, which are one read and one write port, both on ``clk_core``, with the write mask tied to ones:

.. list-table::
   :header-rows: 1

   * - Behaviour
     - Requirement
     - Units that depend on it
   * - Read latency
     - A read enabled at a rising edge returns its word after that edge, for the whole next cycle. A word written at one edge is returned by a read at the next.
     - Stager lanes and probe pipelines.
   * - Read hold
     - While the read enable is low, the read data keeps the word of the last enabled read, even when that word has been written since.
     - Stager lanes. A lane takes a group's last word from the read data until the spill arbiter takes the group, and the read has already freed that word for a new key. The probe pipelines use the read data only in the cycle after an enabled read.
   * - Read during write
     - A read and a write of the same word at one edge complete the write. The read word may be the old word, the new word or unknown.
     - Probe pipelines, whenever two consecutive keys fall in one set, and they then take the set from their bypass register. The stager lanes never read a word at the edge that writes it.

The project's model in ``sim/`` meets all three and returns the old word on a read during a write. The model that the sign-off's benches take returns an unknown word there, as a replacement may, and the memory test never reads a word at the edge that writes it. The replacement's clock to read data and write setup must fit the one-cycle loop of the probe pipelines that the specification budgets (*Set-intersection engine*, Set pass, and Release 4.0, Set update loop), with the wrapper's one AND-OR gate on each input pin and its test multiplexer on the read data. Its contents need no reset, because the probe pipelines' fresh bits and the stager lanes' free maps decide which words are read. In test mode the wrapper holds the write enable low and gives the logic its test register in place of the read data.

Hand-off views
--------------

``make views`` writes the views of the finished layout to ``build/sie/handoff/`` and checks them against the layout. ``make signoff`` builds them as well, and adds the drop report at 1.25 times the peak power (``make check-ir``) once the sign-off run has measured the drop.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``sie.gds``
     - Layout, merged with the layouts of the cells and macros
   * - ``sie.lef``
     - Abstract: the outline, the signal pins, ``VDD`` and ``VSS`` on the M9 straps, and the layers named under Outline and pins blocked over the whole outline
   * - ``sie.v``
     - Netlist of the final layout without fill and tap cells
   * - ``sie.spef``
     - Parasitics of the routed wires. ASAP7 has one set of extraction rules, so the one file serves every corner.
   * - ``sie_func.sdc``, ``sie_shift.sdc``
     - Constraints of each mode, written from the layout at SS
   * - ``sie_func_SS.lib``, ``sie_func_TT.lib``, ``sie_func_FF.lib``, ``sie_shift_SS.lib``, ``sie_shift_FF.lib``
     - Timing model of the block as one cell, for each mode and corner, with the die area as its area
   * - ``sie_bumps.csv``
     - Bump map: name, supply and centre of every bump over the outline
   * - ``sie_spares.csv``
     - Spare map: instance, cell, function, island, origin (um), orientation and tie cell of every spare and tie cell
   * - ``sie_stuck_at.stil``
     - Stuck-at patterns of run A (functional ports unknown), with the chain test first (Test)
   * - ``sie_faults.csv``
     - Every fault of the final netlist with its class, reason, unit and, where detected, its pattern and named bit
   * - ``sie_coverage.rpt``
     - Coverage of both generator runs by class, reason and unit, collapsed and uncollapsed, against the plan's targets
   * - ``sie_scan_chains.csv``
     - The chain record of the final layout, stage by stage, lockup latches included
   * - ``sie_ir.rpt``
     - Static drop: the workload run and window, the power, and each rail's worst drop with its place and instance, at the measured power and at 1.25 times, against the limits

Each timing model reads only its own corner's libraries. The models are written without the constraints' input drivers, so the top applies its own. They leave out exceptions given with ``-to`` or ``-through``, so in ``func`` mode they time the paths to ``scan_out`` that the block's constraints exclude, and are tighter than the block there. Each reset pin has a setup check to its own clock in place of the maximum delay to its synchronizer. The outputs that are tied low (the reserved key bits and the result stream's lanes 2 and 3) have no arc, and the inputs that the block does not read have no check. Arcs through the register files rest on the kit's timing view and are estimates, for the reason that the specification gives (*Set-intersection engine*, Parameters). The models carry no power.

``scripts/check_views.py`` fails where the abstract's size or pins differ from the layout's, the netlist's ports differ from the pins, a routed net has no parasitics, a model's pins differ from the layout's or its area from the layout's die area, a written SDC's clocks differ from its source, or the mean clock-to-output of the models of one mode does not fall from SS to TT to FF.
