Clean rebuild with the new bench: design check failed
=====================================================

``make signoff`` on a fresh clone of commit 777fb77 rebuilt the same layout again (the synthesized netlist and the four layout DEFs had the SHA-256 of ``r6_final``) and ran the whole sign-off in 28 min 30 s. It failed on one item::

    FAIL  design       13 of 14 items passed, 65 s
            fail bench/runs: 13 runs (at most 12)
    PASS  bench        17 of 17 items passed, 67 s
    PASS  mutants      2 of 2 items passed
    SIGNOFF FAIL sie (not signed off): 27 passed; failed: design; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The sign-off allows a bench of at most twelve runs, and the reset exit run of ``r8_mutants`` was a thirteenth. That run had been checked with ``--only bench,coverage,mutants``, which leaves the design check out. Every other check passed, the new bench included. ``make`` stopped at the sign-off, so the project's own checks that follow it in ``make signoff`` did not run here.

The fix folds the reset exit procedure into the end of the ``ahbreset`` run, which switches ``clk_core`` to the fixed phase only for that part, and takes the thirteenth run out. The clean rebuild that followed is ``r10_clean``.
