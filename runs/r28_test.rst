Stuck-at test of release 3.2's layout
=====================================

Release 3.2's final netlist (``build/done/layout/9_done.v``, SHA-256 ab87c023bf0a...) with release 3.1's chains, generated with ``make ECO=done test-patterns check-coverage`` at commit 798e81b and validated at commit 554fd3f. The layout is release 3.2's and does not change. Its picture is that of run ``r25_release``, scaled to 900 px with ImageMagick's ``convert`` for the README (``r25_release_small.png``).

Generation
----------

The generator ran on 8 threads with seed 1 in 548 s: 15.6 s to read the netlist, settle the chain test's good simulation and count the structural causes, 187 s for the chain test, 4.5 s for random blocks of 64 patterns until one found fewer than 8 faults (2,022 patterns kept), 295 s for the three search rounds and 25 s for the search with free sources. A second run on the same model wrote the same fault list (SHA-256 45e5dcb82bbd...) and the same pattern list (a3a931fa1430...). The STIL file has the chain test and 8,877 capture patterns in 307 MB (SHA-256 3b7d85202827...)::

    Faults: 482,576 (380,160 collapsed by equivalence).
    Patterns: 8,877 captures after the chain test; 1058 shifts a load.
    Test time at 10 ns: 94.13 ms (8880 loads of 1058 shifts, and the captures).

    Collapsed: test coverage 91.74%, fault coverage 84.61%, not detected 0.565%
      DT detected             321,643   84.61%
      PD possibly detected      3,763    0.99%
      UD undetectable          29,553    7.77%
      AU ATPG untestable       23,053    6.06%
      ND not detected           2,148    0.57%

    Uncollapsed: test coverage 89.62%, fault coverage 83.67%, not detected 0.472%
      DT detected             403,795   83.67%
      PD possibly detected      3,877    0.80%
      UD undetectable          32,027    6.64%
      AU ATPG untestable       40,600    8.41%
      ND not detected           2,277    0.47%

    Targets (collapsed): test coverage >= 93.2%, not detected <= 0.5%
    Result: FAIL
      test coverage 91.74% below the plan's 93.2%
      not detected 0.565% above the plan's 0.5%

Of the detected faults, 79,524 fall to the chain test, 37,949 to its runs with the held cells at 0 and at 1, and 204,170 to captures. The coverage report (``sie_coverage.rpt`` of the hand-off) gives every class by reason and by unit; its unit table, collapsed:

.. list-table::
   :header-rows: 1

   * - Unit
     - DT
     - PD
     - UD
     - AU
     - ND
     - Test coverage
   * - ``u_pass_controller``
     - 52,934
     - 371
     - 4,886
     - 50
     - 218
     - 98.81%
   * - ``u_dispatch``
     - 10,060
     - 97
     - 97
     - 19
     - 180
     - 97.14%
   * - ``u_registers``
     - 4,039
     - 85
     - 99
     - 27
     - 2
     - 97.25%
   * - stager lanes
     - 184,103
     - 1,991
     - 12,236
     - 6,832
     - 1,494
     - 94.69%
   * - hash lanes
     - 19,266
     - 199
     - 2,578
     - 2,345
     - 173
     - 87.64%
   * - ``u_input``
     - 10,222
     - 402
     - 1,022
     - 941
     - 9
     - 88.32%
   * - ``u_spill_arbiter``
     - 7,251
     - 123
     - 448
     - 1,992
     - 6
     - 77.37%
   * - probe pipelines
     - 25,123
     - 386
     - 1,314
     - 9,563
     - 59
     - 71.51%
   * - clock tree
     - 4,730
     - 36
     - 20
     - 566
     - 0
     - 88.71%

The other units (the AHB slave, the result packer, the reset synchronizers, the lockup latches and flow buffers) hold 4,940 collapsed faults, and the unused spares 6,626.

Against the plan's count
------------------------

