Stager mutants 93 and 94 proved equivalent
==========================================

Mutants 93 and 94 of the sign-off hold the partition term of the address slot enable in the stager lane (``rtl/sie_stager_lane.sv:216``) at 1, in ``gen_lane[3]`` and ``gen_lane[1]``. The next free slot of every partition is then rewritten each cycle instead of only while the lane's key is of that partition. The slot is read only after a key of its partition has written it, so the mutants were expected to be equivalent. They are now proved so, as described below, and need no new test.

Proof
-----

The proof is a miter of the original lane module and a copy with the term stuck at 1, made at run time by ``sed`` from the committed RTL. The copy carries the mutation in every instance, so it covers lane 3 and lane 1 alike. SymbiYosys checks the miter by k-induction (depth 4, Yices), from a power-up state shared by both copies, after two clock edges with ``core_reset`` high. All inputs are free from then on, ``core_reset`` and ``scan_mode`` included, with one exception. A key is taken only while the lane's ready is high, as at the top.

The miter asserts that every port of the lane agrees, and so do the register file's pins, with the read address compared only while the file is read. It also states the invariant that makes the check inductive, which is proved with it. Both copies hold the same registers, except for the address slots at and above each partition's count, and the address words of queue entries that are outside the queue or past their group's word count. The invariant also includes the queue's own bookkeeping, for example that ready is high only while at most 15 groups are queued.

The restriction on the take is checked on the whole block. A SAT check of the flattened RTL, with every register free, shows that each of the four lanes sees a take only while its own ready is high. The same check fails on a copy of the input stage whose take is not gated by the stagers' ready.

``make mutant-proof`` runs all of it into ``build/mutproof`` in about 7 minutes::

    stuck1_prove: PASS (expected PASS): stuck at 1 is equivalent at the lane's ports after reset, by induction
        summary: successful proof by k-induction.
    stuck1_cover: PASS (expected PASS): the miter reaches a group leaving while the next is read
        summary:   reached cover statement ... stager_lane_miter.sv:188.7-188.58 step 11
    stuck0_prove: FAIL (expected FAIL): the same proof fails when the term is stuck at 0
        summary:   failed assertion ... stager_lane_miter.sv:156.9-156.110
    stuck0_ports: FAIL (expected FAIL): stuck at 0 differs at the ports or the register file's pins
        summary:   failed assertion ... stager_lane_miter.sv:117.7-117.118 step 9
    take_ready: PASS (expected PASS)
    take_ready_ungated: FAIL (expected FAIL)
    mutant proof: PASS

The stuck-at-0 mutant is not equivalent, and it shows that a pass means something. The proof fails in its base case on the slot invariant. A bounded run with only the port assertions finds a real difference from reset. A single key of partition 7 is taken with the side's last beat and flushed as a one-word group. The original then reads word 0, where the key was written, and the mutant reads word 0x40, the unwritten slot's power-up value.

The equivalence checker
-----------------------

The equivalence checker was tried first, with the lane's mutation against the original in a mode that compares outputs after a reset from a shared power-up. With the stuck-at-0 mutant it found the difference in 8 s. With the stuck-at-1 mutant it gave no answer within its 900 s budget, with the take wrapped as above. That result is undecided and is not a proof. Without that wrapping, it reported a difference at the register file's read address. A replay of one such trace pushes a group into a full queue while ready is low, which the top never does. One run of the whole block with only lane 3 mutated also ended without an answer, after 25 minutes. The checker's own lines and the scripts are kept in the tools notes (Stager mutant proofs). SymbiYosys stands in for this step only.

What is covered
---------------

.. list-table::
   :header-rows: 1

   * - Covered
     - Not covered
   * - Every input sequence after two reset edges in which a key is taken only while ready is high, which the top guarantees in every state
     - Behaviour before the first reset, and power-up states that differ between the two copies
   * - All lane ports and the register file's pins, in every cycle, whether valid or not
     - The register file's contents: both copies read the same free word, which stands for any register file whose output follows its pins and which ignores the read address while it does not read, as the simulation model does
   * - ``scan_mode``, ``job_kind`` and ``core_reset`` free, later resets included
     - Timing, glitches and unknown values (the check has two values), and the clock gate cell beyond its behavioural model
   * - Lanes 1 and 3, through the module, with the top's take restriction checked for all four lanes
     - A single check of the whole block with one lane mutated. That rests on the lane result and the take check together.

Dispatcher queue bound before the first reset
---------------------------------------------

The ``queue_bound`` assertion of the dispatcher was disabled in reset and while the queue count was unknown. From a random two-state start before any reset, it still fired in the first cycles, because a random count may exceed four. Reset clears the count and the admission keeps it within the bound from there, so the assertion is now an implication: whenever the count is within the bound, the next count is too. A random power-up count above the bound is left unchecked until it falls within it.

A first version enabled the check by a flag that the action of a cover on ``core_reset`` set. Synthesis dropped it with a warning, but the equivalence step, which reads the RTL to write its reference, stopped on it as an error (CI at commit 1bf74f3), so that version was replaced.

.. list-table::
   :header-rows: 1

   * - Run, from a random two-state start of ``sie``
     - Before
     - After
   * - Bench, all 12 runs, random starts 1 to 4 (48 runs)
     - 24 runs report ``queue_bound``
     - none, and every run passes

The check still catches a real breach after reset. With the admission threshold raised from 2 to 3 in a copy of the dispatcher, the ``workload`` run reported ``queue_bound`` 46 times. The synthesized netlist is identical to the one before the change, the equivalence step passes on the placed netlist, and ``signoff run signoff/sie.toml --only design,bench`` passes (14 and 16 items). The scan simulation and the sign-off's gate-level runs use netlists, which carry no assertion.
