Release 2.0
===========

The release is commit 9a39dd0, on the layout of run ``r19_layout`` (final DEF SHA-256 b2a03f1c78ad...). Three runs sign it off, and CI ran on the later commit adb6ee6, which adds only the mutant proofs, the ``res_tlast`` bench and documents.

Release run
-----------

``signoff run signoff/sie.toml --release`` in the working copy at 9a39dd0, in 41 minutes, beside the clean rebuild::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  bench        16 of 16 items passed, 95 s
    PASS  coverage     3 of 3 items passed, 166 s
    PASS  frozen       2 of 2 items passed, 242 s
    PASS  slack        39 of 39 items passed, 316 s
    PASS  drc          3 of 3 items passed, 963 s
    PASS  mutants      2 of 2 items passed, 1172 s
    PASS  equiv        6 of 6 items passed, 1206 s
    PASS  power        4 of 4 items passed, 1217 s
    PASS  ir           2 of 2 items passed, 1305 s
    PASS  clocks       16 of 16 items passed, 2454 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  faults       9 of 9 items passed, 90 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS sie: 31 passed; not applicable: antenna, rebuilt, levels

``frozen`` compares the ports and the pin order with release 1.1's final DEF, which ``make release-1.1`` rebuilt at 0c3e3f7 with the recorded SHA-256 (9c30ade0e014...). The request and acknowledge crossings of the AHB bridge are timed against their 500 ps bound, so timing sign-off holds the back-to-back rule. In a timing of the final database with ideal clocks and no wire parasitics, the request path takes 82.7 ps against 468.4 ps required and the acknowledge path 46.5 ps against 475.4 ps::

    u_registers.u_request_sync.stage_1$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  468.42   82.67  385.74 (MET)
    u_ahb_slave.u_acknowledge_sync.stage_1$_DFF_P_/D (SDFHx1_ASAP7_75t_SL)  475.35   46.48  428.87 (MET)

The first whole run on the layout, before the record was renewed, failed two planted faults and the record: the SLVT fault no longer lifted the share over 28% once the enable multiplexers' inverters were gone, and the drop report checked the set pass's new goal ahead of the peak, so the planted 999 mW fault printed the wrong line. Both were fixed (commit 69cc88c). CI then found 30 clock gates over 10 um from their flip-flops, and the gate placement changed (commit 5cee2d2), so the record was renewed on the final layout with ``--record`` (SIGNOFF PASS, 30 passed).

The clock gates' enables are reported as a path group of their own by ``make check-gate-timing`` (``flow/gate_timing.tcl``), run on the final layout after the release commit and part of ``make signoff`` from the commit that follows this record::

    clock gate enables: 553
    SS  setup    60.51 ps MET
    TT  setup   179.61 ps MET
    FF  setup   242.75 ps MET
    SS  hold     94.35 ps MET
    FF  hold     49.20 ps MET

The worst runs from ``spill_tready`` to the spill skid register's gate. With the port's outside delay raised from 425 to 900 ps in a copy of the constraints, the report fails (``GATE TIMING FAIL: 3 corners with a violated clock gate enable``, -414.49 ps at SS).

Against release 1.1
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal or limit
     - Release 1.1 (``r17_release``)
     - Release 2.0
   * - Power, partition pass
     - at most 71.5 mW
     - 83.6 mW
     - 70.5 mW
   * - Power, set pass
     - at most 65.5 mW
     - 62.9 mW
     - 61.9 mW
   * - Clock network power, partition pass
     - at most 9.0 mW
     - 9.36 mW
     - 5.46 mW
   * - Sequential power, partition pass
     -
     - 17.6 mW
     - 8.74 mW
   * - Synthesized cells
     - at most 44,000
     - 62,174
     - 43,403
   * - Placed cells
     - at most 56,500
     - 72,116
     - 53,657
   * - Die area
     - at most 22,749 um2
     - 25,515.8 um2
     - 22,748.4 um2
   * - Setup slack at SS
     - 0
     - +86.8 ps
     - +59.4 ps
   * - Hold slack (FF)
     - 0
     - +9.2 ps
     - +9.4 ps
   * - Drop at 1.25 times the peak
     - 3%
     - 2.51%
     - 2.30%
   * - Skew at the flops, SS and FF (clock report)
     - 30 ps
     - 24.4 and 22.8 ps
     - 29.6 and 24.9 ps
   * - SLVT share
     - 28%
     - 2.2%
     - 5.2%

