Release 1.1
===========

The release is commit 0c3e3f7, on the layout of run ``r16_clear``: release 1.0's final database with the ``CTRL.CLEAR`` ECO. Three runs sign it off.

Release run
-----------

``signoff run signoff/sie_clear.toml --release`` in the working copy at 0c3e3f7, in 28 minutes::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  bench        16 of 16 items passed, 83 s
    PASS  coverage     3 of 3 items passed, 188 s
    PASS  frozen       6 of 6 items passed, 235 s
    PASS  slack        39 of 39 items passed, 252 s
    PASS  equiv        6 of 6 items passed, 407 s
    PASS  drc          3 of 3 items passed, 900 s
    PASS  mutants      2 of 2 items passed, 968 s
    PASS  ir           2 of 2 items passed, 1065 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  faults       8 of 8 items passed, 77 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS sie_clear: 31 passed; not applicable: antenna, rebuilt, levels

The first release run, at c4855b4, failed one item: the planted fault ``stager_clock_buffer`` stopped the clock report in extraction (``RCX-0577``), because on the routed ECO layout the smaller buffer left its routed nets open. A crash is no catch. The fault now routes the buffer's nets again (``tests/faults/stager_clock_buffer_routed.tcl``), and the clock report then fails as it should (``FAIL register file clock lead is 31.9 ps at FF, under 40``). Nothing else changed between the two runs.

Clean rebuild
-------------

``make signoff`` on a clean clone of 0c3e3f7 with an empty ``HOME``, in 61 minutes:

- release 1.0: the same final DEF as run ``r15_release`` (SHA-256 173c9bdfc943...) and the same synthesized netlist (2770f552d054...), ``SIGNOFF PASS sie: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels``, and every own check passed (scan shift, four-state on RTL and netlist, bridge testbench at 0.943, 2.9 and 10 ns, drop 2.511% at 1.25 times, floorplan 6 of 6, SLVT 2.2%, views);
- release 1.1: the same ECO DEF as the working copy (SHA-256 9c30ade0e014...), ``SIGNOFF PASS sie_clear: 30 passed; not applicable: lock, antenna, rebuilt, levels``, and every own check passed on the ECO layout (clock report, scan shift of the ECO netlist, four-state on the patched RTL and its synthesis, drop 2.511% at 1.25 times with the set pass at 62.86 mW below the 83.61 mW peak, floorplan 6 of 6, SLVT 2.2% of 72,116 cells, views).

CI
--

``bash .ci/run`` on a clean clone of 0c3e3f7 passed 17 of 17 steps, the bench, coverage and mutants of the patched sources among them.

Not run
-------

Release 1.0's configuration was not run again with ``--release`` after its design part moved to ``signoff/sie.design.toml``. Its whole run in the clean rebuild passed, with the non-release faults.
