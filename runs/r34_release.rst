Release 4.0 sign-off runs
=========================

Release 4.0 is commit da06d4b. The runs below were made in the working copy on the final layout of run ``r31_layout`` and the test outputs of run ``r32_test``, with an empty ``HOME``.

Release run at f4a1664
----------------------

``signoff run signoff/sie.toml --release`` at f4a1664, 55 minutes on 12 cores::

    PASS  bench        16 of 16 items passed
    PASS  coverage     3 of 3 items passed
            note: branches: 99.5% by the design's own bench alone, which is what binds at a release
    PASS  slack        39 of 39 items passed
    PASS  lvs          7 of 7 items passed
    PASS  drc          3 of 3 items passed
    PASS  power        4 of 4 items passed
    PASS  mutants      2 of 2 items passed
    PASS  ir           2 of 2 items passed
    FAIL  goals        8 of 10 items passed
    FAIL  faults       15 of 16 items passed
            fail stager_clock_buffer: the command exited with 2 and did not print 'FAIL register file clock lead is'
    PASS  record       22 of 22 items passed
    SIGNOFF FAIL sie (not signed off): 29 passed; failed: goals, faults; not applicable: antenna, rebuilt, levels

The goals that fail are the two open rows of ``signoff/pending``, which a release run does not allow: 75.47 mW over the partition pass against 75.0 mW, and 7.05 mW of clock network against 7.0 mW (run ``r31_layout``). The planted fault that sizes the stager lanes' register file branch buffer down to a BUFx2 was caught by the clock report, but with another message: since lanes 0 and 1 have a branch of their own, the weak buffer fails on slew at its pins' buffers first::

    FAIL clock slew is 63.5 ps at TT at sram_clock_buffer_stager_0_0_rclk/A, over 60

Commit da06d4b makes the fault expect that message. Every other planted fault failed its check as it must, among them the comparator bit stuck at pass, the flipped expected bit, the stuck gate in the netlist, the detected fault claimed redundant, the short fault list and the moved named bits.

At a release the mutants count the design's bench alone. Its survivors in the new RTL are two of the memory test, which the memory test bench kills, and one bit of a test register's observed write side, which no RTL bench captures (plan, Release 4.0, Chains); the two of the stager lane and the pass controller are those that ``make mutant-proof`` proves equivalent.

Release run at da06d4b
----------------------

``signoff run signoff/sie.toml --release`` at da06d4b, 50 minutes on 14 cores::

    PASS  faults       16 of 16 items passed
    PASS  record       22 of 22 items passed
    FAIL  goals        8 of 10 items passed
            fail power_mw: 75.472 (at most 75) [open: ...]
            fail clock_power_mw: 7.0536 (at most 7) [open: ...]
    SIGNOFF FAIL sie (not signed off): 30 passed; failed: goals; not applicable: antenna, rebuilt, levels

Every check but the goals passed, every planted fault among them, release-only ones included. Release 4.0 is therefore not signed off, on the two power goals alone.

Clean clone and CI
------------------

CI (``bash .ci/run``) passed 20 of 20 on a clean clone of f4a1664 with an empty ``HOME``. ``make signoff`` on a clean clone of the release commit was not run: it rebuilds release 2.0 and release 4.0 from synthesis, runs both generator runs (about 40 minutes on 8 threads) and the planted-fault simulation (about 35 minutes), and would take about three hours, more than the time left. Its steps were run one by one in the working copy, as the run records ``r31_layout`` to ``r33_bist`` give.