The partition pass saves 13.1 mW, against 14.6 mW predicted (68.97 mW). The flip-flops' power fell by 8.9 mW and the clock network's by 3.9 mW, as the plan expected, and the logic's by 0.3 mW. The set pass saves 0.9 mW where the plan predicted a rise of 0.2 mW, so the tree above the stager lanes' gates costs less than the plan's 30% share of the tree.

Setup fell by 27.4 ps. The worst paths now run from ``in_tvalid`` to the input unit's skid register (+59.4 ps) and from ``spill_tready`` to the spill skid register's clock gate (+61.4 ps). Both start at north and south ports whose budgets count from the mean clock arrival at the registers, and the new tree brings that mean 31.5 ps later at SS (321.0 ps against 289.5 ps) while these registers sit near its early end. Hold rose by 0.2 ps.

Clean rebuild
-------------

``make signoff`` on a clean clone of 9a39dd0 with an empty ``HOME``, in 55 minutes beside the release run. It built release 1.1 at 0c3e3f7 with the recorded final DEF (9c30ade0e014...), then release 2.0 with the same synthesized netlist (2f4bcca303bc...) and final DEF (b2a03f1c78ad...) as the working copy, and gave ``SIGNOFF PASS sie: 30 passed; not applicable: lock, antenna, rebuilt, levels`` (``lock`` needs the lock's folder beside the clone). Every own check passed::

    SS: flops 306.6 to 336.2 ps (mean 321.0, skew 29.6), register files 224.9 to 244.2 ps, lead 76.9 ps
    FF: flops 202.1 to 227.1 ps (mean 213.4, skew 24.9), register files 153.1 to 167.1 ps, lead 46.3 ps
    SCAN PASS
    XCHECK PASS
    clk_core 0.943 ns: BRIDGE PASS
    IR PASS: worst VSS 2.302% (16.1 mV) at 1.25 times the power, limit 3%
    floorplan: 6 passed, 0 failed
    build/sie/layout/8_final.v: 53657 cells, LVT 50859, SLVT 2798 (5.2%), RVT 0, other 0
    VIEWS PASS: LEF 337.014 x 67.5 um with 1034 pins, models of 22748.445 um2, 54827 extracted nets

The set pass drew 61.91 mW there, under its goal of 65.5 mW and below the 70.52 mW peak.

CI
--

``bash .ci/run`` on a clean clone of adb6ee6 passed 17 of 17 steps, with the benches of ``START`` with ``CLEAR`` and of ``res_tlast`` after reset, and the placed-design check of the clock gates' places.

Not run
-------

Capture mode is not simulated or timed, as in release 1.1. The equivalence checker, run once outside the flow with release 1.1's RTL as the reference and the gated netlist, found a difference in scan mode, where the gates' test pin now differs, and gave no answer with both scan controls low, so it proves nothing about the function. The sign-off's equivalence and RTL checks compare the netlist with release 2.0's own RTL, and the locked bench gives release 1.1's figures. A comparison of the two RTLs in function mode with Yosys and ABC, run once outside the repository, found no difference. The proof of the AHB holding-register mutant covers clock ratios of up to 8 to 1 only. The skew meets its limit by 0.4 ps, and the four-state check can miss an unknown value behind a gate whose enable is itself unknown, as a rebased form of the keep-flag fault showed.
