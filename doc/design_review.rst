Design review
=============

The plan was reviewed by reading, in two rounds before the RTL and again after the freeze and for release 1.1, against concrete failing cases. Each finding below was checked against the plan and fixed in the specification; none eases a requirement. The last column names the bench run (``+test=NAME`` of the testbench), model analysis or layout run that covers it. Results are recorded in the run records under ``runs/``.

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Side A then side B stream through the same stager lists, so a group can join side A keys with side B keys under one side tag, losing keys and breaking the counts.
     - serious
     - At side A's last beat the input is held and every lane flushes its partial groups. No spill beat carries two sides.
     - ``partition`` (lanes holding one to three side A keys in many partitions at the side change, every spill beat checked against its side, counts against the model)
   * - R2
     - A capacity of 768 overflows almost every set pass, so pairs recurse to level 3 and end in the error bit.
     - serious
     - ``CAPACITY`` defaults to 128 (64 per pipeline), from the overflow odds in the specification.
     - model ``overflow`` analysis; ``recursion`` (a pair at capacity, a pair over it)
   * - R3
     - One code 1,000 times on side A keeps the count over capacity at every level, though one entry would hold it.
     - serious
     - A level-3 pair always gets a set pass, and a level-3 overflow is split into slices.
     - ``duplicates`` (1,000 copies on both sides, emitted once); ``recursion`` (overflow at levels 1, 2 and 3)
   * - R4
     - Bank words survive a reset or a scan shift, so a first set pass overflows or misses a key.
     - serious
     - Per-set fresh bits, cleared in one cycle at each set pass start and by reset. A set's first write in a pass writes all four ways.
     - ``corereset`` (set pass first after reset, rerun after a mid-pass reset); ``scan`` (set pass first after a shift sequence)
   * - R5
     - ``in_tready`` from a flop stays high in the cycle that reset asserts, so a beat is taken into a register being cleared.
     - serious
     - ``in_tready`` is its flop gated by the timed core reset, which rises and falls on clock edges (see S2).
     - ``corereset`` (reset at several phases with ``in_tvalid`` high; an assertion that no handshake completes in reset)
   * - R6
     - The bridge clears its holding registers while the other side still trusts the handshake, giving OKAY with a cleared word or a write with a cleared address.
     - serious
     - Holding registers have no reset and change only outside the handshake. The core half answers in reset with acknowledge and an error flag together. A request raised before ``hresetn`` completes once while the ``clk_core`` period is at most three ``hclk`` periods less 0.4 ns, and may be lost with a slower ``clk_core``.
     - ``ahbreset``, ``resets`` (each reset in every cycle of a read and a write, an access right after)
   * - R7
     - Counting the front stages as full admits one beat in four; counting only registered stages lets eight keys on one pipeline reach a result 12 edges after acceptance.
     - serious
     - Pipeline-select bits from an XOR tree on the input register, beats inside counted exactly, the beat at the port counted as four keys on every pipeline.
     - ``workload`` (``set_keys_per_kcycle``, ``result_latency_max_cycles``); ``duplicates`` (eight keys on one pipeline)
   * - R8
     - Pipeline 1 emits side B results while pipeline 0 still holds a side A key that then overflows, so the pair recurses and its results leave twice.
     - serious
     - Side barrier: side B starts only after every side A key is decided.
     - ``duplicates`` (overflow on the last side A key with side B keys for the other pipeline behind it)
   * - R9
     - A fixed four-slot ring holds keys on unread slots and loses several percent of the partition rate.
     - serious
     - Free-map allocation, per-partition lists, a 16-entry group queue.
     - model ``stager`` analysis (1,000 beats per 1,000 cycles); ``workload`` (``partition_beats_per_kcycle``)
   * - R10
     - At 63 um tall only one bump row lies over the outline, and M8 alone drops about 8 mV.
     - serious
     - Outline at least 66 um tall, two bump rows at 8 and 58 um, a bump column every 50 um.
     - floorplan and power grid stages (outline 330.4 x 77.2 um); ``ir`` of run ``r6_final``: 1.86% VDD and 1.74% VSS against 2.4%, and 2.33% at 1.25 times the power against 3%
   * - R11
     - A 40 ps SRAM clock lead at SS shrinks at FF and misses the macros' 50 ps input hold on about 950 pins.
     - moderate
     - Lead sized for FF, hold buffers budgeted for the rest.
     - clock report of run ``r6_final`` (lead 80 ps at SS, 47 ps at FF after routing) and ``slack`` hold at FF (+9.0 ps)
   * - R12
     - Dense codes put a level-1 pair into 128 of 256 sets.
     - moderate
     - Pipeline and set bits chosen independent of the partition bits over the low 20 key bits (ranks 13, 18, 20).
     - model ``bits`` analysis; ``duplicates`` (dense codes)
   * - R13
     - A key with a reserved bit set hashes apart from its clean copy.
     - moderate
     - The hash is taken with the reserved bits as zero, and the key is flagged.
     - ``malformed``

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - At 4,194,304 keys per side about 1,400 level-3 pairs overflow, and a single retry with a second set-index field leaves about 71 of them unresolved in every job.
     - serious
     - A level-3 overflow splits the pair into slices by hash bits 23 to 31, depth first. The model expects 0.000 unresolved slices per job.
     - model ``overflow`` analysis; ``recursion`` (slice splits down to an unresolved slice of five keys with one hash)
   * - S2
     - The reset synchronizer's output falls anywhere in a cycle and reaches ``in_tready`` and the bridge untimed.
     - serious
     - Each synchronizer is followed by two plain flip-flops, so both edges of the logic's reset are timed, and the minimum reset is 8 cycles.
     - ``corereset``, ``resets``; ``slack`` of run ``r6_final``
   * - S3
     - A write in the first ``hclk`` cycle after ``hresetn`` rises is lost with OKAY while the slave's synchronized reset still holds it.
     - serious
     - The address phase is captured in flip-flops that the slave's reset does not hold, and ``ahb_hreadyout`` stays low until the reset ends.
     - ``ahbreset`` (an access in the first cycle after the reset)
   * - S4
     - Three or four pipelines still take one beat every two cycles, because the registered ready counts the beat at the port as full.
     - moderate
     - ``PROBE_PIPELINES`` is limited to 1 or 2, and 2 is built.
     - model ``dispatch`` analysis; ``workload``
   * - S5
     - ``res_tlast`` has no meaning, since a result leaves long before the pass knows it is the last.
     - moderate
     - A completed set pass ends with one beat with ``res_tkeep`` zero and ``res_tlast`` high. An overflowed pass sends none.
     - ``workload``, ``recursion``, ``duplicates``

Post-freeze reading
-------------------

