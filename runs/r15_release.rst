Release 1.0
===========

The release is commit cb1c6d6, on the layout of run ``r14_closure``. Two runs sign it off: the release run of the sign-off in the working copy, which applies the release bars, plants every fault of the project's own checks and compares the figures with ``runs/signoff.csv``, and ``make signoff`` on a clean clone of the release commit, which rebuilds every stage and runs the own checks.

Release run
-----------

``signoff run signoff/sie.toml --release`` in the working copy at cb1c6d6, with the layout built there by make from the same commit::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  bench        16 of 16 items passed, 104 s
    PASS  coverage     3 of 3 items passed, 151 s
    PASS  slack        39 of 39 items passed, 412 s
    PASS  drc          3 of 3 items passed, 989 s
    PASS  mutants      2 of 2 items passed, 1129 s
    PASS  ir           2 of 2 items passed, 1444 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       8 of 8 items passed, 93 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS sie: 30 passed; not applicable: frozen, antenna, rebuilt, levels

It took 35 minutes of wall time (2,115 s), while the clean rebuild below ran beside it. Every planted fault was caught, each with its check's own message:

.. list-table::
   :header-rows: 1

   * - Fault
     - Check
     - Message
   * - ``scan_record_swap`` (release)
     - scan shift simulation of the final netlist
     - ``chain 5 position``
   * - ``result_keep_reset`` (release)
     - four-state check
     - ``res_tkeep unknown``
   * - ``stager_clock_buffer`` (release)
     - clock report
     - ``FAIL register file clock lead is``
   * - ``ir_over_limit``
     - drop at 1.25 times the power
     - ``IR FAIL``
   * - ``macro_off_edge``
     - floorplan targets
     - ``probe pipeline 1 bank 2 is not against its edge``
   * - ``slvt_buffers``
     - SLVT share
     - ``is over 28%``
   * - ``slow_fast_model``
     - view checks
     - ``at FF is not below``
   * - ``bridge_raise_early``
     - bridge testbench
     - ``BRIDGE FAIL``

The figures equal the record: setup slack 86.8 ps at SS, hold slack 9.2 ps, 83.6 mW, die area 25,515.8 um2, 62,085 cells after synthesis.

Clean rebuild
-------------

``make signoff`` on a fresh clone of cb1c6d6, with an empty ``HOME`` and no build folder::

    SS: flops 278.6 to 303.0 ps (mean 289.5, skew 24.4), register files 177.0 to 215.2 ps, lead 74.3 ps
    clock tree: skew and register file lead within limits
    VIEWS PASS: LEF 357.966 x 71.28 um with 1034 pins, models of 25515.816 um2, 73182 extracted nets, ...
    PASS  faults       5 of 5 items passed, 14 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS sie: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
    SCAN PASS
    XCHECK PASS
    XCHECK PASS
    clk_core 0.943 ns: BRIDGE PASS
    clk_core 2.9 ns: BRIDGE PASS
    clk_core 10 ns: BRIDGE PASS
    IR PASS: worst VDD 2.511% (17.6 mV) at 1.25 times the power, limit 3%
    floorplan: 6 passed, 0 failed
    build/sie/layout/8_final.v: 72012 cells, LVT 70405, SLVT 1607 (2.2%), RVT 0, other 0

It exited 0 after 39 minutes of wall time (2,320 s), beside the release run. The clone holds no lock folder, so ``lock`` is not applicable there, and the three slow faults run only with ``--release``. The final DEF and the synthesized netlist have the same SHA-256 as those of the working copy and of ``r14_closure`` (173c9bdfc943... and 2770f552d054...), so the layout repeats exactly. The hand-off views are in ``build/sie/handoff/``.

CI
--

``bash .ci/run`` on a clean clone of ccb47d7, which adds only this record and the README to the release commit, with ``PATH`` and ``FLOW_HOME`` as its whole environment, passed 15 of 15 steps in 7 minutes, the equivalence of the placed netlist with the RTL included.

Earlier attempt
---------------

The same two runs at commit 2da8435 gave SIGNOFF PASS in the working copy (``--release``, 30 passed, faults 8 of 8, 33 minutes), but the clean rebuild failed one item. ``make signoff`` ran the sign-off before it built the hand-off views, so the planted fault of the view check found no views and failed without its fault::

    ERROR faults       4 of 5 items passed, 13 s
            error slow_fast_model: the command fails without the fault: make[1]: *** [Makefile:148: check-views] Error 1
    SIGNOFF FAIL sie (not signed off): 28 passed; failed: faults; not applicable: lock, frozen, antenna, rebuilt, levels

The sign-off run now follows the views in the Makefile (cb1c6d6), and both runs were made again. In the working copy the views had been built before, so the fault passed there.

Before that, CI on commit 1bf74f3 failed its equivalence step, which reads the RTL to write its reference and refused the dispatcher's assertion as it then was (``r13_mutant_proof``). The assertion was rewritten in 2da8435.