.. list-table::
   :header-rows: 1

   * - Cause
     - Plan, before generation
     - Run
     - Difference
   * - Protocol constants
     - 83
     - 84
     - A scan path fault that the chain test did not detect takes its structural cause
   * - Functional outputs
     - 1,134
     - 1,134
     -
   * - Functional inputs
     - 3,607
     - 4,181
     - 574 scan path faults (the plan's scan path row) that the chain test left
   * - Flip-flops off the chains
     - 25
     - 26
     - as above
   * - Register files' write side
     - 2,689
     - 2,689
     -
   * - Register files' read data
     - 12,376
     - 12,914
     - 538 scan path faults, as above
   * - Register files' clocks
     - 54
     - 41 of them unused
     - The run calls the clock pins of the unused spares unused
   * - Found by the search alone (``protocol``, ``protocol-undecided``)
     - none
     - 1,397
     - Untestable in the protocol's frame, testable with its inputs free: the local count does not see blocking that needs more than one cell
   * - Lockup latch clocks stuck at the transparent level, and clock pins seen in neither shifting nor capture (``clock-unobserved``)
     - in the scan path row
     - 628
     - The plan classes them ATPG untestable; the count was left to the chain test
   * - Possibly detected
     - 1,342
     - 3,763
     - 3,115 scan enables stuck low whose flip-flop's functional input is unknown in the chain test's shift, though not always unknown (749 predicted), 537 clock gates with their clock stuck high (593 predicted), and 111 others

The search found 14,213 tests and 22,196 faults untestable under the protocol, 20,799 of which were untestable with the frame's inputs free too (redundant). It aborted 4,375 faults with 100 backtracks, 2,804 of them with 2,000, and 2,148 after eight restarts with 500 and random tie-breaks.

Targets missed
--------------

Both targets are missed: test coverage 91.74% against 93.2%, and not detected 0.565% against 0.5%. The ceiling of 94.26% rests on the structural count, which is a lower bound, and 5,788 faults no pattern of this protocol detects came to light only in generation: 3,763 possibly detected, 1,397 untestable found by the search and 628 clock faults. With the run's own untestable and possibly detected counts the ceiling is 92.35%. Three changes were tried, each with the whole run:

1. Search effort: a second round with 2,000 backtracks and a third with random tie-breaks took the aborted faults from 4,969 to 2,148 and the test coverage from 91.45% to 91.74%.
2. The search's model of a flip-flop behind a clock gate: taking the flip-flop's own open state as an input of its next state found tests through gate enables (two faults that an earlier run had called redundant, which the undetectable proof showed wrong) and moved 59 faults to detected.
3. Held cells in the chain test: running each fault that left only unknowns with the cells that no edge reaches at 0 and at 1 turned 37,949 faults from possibly detected to detected.

What an all-layer release would need is in the plan (Test, Targets): a register file bypass in test, worth about 15,100 faults, an observe flip-flop on ``list_started``, and wrapper cells at the ports. The chain test with other shift data than the flush, which could detect part of the 3,115 scan enables stuck low, was not tried.

Validation
----------

The simulator ran the STIL file on the final netlist with the cell models of the scan shift simulation, from an unknown start, on 4 threads (``make patterns-sim planted-sim untestable-sim patterns-selftest``):

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Time
   * - Patterns
     - 10 patterns serially (0, 8,877 and 8 sampled), all 8,878 directly; 138,056,199 expected bits compared, 0 wrong or unknown; 11 loads run both ways, 0 of 175,329 cell bits differ
     - 3 min 04 s
   * - Planted faults
     - 418 detected faults (363 capture, 27 chain test, 28 held), every pin of 89 cell types (370 of 370 pins, lockup latches and clock gates included): 418 detected at their named bit
     - 15 min 32 s
   * - ATPG untestable sample
     - 0 of 40 detected by the first 64 captures
     - 1 min 07 s
   * - Self-test
     - A flipped expected bit in a serial and in a direct pattern, and a wrong named bit for a chain and a capture fault, each fail by name
     - 2 min 05 s

A serial pattern takes about 4.8 s and a direct one about 9 ms, so every pattern runs directly and a fully serial run (about 12 hours) does not. The held-cell faults are run from an all-0 and an all-1 start and must fail on their named chain by their named bit, counting the chain test's first unload. Input-pin faults are planted on a net of their own, since a force on a cell's input port reached every load of the net (``make pin-force-sim``).

``make prove-undetectable`` proved 1,000 of 1,000 sampled undetectable faults (333 unused, 333 tied, 1 tie-blocked, 333 redundant) with ABC's ``cec`` on the single-frame capture model in 182 s on 4 threads. On the fault list before commit 798e81b it failed on two of 1,000: the gate enable faults named above. ``make test-cases`` held the generator to the worked-out classes of its small case, 12 of 12, and failed on the wrong answer.

Not done
--------

No serial run of every pattern, no run with delays, no transition faults, no shift power, and no chain test with other shift data. The proof's model takes the lockup latches as wires.