A reading of the frozen design, its specification, constraints, flow and run records against the requirements found the cases below. Each was fixed at its cause, or shown wrong by the test named.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - With ``clk_core`` at 2.9 ns and ``hresetn`` low for 8 ``hclk`` cycles, the engine answers a request that the AHB reset dropped after the AHB side has raised the next one, which then ends with the old acknowledge.
     - serious
     - ``hresetn`` must stay low for 8 cycles of each clock, derived in the specification (Clocks and resets) from the handshake, L >= 5 T(clk_core) + 2 T(hclk), so the bridge works at any ratio. The bridge is unchanged. The case as stated was not reproduced: with 8 ``hclk`` cycles alone the bridge testbench first fails at 4.6 ns, since the simulator shows no metastable capture, which the derivation allows for.
     - ``make bridge-sim`` at 0.943, 2.9 and 10 ns; ``ahbreset`` at the same periods; both fail at 10 ns with 8 ``hclk`` cycles alone
   * - P2
     - The strip is 4.28 times as long as tall where the requirements place it in one about five times as long, and its outline follows from the netlist.
     - moderate
     - A fixed outline of 357.966 x 71.28 um with the frozen area, derived in the plan (Floorplan) and given to the floorplan as figures. The floorplan targets check holds the die to them.
     - ``make check-floorplan``; run ``r12_skew_grid``
   * - P3
     - The bump rows at 8 and 58 um sit off the centre of the outline.
     - low
     - Rows centred at 10.64 and 60.64 um. The drop on VSS then rose to 2.41% at the north edge beside pipeline 0's banks (``r11_outline``), and the M6 and M7 straps stand closer.
     - ``ir`` of run ``r12_skew_grid``
   * - P4
     - The timing models carry the placed cell area, while integration budgets the outline.
     - low
     - Each model gives the die area of the layout, and the view check holds it to the DEF.
     - ``make check-views``
   * - P5
     - Two control mutants in the stager lanes' address-list write survive on an argument from the RTL.
     - low
     - Both proved equivalent by k-induction on a miter of the lane against the mutated copy, with the top's take restriction checked on the whole block. The equivalence checker gave no answer on them within 15 minutes, so SymbiYosys stands in for this proof.
     - ``make mutant-proof``; run ``r13_mutant_proof``
   * - P6
     - The dispatcher's queue bound assertion fires from a random start before any reset.
     - low
     - The assertion checks that a count within the bound stays within it, which reset establishes. In 48 bench runs from random starts it no longer fires, and a raised admission threshold still trips it after reset.
     - random-start runs of the bench; run ``r13_mutant_proof``
   * - P7
     - The stager lanes rely on the register file holding its read data while the read enable is low, which only the project's model states.
     - low
     - A requirement on any replacement register file, beside its read latency and read-during-write outcome, naming the units that depend on each (Integration notes, register file).
     - the bench with variant register file models

Release 1.0 reading
-------------------

A reading of release 1.0 after its clean rebuild found three low cases, each fixed in release 1.1.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The plan sets a 300 ps insertion delay at SS, which the latest flops miss at 303.0 ps, with no check.
     - low
     - The plan drops the target: port budgets count from the mean arrival and the timing models carry the latency, so only skew and the register file lead enter the block's timing, and the clock report judges those. The integration notes give the routed figure.
     - ``make check-clock``; runs ``r14_closure`` and ``r16_clear``
   * - E2
     - The set pass's power was last measured on the previous outline, while the peak workload is the higher of the two passes.
     - low
     - Both windows are measured on the ECO layout, and the drop report fails when the set pass draws more than the partition pass at which the drop is judged.
     - ``make set-power check-ir``; run ``r16_clear``
   * - E3
     - The starting utilization reads 53.2% in the plan and 53.7% in the floorplan check of the same layout.
     - low
     - The figure counts the synthesized netlist's cells and the macros (53.2%). The floorplan check now counts the same and prints the 4,001 tap cells' 0.5% apart.
     - ``make check-floorplan``

Release 1.1 change
------------------

``CTRL.CLEAR`` changes the register map, so its specification and the plan of its ECO were read by a reviewer who had no part in them, with the requirements, the plan and the interface alone. No serious case was found.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - X1
     - The perform edge of back-to-back accesses holds only while the request and acknowledge crossings together take under 1.17 ns, and the constraints allow up to 943 ps each. The uncertain window lies a tree latency away from the pins.
     - moderate
     - The plan derives the 1.17 ns and measures 0.26 ns in the ECO layout. The interface gives a window of 0.2 ns either side of the ``hclk`` edge at the pins, from the routed tree latencies. The constraints are release 1.0's and stay as they are, so a new layout must be measured again.
     - run ``r16_clear`` (crossing delays); the testbench keeps its clears 0.2 ns clear of a ``clk_core`` edge
   * - X2
     - If release 1.0's database is filled, the new cells displace fill, and the goals of no removed cell and at most 110 added cannot both hold.
     - moderate
     - The plan states that the database is filled and that the ECO refills it, and the frozen comparison leaves fill out of its figures.
     - ``frozen`` of run ``r16_clear``: 104 added, 0 removed, 0 moved
   * - X3
     - The plan counts 7 new decode and buffer nets where there are 8, so 212 nets for 213.
     - low
     - Corrected to 213. The router moved one more net aside (214).
     - ``frozen`` of run ``r16_clear``
   * - X4
     - A read of a counter in the cycle that it changes returns "old or new" in one table and the old value in the text.
     - low
     - The table now gives the value without the event, as the read samples at its perform edge.
     - reading
   * - X5
     - "The counter reads zero after the clear" is false while traffic runs, since a spill beat taken at E - 1 counts at E + 1.
     - low
     - The row now says that the counter counts from zero the events whose counting edges follow the clear.
     - ``partition`` (mid-traffic clears)
   * - X6
     - "Exactly the new job list's events" for START with CLEAR needs ``BUSY`` to clear after the previous list's last counted event, which was not stated.
     - low
     - The interface states that ``BUSY`` clears at least two edges after that event, as the pass controller's states give it.
     - ``registers`` (START with CLEAR after a job list); the earliest edge is not tested
   * - X7
     - "The first ``hclk`` cycle after the write's OKAY" is ambiguous, and the counting edge of ``KEYS_IN`` was not confirmed.
     - low
     - The interface now speaks of a back-to-back read. The input unit counts accepted lanes without a register and the register block registers them once, so ``KEYS_IN`` counts at *t* + 1.
     - ``registers`` (back-to-back reads), ``partition`` (clear at the counting edge)

Release 1.1 reading
-------------------

Release 1.1's documents (commit 726cebc) were read again with no flow run. Each case below comes from that reading.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - The back-to-back rule holds only while the request and acknowledge crossings take under 1.17 ns together, but the functional constraints bound each by 943 ps, so a new layout could break the rule and still pass timing.
     - medium
     - The constraints bound each crossing to 500 ps without clock latency, setup included, so the two stay 0.17 ns inside the rule and timing sign-off enforces it on every layout. The plan (*Clocks and resets*) derives the figures.
     - timing sign-off of run ``r20_release`` (request and acknowledge paths against 470 ps required)
   * - F2
     - ``STATUS.BUSY`` clearing at least two edges after a job list's last counted event, which makes ``START`` with ``CLEAR`` count exactly the new list's events, was argued from the controller and never tested at the earliest edge.
     - low
     - ``tests/start_clear/`` starts the cleared list at the earliest edge: after a back-to-back status poll, with a status read two edges after the last counted event, and at the first edge at which ``BUSY`` is clear, found by a hierarchical probe. The earliest perform edge lands three edges after the last counted event (a set pass that ends on a hit), since ``BUSY`` falls two edges after it. The bench fails on a ``BUSY`` that clears one edge early and on a ``CLEAR`` that ``START`` masks.
     - ``make start-clear-sim``, and the sign-off's bench check (an extra bench)
   * - F3
     - A survivor of the second mutant draw was left unanalysed, and two records named it differently (the stager's side end flag and the spill arbiter's end flag).
     - low
     - Every survivor of both draws on release 2.0's RTL is settled (*Set-intersection engine*, Verification), and the records agree.
     - mutant draws of run ``r20_release``

Release 2.0 change
------------------

