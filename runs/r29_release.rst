Release 3.3
===========

Release 3.3 is commit d19c78f: release 3.2's layout, from which make builds release 3.1's final layout and release 3.2's change on it exactly, with the stuck-at test of run ``r28_test``, its checks in ``make ECO=done signoff`` and its planted faults in ``signoff/sie_done.toml``.

Release run
-----------

``signoff run signoff/sie_done.toml --release`` in the working copy at commit 554fd3f took 65 minutes, beside the clean clone below. Commits 4c961c6 and d19c78f change only the commands of four planted faults (below), and the release run was not repeated on them::

    PASS  frozen       10 of 10 items passed, 313 s
    PASS  mutants      2 of 2 items passed, 1103 s
    PASS  goals        15 of 15 items passed, 0 s
    PASS  faults       17 of 17 items passed, 1780 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS sie_done: 31 passed; not applicable: antenna, rebuilt, levels

The 17 faults are release 3.2's twelve and the five of the test checks: a flipped expected bit in the STIL file and a stuck gate in a copy of the netlist (each ``PATTERNS FAIL``), a detected fault claimed redundant (``NOT PROVED``), a fault list one row short, and every capture fault's bit moved by one (``PLANTED FAIL``, release only). The coverage check has no planted fault, since it fails on the run's own figures. ``signoff/sie.toml`` is unchanged and was not run again with ``--release``.

Clean clone
-----------

``make -k signoff`` on a clean clone of commit 554fd3f with an empty HOME took 2 hours 10 minutes (10.8 GB at most), beside the release run above. It built release 3.1 from synthesis (final DEF SHA-256 4be55ef77490..., equal to release 3.1's) and release 3.2 on it (af94c95aaf55..., equal to release 3.2's), and the test stage on release 3.2's netlist wrote the same fault list (45e5dcb82bbd...) and STIL file (3b7d85202827...) as the working copy::

    SIGNOFF PASS sie: 30 passed; not applicable: lock, antenna, rebuilt, levels
    SIGNOFF FAIL sie_done (not signed off): 29 passed; failed: faults; not applicable: lock, antenna, rebuilt, levels
    FAIL  faults       10 of 11 items passed, 256 s
            fail fault_list_short: the command exited with 0 and did not print 'faults listed, expected ids'
    12 faults as expected
    PATTERNS PASS
    418 of 418 planted faults detected at their named bit, 28 of them held faults
    0 of 40 untestable faults detected by 64 capture patterns
    1000 of 1000 proved in 145 s, 0.8 s a proof with compared points
    error: test coverage 91.74% below the plan's 93.2%
    error: not detected 0.565% above the plan's 0.5%

Every other own check of both passed: the scan shift simulations, the four-state checks, the bridge testbench at four periods, the drop (``IR PASS: worst VSS 2.390%`` for both), the floorplan targets, the spare checks, the views and the mask comparison (``PASS masks: 8 recut``). The coverage check fails on the missed targets, as the plan says it must.

The planted fault ``fault_list_short`` passed because make's ``-o`` marked the shortened fault list old, so that the fresh coverage report counted as up to date; in the working copy the report had been older than the report script, and the fault failed as meant. Commit 4c961c6 runs the count check every time (``make check-fault-list``) and changes nothing else. On the same clone at commit 4c961c6, ``signoff run signoff/sie_done.toml`` passed every check but the planted faults, two of which could not run without the fault either::

    ERROR faults       9 of 11 items passed, 121 s
            error stil_expected_bit: the command fails without the fault: build/done/patterns/bench/sie.v:0: error: cannot read this file
            error netlist_stuck_gate: the command fails without the fault: build/done/patterns/bench/sie.v:0: error: cannot read this file
    SIGNOFF FAIL sie_done (not signed off): 29 passed; failed: faults; not applicable: lock, antenna, rebuilt, levels

A sign-off copy of the project leaves out built files over 1 MB, and by then the clone's pattern bench was built, so its 7.8 MB netlist copy was missing from the copy. Commit d19c78f builds the bench of those faults in a folder of their own. On the same clone at commit d19c78f, ``signoff run signoff/sie_done.toml --only faults`` gave::

    PASS  faults       11 of 11 items passed, 393 s
            note: 6 faults are planted only at a release

The whole ``signoff run signoff/sie_done.toml`` on the same clone at commit d19c78f, with an empty HOME, then gave::

    PASS  faults       11 of 11 items passed, 222 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS sie_done: 30 passed; not applicable: lock, antenna, rebuilt, levels

The six faults planted only at a release, ``planted_bit_moved`` among them with its new command, were not run again after commit 554fd3f.

CI
--

``bash .ci/run`` with an empty environment on clean clones of commits 554fd3f and 4c961c6 passed 22 of 22 steps each (commit d19c78f changes only the sign-off configuration's fault commands, which CI does not run), the test generator's cases among them (``PASS test-cases``).
