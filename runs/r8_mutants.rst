Two surviving mutants caught
============================

The whole sign-off of ``r7_clean`` left four mutants alive, two of them in control logic. Two of them change behaviour at the ports that the specification left open, so the specification now fixes it, and the bench checks it:

- The first side B beat of a set pass is accepted at most 9 edges after the last side A beat, when the beat is kept on the input. Mutant 91 (``drained`` stuck at 0 in the dispatcher's barrier) takes it one edge later.
- An access sampled at one of the first four ``hclk`` edges after ``hresetn`` rises is performed as if it were sampled at the fourth, so with the clocks in a fixed phase all four end at the same edge, one before an access sampled at the fifth. Mutant 14 (the AHB reset synchronizer's first stage without reset) leaves reset one edge early.

The bench times the side barrier in every set pass of every run, and a new run, ``ahbexit``, makes a read and a write at each of the first five edges after ``hresetn`` rises. In that run ``clk_core`` is 1.0 ns, half the ``hclk`` period, with the ``hclk`` edges 250 ps from the ``clk_core`` edges, so that the crossing takes the same time in every repetition. The run has no access in flight at any reset, so the bridge's reliance on a fast ``clk_core`` does not arise there.

``signoff run signoff/sie.toml --only bench,coverage,mutants`` on the new bench::

    PASS  bench        17 of 17 items passed, 47 s
    PASS  coverage     3 of 3 items passed, 54 s
    PASS  mutants      2 of 2 items passed, 190 s
            note: survivor 93 (control): rtl/sie_stager_lane.sv:216: 'partition == PART_BITS'(p)' stuck at 1, in the logic of gen_lane[3].u_stager_lane.staged_addr
            note: survivor 94 (control): rtl/sie_stager_lane.sv:216: 'partition == PART_BITS'(p)' stuck at 1, in the logic of gen_lane[1].u_stager_lane.staged_addr

    14,all,caught,"test=ahbexit,seed=1",rtl/sie_reset_sync.sv:17: u_ahb_reset_sync.stage_1 is never reset
    91,control,caught,"test=resets,seed=2",rtl/sie_dispatch.sv:242: u_dispatch.drained stuck at 0 ...

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Mutants caught, all modules
     - 29 of 30
     - 30 of 30
   * - Mutants caught, control logic
     - 17 of 20
     - 18 of 20
   * - Lines and branches covered
     - 100% and 100%
     - 100% and 100% (823 lines, 345 branches)

In ``ahbexit`` the accesses sampled at edges 1 to 4 end at edge 13 and the one at edge 5 at edge 14, for reads and writes alike. On the mutated RTL the first three end at edge 12. The largest side barrier is 9 edges in nine of the twelve runs with set passes and 8 in ``workload``, ``corereset`` and ``scan``. On the mutated RTL every one of them is one edge longer. Both mutants were also run by hand in the simulator on a copy of the RTL, and each failed only the new check.

Mutants 93 and 94 remain. They rewrite a partition's next free slot in the stager lane's address list every cycle instead of only when the lane's key is of that partition, and no slot is read before the key that fills it writes it, so no test can tell them apart. That is an argument from the RTL, not a proof.

The sign-off allows twelve bench runs, so ``ahbexit`` was a run too many (``r9_clean``). Its procedure is now the last part of the ``ahbreset`` run, which switches ``clk_core`` to 1.0 ns at the same fixed phase for that part only and back afterwards. The exit edges are unchanged, and mutant 14 now fails ``ahbreset``.