The plan change for fine clock gating (*Set-intersection engine*, Release 2.0) was read by a reviewer who had no part in it, with the requirements and the plan alone. The outline, bump, pin-capacity, load-share and cell-count arithmetic recomputed as written. No case was high.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - With the stager lanes' gates on the ungated tree, the tree above them runs in the set pass, which the lanes' coarse gates used to stop. By the plan's own leaf share that costs 2.7 mW, not 1.1, and the set pass draws 63.05 mW, over its goal of 62.9 mW.
     - medium
     - Gates behind the coarse gates were laid out and broke the skew limit (35.8 ps, run ``r19_layout``), so the gates stay on the ungated tree. The set-pass goal is derived again with the tree above the gates: 63.1 mW predicted, at most 65.5 mW, well under the partition pass.
     - set-pass power of run ``r20_release``
   * - G2
     - With ``scan_mode`` on the gates' test pin every gate is open in capture too, so a stuck enable of a gated group (for example a queue entry that never loads) cannot be seen by any pattern.
     - medium
     - The test pin is ``scan_en``: gates are open while shifting and follow their enables in capture. Capture stays outside the signed-off modes, as in release 1.1.
     - shift simulation of run ``r20_release``; capture is not simulated
   * - G3
     - The SLVT share has no goal, and removing 18,600 cells off the critical paths raises it by the ratio of the cell counts.
     - medium
     - The plan gives release 1.1's 2.2% and a goal row against the 28% limit.
     - ``make check-cells`` in run ``r20_release``
   * - G4
     - The requirements sign off the engine at the frozen outline, and the gated netlist fills only 47.0% of it, while a new outline changes the footprint, the bump map and the pin positions.
     - medium
     - Release 2.0 is a derivative with its own outline, fixed at its first synthesis and held by the floorplan check. The locked die area bound (25,516 um2) still holds. The integration notes give the new outline, bumps and pin positions.
     - floorplan targets and ``die_area_um2`` goal of run ``r20_release``
   * - G5
     - The pessimistic power cases leave out the charge of the new gates' clock pins (482 x 2.27 fF, 0.57 mW) and take 1.33 uW a flip-flop where the stager lanes measure 1.308 uW, which puts the pessimistic partition case at 71.3 mW, over the goal of 71 mW, and the clock case at 8.9 mW, over 8.4 mW.
     - low
     - The derivations count the pin charge and the measured figure. The goals are 71.5 mW and 9.0 mW, each the pessimistic case rounded up.
     - power goals of run ``r20_release``
   * - G6
     - Three enables come from ports or a late path (the spill skid from ``spill_tready``, the AHB address phase from the AHB inputs, the result key from the set pass's decision), not a few gates from registers.
     - low
     - The plan lists them with their slack. Sign-off times every gate's enable, and ``make check-gate-timing`` reports the enables as a path group of their own.
     - ``make check-gate-timing`` in run ``r20_release`` (worst +60.5 ps at SS, from ``spill_tready``)
   * - G7
     - The plan did not say how the tree keeps 30 ps of skew through gates of different depths, and balanced as plain sinks the address-list flops would arrive 29 to 46 ps late.
     - low
     - The plan states that the builder balances each branch by its delay behind the gate. The first layouts still missed the limit after routing, which the tree estimate from the extraction rules mended (run ``r19_layout``), with 0.4 ps to spare.
     - clock report of run ``r20_release``
   * - G8
     - The plan said the shorter length comes out of the front end and the control region, which the region rule does not give if the probe region takes its share.
     - low
     - The floorplan holds the probe region at its least width, and the plan gives the resulting widths (control 31.8 um, front end 156.0 um).
     - floorplan of run ``r19_layout``
   * - G9
     - The placed-cell goal (56,300) was under its own derivation (53,726 with 5%, 56,412).
     - low
     - Corrected to 56,500.
     - ``placed_cells`` goal of run ``r20_release``
   * - G10
     - The check of a gate's place had no bound, so it could never fail.
     - low
     - The placed-design check fails where a gate lies over 10 um from the nearest flip-flop it clocks (83 gates did in the first placement, and 30 counter gates when placed at their group's centre). Each gate now starts at the flip-flop nearest its group's centre.
     - ``make check-place``

Release 2.0 reading
-------------------

Release 2.0's documents and run records (commit 8a6503f) were read with no flow run. Each case below comes from that reading.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - K1
     - The claim that release 2.0 has release 1.1's function rests on a comparison run outside the repository, since the equivalence checker gave no answer in functional mode.
     - medium
     - ``make equiv-release RELEASE=2.0`` and ``RELEASE=1.1`` compare the RTL with a named release's RTL as its commit builds it, in functional mode with every clock gate modelled as its enable, and fail on a difference or on no answer. It was seen to fail on a planted change (*Set-intersection engine*, Release 3.0, Function equivalence).
     - ``make equiv-release`` for release 3.0 against 2.0 and for release 2.0 against 1.1 (run ``r23_release``)
   * - K2
     - Skew met its 30 ps limit by 0.4 ps, because the router took 46% of the clock wire on M2 to M4 while the tree was estimated on M6 and M7.
     - medium
     - Every clock net, leaves included, is routed on M5 to M7 (98.3% of the clock wire after routing, against 56.8% in release 2.0's layout, by ``scripts/clock_wire.py``), and the leaf clusters are held to 24 sinks within 30 um. The leaf clusters are driven by BUFx6f. The routed skew is 25.2 ps at SS and 19.4 ps at FF, 3.0 and 2.8 ps over the tree stage's estimate. The clock report now fails above 27 ps and where the routed skew exceeds the estimate by more than 5 ps.
     - clock report of runs ``r22_layout`` and ``r23_release``
   * - K3
     - The plan and the integration notes give 561 lockup latches for release 2.0 and run ``r19_layout`` prints 564.
     - low
     - The 564 came from a layout of that run before the gates were placed at their flip-flops. Release 2.0's release layout, rebuilt at its commit, has 561 in the scan stage's count and in its final netlist, and the run record says so. Release 3.0 has 562.
     - scan stage log of ``make release-2.0``; run ``r22_layout``
   * - K4
     - The README grows a section for each release.
     - low
     - The README describes the design and the current release with its targets, and one table lists the earlier releases with their commits, runs, verdicts and rebuild commands. Their figures stay in ``runs/``.
     - README

Release 3.0 change
------------------

The plan change for the 1.2 GHz speed grade (*Set-intersection engine*, Release 3.0) was read by a reviewer who had no part in it, with the requirements and the plan alone. The three high cases changed the plan before the release layout, and each is covered by a run.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - The spill skid gate's enable failed at 833 ps though release 2.0 gave it over 250 ps to spare at 943 ps, so a new gate with ``spill_tready`` on its enable might fail too, and the spill events were left out.
     - high
     - The enable failed only through the shared fan-out tree of ``spill_tready``, which drove 284 endpoints in release 2.0 and drives 17 in release 3.0, the skid gate, the output slice's gate, the valid flags and the events among them. Its endpoints keep at least 32.0 ps at SS on the release layout, and ``in_tvalid``'s 20 endpoints at least 31.6 ps.
     - fan-out lines of ``flow/path_classes.tcl`` on runs ``r21_period_probe`` and ``r22_layout``
   * - H2
     - The power goals did not add up: the clock network's 0.8 mW allowance alone took the partition pass over its goal of 74.0 mW.
     - high
     - Each power goal is now the sum of its allowances: 75.0 mW for the partition pass (73.5 scaled, 0.8 clock network, 0.1 leakage, 0.6 upsizing) and 65.0 mW for the set pass, both derived before any power run of release 3.0.
     - power of both windows in run ``r23_release``
   * - H3
     - The tree slew was bounded only at TT by an underived 60 ps, and the plan has no TT scene.
     - high
     - The clock report records the worst slew over every pin of the clock networks, 19,807 pins, in the five scenes SS, TT, FF, shift SS and shift FF, and fails above 60 ps at TT, which is sign-off's clock-pin limit for this kit, applied to every tree pin. The constraints set no clock slew limit of their own, and sign-off's electrical check holds each pin to the Liberty limits at every corner. Timing has a TT scene for power, which the clock report uses.
     - clock report of runs ``r22_layout`` and ``r23_release`` (62.0 ps at SS at the root buffer's input, 49.5 ps at TT); it failed at 60.1 ps on layout j
   * - H4
     - Twelve levels on the port paths are more than a 250-load fan-out needs, so part of the path may stay on the new enable path, and the ``in_tuser`` and ``in_tkeep`` endpoints were left unexplained.
     - medium
     - The twelve levels were the AND of valid and ready, the fan-out tree and the enable multiplexer. The ``in_tuser`` and ``in_tkeep`` endpoints were the skid register's key-valid bits and the input stage's valid bits. After the change the worst input port path runs from the TUSER and keep checks into the input stage's valid bits (14 levels, 317.5 ps of cells), which the change does not touch, as the reviewer expected, and keeps 16.7 ps at SS.
     - classes of run ``r22_layout``
   * - H5
     - The new gate enables had no budget against the gates' early clock.
     - medium
     - Sign-off times every enable, and ``make check-gate-timing`` reports the 555 enables apart: the worst keeps 35.7 ps at SS, on a dispatcher queue entry's gate, and the two new gates' enables keep over 31 ps.
     - ``make check-gate-timing`` of run ``r22_layout``
   * - H6
     - Clock wire on M5 to M7 competes with the straps and the streams, and its via stacks may crowd M2 to M4.
     - medium
     - Global routing kept its overflow within what the incremental passes clear, and detailed routing left no violation on any layout. Setup at SS with the flow's extraction moved from +34.2 ps (layout a, clock on any layer) to +17.8 ps (layout b), with the skew the main term.
     - runs ``r22_layout`` (layouts a to h)
   * - H7
     - Smaller leaf clusters deepen the gated branches and cost enables, cells and power.
     - medium
     - The smaller clusters added 524 leaf buffers, all BUFx12, and the clock network drew 7.51 mW against its goal of 7.0 mW (layout h), so the leaves are driven by BUFx6f (6.74 mW, layout k). Placed cells are 54,305 against 53,657 in release 2.0, and the worst enable keeps 35.7 ps.
     - runs ``r22_layout`` and ``r23_release``
   * - H8
     - The set update loop's budget in the plan (230 ps of logic) does not match the 515.7 ps of cells on the failing path.
     - medium
     - The failing paths start at the registered key (``read_key``), not at the bank data, and run through the 60-bit compare, the hit and free-way selects and the bank write enable, which the budget table prices at its first layout. After repair the loop keeps 12.8 ps at SS on a bank write data pin with 522.1 ps of cells. The budget table stays as release 1.0's derivation.
     - classes of run ``r22_layout``
   * - H9
     - An aim of 80 ps for the register file lead costs the flop-to-bank paths more than release 2.0's 76.9 ps, and the bound of 95 ps protects nothing in a new netlist.
     - medium
     - The first layout with a 95 ps bound found no tap for the stager group inside the window, since the taps lie about 30 ps apart, and missed the FF bound (36.2 ps). The bound at SS is 105 ps, the aim stays 90 ps, and the flop-to-bank paths keep 41.8 ps (writes) and 12.8 ps (loop) at a lead of 89.2 ps.
     - runs ``r22_layout`` (layouts e and f)
   * - H10
     - No figure showed that repair recovers the three failing internal classes.
     - medium
     - The release layout meets them with the flow's extraction: ``in_tready`` +15.4 ps, ``KEYS_IN`` +8.3 ps, the set update loop +12.8 ps, the pass controller +10.9 ps, the hash lanes +52.0 ps, with 5.9% SLVT.
     - classes of run ``r22_layout``; sign-off timing of run ``r23_release``
   * - H11
     - Hold was not addressed.
     - medium
     - Hold at FF keeps 9.6 ps with the flow's extraction, against 9.4 ps in release 2.0 at 943 ps, and sign-off checks hold at SS and FF in both modes.
     - sign-off timing of run ``r23_release``
   * - H12
     - The moved port registers' clock arrival against the mean is not bounded.
     - medium
     - Sign-off's clock check holds every register on a port path within 30 ps of the mean clock arrival at every corner, and the port budgets count from that mean.
     - sign-off ``clocks`` of run ``r23_release``
   * - H13
     - Twelve periods of 0.833 ns nearly equal five of ``hclk``, so the benches may see few phases between the clocks.
     - medium
     - Wrong for the bridge testbench, which stretches random low phases of ``clk_core`` and runs 21 us, over which the commensurate periods alone slip 8.6 ns, four ``hclk`` periods. The locked testbench starts each seed at its own phase (golden-ratio steps). No phase histogram was logged.
     - ``make bridge-sim`` at 0.833 ns
   * - H14
     - The AHB reset rule bounds the ``clk_core`` period, not the ratio, and the holding-register proof's steps do not express 12 to 5.
     - low
     - The plan's table separates the two, and says that the proof covers the ratio only by its neighbours, as it did for 0.943 to 2.
     - plan, Period-derived figures
   * - H15
     - The scan ports' 190 ps was not exactly a fifth of 943 ps, and 167 ps changes what the chip may spend on ``scan_in`` in ``func``.
     - low
     - The share stays a fifth of the period, rounded to 167 ps, as the plan derives it and as the design's sign-off configuration gives the scan ports' budget, and the integration notes give the new figure. In ``func`` the scan inputs reach only the scan data pins, which ``scan_en`` low leaves unselected. A layout with 190 ps kept was tried and its tree read 34.2 ps at the tree stage with no other change (run ``r22_layout``, layout g), which shows how far the tree moves with a small change of the netlist.
     - integration notes, Timing
   * - H16
     - "Barely moves" and 0.1 mW of SLVT leakage disagree.
     - low
     - The plan now gives 0.1 mW for about 1,000 more SLVT cells.
     - plan
   * - H17
     - The drop margin at the new peak was not estimated.
     - low
     - Release 2.0's 2.30% scaled by 75.0/70.52 gives 2.45%, under the 3% limit at 1.25 times the peak. The drop check runs in both windows.
     - ``make check-ir`` of run ``r23_release``
   * - H18
     - Power windows set in ns at 943 ps would shift at 833 ps.
     - low
     - The testbench prints each window's start and end from the pass's own events in the run at the signed-off period, and sign-off reads them from that run.
     - bench figures of run ``r23_release``
   * - H19
     - The clock layer range is a layout setting and was kept in the tool bindings.
     - low
     - The layout scripts name the layers (``clock_layers``). The tool bindings keep only the router's own command that applies them to the leaf nets.
     - ``flow/cts.tcl``, ``flow/route.tcl``
   * - H20
     - Nothing checked the 27 ps target or the estimate's accuracy.
     - low
     - The clock report fails above 27 ps (layouts g and j failed it) and where the routed skew exceeds the tree stage's estimate by more than 5 ps, which an estimate file of 15.0 ps made it do on the release layout.
     - clock report of run ``r22_layout``
   * - H21
     - The gate checks must count the two new gates, and mutants must run on the new RTL.
     - low
     - The gate enable report counts 555 enables and the placed-design check every gate. The sign-off's mutant draws run on release 3.0's RTL.
     - runs ``r22_layout`` and ``r23_release``
   * - H22
     - The plan cites no source for 833 ps, and release 2.0's goals are edited, not replaced.
     - low
     - The specification's limits stay as locked (943 ps is the longest period that sign-off accepts). The speed grade's period and goals are goals of the release in ``signoff/sie.toml``, derived in the plan; release 2.0's stay at its commit.
     - ``signoff/sie.toml`` goals

Release 3.1 change
------------------

The plan's *Release 3.1* section was read once by a reviewer with no part in it, who had only the specification and the plan. Each row is one of the reading's findings.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The plan's only routed result for the full change was 29.8 ps, over the 27 ps target, and the spares were never varied alone.
     - high
     - The release layout with both balance steps routes at 19.9 and 19.3 ps, and the same inputs without spares at 15.1 and 19.1 ps, although that layout misses two other rules of the clock report: its routed FF skew is 5.7 ps over its tree stage's estimate, and one register file branch reads 60.3 ps of slew at TT. Layout k with the spares alone was not run.
     - runs ``r24_tree`` and ``r25_release``
   * - S2
     - The probe region's grid reached 37.8 um against 35 um, the pass controller's 23.0 against 22.9 um, 33 ps a level was the middle of 31 to 36 ps, and moved or dropped islands reached further, unchecked.
     - high
     - The pitch takes 36 ps a level, 15% for detours and each unit's own slack (41 islands), and the floorplan check measures each unit's farthest flip-flop from its nearest island and fails over the plan's figure. It failed on the 23-island layout and passes on the release layout.
     - floorplan check of run ``r25_release``
   * - S3
     - One level does not cover a saturating counter or a compare, the 5th-percentile rule does not fit units without counters, the probe pipelines borrowed the spill arbiter's slack, and the slack is release 3.0's.
     - high
     - The probe pipelines, the input unit and the lanes are measured on their own, and the plan names the units and changes that no island serves. Two- and three-level changes are served only on endpoints with that much slack. No trial change with logic on a design path was timed.
     - plan, Release 3.1, Spare cells
   * - S4
     - No trial metal-only change was run and no check held the base layers.
     - high
     - ``make spare-trial`` gates a spare flip-flop through the spare clock gate at the island that arrives latest, with a spare NAND2 on its data, routing only the touched nets, and ``scripts/check_base.py`` holds every component, pin and special net to the base (it fails on release 3.0 against release 3.1).
     - run ``r25_release``
   * - S5
     - Taking the spare gate's clock from the parent net delays that net's other leaves, and a metal-only change cannot rebalance.
     - medium
     - The trial change measures it: the gated spare flip-flop arrives 1.9 ps after its leaf at SS (332.9 against 331.0 ps), and the skew after the change is 19.9 and 20.3 ps, against 19.9 and 19.3 ps before it.
     - run ``r25_release``
   * - S6
     - A used spare flip-flop is unscanned, and hclk has no spare flip-flop.
     - medium
     - Open. The integration notes say that a used spare flip-flop stays off the chains and outside the scan patterns, and the plan names hclk register changes as not served.
     - not covered
   * - S7
     - ``check-spares`` compared with a list that the same run writes and did not check the clock net of a spare flip-flop.
     - medium
     - The check also holds the list to the island table and the mix (it fails with one spare left out of the list), and fails on a tied spare clock, an output with a load and an unlisted ``spare_*`` cell. Its sign-off fault removes a spare.
     - fault ``removed_spare``
   * - S8
     - Changes that no spare can serve were named only in part: the input unit, the lanes, the set update loop, register file pins, new ports and hclk logic.
     - medium
     - The plan lists each with its reason.
     - plan, Release 3.1, Spare cells
   * - S9
     - The island mix departs from the counts it quotes (26% AND-OR against 47%, 26% NAND, NOR, AOI and OAI against 8%, 9% XOR against 0.2%).
     - medium
     - The plan gives the reason: small changes need the two- and three-input forms, and the count's buffers are repair buffers. No mapping of trial changes onto an island was made.
     - plan, Release 3.1, Spare cells
   * - S10
     - The spare flip-flops were free through repair and balancing, and each tie net carries about 30 inputs.
     - medium
     - The spare flip-flops are ``dont_touch`` once the tree is built. Sign-off's electrical check judges the tie nets, and ``check-spares`` found every spare as inserted.
     - run ``r25_release``
   * - S11
     - The placed-cell goal was loose, and the spares' clock power was not in the power derivation.
     - low
     - The goal is release 3.0's 56,500 plus the 1,189 spares and ties, which ``check-spares`` counts exactly, and the plan counts about 0.2 mW of spare flip-flop clock power.
     - run ``r25_release``
   * - S12
     - The routed step works mostly in one direction and changes SS and FF unequally.
     - low
     - Confirmed: it stopped at 29.8 ps on one layout where the late groups were SLVT already. Listed as a weakness.
     - run ``r24_tree``

Release 3.0 reading
-------------------

Release 3.0's documents and run records (commit 45f7a6e) were read with no flow run. Each case below comes from that reading.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - 204 north and south stream pins lie one M5 track off release 2.0's places, since ``[frozen]`` kept the pin order and not the shapes, so chip integration would move 204 routes.
     - medium
     - The floorplan places every pin from a table generated from release 2.0's final DEF and fails where one lands elsewhere; ``[frozen]`` keeps ``pins`` as well.
     - sign-off's ``frozen`` check of run ``r25_release``
   * - G2
     - The tree builder's skew moves by up to 8 ps with small changes of the netlist or pins, and release 3.0 meets 27 ps by 1.8 ps.
     - medium
     - Layouts that change one input at a time found the cause in the gated groups' coarse balance and in routing's group-to-group spread; two balance steps act on the groups (plan, Release 3.1, Clock tree).
     - runs ``r24_tree`` and ``r25_release``
   * - G3
     - The README gives 25.2 ps of skew at the flops and sign-off records 32.8 ps, with no reason and no bound.
     - low
     - Sign-off's figure is the largest spread over every register clock pin of a clock, latches included, each at its active edge. Its earliest end on release 3.0 is ``gen_lane[1].u_stager_lane.gen_entry[2].entry_complete`` (rising edge, 337.1 ps at SS) and its latest the lockup latch ``scan_lockup_6_459`` (falling edge, 369.8 ps): at SS the falling edge lags the rising one by 18.5 ps along that latch's branch. The clock report holds the flops alone, which sign-off's parasitics put at 24.3 and 18.7 ps. The 8.4 ps above the flops are all lockup latches, whose shift paths sign-off times in shift mode. No limit bounds sign-off's figure, and the record now names its ends.
     - run records ``r23_release`` (by reading) and ``r25_release``
   * - G4
     - The setup margin (+13.7 ps in sign-off) sits on the 32-bit counter adds, which new placement can move.
     - low
     - Sign-off's setup rose from +13.7 to +20.4 ps and hold fell from +9.3 to +8.5 ps. The counters' adds now keep +33.1 ps in the flow's extraction (+8.3 in release 3.0), and the least setup lies on the admission flip-flop's port path. The hold loss is on a scan shift stage without logic, whose margin follows the skew between neighbouring chain flip-flops. The run record gives both against release 3.0's.
     - run ``r25_release``

Release 3.2 change
------------------

The plan's Release 3.2 section and the interface's Job list end were read against concrete cases by a reviewer with no part in them, with only those documents. Each finding was checked against the design and fixed in the plan, or shown wrong by the run named.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - The plan named the ID decode's inputs as the local word decode and address bits 3 to 0 without their functions, so a reading in which the local word leaves out bits 4 and 5 makes ``word_id`` true at words 16, 32 and 48.
     - medium
     - Shown wrong: the local word tap is *a*\ [9:4] all zero and not (*a*\ [3] and *a*\ [2]). The plan now gives every tap's function over all ten address bits, and the patch check runs a second stimulus in which the access address takes all 1,024 values.
     - ``scripts/eco_patch.py`` in run ``r26_done``; sign-off's ``equiv`` and ``rtl``
   * - D2
     - Hold on the new path from the start flip-flop to the spare flip-flop rested on both lying in one gated group, which they need not; with the tree's whole spread against it the margin could be negative.
     - medium
     - The plan predicts hold from release 3.1's clock arrivals of both pins: 207.4 and 207.5 ps at FF, 0.1 ps of skew. The flow reads +29.1 ps at FF on the path, and sign-off's least hold is release 3.1's.
     - run ``r26_done``
   * - D3
     - ``nets_rerouted`` at 23 is the exact count, with no room for a hold fix.
     - medium
     - None: the goal is the plan's count for the planned change, and the plan says that a delay spare adds its nets to the count and the goal. No hold fix was needed.
     - sign-off's ``goals`` in run ``r26_done``
   * - D4
     - The estimate covered the four endpoints, while the 15 touched nets carry their new branches to every other load, with taps chosen by distance alone.
     - medium
     - The ECO stage now reports the least setup and hold through every touched net on both layouts. A tapped net keeps its wires and gains a branch, and each spare sits between its loads and its taps. Through every touched net the least setup at SS falls by at most 57.9 ps, on the patched endpoint ``local_read_data[2]`` (+280.4 to +222.5 ps), and the least slack through any touched net is +86.2 ps (``bit_1_and_not_3_n``, +93.5 ps in release 3.1).
     - ``9_done.rpt`` of run ``r26_done``; sign-off's ``slack``
   * - D5
     - The unscanned flip-flop departs from full scan, makes ``local_read_data[2]``'s capture unknown with the STATUS word decoded, and release 3.1's patterns no longer match the ID read; the plan also said that ``list_started`` is not loaded in capture and feeds three read-data flip-flops.
     - medium
     - The plan and integration notes state the departure, that the flip-flop loads its functional next state at every capture edge, that it reaches only bit 2, and that ATPG runs again on the release 3.2 netlist on release 3.1's chains. Full scan of the new register needs an all-layer release.
     - plan and integration notes; scan shift simulation of the final netlist
   * - D6
     - Equivalence pairs registers by name, so the spare flip-flop cannot match ``u_registers.list_started``, and the plan's final proof could not pass.
     - medium
     - Shown wrong: sign-off's ``equiv`` (6 of 6) and ``rtl`` (7 of 7) pass on the change, pairing the spare with ``list_started`` by function. The RTL states exactly the gate's next state, ``~core_reset & (start | list_started)``.
     - sign-off's ``equiv`` and ``rtl`` in run ``r26_done``
   * - D7
     - The mask check held an explicit list of layers, which left out fin, dummy gate, gate cut, the local interconnect, V9 and the pin and label datatypes; an M1 difference was both allowed and failed; the planted fault touched only a threshold-voltage layer.
     - low
     - The comparison covers every layer and datatype in either GDS and allows only V1 to V6 and M2 to M7. An M1 difference fails and the route is made again. A second fault adds a box on M1.
     - faults ``vt_swap`` and ``m1_shape``; ``make ECO=done check-masks``
   * - D8
     - Taps named without their function or polarity (the start pulse, the reset's level, which ``busy``) admit readings in which ``DONE`` sets before a ``START`` or sticks at zero.
     - low
     - Each tap is now defined by its function, and the patch check fails unless the patched netlist takes the changed netlist's next states, which catches a wrong polarity or a wrong source. The bench covers the first list after reset and writes other than ``START``.
     - ``scripts/eco_patch.py`` and fault ``wrong_patch_gate``; bench run ``done``
   * - D9
     - The plan named no verification cases for the change, and a bench that predicts one value for a read within 0.2 ns of the end edge fails at random, while one that skips such reads misses the rule that matters there.
     - medium
     - The plan lists the cases. Every ``STATUS`` read is held to (0, 0) before the first ``START`` after reset and to (1, 0) or (0, 1) after it at every edge, with the exact value predicted away from the window.
     - bench run ``done`` and every patched run

Release 3.1 reading
-------------------

Release 3.1's documents and run records (commit 11d4cd3) were read with no flow run. Each case below comes from that reading.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - K1
     - The routed clock balance swaps threshold voltage, an implant change, so no metal-only change can use it, and the least hold sits on shift stages whose margin follows the skew between neighbouring chain flip-flops.
     - medium
     - The change touches no clock net and no clock pin: the used flip-flop is a sink as built and stays off the chains, and every clock net keeps release 3.1's wiring as a held net. Skew is 19.9 and 19.3 ps before and after, and hold +8.5 ps. A hold fix would use a spare buffer or an inverter pair as delay.
     - clock report and sign-off in runs ``r26_done`` and ``r27_release``
   * - K2
     - Plan reading rows S3 (no change with logic on a design path timed), S6 (a used spare flip-flop is unscanned) and S9 (no mapping of a change onto an island) are open.
     - medium
     - S3: the change puts logic on four design endpoints and 15 design nets, timed in the flow and in sign-off. S6: the departure from full scan is stated, with its test consequence. S9: ``scripts/eco_patch.py`` and the ECO stage map the change onto islands 11 and 15. The ATPG run that remained open is release 3.3's, on release 3.2's layout (row L1); release 3.1 has no patterns of its own.
     - runs ``r26_done`` and ``r28_test``
   * - K3
     - The README ran to about 17,000 characters, with full sections for two releases.
     - low
     - The README keeps the current release's section and one table of earlier releases, each with its rebuild command; the detail stays in the run records and integration notes.
     - the README
   * - K4
     - About 600 of the spare check's 821 lines parsed DEF, Verilog and Liberty by hand, where the layout database answers by query, and the project's own test inputs stood in ``tests/fixtures/``.
     - low
     - The spare check now queries the layout database and the timing libraries, and so do the ECO stage's spare selection and its report. The patch derivation simulates the netlists from their Verilog with the kit's Liberty functions, for which the database has no query, and the mask comparison reads the GDS with the layout viewer's library. The project's own test inputs are in ``tests/cases/``, with 15 small spare-check layouts that CI runs.
     - ``make check-spares-cases``; CI
   * - K5
     - The same inputs without spares route inside 27 ps but miss two other clock-report rules, and layout k with spares alone was not run.
     - low
     - None: no run was asked for, and the weakness stays listed in the README.
     - not run

Release 3.3 change
------------------

The plan's *Test* section was read once, before any pattern was kept, by a reviewer with no part in it, who had only the specification and the interface. Each row is one of the reading's findings.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - The read-data row named the comparators, whose key side comes from scan-loaded flip-flops through the bypass register and the fresh-bit merge, so either the label or the count seemed wrong.
     - high
     - The count stands: the structural pass counts a fault only where no value of the cell's other inputs lets it through, so it is a lower bound. The row now names the read pins and the logic whose value or path they alone decide, and the coverage report lists the faults by reason and unit (stager lanes and probe pipelines).
     - ``analysis.txt`` and ``coverage.rpt`` of run ``r28_test``
   * - T2
     - A clock gate's clock pin stuck high leaves its group unclocked, which by the plan's own rule should be detected by the held-cell runs, not possibly detected.
     - high
     - Not fixed. The generator takes the gate's output level as unknown, since its latch never opens, and the lockup latch on that branch then passes an unknown, so the held runs cannot resolve it. A held run for the gate's own latch would; it stays a listed weakness, about 540 faults in possibly detected.
     - run ``r28_test`` (PD by reason)
   * - T3
     - The interface said that ``scan_mode`` opens the clock gates on their test pin, which is ``scan_en`` since release 2.0.
     - high
     - The interface's port table now says that ``scan_en`` opens the gates and ``scan_mode`` holds the resets and the register file writes off.
     - *Interface*, Ports
   * - T4
     - The lockup latch clock stuck at its transparent level had no class, and the order in which classes are given was not stated.
     - medium
     - The plan classes it ATPG untestable, and states the order: the chain test's class, then the structural causes, then the search's.
     - run ``r28_test`` (``clock-unobserved``)
   * - T5
     - The held-cell runs set all held cells to one value at a time, which leaves mixed power-up values unproved.
     - medium
     - The plan gives the reason that the two runs suffice: a held cell never loads, so each chain's output after its last held cell depends on that cell alone. The pattern bench repeats each such run with every flip-flop at 0 and at 1.
     - planted chain-test faults of run ``r28_test``
   * - T6
     - The model of the synchronizer stages off the chains was not stated; a constant 1 could make their faults undetectable and drop them from the denominator.
     - medium
     - The stages take the value that the good simulation of the chain test leaves, and faults on their pins are ATPG untestable (off the chains), never undetectable. A stage held at 0 through the load would show through ``timed_1``, which the single capture frame does not credit; listed as a weakness.
     - run ``r28_test``; the proof's model cuts the stages
   * - T7
     - Part of the port class is logic inside the block (input fan-out, skid enables, output gates), which an interconnect test cannot reach.
     - medium
     - The integration notes now ask for the block's netlist in the chip's own ATPG for the boundary logic, with the fault list's ``inputs`` and ``outputs`` reasons, and list wrapper cells for an all-layer release.
     - integration notes, Test
   * - T8
     - 240 planted detected faults bound a false detection rate only to about 1.25%; the undetectable sample could be mostly unused spares; an ATPG-untestable fault found detected has no pass rule; held-cell faults show unknowns from an unknown start.
     - medium
     - The planted sample is set from measured time (record of run ``r28_test``); the undetectable sample is 1,000, drawn in turn over the reasons and cell types, so redundant faults are most of it; an untestable fault found detected is listed in the record, as the plan's sample asks, and counts as a finding; the held-cell faults run with every flip-flop forced to 0 and then to 1.
     - run ``r28_test``
   * - T9
     - The serial sample need not hold an ``hclk`` capture, and no serial pattern ran with delays.
     - medium
     - The serial sample takes the first ``hclk`` capture pattern too. The patterns run without delays, as every netlist simulation of the project does; shift and capture timing is the sign-off's ``shift`` mode.
     - run ``r28_test``
   * - T10
     - The ``scan_en`` paths are timed in no mode, the capture vectors were not described, and the tester clock had a 30% duty against the constraints' 50%.
     - medium
     - The plan states that the first capture vector lowers ``scan_en`` with both clocks low, a whole 10 ns before the pulse, and the STIL clocks now have the 50% duty of the shift constraints. ``scan_en`` stays untimed, as the integration notes say.
     - ``scripts/write_stil.py``
   * - T11
     - No memory test, no at-speed test, and the hand-off lacked the chain definitions and a shift power figure.
     - medium
     - The integration notes list memory test and at-speed test as the chip's, the STIL file carries the chains, lengths and inversion, and the hand-off adds the chain record. Shift power with random fill was not measured; listed.
     - integration notes, Test
   * - T12
     - Possibly detected was loosely defined, and industry tools give it 50% credit and credit scan and clock faults by implication.
     - low
     - The plan defines it as a known expected value against an unknown faulty one, with no credit and nothing credited by implication.
     - plan, Test
   * - T13
     - 7,718 unused faults seemed more than the unused spares give (about 6,600).
     - low
     - The count is of every pin whose net reaches no chain, output or used cell, which adds open outputs elsewhere (full adders' unused carries, unused inputs) to the spares; the report lists it by unit.
     - ``coverage.rpt`` of run ``r28_test``
   * - T14
     - The not-detected budget and the cause-by-cause comparison had no stated budget or pass rule.
     - low
     - The plan states the 0.5% budget beside the one point, and that the comparison is reported with no pass rule.
     - plan, Test
   * - T15
     - The spare flip-flops were left out of the first sentence, and repeatability was claimed, not shown.
     - low
     - The first sentence names them, and two runs with identical output show the repeat.
     - run ``r28_test``

Reading of commit cf43b6a
-------------------------

The documents of commit cf43b6a were read with no flow run. Each row is one of the reading's findings.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - No release had test patterns or a measured fault coverage, so full scan was a structure without a figure (row K2).
     - medium
     - Release 3.3 hands off stuck-at patterns of release 3.2's layout with their fault list and coverage, validated on the final netlist; K2 is closed for release 3.2. Release 3.1's base has no patterns of its own, which the integration notes state.
     - run ``r28_test``
   * - L2
     - The README's picture showed the change's nets, cropped, not the block.
     - low
     - The README opens with a small picture of the whole final layout; the change's picture stays in its run record.
     - the README
   * - L3
     - The README was about 14,000 characters, with the table of own-check targets and the other make targets.
     - low
     - Both moved to the plan's Verification section; the README keeps the design, picture, figures, releases with their rebuild commands, test command, tools and folders.
     - the README
   * - L4
     - ``tests/result_idle/``, which kills the result packer's ``out_last`` reset mutant, was no extra bench of either sign-off configuration.
     - low
     - It is an extra bench of ``signoff/sie_done.toml``; with the sign-off's second mutant draw, which picks that mutant, control logic scores 19 of 20 with it and 18 of 20 without. Release runs count the design's bench alone, so their scores stay.
     - ``signoff run signoff/sie_done.toml --only mutants --seed 2``

Release 4.0 change
------------------

The plan's *Release 4.0* section and the interface's memory test were read once, before the layout, by a reviewer with no part in them, who had only the requirements, the plan and the interface. Each row is one of the reading's findings.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B1
     - The first schedule read word *k* + 1 at the edge that wrote word *k*. A write of word 0 from 0 to 1 that forces word 1 to 1 is missed: the read of word 1 at that edge sees the old word, and the element then writes word 1 itself. The same holds in both address orders, for both idempotent faults.
     - medium
     - An element that reads and writes now takes two edges a word, and a word is read only after the previous word's write: 256 edges an element, 26,901 in all. The memory test bench had found the same miss with a planted fault.
     - ``make bist-sim``, run ``coupling``; ``BIST_STATUS`` length in the ``registers`` run
   * - B2
     - An OR of the test's data into the loop's data bits is exact only while the unit holds those bits low, which the plan asserted without proof, and the OR's other input relied on the controller's last data word being zero.
     - medium
     - Every bit and the write enable take the test's signals through the group's registered select in one AND-OR gate, exact by construction at about 2 ps more than an OR; the simulation check in the wrapper still flags a functional write during a test.
     - run ``r30_loop``; the wrapper's check in every bench run
   * - B3
     - The power comparison took the tested files at the tables' figure and the idle ones at the specification's 4 mW. By the tables a clocked file takes 6.5 mW whatever it does, so testing all twelve at once would cost only 2.4 mW more than one group.
     - medium
     - The plan compares both in the tables' model: one group under test keeps the register files within 0.4 mW of the partition pass's draw by the same tables, and the group under test draws 5% more than a clocked file. The drop check keeps the specification's 4 mW for every file, and no drop case of its own is run for the test, as the plan says.
     - plan, Release 4.0, Memory test
   * - B4
     - The row *Job list after a memory test* said that every register is as after a core reset, which would clear ``CAPACITY``, ``DONE`` and the sticky errors.
     - medium
     - The row now says that the test changes no register but its own and ``ERROR.BIST``, and that a job list after it gives the outputs of one after a reset.
     - ``registers`` and ``meetings`` runs
   * - B5
     - The multiplexers on the address and key data paths and the test bus to twelve files 300 um apart had no timing budget; release 2.0's register file write paths had 18.8 ps at 833 ps.
     - medium
     - Every register file input class was measured on release 3.1's final database and on release 4.0's trial with the tree built; the least was +31.4 ps (stager write address), so no register was added on the test bus.
     - run ``r30_loop``; sign-off ``slack``
   * - B6
     - The interface claimed coupling between any two bits of a word; a word write changes both bits at one edge.
     - low
     - Both documents now claim state coupling within a word.
     - interface, Memory test
   * - B7
     - With two files failing at one compare, ``BIST_FAIL`` could name one file and the other's bit.
     - low
     - The lowest file number and the lowest failing bit of that file.
     - ``faults`` runs with two files failing in one group
   * - B8
     - ``ERROR.START`` named only ``STATUS.BUSY``, and a start at the edge where a ``BUSY`` clears had no outcome.
     - low
     - ``ERROR.START`` names both ``BUSY`` bits, and a start is judged by the ``BUSY`` bits as a read at the same edge returns them.
     - ``meetings`` runs, starts aimed at both edges
   * - B9
     - A read enable stuck active passes March C-, since an extra read changes no word, yet it would break the stager's read hold.
     - low
     - The claim is dropped: the interface lists it as not detected. No hold check was added.
     - interface, Memory test
   * - B10
     - The write enable at the macro pin is constant in scan test, so observing it there observes a constant; 12,914 + 2,689 - 3,340 is 12,263.
     - low
     - The test register observes the functional and the test write enable apart, ahead of the gate; the count is corrected.
     - run ``r32_test`` (write side by reason)
   * - B11
     - The ceiling dropped the scan enables stuck low as measured, though the part fed by the functional ports remains.
     - low
     - The ceiling carries run ``r28_test``'s generation-only classes as measured (2,673 faults). The scan enables stuck low behind functional inputs stay in the structural count (269, ``shift-unknown-data``), and the rest are measured: the chain test and the capture patterns' loads detect most, and 1,732 faults of every kind remain possibly detected in the first run.
     - run ``r32_test``
   * - B12
     - With every second island of a column on ``hclk``, the farthest point from a ``clk_core`` island grows to 20.7 um, over the pass controller's 18.2 um reach, and the spare clock gate's clock was not stated.
     - low
     - The ``hclk`` islands form a checkerboard, and a spare clock gate takes its island's own clock.
     - ``make check-floorplan`` (spare reach); ``flow/spare_islands.csv``
   * - B13
     - The comparators' exclusive-OR trees, the test multiplexers and the test registers' inputs switch with functional data, against about 1.2 mW of headroom in each power goal.
     - low
     - Each comparator masks its read data with the group's select, so its trees stay still in functional operation; the multiplexers are on the functional path and are counted in the measured power.
     - sign-off ``power`` and ``make set-power``

Reading of commit 6e83a48
-------------------------

The documents of commit 6e83a48 were read with no flow run. Each row is one of the reading's findings.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - Both coverage targets of release 3.3 were missed (91.74% against 93.2%, 0.565% against 0.5%), with causes in the structure.
     - medium
     - Every register file wrapper holds a 64-bit test register that replaces the read data in scan test and captures the write side, ``list_started`` is on a chain, and a second generator run takes the ports as the chip's own test does: test coverage 95.99% and 97.51% with 0.167% and 0.164% not detected, against 95.5%, 97.0% and 0.5%.
     - runs ``r32_test`` and ``r34_release``
   * - M2
     - The register files had no memory test, and the chip could not make one, since their pins are reached only through the engine's functional logic.
     - medium
     - Release 4.0 tests every word of the twelve files with March C- and seven backgrounds at ``clk_core``, from the AHB-Lite slave, and reports each file and the first failing address and bit.
     - ``make bist-sim``, ``make bist-netlist-sim``, the ``registers`` run
   * - M3
     - 3,115 scan enables stuck low at flip-flops whose functional input is unknown while the flush shifts were left possibly detected; no other shift data or credit from the capture loads was tried.
     - low
     - Each fault that the flush leaves possibly detected is simulated over the load, capture and unload of the first four capture patterns of each clock, from an unknown start, and is detected where a known bit differs (``pattern-shift``, 2,204 faults in the first run); 1,732 remain possibly detected. Other shift data was not tried, since the unknowns that remain come from the flip-flops' data cones, which it would not change.
     - run ``r32_test``
   * - M4
     - The release run of release 3.3 was made at 554fd3f, before two commits that changed planted faults' commands, and the release-only faults were not run again.
     - low
     - The first release run of release 4.0, at f4a1664, found one planted fault's expected message wrong; the fix is commit da06d4b, and the release run was made again there, at the release commit, after the last change to the configuration.
     - run ``r34_release``

Not reached by the review
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Outcome
   * - TUSER against the job
     - Specified: a beat whose side, level or path differs sets ``ERROR.TUSER`` and its keys are dropped, but its ``in_tlast`` still ends the side. Covered by ``malformed``.
   * - ``res_tlast`` at the end of a pass
     - See S5.
   * - Skid buffering behind the registered ``in_tready``
     - The input unit holds the beats that arrive after the ready falls. Covered by ``partition`` (random spill back-pressure).
   * - Pipeline selection at P = 3
     - Not applicable after S4.
   * - Dense codes at level 1
     - The reference model shows that codes 0 to 19,999 give a level-1 pair whose set bits have rank 12, so it uses 128 of 256 sets. At the default capacity such pairs hold 625 keys and are partitioned again, so no set pass sees it.
   * - Bridge and clock ratio
     - See P1.
   * - M7 to M4 share of the drop over the banks
     - With one M7 pair over each macro, 13 mV of the 33 mV on VSS lay between the macros' M4 rails and M8 (run ``r5_signoff``). The macro grids now have four M5 pairs and two M7 pairs, and the worst drop is no longer at a macro (``r6_grid_macro``, ``r6_final``).
   * - Shift-mode hold along the chains
     - Repaired in the flow with the shift constraints, and met in the sign-off's shift mode at every corner (run ``r6_final``).
   * - A chain ending on a synchronizer's first stage
     - Each first stage is stitched just ahead of its own second stage, and the sign-off's ``crossings`` check passes on the final netlist (run ``r6_final``).
