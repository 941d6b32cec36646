Stuck-at test of release 4.0's layout
=====================================

Release 4.0's final netlist (``build/sie/layout/8_final.v``, SHA-256 093ad120fc6b...) with its own chains, generated with ``make test-patterns`` and the second run's rule, both on 8 threads with seed 1, at commit 6de0752's generator. The first run (A) is the hand-off: functional inputs unknown, functional outputs unobserved. The second (B) sets the functional inputs from the patterns and strobes the outputs, as the chip's own test generator would with the neighbours' scan cells. ``make check-coverage`` passed on both::

    Run with the ports unknown: functional inputs unknown, functional outputs unobserved
    Collapsed: test coverage 95.99%, fault coverage 87.09%, not detected 0.167%
    Uncollapsed: test coverage 93.57%, fault coverage 86.34%, not detected 0.150%
    Run with the ports controlled: functional inputs driven and functional outputs strobed by the patterns
    Collapsed: test coverage 97.51%, fault coverage 88.47%, not detected 0.164%
    Uncollapsed: test coverage 97.16%, fault coverage 89.65%, not detected 0.147%
    Targets (unknown, collapsed: test coverage >= 95.5%, not detected <= 0.5%; controlled, collapsed: test coverage >= 97.0%, not detected <= 0.5%)
    Result: pass

.. list-table::
   :header-rows: 1

   * - Figure
     - Run A (ports unknown)
     - Run B (ports controlled)
     - Release 3.3 (run ``r28_test``)
   * - Faults, uncollapsed and collapsed
     - 555,572 and 434,711
     - the same
     - 482,576 and 380,160
   * - Test coverage, collapsed (target)
     - **95.99%** (95.5%)
     - **97.51%** (97.0%)
     - 91.74% (93.2%)
   * - Not detected, collapsed (budget 0.5%)
     - 0.167%
     - 0.164%
     - 0.565%
   * - Fault coverage, collapsed
     - 87.09%
     - 88.47%
     - 84.61%
   * - DT, PD, UD, AU, ND (collapsed)
     - 378,570, 1,732, 40,308, 13,377, 724
     - 384,572, 1,272, 40,314, 7,840, 713
     - 321,643, 3,763, 29,553, 23,053, 2,148
   * - Test coverage, uncollapsed
     - 93.57%
     - 97.16%
     - 89.62%
   * - Patterns, test time at 10 ns
     - chain test and 13,694 captures of 1,130 shifts, 155.05 ms
     - chain test and 13,965 captures, 158.12 ms
     - chain test and 8,877 captures, 94.1 ms
   * - Generator time on 8 threads
     - 1,300 s
     - 906 s
     - 548 s

A second run A into another folder wrote the same fault list (SHA-256 fe80c71b8ec6...) and pattern list (60fabd9a3583...); a run B on 4 threads wrote the same patterns as the recorded one on 8.

By reason
---------

.. list-table:: Collapsed faults by class and reason (A / B)
   :header-rows: 1

   * - Class
     - Reasons
   * - Detected
     - capture 250,274 / 254,673; output — / 1,143; chain 85,049 / 85,472; chain-held 41,043 / 41,045; pattern-shift 2,204 / 2,239
   * - Possibly detected
     - chain-unknown 1,732 / 1,272
   * - Undetectable
     - redundant 31,318 / 31,324; tied 964; unused 8,026
   * - ATPG untestable
     - register file pins 4,224; test multiplexers' macro-side inputs 2,526; comparators 12; register files' write and read sides 143; functional inputs 4,157 / —; functional outputs 1,133 / —; protocol constants 188; off the chains 6; clock pins seen in neither shifting nor capture 657; found by the search 247 / — and undecided 84
   * - Not detected
     - aborted 724 / 713

By unit (collapsed test coverage, A / B): stager lanes 98.16% / 98.16%, pass controller 99.13% / 99.20%, registers with the memory test controller 99.83% / 99.89%, dispatcher 99.56% / 99.71%, hash lanes 90.20% / 99.45%, probe pipelines 91.28% / 91.29%, input 86.80% / 99.99%, spill arbiter 82.82% / 99.86%, result packer 78.33% / 100%, AHB slave 80.12% / 99.51%, clock tree 90.29%. The probe pipelines keep their register file pins and the test multiplexers' macro-side inputs, the faults that the memory test covers.

The structural pass before generation gave 96.81% and 98.06% (plan, Release 4.0, Test targets); with this run's own generation-only classes (4,157 redundant found by the search, 331 untestable or undecided, 657 clock faults and the possibly detected faults beyond the structural count) the ceilings are 96.17% and 97.69%.

What changed in the generator
-----------------------------

A first run on the placed trial netlist of run ``r30_loop`` gave 95.06% and 96.59% with about 1% not detected; 3,521 of run B's 4,217 aborted faults lay in the comparators. Synthesis had merged each difference bit with the select mask into AO332 cells fed by a signal and its inverse, and most of those faults show only with the select low, where the comparator's clock gate is closed in capture (its enable holds the select, and its test pin is ``scan_en``, the flip-flops' own scan enable). Three changes were made, each judged on the 4,213 aborted faults of the trial at 100 backtracks: the search follows buffers and inverters to their stem (24 to 35 found), takes the hardest input first (54), pursues a cell only with an undecided path to an observed point (81 found, 27 untestable), and takes a scan flip-flop for an observed point only where its clock can pulse and its scan enable lets the data pin through (83 found, 3,534 untestable, 596 aborted). Loads weighted towards sparse differences found only 33 to 36 more.

Most of the gain from the trial to the recorded runs therefore rests on faults moved from not detected to redundant by the last rule. ABC's ``cec`` proved 400 of 400 drawn from them, and ``make prove-undetectable`` proved 1,000 of 1,000 sampled undetectable faults of run A (53 of them newly redundant) in 137 s; the other 3,100 are not each proved. The small cases of ``make test-cases`` have no case of that rule or of the open-path check.

The scan enables stuck low that the flush left possibly detected are simulated over the load, capture and unload of the first four capture patterns of each clock, from an unknown start, and 2,204 are detected so; 1,732 faults remain possibly detected.

Validation
----------

The simulator ran the STIL file on the final netlist with the cell models of the scan shift simulation, from an unknown start, on 4 threads (``make patterns-sim planted-sim untestable-sim patterns-selftest prove-undetectable``):

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Time
   * - Patterns
     - 10 patterns serially (0, 1034, 1932, 2202, 4180, 8118, 9326, 12514, 13145 and 13694) and all 13,695 directly; 229,543,286 expected bits compared, 0 wrong or unknown; 11 loads run both ways, 0 of 187,319 cell bits differ; no register file written and no known register file word read in scan mode
     - 4 min 46 s
   * - Planted faults
     - 450 of 450 detected at their named bit: capture 374, chain test 39, held 27, pattern-shift 10; every pin of 93 cell types (394 of 394 pins), clock gates and lockup latches included; the good serial runs' 135,536 expected bits all matched
     - about 35 min, beside the release run
   * - ATPG untestable sample
     - 0 of 40 detected by the first 64 captures
     - 1 min 39 s
   * - Self-test
     - A flipped expected bit in a serial and in a direct pattern, a forced write into a register file, and a wrong named bit for a chain test, a capture and a pattern-shift fault, each fail by name
     - 4 min 07 s
   * - Undetectable proofs
     - 1,000 of 1,000 sampled undetectable faults proved (334 unused, 333 tied, 333 redundant) with ABC's ``cec``
     - 2 min 37 s

The first planted run on this fault list detected 449 of 450: a clock gate's test pin stuck low in the pass controller (fault 521376) was named at chain 1, shift 682, and the bench read the expected bit there. The generator strobes the chain test while the second flush load goes in, so it names the bit in the unload of the first load, while the bench compared the unload of the second; for that gated counter the two unloads differ. The bench now takes a chain test fault's bit in the first unload, and a run of the five chain test faults of the sample, that one among them, detected all five.

Not done
--------

No serial run of every pattern, no run with delays, no transition faults, no shift power. The proof's model takes the lockup latches as wires. The run of the older generator on the final netlist was not made, so the comparison with the trial mixes netlists.
